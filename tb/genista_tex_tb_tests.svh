// stimulus helpers

function automatic int clip_fixed(longint value);
  if (value < 0) begin
    return 0;
  end
  if (value > 64'hF_FFFF) begin
    return 32'hF_FFFF;
  end
  return int'(value);
endfunction

function automatic descriptor_t random_descriptor();
  logic [34:0] base = {3'($urandom()), 32'($urandom())};
  return make_descriptor(base, 1'($urandom_range(1)), 1'($urandom_range(1)),
                         $urandom_range(10), $urandom_range(10));
endfunction

function automatic bit same_descriptor(descriptor_t a, descriptor_t b);
  return a.base == b.base && a.clamp_u == b.clamp_u && a.clamp_v == b.clamp_v &&
         a.width_log2 == b.width_log2 && a.height_log2 == b.height_log2;
endfunction

// centres are in texels of level 0 and scaled to the sampled level
function automatic request_t random_request(int hot_u[8][4], int hot_v[8][4]);
  request_t request;
  int slot = $urandom_range(7);
  descriptor_t desc = shadow[slot];
  int last = max_int(desc.width_log2, desc.height_log2);
  int choice = $urandom_range(99);
  int level;
  int width;
  int height;
  int spot = $urandom_range(3);
  longint centre_u;
  longint centre_v;
  longint step_u;
  longint step_v;

  request.slot = slot;
  request.filter = choice < 20 ? FILTER_POINT : choice < 65 ? FILTER_BILINEAR : choice < 95 ? FILTER_TRILINEAR : 3;
  choice = $urandom_range(99);
  level = choice < 65 ? 0 : choice < 90 ? $urandom_range(3, 1) : $urandom_range(15);
  request.level = level;
  request.lod_frac = $urandom_range(255);
  request.tag = '0;
  width = 1 << max_int(0, desc.width_log2 - min_int(level, last));
  height = 1 << max_int(0, desc.height_log2 - min_int(level, last));

  choice = $urandom_range(99);
  if (choice < 55) begin
    // compact quad near a hot spot
    centre_u = (longint'(hot_u[slot][spot]) << 8 >> min_int(level, last)) + longint'($urandom_range(255));
    centre_v = (longint'(hot_v[slot][spot]) << 8 >> min_int(level, last)) + longint'($urandom_range(255));
    step_u = longint'($urandom_range(384));
    step_v = longint'($urandom_range(384));
    for (int p = 0; p < 4; p++) begin
      request.u[p] = 20'(clip_fixed(centre_u + ((p & 1) != 0 ? step_u : 0)));
      request.v[p] = 20'(clip_fixed(centre_v + ((p & 2) != 0 ? step_v : 0)));
    end
  end else if (choice < 75) begin
    // pixels apart, several windows
    centre_u = (longint'(hot_u[slot][spot]) << 8 >> min_int(level, last));
    centre_v = (longint'(hot_v[slot][spot]) << 8 >> min_int(level, last));
    for (int p = 0; p < 4; p++) begin
      request.u[p] = 20'(clip_fixed(centre_u + longint'($urandom_range(6144)) - 3072));
      request.v[p] = 20'(clip_fixed(centre_v + longint'($urandom_range(6144)) - 3072));
    end
  end else if (choice < 92) begin
    // at an edge of the level
    for (int p = 0; p < 4; p++) begin
      centre_u = $urandom_range(1) != 0 ? longint'(width) << 8 : 0;
      centre_v = $urandom_range(1) != 0 ? longint'(height) << 8 : 0;
      request.u[p] = 20'(clip_fixed(centre_u + longint'($urandom_range(767)) - 384));
      request.v[p] = 20'(clip_fixed(centre_v + longint'($urandom_range(767)) - 384));
    end
  end else begin
    for (int p = 0; p < 4; p++) begin
      request.u[p] = 20'($urandom());
      request.v[p] = 20'($urandom());
    end
  end
  return request;
endfunction

// rates leave out the first handshakes, which still see the pipeline start
function automatic real acceptance_rate(int skip = 32);
  int count = recorded_requests.size();
  if (count < skip + 2) begin
    return 0.0;
  end
  return real'(recorded_requests[count - 1] - recorded_requests[skip]) / real'(count - 1 - skip);
endfunction

function automatic real cycles_per_quad(int skip = 32);
  int count = recorded_results.size();
  if (count < skip + 2) begin
    fail("too few results recorded for a rate");
    return 0.0;
  end
  return real'(recorded_results[count - 1] - recorded_results[skip]) / real'(count - 1 - skip);
endfunction

