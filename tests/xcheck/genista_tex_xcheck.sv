`timescale 1ns/1ps

module genista_tex_xcheck;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_FROM = 12;
  localparam int RUN_CYCLES = 40;

  // clocks and resets

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  always #0.469 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  // idle inputs

  logic         sc_req_valid = 1'b0;
  logic [191:0] sc_req_data = '0;
  logic         sc_res_ready = 1'b1;
  logic         l2_req_ready = 1'b1;
  logic         l2_fill_valid = 1'b0;
  logic [4:0]   l2_fill_id = '0;
  logic [1:0]   l2_fill_beat = '0;
  logic [511:0] l2_fill_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  // outputs

  logic         sc_req_ready;
  logic         sc_res_valid;
  logic [135:0] sc_res_data;
  logic         l2_req_valid;
  logic [39:0]  l2_req_data;
  logic         l2_fill_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  genista_tex dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sc_req_valid  (sc_req_valid),
    .sc_req_ready  (sc_req_ready),
    .sc_req_data   (sc_req_data),
    .sc_res_valid  (sc_res_valid),
    .sc_res_ready  (sc_res_ready),
    .sc_res_data   (sc_res_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs

  logic [5:0] control;
  string      control_names [6] = '{"sc_req_ready", "sc_res_valid", "l2_req_valid", "l2_fill_ready", "apb_pready", "apb_pslverr"};

  assign control = {apb_pslverr, apb_pready, l2_fill_ready, l2_req_valid, sc_res_valid, sc_req_ready};

  int cycle = 0;
  int unknown_count = 0;
  bit reported [6];

  // sampled on the falling edge of clk, which never meets an edge of apb_pclk
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= CHECK_FROM) begin
      for (int i = 0; i < 6; i++) begin
        if ($isunknown(control[i])) begin
          if (!reported[i]) begin
            $display("unknown after reset: %s is %b in cycle %0d", control_names[i], control[i], cycle);
          end
          reported[i] = 1'b1;
          unknown_count++;
        end
      end
    end
  end

  // both resets with the clocks running, then a short idle run
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    if (unknown_count != 0) begin
      $error("XCHECK FAIL: %0d unknown samples of control outputs in %0d cycles", unknown_count, cycle - CHECK_FROM);
    end else begin
      $display("XCHECK PASS: no control output unknown in %0d cycles, %0d of them after release", cycle - CHECK_FROM, RUN_CYCLES);
    end
    $finish;
  end

endmodule
