// Guardant-MVC four-state reset check

`timescale 1ns/1ps

module gmvc_xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [199:0] rsp_data;
  logic         ld_valid;
  logic         ld_ready;
  logic [1:0]   ld_op;
  logic [8:0]   ld_addr;
  logic [127:0] ld_data;
  logic [23:0]  ring_in;
  logic [23:0]  ring_out;
  logic         scan_en;
  logic         scan_mode;
  logic [30:0]  scan_in;
  logic [30:0]  scan_out;

  gmvc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_op      (ld_op),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  bit     checking;
  int     errors;
  int     responses;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  function void report(string message);
    errors++;
    if (errors <= 20) $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  // Control outputs on the core clock, and response data whenever it is offered
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(req_ready)) report($sformatf("req_ready is %b", req_ready));
      if ($isunknown(ld_ready)) report($sformatf("ld_ready is %b", ld_ready));
      if ($isunknown(rsp_valid)) report($sformatf("rsp_valid is %b", rsp_valid));
      if (rsp_valid === 1'b1 && $isunknown(rsp_data)) report($sformatf("rsp_data is %h", rsp_data));
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1) responses++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out[23])) report($sformatf("ring_out valid bit is %b", ring_out[23]));
  end

  task automatic load(logic [1:0] op, logic [8:0] address, logic [127:0] data);
    @(negedge clk);
    ld_valid = 1'b1;
    ld_op = op;
    ld_addr = address;
    ld_data = data;
    @(posedge clk);
    while (ld_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    ld_valid = 1'b0;
  endtask

  // Request fields: tag, decimate, index, level, dir, three edges and the slot
  task automatic request(int slot, int level, int index, int tag);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = '0;
    req_data[63:0] = {11'(tag), 3'b010, 10'(index), 3'(level), 3'b001, 9'(3 * slot + 2), 9'(3 * slot + 1),
                      9'(3 * slot), 7'(slot)};
    @(posedge clk);
    while (req_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic ring_frame(logic write, int node, int register, logic [15:0] data);
    @(negedge ring_clk);
    ring_in = {1'b1, write, 3'(node), 3'(register), data};
    @(negedge ring_clk);
    ring_in = '0;
  endtask

  initial begin
    logic [383:0] descriptor;

    // Hold both resets with every input driven
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    rsp_ready = 1'b1;
    ld_valid = 1'b0;
    ld_op = '0;
    ld_addr = '0;
    ld_data = '0;
    ring_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    responses = 0;
    checking = 0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at cycle %0d", cycle);
    checking = 1;

    $display("xcheck: idle");
    repeat (100) @(negedge clk);

    // Descriptors sample displacement words 0 and 1 only, which are loaded
    $display("xcheck: loads, requests and ring frames");
    load(2'd1, 9'd0, {64'h0123_4567_89ab_cdef, 64'h0fed_cba9_8765_4321});
    for (int slot = 0; slot < 4; slot++) begin
      descriptor = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                    $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      descriptor[372:360] = 13'd0;
      descriptor[375:373] = 3'd0;
      load(2'd0, 9'(slot * 4 + 0), descriptor[127:0]);
      load(2'd0, 9'(slot * 4 + 1), descriptor[255:128]);
      load(2'd0, 9'(slot * 4 + 2), descriptor[383:256]);
    end
    load(2'd2, 9'd0, '0);
    fork
      for (int k = 0; k < 40; k++) request(k % 4, k % 4, k * 37, k);
      begin
        ring_frame(1'b1, 0, 1, 16'h0);
        ring_frame(1'b0, 2, 0, 16'h0);
        ring_frame(1'b0, 4, 2, 16'h0);
      end
      for (int k = 0; k < 200; k++) begin
        @(negedge clk);
        rsp_ready = (k % 5 != 0);
      end
    join
    rsp_ready = 1'b1;
    repeat (200) @(negedge clk);

    $display("xcheck: %0d responses taken", responses);
    if (responses != 40) report($sformatf("%0d responses instead of 40", responses));
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("four-state check failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
