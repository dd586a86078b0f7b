// Wrapper for the 128x64 two-port register file macro with bit write mask.
module rf_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clock;
  logic read_clock;

  // Each port's clock pin draws its energy on every edge, enabled or not,
  // so each clock is stopped in cycles without an access on its port.
  cg_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (1'b0),
    .gclk        (write_clock)
  );

  cg_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (1'b0),
    .gclk        (read_clock)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clock),
    .rclk      (read_clock),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
