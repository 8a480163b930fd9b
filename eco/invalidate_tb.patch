diff -ruN a/tb/genista_tex_tb.sv b/tb/genista_tex_tb.sv
--- a/tb/genista_tex_tb.sv	2026-12-21 23:21:12.367461586 +0000
+++ b/tb/genista_tex_tb.sv	2026-12-21 23:21:12.370503522 +0000
@@ -153,6 +153,15 @@
   longint       recorded_requests[$];
   bit           previous_result_stall = 1'b0;
   logic [135:0] previous_result;
+  descriptor_t  accepted_desc[256];
+  logic [127:0] returned[256];
+  logic [127:0] fresh_expected[256];
+  logic [127:0] stale_expected[256];
+
+  // quads taken up to fresh_from may read tiles from before the last render pass
+  int           previous_rendered[logic [34:0]];
+  realtime      fresh_from = 0.0;
+  int           stale_results = 0;
 
   initial begin
     for (int i = 0; i < 256; i++) begin
@@ -183,6 +192,9 @@
     in_flight_count++;
     accepted_count++;
     expected[tag] = sample_quad(l2.seed, shadow[request.slot], request);
+    fresh_expected[tag] = expected[tag];
+    stale_expected[tag] = rendered.size() > 0 ? sample_before_render(shadow[request.slot], request) : expected[tag];
+    accepted_desc[tag] = shadow[request.slot];
     accepted_request[tag] = word;
     accepted_cycle[tag] = cycle;
     accepted_time[tag] = $realtime;
@@ -201,6 +213,11 @@
       fail($sformatf("result for tag %02h, which is not in flight", tag));
       return;
     end
