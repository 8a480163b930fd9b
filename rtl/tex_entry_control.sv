module tex_entry_control
  import tex_pkg::*;
#(
  parameter int TRF_DEPTH = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_en,

  input  pass_t                           pass,
  input  logic                            admit,
  input  logic                            admit_second,
  input  logic                            admit_replay,
  input  logic [ENTRY_W-1:0]              admit_entry,
  input  logic [ENTRY_W-1:0]              admit_partner,
  input  logic                            issue,
  input  logic [ENTRY_W-1:0]              issue_entry,
  output logic                            bind_valid,
  output logic [ENTRY_W-1:0]              bind_first,
  output logic                            bind_first_generation,
  output logic [ENTRY_W-1:0]              bind_second,
  output logic                            bind_second_generation,
  output logic [TRF_DEPTH-1:0]            reusable,
  output logic                            no_victim_any,
  output logic                            replay_waiting,
  output logic [TRF_DEPTH-1:0][15:0]      served,

  output logic                            replay_valid,
  input  logic                            replay_ready,
  output logic [ENTRY_W-1:0]              replay_entry,
  output logic                            replay_second,
  output request_t                        replay_request,
  output descriptor_t                     replay_descriptor,

  input  lookup_t                         lookup,
  input  logic [TAGS-1:0]                 tile_complete,
  output logic [TAGS-1:0]                 held,
  input  crossbar_t                       xbar,
  input  lane_write_t                     lane_write,

  output logic [1:0]                      push_valid,
  output lane_kind_t [1:0]                push_kind,
  output logic [1:0][ENTRY_W-1:0]         push_entry,
  output logic [1:0][ENTRY_W-1:0]         push_partner,
  output logic [1:0]                      push_generation,
  output logic [1:0]                      push_bound,
  output logic [1:0]                      push_partner_generation,
  input  logic                            keep_valid,
  input  logic [ENTRY_W-1:0]              keep_entry,
  input  logic                            keep_generation,
  input  logic                            taken_valid,
  input  logic [ENTRY_W-1:0]              taken_entry,
  input  logic                            taken_generation,
  input  logic                            target_valid,
  input  logic [ENTRY_W-1:0]              target_entry,
  input  logic                            target_generation,
  input  logic [TRF_DEPTH-1:0]            reader_clear,
  input  logic                            read_last,
  input  logic [ENTRY_W-1:0]              read_last_entry,
  input  logic                            read_last_generation,

  output logic [TRF_DEPTH-1:0][15:0]      needed,
  output logic [TRF_DEPTH-1:0][15:0]      written,
  output logic [TRF_DEPTH-1:0][3:0][7:0]  fraction_x,
  output logic [TRF_DEPTH-1:0][3:0][7:0]  fraction_y,
  output logic [TRF_DEPTH-1:0][7:0]       lod_frac,
  output logic [TRF_DEPTH-1:0][7:0]       tag,
  output logic [TRF_DEPTH-1:0]            results_written,
  output logic [TRF_DEPTH-1:0]            results_elsewhere,
  output logic [TRF_DEPTH-1:0]            generation,
  output logic [TRF_DEPTH-1:0][2:0]       xbar_wait,
  output logic                            busy
);

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_LOOKUP,
    ENTRY_MISS,
    ENTRY_REPLAY,
    ENTRY_DONE
  } entry_state_t;

  typedef enum logic [1:0] {
    ROLE_SINGLE,
    ROLE_FIRST,
    ROLE_SECOND
  } role_t;

  entry_state_t [TRF_DEPTH-1:0]           state;
  role_t [TRF_DEPTH-1:0]                  role;
  logic [TRF_DEPTH-1:0][ENTRY_W-1:0]      partner;
  logic [TRF_DEPTH-1:0]                   partner_generation;
  logic [TRF_DEPTH-1:0]                   bound;
  logic [TRF_DEPTH-1:0]                   kept;
  logic [TRF_DEPTH-1:0]                   taken;
  logic [TRF_DEPTH-1:0]                   expecting;
  logic [TRF_DEPTH-1:0]                   no_victim;
  logic [TRF_DEPTH-1:0]                   no_victim_round;
  logic [TRF_DEPTH-1:0][1:0]              results;
  logic [TRF_DEPTH-1:0]                   first_queued;
  logic [TRF_DEPTH-1:0]                   queued;
  logic [TRF_DEPTH-1:0]                   read_done;
  logic [TRF_DEPTH-1:0][TAGS-1:0]         hold;
  request_t [TRF_DEPTH-1:0]               request;
  descriptor_t [TRF_DEPTH-1:0]            descriptor;
  logic [TRF_DEPTH-1:0]                   replay_candidate;

  // lookup decode
  logic [ENTRY_W-1:0] lookup_entry;
  logic [15:0]        lookup_served_all;
  logic               lookup_final;

  assign lookup_entry = lookup.entry;

  always_comb begin
    lookup_served_all = '0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (lookup_entry == ENTRY_W'(e)) begin
        lookup_served_all = (served[e] | lookup.served | ~needed[e]);
      end
    end
  end

  assign lookup_final = lookup.valid && lookup.round_end && (&lookup_served_all);

  // lane jobs of a finished pass
  role_t              lookup_role;
  logic [ENTRY_W-1:0] lookup_partner;
  logic               lookup_partner_generation;
  logic               lookup_bound;
  logic               lookup_first_queued;
  logic               lookup_generation;
  entry_state_t       partner_state;
  logic               partner_queued;
  logic               partner_generation_now;

  always_comb begin
    lookup_role               = ROLE_SINGLE;
    lookup_partner            = '0;
    lookup_partner_generation = 1'b0;
    lookup_bound              = 1'b0;
    lookup_first_queued       = 1'b0;
    lookup_generation         = 1'b0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (lookup_entry == ENTRY_W'(e)) begin
        lookup_role               = role[e];
        lookup_partner            = partner[e];
        lookup_partner_generation = partner_generation[e];
        lookup_bound              = bound[e];
        lookup_first_queued       = first_queued[e];
        lookup_generation         = generation[e];
      end
    end

    partner_state          = ENTRY_FREE;
    partner_queued         = 1'b0;
    partner_generation_now = 1'b0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (lookup_partner == ENTRY_W'(e)) begin
        partner_state          = state[e];
        partner_queued         = queued[e];
        partner_generation_now = generation[e];
      end
    end
  end

  // pass two waits until pass one is queued, so the lanes see pass one first.
  // a pass one's partner is known only once its pass two has been admitted.
  always_comb begin
    push_valid                 = '0;
    push_kind                  = {LANE_SECOND, LANE_SINGLE};
    push_entry[0]              = lookup_entry;
    push_partner[0]            = lookup_partner;
    push_generation[0]         = lookup_generation;
    push_bound[0]              = lookup_bound;
    push_partner_generation[0] = lookup_partner_generation;
    push_entry[1]              = lookup_partner;
    push_partner[1]            = lookup_entry;
    push_generation[1]         = partner_generation_now;
    push_bound[1]              = 1'b0;
    push_partner_generation[1] = lookup_generation;
    if (lookup_final) begin
      case (lookup_role)
        ROLE_FIRST: begin
          push_valid[0] = 1'b1;
          push_kind[0]  = LANE_FIRST;
          push_valid[1] = lookup_bound && partner_state == ENTRY_DONE && !partner_queued;
        end
        ROLE_SECOND: begin
          push_valid[0] = lookup_first_queued;
          push_kind[0]  = LANE_SECOND;
        end
        default: begin
          push_valid[0] = 1'b1;
          push_kind[0]  = LANE_SINGLE;
        end
      endcase
    end
  end

  // pass two's admission binds it to its pass one's entry
  logic admit_partner_kept;
  logic admit_partner_queued;
  logic admit_partner_generation;
  logic admit_generation;

  always_comb begin
    admit_partner_kept       = 1'b0;
    admit_partner_queued     = 1'b0;
    admit_partner_generation = 1'b0;
    admit_generation         = 1'b0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      if (admit_partner == ENTRY_W'(e)) begin
        admit_partner_kept       = kept[e];
        admit_partner_queued     = queued[e];
        admit_partner_generation = generation[e];
      end
      if (admit_entry == ENTRY_W'(e)) begin
        admit_generation = generation[e];
      end
    end
  end

  assign bind_valid             = admit_second;
  assign bind_first             = admit_partner;
  assign bind_first_generation  = admit_partner_generation;
  assign bind_second            = admit_entry;
  assign bind_second_generation = !admit_generation;

  // pass one's results stay in its own entry when its job started before pass two was admitted
  logic keep_admit_partner;
  logic push_admit_partner;

  assign keep_admit_partner = keep_valid && keep_entry == admit_partner && keep_generation == admit_partner_generation;
  assign push_admit_partner = push_valid[0] && push_kind[0] == LANE_FIRST && lookup_entry == admit_partner;

  // per entry state
  for (genvar e = 0; e < TRF_DEPTH; e++) begin : g_entry
    logic this_admit;
    logic this_bind;
    logic this_keep;
    logic this_store;
    logic this_lookup;
    logic this_xbar;
    logic this_replay_sent;
    logic this_read_last;
    logic role_done;
    logic mask_enable;
    logic store_clk;
    logic mask_clk;

    assign this_admit       = admit && admit_entry == ENTRY_W'(e);
    assign this_bind        = admit_second && admit_partner == ENTRY_W'(e);
    assign this_keep        = keep_valid && keep_entry == ENTRY_W'(e) && keep_generation == generation[e];
    assign this_store       = this_admit;
    assign this_lookup      = lookup.valid && lookup_entry == ENTRY_W'(e);
    assign this_xbar        = xbar.valid && xbar.entry == ENTRY_W'(e);
    assign this_replay_sent = replay_valid && replay_ready && replay_entry == ENTRY_W'(e);
    assign this_read_last   = read_last && read_last_entry == ENTRY_W'(e) &&
                              read_last_generation == generation[e];

    // a pass one that keeps its results waits until pass two has loaded them
    assign role_done = role[e] != ROLE_FIRST || !kept[e] || taken[e];

    assign reusable[e] = state[e] == ENTRY_FREE ||
                         (state[e] == ENTRY_DONE && role_done && (read_done[e] || reader_clear[e]));

    // control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e]              <= ENTRY_FREE;
        role[e]               <= ROLE_SINGLE;
        partner[e]            <= '0;
        partner_generation[e] <= 1'b0;
        bound[e]              <= 1'b0;
        kept[e]               <= 1'b0;
        taken[e]              <= 1'b0;
        expecting[e]          <= 1'b0;
        results_elsewhere[e]  <= 1'b0;
        generation[e]         <= 1'b0;
        no_victim[e]          <= 1'b0;
        no_victim_round[e]    <= 1'b0;
        results[e]            <= '0;
        first_queued[e]       <= 1'b0;
        queued[e]             <= 1'b0;
        read_done[e]          <= 1'b0;
        xbar_wait[e]          <= '0;
      end else begin
        // cycles until the window's XB, four after the window register
        if (issue && issue_entry == ENTRY_W'(e)) begin
          xbar_wait[e] <= 3'd4;
        end else if (xbar_wait[e] != '0) begin
          xbar_wait[e] <= xbar_wait[e] - 3'd1;
        end

        if (this_read_last) begin
          read_done[e] <= 1'b1;
        end

        // a write-back counts only for the occupant whose pass one started with this
        // entry as its target. one generation bit alone could not tell it from a second
        // new occupant, whose own pass one starts only after the stale write.
        if (target_valid && target_entry == ENTRY_W'(e) && target_generation == generation[e]) begin
          expecting[e] <= 1'b1;
        end

        if (lane_write.valid && lane_write.entry == ENTRY_W'(e) && lane_write.generation == generation[e] &&
            expecting[e]) begin
          results[e][lane_write.half] <= 1'b1;
        end

        if (this_bind) begin
          partner[e]            <= admit_entry;
          partner_generation[e] <= bind_second_generation;
          bound[e]              <= 1'b1;
        end

        if (this_keep) begin
          kept[e] <= 1'b1;
        end

        if (taken_valid && taken_entry == ENTRY_W'(e) && taken_generation == generation[e]) begin
          taken[e] <= 1'b1;
        end


        if (push_valid[0] && push_kind[0] == LANE_FIRST && lookup_bound && lookup_partner == ENTRY_W'(e)) begin
          first_queued[e] <= 1'b1;
        end

        if ((push_valid[0] && lookup_entry == ENTRY_W'(e)) ||
            (push_valid[1] && lookup_partner == ENTRY_W'(e))) begin
          queued[e] <= 1'b1;
        end

        // lookups of a round
        if (this_lookup) begin
          if (lookup.round_end) begin
            no_victim[e]       <= lookup_final ? 1'b0 : (no_victim_round[e] | lookup.no_victim);
            no_victim_round[e] <= 1'b0;
            state[e]           <= lookup_final ? ENTRY_DONE : ENTRY_MISS;
          end else begin
            no_victim[e]       <= no_victim[e] | lookup.no_victim;
            no_victim_round[e] <= no_victim_round[e] | lookup.no_victim;
          end
        end

        if (this_replay_sent) begin
          state[e] <= ENTRY_REPLAY;
        end

        if (admit_replay && issue_entry == ENTRY_W'(e)) begin
          state[e] <= ENTRY_LOOKUP;
        end

        if (state[e] == ENTRY_DONE && role_done && (read_done[e] || this_read_last)) begin
          state[e] <= ENTRY_FREE;
        end

        // a new occupant
        if (this_admit) begin
          state[e]              <= ENTRY_LOOKUP;
          role[e]               <= !pass.trilinear ? ROLE_SINGLE : (pass.second ? ROLE_SECOND : ROLE_FIRST);
          partner[e]            <= admit_partner;
          partner_generation[e] <= admit_partner_generation;
          bound[e]              <= 1'b0;
          kept[e]               <= 1'b0;
          taken[e]              <= 1'b0;
          expecting[e]          <= 1'b0;
          results_elsewhere[e]  <= pass.second && (admit_partner_kept || keep_admit_partner);
          generation[e]         <= !generation[e];
          no_victim[e]          <= 1'b0;
          no_victim_round[e]    <= 1'b0;
          results[e]            <= '0;
          first_queued[e]       <= pass.second && (admit_partner_queued || push_admit_partner);
          queued[e]             <= 1'b0;
          read_done[e]          <= 1'b0;
        end
      end
    end

    // masks
    assign mask_enable = this_admit || this_lookup || this_xbar || !rst_n;

    tex_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (test_en),
      .gated_clk   (mask_clk)
    );

    logic [15:0]     served_mask;
    logic [15:0]     written_mask;
    logic [TAGS-1:0] hold_tiles;
    logic [TAGS-1:0] hold_round_tiles;

    always_ff @(posedge mask_clk) begin
      if (!rst_n || this_admit) begin
        served_mask      <= '0;
        written_mask     <= '0;
        hold_tiles       <= '0;
        hold_round_tiles <= '0;
      end else begin
        // writes still due to the previous occupant are dropped by the served mask
        if (this_xbar) begin
          written_mask <= written_mask | (xbar.write & served_mask);
        end

        if (this_lookup) begin
          served_mask <= served_mask | lookup.served;
          if (!lookup.round_end) begin
            hold_tiles       <= hold_tiles | lookup.hold;
            hold_round_tiles <= hold_round_tiles | lookup.hold;
          end else begin
            hold_tiles       <= lookup_final ? '0 : (hold_round_tiles | lookup.hold);
            hold_round_tiles <= '0;
          end
        end
      end
    end

    assign served[e]  = served_mask;
    assign written[e] = written_mask;
    assign hold[e]    = hold_tiles;

    // stored pass
    tex_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (this_store),
      .test_enable (test_en),
      .gated_clk   (store_clk)
    );

    request_t        stored_request;
    descriptor_t     stored_descriptor;
    logic [15:0]     stored_needed;
    logic [3:0][7:0] stored_fraction_x;
    logic [3:0][7:0] stored_fraction_y;

    always_ff @(posedge store_clk) begin
      stored_request    <= pass.request;
      stored_descriptor <= pass.descriptor;
      stored_needed     <= pass.needed;
      stored_fraction_x <= pass.fx;
      stored_fraction_y <= pass.fy;
    end

    assign request[e]    = stored_request;
    assign descriptor[e] = stored_descriptor;
    assign needed[e]     = stored_needed;
    assign fraction_x[e] = stored_fraction_x;
    assign fraction_y[e] = stored_fraction_y;

    assign lod_frac[e]        = request[e].lod_frac;
    assign tag[e]             = request[e].tag;
    assign results_written[e] = results[e] == 2'b11;

    // replay readiness
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_candidate[e] <= 1'b0;
      end else begin
        replay_candidate[e] <= state[e] == ENTRY_MISS &&
                               (served[e] & ~written[e]) == '0 &&
                               (hold[e] & ~tile_complete) == '0 &&
                               !this_replay_sent;
      end
    end

    // checks
    assert property (@(posedge clk) disable iff (!rst_n)
      !this_admit || reusable[e]);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(state[e] == ENTRY_FREE || state[e] == ENTRY_DONE) || hold[e] == '0);

    assert property (@(posedge clk) disable iff (!rst_n)
      !this_lookup || state[e] == ENTRY_LOOKUP);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(lane_write.valid && lane_write.entry == ENTRY_W'(e) && lane_write.generation == generation[e] &&
        expecting[e]) || role[e] == ROLE_SECOND || (role[e] == ROLE_FIRST && kept[e]));

    assert property (@(posedge clk) disable iff (!rst_n)
      !this_keep || (role[e] == ROLE_FIRST && !bound[e]));

    // a needed mask is 16'h1111 or 16'hFFFF, so bit 4 of a stored pass is always set
    assert property (@(posedge clk) disable iff (!rst_n)
      state[e] == ENTRY_FREE || stored_needed[4]);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !admit_second || admit_entry != admit_partner);

  // tiles held for waiting entries
  logic [TAGS-1:0] held_entries;

  always_comb begin
    held_entries = '0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      held_entries = held_entries | hold[e];
    end
  end

  // tiles of the look-up reported this cycle are held at once, so the window
  // now in TG cannot take them as victims. tiles that were hit are not held:
  // such a tile is read at SA one cycle after its look-up, and a new tile
  // cannot overwrite it before an L2 round trip and a fill bubble.
  assign held = held_entries | (lookup.valid ? lookup.hold : '0);

  assign no_victim_any = |no_victim;

  // replay issue, round robin
  logic [ENTRY_W-1:0] replay_last;
  logic               replay_found;
  logic [ENTRY_W-1:0] replay_pick;

  always_comb begin
    replay_found = 1'b0;
    replay_pick  = '0;
    for (int i = TRF_DEPTH; i >= 1; i--) begin
      int unsigned e;
      e = (int'(replay_last) + i) % TRF_DEPTH;
      if (replay_candidate[e] && !(replay_valid && replay_entry == ENTRY_W'(e))) begin
        replay_found = 1'b1;
        replay_pick  = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid  <= 1'b0;
      replay_entry  <= '0;
      replay_second <= 1'b0;
      replay_last   <= ENTRY_W'(TRF_DEPTH - 1);
    end else if (!replay_valid || replay_ready) begin
      replay_valid  <= replay_found;
      replay_entry  <= replay_pick;
      replay_second <= role[replay_pick] == ROLE_SECOND;
      if (replay_found) begin
        replay_last <= replay_pick;
      end
    end
  end

  always_comb begin
    replay_request    = request[0];
    replay_descriptor = descriptor[0];
    for (int e = 1; e < TRF_DEPTH; e++) begin
      if (replay_entry == ENTRY_W'(e)) begin
        replay_request    = request[e];
        replay_descriptor = descriptor[e];
      end
    end
  end

  // a replay already sent can still sit in AG1 or AG2 behind a blocked new pass
  always_comb begin
    replay_waiting = replay_valid || (|replay_candidate);
    for (int e = 0; e < TRF_DEPTH; e++) begin
      replay_waiting = replay_waiting || state[e] == ENTRY_REPLAY;
    end
  end

  always_comb begin
    busy = replay_valid;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      busy = busy || state[e] != ENTRY_FREE;
    end
  end

endmodule
