`timescale 1ns/1ps

module tex_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 200;

  int     errors = 0;
  longint cycle = 0;
  int     transfers = 0;
  int     last_wait_cycles = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: apb at %t: %s", $realtime, message);
  endfunction

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // the master is reset with the slave, so it drops the transfer
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  // judged only from the first release of reset on, since the slave starts unknown
  bit armed = 1'b0;

  always @(posedge presetn) begin
    armed = 1'b1;
  end

  always @(posedge pclk) begin
    cycle++;
    if (armed && presetn === 1'b0 && (pready !== 1'b0 || pslverr !== 1'b0)) begin
      fail("PREADY or PSLVERR not low while the APB domain is in reset");
    end
    if (armed && presetn === 1'b1 && pready === 1'b1 && !(psel === 1'b1 && penable === 1'b1)) begin
      fail("PREADY high outside an access phase");
    end
  end

  // completed stays 0 when an APB reset or the time limit cuts the transfer off
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit completed);
    int waited = 0;

    rdata = '0;
    error = 1'b0;
    completed = 1'b0;
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      return;
    end
    penable = 1'b1;

    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready === 1'b1) begin
        break;
      end
      if (pready !== 1'b0) begin
        fail($sformatf("PREADY unknown at address %h", address));
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("transfer at address %h got no PREADY in %0d cycles", address, TIMEOUT_CYCLES));
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
    end

    rdata = prdata;
    error = pslverr;
    completed = 1'b1;
    last_wait_cycles = waited;
    transfers++;
    if ($isunknown(pslverr) || (!write && $isunknown(prdata))) begin
      fail($sformatf("unknown PSLVERR or PRDATA at address %h", address));
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

endmodule
