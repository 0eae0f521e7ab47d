// Bank assertion cases

module gmvc_bank_assert_tb;

  logic        clk;
  logic        rst_n;

  // Lookup pipeline ports
  logic        in_valid;
  logic [19:0] in_key;
  logic        credit;
  logic        cmp_valid;
  logic [19:0] cmp_key;
  logic [7:0]  cmp_set;
  logic [42:0] cmp_fill;
  logic [7:0]  issue_set;
  logic        free_any;
  logic        alloc;
  logic        alloc_way;
  logic [19:0] alloc_other_tag;
  logic        wr_valid;
  logic        wr_install;
  logic        wr_way;
  logic [63:0] wr_tag_word;
  logic        wake;
  logic        res_valid;
  logic        res_hit;
  logic [3:0]  res_slot;
  logic [1:0]  res_vtx;
  logic [3:0]  res_mshr;
  logic [62:0] res_vertex;
  logic        parity_error;

  // Result port inputs, driven apart from the lookup
  logic        result_cmp_valid;
  logic        result_done_valid;
  logic        rs_valid;
  logic [1:0]  rs_kind;
  logic [3:0]  rs_slot;
  logic [1:0]  rs_vtx;
  logic [3:0]  rs_mshr;
  logic [62:0] rs_vertex;
  logic [4:0]  count_event;

  string test_name;
  int    cycle;

  // Key 0 falls in set 0
  localparam logic [19:0] KEY = 20'h00000;
  localparam logic [7:0]  SET = 8'h00;

  gmvc_bank_lookup u_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_key          (in_key),
    .in_fill         (43'h0),
    .in_slot         (4'h1),
    .in_vtx          (2'h0),
    .credit          (credit),
    .cmp_valid       (cmp_valid),
    .cmp_key         (cmp_key),
    .cmp_set         (cmp_set),
    .cmp_fill        (cmp_fill),
    .issue_set       (issue_set),
    .issue_pending   (2'b00),
    .join_hit        (1'b0),
    .join_index      (4'h0),
    .free_any        (free_any),
    .free_index      (4'h0),
    .alloc           (alloc),
    .alloc_way       (alloc_way),
    .alloc_other_tag (alloc_other_tag),
    .wr_valid        (wr_valid),
    .wr_install      (wr_install),
    .wr_set          (SET),
    .wr_way          (wr_way),
    .wr_tag_word     (wr_tag_word),
    .wr_vertex_word  (64'h0),
    .invalidate      (1'b0),
    .wake            (wake),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_slot        (res_slot),
    .res_vtx         (res_vtx),
    .res_mshr        (res_mshr),
    .res_vertex      (res_vertex),
    .parity_error    (parity_error)
  );

  gmvc_bank_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmp_valid    (result_cmp_valid),
    .res_valid    (result_cmp_valid),
    .res_hit      (1'b1),
    .res_slot     (4'h2),
    .res_vtx      (2'h1),
    .res_mshr     (4'h3),
    .res_vertex   (63'h0),
    .parity_error (1'b0),
    .done_valid   (result_done_valid),
    .done_mshr    (4'h3),
    .done_vertex  (63'h0),
    .rs_valid     (rs_valid),
    .rs_kind      (rs_kind),
    .rs_slot      (rs_slot),
    .rs_vtx       (rs_vtx),
    .rs_mshr      (rs_mshr),
    .rs_vertex    (rs_vertex),
    .count_event  (count_event)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) cycle++;

  // Stop a run that hangs
  initial begin
    #20000;
    fail("watchdog");
    $finish;
  end

  function void note(string message);
    $display("[%4d] %s: %s", cycle, test_name, message);
  endfunction

  function void fail(string message);
    $display("ASSERT BENCH FAIL: %s", message);
    $error("%s", message);
  endfunction

  task automatic idle();
    in_valid = 1'b0;
    in_key = KEY;
    free_any = 1'b1;
    wr_valid = 1'b0;
    wr_install = 1'b0;
    wr_way = 1'b0;
    wr_tag_word = 64'h0;
    wake = 1'b0;
    result_cmp_valid = 1'b0;
    result_done_valid = 1'b0;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    note("reset asserted");
    cycles(3);
    rst_n = 1'b1;
    note("reset released");
    cycles(2);
  endtask

  // Both at once is the bad input: a completion beside a compare
  task automatic result_inputs(bit together);
    result_cmp_valid = 1'b1;
    result_done_valid = together;
    cycles(1);
    result_cmp_valid = 1'b0;
    result_done_valid = 1'b1;
    cycles(1);
    result_done_valid = 1'b0;
    cycles(2);
  endtask

  // A miss with no free register stalls. A wake in the stall cycle is the bad input: the stall
  // then sets no wait, and the queue flag is stale in the next cycle.
  task automatic stall(bit woken);
    free_any = 1'b0;
    in_valid = 1'b1;
    in_key = KEY ^ 20'h00100;
    cycles(1);
    in_valid = 1'b0;
    if (!(cmp_valid && !res_valid)) fail("the lookup did not stall");
    wake = woken;
    cycles(1);
    wake = 1'b0;
    cycles(3);

    // Free a register and let the replay through
    free_any = 1'b1;
    wake = 1'b1;
    cycles(1);
    wake = 1'b0;
    cycles(4);
  endtask

  // Installing the key in both ways is the bad input
  task automatic install_and_look_up(bit both);
    wr_valid = 1'b1;
    wr_install = 1'b1;
    wr_way = 1'b0;
    wr_tag_word = {12'h0, KEY, 12'h0, KEY};
    cycles(1);
    if (both) begin
      wr_way = 1'b1;
      cycles(1);
    end
    wr_valid = 1'b0;
    wr_install = 1'b0;
    cycles(1);
    in_valid = 1'b1;
    in_key = KEY;
    cycles(1);
    in_valid = 1'b0;
    if (!(cmp_valid && res_hit)) fail("the installed key missed");
    cycles(4);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_name)) test_name = "clean";
    idle();
    cycle = 0;

    // Start with the reset high, as a netlist from a random state may see it
    rst_n = 1'b1;
    cycles(2);

    case (test_name)
      "clean": begin
        note("bad result inputs before any reset, which the assertion must pass over");
        result_inputs(1'b1);
        reset_pulse();
        note("bad result inputs during a reset");
        rst_n = 1'b0;
        result_inputs(1'b1);
        rst_n = 1'b1;
        cycles(2);
        note("a compare, then a completion");
        result_inputs(1'b0);
        note("a stall that waits");
        stall(1'b0);
        note("a key installed in way 0 and looked up");
        install_and_look_up(1'b0);
      end
      "stall_wake": begin
        reset_pulse();
        note("a stall with a completion in the same cycle");
        stall(1'b1);
      end
      "both_ways": begin
        reset_pulse();
        note("one key installed in both ways and looked up");
        install_and_look_up(1'b1);
      end
      "completion_compare": begin
        reset_pulse();
        note("a completion beside a compare");
        result_inputs(1'b1);
      end
      default: fail($sformatf("no case %s", test_name));
    endcase

    note("done");
    $display("ASSERT BENCH END %s", test_name);
    $finish;
  end

endmodule
