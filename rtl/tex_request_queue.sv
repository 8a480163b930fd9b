module tex_request_queue
  import tex_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  input  logic              req_valid,
  output logic              req_ready,
  input  request_t          req_data,
  input  descriptor_t [7:0] descriptors,

  output logic              issue_valid,
  output request_t          issue_request,
  output descriptor_t       issue_descriptor,
  output logic              issue_second,
  input  logic              issue,

  input  logic              handover,
  input  logic              flush,
  output logic              busy
);

  localparam int DEPTH = 3;

  request_t    request    [DEPTH];
  descriptor_t descriptor [DEPTH];

  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] count;
  logic [1:0] pending;
  logic [2:0] issue_select;
  logic       second;
  logic       head_first_done;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // entry storage
  logic push;

  assign req_ready = (count != 2'd3);
  assign push      = req_valid & req_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;
    logic entry_clk;

    assign write = push & (tail == 2'(i));

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    request_t    stored_request;
    descriptor_t stored_descriptor;

    // the descriptor is taken at acceptance, so a later rewrite of the slot never reaches this quad
    always_ff @(posedge entry_clk) begin
      stored_request    <= req_data;
      stored_descriptor <= descriptors[req_data.slot];
    end

    assign request[i]    = stored_request;
    assign descriptor[i] = stored_descriptor;
  end

  // next pass to issue, selected by a one-hot register to keep the read mux shallow
  logic issue_trilinear;
  logic issue_last;

  always_comb begin
    issue_request    = '0;
    issue_descriptor = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_request    |= request[i] & {$bits(request_t){issue_select[i]}};
      issue_descriptor |= descriptor[i] & {$bits(descriptor_t){issue_select[i]}};
    end
  end

  assign issue_valid     = (pending != 2'd0);
  assign issue_second    = second;
  assign issue_trilinear = (issue_request.filter == FILTER_TRILINEAR);
  assign issue_last      = !issue_trilinear | second;

  // handover of the oldest request
  logic head_trilinear;
  logic pop;
  logic advance;

  assign head_trilinear = (request[head].filter == FILTER_TRILINEAR);
  assign pop            = handover & (!head_trilinear | head_first_done);
  assign advance        = issue & issue_valid & issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head            <= '0;
      tail            <= '0;
      count           <= '0;
      pending         <= '0;
      issue_select    <= 3'b001;
      second          <= 1'b0;
      head_first_done <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);

      if (push) begin
        tail <= next_index(tail);
      end

      if (pop) begin
        head            <= next_index(head);
        head_first_done <= 1'b0;
      end else if (handover) begin
        head_first_done <= 1'b1;
      end

      // a flush sends everything not yet handed over again, from the oldest request
      if (flush) begin
        pending      <= count + 2'(push);
        issue_select <= 3'b001 << head;
        second       <= head_first_done;
      end else begin
        pending <= pending + 2'(push) - 2'(advance);
        if (advance) begin
          issue_select <= {issue_select[1:0], issue_select[2]};
        end
        if (issue & issue_valid) begin
          second <= !issue_last;
        end
      end
    end
  end

  assign busy = (count != 2'd0);

endmodule
