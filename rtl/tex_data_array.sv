module tex_data_array
  import tex_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  input  logic                      tg_lookup,
  input  logic                      tg_fill,
  input  logic [ENTRY_W-1:0]        tg_entry,
  input  logic [15:0]               tg_served,
  input  logic [3:0]                tg_quad_complete,
  input  logic [3:0][4:0]           tg_slot,
  input  logic [15:0][3:0]          tg_position,
  input  logic [2:0][1:0]           tg_column,
  input  logic [2:0][1:0]           tg_row,
  input  logic [7:0]                tg_macro_used,
  input  logic [7:0][1:0]           tg_macro_quad,
  input  logic [7:0][1:0]           tg_macro_word,

  input  logic [4:0]                fill_id,
  input  logic [1:0]                fill_beat,
  input  logic [511:0]              fill_data,
  output logic                      write_done,

  output crossbar_t                 xbar,
  output logic [7:0][63:0]          capture,
  output logic                      busy
);

  // word address and enables per macro
  logic [7:0]      read;
  logic [7:0][6:0] address;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      read[m] = tg_lookup & tg_macro_used[m] & tg_quad_complete[tg_macro_quad[m]];
      if (tg_fill) begin
        address[m] = {fill_id, fill_beat};
      end else begin
        address[m] = {tg_slot[tg_macro_quad[m]], tg_macro_word[m]};
      end
    end
  end

  // SA register
  logic [7:0]         sa_ce;
  logic [7:0]         sa_we;
  logic [7:0][6:0]    sa_address;
  logic               sa_valid;
  logic [ENTRY_W-1:0] sa_entry;
  logic [15:0]        sa_served;
  logic [15:0][3:0]   sa_position;
  logic [2:0][1:0]    sa_column;
  logic [2:0][1:0]    sa_row;
  logic               sa_clk;

  tex_clock_gate u_sa_gate (
    .clk         (clk),
    .enable      (tg_lookup | tg_fill),
    .test_enable (test_en),
    .gated_clk   (sa_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_ce      <= '0;
      sa_we      <= '0;
      sa_valid   <= 1'b0;
      write_done <= 1'b0;
    end else begin
      sa_ce      <= read | {8{tg_fill}};
      sa_we      <= {8{tg_fill}};
      sa_valid   <= tg_lookup;
      write_done <= tg_fill;
    end
  end

  always_ff @(posedge sa_clk) begin
    sa_address  <= address;
    sa_entry    <= tg_entry;
    sa_served   <= tg_served;
    sa_position <= tg_position;
    sa_column   <= tg_column;
    sa_row      <= tg_row;
  end

  // macros, written straight from the fill register
  logic [7:0][63:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    tex_sram u_sram (
      .clk   (clk),
      .ce    (sa_ce[m]),
      .we    (sa_we[m]),
      .addr  (sa_address[m]),
      .wdata (fill_data[64*m +: 64]),
      .rdata (read_data[m])
    );
  end

  // SD register
  logic [7:0]         sd_read;
  logic               sd_valid;
  logic [ENTRY_W-1:0] sd_entry;
  logic [15:0]        sd_served;
  logic [15:0][3:0]   sd_position;
  logic [2:0][1:0]    sd_column;
  logic [2:0][1:0]    sd_row;
  logic               sd_clk;

  tex_clock_gate u_sd_gate (
    .clk         (clk),
    .enable      (sa_valid),
    .test_enable (test_en),
    .gated_clk   (sd_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_read  <= '0;
      sd_valid <= 1'b0;
    end else begin
      sd_read  <= sa_ce & ~sa_we;
      sd_valid <= sa_valid;
    end
  end

  always_ff @(posedge sd_clk) begin
    sd_entry    <= sa_entry;
    sd_served   <= sa_served;
    sd_position <= sa_position;
    sd_column   <= sa_column;
    sd_row      <= sa_row;
  end

  // capture registers
  for (genvar m = 0; m < 8; m++) begin : g_capture
    logic        capture_clk;
    logic [63:0] word;

    tex_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (sd_read[m]),
      .test_enable (test_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= read_data[m];
    end

    assign capture[m] = word;
  end

  // XB register
  logic               xb_valid;
  logic [ENTRY_W-1:0] xb_entry;
  logic [15:0]        xb_served;
  logic [15:0][3:0]   xb_position;
  logic [2:0][1:0]    xb_column;
  logic [2:0][1:0]    xb_row;
  logic               xb_clk;

  tex_clock_gate u_xb_gate (
    .clk         (clk),
    .enable      (sd_valid),
    .test_enable (test_en),
    .gated_clk   (xb_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
    end else begin
      xb_valid <= sd_valid;
    end
  end

  always_ff @(posedge xb_clk) begin
    xb_entry    <= sd_entry;
    xb_served   <= sd_served;
    xb_position <= sd_position;
    xb_column   <= sd_column;
    xb_row      <= sd_row;
  end

  // source of position 3j + i is macro {row mod 4, column bit 1} and half column bit 0
  always_comb begin
    xbar.valid    = xb_valid;
    xbar.entry    = xb_entry;
    xbar.write    = xb_served;
    xbar.position = xb_position;
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        xbar.source[3*j + i] = {xb_row[j], xb_column[i]};
      end
    end
  end

  assign busy = sa_valid | sd_valid | xb_valid | write_done;

  // checks
  // a three-row window reaches only rows 0 and 1 of the tile below, so macros 6 and 7
  // never read from the lower tiles of a window
  assert property (@(posedge clk) disable iff (!rst_n)
    !tg_lookup || (!tg_macro_quad[6][1] && !tg_macro_quad[7][1]));

endmodule
