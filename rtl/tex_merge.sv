module tex_merge
  import tex_pkg::*;
#(
  parameter int TRF_DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,

  input  logic                       pass_valid,
  output logic                       pass_ready,
  input  pass_t                      pass,
  output logic                       flush,

  input  logic                       fill_pending,
  output window_t                    window,

  input  logic [TRF_DEPTH-1:0]       reusable,
  input  logic                       no_victim_any,
  input  logic                       replay_waiting,
  input  logic [TRF_DEPTH-1:0][15:0] served,

  output logic                       admit,
  output logic                       admit_second,
  output logic                       admit_replay,
  output logic [ENTRY_W-1:0]         admit_entry,
  output logic [ENTRY_W-1:0]         admit_partner,
  output logic                       issue,
  output logic [ENTRY_W-1:0]         issue_entry,
  output logic                       busy
);

  logic                 started;
  logic [15:0]          served_pass;
  logic [ENTRY_W-1:0]   pass_entry;
  logic                 second_waiting;
  logic [ENTRY_W-1:0]   first_entry;
  logic [1:0]           bubble_wait;

  // served mask at the start of this visit
  logic [15:0] served_replay;

  always_comb begin
    served_replay = '0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (pass.entry == ENTRY_W'(e)) begin
        served_replay = served[e];
      end
    end
  end

  logic [15:0] served_now;
  logic [15:0] remaining;

  assign served_now = started ? served_pass : (pass.replay ? served_replay : '0);
  assign remaining  = pass.needed & ~served_now;

  // window pick
  logic [2:0]  candidate;
  logic [15:0] texels;
  logic        last;

  always_comb begin
    candidate = 3'd4;
    if (!pass.fits_one) begin
      candidate = 3'd0;
      for (int p = 3; p >= 0; p--) begin
        if (|remaining[4*p +: 4]) begin
          candidate = 3'(p);
        end
      end
    end
  end

  assign texels = pass.in_window[candidate] & remaining;
  assign last   = (remaining & ~texels) == '0;

  // entry pick for a new pass
  // pass two never takes its own pass one's entry, which may still have to keep
  // pass one's results
  logic [TRF_DEPTH-1:0] candidates;
  logic [ENTRY_W-1:0]   first_free;
  logic                 have_one;

  always_comb begin
    candidates = reusable;
    if (pass.second && second_waiting) begin
      for (int e = 0; e < TRF_DEPTH; e++) begin
        if (first_entry == ENTRY_W'(e)) begin
          candidates[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    first_free = '0;
    have_one   = 1'b0;
    for (int e = TRF_DEPTH - 1; e >= 0; e--) begin
      if (candidates[e]) begin
        first_free = ENTRY_W'(e);
        have_one   = 1'b1;
      end
    end
  end

  // admission
  logic fresh;
  logic admissible;
  logic bubble;

  assign fresh = !started && !pass.replay;

  always_comb begin
    admissible = 1'b1;
    if (fresh) begin
      admissible = !no_victim_any && have_one;
    end
  end

  assign bubble = fill_pending && bubble_wait == '0;
  assign issue  = pass_valid && admissible && !bubble;

  assign pass_ready = issue && last;

  // a replay that cannot get past a blocked new pass drops it, and IN sends it again
  assign flush = pass_valid && fresh && !admissible && !bubble && replay_waiting;

  always_comb begin
    if (started) begin
      issue_entry = pass_entry;
    end else if (pass.replay) begin
      issue_entry = pass.entry;
    end else begin
      issue_entry = first_free;
    end
  end

  assign admit         = issue && fresh;
  assign admit_second  = issue && fresh && pass.second;
  assign admit_replay  = issue && !started && pass.replay;
  assign admit_entry   = first_free;
  assign admit_partner = first_entry;

  // visit state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started        <= 1'b0;
      served_pass    <= '0;
      pass_entry     <= '0;
      second_waiting <= 1'b0;
      first_entry    <= '0;
      bubble_wait    <= '0;
    end else begin
      if (issue) begin
        started     <= !last;
        served_pass <= served_now | texels;
        pass_entry  <= issue_entry;
      end

      if (admit && pass.trilinear && !pass.second) begin
        second_waiting <= 1'b1;
        first_entry    <= first_free;
      end else if (admit_second) begin
        second_waiting <= 1'b0;
      end

      // the fill register stays full until the bubble reaches SA
      if (bubble) begin
        bubble_wait <= 2'd3;
      end else if (bubble_wait != '0) begin
        bubble_wait <= bubble_wait - 2'd1;
      end
    end
  end

  // window register
  logic window_clk;

  tex_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_en),
    .gated_clk   (window_clk)
  );

  logic                window_lookup;
  logic                window_fill;
  logic [ENTRY_W-1:0]  window_entry;
  logic                window_round_end;
  level_t              window_level;
  logic [COORD_W-1:0]  window_x;
  logic [COORD_W-1:0]  window_y;
  logic [15:0]         window_texels;
  logic [15:0][3:0]    window_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_lookup <= 1'b0;
      window_fill   <= 1'b0;
    end else begin
      window_lookup <= issue;
      window_fill   <= bubble;
    end
  end

  always_ff @(posedge window_clk) begin
    window_entry     <= issue_entry;
    window_round_end <= last;
    window_level     <= pass.level;
    window_x         <= pass.window_x[candidate];
    window_y         <= pass.window_y[candidate];
    window_texels    <= texels;
    window_position  <= pass.position[candidate];
  end

  assign window = '{
    lookup:    window_lookup,
    fill:      window_fill,
    entry:     window_entry,
    round_end: window_round_end,
    level:     window_level,
    x:         window_x,
    y:         window_y,
    texels:    window_texels,
    position:  window_position
  };

  assign busy = started || second_waiting || window_lookup || window_fill;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !(pass_valid && fresh && pass.second && !no_victim_any) || second_waiting);

  assert property (@(posedge clk) disable iff (!rst_n)
    !flush || !pass_ready);

endmodule
