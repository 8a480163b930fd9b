module tex_result_port
  import tex_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             issue,
  output logic             lane_ready,
  output logic             lane_ready_one,

  input  logic             write_valid,
  input  logic             write_half,
  input  logic [1:0][31:0] write_color,
  input  logic [7:0]       write_tag,

  output logic             res_valid,
  input  logic             res_ready,
  output result_t          res_data,
  output logic             busy
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int QUEUE   = DEPTH - 1;
  localparam int INDEX_W = $clog2(QUEUE);

  // head register on the port, with the other quads in a queue behind it. a quad
  // is assembled in the queue's tail slot and moves to the head when the head is
  // free, in the same cycle as its second half when nothing is ahead of it, so it
  // leaves as early as from the head itself.
  logic               head_valid;
  logic [1:0][31:0]   head_low;
  logic [1:0][31:0]   head_high;
  logic [7:0]         head_tag;
  logic               pop;
  logic               head_free;

  logic [QUEUE-1:0]   complete;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;
  logic [1:0][31:0]   low   [QUEUE];
  logic [1:0][31:0]   high  [QUEUE];
  logic [7:0]         tag   [QUEUE];

  logic [COUNT_W-1:0] pending;
  logic [COUNT_W-1:0] pending_next;
  logic               ready_idle;
  logic               ready_issue;
  logic               ready_any;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(QUEUE - 1)) ? '0 : index + INDEX_W'(1);
  endfunction

  assign pop       = head_valid & res_ready;
  assign head_free = ~head_valid | pop;

  // queue slots
  logic second_write;
  logic read_complete;
  logic completing;
  logic head_load;

  assign second_write  = write_valid & write_half;
  assign read_complete = complete[read_index];
  assign completing    = second_write & (write_index == read_index) & ~read_complete;
  assign head_load     = head_free & (read_complete | completing);

  for (genvar i = 0; i < QUEUE; i++) begin : g_slot
    logic             low_write;
    logic             high_write;
    logic             low_clk;
    logic             high_clk;
    logic [1:0][31:0] low_value;
    logic [1:0][31:0] high_value;
    logic [7:0]       tag_value;

    assign low_write  = write_valid & ~write_half & (write_index == INDEX_W'(i));
    assign high_write = second_write & (write_index == INDEX_W'(i));

    tex_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write),
      .test_enable (test_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_value <= write_color;
    end

    tex_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write),
      .test_enable (test_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      high_value <= write_color;
      tag_value  <= write_tag;
    end

    assign low[i]  = low_value;
    assign high[i] = high_value;
    assign tag[i]  = tag_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete    <= '0;
      read_index  <= '0;
      write_index <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (head_load && read_index == INDEX_W'(i)) begin
          complete[i] <= 1'b0;
        end else if (second_write && write_index == INDEX_W'(i)) begin
          complete[i] <= 1'b1;
        end
      end
      if (head_load) begin
        read_index <= next_index(read_index);
      end
      if (second_write) begin
        write_index <= next_index(write_index);
      end
    end
  end

  // head
  logic head_clk;

  tex_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_low  <= low[read_index];
    head_high <= completing ? write_color : high[read_index];
    head_tag  <= completing ? write_tag : tag[read_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  // credits
  // a quad holds a credit from its first command until it leaves. the command
  // now on lane_cmd counts at once, so a grant taken in the same cycle never
  // shares the last credit with it. lane_ready leaves room for two quads, for
  // the two grants that the lane scheduler may hold, and lane_ready_one for one.
  assign pending_next = pending + COUNT_W'(issue) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= '0;
      ready_idle  <= 1'b1;
      ready_issue <= 1'b1;
      ready_any   <= 1'b1;
    end else begin
      pending     <= pending_next;
      ready_idle  <= pending_next < COUNT_W'(DEPTH - 1);
      ready_issue <= pending_next < COUNT_W'(DEPTH - 2);
      ready_any   <= pending_next < COUNT_W'(DEPTH);
    end
  end

  assign lane_ready     = issue ? ready_issue : ready_idle;
  assign lane_ready_one = issue ? ready_idle : ready_any;

  // a quad counts from its first lane command until its result leaves
  assign busy = pending != '0;

  assign res_valid      = head_valid;
  assign res_data.tag   = head_tag;
  assign res_data.color = {head_high, head_low};

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    pending <= COUNT_W'(DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(second_write && complete[write_index]));

endmodule
