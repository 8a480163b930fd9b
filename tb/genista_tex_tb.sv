`timescale 1ns/1ps

module genista_tex_tb;
  import tex_tb_pkg::*;

  localparam int  STALL_LIMIT = 4000;
  localparam real APB_PERIOD_NS = 5.0;

  // clocks and resets

  real    period_ns = 0.938;
  logic   clk = 1'b0;
  logic   apb_pclk = 1'b0;
  logic   rst_n = 1'b1;
  logic   apb_presetn = 1'b1;
  logic   test_mode = 1'b0;
  longint cycle = 0;
  bit     reset_done = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the half period is rounded to the time precision (0.833 ns gives 0.417 ns), so the edges are measured
  realtime clk_edge = 0.0;
  realtime clk_half = 0.0;

  always @(clk) begin
    clk_half = $realtime - clk_edge;
    clk_edge = $realtime;
  end

  // the APB clock starts off phase, since the two clocks are asynchronous
  initial begin
    #(1.3);
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // ports

  logic         sc_req_valid = 1'b0;
  logic         sc_req_ready;
  logic [191:0] sc_req_data = '0;
  logic         sc_res_valid;
  logic         sc_res_ready = 1'b0;
  logic [135:0] sc_res_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [39:0]  l2_req_data;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [4:0]   l2_fill_id;
  logic [1:0]   l2_fill_beat;
  logic [511:0] l2_fill_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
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
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  tex_tb_l2_model l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data)
  );

  tex_tb_apb_master apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // failures

  string test_name = "";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s at %t cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + l2.errors + apb.errors;
  endfunction

  // scoreboard state

  descriptor_t  shadow[8];
  logic [31:0]  staged_low[8];
  logic [191:0] request_queue[$];
  bit           tag_busy[256];
  bit           in_flight[256];
  logic [127:0] expected[256];
  logic [191:0] accepted_request[256];
  longint       accepted_cycle[256];
  realtime      accepted_time[256];
  int           latency[256];
  int           next_tag = 0;
  int           in_flight_count = 0;
  int           accepted_count = 0;
  int           result_count = 0;
  int           dropped_count = 0;
  longint       last_progress = 0;
  bit           request_taken = 1'b0;
  int           request_valid_pct = 100;
  int           result_ready_pct = 100;
  bit           recording = 1'b0;
  longint       recorded_results[$];
  longint       recorded_requests[$];
  bit           previous_result_stall = 1'b0;
  logic [135:0] previous_result;

  initial begin
    for (int i = 0; i < 256; i++) begin
      tag_busy[i] = 1'b0;
      in_flight[i] = 1'b0;
      latency[i] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      shadow[s] = make_descriptor('0, 1'b0, 1'b0, 0, 0);
      staged_low[s] = '0;
    end
  end

  function automatic string describe(logic [191:0] word);
    request_t request = unpack_request(word);
    return $sformatf("tag %02h slot %0d filter %0d level %0d lod %02h u0 %h v0 %h u3 %h v3 %h",
                     request.tag, request.slot, request.filter, request.level, request.lod_frac,
                     request.u[0], request.v[0], request.u[3], request.v[3]);
  endfunction

  function automatic void accept(logic [191:0] word);
    request_t request = unpack_request(word);
    int tag = int'(request.tag);
    if (in_flight[tag]) begin
      fail($sformatf("bench issued tag %02h twice", tag));
    end
    in_flight[tag] = 1'b1;
    in_flight_count++;
    accepted_count++;
    expected[tag] = sample_quad(l2.seed, shadow[request.slot], request);
    accepted_request[tag] = word;
    accepted_cycle[tag] = cycle;
    accepted_time[tag] = $realtime;
    if (recording) begin
      recorded_requests.push_back(cycle);
    end
  endfunction

  function automatic void retire(logic [135:0] result);
    int tag = int'(result[135:128]);
    if ($isunknown(result)) begin
      fail($sformatf("result with unknown bits %h", result));
      return;
    end
    if (!in_flight[tag]) begin
      fail($sformatf("result for tag %02h, which is not in flight", tag));
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (result[32*p +: 32] !== expected[tag][32*p +: 32]) begin
        fail($sformatf("pixel %0d expected %h got %h (%s)", p, expected[tag][32*p +: 32], result[32*p +: 32],
                       describe(accepted_request[tag])));
      end
    end
    in_flight[tag] = 1'b0;
    tag_busy[tag] = 1'b0;
    in_flight_count--;
    result_count++;
    latency[tag] = int'(cycle - accepted_cycle[tag]);
    if (recording) begin
      recorded_results.push_back(cycle);
    end
  endfunction

  // a core reset drops every quad in flight without a result
  function automatic void drop_in_flight();
    for (int t = 0; t < 256; t++) begin
      if (in_flight[t]) begin
        in_flight[t] = 1'b0;
        tag_busy[t] = 1'b0;
        dropped_count++;
      end
    end
    in_flight_count = 0;
    for (int s = 0; s < 8; s++) begin
      shadow[s] = make_descriptor('0, 1'b0, 1'b0, 0, 0);
    end
  endfunction

  // port monitor

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (reset_done && (sc_req_ready !== 1'b0 || sc_res_valid !== 1'b0 || l2_req_valid !== 1'b0 ||
                         l2_fill_ready !== 1'b0)) begin
        fail($sformatf("port not held low in core reset: sc_req_ready %b sc_res_valid %b l2_req_valid %b l2_fill_ready %b",
                       sc_req_ready, sc_res_valid, l2_req_valid, l2_fill_ready));
      end
      previous_result_stall = 1'b0;
    end else begin
      if (reset_done && $isunknown({sc_req_ready, sc_res_valid, l2_req_valid, l2_fill_ready})) begin
        fail("unknown valid or ready on a port after reset");
      end
      if (previous_result_stall && (sc_res_valid !== 1'b1 || sc_res_data !== previous_result)) begin
        fail($sformatf("result %h withdrawn or changed before it was taken", previous_result));
      end
      previous_result_stall = sc_res_valid === 1'b1 && sc_res_ready !== 1'b1;
      previous_result = sc_res_data;
      if (sc_req_valid && sc_req_ready === 1'b1) begin
        accept(sc_req_data);
        request_taken = 1'b1;
        last_progress = cycle;
      end
      if (sc_res_valid === 1'b1 && sc_res_ready) begin
        retire(sc_res_data);
        last_progress = cycle;
      end
    end
  end

  // drivers, away from the rising edge

  always @(negedge clk) begin
    if (request_taken) begin
      request_taken = 1'b0;
      sc_req_valid = 1'b0;
    end
    if (!sc_req_valid && request_queue.size() > 0 && $urandom_range(99) < request_valid_pct) begin
      sc_req_data = request_queue.pop_front();
      sc_req_valid = 1'b1;
    end
    sc_res_ready = $urandom_range(99) < result_ready_pct;
  end

  // watchdog

  longint timeout_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > timeout_cycles) begin
      fail("watchdog: the run did not finish");
      finish();
    end
    if (in_flight_count > 0 && !l2.hold && cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("watchdog: no result for %0d cycles with %0d quads in flight", STALL_LIMIT, in_flight_count));
      list_in_flight();
      finish();
    end
  end

  function automatic void list_in_flight();
    for (int t = 0; t < 256; t++) begin
      if (in_flight[t]) begin
        $display("  in flight since cycle %0d: %s", accepted_cycle[t], describe(accepted_request[t]));
      end
    end
  endfunction

  // a failed run ends with a nonzero exit status
  function automatic void finish();
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s with %0d errors", test_name, total_errors());
      $fatal(1, "%s failed", test_name);
    end
  endfunction

  // request helpers

  function automatic int allocate_tag();
    for (int i = 0; i < 256; i++) begin
      int tag = (next_tag + i) % 256;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    fail("bench ran out of tags");
    return 0;
  endfunction

  function automatic void issue(request_t request);
    request.tag = 8'(allocate_tag());
    request_queue.push_back(pack_request(request));
  endfunction

  function automatic request_t make_quad(int slot, int filter, real u, real v, real du, real dv,
                                         int level = 0, int lod_frac = 0);
    request_t request;
    for (int p = 0; p < 4; p++) begin
      request.u[p] = to_fixed(u + ((p & 1) != 0 ? du : 0.0));
      request.v[p] = to_fixed(v + ((p & 2) != 0 ? dv : 0.0));
    end
    request.slot = slot;
    request.filter = filter;
    request.level = level;
    request.lod_frac = lod_frac;
    request.tag = '0;
    return request;
  endfunction

  function automatic bit slot_queued(int slot);
    if (sc_req_valid && int'(sc_req_data[162:160]) == slot) begin
      return 1'b1;
    end
    foreach (request_queue[i]) begin
      if (int'(request_queue[i][162:160]) == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void flush_requests();
    foreach (request_queue[i]) begin
      tag_busy[int'(request_queue[i][184:177])] = 1'b0;
    end
    request_queue.delete();
    if (sc_req_valid) begin
      tag_busy[int'(sc_req_data[184:177])] = 1'b0;
      sc_req_valid = 1'b0;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue_below(int depth);
    while (request_queue.size() >= depth) begin
      @(posedge clk);
    end
  endtask

  // every issued quad returned, within a limit
  task automatic wait_idle(int limit = 20000);
    longint start = cycle;
    while (request_queue.size() > 0 || sc_req_valid || in_flight_count > 0) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("lost results: %0d quads still in flight after %0d cycles", in_flight_count, limit));
        list_in_flight();
        return;
      end
    end
  endtask

  // APB helpers

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit completed;
    apb.transfer(1'b1, address, data, rdata, error, completed);
    if (!completed) begin
      fail($sformatf("write to %h cut off", address));
    end else if (error !== expect_error) begin
      fail($sformatf("write to %h: PSLVERR expected %b got %b", address, expect_error, error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit completed;
    apb.transfer(1'b0, address, '0, data, error, completed);
    if (!completed) begin
      fail($sformatf("read of %h cut off", address));
    end else if (error !== expect_error) begin
      fail($sformatf("read of %h: PSLVERR expected %b got %b", address, expect_error, error));
    end
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s at %h: expected %h got %h", what, address, value, data));
    end
  endtask

  // quads on the slot must not be waiting, since the slot changes while the write is in flight
  task automatic write_descriptor(int slot, descriptor_t desc);
    logic [31:0] high = descriptor_high(desc);
    while (slot_queued(slot)) begin
      @(posedge clk);
    end
    apb_write(12'(8 * slot), desc.base[31:0]);
    staged_low[slot] = desc.base[31:0];
    apb_write(12'(8 * slot + 4), high);
    shadow[slot] = descriptor_from_registers(staged_low[slot], high);
  endtask

  task automatic read_counters(output logic [31:0] hits, output logic [31:0] misses);
    apb_read(ADDR_HIT_COUNT, hits);
    apb_read(ADDR_MISS_COUNT, misses);
  endtask

  // resets

  // requests not yet taken are withdrawn only when asked, to keep one waiting across the reset
  task automatic core_reset(int hold_cycles, bit drop_requests = 1'b0, bit settle = 1'b1);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    drop_in_flight();
    if (drop_requests) begin
      flush_requests();
    end
    repeat (hold_cycles) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    if (settle) begin
      settle_core_reset();
    end
  endtask

  // APB transfers may still report PSLVERR for a few APB cycles after a core reset ends
  task automatic settle_core_reset();
    repeat (16) @(posedge apb_pclk);
  endtask

  // both resets fall after time 0, so that flops with an asynchronous reset see an edge from any start state
  task automatic power_on_reset();
    #(0.2);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (8) @(posedge apb_pclk);
    #(0.7);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    reset_done = 1'b1;
    repeat (4) @(posedge apb_pclk);
  endtask

  // tests

  `include "genista_tex_tb_tests.svh"
  `include "genista_tex_tb_survivors.svh"
  `include "genista_tex_tb_mutants.svh"

  int seed = 1;

  task automatic run_test(string name);
    case (name)
      "workload":  test_workload();
      "random":    test_random(seed);
      "edges":     test_edges();
      "resets":    test_resets();
      "review":    test_review();
      "registers": test_registers();
      "status":    test_status();
      "hazards":   test_hazards();
      "trilinear_reuse": test_trilinear_reuse();
      "cache_capacity":  test_cache_capacity();
      "cache_replacement": test_cache_replacement();
      "survivors": begin
        test_survivors();
        test_mutants();
        test_capacity();
      end
      "capacity":  test_capacity();
      "mutants":   test_mutants();
      "stall_capacity": test_stall_capacity();
      default:     fail($sformatf("unknown test %s", name));
    endcase
    wait_idle();
  endtask

  // +also= names further tests, separated by commas, that run after the first in the same run
  function automatic void split_names(string names, ref string tests[$]);
    string name = "";
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (name.len() > 0) begin
          tests.push_back(name);
        end
        name = "";
      end else begin
        name = {name, string'(names[i])};
      end
    end
  endfunction

  initial begin
    string also;
    string tests[$];
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    tests.push_back(test_name);
    if ($value$plusargs("also=%s", also)) begin
      split_names(also, tests);
    end
    power_on_reset();
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) begin
        $display("also: %s", test_name);
      end
      run_test(test_name);
    end
    finish();
  end

endmodule
