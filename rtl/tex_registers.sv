module tex_registers
  import tex_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  input  logic              request,
  input  logic [4:0]        address,
  input  logic              write,
  input  logic [31:0]       write_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,
  output logic              read_error,

  output descriptor_t [7:0] descriptors,
  input  logic [2:0]        hit_count,
  input  logic [2:0]        miss_count,
  input  logic              busy
);

  localparam logic [4:0]  CONTROL_INDEX    = 5'd16;
  localparam logic [4:0]  STATUS_INDEX     = 5'd17;
  localparam logic [4:0]  HIT_COUNT_INDEX  = 5'd18;
  localparam logic [4:0]  MISS_COUNT_INDEX = 5'd19;
  localparam logic [4:0]  ID_INDEX         = 5'd20;
  localparam logic [31:0] ID_VALUE         = 32'h5445_5801;
  localparam logic [3:0]  MAX_SIZE_LOG2    = 4'd10;

  // request detector
  logic request_sync;
  logic request_seen;
  logic respond;
  logic perform;

  tex_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // the acknowledge follows the request even in reset, so every request gets
  // exactly one answer. a request seen in reset or still up when it ends is
  // answered with an error and never acted on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign respond = request_sync & !acknowledge;
  assign perform = respond & !request_seen & rst_n;

  // write decode
  logic       write_enable;
  logic [7:0] low_write;
  logic [7:0] high_write;
  logic       clear;

  assign write_enable = perform & write;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      low_write[n]  = write_enable & (address == 5'(2 * n));
      high_write[n] = write_enable & (address == 5'(2 * n + 1));
    end
  end

  assign clear = write_enable & (address == CONTROL_INDEX) & write_data[0];

  // high word fields, sizes above 10 stored as 10
  logic [3:0] width_log2;
  logic [3:0] height_log2;

  assign width_log2  = (write_data[11:8] > MAX_SIZE_LOG2) ? MAX_SIZE_LOG2 : write_data[11:8];
  assign height_log2 = (write_data[15:12] > MAX_SIZE_LOG2) ? MAX_SIZE_LOG2 : write_data[15:12];

  // staged low words and descriptors
  for (genvar n = 0; n < 8; n++) begin : g_slot
    logic        staged_clk;
    logic        descriptor_clk;
    logic [31:0] staged_low;
    descriptor_t descriptor;

    tex_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      (low_write[n] | !rst_n),
      .test_enable (test_en),
      .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      if (!rst_n) begin
        staged_low <= '0;
      end else begin
        staged_low <= write_data;
      end
    end

    tex_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (high_write[n] | !rst_n),
      .test_enable (test_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (!rst_n) begin
        descriptor <= '0;
      end else begin
        descriptor.height_log2 <= height_log2;
        descriptor.width_log2  <= width_log2;
        descriptor.clamp_v     <= write_data[4];
        descriptor.clamp_u     <= write_data[3];
        descriptor.base        <= {write_data[2:0], staged_low};
      end
    end

    assign descriptors[n] = descriptor;
  end

  // counter increments
  logic [2:0]  hit_increment;
  logic [2:0]  miss_increment;
  logic [31:0] hit_total;
  logic [31:0] miss_total;

  // a clear also drops the increments of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hit_increment  <= '0;
      miss_increment <= '0;
    end else begin
      hit_increment  <= hit_count;
      miss_increment <= miss_count;
    end
  end

  // hit and miss counters
  logic hit_clk;
  logic miss_clk;

  tex_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      ((hit_increment != '0) | clear | !rst_n),
    .test_enable (test_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (!rst_n || clear) begin
      hit_total <= '0;
    end else begin
      hit_total <= hit_total + 32'(hit_increment);
    end
  end

  tex_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      ((miss_increment != '0) | clear | !rst_n),
    .test_enable (test_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    if (!rst_n || clear) begin
      miss_total <= '0;
    end else begin
      miss_total <= miss_total + 32'(miss_increment);
    end
  end

  // busy flag
  logic busy_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_flag <= 1'b0;
    end else begin
      busy_flag <= busy;
    end
  end

  // read selection
  logic [31:0] read_value;
  logic [2:0]  slot;

  assign slot = address[3:1];

  always_comb begin
    read_value = '0;
    if (!address[4]) begin
      if (address[0]) begin
        read_value[2:0]   = descriptors[slot].base[34:32];
        read_value[3]     = descriptors[slot].clamp_u;
        read_value[4]     = descriptors[slot].clamp_v;
        read_value[11:8]  = descriptors[slot].width_log2;
        read_value[15:12] = descriptors[slot].height_log2;
      end else begin
        read_value = descriptors[slot].base[31:0];
      end
    end else begin
      case (address)
        STATUS_INDEX:     read_value[0] = busy_flag;
        HIT_COUNT_INDEX:  read_value    = hit_total;
        MISS_COUNT_INDEX: read_value    = miss_total;
        ID_INDEX:         read_value    = ID_VALUE;
        default:          read_value    = '0;
      endcase
    end
  end

  // snapshot, stable while the acknowledge is up
  logic snapshot_clk;
  logic [31:0] snapshot_data;
  logic        snapshot_error;

  tex_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (test_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_data  <= read_value;
    snapshot_error <= request_seen | !rst_n;
  end

  assign read_data  = snapshot_data;
  assign read_error = snapshot_error;

endmodule
