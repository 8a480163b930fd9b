task automatic survivor_wait_requests(int count, int limit = 200);
  longint start = cycle;
  while (l2.requests < count) begin
    @(posedge clk);
    if (cycle - start > longint'(limit)) begin
      fail($sformatf("%0d tile requests expected, %0d taken", count, l2.requests));
      return;
    end
  end
endtask

task automatic survivor_wait_result(int tag, int limit = 400);
  longint start = cycle;
  while (tag_busy[tag]) begin
    @(posedge clk);
    if (cycle - start > longint'(limit)) begin
      fail($sformatf("no result for tag %02h after %0d cycles", tag, limit));
      return;
    end
  end
endtask

// a clean cache and cleared counters
task automatic survivor_restart(int slot, descriptor_t desc);
  wait_idle();
  core_reset(8);
  write_descriptor(slot, desc);
endtask

// cycles per result after the first few
function automatic real survivor_rate(int skip);
  int count = recorded_results.size();
  if (count < skip + 2) begin
    fail($sformatf("%0d results recorded, too few for a rate", count));
    return 0.0;
  end
  return real'(recorded_results[count - 1] - recorded_results[skip]) / real'(count - 1 - skip);
endfunction

// hits beside quads that wait for fills
//
// four quads that miss on a tile each are taken one after another. some of
// them get their fills soon and return, and the others wait while a stream
// of hits runs. which entries the waiting quads keep is not visible at the
// ports, so every choice of the waiting quads among the four is tried.
task automatic survivor_hits_beside_misses(int waiting_count, int filter = FILTER_BILINEAR, real limit = 2.01);
  descriptor_t desc = make_descriptor(35'h0_0090_0000, 1'b0, 1'b0, 6, 6);

  set_traffic(100, 100, 100, 100, 2, 12, 0);
  for (int placement = 0; placement < 16; placement++) begin
    int tags[4];
    bit waiting[4];
    int requests;
    real rate;

    if ($countones(placement) != waiting_count) begin
      continue;
    end
    survivor_restart(0, desc);
    for (int y = 0; y < 16; y += 4) begin
      for (int x = 0; x < 16; x += 4) begin
        issue(make_quad(0, FILTER_BILINEAR, real'(x) + 1.5, real'(y) + 1.5, 1.0, 1.0));
      end
    end
    if (filter == FILTER_TRILINEAR) begin
      for (int i = 0; i < 96; i++) begin
        issue(make_quad(0, filter, 1.5 + real'((3 * i) % 13), 1.5 + real'((5 * i) % 13), 1.0, 1.0, 0, 77));
      end
    end
    wait_idle();
    wait_cycles(8);

    // the early fills come once all four quads have been admitted
    for (int q = 0; q < 4; q++) begin
      waiting[q] = placement[q];
      requests = l2.requests;
      l2.min_delay = waiting[q] ? 400 : 60;
      l2.max_delay = l2.min_delay;
      issue(make_quad(0, FILTER_BILINEAR, 8.0 * real'(q) + 34.5, 42.5, 1.0, 1.0));
      tags[q] = int'(request_queue[$][184:177]);
      survivor_wait_requests(requests + 1);
      wait_cycles(4);
    end
    foreach (tags[q]) begin
      if (!waiting[q]) begin
        survivor_wait_result(tags[q]);
      end
    end
    l2.hold = 1'b1;
    foreach (tags[q]) begin
      if (waiting[q] && !in_flight[tags[q]]) begin
        fail($sformatf("quad %02h returned before its fill was released", tags[q]));
      end
    end

    // bilinear stream on resident tiles
    requests = l2.requests;
    recorded_results.delete();
    recorded_requests.delete();
    recording = 1'b1;
    for (int i = 0; i < 96; i++) begin
      issue(make_quad(0, filter, 1.5 + real'((3 * i) % 13), 1.5 + real'((5 * i) % 13), 1.0, 1.0, 0, 77));
    end
    while (request_queue.size() > 0 || sc_req_valid || in_flight_count > waiting_count) begin
      @(posedge clk);
    end
    recording = 1'b0;
    rate = survivor_rate(16);
    $display("survivors: quads %b of four waiting for fills, hits every %.3f cycles", 4'(placement), rate);
    if (l2.requests != requests) begin
      fail($sformatf("stream on resident tiles requested %0d tiles", l2.requests - requests));
    end
    if (rate > limit) begin
      fail($sformatf("hits every %.3f cycles with quads %b of four waiting for fills", rate, 4'(placement)));
    end

    l2.hold = 1'b0;
    l2.min_delay = 2;
    l2.max_delay = 12;
    wait_idle();
  end
endtask

// look-ups of a replay
//
// texel 5 (pixel 1, right column, upper row) is in a resident tile, and so
// are all texels of the first round but those of one cold tile. the first
// round looks up every tile of the quad once, with a miss on the cold one
// only. its fill is held until then. the replay carries only the texels
// still unserved, all of the cold tile, which is complete by then.
//
//   one window, lower row cold (case 0) or left column cold (case 1):
//     round one 1 hit 1 miss, replay 1 hit, so 2 hits and 1 miss
//   four windows of one tile each, pixel 2 cold (case 2):
//     round one 3 hits 1 miss, replay 1 hit, so 4 hits and 1 miss
//
// in case 2 each 3x3 window lies inside one tile.
task automatic survivor_replay_lookups();
  descriptor_t desc = make_descriptor(35'h0_00A0_0000, 1'b0, 1'b0, 6, 6);
  request_t warm[3][$];
  request_t split[3];
  int expected_hits[3] = '{2, 2, 4};
  logic [31:0] hits;
  logic [31:0] misses;
  int requests;

  warm[0].push_back(make_quad(1, FILTER_BILINEAR, 2.0, 2.0, 1.0, 1.0));
  split[0] = make_quad(1, FILTER_BILINEAR, 3.0, 7.0, 1.0, 1.0);
  warm[1].push_back(make_quad(1, FILTER_BILINEAR, 42.0, 18.0, 1.0, 1.0));
  split[1] = make_quad(1, FILTER_BILINEAR, 39.0, 18.0, 1.0, 1.0);
  warm[2].push_back(make_quad(1, FILTER_BILINEAR, 2.0, 34.0, 1.0, 1.0));
  warm[2].push_back(make_quad(1, FILTER_BILINEAR, 10.0, 34.0, 1.0, 1.0));
  warm[2].push_back(make_quad(1, FILTER_BILINEAR, 10.0, 42.0, 1.0, 1.0));
  split[2] = make_quad(1, FILTER_BILINEAR, 2.0, 34.0, 8.0, 8.0);

  set_traffic(100, 100, 100, 100, 2, 12, 0);
  foreach (split[k]) begin
    survivor_restart(1, desc);
    for (int i = 0; i < warm[k].size(); i++) begin
      issue(warm[k][i]);
      wait_idle();
    end
    wait_cycles(8);
    apb_write(ADDR_CONTROL, 32'h1);

    requests = l2.requests;
    l2.hold = 1'b1;
    issue(split[k]);
    survivor_wait_requests(requests + 1);
    wait_cycles(40);
    l2.hold = 1'b0;
    wait_idle();
    wait_cycles(8);

    read_counters(hits, misses);
    $display("survivors: replay case %0d, %0d hits and %0d misses", k, hits, misses);
    if (hits != expected_hits[k] || misses != 1 || l2.requests != requests + 1) begin
      fail($sformatf("replay case %0d: %0d hits, %0d misses and %0d tile requests, expected %0d, 1 and 1", k,
                     hits, misses, l2.requests - requests, expected_hits[k]));
    end
  end
endtask

// hits against a result port that stalls
//
// the port is held off for stretches of different length while hitting quads keep coming, so
// that results wait in every slot of the result queue before they leave
task automatic survivor_result_stalls();
  descriptor_t desc = make_descriptor(35'h0_00B0_0000, 1'b0, 1'b0, 5, 5);
  int errors_before = total_errors();

  survivor_restart(2, desc);
  set_traffic(100, 100, 100, 100, 2, 12, 0);
  for (int i = 0; i < 16; i++) begin
    issue(make_quad(2, FILTER_BILINEAR, 1.5 + real'((7 * i) % 29), 1.5 + real'((11 * i) % 29), 1.0, 1.0));
  end
  wait_idle();

  for (int stall = 1; stall <= 24; stall += 3) begin
    for (int i = 0; i < 12; i++) begin
      issue(make_quad(2, (i % 3 == 2) ? FILTER_TRILINEAR : FILTER_BILINEAR, 1.5 + real'((5 * i + stall) % 29),
                      1.5 + real'((3 * i + 2 * stall) % 29), 1.0, 1.0, 0, 90));
    end
    wait_cycles(6);
    result_ready_pct = 0;
    wait_cycles(stall);
    result_ready_pct = 100;
    wait_idle();
  end
  $display("survivors: result port stalled for 1 to 22 cycles under hits, errors %0d", total_errors() - errors_before);
endtask

// the texel register file has five entries, so three quads that wait for fills must leave
// the hit rate alone, as two do
task automatic test_survivors();
  survivor_hits_beside_misses(2);
  survivor_hits_beside_misses(3);
  survivor_replay_lookups();
  survivor_result_stalls();
endtask

// trilinear hits beside two waiting quads, which leave three entries for a stream that takes
// two a quad
task automatic test_capacity();
  survivor_hits_beside_misses(2, FILTER_TRILINEAR, 4.01);
endtask
