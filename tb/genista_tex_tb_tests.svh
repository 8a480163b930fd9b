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
int          requested_ids[$];

always @(posedge clk) begin
  if (rst_n === 1'b1 && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
    requested_tiles.push_back(l2_req_data[34:0]);
    requested_ids.push_back(int'(l2_req_data[39:35]));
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

// ordering and reset hazards

function automatic int issue_tagged(request_t request);
  int tag = allocate_tag();
  request.tag = 8'(tag);
  request_queue.push_back(pack_request(request));
  return tag;
endfunction

function automatic void hazard_summary(int number, string what, string counts, int errors_before);
  $display("hazards: case %0d, %s: %s, errors %0d", number, what, counts, total_errors() - errors_before);
endfunction

// case 1, lane order

// the first quad's pass two waits for a tile that an earlier quad requested with a long fill
// delay, so its pass one replays alone and can reach the lanes between the two passes of the
// second quad
task automatic lane_order_trial(int trial, int delay, int hold, int gap, request_t second_quad,
                                output int second_tag, output bit second_hit);
  int column = 1 + trial % 60;
  int row = 1 + trial / 60;
  request_t first_quad = make_quad(0, FILTER_TRILINEAR, 16.0 * real'(column) + 4.5, 16.0 * real'(row) + 4.5,
                                   1.0, 1.0, 0, 180);
  request_t fill_quad = make_quad(0, FILTER_BILINEAR, 8.0 * real'(column) + 2.5, 8.0 * real'(row) + 2.5,
                                  1.0, 1.0, 1);
  logic [34:0] second_tiles[$];
  int requests;

  issue(second_quad);
  wait_idle();

  l2.min_delay = gap + delay + hold + 50;
  l2.max_delay = l2.min_delay;
  requests = l2.requests;
  issue(fill_quad);
  while (l2.requests == requests) begin
    @(posedge clk);
  end

  l2.min_delay = delay;
  l2.max_delay = delay;
  l2.hold = hold > 0;
  issue(first_quad);
  wait_idle_accepted();
  fork
    begin
      repeat (gap) @(posedge clk);
      requested_tiles.delete();
      second_tag = issue_tagged(second_quad);
    end
    begin
      if (hold > 0) begin
        repeat (hold) @(posedge clk);
        l2.hold = 1'b0;
      end
    end
  join
  wait_idle();
  l2.min_delay = 2;
  l2.max_delay = 12;

  quad_tiles(shadow[second_quad.slot], second_quad, second_tiles);
  second_hit = 1'b1;
  foreach (requested_tiles[i]) begin
    if (requested_tiles[i] inside {second_tiles}) begin
      second_hit = 1'b0;
    end
  end
endtask

// the lane order is not visible at the ports. a second quad whose pass two follows the first
// quad's pass one in the lanes waits for that pass and then loads its own pass-one results, so
// it comes back late although its tiles are resident. such returns are counted.
task automatic hazard_lane_order();
  descriptor_t wide = make_descriptor(35'h0_0100_0000, 1'b0, 1'b0, 10, 10);
  descriptor_t narrow = make_descriptor(35'h0_0000_9000, 1'b0, 1'b0, 4, 4);
  request_t second_quad = make_quad(1, FILTER_TRILINEAR, 5.3, 6.6, 1.0, 1.0, 0, 70);
  int delays[6] = '{2, 6, 11, 17, 2, 2};
  int holds[6] = '{0, 0, 0, 0, 24, 40};
  int alone;
  int trials = 0;
  int late = 0;
  int missed = 0;
  int errors_before = total_errors();

  set_traffic(100, 100, 100, 100, 2, 12, 0);
  write_descriptor(0, wide);
  write_descriptor(1, narrow);
  issue(second_quad);
  wait_idle();
  isolated_latency(second_quad, alone);

  for (int setting = 0; setting < 6; setting++) begin
    int shift = delays[setting] + holds[setting];
    for (int gap = shift + 10; gap <= shift + 34; gap++) begin
      int tag;
      bit hit;
      lane_order_trial(trials, delays[setting], holds[setting], gap, second_quad, tag, hit);
      trials++;
      if (!hit) begin
        missed++;
      end else if (latency[tag] >= alone + 4) begin
        late++;
        $display("hazards: second quad %02h hit and came back after %0d cycles, fill delay %0d, hold %0d, gap %0d",
                 tag, latency[tag], delays[setting], holds[setting], gap);
      end
    end
  end
  if (late == 0) begin
    fail("no hitting second quad came back late, so no pass two is known to have followed another quad's pass one");
  end
  hazard_summary(1, "trilinear pass two after another quad's pass one",
                 $sformatf("%0d trials, %0d second quads hit and came back 4 or more cycles later than the %0d cycles alone, %0d missed",
                           trials, late, alone, missed), errors_before);
endtask

// case 2, descriptor at acceptance

// cold quads on the slot, one at a time, until the request queue stays full behind them
task automatic fill_until_blocked(int slot, bit trilinear, ref int tags[$]);
  tags.delete();
  while (tags.size() < 24) begin
    int filter = trilinear && tags.size() % 2 == 1 ? FILTER_TRILINEAR : FILTER_BILINEAR;
    int k = tags.size();
    tags.push_back(issue_tagged(make_quad(slot, filter, 8.0 * real'(k % 8) + 2.5, 8.0 * real'(k / 8) + 2.5,
                                          1.0, 1.0, 0, 90)));
    wait_idle_accepted();
    wait_cycles(16);
    if (sc_req_ready !== 1'b1) begin
      break;
    end
  end
  if (sc_req_ready !== 1'b0) begin
    fail("the request queue never filled behind quads waiting for fills");
  end
endtask

function automatic int returned_after(int tags[$], longint from_cycle);
  int count = 0;
  foreach (tags[i]) begin
    if (accepted_cycle[tags[i]] + longint'(latency[tags[i]]) > from_cycle) begin
      count++;
    end
  end
  return count;
endfunction

// a quad on the slot taken between the setup edge of a high-word write and its end may return
// either descriptor, but must return one of them whole
int          either_slot = -1;
descriptor_t either_desc;
realtime     either_from;
realtime     either_until;
bit          either_taken[256];
int          either_tag;
request_t    either_request;

always @(negedge clk) begin
  if (either_slot >= 0 && sc_res_valid === 1'b1 && !$isunknown(sc_res_data)) begin
    either_tag = int'(sc_res_data[135:128]);
    either_request = unpack_request(accepted_request[either_tag]);
    if (in_flight[either_tag] && !either_taken[either_tag] && either_request.slot == either_slot &&
        accepted_time[either_tag] >= either_from && accepted_time[either_tag] <= either_until &&
        sc_res_data[127:0] !== expected[either_tag] &&
        sc_res_data[127:0] === sample_quad(l2.seed, either_desc, either_request)) begin
      expected[either_tag] = sc_res_data[127:0];
      either_taken[either_tag] = 1'b1;
    end
  end
end

task automatic hazard_descriptor_at_acceptance();
  descriptor_t queued_old = make_descriptor(35'h0_0018_0000, 1'b0, 1'b0, 6, 6);
  descriptor_t queued_new = make_descriptor(35'h1_0024_0400, 1'b1, 1'b0, 4, 5);
  descriptor_t flushed_old = make_descriptor(35'h0_0019_0000, 1'b0, 1'b1, 6, 5);
  descriptor_t flushed_new = make_descriptor(35'h2_0025_0800, 1'b1, 1'b1, 5, 6);
  descriptor_t split_old = make_descriptor(35'h0_001A_0000, 1'b0, 1'b0, 5, 5);
  descriptor_t split_new = make_descriptor(35'h3_0026_0000, 1'b1, 1'b0, 6, 4);
  descriptor_t ahead_desc = make_descriptor(35'h0_001B_0000, 1'b0, 1'b0, 4, 4);
  descriptor_t current;
  descriptor_t target;
  int slot = 2;
  int old_tags[$];
  int new_tags[$];
  longint rewritten;
  longint last_old = 0;
  int overlap = 0;
  int queued_after;
  int flushed_after;
  int before_write = 0;
  int window_old = 0;
  int window_new = 0;
  int after_write = 0;
  int part_errors;
  int errors_before = total_errors();

  set_traffic(100, 100, 100, 100, 2, 12, 0);

  // (a) quads wait in the request queue across the rewrite
  part_errors = total_errors();
  write_descriptor(slot, queued_old);
  l2.hold = 1'b1;
  fill_until_blocked(slot, 1'b0, old_tags);
  write_descriptor(slot, queued_new);
  rewritten = cycle;
  for (int i = 0; i < 4; i++) begin
    issue(make_quad(slot, FILTER_BILINEAR, 13.5 + 9.0 * real'(i), 3.5 + 7.0 * real'(i), 1.0, 1.0));
  end
  wait_cycles(30);
  l2.hold = 1'b0;
  wait_idle();
  queued_after = returned_after(old_tags, rewritten);
  $display("hazards: case 2a: %0d quads taken before the rewrite with the request queue full behind them, %0d returned after it, errors %0d",
           old_tags.size(), queued_after, total_errors() - part_errors);
  if (queued_after != old_tags.size()) begin
    fail("quads taken before the rewrite returned before it, so they did not wait across it");
  end

  // (b) replays flush accepted passes while a stream on the slot goes on after the rewrite
  part_errors = total_errors();
  write_descriptor(slot, flushed_old);
  l2.hold = 1'b1;
  fill_until_blocked(slot, 1'b1, old_tags);
  write_descriptor(slot, flushed_new);
  rewritten = cycle;
  new_tags.delete();
  for (int burst = 0; burst < 6; burst++) begin
    for (int i = 0; i < 5; i++) begin
      int k = 5 * burst + i;
      new_tags.push_back(issue_tagged(make_quad(slot, i % 2 == 1 ? FILTER_TRILINEAR : FILTER_BILINEAR,
                                                8.0 * real'(k % 4) + 1.5, 8.0 * real'((k / 4) % 8) + 2.5,
                                                1.0, 1.0, 0, 30 + 7 * k)));
    end
    l2.hold = 1'b0;
    wait_cycles(20 + 8 * burst);
    l2.hold = 1'b1;
    wait_cycles(40);
  end
  l2.hold = 1'b0;
  wait_idle();
  foreach (old_tags[i]) begin
    if (accepted_cycle[old_tags[i]] + longint'(latency[old_tags[i]]) > last_old) begin
      last_old = accepted_cycle[old_tags[i]] + longint'(latency[old_tags[i]]);
    end
  end
  foreach (new_tags[i]) begin
    if (accepted_cycle[new_tags[i]] < last_old) begin
      overlap++;
    end
  end
  flushed_after = returned_after(old_tags, rewritten);
  $display("hazards: case 2b: %0d quads taken before the rewrite, %0d returned after it, %0d of %0d later quads taken while they were in flight, errors %0d",
           old_tags.size(), flushed_after, overlap, new_tags.size(), total_errors() - part_errors);
  if (flushed_after == 0 || overlap == 0) begin
    fail("no quad taken after the rewrite met one taken before it in the pipeline");
  end

  // (c) the high-word write lands between the two passes of a trilinear quad. the quad is
  // taken on edges swept across the write, behind zero to two quads on another slot.
  part_errors = total_errors();
  foreach (either_taken[t]) begin
    either_taken[t] = 1'b0;
  end
  write_descriptor(5, ahead_desc);
  write_descriptor(slot, split_old);
  current = split_old;
  target = split_new;
  for (int ahead = 0; ahead < 3; ahead++) begin
    for (int offset = -4; offset <= 10; offset++) begin
      realtime setup_edge;
      int tag = 0;

      apb_write(12'(8 * slot), target.base[31:0]);
      staged_low[slot] = target.base[31:0];
      @(posedge apb_pclk);
      setup_edge = $realtime + 2.0 * APB_PERIOD_NS;
      either_desc = target;
      either_from = setup_edge;
      either_until = setup_edge + 1.0e6;
      either_slot = slot;
      fork
        begin
          @(posedge apb_pclk);
          apb_write(12'(8 * slot + 4), descriptor_high(target));
          shadow[slot] = target;
          either_until = $realtime;
        end
        begin
          // pushed one edge ahead, since requests are driven at the falling edge
          forever begin
            @(posedge clk);
            if ($floor(($realtime + period_ns - setup_edge) / period_ns) >= real'(offset - ahead)) begin
              break;
            end
          end
          for (int a = 0; a < ahead; a++) begin
            issue(make_quad(5, FILTER_BILINEAR, 4.5 + real'(a), 5.5, 1.0, 1.0));
          end
          tag = issue_tagged(make_quad(slot, FILTER_TRILINEAR, 9.3 + real'(ahead), 6.6, 1.0, 1.0, 0, 150));
        end
      join
      wait_idle();
      if (accepted_time[tag] < setup_edge) begin
        before_write++;
      end else if (accepted_time[tag] > either_until) begin
        after_write++;
      end else if (either_taken[tag]) begin
        window_new++;
      end else begin
        window_old++;
      end
      either_taken[tag] = 1'b0;
      current = target;
      target = current.base == split_old.base ? split_new : split_old;
    end
  end
  either_slot = -1;
  apb_check(12'(8 * slot), current.base[31:0], "low word after the sweep");
  apb_check(12'(8 * slot + 4), descriptor_high(current), "high word after the sweep");
  $display("hazards: case 2c: trilinear quads taken %0d before the write, %0d after it, %0d during it with the old descriptor and %0d with the new, errors %0d",
           before_write, after_write, window_old, window_new, total_errors() - part_errors);
  if (window_old == 0 || window_new == 0) begin
    fail("the quads taken during the write did not return both descriptors, so the sweep missed the write");
  end

  hazard_summary(2, "descriptor as at acceptance",
                 $sformatf("%0d quads from a full request queue and %0d more under a stream returned across the rewrite, %0d and %0d trilinear quads taken during the write returned the old and the new descriptor",
                           queued_after, flushed_after, window_old, window_new), errors_before);
endtask

// case 3, APB write around a core reset

int reset_write_errors = 0;
int reset_write_kept = 0;
int reset_write_cleared = 0;
int reset_request_up = 0;

// a reset edge on a clk edge would race the port monitor, so one within 20 ps of an edge is moved 40 ps on
task automatic off_clock_edge();
  realtime since = $realtime - clk_edge;
  if (since < 0.02 || since > clk_half - 0.02) begin
    #(0.04);
  end
endtask

// the setup edge of the write is one APB period after the start, and the reset falls offset ns after the start
task automatic write_across_reset(int slot, logic [31:0] value, real offset, real width, string what);
  logic [11:0] address = 12'(8 * slot + 4);
  logic [31:0] rdata;
  logic [31:0] high;
  logic [31:0] low;
  bit error;
  bit completed;
  realtime setup_edge;
  realtime ready_edge;
  realtime fall;

  @(posedge apb_pclk);
  setup_edge = $realtime + APB_PERIOD_NS;
  fork
    begin
      apb.transfer(1'b1, address, value, rdata, error, completed);
      ready_edge = $realtime - APB_PERIOD_NS / 2.0;
    end
    begin
      #(offset);
      off_clock_edge();
      rst_n = 1'b0;
      fall = $realtime;
      drop_in_flight();
      #(width);
      off_clock_edge();
      rst_n = 1'b1;
    end
  join
  settle_core_reset();
  apb_read(address, high);
  apb_read(address - 12'd4, low);
  if (fall >= setup_edge && fall < ready_edge) begin
    reset_request_up++;
  end

  if (!completed) begin
    fail($sformatf("%s: write cut off by a core reset %.3f ns after the start", what, offset));
  end else if (error) begin
    reset_write_errors++;
    if (high !== 32'h0 || low !== 32'h0) begin
      fail($sformatf("%s: write ended with PSLVERR but took effect (reset %.3f ns after the start for %.3f ns, reads %h %h)",
                     what, offset, width, high, low));
    end
  end else if (high === value && low === 32'h0) begin
    reset_write_kept++;
    if (fall >= ready_edge) begin
      fail($sformatf("%s: write survived a core reset at %t that fell after the write ended at %t", what, fall,
                     ready_edge));
    end
  end else if (high === 32'h0 && low === 32'h0) begin
    reset_write_cleared++;
    if (fall < setup_edge) begin
      fail($sformatf("%s: write ended without PSLVERR after a core reset at %t, before its setup edge, but reads 0",
                     what, fall));
    end
  end else begin
    fail($sformatf("%s: descriptor reads %h %h after a write of %h without PSLVERR", what, high, low, value));
  end
endtask

task automatic hazard_write_across_reset();
  logic [31:0] values[2] = '{32'h0000_6A0D, 32'h0000_3716};
  int slot = 3;
  int count = 0;
  int short_errors;
  int short_okay;
  int errors_before = total_errors();

  // resets of one to four clk periods, falling from one APB period before the setup edge to 2.5 after it
  reset_write_errors = 0;
  reset_write_kept = 0;
  reset_write_cleared = 0;
  for (int periods = 1; periods <= 4; periods++) begin
    for (int step = 0; real'(step) * period_ns / 3.0 <= 3.5 * APB_PERIOD_NS; step++) begin
      write_across_reset(slot, values[count % 2], real'(step) * period_ns / 3.0, real'(periods) * period_ns,
                         "short reset");
      count++;
    end
  end
  short_errors = reset_write_errors;
  short_okay = reset_write_kept + reset_write_cleared;
  $display("hazards: case 3 short resets: %0d writes, %0d with PSLVERR, %0d without (%0d kept, %0d cleared by the reset)",
           count, reset_write_errors, short_okay, reset_write_kept, reset_write_cleared);
  if (reset_write_errors == 0 || short_okay == 0) begin
    fail("the short reset sweep did not give writes both with and without PSLVERR");
  end

  // resets of 40 clk periods that fall from the setup edge on
  reset_write_errors = 0;
  reset_write_kept = 0;
  reset_write_cleared = 0;
  reset_request_up = 0;
  for (int step = 0; real'(step) * period_ns / 2.0 <= 2.5 * APB_PERIOD_NS; step++) begin
    write_across_reset(slot, values[count % 2], APB_PERIOD_NS + real'(step) * period_ns / 2.0, 40.0 * period_ns,
                       "long reset");
    count++;
  end
  $display("hazards: case 3 long resets: %0d writes, %0d with the reset between the setup edge and PREADY, %0d with PSLVERR, %0d without (%0d kept, %0d cleared by the reset)",
           count - short_errors - short_okay, reset_request_up, reset_write_errors,
           reset_write_kept + reset_write_cleared, reset_write_kept, reset_write_cleared);
  if (reset_request_up == 0) begin
    fail("no long core reset fell between the setup edge and PREADY of the write");
  end

  hazard_summary(3, "APB write around a core reset",
                 $sformatf("%0d writes, %0d with PSLVERR and %0d without over the short resets, %0d and %0d over the long",
                           count, short_errors, short_okay, reset_write_errors, reset_write_kept + reset_write_cleared),
                 errors_before);
endtask

// case 4, what a reset of one domain clears

task automatic hazard_reset_clears();
  descriptor_t textures[8];
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] hits_after;
  logic [31:0] misses_after;
  logic [31:0] high = 32'h0000_450E;
  int staged_slot = 5;
  int errors_before = total_errors();

  set_traffic(100, 100, 100, 100, 2, 12, 0);
  for (int s = 0; s < 8; s++) begin
    textures[s] = make_descriptor({3'(s), 32'h0040_0000 + 32'(s) * 32'h0001_0100}, 1'(s % 2), 1'(s / 4),
                                  3 + s % 4, 4 + s % 3);
    write_descriptor(s, textures[s]);
  end
  apb_write(12'(8 * staged_slot), 32'hBEEF_0000);
  staged_low[staged_slot] = 32'hBEEF_0000;
  for (int s = 0; s < 8; s++) begin
    issue(make_quad(s, FILTER_BILINEAR, 2.5 + real'(s), 3.5, 1.0, 1.0));
    issue(make_quad(s, FILTER_TRILINEAR, 2.5 + real'(s), 3.5, 1.0, 1.0, 0, 100));
  end
  wait_idle();
  read_counters(hits, misses);
  if (hits == 0 || misses == 0) begin
    fail($sformatf("traffic before the core reset counted %0d hits and %0d misses", hits, misses));
  end

  core_reset(6);
  for (int s = 0; s < 8; s++) begin
    staged_low[s] = '0;
    apb_check(12'(8 * s), 32'h0, "descriptor low word after a core reset");
    apb_check(12'(8 * s + 4), 32'h0, "descriptor high word after a core reset");
  end
  apb_check(ADDR_HIT_COUNT, 32'h0, "HIT_COUNT after a core reset");
  apb_check(ADDR_MISS_COUNT, 32'h0, "MISS_COUNT after a core reset");

  // the low word staged before the reset is gone
  apb_write(12'(8 * staged_slot + 4), high);
  shadow[staged_slot] = descriptor_from_registers(32'h0, high);
  apb_check(12'(8 * staged_slot), 32'h0, "low word committed by a high word alone after a core reset");
  apb_check(12'(8 * staged_slot + 4), high, "high word written alone after a core reset");
  issue(make_quad(staged_slot, FILTER_BILINEAR, 3.5, 2.5, 1.0, 1.0));
  issue(make_quad(staged_slot, FILTER_TRILINEAR, 5.25, 1.75, 1.0, 1.0, 0, 60));
  wait_idle();

  // APB reset alone, with traffic across it and again while idle
  for (int s = 0; s < 8; s++) begin
    write_descriptor(s, textures[s]);
  end
  for (int s = 0; s < 8; s++) begin
    issue(make_quad(s, FILTER_TRILINEAR, 1.5 + real'(2 * s), 4.5, 1.0, 1.0, 0, 20 * s));
  end
  for (int round = 0; round < 2; round++) begin
    if (round == 1) begin
      wait_idle();
      read_counters(hits, misses);
    end
    @(posedge apb_pclk);
    #(1.0);
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #(1.0);
    apb_presetn = 1'b1;
  end
  for (int s = 0; s < 8; s++) begin
    apb_check(12'(8 * s), textures[s].base[31:0], "descriptor low word across an APB reset");
    apb_check(12'(8 * s + 4), descriptor_high(textures[s]), "descriptor high word across an APB reset");
  end
  read_counters(hits_after, misses_after);
  if (hits_after !== hits || misses_after !== misses || hits == 0 || misses == 0) begin
    fail($sformatf("counters across an APB reset: %0d hits and %0d misses before, %0d and %0d after", hits, misses,
                   hits_after, misses_after));
  end
  for (int s = 0; s < 8; s++) begin
    issue(make_quad(s, FILTER_BILINEAR, 6.5, 2.5 + real'(s), 1.0, 1.0));
  end
  wait_idle();

  hazard_summary(4, "core reset clears, APB reset keeps",
                 $sformatf("8 descriptors, staged low word on slot %0d, %0d hits and %0d misses kept by the APB reset",
                           staged_slot, hits, misses), errors_before);
endtask

task automatic test_hazards();
  hazard_lane_order();
  hazard_descriptor_at_acceptance();
  hazard_write_across_reset();
  hazard_reset_clears();
endtask

// trilinear quads whose register-file entries change hands

localparam int STOP_CYCLES = 2000;

logic [31:0] reuse_stream = 32'h1;
logic [31:0] hold_stream = 32'h1;
bit          reuse_holds = 1'b0;
bit          reuse_stopped = 1'b0;

function automatic int reuse_draw(int high, int low = 0);
  return draw_next(reuse_stream, high, low);
endfunction

// result port holds of 8 to 80 cycles, about one every 200 cycles, until reuse_holds falls.
// it runs as a thread of the test and not as an always block, which would move the seeds of the
// bench's own processes.
task automatic hold_result_port();
  int left = 0;
  forever begin
    @(posedge clk);
    if (!reuse_holds) begin
      break;
    end
    if (left == 0 && draw_next(hold_stream, 199) == 0) begin
      left = draw_next(hold_stream, 80, 8);
    end
    result_ready_pct = left > 0 ? 0 : 100;
    if (left > 0) begin
      left--;
    end
  end
endtask

// slot 2 is one texel wide and two high, so that its level 1 is a single texel
task automatic reuse_restart();
  core_reset(8, 1'b1);
  write_descriptor(2, make_descriptor(35'h0_0030_1C40, 1'b0, 1'b1, 0, 1));
  write_descriptor(3, make_descriptor(35'h0_0004_0100, 1'b0, 1'b0, 5, 5));
  write_descriptor(7, make_descriptor(35'h0_00C2_0000, 1'b0, 1'b0, 10, 10));
  reuse_stopped = 1'b0;
  @(posedge clk);
endtask

// until fewer than depth requests are queued, or with depth 0 until every quad has returned.
// quads that wait while no tile request is outstanding have stopped the unit.
task automatic reuse_wait(int depth, string part);
  while (!reuse_stopped && (depth > 0 ? request_queue.size() >= depth :
                            request_queue.size() > 0 || sc_req_valid || in_flight_count > 0)) begin
    @(posedge clk);
    if (in_flight_count > 0 && cycle - last_progress >= longint'(STOP_CYCLES) && l2.outstanding == '0 &&
        l2.pending_beats() == 0) begin
      fail($sformatf("%s: stopped, %0d quads in flight and no result for %0d cycles with no tile request outstanding (sc_req_ready %b, sc_res_ready %b, l2_req_valid %b)",
                     part, in_flight_count, STOP_CYCLES, sc_req_ready, sc_res_ready, l2_req_valid));
      list_in_flight();
      reuse_stopped = 1'b1;
    end
  end
endtask

function automatic request_t reuse_quad();
  request_t request;
  int choice = reuse_draw(9);
  int size;
  int u0;
  int v0;
  int du;
  int dv;

  request.slot = choice < 6 ? 3 : choice < 8 ? 7 : 2;
  choice = reuse_draw(99);
  request.filter = choice < 70 ? FILTER_TRILINEAR : choice < 85 ? FILTER_BILINEAR : choice < 92 ? 3 : FILTER_POINT;
  request.lod_frac = reuse_draw(255);
  request.tag = '0;
  case (request.slot)
    3: begin
      request.level = reuse_draw(2);
      size = 32 >> request.level;
      u0 = reuse_draw(256 * size - 1);
      v0 = reuse_draw(256 * size - 1);
      du = reuse_draw(256, 64);
      dv = reuse_draw(256, 64);
    end
    7: begin
      request.level = 0;
    end
    default: begin
      request.level = 0;
      u0 = reuse_draw(20'h2FF);
      v0 = reuse_draw(20'h6FF);
      du = reuse_draw(128);
      dv = reuse_draw(128);
    end
  endcase
  for (int p = 0; p < 4; p++) begin
    if (request.slot == 7) begin
      request.u[p] = 20'(reuse_draw(20'h3_FFFF));
      request.v[p] = 20'(reuse_draw(20'h3_FFFF));
    end else begin
      request.u[p] = 20'(u0 + ((p & 1) != 0 ? du : 0));
      request.v[p] = 20'(v0 + ((p & 2) != 0 ? dv : 0));
    end
  end
  return request;
endfunction

// mostly trilinear quads on a small texture at levels 0 to 2, beside quads spread over a large
// one that keep the cache turning over, in bursts. the L2 takes a tile request about one cycle
// in three and returns its beats 30 to 50 cycles later.
task automatic reuse_traffic(logic [31:0] seed, int quads, bit holds);
  int errors_before = total_errors();
  int results_before;
  int requests_before;
  longint start;
  string holds_text = "off";

  if (holds) begin
    holds_text = "on";
  end
  reuse_restart();
  reuse_stream = seed;
  hold_stream = seed ^ 32'h6A09_E667;
  l2.stream = seed ^ 32'hBB67_AE85;
  set_traffic(100, 100, 33, 100, 30, 50, 0);
  reuse_holds = holds;
  if (holds) begin
    fork
      hold_result_port();
    join_none
  end
  results_before = result_count;
  requests_before = l2.requests;
  start = cycle;

  for (int i = 0; i < quads && !reuse_stopped; i++) begin
    reuse_wait(2, "traffic");
    issue(reuse_quad());
    if (reuse_draw(5) == 0) begin
      wait_cycles(reuse_draw(250, 20));
    end else begin
      wait_cycles(reuse_draw(3));
    end
  end
  reuse_wait(0, "traffic");

  reuse_holds = 1'b0;
  result_ready_pct = 100;
  l2.stream = '0;
  if (reuse_stopped) begin
    core_reset(8, 1'b1);
  end
  $display("trilinear_reuse: traffic from seed %08h, result port holds %s, %0d quads returned in %0d cycles, %0d tile requests, errors %0d",
           seed, holds_text, result_count - results_before, cycle - start, l2.requests - requests_before,
           total_errors() - errors_before);
endtask

// a point quad brings in a level-0 tile of slot 7. with the result port held, a dozen quads on
// that tile follow, each trilinear one waiting for the same cold level-1 tile, and three more
// trilinear quads come after the port is released. negative offsets count from the release.
task automatic reuse_held_trial(int trial, int delay, int resume);
  int offsets[15] = '{0, 1, 2, 5, 7, 10, 13, 14, 16, 19, 22, 27, -9, -12, -14};
  int filters[15] = '{2, 1, 2, 3, 1, 2, 2, 3, 3, 2, 2, 1, 2, 2, 2};
  real u = 16.0 * real'(trial % 60 + 2) + 2.3;
  real v = 16.0 * real'(trial / 60 + 2) + 2.6;
  int now = 0;
  int draws[5];

  issue(make_quad(7, FILTER_POINT, u, v, 0.5, 0.5));
  reuse_wait(0, "held port");
  wait_cycles(20);

  l2.min_delay = delay;
  l2.max_delay = delay;
  result_ready_pct = 0;
  for (int i = 0; i < 15; i++) begin
    int at = offsets[i] >= 0 ? offsets[i] : resume - offsets[i];
    while (now < at) begin
      @(posedge clk);
      now++;
      if (now == resume) begin
        result_ready_pct = 100;
      end
    end
    for (int k = 0; k < 5; k++) begin
      draws[k] = reuse_draw(k < 4 ? 40 : 255);
    end
    issue(make_quad(7, filters[i], u + real'(draws[0]) / 100.0, v + real'(draws[1]) / 100.0,
                    0.4 + real'(draws[2]) / 100.0, 0.4 + real'(draws[3]) / 100.0, 0, draws[4]));
  end
  reuse_wait(0, "held port");
endtask

task automatic reuse_held();
  int errors_before = total_errors();
  int trials = 0;

  reuse_restart();
  reuse_stream = 32'h2545_F491;
  l2.stream = 32'h9E37_79B9;
  set_traffic(100, 100, 100, 100, 30, 30, 0);
  for (int delay = 10; delay <= 40 && !reuse_stopped; delay += 6) begin
    for (int resume = 50; resume <= 100 && !reuse_stopped; resume += 10) begin
      reuse_held_trial(trials, delay, resume);
      trials++;
    end
  end

  result_ready_pct = 100;
  l2.stream = '0;
  if (reuse_stopped) begin
    core_reset(8, 1'b1);
  end
  $display("trilinear_reuse: %0d trials of a dozen quads on one tile with the result port held, fills after 10 to 40 cycles, port released after 50 to 100, errors %0d",
           trials, total_errors() - errors_before);
endtask

// each seed gives a run that repeats in every simulator
task automatic test_trilinear_reuse();
  reuse_traffic(32'h78DD_E6E5, 400, 1'b0);
  reuse_traffic(32'hFE37_79BA, 400, 1'b1);
  reuse_held();
endtask

// 32 distinct tiles fit the cache

// one quad for tile (x, y) of a block of 8 x 4 tiles: inside the tile, across its right edge,
// or over its lower right corner, as far as the block reaches
function automatic request_t capacity_quad(int slot, int shape, int x, int y, int columns, int rows);
  if (shape == 2 && x < columns - 1 && y < rows - 1) begin
    return make_quad(slot, FILTER_BILINEAR, 8.0 * real'(x) + 7.75, 8.0 * real'(y) + 7.75, 0.5, 0.5);
  end
  if (shape >= 1 && x < columns - 1) begin
    return make_quad(slot, FILTER_BILINEAR, 8.0 * real'(x) + 7.75, 8.0 * real'(y) + 2.5, 0.5, 0.5);
  end
  return make_quad(slot, FILTER_POINT, 8.0 * real'(x) + 2.5, 8.0 * real'(y) + 2.5, 1.0, 1.0);
endfunction

function automatic string id_list(int from);
  string text = "";
  for (int i = from; i < requested_ids.size(); i++) begin
    text = {text, $sformatf(" %0d", requested_ids[i])};
  end
  return text;
endfunction

// quads one at a time, each after the one before has returned, over tiles x 0 to 7 and
// y 44 to 47 of level 0, then the same quads again. the first round requests each tile once
// and the second requests none.
task automatic capacity_rounds(bit mixed, string what);
  descriptor_t desc = make_descriptor(35'h0_0050_0000, 1'b0, 1'b0, 10, 10);
  request_t quads[$];
  logic [34:0] tiles[$];
  logic [34:0] quad_tile_list[$];
  int requests[2];

  survivor_restart(5, desc);
  set_traffic(100, 100, 100, 100, 2, 12, 0);
  for (int y = 44; y < 48; y++) begin
    for (int x = 0; x < 8; x++) begin
      quads.push_back(capacity_quad(5, mixed ? (x + y) % 3 : 0, x, y - 44, 8, 4));
      quad_tiles(desc, quads[$], quad_tile_list);
      foreach (quad_tile_list[k]) begin
        if (!(quad_tile_list[k] inside {tiles})) begin
          tiles.push_back(quad_tile_list[k]);
        end
      end
    end
  end
  if (tiles.size() != 32) begin
    fail($sformatf("%s: the quads read %0d distinct tiles, not 32", what, tiles.size()));
  end

  requested_ids.delete();
  for (int round = 0; round < 2; round++) begin
    int first = requested_ids.size();
    foreach (quads[q]) begin
      issue(quads[q]);
      wait_idle();
    end
    requests[round] = requested_ids.size() - first;
    $display("cache_capacity: %s, round %0d, %0d tile requests, fill IDs%s", what, round + 1, requests[round],
             id_list(first));
  end

  if (requests[0] != 32) begin
    fail($sformatf("%s: first round made %0d tile requests for 32 distinct tiles", what, requests[0]));
  end
  if (requests[1] != 0) begin
    fail($sformatf("%s: second round requested %0d of the 32 tiles again", what, requests[1]));
  end
endtask

task automatic test_cache_capacity();
  capacity_rounds(1'b0, "point quads inside one tile each");
  capacity_rounds(1'b1, "quads over one, two or four tiles");
endtask

// every tag replaced in turn once the cache is full

function automatic descriptor_t replacement_texture();
  return make_descriptor(35'h0_0045_31EC, 1'b0, 1'b0, 10, 10);
endfunction

// point quads inside tiles x 0 to 7 of four rows from the given one
function automatic void block_quads(int first_row, ref request_t quads[$]);
  quads.delete();
  for (int y = first_row; y < first_row + 4; y++) begin
    for (int x = 0; x < 8; x++) begin
      quads.push_back(capacity_quad(0, 0, x, y, 1, 1));
    end
  end
endfunction

function automatic void add_tiles(request_t quads[$], ref logic [34:0] tiles[$]);
  logic [34:0] quad_tile_list[$];
  foreach (quads[q]) begin
    quad_tiles(replacement_texture(), quads[q], quad_tile_list);
    foreach (quad_tile_list[k]) begin
      if (!(quad_tile_list[k] inside {tiles})) begin
        tiles.push_back(quad_tile_list[k]);
      end
    end
  end
endfunction

task automatic replacement_pass(request_t quads[$], bit spaced, string what, output int requests);
  int first = requested_ids.size();
  foreach (quads[q]) begin
    issue(quads[q]);
    if (spaced) begin
      wait_idle();
    end
  end
  wait_idle();
  requests = requested_ids.size() - first;
  $display("cache_replacement: %s, %0d tile requests, fill IDs%s", what, requests, id_list(first));
endtask

// a clean cache whose 32 tags all hold tiles of rows 36 to 39
task automatic replacement_fill(string what, ref logic [34:0] old_tiles[$]);
  request_t quads[$];
  int requests;

  survivor_restart(0, replacement_texture());
  set_traffic(100, 100, 100, 100, 30, 50, 0);
  block_quads(36, quads);
  old_tiles.delete();
  add_tiles(quads, old_tiles);
  replacement_pass(quads, 1'b0, {what, ", old tiles"}, requests);
  if (requests != 32) begin
    fail($sformatf("%s: %0d tile requests for the 32 old tiles", what, requests));
  end
endtask

// new tiles of rows 80 to 83, their quads one at a time or back to back, then passes over them again
task automatic replacement_spacing(bit spaced, int passes, string what);
  request_t quads[$];
  logic [34:0] old_tiles[$];
  logic [34:0] new_tiles[$];
  int requests;
  int again = 0;

  replacement_fill(what, old_tiles);
  block_quads(80, quads);
  add_tiles(quads, new_tiles);
  foreach (new_tiles[k]) begin
    if (new_tiles[k] inside {old_tiles}) begin
      fail($sformatf("%s: tile %h is both old and new", what, new_tiles[k]));
    end
  end

  replacement_pass(quads, spaced, {what, ", new tiles"}, requests);
  if (requests != 32) begin
    fail($sformatf("%s: %0d tile requests for the 32 new tiles", what, requests));
  end

  for (int pass = 0; pass < passes; pass++) begin
    replacement_pass(quads, 1'b1, $sformatf("%s, new tiles again %0d", what, pass + 1), requests);
    again += requests;
  end
  if (again != 0) begin
    fail($sformatf("%s: %0d of the 32 new tiles requested again", what, again));
  end
endtask

// a point quad with two pixels in the resident tile and two in the new one, each next to the
// edge or corner that the tiles share, so the window reads both tiles and nothing else
function automatic request_t pair_quad(int resident_x, int resident_y, int new_x, int new_y);
  request_t request = make_quad(0, FILTER_POINT, 0.0, 0.0, 0.0, 0.0);
  int resident_column = new_x > resident_x ? 7 : new_x < resident_x ? 0 : 3;
  int resident_row = new_y > resident_y ? 7 : new_y < resident_y ? 0 : 3;
  int new_column = new_x > resident_x ? 0 : new_x < resident_x ? 7 : 3;
  int new_row = new_y > resident_y ? 0 : new_y < resident_y ? 7 : 3;

  for (int p = 0; p < 4; p++) begin
    int x = p < 2 ? 8 * resident_x + resident_column : 8 * new_x + new_column;
    int y = p < 2 ? 8 * resident_y + resident_row : 8 * new_y + new_row;
    request.u[p] = to_fixed(real'(x) + 0.5);
    request.v[p] = to_fixed(real'(y) + 0.5);
  end
  return request;
endfunction

// a chain of 32 new tiles, each brought in by a quad that also reads the tile before it. the
// moves give the new tile's place in the window in turn: left or up is quadrant 0, right 1,
// down 2 and down-right 3. a last pass reads each new tile alone.
task automatic replacement_quadrants(int moves[$][2], int start_x, int start_y, string what);
  request_t quads[$];
  request_t checks[$];
  logic [34:0] old_tiles[$];
  logic [34:0] new_tiles[$];
  logic [34:0] quad_tile_list[$];
  int x = start_x;
  int y = start_y;
  int requests;

  replacement_fill(what, old_tiles);

  quads.push_back(capacity_quad(0, 0, x, y, 1, 1));
  checks.push_back(quads[$]);
  for (int k = 1; k < 32; k++) begin
    int next_x = x + moves[(k - 1) % moves.size()][0];
    int next_y = y + moves[(k - 1) % moves.size()][1];
    quads.push_back(pair_quad(x, y, next_x, next_y));
    checks.push_back(capacity_quad(0, 0, next_x, next_y, 1, 1));
    x = next_x;
    y = next_y;
  end

  // the chain itself
  add_tiles(checks, new_tiles);
  if (new_tiles.size() != 32) begin
    fail($sformatf("%s: the chain has %0d distinct tiles, not 32", what, new_tiles.size()));
  end
  foreach (quads[q]) begin
    quad_tiles(replacement_texture(), quads[q], quad_tile_list);
    if (quad_tile_list.size() != (q == 0 ? 1 : 2)) begin
      fail($sformatf("%s: quad %0d reads %0d tiles", what, q, quad_tile_list.size()));
    end
    foreach (quad_tile_list[k]) begin
      if (quad_tile_list[k] inside {old_tiles} || !(quad_tile_list[k] inside {new_tiles})) begin
        fail($sformatf("%s: quad %0d reads tile %h outside the chain", what, q, quad_tile_list[k]));
      end
    end
  end

  replacement_pass(quads, 1'b1, {what, ", new tiles"}, requests);
  if (requests != 32) begin
    fail($sformatf("%s: %0d tile requests for the 32 new tiles", what, requests));
  end
  replacement_pass(checks, 1'b1, {what, ", new tiles again"}, requests);
  if (requests != 0) begin
    fail($sformatf("%s: %0d of the 32 new tiles requested again", what, requests));
  end
endtask

task automatic test_cache_replacement();
  replacement_spacing(1'b1, 1, "new quads one at a time");
  replacement_spacing(1'b0, 2, "new quads back to back");
  replacement_quadrants('{'{1, 0}, '{0, 1}, '{1, 1}, '{0, -1}}, 20, 50, "misses in quadrants 1, 2, 3 and 0");
  replacement_quadrants('{'{1, 1}, '{0, 1}, '{1, 0}, '{0, -1}}, 60, 50, "misses in quadrants 3, 2, 1 and 0");
  replacement_quadrants('{'{1, 0}, '{0, -1}}, 40, 100, "misses in quadrants 1 and 0");
  replacement_quadrants('{'{0, 1}, '{-1, 0}}, 80, 50, "misses in quadrants 2 and 0");
  replacement_quadrants('{'{1, 1}, '{-1, 0}}, 100, 50, "misses in quadrants 3 and 0");
endtask
