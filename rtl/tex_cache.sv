module tex_cache
  import tex_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  window_t            window,
  output lookup_t            lookup,
  output logic [TAGS-1:0]    tile_complete,
  input  logic [TAGS-1:0]    held,
  output logic               fill_pending,

  output logic               l2_req_valid,
  input  logic               l2_req_ready,
  output logic [39:0]        l2_req_data,

  input  logic               l2_fill_valid,
  output logic               l2_fill_ready,
  input  logic [4:0]         l2_fill_id,
  input  logic [1:0]         l2_fill_beat,
  input  logic [511:0]       l2_fill_data,

  output crossbar_t          xbar,
  output logic [7:0][63:0]   capture,
  output logic [2:0]         hit_count,
  output logic [2:0]         miss_count,
  output logic               busy
);

  // fill register
  logic         bubble;
  logic         awaiting;
  logic         write_done;
  logic [4:0]   fill_id;
  logic [1:0]   fill_beat;
  logic [511:0] fill_data;
  logic         fill_busy;

  tex_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data),
    .awaiting      (awaiting),
    .window_fill   (window.fill),
    .write_done    (write_done),
    .fill_pending  (fill_pending),
    .bubble        (bubble),
    .fill_id       (fill_id),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .busy          (fill_busy)
  );

  // TA
  logic [TAGS-1:0]        pending;
  logic [TAGS-1:0]        allocated;
  logic                   ta_lookup;
  logic                   ta_fill;
  logic [ENTRY_W-1:0]     ta_entry;
  logic                   ta_round_end;
  logic [3:0]             ta_quad_valid;
  logic [3:0][TILE_W-1:0] ta_quad_address;
  logic [15:0][3:0]       ta_texel_quad;
  logic [15:0][3:0]       ta_position;
  logic [2:0][1:0]        ta_column;
  logic [2:0][1:0]        ta_row;
  logic [7:0]             ta_macro_used;
  logic [7:0][1:0]        ta_macro_quad;
  logic [7:0][1:0]        ta_macro_word;
  logic [TAGS-1:0]        ta_candidate;

  tex_tile_addr u_tile_addr (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .window          (window),
    .bubble          (bubble),
    .pending         (pending),
    .held            (held),
    .allocated       (allocated),
    .ta_lookup       (ta_lookup),
    .ta_fill         (ta_fill),
    .ta_entry        (ta_entry),
    .ta_round_end    (ta_round_end),
    .ta_quad_valid   (ta_quad_valid),
    .ta_quad_address (ta_quad_address),
    .ta_texel_quad   (ta_texel_quad),
    .ta_position     (ta_position),
    .ta_column       (ta_column),
    .ta_row          (ta_row),
    .ta_macro_used   (ta_macro_used),
    .ta_macro_quad   (ta_macro_quad),
    .ta_macro_word   (ta_macro_word),
    .ta_candidate    (ta_candidate)
  );

  // TG
  logic [4:0]        read_id;
  logic [TILE_W-1:0] read_address;
  logic [3:0]        push_valid;
  logic [3:0][4:0]   push_id;
  logic              tg_lookup;
  logic              tg_fill;
  logic [3:0]        tg_quad_complete;
  logic [3:0][4:0]   tg_slot;
  logic [15:0][3:0]  tg_position;
  logic [2:0][1:0]   tg_column;
  logic [2:0][1:0]   tg_row;
  logic [7:0]        tg_macro_used;
  logic [7:0][1:0]   tg_macro_quad;
  logic [7:0][1:0]   tg_macro_word;

  tex_tag_array u_tag_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .ta_lookup        (ta_lookup),
    .ta_fill          (ta_fill),
    .ta_entry         (ta_entry),
    .ta_round_end     (ta_round_end),
    .ta_quad_valid    (ta_quad_valid),
    .ta_quad_address  (ta_quad_address),
    .ta_texel_quad    (ta_texel_quad),
    .ta_position      (ta_position),
    .ta_column        (ta_column),
    .ta_row           (ta_row),
    .ta_macro_used    (ta_macro_used),
    .ta_macro_quad    (ta_macro_quad),
    .ta_macro_word    (ta_macro_word),
    .ta_candidate     (ta_candidate),
    .held             (held),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .query_id         (l2_fill_id),
    .query_beat       (l2_fill_beat),
    .query_awaiting   (awaiting),
    .read_id          (read_id),
    .read_address     (read_address),
    .pending          (pending),
    .tile_complete    (tile_complete),
    .allocated        (allocated),
    .push_valid       (push_valid),
    .push_id          (push_id),
    .lookup           (lookup),
    .hit_count        (hit_count),
    .miss_count       (miss_count),
    .tg_lookup        (tg_lookup),
    .tg_fill          (tg_fill),
    .tg_quad_complete (tg_quad_complete),
    .tg_slot          (tg_slot),
    .tg_position      (tg_position),
    .tg_column        (tg_column),
    .tg_row           (tg_row),
    .tg_macro_used    (tg_macro_used),
    .tg_macro_quad    (tg_macro_quad),
    .tg_macro_word    (tg_macro_word)
  );

  // tile requests
  logic queue_busy;

  tex_l2_queue u_l2_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .push_valid   (push_valid),
    .push_id      (push_id),
    .read_id      (read_id),
    .read_address (read_address),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_data  (l2_req_data),
    .busy         (queue_busy)
  );

  // SA, SD and crossbar control
  logic array_busy;

  tex_data_array u_data_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .tg_lookup        (tg_lookup),
    .tg_fill          (tg_fill),
    .tg_entry         (lookup.entry),
    .tg_served        (lookup.served),
    .tg_quad_complete (tg_quad_complete),
    .tg_slot          (tg_slot),
    .tg_position      (tg_position),
    .tg_column        (tg_column),
    .tg_row           (tg_row),
    .tg_macro_used    (tg_macro_used),
    .tg_macro_quad    (tg_macro_quad),
    .tg_macro_word    (tg_macro_word),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .write_done       (write_done),
    .xbar             (xbar),
    .capture          (capture),
    .busy             (array_busy)
  );

  assign busy = fill_busy | queue_busy | array_busy | (|pending) | ta_lookup | ta_fill | tg_lookup | tg_fill;

endmodule