+    if (result[127:0] !== expected[tag] && accepted_time[tag] <= fresh_from && stale_match(tag, result[127:0])) begin
+      expected[tag] = result[127:0];
+      stale_results++;
+    end
+    returned[tag] = result[127:0];
     for (int p = 0; p < 4; p++) begin
       if (result[32*p +: 32] !== expected[tag][32*p +: 32]) begin
         fail($sformatf("pixel %0d expected %h got %h (%s)", p, expected[tag][32*p +: 32], result[32*p +: 32],
@@ -217,8 +234,55 @@
     end
   endfunction
 
-  // a core reset drops every quad in flight without a result
+  function automatic logic [127:0] sample_before_render(descriptor_t desc, request_t request);
+    int now_rendered[logic [34:0]];
+    logic [127:0] colors;
+    now_rendered = rendered;
+    rendered = previous_rendered;
+    colors = sample_quad(l2.seed, desc, request);
+    rendered = now_rendered;
+    return colors;
+  endfunction
+
+  // each rewritten tile that the quad reads as it was before the last render pass or as it is now
+  function automatic bit stale_match(int tag, logic [127:0] result);
+    request_t request = unpack_request(accepted_request[tag]);
+    logic [34:0] tiles[$];
+    logic [34:0] changed[$];
+    int now_rendered[logic [34:0]];
+    bit found = 1'b0;
+
+    quad_tiles(accepted_desc[tag], request, tiles);
+    foreach (tiles[i]) begin
+      if (rendered.exists(tiles[i]) &&
+          !(previous_rendered.exists(tiles[i]) && previous_rendered[tiles[i]] == rendered[tiles[i]])) begin
+        changed.push_back(tiles[i]);
+      end
+    end
+    if (changed.size() > 10) begin
+      fail($sformatf("tag %02h reads %0d rewritten tiles, too many to try each mix", tag, changed.size()));
+      return 1'b0;
+    end
+    now_rendered = rendered;
+    for (int mix = 1; mix < (1 << changed.size()) && !found; mix++) begin
+      foreach (changed[i]) begin
+        if (mix[i] && previous_rendered.exists(changed[i])) begin
+          rendered[changed[i]] = previous_rendered[changed[i]];
+        end else if (mix[i]) begin
+          rendered.delete(changed[i]);
+        end else begin
+          rendered[changed[i]] = now_rendered[changed[i]];
+        end
+      end
+      found = sample_quad(l2.seed, accepted_desc[tag], request) === result;
+    end
+    rendered = now_rendered;
+    return found;
+  endfunction
+
+  // a core reset drops every quad in flight without a result, and every tile
   function automatic void drop_in_flight();
+    fresh_from = $realtime;
     for (int t = 0; t < 256; t++) begin
       if (in_flight[t]) begin
         in_flight[t] = 1'b0;
@@ -487,6 +551,7 @@
   `include "genista_tex_tb_tests.svh"
   `include "genista_tex_tb_survivors.svh"
   `include "genista_tex_tb_mutants.svh"
+  `include "genista_tex_tb_invalidate.svh"
 
   int seed = 1;
 
@@ -510,6 +575,15 @@
       "capacity":  test_capacity();
       "mutants":   test_mutants();
       "stall_capacity": test_stall_capacity();
+      "invalidate_idle":         run_apart(0);
+      "invalidate_in_flight":    run_apart(1);
+      "invalidate_pending":      run_apart(2);
+      "invalidate_same_cycle":   run_apart(3);
+      "invalidate_both_bits":    run_apart(4);
+      "invalidate_core_reset":   run_apart(5);
+      "invalidate_apb_reset":    run_apart(6);
+      "invalidate_after_reset":  run_apart(7);
+      "invalidate_traffic":      run_apart(8);
       default:     fail($sformatf("unknown test %s", name));
     endcase
     wait_idle();
diff -ruN a/tb/genista_tex_tb_invalidate.svh b/tb/genista_tex_tb_invalidate.svh
--- a/tb/genista_tex_tb_invalidate.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/genista_tex_tb_invalidate.svh	2026-12-21 23:21:12.370191747 +0000
@@ -0,0 +1,1051 @@
+// cache invalidate (CONTROL bit 1)
+
+localparam logic [31:0] CONTROL_CLEAR      = 32'h1;
+localparam logic [31:0] CONTROL_INVALIDATE = 32'h2;
+localparam logic [31:0] CONTROL_BOTH       = 32'h3;
+
+// edge of the last APB transfer end, and of each fill beat taken
+realtime apb_end = 0.0;
+realtime fill_taken[$];
+int      fill_taken_id[$];
+
+always @(posedge apb_pclk) begin
+  if (apb_presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+    apb_end = $realtime;
+  end
+end
+
+always @(posedge clk) begin
+  if (rst_n === 1'b1 && l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1) begin
+    fill_taken.push_back($realtime);
+    fill_taken_id.push_back(int'(l2_fill_id));
+  end
+end
+
+// clean cache, counters and descriptors, and contents that no render pass has touched
+task automatic invalidate_start();
+  wait_idle();
+  set_traffic(100, 100, 100, 100, 2, 12, 0);
+  l2.hold = 1'b0;
+  core_reset(8);
+  l2.seed = 32'h7A3D_11E5;
+  rendered.delete();
+  previous_rendered.delete();
+  fresh_from = $realtime;
+endtask
+
+// an accepted invalidate moves fresh_from to its end, unless it has already passed
+task automatic write_control(logic [31:0] value, output bit error, output bit completed);
+  logic [31:0] rdata;
+  apb.transfer(1'b1, ADDR_CONTROL, value, rdata, error, completed);
+  if (completed && !error && value[1] && fresh_from > apb_end) begin
+    fresh_from = apb_end;
+  end
+endtask
+
+// as software does it: no quads sent, STATUS read until busy is 0, then the write
+task automatic software_invalidate(logic [31:0] value = CONTROL_INVALIDATE);
+  logic [31:0] status;
+  bit error;
+  bit completed;
+  int reads = 0;
+  wait_idle();
+  do begin
+    apb_read(ADDR_STATUS, status);
+    reads++;
+  end while (status[0] && reads < 20);
+  write_control(value, error, completed);
+  if (!completed || error) begin
+    fail($sformatf("CONTROL %h with STATUS busy 0: completed %b PSLVERR %b", value, completed, error));
+  end
+endtask
+
+// a render pass rewrites every level of a texture in the L2 while the unit is idle
+task automatic render_texture(descriptor_t desc);
+  level_t last = level_geometry(desc, max_int(desc.width_log2, desc.height_log2));
+  wait_idle();
+  if (fresh_from > $realtime) begin
+    fail("bench error: a second render pass before the first was invalidated");
+  end
+  previous_rendered = rendered;
+  l2.render(desc.base, int'(last.base - desc.base) + 1);
+  fresh_from = 1.0e15;
+endtask
+
+// the tag's quad sampled from the contents before the last render pass, or as they were when it was taken
+function automatic logic [127:0] contents_result(int tag, bit old);
+  return old ? stale_expected[tag] : fresh_expected[tag];
+endfunction
+
+// the tag's quad with one tile as before the last render pass and the others as they are
+function automatic logic [127:0] mixed_result(int tag, logic [34:0] old_tile);
+  int now_rendered[logic [34:0]];
+  logic [127:0] colors;
+  now_rendered = rendered;
+  if (previous_rendered.exists(old_tile)) begin
+    rendered[old_tile] = previous_rendered[old_tile];
+  end else begin
+    rendered.delete(old_tile);
+  end
+  colors = sample_quad(l2.seed, accepted_desc[tag], unpack_request(accepted_request[tag]));
+  rendered = now_rendered;
+  return colors;
+endfunction
+
+// one quad alone; the tiles it requested from the L2 are counted
+task automatic probe(request_t request, output int tag, output int requested);
+  int requests_before;
+  wait_idle();
+  requests_before = l2.requests;
+  tag = issue_tagged(request);
+  wait_idle();
+  requested = l2.requests - requests_before;
+endtask
+
+// a dropped tile is requested again and read as it is now, a kept one is hit and read as it was
+task automatic check_probe(request_t request, bit dropped, string what);
+  int tag;
+  int requested;
+  probe(request, tag, requested);
+  if (contents_result(tag, 1'b1) === contents_result(tag, 1'b0)) begin
+    fail($sformatf("%s: bench error, the render pass did not change the probe's result", what));
+  end
+  if (dropped && (requested == 0 || returned[tag] !== contents_result(tag, 1'b0))) begin
+    fail($sformatf("%s: tiles should be dropped, but %0d requested and %s contents returned", what, requested,
+                   returned[tag] === contents_result(tag, 1'b1) ? "old" : "other"));
+  end
+  if (!dropped && (requested != 0 || returned[tag] !== contents_result(tag, 1'b1))) begin
+    fail($sformatf("%s: tiles should be kept, but %0d requested and %s contents returned", what, requested,
+                   returned[tag] === contents_result(tag, 1'b0) ? "new" : "other"));
+  end
+endtask
+
+// quads issued again until a pass requests no tile
+task automatic warm_quads(request_t quads[$]);
+  for (int pass = 0; pass < 4; pass++) begin
+    int requests_before = l2.requests;
+    foreach (quads[i]) begin
+      issue(quads[i]);
+    end
+    wait_idle();
+    if (l2.requests == requests_before) begin
+      return;
+    end
+  end
+  fail("tiles did not stay resident for a warm-up");
+endtask
+
+function automatic request_t tile_quad(int slot, int tile_x, int tile_y, int filter = FILTER_POINT);
+  return make_quad(slot, filter, 8.0 * real'(tile_x) + 2.5, 8.0 * real'(tile_y) + 2.5, 1.0, 1.0);
+endfunction
+
+function automatic int edge_offset(realtime t, realtime setup_edge);
+  return int'($floor((t - setup_edge) / period_ns));
+endfunction
+
+// pushed one edge ahead, since requests are driven at the falling edge
+task automatic issue_at_offset(request_t request, realtime setup_edge, int offset, output int tag);
+  forever begin
+    @(posedge clk);
+    if ($floor(($realtime + period_ns - setup_edge) / period_ns) >= real'(offset)) begin
+      break;
+    end
+  end
+  tag = issue_tagged(request);
+endtask
+
+task automatic read_counters_expect(logic [31:0] hits, logic [31:0] misses, string what);
+  logic [31:0] hits_now;
+  logic [31:0] misses_now;
+  read_counters(hits_now, misses_now);
+  if (hits_now !== hits || misses_now !== misses) begin
+    fail($sformatf("%s: expected %0d hits and %0d misses, read %0d and %0d", what, hits, misses, hits_now,
+                   misses_now));
+  end
+endtask
+
+// unit idle
+
+task automatic test_invalidate_idle();
+  descriptor_t desc = make_descriptor(35'h0_0011_0000, 1'b0, 1'b0, 6, 4);
+  request_t quads[$];
+  bit error;
+  bit completed;
+  int requests;
+  int stale;
+
+  invalidate_start();
+  write_descriptor(0, desc);
+  for (int y = 0; y < 2; y++) begin
+    for (int x = 0; x < 8; x++) begin
+      quads.push_back(tile_quad(0, x, y));
+    end
+  end
+  warm_quads(quads);
+  render_texture(desc);
+  apb_write(ADDR_CONTROL, CONTROL_CLEAR);
+
+  // without an invalidate, every tile hits and reads as before the render pass
+  requests = l2.requests;
+  stale = stale_results;
+  foreach (quads[i]) issue(quads[i]);
+  wait_idle();
+  read_counters_expect(16, 0, "16 resident tiles before an invalidate");
+  if (l2.requests != requests || stale_results - stale != 16) begin
+    fail($sformatf("before an invalidate: %0d tiles requested, %0d of 16 quads read the old contents",
+                   l2.requests - requests, stale_results - stale));
+  end
+
+  write_control(CONTROL_INVALIDATE, error, completed);
+  if (!completed || error) begin
+    fail($sformatf("invalidate with the unit idle: completed %b PSLVERR %b", completed, error));
+  end
+  read_counters_expect(16, 0, "counters after an invalidate");
+  apb_check(ADDR_STATUS, 32'h0, "STATUS after an invalidate");
+  apb_check(ADDR_CONTROL, 32'h0, "CONTROL read after an invalidate");
+
+  // every look-up misses once, requests its tile and hits on the replay
+  requests = l2.requests;
+  stale = stale_results;
+  foreach (quads[i]) issue(quads[i]);
+  wait_idle();
+  read_counters_expect(32, 16, "16 dropped tiles looked up again");
+  if (l2.requests - requests != 16 || stale_results != stale) begin
+    fail($sformatf("after an invalidate: %0d of 16 tiles requested, %0d quads read old contents",
+                   l2.requests - requests, stale_results - stale));
+  end
+  $display("invalidate_idle: 16 tiles hit with old contents before the write and were requested again after it");
+endtask
+
+// quads in flight
+
+task automatic test_invalidate_in_flight();
+  descriptor_t desc = make_descriptor(35'h0_0012_0000, 1'b0, 1'b0, 4, 4);
+  request_t quads[$];
+  request_t witness = tile_quad(0, 1, 1);
+  logic [31:0] hits;
+  logic [31:0] misses;
+  bit error;
+  bit completed;
+  int stale;
+  int first_result;
+
+  invalidate_start();
+  write_descriptor(0, desc);
+  for (int i = 0; i < 4; i++) begin
+    quads.push_back(tile_quad(0, i % 2, i / 2));
+  end
+  warm_quads(quads);
+  render_texture(desc);
+
+  // results held at the port keep three quads in flight
+  result_ready_pct = 0;
+  stale = stale_results;
+  for (int i = 0; i < 3; i++) begin
+    issue(make_quad(0, FILTER_BILINEAR, 2.5 + real'(i), 3.25, 1.0, 1.0));
+  end
+  wait_cycles(80);
+  read_counters(hits, misses);
+  write_control(CONTROL_BOTH, error, completed);
+  if (!completed || !error) begin
+    fail($sformatf("invalidate with results held at the port: completed %b PSLVERR %b", completed, error));
+  end
+  read_counters_expect(hits, misses, "counters after a refused write of bits 0 and 1");
+  result_ready_pct = 100;
+  wait_idle();
+  if (stale_results - stale != 3) begin
+    fail($sformatf("%0d of 3 quads in flight across a refused invalidate read the old contents",
+                   stale_results - stale));
+  end
+  check_probe(witness, 1'b0, "after a refused invalidate with results held");
+
+  // a stream of hits keeps the unit busy through the whole transfer
+  stale = stale_results;
+  first_result = result_count;
+  for (int i = 0; i < 48; i++) begin
+    issue(make_quad(0, FILTER_BILINEAR, 1.5 + real'(i % 5), 1.5 + real'(i % 7), 1.0, 1.0));
+  end
+  while (result_count == first_result) begin
+    @(posedge clk);
+  end
+  wait_cycles(4);
+  write_control(CONTROL_INVALIDATE, error, completed);
+  if (!completed || !error || request_queue.size() == 0) begin
+    fail($sformatf("invalidate during a stream of hits: completed %b PSLVERR %b, %0d quads still queued",
+                   completed, error, request_queue.size()));
+  end
+  wait_idle();
+  if (stale_results - stale != 48) begin
+    fail($sformatf("%0d of 48 quads of a stream across a refused invalidate read the old contents",
+                   stale_results - stale));
+  end
+  check_probe(witness, 1'b0, "after a refused invalidate during a stream");
+
+  software_invalidate();
+  check_probe(witness, 1'b1, "after an invalidate once the stream ended");
+  $display("invalidate_in_flight: both writes refused, 51 quads and the probe read the tiles as they were");
+endtask
+
+// a tile pending for a fill or held by a waiting quad
+
+// kind 0: tile request not taken by the L2; 1: no beat returned; 2: part of the beats returned
+task automatic pending_case(int kind, descriptor_t rendered_desc, request_t witness);
+  descriptor_t cold = make_descriptor(35'h0_0014_0000 + 35'(64 * kind), 1'b0, 1'b0, 5, 5);
+  request_t waiting = make_quad(1, FILTER_BILINEAR, 15.5, 4.5, 1.0, 1.0);
+  request_t sharing = make_quad(1, FILTER_BILINEAR, 14.5, 5.5, 0.5, 0.5);
+  request_t mixed = make_quad(0, FILTER_BILINEAR, 7.5, 2.5, 1.0, 1.0);
+  logic [31:0] hits;
+  logic [31:0] misses;
+  bit error;
+  bit completed;
+  int requests;
+  int beats;
+  int tags[3];
+  logic [127:0] as_before;
+  string what[3] = '{"tile request not taken", "no beat returned", "part of the beats returned"};
+
+  write_descriptor(1, cold);
+  requests = l2.requests;
+  beats = l2.beats;
+  case (kind)
+    0: l2.request_ready_pct = 0;
+    1: l2.hold = 1'b1;
+    default: begin
+      l2.min_delay = 0;
+      l2.max_delay = 60;
+    end
+  endcase
+  tags[0] = issue_tagged(waiting);
+  tags[1] = issue_tagged(sharing);
+  tags[2] = issue_tagged(mixed);
+  if (kind == 2) begin
+    while (l2.beats == beats) begin
+      @(posedge clk);
+    end
+    l2.hold = 1'b1;
+  end
+  wait_cycles(60);
+  if (kind == 0 && (l2.requests != requests || l2_req_valid !== 1'b1)) begin
+    fail("no tile request waiting at the L2 port");
+  end
+  if (kind == 2 && (l2.beats - beats == 0 || l2.pending_beats() == 0)) begin
+    fail($sformatf("%0d beats returned before the write, none left to hold back", l2.beats - beats));
+  end
+  read_counters(hits, misses);
+  write_control(CONTROL_BOTH, error, completed);
+  if (!completed || !error) begin
+    fail($sformatf("invalidate with %s: completed %b PSLVERR %b", what[kind], completed, error));
+  end
+  read_counters_expect(hits, misses, $sformatf("counters after a refused write with %s", what[kind]));
+  $display("invalidate_pending: %s, %0d beats returned, %0d quads waiting: PSLVERR %b", what[kind],
+           l2.beats - beats, in_flight_count, error);
+
+  // the fills and the waiting quads go on as if no write had been made
+  l2.request_ready_pct = 100;
+  l2.hold = 1'b0;
+  l2.min_delay = 2;
+  l2.max_delay = 12;
+  wait_idle();
+  as_before = mixed_result(tags[2], rendered_desc.base);
+  if (returned[tags[2]] !== as_before) begin
+    fail($sformatf("quad on a resident and a pending tile across a refused invalidate: %h, not %h", returned[tags[2]],
+                   as_before));
+  end
+  check_probe(witness, 1'b0, $sformatf("after a refused invalidate with %s", what[kind]));
+endtask
+
+task automatic test_invalidate_pending();
+  descriptor_t desc = make_descriptor(35'h0_0013_0000, 1'b0, 1'b0, 4, 4);
+  request_t witness = tile_quad(0, 1, 1);
+  request_t quads[$];
+
+  invalidate_start();
+  write_descriptor(0, desc);
+  quads.push_back(tile_quad(0, 0, 0));
+  quads.push_back(witness);
+  warm_quads(quads);
+  render_texture(desc);
+
+  // the quad on slot 0 hits tile (0, 0) and misses tile (1, 0), which a render pass has also rewritten
+  for (int kind = 0; kind < 3; kind++) begin
+    pending_case(kind, desc, witness);
+  end
+  software_invalidate();
+  check_probe(witness, 1'b1, "after an invalidate once the fills ended");
+endtask
+
+// a quad, a look-up, an allocation or a fill beat in the cycle in which the core acts on the write
+
+int acting_offset = 0;
+
+// started on an APB edge, the write's setup edge lies lead + 1 APB periods on
+task automatic timed_invalidate(int lead, output bit error);
+  bit completed;
+  repeat (lead) @(posedge apb_pclk);
+  write_control(CONTROL_INVALIDATE, error, completed);
+  if (!completed) begin
+    fail("timed invalidate cut off");
+  end
+endtask
+
+// a hitting quad taken on each edge across the write: H the write accepted after the quad had
+// returned, R refused with the quad in flight, M accepted with the quad missing on its tiles
+task automatic same_cycle_hits(descriptor_t desc);
+  request_t quad = make_quad(0, FILTER_BILINEAR, 2.5, 2.25, 1.0, 1.0);
+  request_t witness = tile_quad(0, 3, 3);
+  request_t quads[$];
+  int offsets[$];
+  string pattern = "";
+  string expected_pattern;
+  int first_miss = 1000;
+  bit in_window = 1'b0;
+
+  for (int offset = -22; offset <= 8; offset++) begin
+    offsets.push_back(offset);
+  end
+  offsets.push_back(40);
+  quads.push_back(quad);
+  quads.push_back(witness);
+
+  foreach (offsets[i]) begin
+    realtime setup_edge;
+    realtime returned_time;
+    bit error;
+    int tag;
+    int requests;
+    string kind;
+
+    software_invalidate();
+    warm_quads(quads);
+    render_texture(desc);
+    requests = l2.requests;
+    @(posedge apb_pclk);
+    setup_edge = $realtime + 7.0 * APB_PERIOD_NS;
+    fork
+      timed_invalidate(6, error);
+      issue_at_offset(quad, setup_edge, offsets[i], tag);
+    join
+    wait_idle();
+    returned_time = accepted_time[tag] + real'(latency[tag]) * period_ns;
+    if (edge_offset(accepted_time[tag], setup_edge) != offsets[i]) begin
+      fail($sformatf("quad taken on edge %0d after the setup edge, not %0d", edge_offset(accepted_time[tag], setup_edge),
+                     offsets[i]));
+    end
+    if (error && l2.requests == requests && returned[tag] === contents_result(tag, 1'b1)) begin
+      kind = "R";
+    end else if (!error && l2.requests == requests && returned[tag] === contents_result(tag, 1'b1)) begin
+      kind = "H";
+      if (returned_time >= apb_end) begin
+        fail($sformatf("invalidate accepted at %t while a quad taken on edge %0d was in flight until %t", apb_end,
+                       offsets[i], returned_time));
+      end
+    end else if (!error && l2.requests > requests && returned[tag] === contents_result(tag, 1'b0)) begin
+      kind = "M";
+      if (offsets[i] < first_miss) begin
+        first_miss = offsets[i];
+        in_window = accepted_time[tag] < apb_end;
+      end
+    end else begin
+      kind = "?";
+      fail($sformatf("quad on edge %0d: PSLVERR %b, %0d tiles requested, result %h (old %h, new %h)", offsets[i],
+                     error, l2.requests - requests, returned[tag], contents_result(tag, 1'b1),
+                     contents_result(tag, 1'b0)));
+    end
+    check_probe(witness, kind != "R", $sformatf("witness after a quad on edge %0d (%s)", offsets[i], kind));
+    pattern = {pattern, kind};
+  end
+
+  // H while the quad returns before the acting cycle, R while it is in flight, M from that cycle on
+  acting_offset = first_miss;
+  expected_pattern = "";
+  foreach (offsets[i]) begin
+    if (offsets[i] >= first_miss) begin
+      expected_pattern = {expected_pattern, "M"};
+    end else if (pattern.substr(i, i) == "H" && (i == 0 || expected_pattern.substr(i - 1, i - 1) == "H")) begin
+      expected_pattern = {expected_pattern, "H"};
+    end else begin
+      expected_pattern = {expected_pattern, "R"};
+    end
+  end
+  $display("invalidate_same_cycle: hitting quad on edges -22 to 8 and 40: %s, first miss on edge %0d", pattern,
+           first_miss);
+  if (pattern != expected_pattern || pattern.substr(0, 0) != "H" || first_miss == 1000 ||
+      pattern.substr(first_miss + 21, first_miss + 21) != "R" || !in_window) begin
+    fail($sformatf("hitting quads across an invalidate: %s is not H, then R, then M from inside the transfer on",
+                   pattern));
+  end
+endtask
+
+// a missing quad taken on each edge before the acting cycle, with its look-up, allocation and
+// fill beats moving across it. a witness tile shows whether the write took effect
+task automatic same_cycle_misses(descriptor_t desc, descriptor_t cold);
+  request_t quad = make_quad(1, FILTER_BILINEAR, 2.5, 2.5, 1.0, 1.0);
+  request_t witness = tile_quad(0, 3, 3);
+  request_t quads[$];
+  string pattern = "";
+  int beat_at_acting = 0;
+  int lookup_at_acting = 0;
+
+  quads.push_back(witness);
+  l2.min_delay = 3;
+  l2.max_delay = 3;
+  for (int offset = acting_offset - 44; offset <= acting_offset + 1; offset++) begin
+    realtime setup_edge;
+    bit error;
+    bit beat_acting = 1'b0;
+    int tag;
+    int from;
+    int to;
+
+    software_invalidate();
+    warm_quads(quads);
+    render_texture(desc);
+    fill_taken.delete();
+    fill_taken_id.delete();
+    @(posedge apb_pclk);
+    setup_edge = $realtime + 12.0 * APB_PERIOD_NS;
+    fork
+      timed_invalidate(11, error);
+      issue_at_offset(quad, setup_edge, offset, tag);
+    join
+    wait_idle();
+    from = edge_offset(accepted_time[tag], setup_edge);
+    to = edge_offset(accepted_time[tag] + real'(latency[tag]) * period_ns, setup_edge);
+    foreach (fill_taken[k]) begin
+      if (edge_offset(fill_taken[k], setup_edge) == acting_offset) begin
+        beat_acting = 1'b1;
+      end
+    end
+    if (from != offset) begin
+      fail($sformatf("missing quad taken on edge %0d, not %0d", from, offset));
+    end
+    if (!error && from <= acting_offset - 2 && to >= acting_offset) begin
+      fail($sformatf("invalidate accepted while a missing quad was in flight from edge %0d to %0d", from, to));
+    end
+    if (error && (from > acting_offset || to < acting_offset - 4)) begin
+      fail($sformatf("invalidate refused with the missing quad in flight from edge %0d to %0d only", from, to));
+    end
+    if (beat_acting && !error) begin
+      fail("invalidate accepted in the cycle of a fill beat for a requested tile");
+    end
+    beat_at_acting += beat_acting;
+    lookup_at_acting += error && from == acting_offset - 5;
+    check_probe(witness, !error, $sformatf("witness after a missing quad on edge %0d", offset));
+    pattern = {pattern, error ? "R" : "A"};
+  end
+  l2.min_delay = 2;
+  l2.max_delay = 12;
+  $display("invalidate_same_cycle: missing quad on edges %0d to %0d: %s, %0d with a fill beat in the acting cycle, %0d with the look-up in it",
+           acting_offset - 44, acting_offset + 1, pattern, beat_at_acting, lookup_at_acting);
+  if (beat_at_acting == 0 || lookup_at_acting == 0) begin
+    fail("no fill beat or look-up of a missing quad fell in the acting cycle");
+  end
+endtask
+
+// a beat whose fill ID has no request outstanding, taken on edges around the acting cycle
+task automatic same_cycle_stray(descriptor_t desc);
+  request_t witness = tile_quad(0, 3, 3);
+  request_t quads[$];
+  string pattern = "";
+
+  quads.push_back(witness);
+  for (int offset = acting_offset - 3; offset <= acting_offset + 3; offset++) begin
+    realtime setup_edge;
+    bit error;
+    int taken = -1000;
+    int strays = l2.strays;
+
+    software_invalidate();
+    warm_quads(quads);
+    render_texture(desc);
+    l2.hold = 1'b1;
+    fill_taken.delete();
+    @(posedge apb_pclk);
+    setup_edge = $realtime + 7.0 * APB_PERIOD_NS;
+    fork
+      timed_invalidate(6, error);
+      begin
+        forever begin
+          @(posedge clk);
+          if ($floor(($realtime + period_ns - setup_edge) / period_ns) >= real'(offset)) begin
+            break;
+          end
+        end
+        @(negedge clk);
+        l2.shown.id = 21;
+        l2.shown.beat = 2'(offset & 3);
+        l2.shown.tile = desc.base;
+        l2.shown.stray = 1'b1;
+        l2.show(~fill_beat(l2.seed, desc.base, 2'(offset & 3)));
+      end
+    join
+    wait_cycles(4);
+    l2.hold = 1'b0;
+    if (fill_taken.size() == 1) begin
+      taken = edge_offset(fill_taken[0], setup_edge);
+    end
+    if (taken != offset || l2.strays != strays + 1) begin
+      fail($sformatf("stray beat for edge %0d taken on edge %0d", offset, taken));
+    end
+    if (offset >= acting_offset && error) begin
+      fail($sformatf("invalidate refused beside a beat with no request outstanding on edge %0d", offset));
+    end
+    check_probe(witness, !error, $sformatf("witness after a stray beat on edge %0d", offset));
+    pattern = {pattern, error ? "R" : "A"};
+  end
+  $display("invalidate_same_cycle: beat with no request outstanding on edges %0d to %0d: %s", acting_offset - 3,
+           acting_offset + 3, pattern);
+endtask
+
+task automatic test_invalidate_same_cycle();
+  descriptor_t desc = make_descriptor(35'h0_0015_0000, 1'b0, 1'b0, 5, 5);
+  descriptor_t cold = make_descriptor(35'h0_0016_0000, 1'b0, 1'b0, 5, 5);
+
+  invalidate_start();
+  write_descriptor(0, desc);
+  write_descriptor(1, cold);
+  same_cycle_hits(desc);
+  same_cycle_misses(desc, cold);
+  same_cycle_stray(desc);
+  software_invalidate();
+endtask
+
+// bits 0 and 1 in one write
+
+task automatic test_invalidate_both_bits();
+  descriptor_t desc = make_descriptor(35'h0_0017_0000, 1'b0, 1'b0, 4, 4);
+  request_t witness = tile_quad(0, 1, 0);
+  request_t quads[$];
+  logic [31:0] hits;
+  logic [31:0] misses;
+  bit error;
+  bit completed;
+
+  invalidate_start();
+  write_descriptor(0, desc);
+  quads.push_back(tile_quad(0, 0, 0));
+  quads.push_back(witness);
+  warm_quads(quads);
+  render_texture(desc);
+
+  // refused: neither the clear nor the drop
+  result_ready_pct = 0;
+  issue(make_quad(0, FILTER_BILINEAR, 2.5, 2.5, 1.0, 1.0));
+  wait_cycles(40);
+  read_counters(hits, misses);
+  if (hits == 0 || misses == 0) begin
+    fail($sformatf("counters %0d and %0d before the write, so a clear would not show", hits, misses));
+  end
+  write_control(CONTROL_BOTH, error, completed);
+  if (!completed || !error) begin
+    fail($sformatf("bits 0 and 1 with a quad in flight: completed %b PSLVERR %b", completed, error));
+  end
+  read_counters_expect(hits, misses, "counters after a refused write of bits 0 and 1");
+  result_ready_pct = 100;
+  wait_idle();
+  check_probe(witness, 1'b0, "after a refused write of bits 0 and 1");
+
+  // accepted: both
+  write_control(CONTROL_BOTH, error, completed);
+  if (!completed || error) begin
+    fail($sformatf("bits 0 and 1 with the unit idle: completed %b PSLVERR %b", completed, error));
+  end
+  read_counters_expect(0, 0, "counters after an accepted write of bits 0 and 1");
+  check_probe(witness, 1'b1, "after an accepted write of bits 0 and 1");
+  read_counters_expect(1, 1, "counters after one dropped tile was looked up again");
+
+  // bit 0 alone is never refused
+  result_ready_pct = 0;
+  issue(make_quad(0, FILTER_BILINEAR, 2.5, 2.5, 1.0, 1.0));
+  wait_cycles(40);
+  write_control(CONTROL_CLEAR, error, completed);
+  if (!completed || error) begin
+    fail($sformatf("bit 0 alone with a quad in flight: completed %b PSLVERR %b", completed, error));
+  end
+  read_counters_expect(0, 0, "counters after a clear with a quad in flight");
+  result_ready_pct = 100;
+  wait_idle();
+  $display("invalidate_both_bits: refused with a quad in flight, accepted when idle, bit 0 alone accepted in flight");
+endtask
+
+// core reset during an invalidate write
+
+task automatic test_invalidate_core_reset();
+  descriptor_t desc = make_descriptor(35'h0_0018_0000, 1'b0, 1'b0, 4, 4);
+  request_t witness = tile_quad(0, 1, 1);
+  request_t quads[$];
+  int errors_seen = 0;
+  int okay_seen = 0;
+
+  invalidate_start();
+  quads.push_back(witness);
+
+  // resets of three clk periods, falling from one APB period before the setup edge to three after it
+  for (int step = 0; real'(step) * period_ns / 2.0 <= 4.0 * APB_PERIOD_NS; step++) begin
+    realtime setup_edge;
+    logic [31:0] rdata;
+    bit error;
+    bit completed;
+
+    write_descriptor(0, desc);
+    warm_quads(quads);
+    render_texture(desc);
+    @(posedge apb_pclk);
+    setup_edge = $realtime + APB_PERIOD_NS;
+    fork
+      apb.transfer(1'b1, ADDR_CONTROL, CONTROL_BOTH, rdata, error, completed);
+      begin
+        #(real'(step) * period_ns / 2.0);
+        off_clock_edge();
+        rst_n = 1'b0;
+        drop_in_flight();
+        #(3.0 * period_ns);
+        off_clock_edge();
+        rst_n = 1'b1;
+      end
+    join
+    settle_core_reset();
+    if (!completed) begin
+      fail($sformatf("invalidate write cut off by a core reset %.3f ns after the start", real'(step) * period_ns / 2.0));
+    end
+    errors_seen += error;
+    okay_seen += !error;
+
+    // the reset drops every tile in any case and clears the counters and descriptors
+    read_counters_expect(0, 0, "counters after a core reset in an invalidate write");
+    apb_check(12'h004, 32'h0, "descriptor 0 after a core reset in an invalidate write");
+    write_descriptor(0, desc);
+    check_probe(witness, 1'b1, $sformatf("after a core reset %.3f ns into an invalidate write",
+                                         real'(step) * period_ns / 2.0));
+    read_counters_expect(1, 1, "counters after one look-up of a dropped tile");
+  end
+  $display("invalidate_core_reset: %0d writes ended with PSLVERR and %0d without", errors_seen, okay_seen);
+  if (errors_seen == 0 || okay_seen == 0) begin
+    fail("the core resets did not give invalidate writes both with and without PSLVERR");
+  end
+endtask
+
+// APB reset during an invalidate write
+
+task automatic test_invalidate_apb_reset();
+  descriptor_t desc = make_descriptor(35'h0_0019_0000, 1'b0, 1'b0, 4, 4);
+  request_t witness = tile_quad(0, 1, 1);
+  request_t quads[$];
+  string pattern = "";
+  int wait_states;
+  int steps;
+
+  invalidate_start();
+  write_descriptor(0, desc);
+  quads.push_back(tile_quad(0, 0, 1));
+  quads.push_back(witness);
+  apb_check(ADDR_ID, ID_VALUE, "ID");
+  wait_states = apb.last_wait_cycles;
+
+  // the reset falls from half an APB period before the setup edge to the last edge before PREADY,
+  // in steps of half a clk period, kept 50 ps away from the APB edges
+  steps = int'(real'(wait_states + 1) * APB_PERIOD_NS / (period_ns / 2.0));
+  for (int k = 0; k <= steps; k++) begin
+    real fall = 0.5 * APB_PERIOD_NS + real'(k) * period_ns / 2.0;
+    real phase = fall - (APB_PERIOD_NS / 2.0) * $floor(fall / (APB_PERIOD_NS / 2.0));
+    logic [31:0] rdata;
+    logic [31:0] hits;
+    logic [31:0] misses;
+    logic [31:0] misses_after;
+    bit error;
+    bit completed;
+    bit dropped;
+
+    warm_quads(quads);
+    render_texture(desc);
+    read_counters(hits, misses);
+    if (phase < 0.05 || phase > APB_PERIOD_NS / 2.0 - 0.05) begin
+      fall += 0.1;
+    end
+    @(posedge apb_pclk);
+    fork
+      apb.transfer(1'b1, ADDR_CONTROL, CONTROL_BOTH, rdata, error, completed);
+      begin
+        #(fall);
+        apb_presetn = 1'b0;
+        repeat (3) @(posedge apb_pclk);
+        #(1.0);
+        apb_presetn = 1'b1;
+      end
+    join
+    if (completed) begin
+      fail($sformatf("invalidate write completed across an APB reset %.2f ns after its setup edge",
+                     fall - APB_PERIOD_NS));
+    end
+
+    // the first transfer after the reset reads the counters: cleared exactly when the tiles were dropped
+    apb.transfer(1'b0, ADDR_HIT_COUNT, '0, rdata, error, completed);
+    if (!completed || error) begin
+      fail($sformatf("first read after an APB reset: completed %b PSLVERR %b", completed, error));
+    end
+    apb_read(ADDR_MISS_COUNT, misses_after);
+    dropped = rdata == 0;
+    if (!(rdata === hits && misses_after === misses) && !(rdata === 0 && misses_after === 0)) begin
+      fail($sformatf("counters %0d and %0d after an APB reset in a write of bits 0 and 1, %0d and %0d before",
+                     rdata, misses_after, hits, misses));
+    end
+    check_probe(witness, dropped, $sformatf("APB reset %.2f ns after the setup edge of an invalidate write",
+                                            fall - APB_PERIOD_NS));
+    pattern = {pattern, dropped ? "D" : "K"};
+    software_invalidate();
+  end
+  $display("invalidate_apb_reset: APB reset from %.2f ns before the setup edge to %.2f ns after it: %s (K kept, D dropped)",
+           0.5 * APB_PERIOD_NS, real'(steps) * period_ns / 2.0 - 0.5 * APB_PERIOD_NS, pattern);
+  if (pattern.substr(0, 0) != "K" || pattern.substr(pattern.len() - 1, pattern.len() - 1) != "D") begin
+    fail($sformatf("APB resets across an invalidate write did not give both outcomes: %s", pattern));
+  end
+  for (int i = 1; i < pattern.len(); i++) begin
+    if (pattern.substr(i - 1, i - 1) == "D" && pattern.substr(i, i) == "K") begin
+      fail($sformatf("a later APB reset stopped an invalidate that an earlier one let through: %s", pattern));
+    end
+  end
+endtask
+
+// an invalidate in the first cycle after each reset ends
+
+task automatic test_invalidate_after_reset();
+  descriptor_t desc = make_descriptor(35'h0_001A_0000, 1'b0, 1'b0, 4, 4);
+  request_t witness = tile_quad(0, 1, 1);
+  request_t quads[$];
+
+  invalidate_start();
+  quads.push_back(witness);
+
+  // core reset: retries in each of three APB phases, refused only while the APB side sees the reset
+  for (int phase = 0; phase < 3; phase++) begin
+    logic [31:0] rdata;
+    bit error;
+    bit completed;
+    int attempts = 0;
+
+    write_descriptor(0, desc);
+    warm_quads(quads);
+    render_texture(desc);
+    @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    drop_in_flight();
+    wait_cycles(4);
+    #(period_ns * 0.6);
+    rst_n = 1'b1;
+    repeat (phase) @(posedge apb_pclk);
+    do begin
+      write_control(CONTROL_INVALIDATE, error, completed);
+      attempts++;
+      if (completed && error && apb.last_wait_cycles > 2) begin
+        fail($sformatf("invalidate after a core reset refused after %0d wait states, not at once",
+                       apb.last_wait_cycles));
+      end
+    end while (completed && error && attempts < 12);
+    if (!completed || error) begin
+      fail("invalidate writes after a core reset keep failing");
+    end
+    $display("invalidate_after_reset: core reset, retries from APB phase %0d, accepted on attempt %0d", phase,
+             attempts);
+    write_descriptor(0, desc);
+    check_probe(witness, 1'b1, "after a core reset and an invalidate");
+  end
+
+  // APB reset, idle unit: the write set up on the first APB edge is accepted
+  write_descriptor(0, desc);
+  for (int phase = 0; phase < 3; phase++) begin
+    bit error;
+    bit completed;
+
+    warm_quads(quads);
+    render_texture(desc);
+    @(posedge apb_pclk);
+    #(1.0);
+    apb_presetn = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    #(1.0);
+    apb_presetn = 1'b1;
+    repeat (phase) @(posedge apb_pclk);
+    write_control(CONTROL_INVALIDATE, error, completed);
+    if (!completed || error) begin
+      fail($sformatf("invalidate %0d APB cycles after an APB reset with the unit idle: completed %b PSLVERR %b",
+                     phase, completed, error));
+    end
+    check_probe(witness, 1'b1, "after an APB reset and an invalidate");
+  end
+
+  // APB reset, busy unit: the same write is refused
+  begin
+    bit error;
+    bit completed;
+
+    warm_quads(quads);
+    render_texture(desc);
+    result_ready_pct = 0;
+    issue(make_quad(0, FILTER_BILINEAR, 2.5, 2.5, 1.0, 1.0));
+    wait_cycles(40);
+    @(posedge apb_pclk);
+    #(1.0);
+    apb_presetn = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    #(1.0);
+    apb_presetn = 1'b1;
+    write_control(CONTROL_INVALIDATE, error, completed);
+    if (!completed || !error) begin
+      fail($sformatf("invalidate after an APB reset with a quad in flight: completed %b PSLVERR %b", completed,
+                     error));
+    end
+    result_ready_pct = 100;
+    wait_idle();
+    check_probe(witness, 1'b0, "after an APB reset and a refused invalidate");
+    software_invalidate();
+  end
+  $display("invalidate_after_reset: accepted after each core reset and after APB resets when idle, refused when busy");
+endtask
+
+// invalidates in mid traffic, with render passes between them
+
+task automatic test_invalidate_traffic();
+  int hot_u[8][4];
+  int hot_v[8][4];
+  int quads = 600;
+  int refused = 0;
+  int accepted_traffic = 0;
+  int accepted_stopped = 0;
+  int stale_before = stale_results;
+  int results_before = result_count;
+  descriptor_t textures[3];
+
+  invalidate_start();
+  set_traffic(100, 80, 85, 90, 0, 24, 0);
+  l2.seed = $urandom() | 32'h1;
+  textures[0] = make_descriptor(35'h0_0020_0000, 1'b0, 1'b0, 5, 5);
+  textures[1] = make_descriptor(35'h0_0021_0000, 1'b1, 1'b0, 4, 3);
+  textures[2] = make_descriptor(35'h0_0022_0000, 1'b0, 1'b1, 7, 7);
+  for (int s = 0; s < 8; s++) begin
+    write_descriptor(s, textures[s % 3]);
+    for (int k = 0; k < 4; k++) begin
+      hot_u[s][k] = $urandom_range((1 << textures[s % 3].width_log2) - 1);
+      hot_v[s][k] = $urandom_range((1 << textures[s % 3].height_log2) - 1);
+    end
+  end
+
+  // rounds of 100 quads: 30 to fill the cache, a render pass, then 70 with invalidate attempts
+  for (int n = 0; n < quads; n++) begin
+    if (n % 100 == 30) begin
+      render_texture(textures[(n / 100) % 2]);
+    end
+
+    // one attempt in three waits for the unit to go idle, and quads follow the write at once
+    if (n % 100 > 30 && n % 10 == 5) begin
+      bit error;
+      bit completed;
+      int results = result_count;
+      bit busy_throughout;
+      bit was_fresh = fresh_from <= $realtime;
+      logic [31:0] value = n % 20 == 5 ? CONTROL_BOTH : CONTROL_INVALIDATE;
+
+      if (n % 30 == 5) begin
+        wait_idle();
+        fork
+          write_control(value, error, completed);
+          begin
+            wait_cycles($urandom_range(40));
+            for (int i = 0; i < 6; i++) begin
+              issue(random_request(hot_u, hot_v));
+            end
+          end
+        join
+        busy_throughout = 1'b0;
+      end else begin
+        busy_throughout = in_flight_count > 0;
+        write_control(value, error, completed);
+        busy_throughout &= result_count == results && in_flight_count > 0;
+      end
+      if (!completed || (busy_throughout && !error)) begin
+        fail($sformatf("invalidate in mid traffic: completed %b PSLVERR %b, busy throughout %b", completed, error,
+                       busy_throughout));
+      end
+      refused += error;
+      accepted_traffic += !error && !was_fresh;
+    end
+    issue(random_request(hot_u, hot_v));
+    wait_queue_below(3);
+
+    // a render pass that traffic did not invalidate is invalidated with the quads stopped
+    if (n % 100 == 99 && fresh_from > $realtime) begin
+      software_invalidate();
+      accepted_stopped++;
+    end
+  end
+  wait_idle(60000);
+  wait_cycles(100);
+  apb_check(ADDR_STATUS, 32'h0, "STATUS when idle");
+  $display("invalidate_traffic: %0d quads, %0d read old contents before an invalidate, %0d invalidates refused, %0d accepted in traffic and %0d with the quads stopped",
+           result_count - results_before, stale_results - stale_before, refused, accepted_traffic, accepted_stopped);
+  if (refused == 0 || accepted_traffic == 0 || stale_results == stale_before) begin
+    fail("traffic did not give refused and accepted invalidates and quads reading old contents");
+  end
+endtask
+
+// each test runs in a process of its own, which keeps the compiled code of each process small
+bit [8:0] apart_running = '0;
+
+task automatic run_apart(int index);
+  apart_running[index] = 1'b1;
+  wait (!apart_running[index]);
+endtask
+
+initial forever begin
+  wait (apart_running[0]);
+  test_invalidate_idle();
+  apart_running[0] = 1'b0;
+end
+
+initial forever begin
+  wait (apart_running[1]);
+  test_invalidate_in_flight();
+  apart_running[1] = 1'b0;
+end
+
+initial forever begin
+  wait (apart_running[2]);
+  test_invalidate_pending();
+  apart_running[2] = 1'b0;
+end
+
+initial forever begin
+  wait (apart_running[3]);
+  test_invalidate_same_cycle();
+  apart_running[3] = 1'b0;
+end
+
+initial forever begin
+  wait (apart_running[4]);
+  test_invalidate_both_bits();
+  apart_running[4] = 1'b0;
+end
+
+initial forever begin
+  wait (apart_running[5]);
+  test_invalidate_core_reset();
+  apart_running[5] = 1'b0;
+end
+
+initial forever begin
+  wait (apart_running[6]);
+  test_invalidate_apb_reset();
+  apart_running[6] = 1'b0;
+end
+
+initial forever begin
+  wait (apart_running[7]);
+  test_invalidate_after_reset();
+  apart_running[7] = 1'b0;
+end
+
+initial forever begin
+  wait (apart_running[8]);
+  test_invalidate_traffic();
+  apart_running[8] = 1'b0;
+end
diff -ruN a/tb/genista_tex_tb_tests.svh b/tb/genista_tex_tb_tests.svh
--- a/tb/genista_tex_tb_tests.svh	2026-12-21 23:21:12.367820709 +0000
+++ b/tb/genista_tex_tb_tests.svh	2026-12-21 23:21:12.370558465 +0000
@@ -874,6 +874,7 @@
   logic [31:0] hits;
   logic [31:0] misses;
   logic [11:0] invalid[7] = '{12'h054, 12'h058, 12'h07C, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
+  int requests;
 
   // reset values
   apb_check(ADDR_ID, ID_VALUE, "ID");
@@ -948,9 +949,31 @@
     fail($sformatf("counters after a window over four tiles: %0d hits, %0d misses", hits, misses));
   end
 
-  // clear
+  // CONTROL bits 31 to 2 are ignored
+  requests = l2.requests;
+  apb_write(ADDR_CONTROL, 32'hFFFF_FFFC);
+  apb_check(ADDR_HIT_COUNT, hits, "HIT_COUNT after CONTROL bits 1 and 0 written 0");
+  issue(make_quad(0, FILTER_BILINEAR, 7.5, 7.5, 1.0, 1.0));
+  wait_idle();
+  if (l2.requests != requests) begin
+    fail($sformatf("%0d tiles requested again after a CONTROL write with bits 1 and 0 clear", l2.requests - requests));
+  end
+
+  // bit 1 written while idle drops every tile and clears no counter
+  read_counters(hits, misses);
+  requests = l2.requests;
   apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
   apb_check(ADDR_HIT_COUNT, hits, "HIT_COUNT after CONTROL bit 0 written 0");
+  apb_check(ADDR_MISS_COUNT, misses, "MISS_COUNT after an invalidate");
+  issue(make_quad(0, FILTER_BILINEAR, 7.5, 7.5, 1.0, 1.0));
+  wait_idle();
+  apb_check(ADDR_HIT_COUNT, hits + 4, "HIT_COUNT after a window over four dropped tiles");
+  apb_check(ADDR_MISS_COUNT, misses + 4, "MISS_COUNT after a window over four dropped tiles");
+  if (l2.requests != requests + 4) begin
+    fail($sformatf("%0d tiles requested after an invalidate, not the window's four", l2.requests - requests));
+  end
+
+  // clear
   apb_write(ADDR_CONTROL, 32'h1);
   apb_check(ADDR_HIT_COUNT, 32'h0, "HIT_COUNT after clear");
   apb_check(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT after clear");
diff -ruN a/tb/tex_tb_l2_model.sv b/tb/tex_tb_l2_model.sv
--- a/tb/tex_tb_l2_model.sv	2026-12-21 23:21:12.367687169 +0000
+++ b/tb/tex_tb_l2_model.sv	2026-12-21 23:21:12.370456323 +0000
@@ -66,6 +66,14 @@
     l2_fill_valid = 1'b0;
   endfunction
 
+  // a render pass writes new contents into count tiles from first on
+  function automatic void render(logic [34:0] first, int count);
+    for (int i = 0; i < count; i++) begin
+      logic [34:0] tile = first + 35'(i);
+      rendered[tile] = rendered.exists(tile) ? rendered[tile] + 1 : 1;
+    end
+  endfunction
+
   function automatic int pending_beats();
     return pool.size() + (showing ? 1 : 0);
   endfunction
diff -ruN a/tb/tex_tb_pkg.sv b/tb/tex_tb_pkg.sv
--- a/tb/tex_tb_pkg.sv	2026-12-21 23:21:12.367739257 +0000
+++ b/tb/tex_tb_pkg.sv	2026-12-21 23:21:12.370408974 +0000
@@ -123,6 +123,14 @@
     return h;
   endfunction
 
+  // tiles that render passes rewrote, with the number of passes each has seen
+  int rendered[logic [34:0]];
+
+  function automatic logic [31:0] stored_texel(logic [31:0] seed, logic [34:0] tile, int index);
+    logic [31:0] pass = rendered.exists(tile) ? 32'(rendered[tile]) : 32'h0;
+    return texel_value(seed ^ (pass * 32'h2545_F491), tile, index);
+  endfunction
+
   function automatic logic [511:0] fill_beat(logic [31:0] seed, logic [34:0] tile, logic [1:0] beat);
     logic [511:0] data;
     int tile_x;
@@ -131,7 +139,7 @@
       for (int x = 0; x < 4; x++) begin
         tile_x = x + 4 * int'(beat[0]);
         tile_y = y + 4 * int'(beat[1]);
-        data[32*(4*y + x) +: 32] = texel_value(seed, tile, 8*tile_y + tile_x);
+        data[32*(4*y + x) +: 32] = stored_texel(seed, tile, 8*tile_y + tile_x);
       end
     end
     return data;
@@ -234,7 +242,7 @@
     footprint(u, v, bilinear, x0, y0, fx, fy);
     for (int k = 0; k < 4; k++) begin
       texel_address(geometry, x0 + (k & 1), y0 + (k >> 1), tile, index);
-      texels[k] = texel_value(seed, tile, index);
+      texels[k] = stored_texel(seed, tile, index);
     end
     if (!bilinear) begin
       return texels[0];
