module tex_tag_array
  import tex_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  input  logic                      ta_lookup,
  input  logic                      ta_fill,
  input  logic [ENTRY_W-1:0]        ta_entry,
  input  logic                      ta_round_end,
  input  logic [3:0]                ta_quad_valid,
  input  logic [3:0][TILE_W-1:0]    ta_quad_address,
  input  logic [15:0][3:0]          ta_texel_quad,
  input  logic [15:0][3:0]          ta_position,
  input  logic [2:0][1:0]           ta_column,
  input  logic [2:0][1:0]           ta_row,
  input  logic [7:0]                ta_macro_used,
  input  logic [7:0][1:0]           ta_macro_quad,
  input  logic [7:0][1:0]           ta_macro_word,
  input  logic [TAGS-1:0]           ta_candidate,
  input  logic [TAGS-1:0]           held,

  input  logic [4:0]                fill_id,
  input  logic [1:0]                fill_beat,
  input  logic [4:0]                query_id,
  input  logic [1:0]                query_beat,
  output logic                      query_awaiting,
  input  logic [4:0]                read_id,
  output logic [TILE_W-1:0]         read_address,

  output logic [TAGS-1:0]           pending,
  output logic [TAGS-1:0]           tile_complete,
  output logic [TAGS-1:0]           allocated,
  output logic [3:0]                push_valid,
  output logic [3:0][4:0]           push_id,

  output lookup_t                   lookup,
  output logic [2:0]                hit_count,
  output logic [2:0]                miss_count,

  output logic                      tg_lookup,
  output logic                      tg_fill,
  output logic [3:0]                tg_quad_complete,
  output logic [3:0][4:0]           tg_slot,
  output logic [15:0][3:0]          tg_position,
  output logic [2:0][1:0]           tg_column,
  output logic [2:0][1:0]           tg_row,
  output logic [7:0]                tg_macro_used,
  output logic [7:0][1:0]           tg_macro_quad,
  output logic [7:0][1:0]           tg_macro_word
);

  localparam int GROUPS = TAGS / 4;

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    encode4 = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  function automatic logic [4:0] encode32(input logic [TAGS-1:0] onehot);
    encode32 = '0;
    for (int i = 0; i < TAGS; i++) begin
      encode32 = encode32 | (onehot[i] ? 5'(i) : 5'd0);
    end
  endfunction

  // tag state
  logic [TAGS-1:0]             tag_valid;
  logic [TAGS-1:0][3:0]        tag_written;
  logic [TAGS-1:0][TILE_W-1:0] tag_address;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      pending[i]       = tag_valid[i] & ~(&tag_written[i]);
      tile_complete[i] = tag_valid[i] & (&tag_written[i]);
    end
  end

  // compare against every tag
  logic [3:0]           quad_valid;
  logic [3:0][TAGS-1:0] match;
  logic [TAGS-1:0]      match_any;
  logic [3:0]           found;
  logic [3:0]           found_complete;
  logic [3:0]           miss;

  always_comb begin
    quad_valid = ta_quad_valid & {4{ta_lookup}};
    match_any  = '0;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < TAGS; i++) begin
        match[q][i] = quad_valid[q] & tag_valid[i] & (tag_address[i] == ta_quad_address[q]);
      end
      match_any         = match_any | match[q];
      found[q]          = |match[q];
      found_complete[q] = |(match[q] & tile_complete);
      miss[q]           = quad_valid[q] & ~found[q];
    end
  end

  // victim pick
  //
  // while any tag is empty, every miss takes an empty tag or none. a group's candidate
  // is empty whenever the group holds an empty tag, because its pointer reaches the
  // empty tags first. the window's valid quadrants, in order, are given the groups with
  // an empty candidate, in order, so the first valid quadrant always finds one and a
  // quadrant left without one is looked up again at its entry's replay.
  //
  // with every tag valid, the window's misses in quadrant order take the groups from
  // rotation on, one each, and a miss whose group has no usable candidate falls back to
  // the group four further on. rotation then moves past every miss, so successive misses
  // walk all eight groups in turn, whatever their quadrant or phase. the miss rank sets
  // the tag write data select here, one small step behind the compare.
  logic [2:0]              rotation;
  logic [TAGS-1:0]         looked_up;
  logic                    filling;
  logic [GROUPS-1:0]       usable;
  logic [GROUPS-1:0][2:0]  group_slot;
  logic [GROUPS-1:0]       take;
  logic [GROUPS-1:0][1:0]  group_quadrant;
  logic [TAGS-1:0]         write;

  logic [3:0][1:0]         miss_rank;
  logic [2:0]              miss_total;
  logic [GROUPS-1:0][1:0]  rank_quadrant;

  logic [GROUPS-1:0]       empty_group;
  logic [GROUPS-1:0][2:0]  empty_rank;
  logic [2:0]              empty_count;
  logic [3:0][1:0]         quadrant_rank;
  logic [2:0]              quadrant_count;
  logic [GROUPS-1:0]       empty_served;
  logic [GROUPS-1:0][1:0]  empty_quadrant;

  always_comb begin
    empty_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      empty_group[g] = |(ta_candidate[4*g +: 4] & ~tag_valid[4*g +: 4]);
      empty_rank[g]  = empty_count;
      empty_count    = empty_count + 3'(empty_group[g]);
    end

    quadrant_count = '0;
    for (int q = 0; q < 4; q++) begin
      quadrant_rank[q] = quadrant_count[1:0];
      quadrant_count   = quadrant_count + 3'(quad_valid[q]);
    end

    for (int g = 0; g < GROUPS; g++) begin
      empty_served[g]   = empty_group[g] && empty_rank[g] < quadrant_count;
      empty_quadrant[g] = '0;
      for (int q = 0; q < 4; q++) begin
        if (quad_valid[q] && 3'(quadrant_rank[q]) == empty_rank[g]) begin
          empty_quadrant[g] = 2'(q);
        end
      end
    end
  end

  // miss rank
  always_comb begin
    miss_total = '0;
    for (int q = 0; q < 4; q++) begin
      miss_rank[q] = miss_total[1:0];
      miss_total   = miss_total + 3'(miss[q]);
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      usable[g]     = |(ta_candidate[4*g +: 4] & ~allocated[4*g +: 4] & ~held[4*g +: 4] & ~match_any[4*g +: 4] &
                         ~looked_up[4*g +: 4]);
      group_slot[g] = 3'(g) - rotation;
      rank_quadrant[g] = '0;
      for (int q = 0; q < 4; q++) begin
        if (miss[q] && miss_rank[q] == group_slot[g][1:0]) begin
          rank_quadrant[g] = 2'(q);
        end
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      if (filling) begin
        group_quadrant[g] = empty_quadrant[g];
        take[g]           = empty_served[g] & miss[empty_quadrant[g]];
      end else begin
        group_quadrant[g] = rank_quadrant[g];
        take[g]           = usable[g] & (~group_slot[g][2] | ~usable[g ^ 4]) & (miss_total > 3'(group_slot[g][1:0]));
      end
      write[4*g +: 4] = take[g] ? ta_candidate[4*g +: 4] : 4'd0;
    end
  end

  // victims for the request queue
  // with every tag valid, one victim is found for each miss rank from registers and the
  // usable groups alone, and the miss rank that picks a quadrant's victim is registered
  // with them. the select is applied after the stage register, where the queue has time.
  logic [3:0]      victim_found;
  logic [3:0][4:0] victim;
  logic [3:0][1:0] victim_select;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] first;
      logic [2:0] second;
      logic [2:0] chosen;
      logic       empty_found;
      logic [2:0] empty_chosen;

      first  = rotation + 3'(k);
      second = first ^ 3'd4;
      chosen = usable[first] ? first : second;

      empty_found  = 1'b0;
      empty_chosen = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (empty_group[g] && empty_rank[g] == 3'(quadrant_rank[k])) begin
          empty_found  = 1'b1;
          empty_chosen = 3'(g);
        end
      end

      if (filling) begin
        victim_found[k]  = empty_found;
        victim[k]        = {empty_chosen, encode4(ta_candidate[4*empty_chosen +: 4])};
        victim_select[k] = 2'(k);
      end else begin
        victim_found[k]  = usable[first] | usable[second];
        victim[k]        = {chosen, encode4(ta_candidate[4*chosen +: 4])};
        victim_select[k] = miss_rank[k];
      end
    end
  end

  // tag updates
  // the tiles of the previous window are kept one more cycle, so a tile that was just hit
  // stays resident while its window reads it. the flag that some tag is empty follows the
  // valid bits a cycle late, which keeps the compare and the 32-input AND off its path. in
  // that cycle a look-up finds either no empty tag or only empty ones (after an invalidate),
  // so no tile is evicted while a tag is empty.
  logic [TAGS-1:0] tag_valid_next;

  assign tag_valid_next = tag_valid | write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      filling   <= 1'b1;
      allocated <= '0;
      looked_up <= '0;
      rotation  <= '0;
    end else begin
      tag_valid <= tag_valid_next;
      filling   <= ~&tag_valid;
      allocated <= write;
      looked_up <= ta_lookup ? match_any : '0;
      rotation  <= rotation + miss_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (write[i]) begin
        tag_written[i] <= '0;
      end else if (ta_fill && fill_id == 5'(i)) begin
        tag_written[i][fill_beat] <= 1'b1;
      end
    end
  end

  // addresses use flop enables, a clock gate here would put its enable on the compare path
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 4; j++) begin
        if (write[4*g + j]) begin
          tag_address[4*g + j] <= ta_quad_address[group_quadrant[g]];
        end
      end
    end
  end

  // fill and request queue look-ups
  assign query_awaiting = tag_valid[query_id] & ~tag_written[query_id][query_beat];
  assign read_address   = tag_address[read_id];

  // lookup outcome
  logic [15:0]     served;
  logic [TAGS-1:0] hold;
  logic            no_victim;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      served[t] = |(ta_texel_quad[t] & found_complete);
    end
    hold      = (match_any & pending) | write;
    no_victim = 1'b0;
    for (int q = 0; q < 4; q++) begin
      no_victim = no_victim | (miss[q] & ~victim_found[victim_select[q]]);
    end
  end

  // stage register
  logic stage_clk;

  tex_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ta_lookup | ta_fill),
    .test_enable (test_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tg_lookup  <= 1'b0;
      tg_fill    <= 1'b0;
      push_valid <= '0;
      hit_count  <= '0;
      miss_count <= '0;
    end else begin
      tg_lookup  <= ta_lookup;
      tg_fill    <= ta_fill;
      for (int q = 0; q < 4; q++) begin
        push_valid[q] <= miss[q] & victim_found[victim_select[q]];
      end
      hit_count  <= 3'($countones(quad_valid & found_complete));
      miss_count <= 3'($countones(quad_valid & ~found_complete));
    end
  end

  logic [ENTRY_W-1:0] tg_entry;
  logic [15:0]        tg_served;
  logic [TAGS-1:0]    tg_hold;
  logic               tg_no_victim;
  logic               tg_round_end;
  logic [3:0][4:0]    push_victim;
  logic [3:0][1:0]    push_select;

  always_ff @(posedge stage_clk) begin
    tg_entry         <= ta_entry;
    tg_served        <= served;
    tg_hold          <= hold;
    tg_no_victim     <= no_victim;
    tg_round_end     <= ta_round_end;
    push_victim      <= victim;
    push_select      <= victim_select;
    tg_quad_complete <= found_complete;
    for (int q = 0; q < 4; q++) begin
      tg_slot[q] <= encode32(match[q]);
    end
    tg_position      <= ta_position;
    tg_column        <= ta_column;
    tg_row           <= ta_row;
    tg_macro_used    <= ta_macro_used;
    tg_macro_quad    <= ta_macro_quad;
    tg_macro_word    <= ta_macro_word;
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      push_id[q] = push_victim[push_select[q]];
    end
  end

  always_comb begin
    lookup.valid     = tg_lookup;
    lookup.entry     = tg_entry;
    lookup.served    = tg_served;
    lookup.hold      = tg_hold;
    lookup.no_victim = tg_no_victim;
    lookup.round_end = tg_round_end;
  end

endmodule
