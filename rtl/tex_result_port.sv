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

  logic [DEPTH-1:0]   complete;
  logic [DEPTH-1:0]   complete_next;
  logic [DEPTH:0]     complete_above;
  logic [DEPTH:0]     complete_below;
  logic [DEPTH-1:0]   write_slot;
  logic [1:0][31:0]   low   [DEPTH];
  logic [1:0][31:0]   high  [DEPTH];
  logic [7:0]         tag   [DEPTH];
  logic               pop;
  logic [COUNT_W-1:0] pending;
  logic [COUNT_W-1:0] pending_next;
  logic               ready_idle;
  logic               ready_issue;
  logic               ready_any;

  // queue with its head in slot 0
  // complete slots form a run from slot 0 and the quad being assembled sits
  // just above them, so its slot moves down by one whenever the head leaves
  assign pop = complete[0] & res_ready;

  assign complete_above = {1'b0, complete};
  assign complete_below = {complete, 1'b1};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        write_slot[i] = complete[i] & ~complete_above[i + 1];
      end else begin
        write_slot[i] = ~complete[i] & complete_below[i];
      end
    end
  end

  // slot fields
  // pixels 0 and 1 come with half 0, pixels 2 and 3 and the tag with half 1
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             low_write;
    logic             high_write;
    logic             low_clk;
    logic             high_clk;
    logic [1:0][31:0] low_next;
    logic [1:0][31:0] high_next;
    logic [7:0]       tag_next;
    logic [1:0][31:0] low_value;
    logic [1:0][31:0] high_value;
    logic [7:0]       tag_value;

    assign low_write  = write_valid & ~write_half & write_slot[i];
    assign high_write = write_valid & write_half & write_slot[i];

    if (i + 1 < DEPTH) begin : g_shift
      assign low_next  = low_write ? write_color : low[i + 1];
      assign high_next = high_write ? write_color : high[i + 1];
      assign tag_next  = high_write ? write_tag : tag[i + 1];
    end else begin : g_top
      assign low_next  = write_color;
      assign high_next = write_color;
      assign tag_next  = write_tag;
    end

    tex_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write | pop),
      .test_enable (test_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_value <= low_next;
    end

    tex_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write | pop),
      .test_enable (test_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      high_value <= high_next;
      tag_value  <= tag_next;
    end

    assign low[i]  = low_value;
    assign high[i] = high_value;
    assign tag[i]  = tag_value;
  end

  // complete flags
  always_comb begin
    complete_next = pop ? (complete >> 1) : complete;
    if (write_valid & write_half) begin
      complete_next = complete_next | write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      complete <= complete_next;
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

  assign res_valid      = complete[0];
  assign res_data.tag   = tag[0];
  assign res_data.color = {high[0], low[0]};

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    pending <= COUNT_W'(DEPTH));

endmodule