// pixels side by side in one row of texels, so that the quad needs the given number of windows
function automatic request_t row_quad(int slot, int windows, int x, int y, real fraction);
  int columns[3][4] = '{'{0, 1, 5, 6}, '{0, 1, 5, 10}, '{0, 4, 8, 12}};
  request_t request = make_quad(slot, FILTER_BILINEAR, 0.0, 0.0, 0.0, 0.0);
  for (int p = 0; p < 4; p++) begin
    request.u[p] = to_fixed(real'(x + columns[windows - 2][p]) + 0.5 + fraction);
    request.v[p] = to_fixed(real'(y) + 0.5 + fraction);
  end
  return request;
endfunction

// bilinear quads over a level at the given texel step, to bring its tiles in
task automatic warm_level(int slot, int level, int size, int step);
  for (int y = 0; y < size; y += step) begin
    for (int x = 0; x < size; x += step) begin
      issue(make_quad(slot, FILTER_BILINEAR, real'(x) + 1.0, real'(y) + 1.0, 1.0, 1.0, level));
    end
  end
  wait_idle();
endtask

// one quad alone, so the latency has no contention
task automatic isolated_latency(request_t request, output int cycles);
  int tag;
  wait_idle();
  wait_cycles(4);
  tag = allocate_tag();
  request.tag = 8'(tag);
  request_queue.push_back(pack_request(request));
  wait_idle();
  cycles = latency[tag];
endtask

task automatic set_traffic(int request_pct, int result_pct, int l2_ready_pct, int fill_pct, int min_delay,
                           int max_delay, int stray_pct);
  request_valid_pct = request_pct;
  result_ready_pct = result_pct;
  l2.request_ready_pct = l2_ready_pct;
  l2.fill_valid_pct = fill_pct;
  l2.min_delay = min_delay;
  l2.max_delay = max_delay;
  l2.stray_pct = stray_pct;
endtask

// sustained workload

task automatic test_workload();
  descriptor_t desc = make_descriptor(35'h0_0002_0000, 1'b0, 1'b0, 5, 5);
  logic [31:0] hits;
  logic [31:0] misses;
  real bilinear_rate;
  real trilinear_rate;
  real from_ns;
  real to_ns;
  int worst = 0;
  int cycles;
  real offsets[4] = '{0.0, 0.37, 0.61, 0.83};
  logic [31:0] hits_before;
  logic [31:0] misses_before;
  logic [34:0] tiles[$];
  int lookups = 0;

  set_traffic(100, 100, 100, 100, 2, 12, 0);
  write_descriptor(0, desc);
  apb_write(ADDR_CONTROL, 32'h1);

  // warm-up over both levels that trilinear reads, again until a pass requests no tile
  for (int pass = 0; pass < 6; pass++) begin
    int requests = l2.requests;
    warm_level(0, 0, 32, 4);
    warm_level(0, 1, 16, 4);
    if (l2.requests == requests) begin
      break;
    end
    if (pass == 5) begin
      fail("warm-up never settled: a working set of 20 tiles keeps missing");
    end
  end

  // bilinear, one window a quad, every look-up a hit
  read_counters(hits_before, misses_before);
  from_ns = $realtime;
  recorded_results.delete();
  recorded_requests.delete();
  recording = 1'b1;
  for (int i = 0; i < 1024; i++) begin
    request_t request = make_quad(0, FILTER_BILINEAR, real'(2 * (i % 16)) + 0.5 + offsets[i % 4],
                                  real'(2 * ((i / 16) % 16)) + 0.5 + offsets[(i / 3) % 4], 1.0, 1.0);
    quad_tiles(desc, request, tiles);
    lookups += tiles.size();
    wait_queue_below(8);
    issue(request);
  end
  wait_idle();
  recording = 1'b0;
  bilinear_rate = cycles_per_quad();
  $display("workload: bilinear requests taken every %.3f cycles", acceptance_rate());
  read_counters(hits, misses);
  if (hits - hits_before != lookups || misses != misses_before) begin
    fail($sformatf("counters over %0d look-ups on resident tiles: %0d hits and %0d misses added", lookups,
                   hits - hits_before, misses - misses_before));
  end

  // trilinear, one window a pass
  recorded_results.delete();
  recorded_requests.delete();
  recording = 1'b1;
  for (int i = 0; i < 512; i++) begin
    wait_queue_below(8);
    issue(make_quad(0, FILTER_TRILINEAR, real'(2 * (i % 16)) + 0.5 + offsets[(i / 2) % 4],
                    real'(2 * ((i / 16) % 16)) + 0.5 + offsets[i % 4], 1.0, 1.0, 0, (37 * i) % 256));
  end
  wait_idle();
  recording = 1'b0;
  trilinear_rate = cycles_per_quad();
  $display("workload: trilinear requests taken every %.3f cycles", acceptance_rate());
  to_ns = $realtime;

  // hit latency, one and four windows
  for (int i = 0; i < 8; i++) begin
    real spacing = (i % 2 == 0) ? 1.0 : 3.0 + real'(i);
    isolated_latency(make_quad(0, FILTER_BILINEAR, 1.5 + real'(3 * i), 2.25 + real'(i), spacing, spacing), cycles);
    worst = max_int(worst, cycles);
  end
  if (worst > 18) begin
    fail($sformatf("hitting bilinear quad returned after %0d cycles", worst));
  end
  if (bilinear_rate > 2.01 || trilinear_rate > 4.01) begin
    fail($sformatf("hit throughput: bilinear every %.3f cycles, trilinear every %.3f", bilinear_rate, trilinear_rate));
  end

  read_counters(hits, misses);
  if (hits + misses == 0) begin
    fail("no tile look-ups counted");
  end
  $display("FIGURE bilinear_cycles_per_quad %.3f", bilinear_rate);
  $display("FIGURE trilinear_cycles_per_quad %.3f", trilinear_rate);
  $display("FIGURE hit_latency_cycles %0d", worst);
  $display("FIGURE hit_rate_pct %.2f", 100.0 * real'(hits) / real'(hits + misses));
  $display("FIGURE workload_from_ns %.1f", from_ns);
  $display("FIGURE workload_to_ns %.1f", to_ns);
  $display("workload: %0d hits, %0d misses, %0d tile requests", hits, misses, l2.requests);

  // bilinear quads of two, three and four windows in one row of texels
  for (int windows = 2; windows <= 4; windows++) begin
    real rate;
    recorded_results.delete();
    recorded_requests.delete();
    recording = 1'b1;
    for (int i = 0; i < 256; i++) begin
      wait_queue_below(8);
      issue(row_quad(0, windows, 1 + (5 * i) % 18, 1 + (7 * i) % 29, offsets[i % 4]));
    end
    wait_idle();
    recording = 1'b0;
    rate = cycles_per_quad();
    $display("workload: %0d-window bilinear quads every %.3f cycles", windows, rate);
    if (rate > real'(max_int(2, windows)) + 0.01) begin
      fail($sformatf("%0d-window quads on hits every %.3f cycles, more than %0d", windows, rate, max_int(2, windows)));
    end
  end
endtask

// STATUS busy must be set when a quad was in flight through the whole read
task automatic check_busy();
  logic [31:0] status;
  int results_before = result_count;
  bit busy_throughout = in_flight_count > 0;
  apb_read(ADDR_STATUS, status);
  busy_throughout &= result_count == results_before && in_flight_count > 0;
  if (busy_throughout && status !== 32'h1) begin
    fail($sformatf("STATUS %h with a quad in flight", status));
  end
endtask

// random traffic with misses and backpressure

task automatic test_random(int seed);
  int hot_u[8][4];
  int hot_v[8][4];
  int quads = 1000;
  int stray_pct = 2;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] last_hits = 0;
  logic [31:0] last_misses = 0;
  int request_pcts[4] = '{100, 60, 100, 100};
  int result_pcts[4] = '{30, 70, 100, 45};
  int ready_pcts[4] = '{35, 75, 100, 60};
  int fill_pcts[4] = '{45, 100, 100, 70};
  int delays[4] = '{40, 160, 4, 12};
  int mix = seed % 4;

  // each seed of four leans on another port
  set_traffic(request_pcts[mix], result_pcts[mix], ready_pcts[mix], fill_pcts[mix], 0, delays[mix], 0);
  void'($value$plusargs("quads=%d", quads));
  void'($value$plusargs("stray_pct=%d", stray_pct));
  l2.stray_pct = stray_pct;
  $display("random: seed %0d, request %0d%%, result ready %0d%%, l2 ready %0d%%, fill %0d%%, fill delay up to %0d, repeated beats %0d%%",
           seed, request_valid_pct, result_ready_pct, l2.request_ready_pct, l2.fill_valid_pct, l2.max_delay, stray_pct);
  l2.seed = $urandom() | 32'h1;

  // small textures give hits, large ones misses and evictions
  for (int s = 0; s < 8; s++) begin
    descriptor_t desc = random_descriptor();
    if (s < 2) begin
      desc.width_log2 = 4 + s;
      desc.height_log2 = 4;
    end
    write_descriptor(s, desc);
    for (int k = 0; k < 4; k++) begin
      hot_u[s][k] = $urandom_range((1 << desc.width_log2) - 1);
      hot_v[s][k] = $urandom_range((1 << desc.height_log2) - 1);
    end
  end

  for (int n = 0; n < quads; n++) begin
    if (n % 80 == 79) begin
      int slot = $urandom_range(7);
      descriptor_t desc = random_descriptor();
      write_descriptor(slot, desc);
      for (int k = 0; k < 4; k++) begin
        hot_u[slot][k] = $urandom_range((1 << desc.width_log2) - 1);
        hot_v[slot][k] = $urandom_range((1 << desc.height_log2) - 1);
      end
    end
    if (n % 50 == 0) begin
      check_busy();
    end
    if (n % 50 == 25) begin
      read_counters(hits, misses);
      if (hits < last_hits || misses < last_misses) begin
        fail($sformatf("counters went back: hits %0d to %0d, misses %0d to %0d", last_hits, hits, last_misses, misses));
      end
      last_hits = hits;
      last_misses = misses;
    end
    issue(random_request(hot_u, hot_v));
    wait_queue_below(3);
  end

  wait_idle(60000);
  wait_cycles(200);
  apb_check(ADDR_STATUS, 32'h0, "STATUS when idle");
  read_counters(hits, misses);
  if (hits == 0 || misses == 0) begin
    fail($sformatf("expected both hits and misses, counted %0d and %0d", hits, misses));
  end
  $display("random: %0d quads, %0d hits, %0d misses, %0d tile requests", result_count, hits, misses, l2.requests);
endtask

// generated edge cases

task automatic run_case_file(string path);
  logic [191:0] words[0:1023];
  int count;
  int checked = 0;

  words[0] = '1;
  $readmemh(path, words);
  count = int'(words[0]);
  if (words[0] === '1 || $isunknown(words[0]) || count == 0 || 1 + 3 * count > 1024) begin
    fail($sformatf("could not read cases from %s", path));
    return;
  end

  for (int n = 0; n < count; n++) begin
    request_t request = unpack_request(words[1 + 3 * n]);
    logic [95:0] setup = words[2 + 3 * n][95:0];
    logic [135:0] result = words[3 + 3 * n][135:0];
    descriptor_t desc = descriptor_from_registers(setup[31:0], setup[63:32]);

    if (setup[95:64] != l2.seed) begin
      wait_idle();
      core_reset(6);
      l2.seed = setup[95:64];
    end
    if (sample_quad(setup[95:64], desc, request) !== result[127:0] || request.tag !== result[135:128]) begin
      fail($sformatf("bench reference disagrees with %s case %0d", path, n));
    end
    if (!same_descriptor(shadow[request.slot], desc) || descriptor_high(shadow[request.slot]) !== setup[63:32]) begin
      write_descriptor(request.slot, desc);
    end
    issue(request);
    checked++;
  end
  wait_idle();
  $display("edges: %0d cases from %s", checked, path);
endtask

task automatic test_edges();
  set_traffic(100, 75, 70, 80, 0, 30, 0);
  run_case_file("tests/cases/edges.hex");
  run_case_file("tests/cases/trilinear.hex");
endtask

// resets

task automatic wait_access_phase(bit setup = 1'b0);
  while (!(apb_psel === 1'b1 && apb_penable === !setup)) begin
    @(posedge clk);
  end
endtask

// reset applied while a handshake is due on the next edge; the monitor sees the port low on that edge
task automatic reset_on_handshake(string port);
  int waited = 0;
  bit due = 1'b0;
  while (!due) begin
    @(posedge clk);
    #(period_ns * 0.75);
    case (port)
      "request": due = sc_req_ready === 1'b1 && request_queue.size() > 0;
      "result":  due = sc_res_valid === 1'b1;
      "tile":    due = l2_req_valid === 1'b1;
      "fill":    due = l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1;
      default:   due = 1'b1;
    endcase
    waited++;
    if (waited > 3000) begin
      fail($sformatf("no %s handshake came up to reset on", port));
      return;
    end
  end
  if (port == "request") begin
    sc_req_data = request_queue.pop_front();
    sc_req_valid = 1'b1;
  end
  if (port == "result") begin
    sc_res_ready = 1'b1;
  end
  if (port == "tile") begin
    l2.l2_req_ready = 1'b1;
  end
  rst_n = 1'b0;
  drop_in_flight();
  @(posedge clk);
  if (sc_req_ready !== 1'b0 || sc_res_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_fill_ready !== 1'b0) begin
    fail($sformatf("%s port completed a handshake on the edge that applied reset", port));
  end
  repeat (5) @(posedge clk);
  #(period_ns * 0.4);
  rst_n = 1'b1;
  settle_core_reset();
endtask

// a core reset in the access phase of a descriptor write, then a write at once after it
task automatic core_reset_during_write(int slot, bit setup, int delay_cycles, bit check_outcome);
  descriptor_t first_desc = make_descriptor(35'h1_2345_6780 + 35'(slot), 1'b1, 1'b0, 7, 3);
  descriptor_t second_desc = make_descriptor(35'h6_5432_1000 + 35'(slot), 1'b0, 1'b1, 4, 9);
  descriptor_t again = make_descriptor(35'h0_0ABC_DE00, 1'b1, 1'b1, 2, 6);
  logic [31:0] rdata;
  logic [31:0] low;
  logic [31:0] high;
  bit error;
  bit completed;
  int attempts = 0;

  write_descriptor(slot, first_desc);
  apb_write(12'(8 * slot), second_desc.base[31:0]);
  fork
    apb.transfer(1'b1, 12'(8 * slot + 4), descriptor_high(second_desc), rdata, error, completed);
    begin
      wait_access_phase(setup);
      wait_cycles(delay_cycles);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      drop_in_flight();
      wait_cycles(20);
      #(period_ns * 0.6);
      rst_n = 1'b1;
    end
  join
  if (!completed) begin
    fail("descriptor write cut off by a core reset");
  end
  if (setup) begin
    $display("core reset %0d cycles into the setup phase of a descriptor write: PSLVERR %b", delay_cycles, error);
  end else begin
    $display("core reset %0d cycles into the access phase of a descriptor write: PSLVERR %b", delay_cycles, error);
  end

  // an error leaves the reset value, a write acted on after the reset holds its high word
  if (check_outcome) begin
    settle_core_reset();
    apb_read(12'(8 * slot), low);
    apb_read(12'(8 * slot + 4), high);
    $display("core reset in a descriptor write: descriptor %0d reads %h %h afterwards", slot, high, low);
    if (high === descriptor_high(second_desc) && !error) begin
      if (low !== second_desc.base[31:0] && low !== 32'h0) begin
        fail($sformatf("descriptor %0d low word %h after a write that a core reset let through", slot, low));
      end
    end else if (high !== 32'h0 || low !== 32'h0) begin
      fail($sformatf("descriptor %0d reads %h %h after a core reset in its write, PSLVERR %b", slot, high, low, error));
    end
  end

  // a write at once after reset either acts whole or reports PSLVERR
  do begin
    apb.transfer(1'b1, 12'(8 * slot), again.base[31:0], rdata, error, completed);
    attempts++;
  end while (error && attempts < 8);
  do begin
    apb.transfer(1'b1, 12'(8 * slot + 4), descriptor_high(again), rdata, error, completed);
    attempts++;
  end while (error && attempts < 16);
  if (error || !completed) begin
    fail("descriptor writes after a core reset keep failing");
  end
  apb_read(12'(8 * slot), low);
  apb_read(12'(8 * slot + 4), high);
  if (low !== again.base[31:0] || high !== descriptor_high(again)) begin
    fail($sformatf("descriptor %0d after reset and rewrite: expected %h %h got %h %h", slot, descriptor_high(again),
                   again.base[31:0], high, low));
  end
  shadow[slot] = again;
  for (int s = 0; s < 8; s++) begin
    if (s != slot) begin
      apb_check(12'(8 * s + 4), 32'h0, "descriptor cleared by core reset");
    end
  end
endtask

task automatic test_resets();
  descriptor_t desc = make_descriptor(35'h0_0040_0000, 1'b0, 1'b1, 6, 6);
  descriptor_t other = make_descriptor(35'h2_0000_0100, 1'b1, 1'b0, 3, 5);
  request_t quads[$];
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] data;
  bit error;
  bit completed;
  int wait_states;

  set_traffic(100, 80, 80, 100, 20, 80, 0);
  write_descriptor(0, desc);
  write_descriptor(1, other);

  // core reset with fills outstanding, then the same tiles again
  for (int i = 0; i < 12; i++) begin
    quads.push_back(make_quad(i % 2, FILTER_BILINEAR, 3.3 + 7.0 * real'(i), 5.6 + 3.0 * real'(i), 1.0, 1.0));
  end
  foreach (quads[i]) issue(quads[i]);
  while (l2.pending_beats() == 0 || l2.beats == 0) begin
    @(posedge clk);
  end
  wait_cycles(10);
  $display("resets: core reset with %0d quads in flight and %0d fill beats to come", in_flight_count,
           l2.pending_beats());
  core_reset(8, 1'b1, 1'b0);

  // stray fills from the first cycle after reset are taken and dropped
  l2.hold = 1'b1;
  for (int i = 0; i < 3; i++) begin
    int waited = 0;
    @(negedge clk);
    l2.shown.id = 3 + 9 * i;
    l2.shown.beat = 2'(i);
    l2.shown.tile = 35'h0_0040_0000;
    l2.shown.stray = 1'b1;
    l2.show(~fill_beat(32'h1, 35'h0_0040_0000, 2'(i)));
    while (l2.showing) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        fail("stray fill beat after a core reset was not taken");
        break;
      end
    end
  end
  l2.hold = 1'b0;

  settle_core_reset();
  write_descriptor(0, desc);
  write_descriptor(1, other);
  foreach (quads[i]) issue(quads[i]);
  wait_idle();

  // APB transfers while the core is in reset
  @(posedge clk);
  #(period_ns * 0.3);
  rst_n = 1'b0;
  drop_in_flight();
  wait_cycles(30);
  apb.transfer(1'b1, 12'h004, 32'h0000_3303, data, error, completed);
  wait_states = apb.last_wait_cycles;
  if (!completed || !error || wait_states > 2) begin
    fail($sformatf("write in core reset: completed %b PSLVERR %b after %0d wait states", completed, error, wait_states));
  end
  apb.transfer(1'b0, ADDR_ID, '0, data, error, completed);
  if (!completed || !error) begin
    fail($sformatf("read in core reset: completed %b PSLVERR %b", completed, error));
  end
  #(period_ns * 0.2);
  rst_n = 1'b1;
  settle_core_reset();
  apb_check(12'h004, 32'h0, "descriptor written during core reset");
  apb_check(ADDR_ID, ID_VALUE, "ID");

  // APB reset alone in mid transfer, with traffic running
  write_descriptor(0, desc);
  write_descriptor(5, other);
  for (int i = 0; i < 24; i++) begin
    issue(make_quad(0, FILTER_TRILINEAR, 1.5 + 2.5 * real'(i), 60.0 - 2.0 * real'(i), 1.0, 1.0, 0, 8 * i));
  end
  wait_cycles(30);
  read_counters(hits, misses);
  apb_write(12'h028, 32'hCAFE_0000);
  fork
    apb.transfer(1'b1, 12'h02C, 32'h0000_4401, data, error, completed);
    begin
      wait_access_phase();
      @(posedge apb_pclk);
      #(1.1);
      apb_presetn = 1'b0;
      repeat (4) @(posedge apb_pclk);
      #(1.0);
      apb_presetn = 1'b1;
      $display("resets: APB reset released at %t in mid transfer", $realtime);
    end
  join
  if (completed) begin
    fail("transfer completed across an APB reset");
  end

  // a read in the first cycle after the APB reset ends
  apb.transfer(1'b0, 12'h02C, '0, data, error, completed);
  if (!completed || error) begin
    fail($sformatf("first read after an APB reset: completed %b PSLVERR %b", completed, error));
    apb_read(12'h02C, data);
  end
  if (data === 32'h0000_4401) begin
    apb_check(12'h028, 32'hCAFE_0000, "low word of a write that the APB reset let through");
    shadow[5] = descriptor_from_registers(32'hCAFE_0000, 32'h0000_4401);
  end else if (data === descriptor_high(other)) begin
    apb_check(12'h028, other.base[31:0], "low word of a write that the APB reset stopped");
  end else begin
    fail($sformatf("descriptor 5 high word after APB reset: got %h", data));
  end
  begin
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    read_counters(hits_after, misses_after);
    if (hits_after < hits || misses_after < misses) begin
      fail("counters changed by an APB reset");
    end
  end
  apb_check(12'h004, descriptor_high(desc), "descriptor 0 across an APB reset");
  wait_idle();

  // APB reset while idle leaves everything as it was
  read_counters(hits, misses);
  @(posedge apb_pclk);
  #(2.0);
  apb_presetn = 1'b0;
  repeat (3) @(posedge apb_pclk);
  apb_presetn = 1'b1;
  $display("resets: APB reset released at %t while idle", $realtime);
  apb.transfer(1'b0, ADDR_HIT_COUNT, '0, data, error, completed);
  if (!completed || error) begin
    fail($sformatf("first read after an APB reset: completed %b PSLVERR %b", completed, error));
  end
  apb_check(ADDR_HIT_COUNT, hits, "HIT_COUNT across an APB reset");
  apb_check(ADDR_MISS_COUNT, misses, "MISS_COUNT across an APB reset");
  apb_check(12'h000, desc.base[31:0], "descriptor 0 across an APB reset");

  // core reset in the middle of a descriptor write
  core_reset_during_write(2, 1'b1, 0, 1'b1);
  core_reset_during_write(6, 1'b0, 3, 1'b0);
  core_reset_during_write(4, 1'b0, 9, 1'b1);
  core_reset_during_write(3, 1'b1, 2, 1'b0);
  core_reset_during_write(1, 1'b1, 1, 1'b1);

  // reset while a handshake is due on each port
  // the request stays valid through the reset and is taken in the first cycles after it
  write_descriptor(0, desc);
  request_valid_pct = 0;
  issue(make_quad(0, FILTER_BILINEAR, 9.5, 9.5, 1.0, 1.0));
  reset_on_handshake("request");
  request_valid_pct = 100;
  wait_idle();

  write_descriptor(0, desc);
  result_ready_pct = 0;
  issue(make_quad(0, FILTER_BILINEAR, 9.5, 9.5, 1.0, 1.0));
  reset_on_handshake("result");
  result_ready_pct = 80;
  wait_idle();

  write_descriptor(0, desc);
  l2.request_ready_pct = 0;
  issue(make_quad(0, FILTER_BILINEAR, 17.5, 9.5, 1.0, 1.0));
  reset_on_handshake("tile");
  l2.request_ready_pct = 80;
  wait_idle();

  write_descriptor(0, desc);
  l2.min_delay = 0;
  l2.max_delay = 2;
  issue(make_quad(0, FILTER_BILINEAR, 25.5, 9.5, 1.0, 1.0));
  reset_on_handshake("fill");
  wait_idle();

  test_mode_reset();
  test_mode_apb_reset();
  core_reset_after_apb_reset();
  apb_write_across_core_reset();

  // traffic after all of it
  write_descriptor(0, desc);
  write_descriptor(1, other);
  foreach (quads[i]) issue(quads[i]);
  wait_idle();
  $display("resets: %0d quads returned, %0d dropped by resets", result_count, dropped_count);
endtask

// one case for each serious design-review finding

task automatic test_review();
  descriptor_t cold = make_descriptor(35'h0_0010_0000, 1'b0, 1'b0, 6, 6);
  descriptor_t wide = make_descriptor(35'h3_0000_0000, 1'b0, 1'b0, 10, 10);
  descriptor_t pyramid = make_descriptor(35'h0_0000_5000, 1'b0, 1'b0, 5, 5);
  descriptor_t reverse = make_descriptor(35'h0_0000_6000, 1'b0, 1'b0, 5, 5);
  descriptor_t seam = make_descriptor(35'h0_0000_7000, 1'b0, 1'b0, 6, 6);
  descriptor_t clamped = make_descriptor(35'h0_0000_7800, 1'b1, 1'b1, 6, 6);
  descriptor_t first_desc = make_descriptor(35'h0_0020_0000, 1'b0, 1'b1, 4, 4);
  descriptor_t second_desc = make_descriptor(35'h0_0030_0000, 1'b1, 1'b0, 5, 3);
  int worst = 0;
  int cycles;

  set_traffic(100, 85, 85, 100, 2, 20, 0);
  write_descriptor(0, cold);
  write_descriptor(1, wide);
  write_descriptor(2, pyramid);
  write_descriptor(3, reverse);
  write_descriptor(4, seam);
  write_descriptor(5, clamped);

  // R1: missing quads fill every entry and a stream waits behind them
  l2.hold = 1'b1;
  for (int i = 0; i < 6; i++) begin
    issue(make_quad(0, FILTER_BILINEAR, 8.0 * real'(i) + 2.5, 8.0 * real'(i % 4) + 2.5, 1.0, 1.0));
  end
  for (int i = 0; i < 12; i++) begin
    issue(make_quad(0, FILTER_BILINEAR, 8.0 * real'(i % 8) + 4.5, 8.0 * real'(i % 3) + 3.5, 1.0, 1.0));
  end
  wait_cycles(400);
  l2.hold = 1'b0;
  wait_idle();

  // R1: quads reading sixteen tiles each, more than the tag array holds
  l2.hold = 1'b1;
  for (int q = 0; q < 6; q++) begin
    request_t request;
    request.slot = 1;
    request.filter = FILTER_BILINEAR;
    request.level = 0;
    request.lod_frac = 0;
    for (int p = 0; p < 4; p++) begin
      request.u[p] = 20'(256 * (8 * (2 * p + 1) + 64 * q));
      request.v[p] = 20'(256 * (8 * (2 * q + 1)));
    end
    issue(request);
  end
  wait_cycles(400);
  l2.hold = 1'b0;
  wait_idle();
  $display("review R1: %0d quads returned after the fills were held back", result_count);

  // R3: 64-wide repeat seam, cold and then resident
  for (int pass = 0; pass < 2; pass++) begin
    issue(make_quad(4, FILTER_BILINEAR, 63.3, 10.3, 0.5, 0.5));
    issue(make_quad(4, FILTER_BILINEAR, 20.3, 63.3, 0.5, 0.5));
    issue(make_quad(4, FILTER_BILINEAR, 63.3, 63.3, 0.5, 0.5));
    issue(make_quad(4, FILTER_TRILINEAR, 63.3, 63.3, 0.5, 0.5, 0, 100));
    issue(make_quad(5, FILTER_BILINEAR, 63.3, 63.3, 0.5, 0.5));
    issue(make_quad(4, FILTER_POINT, 63.3, 0.3, 0.7, 63.5));
    wait_idle();
  end

  // R4: pass one misses and pass two hits
  warm_level(2, 1, 16, 4);
  l2.min_delay = 60;
  l2.max_delay = 120;
  for (int i = 0; i < 4; i++) begin
    issue(make_quad(2, FILTER_TRILINEAR, 4.4 + 8.0 * real'(i), 3.7 + 6.0 * real'(i), 1.0, 1.0, 0, 50 + 40 * i));
    issue(make_quad(2, FILTER_BILINEAR, 2.5 + 3.0 * real'(i), 2.5, 1.0, 1.0, 1));
  end
  wait_idle();

  // R4: pass one hits and pass two misses
  l2.min_delay = 2;
  l2.max_delay = 20;
  warm_level(3, 0, 32, 4);
  l2.min_delay = 60;
  l2.max_delay = 120;
  for (int i = 0; i < 4; i++) begin
    issue(make_quad(3, FILTER_TRILINEAR, 4.4 + 7.0 * real'(i), 26.7 - 6.0 * real'(i), 1.0, 1.0, 0, 200 - 40 * i));
    issue(make_quad(3, FILTER_BILINEAR, 2.5 + 5.0 * real'(i), 7.5, 1.0, 1.0));
  end
  wait_idle();
  l2.min_delay = 2;
  l2.max_delay = 20;

  // R5: trilinear on resident tiles, back to back
  set_traffic(100, 100, 100, 100, 2, 20, 0);
  warm_level(2, 0, 32, 4);
  warm_level(2, 1, 16, 4);
  recorded_results.delete();
  recorded_requests.delete();
  recording = 1'b1;
  for (int i = 0; i < 64; i++) begin
    issue(make_quad(2, FILTER_TRILINEAR, 1.5 + real'((3 * i) % 28), 1.25 + real'((5 * i) % 28), 1.0, 1.0, 0, 4 * i));
  end
  wait_idle();
  recording = 1'b0;
  $display("review R5: trilinear %.3f cycles per quad on hits", cycles_per_quad());

  // R7: worst latency of a hitting quad that needs four windows
  for (int i = 0; i < 6; i++) begin
    isolated_latency(make_quad(2, FILTER_BILINEAR, 1.5 + real'(i), 2.5 + real'(2 * i), 4.0 + real'(i), 5.0), cycles);
    worst = max_int(worst, cycles);
  end
  $display("review R7: worst four-window hit latency %0d cycles", worst);

  // R8: core reset in mid descriptor write, then a write at once after it
  set_traffic(100, 85, 85, 100, 2, 20, 0);
  core_reset_during_write(7, 1'b1, 0, 1'b0);
  core_reset_during_write(5, 1'b0, 1, 1'b1);
  write_descriptor(6, first_desc);

  // R9: a rewrite and a lone low-word write do not reach a quad that waits for a fill
  l2.hold = 1'b1;
  issue(make_quad(6, FILTER_BILINEAR, 5.5, 6.5, 1.0, 1.0));
  issue(make_quad(6, FILTER_TRILINEAR, 9.5, 2.5, 1.0, 1.0, 0, 77));
  wait_idle_accepted();
  wait_cycles(30);
  write_descriptor(6, second_desc);
  issue(make_quad(6, FILTER_BILINEAR, 5.5, 6.5, 1.0, 1.0));
  wait_idle_accepted();
  apb_write(12'h030, 32'h0BAD_0000);
  staged_low[6] = 32'h0BAD_0000;
  issue(make_quad(6, FILTER_BILINEAR, 12.5, 3.5, 1.0, 1.0));
  wait_cycles(60);
  l2.hold = 1'b0;
  wait_idle();
  apb_check(12'h030, second_desc.base[31:0], "committed low word beside a staged one");
  apb_write(12'h034, descriptor_high(second_desc));
  shadow[6] = descriptor_from_registers(staged_low[6], descriptor_high(second_desc));
  issue(make_quad(6, FILTER_BILINEAR, 12.5, 3.5, 1.0, 1.0));
  wait_idle();

  // counterexamples of the protocol models
  victim_after_hit();
  second_entry_reuse();
  flush_with_replay_in_flight();
  $display("review: %0d quads returned", result_count);
endtask

task automatic wait_idle_accepted();
  while (request_queue.size() > 0 || sc_req_valid) begin
    @(posedge clk);
  end
endtask

// register map

task automatic test_registers();
  descriptor_t desc = make_descriptor(35'h0_0000_1000, 1'b0, 1'b0, 4, 4);
  logic [31:0] data;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [11:0] invalid[7] = '{12'h054, 12'h058, 12'h07C, 12'h080, 12'h100, 12'h7FC, 12'hFFC};

  // reset values
  apb_check(ADDR_ID, ID_VALUE, "ID");
  for (int s = 0; s < 8; s++) begin
    apb_check(12'(8 * s), 32'h0, "descriptor low word after reset");
    apb_check(12'(8 * s + 4), 32'h0, "descriptor high word after reset");
  end
  apb_check(ADDR_HIT_COUNT, 32'h0, "HIT_COUNT after reset");
  apb_check(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT after reset");
  apb_check(ADDR_STATUS, 32'h0, "STATUS after reset");
  apb_check(ADDR_CONTROL, 32'h0, "CONTROL read");

  // low word staged until the high word, sizes saturate, unused bits read 0
  for (int s = 0; s < 8; s++) begin
    logic [31:0] low = 32'h1357_9BDF ^ (32'h1111_1111 * s);
    apb_write(12'(8 * s), low);
    apb_check(12'(8 * s), 32'h0, "low word before its high word");
    apb_write(12'(8 * s + 4), s % 2 == 0 ? 32'hFFFF_FFFF : 32'h0000_B6E5);
    apb_check(12'(8 * s + 4), s % 2 == 0 ? 32'h0000_AA1F : 32'h0000_A605, "high word");
    apb_check(12'(8 * s), low, "low word after its high word");
  end
  apb_write(12'h00C, 32'h0000_9508);
  apb_check(12'h00C, 32'h0000_9508, "high word with sizes in range");

  // address bits 1:0 ignored
  apb_check(12'h00F, 32'h0000_9508, "high word read at an unaligned address");
  apb_write(12'h011, 32'h0000_00AA);
  apb_write(12'h016, 32'h0000_4300);
  apb_check(12'h010, 32'h0000_00AA, "low word written at an unaligned address");
  apb_check(12'h014, 32'h0000_4300, "high word written at an unaligned address");

  // unmapped offsets and read-only registers
  foreach (invalid[i]) begin
    apb_read(invalid[i], data, 1'b1);
    if (data !== 32'h0) begin
      fail($sformatf("PRDATA %h at unmapped offset %h", data, invalid[i]));
    end
    apb_write(invalid[i], 32'hFFFF_FFFF, 1'b1);
  end
  apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
  apb_write(ADDR_HIT_COUNT, 32'h1234_5678, 1'b1);
  apb_write(ADDR_MISS_COUNT, 32'h1234_5678, 1'b1);
  apb_write(ADDR_ID, 32'h0, 1'b1);
  apb_check(ADDR_ID, ID_VALUE, "ID after a write");
  apb_check(ADDR_HIT_COUNT, 32'h0, "HIT_COUNT after a write");
  apb_check(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT after a write");
  apb_check(12'h014, 32'h0000_4300, "high word after unmapped writes");

  // counters on one cold tile: a miss, then a hit when the quad replays
  set_traffic(100, 100, 100, 100, 2, 10, 0);
  write_descriptor(0, desc);
  l2.hold = 1'b1;
  issue(make_quad(0, FILTER_BILINEAR, 2.5, 2.5, 1.0, 1.0));
  wait_cycles(80);
  apb_check(ADDR_STATUS, 32'h1, "STATUS while a fill is awaited");
  l2.hold = 1'b0;
  wait_idle();
  wait_cycles(20);
  apb_check(ADDR_STATUS, 32'h0, "STATUS when idle");
  apb_check(ADDR_HIT_COUNT, 32'h1, "HIT_COUNT after one miss and its replay");
  apb_check(ADDR_MISS_COUNT, 32'h1, "MISS_COUNT after one miss and its replay");
  issue(make_quad(0, FILTER_BILINEAR, 2.5, 2.5, 1.0, 1.0));
  wait_idle();
  apb_check(ADDR_HIT_COUNT, 32'h2, "HIT_COUNT after a hit");
  apb_check(ADDR_MISS_COUNT, 32'h1, "MISS_COUNT after a hit");

  // a window over four tiles, one of them resident
  issue(make_quad(0, FILTER_BILINEAR, 7.5, 7.5, 1.0, 1.0));
  wait_idle();
  read_counters(hits, misses);
  if (misses != 4 || hits < 6 || hits > 7) begin
    fail($sformatf("counters after a window over four tiles: %0d hits, %0d misses", hits, misses));
  end

  // clear
  apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
  apb_check(ADDR_HIT_COUNT, hits, "HIT_COUNT after CONTROL bit 0 written 0");
  apb_write(ADDR_CONTROL, 32'h1);
  apb_check(ADDR_HIT_COUNT, 32'h0, "HIT_COUNT after clear");
  apb_check(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT after clear");
  apb_check(ADDR_CONTROL, 32'h0, "CONTROL read after clear");

  // a clear during hits leaves fewer than were made
  for (int i = 0; i < 40; i++) begin
    issue(make_quad(0, FILTER_BILINEAR, 1.5 + real'(i % 5), 1.5 + real'(i % 6), 1.0, 1.0));
  end
  wait_cycles(20);
  apb_write(ADDR_CONTROL, 32'h1);
  wait_idle();
  read_counters(hits, misses);
  if (hits >= 40 || misses != 0) begin
    fail($sformatf("counters after a clear in mid traffic: %0d hits, %0d misses", hits, misses));
  end
  apb_check(12'h004, descriptor_high(desc), "descriptor 0 after traffic");
  apb_check(ADDR_ID, ID_VALUE, "ID at the end");
endtask

// STATUS read once for each core edge, counted from the read's setup edge, on which a lone
// hitting quad is taken. the core acts on each read at the same edge after its setup edge, so
// the offsets that read busy form one run as long as the quad is in flight.
task automatic busy_sweep(request_t request, output int run_length, output int residence);
  string pattern = "";
  int first = 0;
  int last = 0;
  int runs = 0;
  bit previous = 1'b0;

  run_length = 0;
  residence = 0;
  for (int offset = -30; offset <= 8; offset++) begin
    logic [31:0] status;
    bit error;
    bit completed;
    realtime setup_edge;
    int tag;

    wait_idle();
    wait_cycles(12);
    @(posedge apb_pclk);
    setup_edge = $realtime + 7.0 * APB_PERIOD_NS;
    tag = allocate_tag();
    request.tag = 8'(tag);
    fork
      begin
        repeat (6) @(posedge apb_pclk);
        apb.transfer(1'b0, ADDR_STATUS, '0, status, error, completed);
      end
      begin
        // pushed one edge ahead, since requests are driven at the falling edge
        forever begin
          @(posedge clk);
          if ($floor(($realtime + period_ns - setup_edge) / period_ns) >= real'(offset)) begin
            break;
          end
        end
        request_queue.push_back(pack_request(request));
      end
    join
    wait_idle();
    if (!completed || error) begin
      fail($sformatf("STATUS read: completed %b PSLVERR %b", completed, error));
    end
    if ($floor((accepted_time[tag] - setup_edge) / period_ns) != real'(offset)) begin
      fail($sformatf("quad taken at %t, not on edge %0d after the setup edge at %t", accepted_time[tag], offset,
                     setup_edge));
    end
    residence = max_int(residence, latency[tag]);
    if (status[0] && !previous) begin
      runs++;
      first = offset;
    end
    if (status[0]) begin
      last = offset;
      run_length++;
    end
    previous = status[0];
    pattern = {pattern, status[0] ? "1" : "0"};
  end
  $display("status: busy for offsets -30 to 8: %s, quad in flight %0d cycles", pattern, residence);
  if (runs != 1 || first == -30 || last == 8) begin
    fail($sformatf("STATUS busy over quad offsets -30 to 8 is not one run inside the sweep: %s", pattern));
  end
endtask

task automatic test_status();
  descriptor_t desc = make_descriptor(35'h0_0000_2400, 1'b0, 1'b0, 5, 5);
  request_t quad = make_quad(0, FILTER_BILINEAR, 9.5, 10.25, 1.0, 1.0);
  int run_length;
  int residence;

  set_traffic(100, 100, 100, 100, 2, 10, 0);
  write_descriptor(0, desc);
  issue(quad);
  wait_idle();

  // busy from the edge that takes a hitting quad to the edge that returns it
  busy_sweep(quad, run_length, residence);
  if (run_length < residence - 1 || run_length > residence + 2) begin
    fail($sformatf("STATUS busy for %0d quad offsets, but the quad is in flight for %0d cycles", run_length,
                   residence));
  end

  // a result held at the port keeps its quad in flight
  result_ready_pct = 0;
  issue(quad);
  while (sc_res_valid !== 1'b1) begin
    @(posedge clk);
  end
  wait_cycles(40);
  apb_check(ADDR_STATUS, 32'h1, "STATUS with a result waiting at the port");
  result_ready_pct = 100;
  wait_idle();
  wait_cycles(20);
  apb_check(ADDR_STATUS, 32'h0, "STATUS when idle");
endtask

// core reset in test mode, with scan_en low
task automatic test_mode_reset();
  descriptor_t desc = make_descriptor(35'h0_0000_2400, 1'b0, 1'b0, 5, 5);
  request_t quad = make_quad(0, FILTER_BILINEAR, 9.5, 10.25, 1.0, 1.0);
  logic [31:0] hits;
  logic [31:0] misses;
  int taken_edge;

  write_descriptor(0, desc);
  write_descriptor(3, desc);
  issue(make_quad(3, FILTER_BILINEAR, 20.5, 3.5, 1.0, 1.0));
  wait_idle();
  read_counters(hits, misses);
  if (misses == 0) begin
    fail("no miss counted before the test-mode reset");
  end
  @(negedge clk);
  test_mode = 1'b1;
  core_reset(4);
  apb_check(12'h004, 32'h0, "descriptor 0 high word after a test-mode core reset");
  apb_check(12'h018, 32'h0, "descriptor 3 low word after a test-mode core reset");
  apb_check(12'h01C, 32'h0, "descriptor 3 high word after a test-mode core reset");
  apb_check(ADDR_HIT_COUNT, 32'h0, "HIT_COUNT after a test-mode core reset");
  apb_check(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT after a test-mode core reset");

  // the logic leaves a test-mode reset as the pin rises, so the first edge takes a waiting request
  request_valid_pct = 0;
  issue(quad);
  @(posedge clk);
  #(period_ns * 0.3);
  rst_n = 1'b0;
  drop_in_flight();
  @(negedge clk);
  if (sc_req_ready !== 1'b0 || sc_res_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_fill_ready !== 1'b0) begin
    fail("ports not low in a test-mode core reset");
  end
  sc_req_data = request_queue.pop_front();
  sc_req_valid = 1'b1;
  repeat (4) @(posedge clk);
  #(period_ns * 0.6);
  rst_n = 1'b1;
  taken_edge = 0;
  while (!request_taken && taken_edge < 8) begin
    @(posedge clk);
    #(period_ns * 0.1);
    taken_edge++;
  end
  $display("resets: request taken on edge %0d after a test-mode reset", taken_edge);
  if (taken_edge != 1) begin
    fail($sformatf("request taken on edge %0d after the raw reset rose in test mode, not on the first", taken_edge));
  end
  request_valid_pct = 100;
  wait_idle();
  settle_core_reset();
  @(negedge clk);
  test_mode = 1'b0;
endtask

// APB reset alone in test mode, with scan_en low
task automatic test_mode_apb_reset();
  logic [11:0] unmapped = 12'h058;
  logic [31:0] data;
  bit error;
  bit completed;
  int usual_wait_states;

  @(negedge apb_pclk);
  test_mode = 1'b1;
  repeat (4) @(posedge apb_pclk);
  apb.transfer(1'b0, unmapped, '0, data, error, completed);
  usual_wait_states = apb.last_wait_cycles;
  if (!completed || !error) begin
    fail($sformatf("unmapped read in test mode: completed %b PSLVERR %b", completed, error));
  end

  // the APB side leaves a test-mode reset as the pin rises, so a transfer set up on the first edge is answered as usual
  @(posedge apb_pclk);
  #(1.0);
  apb_presetn = 1'b0;
  repeat (3) @(posedge apb_pclk);
  #(1.0);
  apb_presetn = 1'b1;
  fork
    apb.transfer(1'b0, unmapped, '0, data, error, completed);
    begin
      @(posedge apb_pclk);
      if (apb_psel !== 1'b1 || apb_penable !== 1'b0) begin
        fail("setup phase not on the first APB edge after a test-mode APB reset");
      end
    end
  join
  $display("resets: unmapped read set up on the first APB edge after a test-mode APB reset: completed %b PSLVERR %b, %0d wait states against %0d",
           completed, error, apb.last_wait_cycles, usual_wait_states);
  if (!completed || !error || apb.last_wait_cycles != usual_wait_states) begin
    fail($sformatf("unmapped read on the first APB edge after the raw reset rose in test mode: completed %b PSLVERR %b after %0d wait states, not %0d",
                   completed, error, apb.last_wait_cycles, usual_wait_states));
  end
  apb_check(ADDR_ID, ID_VALUE, "ID after a test-mode APB reset");
  @(negedge apb_pclk);
  test_mode = 1'b0;
endtask

// core reset while the first transfer after an APB reset waits to be raised
task automatic core_reset_after_apb_reset();
  logic [31:0] data;
  bit error;
  bit completed;

  for (int k = 0; k < 7; k++) begin
    @(posedge apb_pclk);
    #(1.0);
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #(1.0);
    apb_presetn = 1'b1;
    fork
      apb.transfer(1'b1, 12'h03C, 32'h0000_3301, data, error, completed);
      begin
        repeat (k) @(posedge apb_pclk);
        #(1.1);
        rst_n = 1'b0;
        drop_in_flight();
        repeat (8) @(posedge apb_pclk);
        #(1.1);
        rst_n = 1'b1;
      end
    join
    $display("resets: core reset %0d APB cycles after an APB reset: completed %b PSLVERR %b", k, completed, error);
    if (!completed) begin
      fail("write after an APB reset cut off by a core reset");
    end else if (k <= 2 && !error) begin
      fail($sformatf("write ended without PSLVERR though the core reset came %0d APB cycles after the APB reset", k));
    end
    settle_core_reset();
    apb_check(12'h03C, 32'h0, "descriptor 7 after a core reset");
  end
endtask

// counterexamples of the protocol models

logic [34:0] requested_tiles[$];

always @(posedge clk) begin
  if (rst_n === 1'b1 && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
    requested_tiles.push_back(l2_req_data[34:0]);
  end
end

// a bilinear window over the four tiles that meet at a tile corner
function automatic request_t corner_quad(int slot, int tile_x, int tile_y);
  return make_quad(slot, FILTER_BILINEAR, 8.0 * real'(tile_x) + 0.25, 8.0 * real'(tile_y) + 0.25, 1.0, 1.0);
endfunction

// the round-robin pointers are not visible at the ports. each group's pointer rests on its
// oldest tile, so the hit goes back six to nine corners in a stream of fresh ones. the hit
// reads a single tile, which leaves the miss a free victim in the other group of each pair
task automatic victim_after_hit();
  descriptor_t texture = make_descriptor(35'h0_0050_0000, 1'b0, 1'b0, 10, 10);
  logic [34:0] window_tiles[$];
  logic [34:0] hit_tiles[$];
  int repeated = 0;
  int hits = 0;
  int rounds = 48;

  set_traffic(100, 100, 100, 100, 2, 12, 0);
  write_descriptor(7, texture);

  // every tag valid and complete
  for (int i = 0; i < 12; i++) begin
    issue(corner_quad(7, 2 * i + 1, 41));
  end
  wait_idle();

  for (int i = 12; i < 12 + rounds; i++) begin
    int back = 6 + i % 4;
    int corner = i - back;
    request_t hit = make_quad(7, FILTER_BILINEAR, 8.0 * real'(2 * (corner % 60) + i % 2) + 2.5,
                              8.0 * real'(40 + 2 * (corner / 60) + (i / 2) % 2) + 2.5, 1.0, 1.0);
    request_t miss = corner_quad(7, 2 * (i % 60) + 1, 41 + 2 * (i / 60));
    bit again = 1'b0;

    // taken on consecutive edges, so the two windows are looked up in consecutive cycles
    requested_tiles.delete();
    issue(hit);
    issue(miss);
    wait_idle();

    // tiles of the first quad that it did not request were hits
    quad_tiles(texture, hit, window_tiles);
    hit_tiles.delete();
    foreach (window_tiles[k]) begin
      if (!(window_tiles[k] inside {requested_tiles})) begin
        hit_tiles.push_back(window_tiles[k]);
      end
    end
    hits += hit_tiles.size();

    requested_tiles.delete();
    issue(hit);
    wait_idle();
    foreach (requested_tiles[k]) begin
      if (requested_tiles[k] inside {hit_tiles}) begin
        again = 1'b1;
        fail($sformatf("victim_after_hit: tile %h requested again after a miss one window behind its hit",
                       requested_tiles[k]));
      end
    end
    repeated += again;
  end
  $display("victim_after_hit: %0d tiles hit, hit tiles requested again in %0d of %0d rounds", hits, repeated,
           rounds);
endtask

task automatic second_entry_reuse();
  descriptor_t pyramid = make_descriptor(35'h0_0060_0000, 1'b0, 1'b0, 6, 6);
  int delays[3] = '{6, 30, 90};

  set_traffic(100, 100, 100, 100, 2, 12, 0);
  write_descriptor(0, pyramid);
  for (int i = 0; i < 12; i++) begin
    request_t first = make_quad(0, FILTER_TRILINEAR, 8.0 * real'(1 + i % 6) + 2.5, 8.0 * real'(1 + i / 6) + 2.5,
                                1.0, 1.0, 0, 40 + 16 * i);
    request_t second = make_quad(0, FILTER_TRILINEAR, 3.5, 3.5, 1.0, 1.0, 0, 200 - 8 * i);

    // level 1 and the second quad resident, the first quad's level 0 tile cold
    l2.min_delay = 2;
    l2.max_delay = 12;
    warm_level(0, 1, 32, 4);
    issue(second);
    wait_idle();

    l2.min_delay = delays[i % 3];
    l2.max_delay = delays[i % 3] + 8;
    issue(first);
    issue(second);
    wait_idle();
  end
  l2.min_delay = 2;
  l2.max_delay = 12;
  $display("second_entry_reuse: 12 pairs returned");
endtask

// the depth of the texel register file is not visible at the ports, so the number of
// missed quads ahead of the trilinear quad is swept past it
task automatic flush_with_replay_in_flight();
  descriptor_t cold = make_descriptor(35'h0_0070_0000, 1'b0, 1'b0, 8, 8);
  int next = 0;

  set_traffic(100, 100, 100, 100, 2, 12, 0);
  write_descriptor(0, cold);
  for (int variant = 0; variant < 12; variant++) begin
    int missing = 1 + variant % 6;
    bit resident = variant >= 6;
    request_t trilinear = make_quad(0, FILTER_TRILINEAR, 16.0 * real'(variant) + 4.5, 164.5, 1.0, 1.0, 0,
                                    20 * variant + 10);

    if (resident) begin
      issue(trilinear);
      wait_idle();
    end
    l2.hold = 1'b1;
    for (int q = 0; q < missing; q++) begin
      issue(make_quad(0, FILTER_BILINEAR, 8.0 * real'(next % 32) + 2.5, 8.0 * real'(next / 32) + 2.5, 1.0, 1.0));
      next++;
    end
    wait_cycles(40);
    issue(trilinear);
    wait_cycles(40);
    l2.hold = 1'b0;
    wait_idle(3000);
  end
  $display("flush_with_replay_in_flight: 12 variants returned");
endtask

// the request rises on the setup edge. the reset falls within two core cycles of it, before
// the core can act, and retries of the second write start in each of three APB phases so
// that one of them is taken in the first APB cycle after the core-in-reset flag falls
task automatic apb_write_across_core_reset();
  real delays[4] = '{0.1, 0.5, 0.9, 1.3};
  real widths[2] = '{1.5, 3.5};

  for (int k = 0; k < 24; k++) begin
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit completed;
    int attempts = 0;
    int phase = k / 8;

    fork
      apb.transfer(1'b1, 12'h01C, 32'h0000_5A0B, data, error, completed);
      begin
        do begin
          @(posedge apb_pclk);
        end while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
        #(delays[k % 4]);
        rst_n = 1'b0;
        drop_in_flight();
        #(widths[(k / 4) % 2]);
        rst_n = 1'b1;
      end
    join
    if (!completed || !error) begin
      fail($sformatf("apb_write_across_core_reset: first write completed %b PSLVERR %b", completed, error));
    end

    repeat (phase) @(posedge apb_pclk);
    do begin
      value = 32'h0000_3400 | 32'(attempts);
      apb.transfer(1'b1, 12'h024, value, data, error, completed);
      attempts++;
    end while (completed && error && attempts < 8);
    if (!completed || error) begin
      fail("apb_write_across_core_reset: second write keeps failing");
    end
    apb_check(12'h018, 32'h0, "descriptor 3 low word after a write that a core reset cut off");
    apb_check(12'h01C, 32'h0, "descriptor 3 high word after a write that a core reset cut off");
    apb_check(12'h020, 32'h0, "descriptor 4 low word after the write that followed");
    apb_check(12'h024, value, "descriptor 4 high word after the write that followed");

    // a late second effect of that write would overwrite this one
    apb_write(12'h024, 32'h0000_9812);
    apb_check(12'h024, 32'h0000_9812, "descriptor 4 high word written again");
    shadow[4] = descriptor_from_registers(32'h0, 32'h0000_9812);
    $display("apb_write_across_core_reset: reset %.1f ns after the request for %.1f ns, second write OKAY on attempt %0d",
             delays[k % 4], widths[(k / 4) % 2], attempts);
  end
endtask
