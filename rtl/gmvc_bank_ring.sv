// Bank ring node

module gmvc_bank_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [23:0] ring_in,
  output logic [23:0] ring_out,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  count_event,
  output logic        inject_parity
);

  // Events: lookups, hits, misses, fills delivered, parity errors.
  // The parity-error count saturates, so that a snapshot never reads a wrapped count.
  gmvc_ring_node #(
    .HAS_INJECT (1),
    .SATURATE   (5'b10000)
  ) u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .clk           (clk),
    .rst_n         (rst_n),
    .count_event   (count_event),
    .inject_parity (inject_parity)
  );

endmodule
