// Table memory: 128 words of 64 bits, one read and one masked write port, each on its own gated clock
module nlec_sram_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clock;
  logic write_clock;

  // Each port's clock runs only in the cycles that use it, since the macro's
  // power is on its clock pins whatever ren and wen say.
  nlec_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (read_clock)
  );

  nlec_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
