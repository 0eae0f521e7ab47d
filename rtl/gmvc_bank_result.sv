// Bank result port

module gmvc_bank_result (
  input  logic        clk,
  input  logic        rst_n,

  // lookup result
  input  logic        cmp_valid,
  input  logic        res_valid,
  input  logic        res_hit,
  input  logic [3:0]  res_slot,
  input  logic [1:0]  res_vtx,
  input  logic [3:0]  res_mshr,
  input  logic [62:0] res_vertex,
  input  logic        parity_error,

  // completion
  input  logic        done_valid,
  input  logic [3:0]  done_mshr,
  input  logic [62:0] done_vertex,

  // partition output register
  output logic        rs_valid,
  output logic [1:0]  rs_kind,
  output logic [3:0]  rs_slot,
  output logic [1:0]  rs_vtx,
  output logic [3:0]  rs_mshr,
  output logic [62:0] rs_vertex,
  output logic [4:0]  count_event
);

  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MISS = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      count_event <= '0;
    end else begin
      rs_valid <= res_valid || done_valid;
      count_event <= {parity_error, done_valid, res_valid && !res_hit, res_valid && res_hit, res_valid};
    end
  end

  // Load only when a lookup is at compare or a completion is due
  always_ff @(posedge clk) begin
    if (cmp_valid || done_valid) begin
      rs_kind <= done_valid ? KIND_FILL : (res_hit ? KIND_HIT : KIND_MISS);
      rs_slot <= res_slot;
      rs_vtx <= res_vtx;
      rs_mshr <= done_valid ? done_mshr : res_mshr;
      rs_vertex <= done_valid ? done_vertex : res_vertex;
    end
  end

`ifndef SYNTHESIS
  // Check only after this partition has seen its reset low and then high, as in the lookup
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // A completion is due only in the cycle after a fill write, when no lookup is at compare
  a_completion_alone: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                                       !(cmp_valid && done_valid))
    else $error("gmvc_bank_result: completion meets a compare");
`endif

endmodule
