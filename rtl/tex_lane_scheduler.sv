module tex_lane_scheduler
  import tex_pkg::*;
#(
  parameter int TRF_DEPTH = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_en,

  input  logic [1:0]                      push_valid,
  input  lane_kind_t [1:0]                push_kind,
  input  logic [1:0][ENTRY_W-1:0]         push_entry,
  input  logic [1:0][ENTRY_W-1:0]         push_partner,
  input  logic [1:0]                      push_generation,
  input  logic [1:0]                      push_bound,
  input  logic [1:0]                      push_partner_generation,

  input  logic                            bind_valid,
  input  logic [ENTRY_W-1:0]              bind_first,
  input  logic                            bind_first_generation,
  input  logic [ENTRY_W-1:0]              bind_second,
  input  logic                            bind_second_generation,
  output logic                            keep_valid,
  output logic [ENTRY_W-1:0]              keep_entry,
  output logic                            keep_generation,
  output logic                            taken_valid,
  output logic [ENTRY_W-1:0]              taken_entry,
  output logic                            taken_generation,
  output logic                            target_valid,
  output logic [ENTRY_W-1:0]              target_entry,
  output logic                            target_generation,

  input  logic [TRF_DEPTH-1:0][15:0]      needed,
  input  logic [TRF_DEPTH-1:0][15:0]      written,
  input  logic [TRF_DEPTH-1:0][3:0][7:0]  fraction_x,
  input  logic [TRF_DEPTH-1:0][3:0][7:0]  fraction_y,
  input  logic [TRF_DEPTH-1:0][7:0]       lod_frac,
  input  logic [TRF_DEPTH-1:0][7:0]       tag,
  input  logic [TRF_DEPTH-1:0]            results_written,
  input  logic [TRF_DEPTH-1:0]            results_elsewhere,
  input  logic [TRF_DEPTH-1:0]            generation,
  input  logic [TRF_DEPTH-1:0][2:0]       xbar_wait,
  input  crossbar_t                       xbar,

  output logic [TRF_DEPTH-1:0]            reader_clear,
  output logic                            read_last,
  output logic [ENTRY_W-1:0]              read_last_entry,
  output logic                            read_last_generation,

  output lane_cmd_t                       lane_cmd,
  input  logic                            lane_ready,
  input  logic                            lane_ready_one,
  output logic                            busy
);

  localparam int COUNT_W = $clog2(TRF_DEPTH + 1);
  localparam int INDEX_W = $clog2(TRF_DEPTH);

  // waiting jobs in completion order
  lane_kind_t [TRF_DEPTH-1:0]          queue_kind;
  logic [TRF_DEPTH-1:0][ENTRY_W-1:0]   queue_entry;
  logic [TRF_DEPTH-1:0][ENTRY_W-1:0]   queue_partner;
  logic [TRF_DEPTH-1:0]                queue_generation;
  logic [TRF_DEPTH-1:0]                queue_bound;
  logic [TRF_DEPTH-1:0]                queue_partner_generation;
  logic [INDEX_W-1:0]                  queue_head;
  logic [INDEX_W-1:0]                  queue_tail;
  logic [COUNT_W-1:0]                  queue_count;
  lane_kind_t                          head_kind;
  logic [ENTRY_W-1:0]                  head_entry;
  logic                                head_generation;

  // next job, with its own copy of the fields so that its entry can be reused
  logic                 stage_valid;
  lane_kind_t           stage_kind;
  logic [ENTRY_W-1:0]   stage_entry;
  logic [ENTRY_W-1:0]   stage_partner;
  logic                 stage_generation;
  logic                 stage_bound;
  logic                 stage_partner_generation;
  logic                 stage_elsewhere;
  logic                 stage_granted;
  logic                 stage_results;
  logic [15:0]          stage_needed;
  logic [15:0]          stage_written;
  logic [3:0][7:0]      stage_fraction_x;
  logic [3:0][7:0]      stage_fraction_y;
  logic [7:0]           stage_lod_frac;
  logic [7:0]           stage_tag;

  // job on the lanes
  logic [1:0]           active_left;
  lane_kind_t           active_kind;
  logic                 active_half;
  logic                 active_stored_first;
  logic [ENTRY_W-1:0]   active_entry;
  logic [ENTRY_W-1:0]   active_partner;
  logic                 active_partner_generation;
  logic                 active_generation;
  logic [3:0][7:0]      active_fraction_x;
  logic [3:0][7:0]      active_fraction_y;
  logic [7:0]           active_lod_frac;
  logic [7:0]           active_tag;

  logic                 last_first_valid;
  logic [ENTRY_W-1:0]   last_first_entry;
  logic                 last_first_generation;
  logic                 command_generation;

  // start of the staged job
  logic        active_busy;
  logic        grant;
  logic [15:0] stage_xbar;
  logic        texels_ready;
  logic        results_ready;
  logic        forward;
  logic        start;

  assign active_busy = active_left != '0;

  // the staged job needs room for one quad beyond those on lane_cmd. the queue
  // head is granted only with room for two, because it is granted only beside
  // a granted staged job.
  assign grant = stage_valid && !stage_granted && lane_ready_one;

  assign stage_xbar   = (xbar.valid && xbar.entry == stage_entry) ? xbar.write : '0;
  assign texels_ready = ((stage_needed & ~(stage_written | stage_xbar)) == '0);

  // a pass two's stored pass-one results are in its own entry, or in its pass
  // one's entry when pass one's job started before pass two was admitted. an entry
  // is known by its number and generation bit, which repeat once the entry has
  // changed hands twice, so each compare is made only while the entry is held by
  // the quad: a kept pass one is not freed before its pass two has taken its results.
  always_comb begin
    results_ready = stage_results;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (stage_elsewhere) begin
        if (stage_partner == ENTRY_W'(e) && generation[e] == stage_partner_generation && results_written[e]) begin
          results_ready = 1'b1;
        end
      end else if (stage_entry == ENTRY_W'(e) && generation[e] == stage_generation && results_written[e]) begin
        results_ready = 1'b1;
      end
    end
  end

  assign forward = last_first_valid && last_first_entry == stage_entry && last_first_generation == stage_generation;

  // where pass one's results go, fixed when its job starts
  logic [ENTRY_W-1:0] stage_target;
  logic               stage_target_generation;

  assign stage_target            = stage_bound ? stage_partner : stage_entry;
  assign stage_target_generation = stage_bound ? stage_partner_generation : stage_generation;

  assign start = stage_valid && !active_busy && (stage_granted || grant) && texels_ready &&
                 (stage_kind != LANE_SECOND || forward || results_ready);

  assign keep_valid      = start && stage_kind == LANE_FIRST && !stage_bound;
  assign keep_entry      = stage_entry;
  assign keep_generation = stage_generation;

  assign taken_valid      = start && stage_kind == LANE_SECOND && !forward && stage_elsewhere;
  assign taken_entry      = stage_partner;
  assign taken_generation = stage_partner_generation;

  assign target_valid      = start && stage_kind == LANE_FIRST;
  assign target_entry      = stage_target;
  assign target_generation = stage_target_generation;

  // grant of the queue head
  logic head_granted;
  logic head_grant;

  assign head_grant = queue_count != '0 && !head_granted && lane_ready && stage_valid &&
                      (stage_granted || grant);

  // staged job sure to start next cycle
  // its last write is at most one cycle away and the active job ends now.
  // the stage counts its own cycles to XB, because a new pass in its entry
  // restarts the entry's count.
  logic [2:0]           stage_xbar_wait;
  logic                 second_due;
  logic                 stage_due;
  logic [TRF_DEPTH-1:0] head_clear;

  always_comb begin
    if (stage_kind != LANE_SECOND || results_ready) begin
      second_due = 1'b1;
    end else if (active_left == 2'd1) begin
      second_due = active_kind == LANE_FIRST && active_partner == stage_entry &&
                   active_partner_generation == stage_generation;
    end else begin
      second_due = active_left == 2'd0 && forward;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_due <= 1'b0;
    end else begin
      stage_due <= stage_valid && !start && (stage_granted || grant) && active_left <= 2'd1 &&
                   stage_xbar_wait == '0 && second_due;
    end
  end

  // entries whose last read comes before a pass admitted now reaches XB.
  // a new pass writes its entry five cycles on, so the staged job must start
  // within two cycles (three commands of a delayed pass two: within one).
  // the staged job frees no entry that the active job still reads, because
  // the one generation bit cannot tell the active job from a second new
  // occupant.
  // a staged pass two behind its own pass one takes pass one from the lanes and
  // reads no stored results, so it is as quick as a bilinear job
  logic stage_forwards;

  assign stage_forwards = active_busy ? (active_kind == LANE_FIRST && active_partner == stage_entry &&
                                         active_partner_generation == stage_generation) :
                                        forward;

  always_comb begin
    for (int e = 0; e < TRF_DEPTH; e++) begin
      logic [2:0] wait_cycles;
      logic       in_time;

      wait_cycles = xbar_wait[e] > 3'(active_left) ? xbar_wait[e] : 3'(active_left);
      in_time     = (stage_kind == LANE_SECOND && !stage_forwards) ? (wait_cycles <= 3'd1 && results_ready) :
                                                                     wait_cycles <= 3'd2;

      reader_clear[e] = (active_busy && active_entry == ENTRY_W'(e) && active_generation == generation[e]) ||
                        (stage_valid && stage_entry == ENTRY_W'(e) && stage_generation == generation[e] &&
                         (stage_granted || grant) && in_time &&
                         !(active_busy && active_entry == ENTRY_W'(e))) ||
                        head_clear[e];
    end
  end

  // queue head taken into the stage this cycle
  // stage_due promises that the staged job starts now, so the head is copied
  // out of its entry before a new pass can change it, and with its grant it
  // starts within three cycles. the staged job must be on another entry, or
  // its last read would pass the generation test of the new occupant.
  // a pass two at the head behind its own pass one takes pass one from the lanes
  logic head_forwards;

  assign head_forwards = stage_kind == LANE_FIRST && stage_bound && stage_partner == head_entry &&
                         stage_partner_generation == head_generation;

  always_comb begin
    for (int e = 0; e < TRF_DEPTH; e++) begin
      head_clear[e] = stage_due && queue_count != '0 && stage_entry != ENTRY_W'(e) &&
                      head_entry == ENTRY_W'(e) && head_generation == generation[e] &&
                      (head_kind != LANE_SECOND || head_forwards) && xbar_wait[e] <= 3'd2 &&
                      (head_granted || head_grant);
    end
  end

  assign read_last            = active_left == 2'd1;
  assign read_last_entry      = active_entry;
  assign read_last_generation = active_generation;

  // next command
  lane_cmd_t next_command;
  logic      next_generation;

  always_comb begin
    next_command              = '0;
    next_generation           = stage_generation;
    if (active_busy) begin
      next_command.valid        = 1'b1;
      next_command.kind         = active_kind;
      next_command.entry        = active_entry;
      next_command.half         = active_half;
      next_command.stored_first = active_stored_first;
      next_command.result_entry      = active_partner;
      next_command.result_generation = active_partner_generation;
      next_command.fx           = active_half ? active_fraction_x[3:2] : active_fraction_x[1:0];
      next_command.fy           = active_half ? active_fraction_y[3:2] : active_fraction_y[1:0];
      next_command.lod_frac     = active_lod_frac;
      next_command.tag          = active_tag;
      next_generation           = active_generation;
    end else if (start) begin
      next_command.valid        = 1'b1;
      next_generation           = (stage_kind == LANE_SECOND && !forward && stage_elsewhere) ?
                                  stage_partner_generation : stage_generation;
      next_command.kind         = stage_kind;
      next_command.entry        = stage_entry;
      next_command.result_entry      = stage_target;
      next_command.result_generation = stage_target_generation;
      next_command.fx           = stage_fraction_x[1:0];
      next_command.fy           = stage_fraction_y[1:0];
      next_command.lod_frac     = stage_lod_frac;
      next_command.tag          = stage_tag;
      // the load reads the entry that holds the stored results
      if (stage_kind == LANE_SECOND && !forward) begin
        next_command.kind  = LANE_LOAD_FIRST;
        next_command.entry = stage_elsewhere ? stage_partner : stage_entry;
      end
    end
  end

  // lane command register
  logic command_clk;

  tex_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (next_command.valid),
    .test_enable (test_en),
    .gated_clk   (command_clk)
  );

  logic               command_valid;
  lane_kind_t         command_kind;
  logic [ENTRY_W-1:0] command_entry;
  logic               command_half;
  logic               command_stored_first;
  logic [ENTRY_W-1:0] command_result_entry;
  logic               command_result_generation;
  logic [1:0][7:0]    command_fraction_x;
  logic [1:0][7:0]    command_fraction_y;
  logic [7:0]         command_lod_frac;
  logic [7:0]         command_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= next_command.valid;
    end
  end

  always_ff @(posedge command_clk) begin
    command_kind         <= next_command.kind;
    command_entry        <= next_command.entry;
    command_half         <= next_command.half;
    command_stored_first <= next_command.stored_first;
    command_result_entry      <= next_command.result_entry;
    command_result_generation <= next_command.result_generation;
    command_fraction_x   <= next_command.fx;
    command_fraction_y   <= next_command.fy;
    command_lod_frac     <= next_command.lod_frac;
    command_tag          <= next_command.tag;
    command_generation   <= next_generation;
  end

  assign lane_cmd = '{
    valid:        command_valid,
    kind:         command_kind,
    entry:        command_entry,
    half:         command_half,
    stored_first: command_stored_first,
    result_entry:      command_result_entry,
    result_generation: command_result_generation,
    fx:           command_fraction_x,
    fy:           command_fraction_y,
    lod_frac:     command_lod_frac,
    tag:          command_tag
  };

  // active job
  logic active_clk;

  tex_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_left      <= '0;
      active_half      <= 1'b0;
      last_first_valid <= 1'b0;
      last_first_entry <= '0;
      last_first_generation <= 1'b0;
    end else if (active_busy) begin
      active_left <= active_left - 2'd1;
      active_half <= 1'b1;
      if (active_left == 2'd1) begin
        last_first_valid      <= active_kind == LANE_FIRST;
        last_first_entry      <= active_partner;
        last_first_generation <= active_partner_generation;
      end
    end else if (start) begin
      active_left      <= (stage_kind == LANE_SECOND && !forward) ? 2'd2 : 2'd1;
      active_half      <= !(stage_kind == LANE_SECOND && !forward);
      last_first_valid <= 1'b0;
    end
  end

  always_ff @(posedge active_clk) begin
    active_kind         <= stage_kind;
    active_stored_first <= stage_kind == LANE_SECOND && !forward;
    active_entry        <= stage_entry;
    active_partner            <= stage_kind == LANE_FIRST ? stage_target : stage_partner;
    active_partner_generation <= stage_target_generation;
    active_generation   <= stage_generation;
    active_fraction_x   <= stage_fraction_x;
    active_fraction_y   <= stage_fraction_y;
    active_lod_frac     <= stage_lod_frac;
    active_tag          <= stage_tag;
  end

  // a pass two admitted now binds its pass one's job, wherever that job waits
  function automatic logic binds(input lane_kind_t kind, input logic [ENTRY_W-1:0] entry,
                                 input logic generation_bit, input logic bound_bit);
    return bind_valid && kind == LANE_FIRST && !bound_bit && entry == bind_first &&
           generation_bit == bind_first_generation;
  endfunction

  // stage refill
  logic               stage_open;
  logic               load;
  lane_kind_t         load_kind;
  logic [ENTRY_W-1:0] load_entry;
  logic [ENTRY_W-1:0] load_partner;
  logic               load_generation;
  logic               load_bound;
  logic               load_partner_generation;
  logic               pop;
  logic [1:0]         enqueue;

  assign stage_open = !stage_valid || start;

  always_comb begin
    pop             = 1'b0;
    enqueue         = push_valid;
    load            = 1'b0;
    load_kind       = queue_kind[queue_head];
    load_entry      = queue_entry[queue_head];
    load_partner    = queue_partner[queue_head];
    load_generation = queue_generation[queue_head];
    load_bound      = queue_bound[queue_head];
    load_partner_generation = queue_partner_generation[queue_head];
    if (stage_open) begin
      if (queue_count != '0) begin
        load = 1'b1;
        pop  = 1'b1;
      end else if (push_valid[0]) begin
        load            = 1'b1;
        load_kind       = push_kind[0];
        load_entry      = push_entry[0];
        load_partner    = push_partner[0];
        load_generation = push_generation[0];
        load_bound      = push_bound[0];
        load_partner_generation = push_partner_generation[0];
        enqueue[0]      = 1'b0;
      end
    end
    if (binds(load_kind, load_entry, load_generation, load_bound)) begin
      load_bound              = 1'b1;
      load_partner            = bind_second;
      load_partner_generation = bind_second_generation;
    end
  end

  logic [15:0]     load_needed;
  logic [15:0]     load_written;
  logic [3:0][7:0] load_fraction_x;
  logic [3:0][7:0] load_fraction_y;
  logic [7:0]      load_lod_frac;
  logic [7:0]      load_tag;
  logic            load_results;
  logic            load_elsewhere;
  logic [ENTRY_W-1:0] load_source;

  // where a pass two's stored results are is decided at its admission and kept with its entry
  always_comb begin
    load_elsewhere = 1'b0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (load_entry == ENTRY_W'(e) && results_elsewhere[e]) begin
        load_elsewhere = 1'b1;
      end
    end
  end

  assign load_source = (load_kind == LANE_SECOND && load_elsewhere) ? load_partner : load_entry;

  always_comb begin
    load_needed     = '0;
    load_written    = '0;
    load_fraction_x = '0;
    load_fraction_y = '0;
    load_lod_frac   = '0;
    load_tag        = '0;
    load_results    = 1'b0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (load_entry == ENTRY_W'(e)) begin
        load_needed     = needed[e];
        load_written    = written[e];
        load_fraction_x = fraction_x[e];
        load_fraction_y = fraction_y[e];
        load_lod_frac   = lod_frac[e];
        load_tag        = tag[e];
      end
      if (load_source == ENTRY_W'(e)) begin
        load_results    = results_written[e];
      end
    end
    if (xbar.valid && xbar.entry == load_entry) begin
      load_written = load_written | xbar.write;
    end
  end

  logic [2:0] load_xbar_wait;

  always_comb begin
    load_xbar_wait = '0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (load_entry == ENTRY_W'(e)) begin
        load_xbar_wait = xbar_wait[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_xbar_wait <= '0;
    end else if (load) begin
      stage_xbar_wait <= load_xbar_wait != '0 ? load_xbar_wait - 3'd1 : '0;
    end else if (stage_xbar_wait != '0) begin
      stage_xbar_wait <= stage_xbar_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_granted <= 1'b0;
      stage_results <= 1'b0;
    end else if (stage_open) begin
      stage_valid   <= load;
      stage_granted <= pop && (head_granted || head_grant);
      stage_results <= load_results;
    end else begin
      stage_granted <= stage_granted || grant;
      stage_results <= results_ready;
    end
  end

  logic stage_clk;
  logic stage_enable;
  logic stage_bind;

  assign stage_bind   = stage_valid && binds(stage_kind, stage_entry, stage_generation, stage_bound);
  assign stage_enable = load || (stage_valid && stage_xbar != '0) || stage_bind;

  tex_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (load) begin
      stage_kind       <= load_kind;
      stage_entry      <= load_entry;
      stage_partner    <= load_partner;
      stage_generation <= load_generation;
      stage_bound      <= load_bound;
      stage_elsewhere  <= load_elsewhere;
      stage_partner_generation <= load_partner_generation;
      stage_needed     <= load_needed;
      stage_written    <= load_written;
      stage_fraction_x <= load_fraction_x;
      stage_fraction_y <= load_fraction_y;
      stage_lod_frac   <= load_lod_frac;
      stage_tag        <= load_tag;
    end else begin
      stage_written <= stage_written | stage_xbar;
      if (stage_bind) begin
        stage_bound              <= 1'b1;
        stage_partner            <= bind_second;
        stage_partner_generation <= bind_second_generation;
      end
    end
  end

  // queue
  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(TRF_DEPTH - 1)) ? '0 : index + INDEX_W'(1);
  endfunction

  // copy of the head fields, which keeps the head mux off the entry reuse path
  logic [INDEX_W-1:0] head_index_next;
  logic [INDEX_W-1:0] second_tail;

  assign head_index_next = pop ? next_index(queue_head) : queue_head;
  assign second_tail     = enqueue[0] ? next_index(queue_tail) : queue_tail;

  always_ff @(posedge clk) begin
    if (enqueue[0] && queue_tail == head_index_next) begin
      head_kind       <= push_kind[0];
      head_entry      <= push_entry[0];
      head_generation <= push_generation[0];
    end else if (enqueue[1] && second_tail == head_index_next) begin
      head_kind       <= push_kind[1];
      head_entry      <= push_entry[1];
      head_generation <= push_generation[1];
    end else begin
      head_kind       <= queue_kind[head_index_next];
      head_entry      <= queue_entry[head_index_next];
      head_generation <= queue_generation[head_index_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_granted <= 1'b0;
    end else if (pop) begin
      head_granted <= 1'b0;
    end else if (head_grant) begin
      head_granted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= pop ? next_index(queue_head) : queue_head;
      queue_tail  <= enqueue == 2'b11 ? next_index(next_index(queue_tail)) :
                     enqueue != 2'b00 ? next_index(queue_tail) : queue_tail;
      queue_count <= queue_count + COUNT_W'(enqueue[0]) + COUNT_W'(enqueue[1]) - COUNT_W'(pop);
    end
  end

  logic [1:0]               push_binds;
  logic [1:0]               push_bound_now;
  logic [1:0][ENTRY_W-1:0]  push_partner_now;
  logic [1:0]               push_partner_generation_now;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      push_binds[i]                  = binds(push_kind[i], push_entry[i], push_generation[i], push_bound[i]);
      push_bound_now[i]              = push_bound[i] || push_binds[i];
      push_partner_now[i]            = push_binds[i] ? bind_second : push_partner[i];
      push_partner_generation_now[i] = push_binds[i] ? bind_second_generation : push_partner_generation[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRF_DEPTH; i++) begin
      if (binds(queue_kind[i], queue_entry[i], queue_generation[i], queue_bound[i])) begin
        queue_bound[i]              <= 1'b1;
        queue_partner[i]            <= bind_second;
        queue_partner_generation[i] <= bind_second_generation;
      end
    end
    if (enqueue[0]) begin
      queue_kind[queue_tail]               <= push_kind[0];
      queue_entry[queue_tail]              <= push_entry[0];
      queue_partner[queue_tail]            <= push_partner_now[0];
      queue_generation[queue_tail]         <= push_generation[0];
      queue_bound[queue_tail]              <= push_bound_now[0];
      queue_partner_generation[queue_tail] <= push_partner_generation_now[0];
    end
    if (enqueue[1]) begin
      queue_kind[enqueue[0] ? next_index(queue_tail) : queue_tail]               <= push_kind[1];
      queue_entry[enqueue[0] ? next_index(queue_tail) : queue_tail]              <= push_entry[1];
      queue_partner[enqueue[0] ? next_index(queue_tail) : queue_tail]            <= push_partner_now[1];
      queue_generation[enqueue[0] ? next_index(queue_tail) : queue_tail]         <= push_generation[1];
      queue_bound[enqueue[0] ? next_index(queue_tail) : queue_tail]              <= push_bound_now[1];
      queue_partner_generation[enqueue[0] ? next_index(queue_tail) : queue_tail] <= push_partner_generation_now[1];
    end
  end

  assign busy = stage_valid || queue_count != '0 || active_busy || command_valid;

  // checks
  logic [15:0] command_needed;
  logic [15:0] command_written;
  logic        command_results;
  logic        command_current;

  always_comb begin
    command_needed  = '0;
    command_written = '0;
    command_results = 1'b0;
    command_current = 1'b0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (lane_cmd.entry == ENTRY_W'(e)) begin
        command_needed  = needed[e];
        command_written = written[e];
        command_results = results_written[e];
        command_current = generation[e] == command_generation;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !start || texels_ready);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_cmd.valid && command_current) || (command_needed & ~command_written) == '0);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_cmd.valid && command_current && lane_cmd.kind == LANE_LOAD_FIRST) || command_results);

  assert property (@(posedge clk) disable iff (!rst_n)
    queue_count <= COUNT_W'(TRF_DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n)
    !stage_due || start);

  assert property (@(posedge clk) disable iff (!rst_n)
    queue_count == '0 || (head_kind == queue_kind[queue_head] && head_entry == queue_entry[queue_head] &&
                          head_generation == queue_generation[queue_head]));

endmodule
