module tex_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [4:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [4:0] LAST_INDEX      = 5'd20;
  localparam logic [4:0] FIRST_READ_ONLY = 5'd17;

  typedef enum logic [1:0] {
    APB_IDLE    = 2'd0,
    APB_PENDING = 2'd1,
    APB_WAIT    = 2'd2,
    APB_RESPOND = 2'd3
  } apb_state_t;

  apb_state_t  apb_state;
  logic        apb_request;
  logic [4:0]  apb_address;
  logic        apb_write;
  logic [31:0] apb_write_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [2:0]  apb_core_reset_history;
  logic [2:0]  apb_settle;

  // synchronizers run without reset so they stay true across an apb reset
  logic acknowledge_sync;
  logic core_reset_sync;

  tex_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  tex_sync u_core_reset_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .async_in (!core_rst_n),
    .sync_out (core_reset_sync)
  );

  // core reset flag, held three cycles after it clears
  logic core_in_reset;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_core_reset_history <= '0;
    end else begin
      apb_core_reset_history <= {apb_core_reset_history[1:0], core_reset_sync};
    end
  end

  assign core_in_reset = core_reset_sync | (|apb_core_reset_history);

  // an acknowledge for a request withdrawn by the apb reset can still be on its
  // way, so no request is raised in the first three cycles after that reset
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_settle <= '0;
    end else begin
      apb_settle <= {apb_settle[1:0], 1'b1};
    end
  end

  logic request_allowed;

  assign request_allowed = !acknowledge_sync & apb_settle[2];

  // address decode
  logic [4:0] index;
  logic       decode_error;

  assign index        = paddr[6:2];
  assign decode_error = (paddr[11:7] != '0) | (index > LAST_INDEX) | (pwrite & (index >= FIRST_READ_ONLY));

  // transfer control
  logic accept;
  logic reject;
  logic raise;

  // a transfer is also taken up in its access phase, because its setup phase
  // can fall in the last cycles of an apb reset, before this logic has left it
  assign accept = (apb_state == APB_IDLE && psel) || apb_state == APB_PENDING;
  assign reject = accept & (decode_error | core_in_reset);
  assign raise  = accept & !reject & request_allowed;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      apb_request <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE,
        APB_PENDING: begin
          if (reject) begin
            apb_state   <= APB_RESPOND;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (raise) begin
            apb_state   <= APB_WAIT;
            apb_request <= 1'b1;
          end else if (accept) begin
            apb_state   <= APB_PENDING;
          end
        end

        // a core in reset still answers, with an error
        APB_WAIT: begin
          if (acknowledge_sync) begin
            apb_state   <= APB_RESPOND;
            apb_request <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= read_error;
          end
        end

        default: begin
          apb_state   <= APB_IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // held request fields, loaded only as the request rises
  always_ff @(posedge apb_pclk) begin
    if (raise) begin
      apb_address    <= index;
      apb_write      <= pwrite;
      apb_write_data <= pwdata;
    end
  end

  // read data, taken from the core snapshot once the acknowledge is seen
  always_ff @(posedge apb_pclk) begin
    if (apb_state == APB_WAIT && acknowledge_sync) begin
      apb_prdata <= (apb_write || read_error) ? '0 : read_data;
    end else if (apb_state != APB_RESPOND) begin
      apb_prdata <= '0;
    end
  end

  assign request    = apb_request;
  assign address    = apb_address;
  assign write      = apb_write;
  assign write_data = apb_write_data;

  assign prdata  = apb_prdata;
  assign pready  = apb_pready & apb_rst_n;
  assign pslverr = apb_pslverr & apb_rst_n;

endmodule
