// port events on a cycle count of their own, so that cycles taken in different blocks compare
longint port_cycle = 0;
int     fill_beat_count[32];
longint fill_first_cycle[32];
longint fill_last_cycle[32];
int     tile_fill_id[logic [34:0]];
longint accept_cycle_seen[256];
longint return_cycle_seen[256];

// result port stalls at the start of every window, set on the rising edge ahead of the
// falling edge that drives the ready
bit     stall_pattern = 1'b0;
longint stall_start = 0;
int     stall_window = 80;
int     stall_lengths[$];

always @(posedge clk) begin
  longint offset;
  int window;

  port_cycle++;
  if (stall_pattern) begin
    offset = port_cycle - stall_start;
    window = int'(offset / longint'(stall_window));
    result_ready_pct = window < stall_lengths.size() && offset % longint'(stall_window) < longint'(stall_lengths[window]) ? 0 : 100;
  end
  if (rst_n === 1'b1) begin
    if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      tile_fill_id[l2_req_data[34:0]] = int'(l2_req_data[39:35]);
    end
    if (l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1) begin
      if (fill_beat_count[l2_fill_id] == 0) begin
        fill_first_cycle[l2_fill_id] = port_cycle;
      end
      fill_beat_count[l2_fill_id]++;
      fill_last_cycle[l2_fill_id] = port_cycle;
    end
    if (sc_req_valid && sc_req_ready === 1'b1) begin
      accept_cycle_seen[int'(sc_req_data[184:177])] = port_cycle;
    end
    if (sc_res_valid === 1'b1 && sc_res_ready) begin
      return_cycle_seen[int'(sc_res_data[135:128])] = port_cycle;
    end
  end
end

function automatic void clear_fill_counts();
  for (int i = 0; i < 32; i++) begin
    fill_beat_count[i] = 0;
  end
  tile_fill_id.delete();
endfunction

// flush in a fill bubble
//
// cold quads, one tile each, take every register-file entry. the tile of the first is filled,
// and the second tile falls due as the first tile's last beat is taken, so its first beat
// follows as soon as the fill register is free, one beat period later, and a fill bubble comes
// one cycle after the first quad's replay is ready. a hitting quad reaches the merge stage three
// cycles after it is accepted. one that reaches it in that bubble cannot be admitted and is
// flushed in the cycle after the bubble, the same cycle as one that arrives a cycle later, so the
// replay returns one cycle later than when the hitting quad arrives a cycle before the bubble.
// these are cycles of the present pipeline, not limits of the interface.
task automatic flush_bubble_trial(int lead, output longint offset, output longint replay_return,
                                  output longint hit_return);
  descriptor_t desc = make_descriptor(35'h0_00C0_0000, 1'b0, 1'b0, 8, 8);
  int cold_tags[$];
  int hit_tag;
  int first_id;
  int second_id;
  longint start;
  longint third_beat;
  longint last_beat;
  longint period;

  offset = 0;
  replay_return = 0;
  hit_return = 0;
  survivor_restart(3, desc);
  set_traffic(100, 100, 100, 100, 2, 12, 0);
  issue(make_quad(3, FILTER_BILINEAR, 2.5, 2.5, 1.0, 1.0));
  wait_idle();
  wait_cycles(8);

  // fills held until every entry waits, the first tile due at once and the others late
  clear_fill_counts();
  l2.hold = 1'b1;
  for (int q = 0; q < trf_depth; q++) begin
    int requests = l2.requests;
    l2.min_delay = q == 0 ? 1 : 2000;
    l2.max_delay = l2.min_delay;
    cold_tags.push_back(issue_tagged(make_quad(3, FILTER_BILINEAR, 8.0 * real'(q + 1) + 2.5, 2.5, 1.0, 1.0)));
    survivor_wait_requests(requests + 1);
  end
  l2.min_delay = 2;
  l2.max_delay = 12;
  wait_cycles(8);
  first_id = tile_fill_id[desc.base + 35'd1];
  second_id = tile_fill_id[desc.base + 35'd2];
  l2.hold = 1'b0;

  // sampled a quarter period after the rising edge, ahead of the L2 model's next pick
  start = cycle;
  third_beat = -1;
  do begin
    @(posedge clk);
    #(period_ns / 4.0);
    if (fill_beat_count[first_id] == 3 && third_beat < 0) begin
      third_beat = fill_last_cycle[first_id];
    end
  end while (fill_beat_count[first_id] < 4 && cycle - start < 400);
  l2.bring_forward(second_id);
  last_beat = fill_last_cycle[first_id];
  period = last_beat - third_beat;
  offset = period - 2 + longint'(lead);

  while (port_cycle < last_beat + offset - 2) begin
    @(negedge clk);
  end
  @(posedge clk);
  hit_tag = issue_tagged(make_quad(3, FILTER_BILINEAR, 2.75, 2.5, 1.0, 1.0));
  survivor_wait_result(cold_tags[0]);
  survivor_wait_result(hit_tag);

  if (third_beat < 0 || fill_beat_count[first_id] != 4 || fill_beat_count[second_id] == 0 ||
      accept_cycle_seen[hit_tag] != last_beat + offset || fill_first_cycle[second_id] != last_beat + period) begin
    fail($sformatf("flush in a fill bubble: setup missed, hitting quad accepted %0d cycles and second tile's first beat %0d cycles after the first tile's last, expected %0d and %0d",
                   accept_cycle_seen[hit_tag] - last_beat, fill_first_cycle[second_id] - last_beat, offset, period));
  end
  replay_return = return_cycle_seen[cold_tags[0]] - last_beat;
  hit_return = return_cycle_seen[hit_tag] - last_beat;
  l2.bring_forward(-1);
  wait_idle();
endtask

task automatic flush_in_fill_bubble();
  longint offset[3];
  longint replay_return[3];
  longint hit_return[3];

  find_trf_depth();
  for (int k = 0; k < 3; k++) begin
    flush_bubble_trial(k - 1, offset[k], replay_return[k], hit_return[k]);
  end
  $display("mutants: %0d cold quads, hitting quad accepted %0d, %0d and %0d cycles after the last beat, replay back after %0d, %0d and %0d, hitting quad after %0d, %0d and %0d",
           trf_depth, offset[0], offset[1], offset[2], replay_return[0], replay_return[1], replay_return[2],
           hit_return[0], hit_return[1], hit_return[2]);
  if (replay_return[1] != replay_return[0] + 1 || replay_return[2] != replay_return[1]) begin
    fail($sformatf("flush in a fill bubble: replay back after %0d, %0d and %0d cycles, expected n, n + 1 and n + 1",
                   replay_return[0], replay_return[1], replay_return[2]));
  end
endtask

// four cold quads, of which those in the mask keep waiting for fills that are held back
task automatic hold_waiting_quads(int slot, descriptor_t desc, int waiting_mask);
  int tags[4];

  survivor_restart(slot, desc);
  set_traffic(100, 100, 100, 100, 2, 12, 0);
  for (int y = 0; y < 16; y += 4) begin
    for (int x = 0; x < 16; x += 4) begin
      issue(make_quad(slot, FILTER_BILINEAR, real'(x) + 1.5, real'(y) + 1.5, 1.0, 1.0));
    end
  end
  wait_idle();
  wait_cycles(8);

  for (int q = 0; q < 4; q++) begin
    int requests = l2.requests;
    l2.min_delay = waiting_mask[q] ? 400 : 60;
    l2.max_delay = l2.min_delay;
    tags[q] = issue_tagged(make_quad(slot, FILTER_BILINEAR, 8.0 * real'(q) + 34.5, 42.5, 1.0, 1.0));
    survivor_wait_requests(requests + 1);
    wait_cycles(4);
  end
  foreach (tags[q]) begin
    if (!waiting_mask[q]) begin
      survivor_wait_result(tags[q]);
    end
  end
  l2.hold = 1'b1;
  foreach (tags[q]) begin
    if (waiting_mask[q] && !in_flight[tags[q]]) begin
      fail($sformatf("quad %02h returned before its fill was released", tags[q]));
    end
  end
endtask

// one-window bilinear hits on resident tiles, with the result port stalled at the start of every
// window and the first window entered the given number of cycles in
task automatic stalled_hit_stream(int slot, int quads, int waiting_count, int phase = 0);
  @(negedge clk);
  recorded_results.delete();
  recording = 1'b1;
  stall_start = port_cycle - longint'(phase);
  stall_pattern = 1'b1;
  for (int i = 0; i < quads; i++) begin
    issue(make_quad(slot, FILTER_BILINEAR, 1.5 + real'((3 * i) % 13), 1.5 + real'((5 * i) % 13), 1.0, 1.0));
  end
  while (request_queue.size() > 0 || sc_req_valid || in_flight_count > waiting_count) begin
    @(posedge clk);
  end
  recording = 1'b0;
  stall_pattern = 1'b0;
  result_ready_pct = 100;
endtask

// cycles per result of those returned in part of every stall window
function automatic real window_rate(int window, int from, int to);
  longint first = -1;
  longint last = -1;
  int count = 0;
  foreach (recorded_results[i]) begin
    longint offset = recorded_results[i] - stall_start - longint'(window * stall_window);
    if (offset >= longint'(from) && offset < longint'(to)) begin
      if (first < 0) begin
        first = recorded_results[i];
      end
      last = recorded_results[i];
      count++;
    end
  end
  if (count < 4) begin
    fail($sformatf("window %0d: %0d results between cycles %0d and %0d, too few for a rate", window, count, from, to));
    return 0.0;
  end
  return real'(last - first) / real'(count - 1);
endfunction

// hits after result port stalls that release
//
// TRF_DEPTH - 2 quads wait for fills, as many as the register file holds beside the two
// entries that carry hits. every window of 80 cycles starts with a stall of 2 to 24 cycles.
// from 16 cycles after the release on, when the result port has emptied and the lanes run
// again, hits must come back at one quad every two cycles. every choice of the waiting quads
// among the four is tried, with the stalls in either phase of the two-cycle rhythm of the hits.
task automatic hits_after_stalls();
  descriptor_t desc = make_descriptor(35'h0_0090_0000, 1'b0, 1'b0, 6, 6);

  find_trf_depth();
  stall_window = 80;
  stall_lengths = '{2, 4, 8, 16, 24};
  for (int trial = 0; trial < 32; trial++) begin
    int placement = trial % 16;
    int phase = trial / 16;
    real worst = 0.0;
    int worst_window = 0;

    if ($countones(placement) != trf_depth - 2) begin
      continue;
    end
    hold_waiting_quads(2, desc, placement);
    stalled_hit_stream(2, 200, trf_depth - 2, phase);
    for (int w = 0; w < stall_lengths.size(); w++) begin
      real rate = window_rate(w, stall_lengths[w] + 16, stall_window);
      if (rate > worst) begin
        worst = rate;
        worst_window = w;
      end
    end
    $display("mutants: quads %b of four waiting, stalls from phase %0d, after stalls of 2 to 24 cycles hits every %.3f cycles at worst (stall of %0d)",
             4'(placement), phase, worst, stall_lengths[worst_window]);
    if (worst > 2.01) begin
      fail($sformatf("hits every %.3f cycles after a result port stall of %0d cycles released, with quads %b waiting, phase %0d",
                     worst, stall_lengths[worst_window], 4'(placement), phase));
    end
    l2.hold = 1'b0;
    l2.min_delay = 2;
    l2.max_delay = 12;
    wait_idle();
  end
endtask

task automatic test_mutants();
  flush_in_fill_bubble();
  hits_after_stalls();
endtask

// hits beside waiting quads under periodic result port stalls
//
// quads waiting for fills must not slow hits, so under the same stall pattern a stream beside
// TRF_DEPTH - 2 waiting quads must keep the rate of one beside none. the rate depends on where the
// stalls fall against the two-cycle rhythm of the hits, so the pattern starts in either phase.
task automatic stall_capacity_pattern(int stall, int ready, int phase);
  descriptor_t desc = make_descriptor(35'h0_0090_0000, 1'b0, 1'b0, 6, 6);
  real alone = 0.0;

  stall_window = stall + ready;
  stall_lengths.delete();
  for (int w = 0; w < 2000 / stall_window; w++) begin
    stall_lengths.push_back(stall);
  end
  find_trf_depth();
  for (int placement = 0; placement < 16; placement++) begin
    real rate;

    if (placement != 0 && $countones(placement) != trf_depth - 2) begin
      continue;
    end
    hold_waiting_quads(2, desc, placement);
    stalled_hit_stream(2, 96, $countones(placement), phase);
    rate = survivor_rate(16);
    if (placement == 0) begin
      alone = rate;
    end
    $display("stall_capacity: stalls of %0d in %0d cycles from phase %0d, quads %b of four waiting, hits every %.3f cycles",
             stall, stall + ready, phase, 4'(placement), rate);
    if (rate > alone + 0.01) begin
      fail($sformatf("stalls of %0d in %0d cycles from phase %0d: hits every %.3f cycles beside quads %b waiting, %.3f beside none",
                     stall, stall + ready, phase, rate, 4'(placement), alone));
    end
    l2.hold = 1'b0;
    l2.min_delay = 2;
    l2.max_delay = 12;
    wait_idle();
  end
endtask

// the same stream of 120 quads timed from its first request handshake to its last result, which
// must take no longer beside TRF_DEPTH - 2 waiting quads than beside none
task automatic stall_capacity_span(int stall, int window);
  descriptor_t desc = make_descriptor(35'h0_0090_0000, 1'b0, 1'b0, 6, 6);
  longint alone = 0;

  find_trf_depth();
  stall_window = window;
  stall_lengths.delete();
  for (int w = 0; w < 2000 / stall_window; w++) begin
    stall_lengths.push_back(stall);
  end
  for (int placement = 0; placement < 16; placement++) begin
    longint span;

    if (placement != 0 && $countones(placement) != trf_depth - 2) begin
      continue;
    end
    hold_waiting_quads(2, desc, placement);
    recorded_requests.delete();
    stalled_hit_stream(2, 120, $countones(placement));
    if (recorded_requests.size() != 120 || recorded_results.size() != 120) begin
      fail($sformatf("stalls of %0d in %0d cycles: %0d requests and %0d results recorded, expected 120 each",
                     stall, window, recorded_requests.size(), recorded_results.size()));
      span = 0;
    end else begin
      span = recorded_results[$] - recorded_requests[0];
    end
    if (placement == 0) begin
      alone = span;
    end
    $display("stall_capacity: 120 quads under stalls of %0d in %0d cycles, quads %b of four waiting, %0d cycles from the first request to the last result",
             stall, window, 4'(placement), span);
    if (span > alone) begin
      fail($sformatf("stalls of %0d in %0d cycles: 120 quads took %0d cycles beside quads %b waiting, %0d beside none",
                     stall, window, span, 4'(placement), alone));
    end
    l2.hold = 1'b0;
    l2.min_delay = 2;
    l2.max_delay = 12;
    wait_idle();
  end
endtask

task automatic test_stall_capacity();
  for (int phase = 0; phase < 2; phase++) begin
    stall_capacity_pattern(2, 2, phase);
    stall_capacity_pattern(2, 22, phase);
    stall_capacity_pattern(6, 22, phase);
    stall_capacity_pattern(12, 24, phase);
  end
  stall_capacity_span(6, 24);
  stall_capacity_span(8, 32);
endtask
