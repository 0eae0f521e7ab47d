// Guardant-MVC top level

module gmvc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [199:0] rsp_data,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [1:0]   ld_op,
  input  logic [8:0]   ld_addr,
  input  logic [127:0] ld_data,

  input  logic [23:0]  ring_in,
  output logic [23:0]  ring_out,

  // scan
  // Chains 0 to 9 take the top's own clk flops and chain 10 its ring_clk flops, and bank b takes
  // chains 11 + 5b to 15 + 5b in the bank's order. Each chain is kept at 1,100 flops or fewer to
  // cut the test time, because the longest chain of release 1.1 held 9,752 flops and took 97.5 us
  // a load at a 100 MHz shift.
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [30:0]  scan_in,
  output logic [30:0]  scan_out
);

  // Synchronize both resets

  logic core_reset_n;
  logic ring_reset_n;

  gmvc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  gmvc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Pipeline the resets to the top units and the partitions

  logic       top_rst_n;
  logic [3:0] bank_rst_n;
  logic       top_ring_rst_n;
  logic [3:0] bank_ring_rst_n;
  logic [1:0] node_ring_rst_n;

  always_ff @(posedge clk) begin
    top_rst_n <= core_reset_n;
    bank_rst_n <= {4{top_rst_n}};
  end

  // Delay node 0 by the partitions' own ring reset register, so that the whole ring leaves reset
  // in one cycle
  always_ff @(posedge ring_clk) begin
    top_ring_rst_n <= ring_reset_n;
    bank_ring_rst_n <= {4{top_ring_rst_n}};
    node_ring_rst_n <= {node_ring_rst_n[0], top_ring_rst_n};
  end

  // Mirror the partitions' own reset register, so that no port opens before the last copy releases
  logic ports_enabled;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      ports_enabled <= 1'b0;
    end else begin
      ports_enabled <= bank_rst_n[0];
    end
  end

  // Keep the load path out of reset until the last load that ld_ready let in has been written.
  // ld_ready falls one cycle after top_rst_n, so a load accepted at that edge is captured, and
  // written one cycle later, before this stage clears the capture.
  logic load_rst_n;

  always_ff @(posedge clk) begin
    load_rst_n <= top_rst_n;
  end

  // Close the request and response handshakes at once when rst_n falls

  logic ports_open;
  logic req_ready_state;
  logic rsp_valid_state;
  logic ld_ready_state;
  logic load_pause;
  logic req_accept;
  logic rsp_taken;
  logic ld_accept;

  // Clear the gate register without a clock, so that the ports stay closed from the fall of rst_n
  // until the release. Taking top_rst_n makes it one more stage of the reset pipeline.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= top_rst_n;
    end
  end

  // The pins also take rst_n itself, so that their fall is one timed path from the reset input
  assign req_ready = req_ready_state && ports_open && rst_n;
  assign rsp_valid = rsp_valid_state && ports_open && rst_n;
  assign req_accept = req_valid && req_ready_state && ports_open;
  assign rsp_taken = rsp_ready && rsp_valid_state && ports_open;

  // ld_ready comes from registers and changes only at a rising edge of clk, so that the L1, which
  // sees it across the core, takes a load in the very cycles in which the block does. It falls one
  // cycle after top_rst_n. After each accepted load that holds a fill read, it falls for one cycle
  // while a fill is in the fill server, so that the read is not held again.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      ld_ready_state <= 1'b0;
    end else begin
      ld_ready_state <= ports_enabled && !load_pause;
    end
  end

  // Gate the port with load_rst_n as well. Both registers take arbitrary values at power-up, and
  // a load taken while the load path is in reset would be lost. From the first edge on,
  // ld_ready_state is never set without load_rst_n, so the gate changes nothing in operation.
  assign ld_ready = ld_ready_state && load_rst_n;
  assign ld_accept = ld_valid && ld_ready;

  // Bank port bundles

  logic [3:0]   lk_valid;
  logic [79:0]  lk_key;
  logic [171:0] lk_fill;
  logic [15:0]  lk_slot;
  logic [7:0]   lk_vtx;
  logic [3:0]   lk_credit;
  logic [3:0]   rs_valid;
  logic [7:0]   rs_kind;
  logic [15:0]  rs_slot;
  logic [7:0]   rs_vtx;
  logic [15:0]  rs_mshr;
  logic [251:0] rs_vertex;
  logic [3:0]   ms_valid;
  logic [15:0]  ms_mshr;
  logic [79:0]  ms_key;
  logic [171:0] ms_fill;
  logic [3:0]   ms_credit;
  logic         fl_valid;
  logic [417:0] fl_record;

  // Intake, crossbar and response assembly

  logic [3:0]   alloc_slot;
  logic         slot_free_next;
  logic         head_valid;
  logic [3:0]   head_slot;
  logic [59:0]  head_key;
  logic [5:0]   head_bank;
  logic [128:0] head_fill;
  logic         head_done;

  gmvc_intake u_intake (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .ports_enabled  (ports_enabled),
    .req_accept     (req_accept),
    .req_data       (req_data[52:0]),
    .alloc_slot     (alloc_slot),
    .slot_free_next (slot_free_next),
    .ready_state    (req_ready_state),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_key       (head_key),
    .head_bank      (head_bank),
    .head_fill      (head_fill),
    .head_done      (head_done)
  );

  gmvc_xbar u_xbar (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .head_key   (head_key),
    .head_bank  (head_bank),
    .head_fill  (head_fill),
    .head_done  (head_done),
    .lk_valid   (lk_valid),
    .lk_key     (lk_key),
    .lk_fill    (lk_fill),
    .lk_slot    (lk_slot),
    .lk_vtx     (lk_vtx),
    .lk_credit  (lk_credit)
  );

  gmvc_collect u_collect (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .req_accept      (req_accept),
    .req_tag         (req_data[63:53]),
    .alloc_slot      (alloc_slot),
    .slot_free_next  (slot_free_next),
    .rs_valid        (rs_valid),
    .rs_kind         (rs_kind),
    .rs_slot         (rs_slot),
    .rs_vtx          (rs_vtx),
    .rs_mshr         (rs_mshr),
    .rs_vertex       (rs_vertex),
    .rsp_taken       (rsp_taken),
    .rsp_valid_state (rsp_valid_state),
    .rsp_data        (rsp_data)
  );

  // Fill server and load port

  logic record_event;
  logic load_event;
  logic invalidate_event;

  gmvc_fill_server u_fill_server (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .load_rst_n       (load_rst_n),
    .scan_en          (scan_en),
    .ms_valid         (ms_valid),
    .ms_mshr          (ms_mshr),
    .ms_key           (ms_key),
    .ms_fill          (ms_fill),
    .ms_credit        (ms_credit),
    .fl_valid         (fl_valid),
    .fl_record        (fl_record),
    .ld_accept        (ld_accept),
    .ld_op            (ld_op),
    .ld_addr          (ld_addr),
    .ld_data          (ld_data),
    .load_pause       (load_pause),
    .record_event     (record_event),
    .load_event       (load_event),
    .invalidate_event (invalidate_event)
  );

  // Hold every node's ring input at 0 from the moment ring_rst_n falls, so that no frame in flight
  // or entering acts on a node while the nodes' own reset is still on its way. ring_open is cleared
  // as ports_open is. It opens two cycles after the release, before the nodes leave their own
  // reset, so it never holds back a frame.
  logic ring_open;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_open <= 1'b0;
    end else begin
      ring_open <= top_ring_rst_n;
    end
  end

  // Count top events on node 0 of the control ring

  logic [4:0]  count_event;
  logic [23:0] ring_link [5];
  logic [23:0] ring_feed [5];
  logic        node_inject;

  assign ring_feed[0] = ring_in & {24{ring_open}};

  for (genvar node = 1; node < 5; node++) begin : g_ring_feed
    assign ring_feed[node] = ring_link[node - 1] & {24{ring_open}};
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      count_event[1:0] <= 2'b00;
    end else begin
      count_event[1:0] <= {rsp_taken, req_accept};
    end
  end

  assign count_event[2] = record_event;
  assign count_event[3] = load_event;
  assign count_event[4] = invalidate_event;

  gmvc_ring_node #(
    .NODE_ID    (0),
    .HAS_INJECT (0)
  ) u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (node_ring_rst_n[1]),
    .ring_in       (ring_feed[0]),
    .ring_out      (ring_link[0]),
    .clk           (clk),
    .rst_n         (top_rst_n),
    .count_event   (count_event),
    .inject_parity (node_inject)
  );

  // Chain the four bank partitions

  gmvc_bank u_bank0 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (bank_rst_n[0]),
    .ring_rst_n (bank_ring_rst_n[0]),
    .lk_valid   (lk_valid[0]),
    .lk_key     (lk_key[19:0]),
    .lk_fill    (lk_fill[42:0]),
    .lk_slot    (lk_slot[3:0]),
    .lk_vtx     (lk_vtx[1:0]),
    .lk_credit  (lk_credit[0]),
    .rs_valid   (rs_valid[0]),
    .rs_kind    (rs_kind[1:0]),
    .rs_slot    (rs_slot[3:0]),
    .rs_vtx     (rs_vtx[1:0]),
    .rs_mshr    (rs_mshr[3:0]),
    .rs_vertex  (rs_vertex[62:0]),
    .ms_valid   (ms_valid[0]),
    .ms_mshr    (ms_mshr[3:0]),
    .ms_key     (ms_key[19:0]),
    .ms_fill    (ms_fill[42:0]),
    .ms_credit  (ms_credit[0]),
    .fl_valid   (fl_valid),
    .fl_record  (fl_record),
    .ring_in    (ring_feed[1]),
    .ring_out   (ring_link[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:11]),
    .scan_out   (scan_out[15:11])
  );

  gmvc_bank u_bank1 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (bank_rst_n[1]),
    .ring_rst_n (bank_ring_rst_n[1]),
    .lk_valid   (lk_valid[1]),
    .lk_key     (lk_key[39:20]),
    .lk_fill    (lk_fill[85:43]),
    .lk_slot    (lk_slot[7:4]),
    .lk_vtx     (lk_vtx[3:2]),
    .lk_credit  (lk_credit[1]),
    .rs_valid   (rs_valid[1]),
    .rs_kind    (rs_kind[3:2]),
    .rs_slot    (rs_slot[7:4]),
    .rs_vtx     (rs_vtx[3:2]),
    .rs_mshr    (rs_mshr[7:4]),
    .rs_vertex  (rs_vertex[125:63]),
    .ms_valid   (ms_valid[1]),
    .ms_mshr    (ms_mshr[7:4]),
    .ms_key     (ms_key[39:20]),
    .ms_fill    (ms_fill[85:43]),
    .ms_credit  (ms_credit[1]),
    .fl_valid   (fl_valid),
    .fl_record  (fl_record),
    .ring_in    (ring_feed[2]),
    .ring_out   (ring_link[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[20:16]),
    .scan_out   (scan_out[20:16])
  );

  gmvc_bank u_bank2 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (bank_rst_n[2]),
    .ring_rst_n (bank_ring_rst_n[2]),
    .lk_valid   (lk_valid[2]),
    .lk_key     (lk_key[59:40]),
    .lk_fill    (lk_fill[128:86]),
    .lk_slot    (lk_slot[11:8]),
    .lk_vtx     (lk_vtx[5:4]),
    .lk_credit  (lk_credit[2]),
    .rs_valid   (rs_valid[2]),
    .rs_kind    (rs_kind[5:4]),
    .rs_slot    (rs_slot[11:8]),
    .rs_vtx     (rs_vtx[5:4]),
    .rs_mshr    (rs_mshr[11:8]),
    .rs_vertex  (rs_vertex[188:126]),
    .ms_valid   (ms_valid[2]),
    .ms_mshr    (ms_mshr[11:8]),
    .ms_key     (ms_key[59:40]),
    .ms_fill    (ms_fill[128:86]),
    .ms_credit  (ms_credit[2]),
    .fl_valid   (fl_valid),
    .fl_record  (fl_record),
    .ring_in    (ring_feed[3]),
    .ring_out   (ring_link[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[25:21]),
    .scan_out   (scan_out[25:21])
  );

  gmvc_bank u_bank3 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (bank_rst_n[3]),
    .ring_rst_n (bank_ring_rst_n[3]),
    .lk_valid   (lk_valid[3]),
    .lk_key     (lk_key[79:60]),
    .lk_fill    (lk_fill[171:129]),
    .lk_slot    (lk_slot[15:12]),
    .lk_vtx     (lk_vtx[7:6]),
    .lk_credit  (lk_credit[3]),
    .rs_valid   (rs_valid[3]),
    .rs_kind    (rs_kind[7:6]),
    .rs_slot    (rs_slot[15:12]),
    .rs_vtx     (rs_vtx[7:6]),
    .rs_mshr    (rs_mshr[15:12]),
    .rs_vertex  (rs_vertex[251:189]),
    .ms_valid   (ms_valid[3]),
    .ms_mshr    (ms_mshr[15:12]),
    .ms_key     (ms_key[79:60]),
    .ms_fill    (ms_fill[171:129]),
    .ms_credit  (ms_credit[3]),
    .fl_valid   (fl_valid),
    .fl_record  (fl_record),
    .ring_in    (ring_feed[4]),
    .ring_out   (ring_link[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[30:26]),
    .scan_out   (scan_out[30:26])
  );

  // ring_out also takes ring_rst_n itself, so that its fall is one timed path from the reset input
  assign ring_out = ring_link[4] & {24{ring_open && ring_rst_n}};

  // Top chains are stitched into the netlist after placement
  assign scan_out[10:0] = 11'b0;

  // Tie off inputs that nothing reads
  logic unused_inputs;
  assign unused_inputs = &{1'b0, scan_in[10:0], req_data[127:64], node_inject};

endmodule
