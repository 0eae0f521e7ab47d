// Cache bank partition

module gmvc_bank #(
  parameter int MSHR_COUNT = 12
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // lookup
  input  logic         lk_valid,
  input  logic [19:0]  lk_key,
  input  logic [42:0]  lk_fill,
  input  logic [3:0]   lk_slot,
  input  logic [1:0]   lk_vtx,
  output logic         lk_credit,

  // result
  output logic         rs_valid,
  output logic [1:0]   rs_kind,
  output logic [3:0]   rs_slot,
  output logic [1:0]   rs_vtx,
  output logic [3:0]   rs_mshr,
  output logic [62:0]  rs_vertex,

  // miss request
  output logic         ms_valid,
  output logic [3:0]   ms_mshr,
  output logic [19:0]  ms_key,
  output logic [42:0]  ms_fill,
  input  logic         ms_credit,

  // fill record
  input  logic         fl_valid,
  input  logic [417:0] fl_record,

  // control ring
  input  logic [23:0]  ring_in,
  output logic [23:0]  ring_out,

  // scan
  // Chains 0 to 3 take the clk flops and chain 4 the ring_clk flops. Each chain is kept at 1,100
  // flops or fewer to cut the test time, because the longest chain of release 1.1 held 9,752 flops
  // and took 97.5 us a load at a 100 MHz shift.
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // Pin registers

  logic         core_rst_n;
  logic         ring_reset_n;
  logic         lookup_valid;
  logic [19:0]  lookup_key;
  logic [42:0]  lookup_fill;
  logic [3:0]   lookup_slot;
  logic [1:0]   lookup_vtx;
  logic         record_valid;
  logic [417:0] record;
  logic         miss_credit;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
      record_valid <= 1'b0;
      miss_credit <= 1'b0;
    end else begin
      lookup_valid <= lk_valid;
      record_valid <= fl_valid;
      miss_credit <= ms_credit;
    end
  end

  // Capture the lookup buses without an enable, because lk_valid arrives late at the pins
  always_ff @(posedge clk) begin
    lookup_key <= lk_key;
    lookup_fill <= lk_fill;
    lookup_slot <= lk_slot;
    lookup_vtx <= lk_vtx;
  end

  // Take the fill record only with a valid fill, so that the decoder's multipliers stay still
  // between fills. Its clock gates take fl_valid straight from the pin.
  always_ff @(posedge clk) begin
    if (fl_valid) begin
      record <= fl_record;
    end
  end

  // Fill record fields

  logic invalidate;
  logic fill_valid;

  assign invalidate = record_valid && record[397];
  assign fill_valid = record_valid && !record[397];

  // Fill decoder

  logic        decoded_valid;
  logic [63:0] decoded_word;
  logic [3:0]  decoded_mshr;
  logic [19:0] decoded_key;

  gmvc_fill_decoder u_decoder (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (fill_valid),
    .in_corners (record[359:0]),
    .in_w0      (record[365:360]),
    .in_w1      (record[371:366]),
    .in_w2      (record[377:372]),
    .in_disp    (record[388:378]),
    .in_shift   (record[392:389]),
    .in_mshr    (record[396:393]),
    .in_key     (record[417:398]),
    .out_valid  (decoded_valid),
    .out_word   (decoded_word),
    .out_mshr   (decoded_mshr),
    .out_key    (decoded_key)
  );

  // Lookup pipeline

  logic        cmp_valid;
  logic [19:0] cmp_key;
  logic [7:0]  cmp_set;
  logic [42:0] cmp_fill;
  logic        join_hit;
  logic [3:0]  join_index;
  logic        free_any;
  logic [3:0]  free_index;
  logic [7:0]  issue_set;
  logic [1:0]  issue_pending;
  logic        alloc;
  logic        alloc_way;
  logic [19:0] alloc_other_tag;
  logic        wr_valid;
  logic        wr_install;
  logic [7:0]  wr_set;
  logic        wr_way;
  logic [63:0] wr_tag_word;
  logic [63:0] wr_vertex_word;
  logic        done_valid;
  logic [3:0]  done_mshr;
  logic [62:0] done_vertex;
  logic        res_valid;
  logic        res_hit;
  logic [3:0]  res_slot;
  logic [1:0]  res_vtx;
  logic [3:0]  res_mshr;
  logic [62:0] res_vertex;
  logic        parity_error;
  logic        inject_parity;
  logic [4:0]  count_event;

  gmvc_bank_lookup u_lookup (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (lookup_valid),
    .in_key          (lookup_key),
    .in_fill         (lookup_fill),
    .in_slot         (lookup_slot),
    .in_vtx          (lookup_vtx),
    .credit          (lk_credit),
    .cmp_valid       (cmp_valid),
    .cmp_key         (cmp_key),
    .cmp_set         (cmp_set),
    .cmp_fill        (cmp_fill),
    .issue_set       (issue_set),
    .issue_pending   (issue_pending),
    .join_hit        (join_hit),
    .join_index      (join_index),
    .free_any        (free_any),
    .free_index      (free_index),
    .alloc           (alloc),
    .alloc_way       (alloc_way),
    .alloc_other_tag (alloc_other_tag),
    .wr_valid        (wr_valid),
    .wr_install      (wr_install),
    .wr_set          (wr_set),
    .wr_way          (wr_way),
    .wr_tag_word     (wr_tag_word),
    .wr_vertex_word  (wr_vertex_word),
    .invalidate      (invalidate),
    .wake            (done_valid),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_slot        (res_slot),
    .res_vtx         (res_vtx),
    .res_mshr        (res_mshr),
    .res_vertex      (res_vertex),
    .parity_error    (parity_error)
  );

  // Miss registers

  gmvc_bank_mshr #(
    .MSHR_COUNT (MSHR_COUNT)
  ) u_mshr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cmp_valid       (cmp_valid),
    .cmp_key         (cmp_key),
    .cmp_set         (cmp_set),
    .cmp_fill        (cmp_fill),
    .join_hit        (join_hit),
    .join_index      (join_index),
    .free_any        (free_any),
    .free_index      (free_index),
    .issue_set       (issue_set),
    .issue_pending   (issue_pending),
    .alloc           (alloc),
    .alloc_way       (alloc_way),
    .alloc_other_tag (alloc_other_tag),
    .invalidate      (invalidate),
    .dec_valid       (decoded_valid),
    .dec_word        (decoded_word),
    .dec_mshr        (decoded_mshr),
    .dec_key         (decoded_key),
    .inject_parity   (inject_parity),
    .wr_valid        (wr_valid),
    .wr_install      (wr_install),
    .wr_set          (wr_set),
    .wr_way          (wr_way),
    .wr_tag_word     (wr_tag_word),
    .wr_vertex_word  (wr_vertex_word),
    .done_valid      (done_valid),
    .done_mshr       (done_mshr),
    .done_vertex     (done_vertex),
    .ms_valid        (ms_valid),
    .ms_mshr         (ms_mshr),
    .ms_key          (ms_key),
    .ms_fill         (ms_fill),
    .ms_credit       (miss_credit)
  );

  // Result port

  gmvc_bank_result u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmp_valid    (cmp_valid),
    .res_valid    (res_valid),
    .res_hit      (res_hit),
    .res_slot     (res_slot),
    .res_vtx      (res_vtx),
    .res_mshr     (res_mshr),
    .res_vertex   (res_vertex),
    .parity_error (parity_error),
    .done_valid   (done_valid),
    .done_mshr    (done_mshr),
    .done_vertex  (done_vertex),
    .rs_valid     (rs_valid),
    .rs_kind      (rs_kind),
    .rs_slot      (rs_slot),
    .rs_vtx       (rs_vtx),
    .rs_mshr      (rs_mshr),
    .rs_vertex    (rs_vertex),
    .count_event  (count_event)
  );

  // Ring node and counters

  gmvc_bank_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .count_event   (count_event),
    .inject_parity (inject_parity)
  );

  // Scan chains are stitched into the netlist after placement
  assign scan_out = 5'b0;

  logic unused_scan;
  assign unused_scan = &{1'b0, scan_mode, scan_in};

endmodule
