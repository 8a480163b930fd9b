module tex_apb
  import tex_pkg::*;
(
  input  logic              apb_pclk,
  input  logic              apb_rst_n,
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              test_en,

  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  output descriptor_t [7:0] descriptors,
  input  logic [2:0]        hit_count,
  input  logic [2:0]        miss_count,
  input  logic              busy
);

  logic        request;
  logic [4:0]  address;
  logic        write;
  logic [31:0] write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        read_error;

  tex_apb_slave u_slave (
    .apb_pclk    (apb_pclk),
    .apb_rst_n   (apb_rst_n),
    .core_rst_n  (core_rst_n),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .request     (request),
    .address     (address),
    .write       (write),
    .write_data  (write_data),
    .acknowledge (acknowledge),
    .read_data   (read_data),
    .read_error  (read_error)
  );

  tex_registers u_registers (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (test_en),
    .request     (request),
    .address     (address),
    .write       (write),
    .write_data  (write_data),
    .acknowledge (acknowledge),
    .read_data   (read_data),
    .read_error  (read_error),
    .descriptors (descriptors),
    .hit_count   (hit_count),
    .miss_count  (miss_count),
    .busy        (busy)
  );

endmodule
