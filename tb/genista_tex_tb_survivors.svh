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

// depth of the texel register file, found at the ports
int trf_depth = 0;

// with every fill held back, cold one-tile quads are admitted until each entry holds one, and
// each admitted quad makes exactly one tile request
task automatic find_trf_depth();
  descriptor_t desc = make_descriptor(35'h0_00D0_0000, 1'b0, 1'b0, 8, 8);
  int requests;
  int seen;
  longint changed;

  if (trf_depth != 0) begin
    return;
  end
  survivor_restart(0, desc);
  set_traffic(100, 100, 100, 100, 2, 12, 0);
  l2.hold = 1'b1;
  requests = l2.requests;
  for (int q = 0; q < 10; q++) begin
    issue(make_quad(0, FILTER_BILINEAR, 8.0 * real'(q) + 2.5, 2.5, 1.0, 1.0));
  end

  // settled once no request has come for 100 cycles
  seen = requests;
  changed = cycle;
  while (cycle - changed < 100) begin
    @(posedge clk);
    if (l2.requests != seen) begin
      seen = l2.requests;
      changed = cycle;
    end
  end
  trf_depth = seen - requests;
  l2.hold = 1'b0;
  wait_idle();
  $display("%s: %0d cold quads wait for fills at once, so the register file has %0d entries", test_name, trf_depth,
           trf_depth);
  if (trf_depth < 3 || trf_depth > 6) begin
    fail($sformatf("%0d cold quads wait for fills at once, outside the depths of 3 to 6", trf_depth));
  end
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

// TRF_DEPTH - 2 quads that wait for fills must leave the hit rate alone, as one fewer does
task automatic test_survivors();
  find_trf_depth();
  for (int waiting = trf_depth > 3 ? trf_depth - 3 : 1; waiting <= trf_depth - 2; waiting++) begin
    survivor_hits_beside_misses(waiting);
  end
  survivor_replay_lookups();
  survivor_result_stalls();
endtask

// hits at the lane rate beside quads that wait for fills
//
// two entries carry the hits and TRF_DEPTH - 2 hold waiting quads. each pass takes an
// entry at admission and the two passes of a trilinear quad are admitted back to back. a
// trilinear quad whose pass one waits therefore holds two entries, and one whose pass one has
// hit holds only pass two's entry, since pass one's results are written there and pass one's
// entry is freed after its last read. every case below holds TRF_DEPTH - 2 entries or fewer.
localparam int WAIT_RETURNED = 0;
localparam int WAIT_BILINEAR = 1;
localparam int WAIT_PASS_ONE = 2;
localparam int WAIT_PASS_TWO = 3;

bit      capacity_recording = 1'b0;
realtime capacity_times[$];
int      capacity_costs[$];

// lane cycles of each result, taken from its own request
always @(posedge clk) begin
  if (capacity_recording && rst_n === 1'b1 && sc_res_valid === 1'b1 && sc_res_ready === 1'b1) begin
    capacity_times.push_back($realtime);
    capacity_costs.push_back(int'(accepted_request[int'(sc_res_data[135:128])][176:175]) == FILTER_TRILINEAR ? 4 : 2);
  end
end

function automatic string capacity_kind(int kind);
  case (kind)
    WAIT_BILINEAR: return "bilinear";
    WAIT_PASS_ONE: return "trilinear pass one";
    WAIT_PASS_TWO: return "trilinear pass two";
    default:       return "returned";
  endcase
endfunction

// four cold quads taken one after another, those of kind returned with an early fill and the
// others held while the stream runs. the stream repeats the pattern (B bilinear, T trilinear)
// on resident tiles, and its window skips the first 16 results.
task automatic capacity_placement(int kinds[4], string pattern, output int quads, output int cycles,
                                  output int budget);
  descriptor_t desc = make_descriptor(35'h0_00C0_0000, 1'b0, 1'b0, 6, 6);
  request_t setup[4];
  int tags[4];
  int waiting_count = 0;
  int requests;
  int count;
  longint start;

  quads = 0;
  cycles = 0;
  budget = 0;
  survivor_restart(0, desc);

  // stream tiles, and the other level of each trilinear quad
  for (int y = 0; y < 16; y += 4) begin
    for (int x = 0; x < 16; x += 4) begin
      issue(make_quad(0, FILTER_BILINEAR, real'(x) + 1.5, real'(y) + 1.5, 1.0, 1.0));
    end
  end
  issue(make_quad(0, FILTER_BILINEAR, 1.5, 1.5, 1.0, 1.0, 1));
  for (int q = 0; q < 4; q++) begin
    real u = 16.0 * real'(2 + q % 2) + 4.5;
    real v = 16.0 * real'(2 + q / 2) + 4.5;
    int filter = kinds[q] inside {WAIT_PASS_ONE, WAIT_PASS_TWO} ? FILTER_TRILINEAR : FILTER_BILINEAR;
    setup[q] = make_quad(0, filter, u, v, 1.0, 1.0, 0, 150);
    if (kinds[q] == WAIT_PASS_ONE) begin
      issue(make_quad(0, FILTER_BILINEAR, u / 2.0, v / 2.0, 0.5, 0.5, 1));
    end
    if (kinds[q] == WAIT_PASS_TWO) begin
      issue(make_quad(0, FILTER_BILINEAR, u, v, 1.0, 1.0));
    end
    if (kinds[q] != WAIT_RETURNED) begin
      waiting_count++;
    end
  end
  wait_idle();
  wait_cycles(8);

  // one tile request each, the early fills once all four have been admitted
  //
  // a trilinear quad needs two free entries when it is admitted. with only one, pass two comes
  // in after pass one has run, and pass one's entry is kept for its results while pass two
  // waits, so the quad holds two entries. the quads that return are then let return first.
  start = longint'(l2.requests);
  for (int q = 0; q < 4; q++) begin
    int needed = kinds[q] inside {WAIT_PASS_ONE, WAIT_PASS_TWO} ? 2 : 1;
    int held = 0;
    for (int p = 0; p < q; p++) begin
      if (in_flight[tags[p]]) begin
        held += kinds[p] == WAIT_PASS_ONE ? 2 : 1;
      end
    end
    if (held + needed > trf_depth) begin
      for (int p = 0; p < q; p++) begin
        if (kinds[p] == WAIT_RETURNED) begin
          survivor_wait_result(tags[p]);
        end
      end
    end
    requests = l2.requests;
    l2.min_delay = kinds[q] == WAIT_RETURNED ? 60 : 400;
    l2.max_delay = l2.min_delay;
    tags[q] = issue_tagged(setup[q]);
    survivor_wait_requests(requests + 1);
    wait_cycles(4);
  end
  foreach (tags[q]) begin
    if (kinds[q] == WAIT_RETURNED) begin
      survivor_wait_result(tags[q]);
    end
  end
  l2.hold = 1'b1;
  if (longint'(l2.requests) != start + 4) begin
    fail($sformatf("four cold quads made %0d tile requests, expected one each", longint'(l2.requests) - start));
  end
  foreach (tags[q]) begin
    if (kinds[q] != WAIT_RETURNED && !in_flight[tags[q]]) begin
      fail($sformatf("quad %02h returned before its fill was released", tags[q]));
    end
  end

  requests = l2.requests;
  capacity_times.delete();
  capacity_costs.delete();
  capacity_recording = 1'b1;
  for (int i = 0; i < 96; i++) begin
    int filter = pattern.getc(i % pattern.len()) == "T" ? FILTER_TRILINEAR : FILTER_BILINEAR;
    issue(make_quad(0, filter, 1.5 + real'((3 * i) % 13), 1.5 + real'((5 * i) % 13), 1.0, 1.0, 0, 77));
  end
  start = cycle;
  while (request_queue.size() > 0 || sc_req_valid || in_flight_count > waiting_count) begin
    @(posedge clk);
    if (cycle - start > 2000) begin
      fail($sformatf("stream %s did not drain in 2000 cycles", pattern));
      break;
    end
  end
  capacity_recording = 1'b0;
  if (l2.requests != requests) begin
    fail($sformatf("stream on resident tiles requested %0d tiles", l2.requests - requests));
  end

  count = capacity_times.size();
  if (count < 18) begin
    fail($sformatf("%0d results recorded, too few for a rate", count));
  end else begin
    quads = count - 17;
    cycles = $rtoi((capacity_times[count - 1] - capacity_times[16]) / period_ns + 0.5);
    for (int i = 17; i < count; i++) begin
      budget += capacity_costs[i];
    end
  end

  l2.hold = 1'b0;
  l2.min_delay = 2;
  l2.max_delay = 12;
  wait_idle();
endtask

// every placement of the waiting quads among the four, each judged against 2b + 4t over its
// window with 0.01 cycle a quad to spare
task automatic capacity_case(string pattern, int bilinear, int pass_one, int pass_two);
  int wanted[4] = '{4 - bilinear - pass_one - pass_two, bilinear, pass_one, pass_two};
  int entries = bilinear + 2 * pass_one + pass_two;
  string waiting = "";
  int placements = 0;
  int over = 0;
  real fastest = 1.0e9;
  real slowest = 0.0;
  real limit = 0.0;

  for (int kind = WAIT_BILINEAR; kind <= WAIT_PASS_TWO; kind++) begin
    if (wanted[kind] == 0) begin
      continue;
    end
    if (waiting != "") begin
      waiting = {waiting, ", "};
    end
    waiting = {waiting, $sformatf("%0d %s", wanted[kind], capacity_kind(kind))};
  end

  for (int code = 0; code < 256; code++) begin
    int kinds[4];
    int found[4] = '{0, 0, 0, 0};
    bit match = 1'b1;
    string order;
    int quads;
    int cycles;
    int budget;
    real rate;

    foreach (kinds[q]) begin
      kinds[q] = (code >> (2 * q)) & 3;
      found[kinds[q]]++;
    end
    foreach (found[kind]) begin
      match &= found[kind] == wanted[kind];
    end
    if (!match) begin
      continue;
    end
    order = capacity_kind(kinds[0]);
    for (int q = 1; q < 4; q++) begin
      order = {order, ", ", capacity_kind(kinds[q])};
    end
    placements++;
    capacity_placement(kinds, pattern, quads, cycles, budget);
    if (quads == 0) begin
      continue;
    end
    rate = real'(cycles) / real'(quads);
    fastest = rate < fastest ? rate : fastest;
    if (rate > slowest) begin
      slowest = rate;
      limit = real'(budget) / real'(quads);
    end
    if (real'(cycles) > real'(budget) + 0.01 * real'(quads)) begin
      over++;
      fail($sformatf("stream %s took %0d cycles for %0d quads against 2b + 4t = %0d, beside %s", pattern, cycles,
                     quads, budget, order));
    end
  end
  $display("capacity: stream %s beside %s waiting (%0d entries), %0d placements, %.3f to %.3f cycles a quad against %.3f, %0d over",
           pattern, waiting, entries, placements, fastest, slowest, limit, over);
endtask

// every stream beside waiting bilinear quads, one waiting pass one among them, or waiting pass
// twos, each filling the spare entries. stream T also runs beside one bilinear quad fewer.
task automatic test_capacity();
  string patterns[3] = '{"T", "BT", "BBT"};
  int spare;

  find_trf_depth();
  spare = trf_depth - 2;
  set_traffic(100, 100, 100, 100, 2, 12, 0);
  foreach (patterns[i]) begin
    if (patterns[i] == "T" && spare > 1) begin
      capacity_case(patterns[i], spare - 1, 0, 0);
    end
    capacity_case(patterns[i], spare, 0, 0);
    if (spare >= 2) begin
      capacity_case(patterns[i], spare - 2, 1, 0);
    end
    capacity_case(patterns[i], 0, 0, spare);
  end
endtask
