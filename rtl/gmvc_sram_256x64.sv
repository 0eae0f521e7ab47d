// SRAM 256x64 wrapper

module gmvc_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // Gate the clock with the chip enable
  // The macro model draws clock-pin energy on every edge, also with ce low.
  gmvc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
