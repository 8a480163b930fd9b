module tex_l2_queue
  import tex_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  input  logic [3:0]          push_valid,
  input  logic [3:0][4:0]     push_id,

  output logic [4:0]          read_id,
  input  logic [TILE_W-1:0]   read_address,

  output logic                l2_req_valid,
  input  logic                l2_req_ready,
  output logic [39:0]         l2_req_data,

  output logic                busy
);

  // every fill id is queued at most once while its tag is pending, so 32 slots never overflow
  logic [TAGS-1:0][4:0] slot;
  logic [4:0]           write_pointer;
  logic [4:0]           read_pointer;
  logic [5:0]           count;

  // pushes in quadrant order
  logic [3:0][4:0] push_slot;
  logic [2:0]      push_count;

  always_comb begin
    push_count = '0;
    for (int q = 0; q < 4; q++) begin
      push_slot[q] = write_pointer + 5'(push_count);
      push_count   = push_count + 3'(push_valid[q]);
    end
  end

  logic load;

  assign read_id = slot[read_pointer];
  assign load    = (count != '0) & (~l2_req_valid | l2_req_ready);

  // queue storage
  logic storage_clk;

  tex_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (|push_valid),
    .test_enable (test_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (push_valid[q]) begin
        slot[push_slot[q]] <= push_id[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(push_count);
      read_pointer  <= read_pointer + 5'(load);
      count         <= count + 6'(push_count) - 6'(load);
    end
  end

  // request register
  logic request_clk;

  tex_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else if (load) begin
      l2_req_valid <= 1'b1;
    end else if (l2_req_ready) begin
      l2_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge request_clk) begin
    l2_req_data <= {read_id, read_address};
  end

  assign busy = (count != '0) | l2_req_valid;

endmodule
