`timescale 1ns/1ps

module tex_tb_l2_model
  import tex_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [39:0]  l2_req_data,

  output logic         l2_fill_valid,
  input  logic         l2_fill_ready,
  output logic [4:0]   l2_fill_id,
  output logic [1:0]   l2_fill_beat,
  output logic [511:0] l2_fill_data
);

  typedef struct {
    int          id;
    logic [1:0]  beat;
    logic [34:0] tile;
    longint      due;
    bit          stray;
  } beat_t;

  // settings, changed by the tests
  logic [31:0] seed = 32'd1;
  int          request_ready_pct = 100;
  int          fill_valid_pct = 100;
  int          min_delay = 2;
  int          max_delay = 12;
  int          stray_pct = 0;
  bit          hold = 1'b0;

  // a nonzero stream takes the place of the simulator's generator, so that a run repeats
  logic [31:0] stream = '0;

  // state seen by the tests
  int          errors = 0;
  longint      cycle = 0;
  int          requests = 0;
  int          beats = 0;
  int          strays = 0;
  bit [31:0]   outstanding = '0;
  logic [34:0] id_tile[32];
  bit [3:0]    delivered[32];

  beat_t       pool[$];
  beat_t       shown;
  bit          showing = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: l2 model at %t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void abandon();
    pool.delete();
    outstanding = '0;
    showing = 1'b0;
    for (int i = 0; i < 32; i++) begin
      delivered[i] = '0;
    end
    l2_fill_valid = 1'b0;
  endfunction

  function automatic int pending_beats();
    return pool.size() + (showing ? 1 : 0);
  endfunction

  // beats of one fill id, or of all when the id is negative, fall due at once
  function automatic void bring_forward(int id);
    foreach (pool[i]) begin
      if (id < 0 || pool[i].id == id) begin
        pool[i].due = cycle;
      end
    end
  endfunction

  function automatic int draw(int high, int low = 0);
    if (stream == '0) begin
      return $urandom_range(high, low);
    end
    return draw_next(stream, high, low);
  endfunction

  initial begin
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_beat = '0;
    l2_fill_data = '0;
    for (int i = 0; i < 32; i++) begin
      delivered[i] = '0;
      id_tile[i] = '0;
    end
  end

  // both sides abandon tile requests on a core reset
  always @(negedge rst_n) begin
    abandon();
  end

  initial begin
    forever begin
      @(posedge clk);
      cycle++;

      // tile requests
      if (rst_n === 1'b1 && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
        int id;
        id = int'(l2_req_data[39:35]);
        if ($isunknown(l2_req_data)) begin
          fail($sformatf("tile request with unknown bits %h", l2_req_data));
        end else if (outstanding[id]) begin
          fail($sformatf("fill id %0d requested again for tile %h while tile %h has %0d beats to come",
                         id, l2_req_data[34:0], id_tile[id], 4 - $countones(delivered[id])));
        end else begin
          outstanding[id] = 1'b1;
          id_tile[id] = l2_req_data[34:0];
          delivered[id] = '0;
          requests++;
          for (int b = 0; b < 4; b++) begin
            beat_t item;
            item.id = id;
            item.beat = 2'(b);
            item.tile = l2_req_data[34:0];
            item.due = cycle + longint'(draw(max_delay, min_delay));
            item.stray = 1'b0;
            pool.push_back(item);
          end
        end
      end

      // fill beats
      if (rst_n === 1'b1 && showing && l2_fill_ready === 1'b1) begin
        showing = 1'b0;
        if (shown.stray) begin
          strays++;
        end else begin
          delivered[shown.id][shown.beat] = 1'b1;
          beats++;
          if (&delivered[shown.id]) begin
            outstanding[shown.id] = 1'b0;
          end
        end
      end

      @(negedge clk);
      l2_req_ready = (draw(99) < request_ready_pct);
      if (!showing) begin
        l2_fill_valid = 1'b0;
        if (rst_n === 1'b1 && !hold && draw(99) < fill_valid_pct) begin
          pick_beat();
        end
      end
    end
  end

  // one ready beat in any order across ids, at times a repeat of a quarter already written
  task automatic pick_beat();
    int ready[$];
    int choice;
    int candidates[$];

    if (stray_pct > 0 && draw(99) < stray_pct) begin
      for (int i = 0; i < 32; i++) begin
        if (outstanding[i] && delivered[i] != '0) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() > 0) begin
        int id = candidates[draw(candidates.size() - 1)];
        int b;
        do begin
          b = draw(3);
        end while (!delivered[id][b]);
        shown.id = id;
        shown.beat = 2'(b);
        shown.tile = id_tile[id];
        shown.stray = 1'b1;
        show(~fill_beat(seed ^ 32'h5A5A_5A5A, id_tile[id], 2'(b)));
        return;
      end
    end

    foreach (pool[i]) begin
      if (pool[i].due <= cycle) begin
        ready.push_back(i);
      end
    end
    if (ready.size() == 0) begin
      return;
    end
    choice = ready[draw(ready.size() - 1)];
    shown = pool[choice];
    pool.delete(choice);
    show(fill_beat(seed, shown.tile, shown.beat));
  endtask

  task automatic show(logic [511:0] data);
    showing = 1'b1;
    l2_fill_valid = 1'b1;
    l2_fill_id = 5'(shown.id);
    l2_fill_beat = shown.beat;
    l2_fill_data = data;
  endtask

endmodule
