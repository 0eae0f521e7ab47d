// Guardant-MVC top-level testbench

`timescale 1ns/1ps

module gmvc_tb;
  import gmvc_ref_pkg::*;
  import gmvc_stim_pkg::*;

  // Design ports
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

  localparam int TAGS           = 2048;
  localparam int BLOCK_SLOTS    = 16;
  localparam int LATENCY_BOUND  = 8;
  localparam int HIT_LATENCY    = 7;
  localparam int RING_IDS       = 4096;
  localparam int RING_RELEASE   = 7;
  localparam int HANG_CYCLES    = 20000;
  localparam int MISS_REGISTERS = 12;
  localparam int PARITY_ERRORS  = 65600;
  localparam int RESET_BANK     = 1;

  // Third key of a set beside a completion
  localparam int SECOND_LEAD    = 12;
  localparam int FILLER_SLOT    = 100;
  localparam int FILLER_LEAD    = 13;

  // Loads across a core reset
  localparam int STREAM_SLOT    = 104;
  localparam int READER_SLOT    = 108;
  localparam int STREAM_PAIR    = 400;
  localparam int STREAM_LOADS   = 8;

  // Load offered from power-up
  localparam int POWER_PAIR     = 300;

  // Invalidate-all 8 cycles after the twelfth miss of a bank finds every register allocated, and
  // the first of the twelve answers at least 10 cycles later. Its record needs 2 cycles to reach
  // the banks, and a response leaves 4 cycles after its fill completes, so 7 cycles still land it
  // ahead of the first completion.
  localparam int CLOSE_DELAY    = 8;
  localparam int CLOSE_MARGIN   = 7;

  // Load streams beside misses. Alone such a miss is answered after about 40 cycles, and beside
  // each of the three streams seeds 1 to 8 gave at most 67. The bound adds half of that, and stays
  // far below the stream's length, for which a fill could wait before loads were paced.
  localparam int IDLE_SLOT      = 127;
  localparam int STREAM_LENGTH  = 300;
  localparam int MISS_BOUND     = 100;

  // Run settings
  string  test_name;
  int     seed;
  bit     trace;
  real    period_ns;
  longint cycle;
  longint ring_cycle;
  int     errors;

  // Models and stimulus
  gmvc_ref_model   model;
  gmvc_cache_model cache;
  gmvc_stimulus    stim;

  // Request queue
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  gap;
    logic [31:0]  after_invalidates;
  } request_item_t;

  request_item_t request_queue [$];
  int            request_gap_count;
  bit            request_popped;

  // Load queue
  typedef struct packed {
    logic [1:0]   op;
    logic [8:0]   address;
    logic [127:0] data;
    logic [15:0]  gap;
    logic         follow;
    logic [10:0]  follow_tag;
    logic [15:0]  delay;
    logic         once;
  } load_item_t;

  load_item_t load_queue [$];
  int         load_gap_count;
  bit         load_popped;

  // Requests in flight, by tag
  request_t     tag_request     [TAGS];
  bit           tag_busy        [TAGS];
  bit           tag_outstanding [TAGS];
  bit           tag_all_hit     [TAGS];
  logic [199:0] tag_expected    [TAGS];
  logic [199:0] tag_seen        [TAGS];
  longint       tag_accept      [TAGS];
  longint       tag_answer      [TAGS];
  int           tag_latency     [TAGS];
  int           tag_limit       [TAGS];
  logic [3:0]   tag_isolated    [TAGS];
  bit           tag_exact       [TAGS];
  int           tag_epoch       [TAGS];
  int           next_tag;
  int           outstanding;
  int           outstanding_misses;
  int           outstanding_exact;
  int           quiet_epoch;
  longint       last_load_cycle;
  int           hit_order [$];
  int           max_outstanding;
  int           slot_outstanding [SLOTS];
  int           slot_queued      [SLOTS];
  int           accepted_total;
  int           responses_total;
  longint       last_progress;

  // Load-port state and the two rules of the L1
  bit     slot_named      [SLOTS];
  bit     slot_dirty      [SLOTS];
  int     invalidates_accepted;
  int     invalidates_queued;
  longint last_invalidate_cycle;
  int     slot_gate [SLOTS];

  // What the ring counters should hold
  bit cache_known;
  int window_invalidates;
  bit window_odd_loads;

  // One value per key between invalidates, as the mesh rule requires
  logic [62:0] key_value [logic [19:0]];

  // Response port
  int     rsp_mode;
  int     rsp_ready_percent;
  bit     rsp_presented;
  longint rsp_first_cycle;

  // Core reset release
  bit     release_pending;
  longint release_cycle;
  bit     release_req_seen;
  bit     release_ld_seen;
  bit     release_req_taken;
  bit     release_ld_taken;
  bit     release_ld_fell;
  int     reset_edges = -1;
  real    last_rise = -1.0;

  // What the L1 sees of the load port
  logic   ld_ready_seen = 1'b0;
  int     load_waits = 0;
  int     accepted_loads = 0;
  int     loads_refused = 0;
  bit     power_load_waiting = 0;
  int     power_edges = 0;
  int     power_load_edge = -1;

  // Figures
  int hit_latency_max [BANKS];

  // Ring
  frame_t      ring_queue    [$];
  int          ring_queue_id [$];
  frame_t      ring_pipe       [5];
  int          ring_pipe_id    [5];
  bit          ring_pipe_known [5];
  frame_t      ring_result   [RING_IDS];
  bit          ring_finished [RING_IDS];
  bit          ring_lost     [RING_IDS];
  int          ring_next_id;
  int          ring_guard;
  longint      ring_reset_fall;
  logic [15:0] ctrl_shadow [NODES];
  logic [15:0] ring_regs   [NODES][8];
  bit          ring_idle_random;

  bit traffic_done;

  // Reporting

  function void fail(string message);
    errors++;
    $display("ERROR [cycle %0d, %0t] %s", cycle, $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $error("bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function void note(string message);
    $display("[%8d] %s: %s", cycle, test_name, message);
  endfunction

  function string describe(request_t request);
    return $sformatf("tag %0d slot %0d level %0d index %0d decimate %b dir %b edges %0d/%0d/%0d",
                     request.tag, request.slot, request.level, request.index, request.decimate,
                     request.dir, request.edge0, request.edge1, request.edge2);
  endfunction

  // Clocks

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock at an odd phase, because it is asynchronous to clk
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Port checks

  a_reset_quiet: assert property (@(posedge clk) !rst_n |-> !req_ready && !rsp_valid)
    else fail($sformatf("core in reset but req_ready %b rsp_valid %b", req_ready, rsp_valid));

  always @(ld_ready)
    if (last_rise >= 0.0 && $realtime != last_rise)
      fail($sformatf("ld_ready changed to %b away from a rising edge of clk", ld_ready));

  // The L1 sits across the core and sees ld_ready 550 ps late, which is this share of the 909 ps
  // period. It counts a load as taken when ld_valid and its own view of ld_ready are high.
  localparam real LOAD_BUDGET = 0.605;

  always @(ld_ready) ld_ready_seen <= #(LOAD_BUDGET * period_ns) ld_ready;

  // Note the rising edge at which the L1 counts the power-up load as taken
  always @(posedge clk) begin
    power_edges++;
    if (power_load_waiting && ld_valid && ld_ready_seen) begin
      power_load_edge = power_edges;
      power_load_waiting = 0;
    end
  end

  a_response_stable: assert property (@(posedge clk) disable iff (!rst_n)
                                      rsp_valid && !rsp_ready |=> rsp_valid && $stable(rsp_data))
    else fail("response changed or dropped before it was taken");

  // Monitor on the core clock

  always @(negedge rst_n) reset_edges = 0;

  always @(posedge clk) begin
    cycle++;
    last_rise = $realtime;
    if (rst_n) begin
      if (release_pending) check_release();
      if (req_valid && req_ready) accept_request();
    end
    if (ld_valid && ld_ready_seen) accept_load();
    else if (ld_valid && rst_n) load_waits++;

    // ld_ready falls at the second rising edge after rst_n falls, and the loads taken up to then
    // still count. A pulse shorter than a cycle resets the core all the same.
    if (reset_edges >= 0) begin
      reset_edges++;
      if (!rst_n && reset_edges > 2 && ld_ready !== 1'b0)
        fail($sformatf("ld_ready %b at rising edge %0d of a core reset", ld_ready, reset_edges));
      if (reset_edges == 2) settle_core_reset();
      if (rst_n && reset_edges >= 2) reset_edges = -1;
    end

    if (rst_n) begin
      if (!rsp_ready) quiet_epoch++;
      if (rsp_valid) begin
        if (!rsp_presented) begin
          rsp_presented = 1;
          rsp_first_cycle = cycle;
        end
        if (rsp_ready) begin
          take_response();
          rsp_presented = 0;
        end
      end else begin
        rsp_presented = 0;
      end
      if (outstanding > BLOCK_SLOTS) fail($sformatf("%0d requests held, more than %0d", outstanding, BLOCK_SLOTS));
    end
    if ((outstanding > 0 || request_queue.size() > 0 || load_queue.size() > 0)
        && cycle - last_progress > HANG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: %0d outstanding, %0d requests and %0d loads queued",
                     HANG_CYCLES, outstanding, request_queue.size(), load_queue.size()));
      $display("BENCH FAIL: hang");
      $error("hang");
      $finish;
    end
  end

  function void check_release();
    if (req_ready && !release_req_seen) release_req_taken = req_valid;
    if (!ld_ready_seen) release_ld_fell = 1;
    if (ld_ready_seen && release_ld_fell && !release_ld_seen) release_ld_taken = ld_valid;
    if (req_ready) release_req_seen = 1;
    if (ld_ready_seen && release_ld_fell) release_ld_seen = 1;
    if (cycle - release_cycle >= LATENCY_BOUND + 1) begin
      if (!release_req_seen) fail("req_ready did not rise within 8 cycles of the reset release");
      if (!release_ld_seen) fail("ld_ready did not rise within 8 cycles of the reset release");
      release_pending = 0;
    end
  endfunction

  function void accept_request();
    request_t request;
    vertex_triple_t vertices;
    logic [199:0] expected;
    int tag;
    int hits;
    int unloaded;
    int per_bank [BANKS];
    int most;
    bit all_resident;

    request = request_t'(req_data[63:0]);
    tag = int'(request.tag);
    if (request_queue.size() == 0 || request_queue[0].data != req_data) begin
      fail("accepted request is not the one offered first");
    end else begin
      void'(request_queue.pop_front());
    end
    request_popped = 1;
    slot_queued[request.slot]--;
    last_progress = cycle;
    accepted_total++;

    a_l1_invalidate_before_use: assert (!slot_dirty[request.slot])
      else fail($sformatf("L1 rule broken: slot %0d named after a reload without invalidate-all",
                          request.slot));
    if (tag_outstanding[tag]) fail($sformatf("tag %0d accepted twice", tag));

    vertices = request_vertices(request);
    unloaded = model.unloaded_reads;
    expected = model.response(request);
    if (model.unloaded_reads != unloaded)
      fail($sformatf("stimulus reads memory that was never loaded: %s", describe(request)));
    for (int n = 0; n < 3; n++) begin
      if (key_value.exists(vertices[n].key) && key_value[vertices[n].key] != expected[11 + 63 * n +: 63])
        fail($sformatf("stimulus gives key %h two values: %s", vertices[n].key, describe(request)));
      key_value[vertices[n].key] = expected[11 + 63 * n +: 63];
    end

    // Predict hits and counts where the cache contents are known
    foreach (per_bank[b]) per_bank[b] = 0;
    for (int n = 0; n < 3; n++) per_bank[vertices[n].bank]++;
    most = 0;
    foreach (per_bank[b]) if (per_bank[b] > most) most = per_bank[b];
    all_resident = 1;
    for (int n = 0; n < 3; n++) if (!cache.resident(vertices[n])) all_resident = 0;
    tag_limit[tag] = 0;
    tag_isolated[tag] = '0;
    tag_all_hit[tag] = 0;
    tag_exact[tag] = 0;
    if (cache_known && (outstanding == 0 || (outstanding_misses == 0 && all_resident))) begin
      cache.uncertain = 0;
      hits = cache.access(vertices, expected);
      if (cache.uncertain) cache_known = 0;
      tag_all_hit[tag] = (hits == 3);
      if (hits == 3 && outstanding == 0 && cycle - last_invalidate_cycle > 40) begin
        tag_limit[tag] = LATENCY_BOUND + most - 1;
        if (most == 1) for (int n = 0; n < 3; n++) tag_isolated[tag][vertices[n].bank] = 1'b1;
      end
    end else begin
      cache_known = 0;
      for (int n = 0; n < 3; n++) cache.count[vertices[n].bank + 1][0]++;
      cache.forget_outcomes();
    end
    cache.count[0][0]++;

    // Distinct-bank hits behind only such hits, with no other traffic, answer in exactly 7 cycles
    if (tag_all_hit[tag] && most == 1 && rsp_mode == 0 && outstanding == outstanding_exact
        && cycle - last_invalidate_cycle > 40 && cycle - last_load_cycle > 16) begin
      tag_exact[tag] = 1;
      tag_epoch[tag] = quiet_epoch;
      outstanding_exact++;
    end

    // Requests that hit with no miss in flight must answer in the order accepted
    if (tag_all_hit[tag] && outstanding_misses == 0) hit_order.push_back(tag);
    if (trace) $display("[%8d] accept %s", cycle, describe(request));
    tag_outstanding[tag] = 1;
    tag_request[tag] = request;
    tag_expected[tag] = expected;
    tag_accept[tag] = cycle;
    outstanding++;
    if (!tag_all_hit[tag]) outstanding_misses++;
    if (outstanding > max_outstanding) max_outstanding = outstanding;
    slot_outstanding[request.slot]++;
    slot_named[request.slot] = 1;
  endfunction

  function void accept_load();
    load_item_t item;
    int slot;
    int word;

    if (load_queue.size() == 0 || load_queue[0].op != ld_op || load_queue[0].address != ld_addr
        || load_queue[0].data != ld_data) begin
      fail("accepted load is not the one offered first");
    end else begin
      item = load_queue.pop_front();
    end
    load_popped = 1;
    accepted_loads++;
    last_progress = cycle;
    last_load_cycle = cycle;
    quiet_epoch++;

    case (ld_op)
      2'd0: begin
        if (ld_addr[1:0] == 2'd2) begin
          slot = int'(ld_addr[8:2]);
          a_l1_descriptor_quiet: assert (slot_outstanding[slot] == 0)
            else fail($sformatf("L1 rule broken: descriptor of slot %0d overwritten with %0d requests outstanding",
                                slot, slot_outstanding[slot]));
          if (slot_named[slot]) slot_dirty[slot] = 1;
        end
        if (ld_addr[1:0] == 2'd3) window_odd_loads = 1;
      end
      2'd1: begin
        for (int k = 0; k < 2; k++) begin
          word = 2 * int'(ld_addr) + k;
          for (int s = 0; s < SLOTS; s++) begin
            if (model.uses_word(s, word)) begin
              a_l1_words_quiet: assert (slot_outstanding[s] == 0)
                else fail($sformatf("L1 rule broken: displacement word %0d of slot %0d overwritten with %0d requests outstanding",
                                    word, s, slot_outstanding[s]));
              if (slot_named[s]) slot_dirty[s] = 1;
            end
          end
        end
      end
      2'd2: begin
        invalidates_accepted++;
        window_invalidates++;
        last_invalidate_cycle = cycle;
        cache.count[0][4]++;
        foreach (slot_named[s]) begin
          slot_named[s] = 0;
          slot_dirty[s] = 0;
        end
        key_value.delete();
        if (outstanding == 0) begin
          cache.clear_lines();
          cache_known = 1;
        end else begin
          cache_known = 0;
        end
      end
      default: window_odd_loads = 1;
    endcase
    if (ld_op == 2'd1 || (ld_op == 2'd0 && ld_addr[1:0] != 2'd3)) cache.count[0][3]++;
    if (trace) $display("[%8d] load op %0d address %0d", cycle, ld_op, ld_addr);
    model.load(ld_op, ld_addr, ld_data);
  endfunction

  function void take_response();
    vertex_triple_t vertices;
    int tag;
    int latency;
    tag = int'(rsp_data[10:0]);
    last_progress = cycle;
    if (!tag_outstanding[tag]) begin
      fail($sformatf("response with tag %0d, which is not outstanding", tag));
      return;
    end
    latency = int'(rsp_first_cycle - 1 - tag_accept[tag]);
    if (trace) $display("[%8d] answer tag %0d after %0d cycles", cycle, tag, latency);
    vertices = request_vertices(tag_request[tag]);
    for (int n = 0; n < 3; n++)
      if (rsp_data[11 + 63 * n +: 63] !== tag_expected[tag][11 + 63 * n +: 63]) begin
        fail($sformatf("%s, accepted at cycle %0d: vertex %0d (key %h, bank %0d, set %0d) expected %h, seen %h",
                       describe(tag_request[tag]), tag_accept[tag], n, vertices[n].key, vertices[n].bank,
                       vertices[n].set, tag_expected[tag][11 + 63 * n +: 63], rsp_data[11 + 63 * n +: 63]));
        $display("  %s", model.explain(tag_request[tag], vertices[n], rsp_data[11 + 63 * n +: 63]));
      end
    if (tag_exact[tag]) begin
      outstanding_exact--;
      if (tag_epoch[tag] == quiet_epoch && latency != HIT_LATENCY)
        fail($sformatf("tag %0d hit in three banks with no other traffic but answered after %0d cycles, not %0d",
                       tag, latency, HIT_LATENCY));
    end
    if (tag_limit[tag] > 0 && latency > tag_limit[tag])
      fail($sformatf("tag %0d hit in every bank but answered after %0d cycles, bound %0d",
                     tag, latency, tag_limit[tag]));
    for (int b = 0; b < BANKS; b++)
      if (tag_isolated[tag][b] && latency > hit_latency_max[b]) hit_latency_max[b] = latency;
    foreach (hit_order[k])
      if (hit_order[k] == tag) begin
        if (k != 0) fail($sformatf("tag %0d answered ahead of tag %0d, which hit and was accepted first",
                                   tag, hit_order[0]));
        hit_order.delete(k);
        break;
      end
    tag_seen[tag] = rsp_data;
    tag_answer[tag] = cycle;
    tag_latency[tag] = latency;
    tag_outstanding[tag] = 0;
    tag_busy[tag] = 0;
    outstanding--;
    if (!tag_all_hit[tag]) outstanding_misses--;
    slot_outstanding[tag_request[tag].slot]--;
    responses_total++;
    cache.count[0][1]++;
  endfunction

  // Drivers on the falling edge. Inputs change there and the monitor samples on the rising
  // edge, so neither races the design.

  always @(negedge clk) begin
    if (request_popped || !req_valid) begin
      request_popped = 0;
      req_valid = 1'b0;
      if (request_queue.size() > 0) begin
        if (request_gap_count < int'(request_queue[0].gap)) begin
          request_gap_count++;
        end else if (invalidates_accepted >= int'(request_queue[0].after_invalidates)) begin
          req_valid = 1'b1;
          req_data = request_queue[0].data;
          request_gap_count = 0;
        end
      end
    end
  end

  // A load can wait for a request's acceptance plus a delay, so that invalidate-all lands in an exact cycle
  always @(negedge clk) begin
    if (ld_valid && !load_popped && load_queue.size() > 0 && load_queue[0].once) begin
      void'(load_queue.pop_front());
      loads_refused++;
      load_popped = 1;
    end
    if (load_popped || !ld_valid) begin
      load_popped = 0;
      ld_valid = 1'b0;
      if (load_queue.size() > 0) begin
        if (load_gap_count < int'(load_queue[0].gap)) begin
          load_gap_count++;
        end else if (!load_queue[0].follow
                     || ((tag_outstanding[load_queue[0].follow_tag] || tag_answer[load_queue[0].follow_tag] > 0)
                         && cycle >= tag_accept[load_queue[0].follow_tag] + load_queue[0].delay - 1)) begin
          ld_valid = 1'b1;
          ld_op = load_queue[0].op;
          ld_addr = load_queue[0].address;
          ld_data = load_queue[0].data;
          load_gap_count = 0;
        end
      end
    end
  end

  always @(negedge clk) begin
    case (rsp_mode)
      0: rsp_ready = 1'b1;
      1: rsp_ready = ($urandom_range(0, 99) < rsp_ready_percent);
      default: rsp_ready = 1'b0;
    endcase
  end

  // Ring: send on the falling edge and compare each frame five cycles later

  always @(negedge ring_clk) begin
    frame_t observed;
    frame_t next;
    int id;
    ring_cycle++;
    observed = ring_out;

    // ring_out is 0 from the moment ring_rst_n falls. After the release no frame from before it
    // comes back, once the reset has had four cycles to reach the last node.
    if (!ring_rst_n) begin
      if (ring_out !== 24'h0)
        fail($sformatf("ring_out %h during ring reset", ring_out));
    end else if (ring_pipe_known[4]) begin
      check_frame(ring_pipe[4], observed, ring_pipe_id[4]);
    end else if (ring_cycle - ring_reset_fall > 4 && observed.valid !== 1'b0) begin
      fail($sformatf("frame %h left the ring after a ring reset", observed));
    end
    if (ring_pipe_id[4] >= 0 && !ring_pipe_known[4]) begin
      ring_lost[ring_pipe_id[4] % RING_IDS] = 1;
      ring_finished[ring_pipe_id[4] % RING_IDS] = 1;
    end

    // Shift the record of frames in flight and send the next one
    for (int k = 4; k > 0; k--) begin
      ring_pipe[k] = ring_pipe[k - 1];
      ring_pipe_id[k] = ring_pipe_id[k - 1];
      ring_pipe_known[k] = ring_pipe_known[k - 1];
    end
    if (ring_queue.size() > 0) begin
      next = ring_queue.pop_front();
      id = ring_queue_id.pop_front();
    end else begin
      next = '0;
      if (ring_idle_random) next = {1'b0, 23'($urandom)};
      id = -1;
    end
    ring_pipe[0] = next;
    ring_pipe_id[0] = id;
    ring_pipe_known[0] = ring_rst_n && ring_guard == 0;
    if (ring_guard > 0) ring_guard--;
    ring_in = next;
  end

  function void check_frame(frame_t sent, frame_t observed, int id);
    frame_t expected;
    expected = sent;
    expected.node = sent.node - 3'd5;
    if (sent.valid && sent.node < 3'd5 && !sent.write) expected.data = observed.data;
    if (observed !== expected)
      fail($sformatf("ring cycle %0d: frame %h came back as %h, expected %h", ring_cycle, sent, observed, expected));
    if (id >= 0) begin
      ring_result[id % RING_IDS] = observed;
      ring_finished[id % RING_IDS] = 1;
    end
  endfunction

  // Ring transactions

  function int ring_send(bit write, int node, int register, logic [15:0] data);
    frame_t frame;
    int id;
    frame.valid = 1'b1;
    frame.write = write;
    frame.node = 3'(node);
    frame.register = 3'(register);
    frame.data = data;
    id = ring_next_id++;
    ring_finished[id % RING_IDS] = 0;
    ring_lost[id % RING_IDS] = 0;
    ring_queue.push_back(frame);
    ring_queue_id.push_back(id);
    return id;
  endfunction

  // Leave one ring cycle without a frame
  function void ring_gap();
    ring_queue.push_back('0);
    ring_queue_id.push_back(-1);
  endfunction

  task automatic ring_wait(int id);
    int waited;
    waited = 0;
    while (!ring_finished[id % RING_IDS] && waited <= 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_finished[id % RING_IDS]) fail($sformatf("ring frame %0d did not return", id));
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_write(int node, int register, logic [15:0] data);
    int id;
    id = ring_send(1'b1, node, register, data);
    ring_wait(id);
    if (ring_lost[id % RING_IDS]) fail($sformatf("ring write to node %0d was lost", node));
  endtask

  task automatic ring_read(int node, int register, output logic [15:0] data);
    int id;
    id = ring_send(1'b0, node, register, 16'h0);
    ring_wait(id);
    if (ring_lost[id % RING_IDS]) fail($sformatf("ring read of node %0d was lost", node));
    data = ring_result[id % RING_IDS].data;
  endtask

  // Read with the first frame that the ring takes after a ring reset. Call it at the release,
  // before the next falling edge.
  task automatic ring_read_first(int node, int register, output logic [15:0] data);
    int id;
    if (ring_rst_n !== 1'b1 || ring_guard != RING_RELEASE || ring_queue.size() > 0)
      fail("bench: ring_read_first called away from a quiet release");
    repeat (RING_RELEASE) ring_gap();
    id = ring_send(1'b0, node, register, 16'h0);
    ring_wait(id);
    if (ring_lost[id % RING_IDS]) fail($sformatf("first read of node %0d after the ring reset was lost", node));
    data = ring_result[id % RING_IDS].data;
    note($sformatf("first frame after the ring reset read node %0d register %0d as %h", node, register, data));
  endtask

  // Longer ring sequences run in one service process, so that each is compiled once. Their loop
  // bounds are variables for the same reason, because constant loops are unrolled.

  localparam int JOB_READ_ALL  = 1;
  localparam int JOB_WRITE_ALL = 2;
  localparam int JOB_CLEAR     = 3;
  localparam int JOB_CHECK     = 4;
  localparam int JOB_SNAPSHOT  = 5;

  int          ring_job;
  int          ring_job_register;
  bit          ring_job_merge;
  logic [15:0] ring_job_data;
  string       ring_job_label;
  int          node_count;
  int          register_count;

  task automatic run_ring_job(int job);
    ring_job = job;
    while (ring_job != 0) @(negedge clk);
  endtask

  task automatic read_all_registers();
    run_ring_job(JOB_READ_ALL);
  endtask

  task automatic write_all_nodes(int register, bit merge_ctrl, logic [15:0] data);
    ring_job_register = register;
    ring_job_merge = merge_ctrl;
    ring_job_data = data;
    run_ring_job(JOB_WRITE_ALL);
  endtask

  // Hold every counter at zero, then let them count again
  task automatic clear_counters();
    wait_idle(4);
    run_ring_job(JOB_CLEAR);
    window_invalidates = 0;
    window_odd_loads = 0;
  endtask

  // Start a snapshot on every node and read all registers once it is done
  task automatic take_snapshot();
    run_ring_job(JOB_SNAPSHOT);
  endtask

  // Compare the counters of all five nodes with the bench's own counts
  task automatic check_counters(string label);
    wait_idle(8);
    ring_job_label = label;
    run_ring_job(JOB_CHECK);
  endtask

  // Read every register of every node into ring_regs, one frame a cycle
  task automatic service_read_all();
    int ids [NODES * 8];
    for (int k = 0; k < node_count * register_count; k++) ids[k] = ring_send(1'b0, k / 8, k % 8, 16'h0);
    for (int k = 0; k < node_count * register_count; k++) begin
      ring_wait(ids[k]);
      ring_regs[k / 8][k % 8] = ring_result[ids[k] % RING_IDS].data;
    end
  endtask

  task automatic service_write_all(int register, bit merge_ctrl, logic [15:0] data);
    int ids [NODES];
    for (int node = 0; node < node_count; node++)
      ids[node] = ring_send(1'b1, node, register, merge_ctrl ? (ctrl_shadow[node] | data) : data);
    for (int node = 0; node < node_count; node++) ring_wait(ids[node]);
  endtask

  // Each node reads STATUS seven cycles after it took the write that started its snapshot
  task automatic service_snapshot();
    int ids [NODES];
    for (int node = 0; node < node_count; node++) void'(ring_send(1'b1, node, REG_STATUS, 16'h0));
    ring_gap();
    ring_gap();
    for (int node = 0; node < node_count; node++) ids[node] = ring_send(1'b0, node, REG_STATUS, 16'h0);
    for (int node = 0; node < node_count; node++) begin
      ring_wait(ids[node]);
      if (ring_result[ids[node] % RING_IDS].data[0] !== 1'b0)
        fail($sformatf("node %0d snapshot still busy 7 ring cycles after it started", node));
    end
    service_read_all();
  endtask

  // Relations within one node that hold in every snapshot, because a node copies its five
  // counters in one cycle. Nodes take their snapshots at different times, so nothing is compared across them.
  function void check_invariants(string label);
    if (ring_regs[0][3] > ring_regs[0][2])
      fail($sformatf("%s: %0d responses taken but %0d requests accepted", label, ring_regs[0][3], ring_regs[0][2]));
    for (int node = 1; node < node_count; node++) begin
      if (16'(ring_regs[node][3] + ring_regs[node][4]) !== ring_regs[node][2])
        fail($sformatf("%s: node %0d hits %0d and misses %0d do not add up to %0d lookups", label,
                       node, ring_regs[node][3], ring_regs[node][4], ring_regs[node][2]));
      if (ring_regs[node][5] > ring_regs[node][4] || ring_regs[node][6] > ring_regs[node][4])
        fail($sformatf("%s: node %0d has more fills or parity errors than misses", label, node));
    end
  endfunction

  task automatic service_check();
    logic [15:0] value;
    logic [15:0] expected;
    logic [15:0] fill_sum;
    service_snapshot();
    check_invariants(ring_job_label);
    fill_sum = 0;
    for (int node = 0; node < node_count; node++) begin
      $display("[%8d] %s: %s, node %0d counters %0d %0d %0d %0d %0d", cycle, test_name, ring_job_label, node,
               ring_regs[node][2], ring_regs[node][3], ring_regs[node][4], ring_regs[node][5], ring_regs[node][6]);
      if (node > 0) fill_sum += ring_regs[node][5];
      for (int c = 0; c < COUNTERS; c++) begin
        value = ring_regs[node][REG_COUNT0 + c];
        expected = cache.snapshot(node, c);
        if (node == 0 && c == 2 && window_invalidates > 0) continue;
        if (node == 0 && c == 3 && (window_invalidates > 0 || window_odd_loads)) continue;
        if (cache.known[node][c] && value !== expected)
          fail($sformatf("%s: node %0d counter %0d reads %0d, expected %0d", ring_job_label, node, c,
                         value, expected));
      end
    end
    if (window_invalidates == 0 && ring_regs[0][4] !== fill_sum)
      fail($sformatf("%s: %0d fill records broadcast but %0d fills delivered", ring_job_label,
                     ring_regs[0][4], fill_sum));
  endtask

  initial begin
    node_count = NODES;
    register_count = 8;
    ring_job = 0;
    forever begin
      @(negedge clk);
      case (ring_job)
        JOB_READ_ALL: service_read_all();
        JOB_WRITE_ALL: service_write_all(ring_job_register, ring_job_merge, ring_job_data);
        JOB_CLEAR: begin
          service_write_all(REG_CTRL, 1, 16'h0002);
          ring_cycles(2);
          service_write_all(REG_CTRL, 1, 16'h0000);
          ring_cycles(2);
          cache.clear_counts();
        end
        JOB_CHECK: service_check();
        JOB_SNAPSHOT: service_snapshot();
        default: ;
      endcase
      ring_job = 0;
    end
  end

  task automatic set_inject(int bank, bit on);
    ctrl_shadow[bank + 1][0] = on;
    ring_write(bank + 1, REG_CTRL, ctrl_shadow[bank + 1]);
    ring_cycles(1);
    cache.inject[bank] = on;
  endtask

  function void restore_cache_view(request_t requests [$]);
    if (!cache.restore(requests)) fail("bench: warm-up set has more than two keys in a set");
    cache_known = 1;
  endfunction

  // Stimulus helpers

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int extra = 4);
    while (request_queue.size() > 0 || outstanding > 0 || load_queue.size() > 0 || req_valid || ld_valid)
      @(negedge clk);
    cycles(extra);
  endtask

  task automatic wait_loads();
    while (load_queue.size() > 0 || ld_valid) @(negedge clk);
  endtask

  function int allocate_tag();
    for (int k = 0; k < TAGS; k++) begin
      next_tag = (next_tag + 1) % TAGS;
      if (!tag_busy[next_tag]) begin
        tag_busy[next_tag] = 1;
        tag_answer[next_tag] = 0;
        return next_tag;
      end
    end
    fail("bench: no free tag");
    return 0;
  endfunction

  // Queue a request with random reserved bits, which the block ignores
  function int queue_request(request_t request, int gap = 0, int after_invalidates = -1);
    request_item_t item;
    int tag;
    tag = allocate_tag();
    request.tag = 11'(tag);
    item.data = {$urandom, $urandom, 64'(request)};
    item.gap = 16'(gap);
    item.after_invalidates = (after_invalidates < 0) ? slot_gate[request.slot] : after_invalidates;
    request_queue.push_back(item);
    slot_queued[request.slot]++;
    return tag;
  endfunction

  task automatic send_sequential(request_t request);
    void'(queue_request(request));
    wait_idle(2);
  endtask

  function void queue_load(int op, int address, logic [127:0] data, int gap = 0, bit once = 0);
    load_item_t item;
    item = '0;
    item.op = 2'(op);
    item.address = 9'(address);
    item.data = data;
    item.gap = 16'(gap);
    item.once = once;
    load_queue.push_back(item);
  endfunction

  function void queue_invalidate(int gap = 0, int follow_tag = -1, int delay = 0);
    load_item_t item;
    item = '0;
    item.op = 2'd2;
    item.data = random128();
    item.address = 9'($urandom);
    item.gap = 16'(gap);
    if (follow_tag >= 0) begin
      item.follow = 1'b1;
      item.follow_tag = 11'(follow_tag);
      item.delay = 16'(delay);
    end
    load_queue.push_back(item);
    invalidates_queued++;
  endfunction

  function void queue_descriptor(int slot, logic [383:0] value, int gap = 0);
    queue_load(0, slot * 4 + 0, value[127:0], gap);
    queue_load(0, slot * 4 + 1, value[255:128], gap);
    queue_load(0, slot * 4 + 2, value[383:256], gap);
  endfunction

  task automatic invalidate_all();
    queue_invalidate();
    wait_idle(4);
  endtask

  // Give the level-0 triangles of slots FILLER_SLOT and up corner keys that put count misses into one
  // bank, and the corners left over into another, away from every set that the listed requests use
  function void hold_registers(int bank, int count, request_t requests [$]);
    bit used [BANKS][SETS];
    vertex_triple_t vertices;
    vertex_t corner;
    int edge_id;
    int want;
    foreach (used[b, s]) used[b][s] = 0;
    foreach (requests[r]) begin
      vertices = request_vertices(requests[r]);
      for (int n = 0; n < 3; n++) used[vertices[n].bank][vertices[n].set] = 1;
    end
    edge_id = 384;
    for (int k = 0; k < 3 * ((count + 2) / 3); k++) begin
      want = (k < count) ? bank : (bank + 2) % BANKS;
      do begin
        corner = '0;
        corner.edge_id = 9'(edge_id);
        corner = place_edge(corner);
        edge_id++;
      end while ((int'(corner.bank) != want || used[corner.bank][corner.set]) && edge_id < 512);
      if (int'(corner.bank) != want || used[corner.bank][corner.set]) fail("bench: no free edge left for a corner key");
      used[corner.bank][corner.set] = 1;
      stim.slot_edge[FILLER_SLOT + k / 3][k % 3] = corner.edge_id;
      stim.slot_dir[FILLER_SLOT + k / 3] = 3'b000;
    end
  endfunction

  // Draw three keys of one set in a bank, and a neighbour of the second that shares its two keys
  // outside the bank and puts its own key there into another set
  task automatic pick_pending_pair(int bank, output request_t neighbour_request);
    vertex_triple_t vertices;
    vertex_triple_t others;
    int set;
    for (int tries = 0; tries < 20; tries++) begin
      same_set_in_bank(bank, 16, 47, 3);
      vertices = request_vertices(stim.group[0]);
      foreach (vertices[n]) if (int'(vertices[n].bank) == bank) set = vertices[n].set;
      if (!stim.neighbour(stim.group[1], bank, neighbour_request)) continue;
      others = request_vertices(neighbour_request);
      foreach (others[n])
        if (int'(others[n].bank) == bank && int'(others[n].set) != set) return;
    end
    fail($sformatf("bench: no neighbour found for the second key in bank %0d", bank));
  endtask

  task automatic load_all_memories();
    note("loading 128 descriptors and 1024 displacement words");
    for (int slot = 0; slot < SLOTS; slot++) queue_descriptor(slot, stim.random_descriptor(slot));
    for (int pair = 0; pair < DISP_WORDS / 2; pair++) queue_load(1, pair, random128());
    wait_loads();
    cycles(4);
  endtask

  // Offer a displacement load before the first edge of clk. The clocks are idle at power-up, so
  // the L1 has long seen ld_ready by then.
  task automatic offer_power_up_load();
    logic [127:0] data;
    data = random128();
    queue_load(1, POWER_PAIR, data);
    ld_valid = 1'b1;
    ld_op = 2'd1;
    ld_addr = 9'(POWER_PAIR);
    ld_data = data;
    power_load_waiting = 1;
    fork
      begin
        #0.1;
        ld_ready_seen = ld_ready;
      end
    join_none
  endtask

  // Read the power-up load back through the three corners of a reader slot's triangle
  task automatic read_power_up_load();
    int tag;
    wait_loads();
    note($sformatf("the L1 counted the power-up load of pair %0d as taken at rising edge %0d of clk",
                   POWER_PAIR, power_load_edge));
    queue_descriptor(READER_SLOT, reader_descriptor(POWER_PAIR));
    wait_loads();
    cycles(4);
    tag = queue_request(stim.make_request(READER_SLOT, 0, 0, 3'b000));
    wait_idle(4);
    if (tag_answer[tag] == 0) fail("the request that reads the power-up load was not answered");
  endtask

  // Core reset in the middle of a cycle, with the bench's view dropped at once
  task automatic assert_core_reset(real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b0;
    note("core reset asserted");
    for (int tag = 0; tag < TAGS; tag++)
      if (tag_outstanding[tag]) begin
        tag_outstanding[tag] = 0;
        tag_busy[tag] = 0;
      end
    outstanding = 0;
    outstanding_misses = 0;
    outstanding_exact = 0;
    hit_order.delete();
    foreach (slot_outstanding[s]) slot_outstanding[s] = 0;
    rsp_presented = 0;
    release_pending = 0;
    cache.clear_lines();
    cache.clear_counts();
    cache_known = 1;
    window_invalidates = 0;
    window_odd_loads = 0;
    key_value.delete();
    foreach (slot_named[s]) begin
      slot_named[s] = 0;
      slot_dirty[s] = 0;
    end
  endtask

  // Clear the gathering buffer and the counts once the loads of the first two edges are in
  function void settle_core_reset();
    model.core_reset();
    cache.clear_counts();
    window_invalidates = 0;
    window_odd_loads = 0;
  endfunction

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    release_pending = 1;
    release_cycle = cycle;
    release_req_seen = 0;
    release_ld_seen = 0;
    release_req_taken = 0;
    release_ld_taken = 0;
    release_ld_fell = 0;
    last_progress = cycle;
    note("core reset released");
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #2.1;
    ring_rst_n = 1'b0;
    ring_reset_fall = ring_cycle;
    foreach (ring_pipe_known[k]) ring_pipe_known[k] = 0;
    foreach (ctrl_shadow[n]) ctrl_shadow[n] = 16'h0;
    foreach (cache.inject[b]) cache.inject[b] = 0;
    note("ring reset asserted");
  endtask

  // Frames sent on the first seven falling edges after the release may meet node 0 in reset.
  // The eighth is taken on the eighth rising edge, from which the specification counts.
  task automatic release_ring_reset();
    @(posedge ring_clk);
    #4.3;
    ring_rst_n = 1'b1;
    ring_guard = RING_RELEASE;
    note("ring reset released");
  endtask

  task automatic wait_ring_ready();
    while (ring_guard > 0 || !ring_rst_n || ring_queue.size() > 0) @(negedge ring_clk);
  endtask

  // Send a CTRL write that node 0 samples at ring edge E, let ring_rst_n fall between edges
  // E - lead and E - lead + 1, release it 9 cycles later and wait for the ring to take frames.
  // Three empty frames go first, so that the fall can come up to three edges ahead of E.
  task automatic ring_reset_around(int node, logic [15:0] data, int lead);
    wait_ring_ready();
    @(negedge ring_clk);
    #1;
    repeat (3) ring_gap();
    void'(ring_send(1'b1, node, REG_CTRL, data));
    repeat (4 - lead) @(posedge ring_clk);
    assert_ring_reset();
    ring_cycles(8);
    release_ring_reset();
    wait_ring_ready();
  endtask

  // Random traffic over a range of slots, keeping the queue short so that other events interleave
  task automatic random_traffic(int count, int slot_low, int slot_high, int max_gap);
    for (int k = 0; k < count; k++) begin
      while (request_queue.size() >= 8) @(negedge clk);
      void'(queue_request(stim.random_request(slot_low, slot_high), $urandom_range(0, max_gap)));
    end
  endtask

  // Draw same-set groups until one falls in the wanted bank
  function void same_set_in_bank(int bank, int slot_low, int slot_high, int count);
    for (int tries = 0; tries < 64; tries++) begin
      stim.same_set_requests(slot_low, slot_high, count);
      if (stim.group_bank() == bank) return;
    end
    fail($sformatf("bench: no same-set group found in bank %0d", bank));
  endfunction

  // Start from cleared miss registers and line state, keeping the loaded memories
  task automatic pulse_core_reset();
    assert_core_reset(0.3);
    cycles(4);
    release_core_reset();
    cycles(LATENCY_BOUND + 4);
  endtask

  // Workload: loads, warm-up, a stream of distinct-bank hits, isolated hits, then mixed traffic

  task automatic test_workload();
    request_t working [$];
    request_t request;
    vertex_triple_t vertices;
    bit fits;
    int start_count;
    int window;
    int figure;
    int picked;

    load_all_memories();
    invalidate_all();

    // Choose triangles whose keys fit two a set
    stim.phase_reset();
    for (int tries = 0; tries < 6000 && working.size() < 320; tries++) begin
      request = stim.interior_request($urandom_range(0, 31));
      vertices = request_vertices(request);
      fits = 1;
      for (int n = 0; n < 3; n++)
        if (!stim.key_taken.exists(vertices[n].key) && stim.set_taken[vertices[n].bank][vertices[n].set] >= 2)
          fits = 0;
      if (!fits) continue;
      for (int n = 0; n < 3; n++)
        if (!stim.key_taken.exists(vertices[n].key)) begin
          stim.key_taken[vertices[n].key] = 1;
          stim.set_taken[vertices[n].bank][vertices[n].set]++;
        end
      working.push_back(request);
    end
    note($sformatf("warming %0d triangles, %0d keys", working.size(), stim.key_taken.size()));
    rsp_mode = 0;
    foreach (working[k]) void'(queue_request(working[k]));
    wait_idle(20);
    restore_cache_view(working);

    note("streaming distinct-bank hits");
    window = 2000;
    fork
      for (int k = 0; k < 2600; k++) begin
        while (request_queue.size() >= 32) @(negedge clk);
        void'(queue_request(working[$urandom_range(0, working.size() - 1)]));
      end
      begin
        start_count = responses_total;
        while (responses_total < start_count + 200) @(negedge clk);
        start_count = responses_total;
        cycles(window);
        figure = (responses_total - start_count) * 1000 / window;
        if (request_queue.size() == 0) fail("bench: hit stream ended inside the measuring window");
        note($sformatf("%0d responses in %0d cycles", responses_total - start_count, window));
      end
    join
    if (figure < 1000) fail($sformatf("distinct-bank hit stream gave %0d responses per 1000 cycles", figure));
    wait_idle(4);
    if (!cache_known) fail("bench: hit stream lost track of the cache");

    note("isolated hits, one bank at a time");
    for (int b = 0; b < BANKS; b++) begin
      picked = 0;
      for (int tries = 0; tries < 1000 && picked < 6; tries++) begin
        request = working[$urandom_range(0, working.size() - 1)];
        vertices = request_vertices(request);
        if (vertices[0].bank == b || vertices[1].bank == b || vertices[2].bank == b) begin
          send_sequential(request);
          picked++;
        end
      end
    end

    note("mixed traffic with misses and loads");
    rsp_mode = 1;
    rsp_ready_percent = 90;
    fork
      random_traffic(2500, 0, 47, 1);
      for (int k = 0; k < 160; k++) begin
        if (k % 4 == 0)
          queue_descriptor($urandom_range(64, 127), stim.random_descriptor(64), $urandom_range(0, 6));
        else
          queue_load(1, $urandom_range(384, 511), random128(), $urandom_range(0, 6));
        while (load_queue.size() > 6) @(negedge clk);
      end
    join
    wait_idle(8);
    rsp_mode = 0;

    $display("FIGURE distinct_bank_triangles_per_kcycle %0d", figure);
    for (int b = 0; b < BANKS; b++) $display("FIGURE hit_latency_bank%0d_cycles %0d", b, hit_latency_max[b]);
  endtask

  // Core reset alone, three times in mid-traffic

  task automatic test_core_reset();
    logic [15:0] value;
    logic [127:0] beat [3];
    int partial_slot;
    int first_tag;

    load_all_memories();
    invalidate_all();
    wait_ring_ready();
    ctrl_shadow[3] = 16'h0001;
    ring_write(3, REG_CTRL, ctrl_shadow[3]);
    ring_cycles(1);
    cache.inject[2] = 1;

    for (int round = 0; round < 3; round++) begin
      partial_slot = 100 + round;
      note($sformatf("round %0d: traffic, and beats 0 and 1 of slot %0d", round, partial_slot));
      rsp_mode = 1;
      rsp_ready_percent = 80;
      for (int k = 0; k < 3; k++) beat[k] = random128();
      queue_load(0, partial_slot * 4 + 0, beat[0]);
      queue_load(0, partial_slot * 4 + 1, beat[1]);
      wait_loads();

      traffic_done = 0;
      fork
        begin
          random_traffic(60, 0, 31, 2);
          traffic_done = 1;
        end
      join_none
      cycles($urandom_range(40, 90));
      if (round == 1) begin
        rsp_mode = 2;
        cycles(30);
      end
      note($sformatf("round %0d: %0d requests outstanding", round, outstanding));

      // Keep offering a request through the reset, and the lone beat 2 once ld_ready has fallen
      assert_core_reset(0.3);
      void'(queue_request(stim.interior_request($urandom_range(0, 31))));
      rsp_mode = 0;
      if (round == 2) release_core_reset();
      repeat (2) @(posedge clk);
      queue_load(0, partial_slot * 4 + 2, beat[2]);
      if (round == 0) cycles($urandom_range(3, 10));
      if (round == 1) cycles(20);
      if (round != 2) release_core_reset();
      first_tag = int'(request_queue[0].data[63:53]);
      while (!traffic_done) @(negedge clk);
      wait_loads();

      // The cleared gathering buffer makes beat 2 write zeros below it
      queue_invalidate();
      for (int k = 0; k < 6; k++)
        void'(queue_request(stim.random_request(partial_slot, partial_slot), 0, invalidates_queued));
      wait_idle(4);
      if (tag_answer[first_tag] == 0) fail("first request after the reset was not answered");
      else note($sformatf("first request after the reset accepted %0d cycles after the release",
                          tag_accept[first_tag] - release_cycle));
      if (!release_req_taken) fail("no request taken in the first cycle of req_ready after the reset");
      if (!release_ld_taken) fail("beat 2 not taken in the first cycle of ld_ready after the reset");

      ring_read(3, REG_CTRL, value);
      if (value !== 16'h0001) fail($sformatf("CTRL of node 3 reads %h after a core reset, expected 0001", value));
    end

    note("counters since the last reset");
    random_traffic(40, 0, 31, 1);
    wait_idle(8);
    check_counters("after core reset");
    set_inject(2, 0);

    loads_across_reset();
  endtask

  // A reader slot samples word 2 * pair at all three corners of its level-0 triangle. Shift 0 and
  // odd directions make every change of the sample show in the vertex.
  function logic [383:0] reader_descriptor(int pair);
    logic [383:0] value;
    value = {random128(), random128(), random128()};
    for (int c = 0; c < 3; c++)
      for (int axis = 0; axis < 3; axis++) value[120 * c + 63 + 19 * axis] = 1'b1;
    value[372:360] = 13'(10 * pair);
    value[375:373] = 3'd0;
    value[379:376] = 4'd0;
    return value;
  endfunction

  // The L1 offers a new load in every cycle and withdraws each one that it sees refused. rst_n
  // falls a set time before the edge of the fourth load, and every load must take effect exactly
  // when the L1 counted it as taken. Beat 2 flips bits 4:0 of its old value, which moves x of
  // corner 2, and a displacement load inverts both words.
  task automatic loads_across_reset();
    int before_ps [6] = '{50, 150, 300, 500, 700, 880};
    logic [383:0] value [4];
    logic [127:0] beat [2];
    logic [127:0] first_data;
    int taken;
    int refused;
    int in_reset;
    int pair;

    for (int round = 0; round < 6; round++) begin
      wait_idle(4);
      for (int k = 0; k < 4; k++) queue_descriptor(READER_SLOT + k, reader_descriptor(STREAM_PAIR + k));
      beat[0] = random128();
      beat[1] = random128();
      for (int k = 0; k < 4; k++) begin
        value[k] = {random128(), beat[1], beat[0]};
        value[k][372:360] = 13'($urandom_range(0, 2783));
        queue_descriptor(STREAM_SLOT + k, value[k]);
      end
      wait_loads();
      cycles(4);

      // Alternate beat 2 and displacement loads, starting with the other kind in every other round
      for (int k = 0; k < STREAM_LOADS; k++) begin
        if ((k + round) % 2 == 0) begin
          queue_load(0, (STREAM_SLOT + k / 2) * 4 + 2, value[k / 2][383:256] ^ 128'h1F, 0, 1);
        end else begin
          pair = STREAM_PAIR + k / 2;
          queue_load(1, pair, ~{model.disp_word[2 * pair + 1], model.disp_word[2 * pair]}, 0, 1);
        end
      end
      first_data = load_queue[0].data;
      taken = accepted_loads;
      refused = loads_refused;

      // Reset between the edges of the third and fourth load
      do @(posedge clk); while (!(ld_valid && ld_data == first_data));
      @(posedge clk);
      assert_core_reset(1.0 - before_ps[round] / 909.0);
      in_reset = accepted_loads;
      cycles(6);
      in_reset = accepted_loads - in_reset;
      release_core_reset();
      wait_loads();
      taken = accepted_loads - taken;
      refused = loads_refused - refused;
      note($sformatf("rst_n fell %0d ps before an edge at 909 ps: the L1 counted %0d loads taken, %0d of them after the fall, and %0d refused",
                     before_ps[round], taken, in_reset, refused));
      if (taken + refused != STREAM_LOADS) fail("bench: loads across the reset went missing");
      if (in_reset != 2) fail($sformatf("the L1 counted %0d loads taken after rst_n fell, not 2", in_reset));

      // Read every slot back through a fill
      cycles(LATENCY_BOUND + 4);
      for (int k = 0; k < 4; k++) begin
        void'(queue_request(stim.make_request(STREAM_SLOT + k, 0, 0, 3'b000)));
        void'(queue_request(stim.make_request(READER_SLOT + k, 0, 0, 3'b000)));
      end
      wait_idle(4);
    end
  endtask

  // Ring reset alone, under core traffic

  task automatic test_ring_reset();
    logic [15:0] value;
    request_t request;
    int accepted_before;

    load_all_memories();
    invalidate_all();
    wait_ring_ready();

    for (int round = 0; round < 2; round++) begin
      note($sformatf("round %0d: core traffic, CTRL written, snapshot and read in flight", round));
      rsp_mode = 1;
      rsp_ready_percent = 70;
      fork
        random_traffic(600, 0, 63, 2);
        begin
          ctrl_shadow[2] = 16'h0001;
          ring_write(2, REG_CTRL, ctrl_shadow[2]);
          ring_read(2, REG_CTRL, value);
          if (value !== 16'h0001) fail($sformatf("CTRL of node 2 reads %h, expected 0001", value));
          cache.inject[1] = 1;
          ring_cycles(20);

          // Start a snapshot, put a read behind it and reset the ring under both
          void'(ring_send(1'b1, 4, REG_STATUS, 16'h0));
          void'(ring_send(1'b0, 3, REG_COUNT0, 16'h0));
          ring_cycles(round == 0 ? 2 : 4);
          accepted_before = accepted_total;
          assert_ring_reset();
          void'(ring_send(1'b1, 1, REG_CTRL, 16'h0001));
          ring_cycles(round == 0 ? 6 : 2);
          release_ring_reset();
          if (accepted_total == accepted_before) fail("no request accepted while the ring was in reset");

          // The write sent during the reset did nothing, which the first frame after it reads
          ring_read_first(1, REG_CTRL, value);
          if (value !== 16'h0) fail($sformatf("CTRL of node 1 reads %h in the first frame after a ring reset", value));
          wait_ring_ready();

          // Registers are clear and the write sent during the reset did nothing
          read_all_registers();
          for (int node = 0; node < NODES; node++)
            for (int register = 0; register < 8; register++)
              if (ring_regs[node][register] !== 16'h0)
                fail($sformatf("node %0d register %0d reads %h after a ring reset", node, register,
                               ring_regs[node][register]));
        end
      join
      wait_idle(8);
      note("counters kept counting through the ring reset");
      check_counters("after ring reset");
    end

    // Set injection and counter clearing, then let a ring reset end both
    note("ring reset ends parity injection and counter clearing");
    invalidate_all();
    wait_ring_ready();
    ctrl_shadow[2] = 16'h0001;
    write_all_nodes(REG_CTRL, 1, 16'h0002);
    ring_cycles(2);
    assert_ring_reset();
    ring_cycles(3);
    release_ring_reset();
    wait_ring_ready();
    cache.clear_counts();
    window_invalidates = 0;
    window_odd_loads = 0;
    stim.phase_reset();
    for (int k = 0; k < 12; k++) begin
      request = stim.cold_interior(64, 127, 1);
      send_sequential(request);
      send_sequential(request);
    end
    check_counters("after injection and clearing were reset");

    // Node 0 still takes frames at the first three ring edges after the fall, so these writes
    // would clear its counters if the top's gate did not hold them off
    note("clear_counters written to node 0 in the second and third ring cycle of a reset");
    clear_counters();
    for (int late = 2; late <= 3; late++) begin
      rsp_mode = 1;
      rsp_ready_percent = 70;
      fork
        random_traffic(400, 0, 63, 1);
        begin
          cycles(100);
          ring_reset_around(0, 16'h0002, late);
        end
      join
      wait_idle(8);
      rsp_mode = 0;
      check_counters($sformatf("clear_counters entering at ring edge %0d of a reset", late));
    end

    // The write reaches node n at the j-th ring edge after the fall
    note("clear_counters to each bank node in flight at a ring reset");
    for (int node = 1; node < NODES; node++)
      for (int j = 1; j <= 3; j++) begin
        clear_counters();
        random_traffic(24, 0, 63, 0);
        wait_idle(4);
        ring_reset_around(node, 16'h0002, j - node);
        check_counters($sformatf("clear_counters to node %0d, %0d ring edges after the fall", node, j));
      end

    note("inject_parity to each bank node in flight at a ring reset, with fills into its bank");
    for (int node = 1; node < NODES; node++)
      for (int j = 1; j <= 3; j++) ring_reset_inject(node, j);
  endtask

  // Cold misses fill the node's bank all through the reset. Every key is then looked up again and
  // must hit, because a line stored with bad parity would count as a parity error instead.
  task automatic ring_reset_inject(int node, int j);
    request_t burst [$];
    request_t request;
    logic [15:0] value;
    bit ring_done;

    invalidate_all();
    stim.phase_reset();
    ring_done = 0;
    fork
      while (!ring_done) begin
        if (request_queue.size() < 4) begin
          request = stim.cold_interior(0, 63, node - 1);
          burst.push_back(request);
          void'(queue_request(request));
        end
        @(negedge clk);
      end
      begin
        ring_reset_around(node, 16'h0001, j - node);
        ring_done = 1;
      end
    join
    wait_idle(4);
    ring_read(node, REG_CTRL, value);
    if (value !== 16'h0)
      fail($sformatf("CTRL of node %0d reads %h after a ring reset ended a write in flight", node, value));

    clear_counters();
    restore_cache_view(burst);
    foreach (burst[k]) void'(queue_request(burst[k]));
    wait_idle(4);
    check_counters($sformatf("%0d requests again after inject_parity to node %0d, %0d ring edges after the fall",
                             burst.size(), node, j));
  endtask

  // Misses: under hits, both ways pending, every miss register busy, secondary misses, reuse

  task automatic test_misses();
    request_t warm [$];
    request_t burst [$];
    request_t request;
    vertex_triple_t vertices;
    int first_tag;
    int second_tag;
    int hit_tag;
    int miss_tag;
    int hit_tags [$];
    int bank;
    int slot;
    int closest;
    request_t neighbour_request;

    load_all_memories();
    invalidate_all();
    wait_ring_ready();

    note("misses under hits");
    stim.phase_reset();
    for (int k = 0; k < 16; k++) warm.push_back(stim.cold_interior(0, 15));
    foreach (warm[k]) void'(queue_request(warm[k]));
    wait_idle(10);
    restore_cache_view(warm);
    for (int round = 0; round < 4; round++) begin
      hit_tags.delete();
      miss_tag = queue_request(stim.cold_interior(16, 31));
      for (int k = 0; k < 8; k++) hit_tags.push_back(queue_request(warm[$urandom_range(0, warm.size() - 1)]));
      wait_idle(4);
      foreach (hit_tags[k]) begin
        if (tag_answer[hit_tags[k]] > tag_answer[miss_tag])
          fail($sformatf("hit tag %0d was answered after the miss ahead of it", hit_tags[k]));
        if (tag_latency[hit_tags[k]] > LATENCY_BOUND)
          fail($sformatf("hit tag %0d under a miss took %0d cycles", hit_tags[k], tag_latency[hit_tags[k]]));
      end
      note($sformatf("round %0d: miss answered after %0d cycles, last hit after %0d", round,
                     tag_latency[miss_tag], tag_latency[hit_tags[hit_tags.size() - 1]]));
    end

    // Seven misses hold slots 0 to 6, so the hits behind them take slots 7 to 15. Every hit
    // answers before the first fill can be written, so it sees no fill in its banks.
    note("hits in every upper response slot beside misses in flight");
    for (int round = 0; round < 4; round++) begin
      hit_tags.delete();
      for (int k = 0; k < 7; k++) void'(queue_request(stim.cold_interior(16, 31)));
      for (int k = 0; k < 9; k++) hit_tags.push_back(queue_request(warm[$urandom_range(0, warm.size() - 1)]));
      wait_idle(4);
      foreach (hit_tags[k])
        if (tag_latency[hit_tags[k]] != HIT_LATENCY)
          fail($sformatf("hit tag %0d, number %0d behind seven misses, answered after %0d cycles, not %0d",
                         hit_tags[k], k, tag_latency[hit_tags[k]], HIT_LATENCY));
    end

    // X takes register 0 and A takes register 1 with way 0, because the set is untouched since
    // reset. C must then take way 1 at once, and the hits behind it never wait for a fill.
    note("second miss to a set with one way pending, hits behind it");
    for (int b = 0; b < BANKS; b++) begin
      same_set_in_bank(b, 16, 31, 2);
      request = stim.cold_interior(16, 31, b);
      hit_tags.delete();
      miss_tag = queue_request(request);
      void'(queue_request(stim.group[0]));
      void'(queue_request(stim.group[1], 1));
      for (int tries = 0; tries < 1000 && hit_tags.size() < 6; tries++) begin
        vertices = request_vertices(warm[tries % warm.size()]);
        if (vertices[0].bank == b || vertices[1].bank == b || vertices[2].bank == b)
          hit_tags.push_back(queue_request(warm[tries % warm.size()]));
      end
      wait_idle(4);

      // Allow one cycle for each of the three fills that can be written into the bank meanwhile
      foreach (hit_tags[k])
        if (tag_latency[hit_tags[k]] > LATENCY_BOUND + 3)
          fail($sformatf("bank %0d: hit tag %0d behind a second miss to a set took %0d cycles", b,
                         hit_tags[k], tag_latency[hit_tags[k]]));
      note($sformatf("bank %0d: hits behind the set's second miss answered after %0d to %0d cycles", b,
                     tag_latency[hit_tags[0]], tag_latency[hit_tags[hit_tags.size() - 1]]));
    end

    note("both ways of a set pending and a third key");
    for (int round = 0; round < 3; round++) begin
      invalidate_all();
      clear_counters();
      stim.phase_reset();
      stim.same_set_requests(32, 47, 3);
      bank = stim.group_bank();
      foreach (stim.group[k]) void'(queue_request(stim.group[k]));
      wait_idle(4);
      cache.expect_cold(stim.group, 0);
      check_counters($sformatf("set conflict in bank %0d", bank));
    end

    // A and B hold both ways of a set. L asks for a third key of the set at a range of offsets, so
    // that one of them reads the set in the cycle in which A's completion leaves. L waits at most
    // for A, so the hit behind L must answer before B's fill completes. B's other two keys are made
    // resident first, so that B answers as soon as that fill completes. Corner keys of slots 100 to
    // 103 hold the registers below A's, so that A takes each register in turn.
    note("third key of a set beside each register's completion, with the other way's fill pending");
    for (int b = 0; b < BANKS; b++) begin
      closest = HANG_CYCLES;
      for (int taken = 0; taken < MISS_REGISTERS; taken++) begin
        stim.phase_reset();
        for (int offset = 4; offset <= 9; offset++) begin
          invalidate_all();
          pick_pending_pair(b, neighbour_request);
          request = stim.cold_interior(48, 95, b);
          send_sequential(request);
          send_sequential(neighbour_request);
          burst = stim.group;
          burst.push_back(request);
          burst.push_back(neighbour_request);
          hold_registers(b, taken, burst);
          for (int k = 0; k < (taken + 2) / 3; k++) void'(queue_request(stim.make_request(FILLER_SLOT + k, 0, 0, 3'b000)));

          // Send A once the filler fills have read the table, but before the first of them completes
          first_tag = queue_request(stim.group[0], taken > 0 ? FILLER_LEAD - (taken + 2) / 3 : 0);
          second_tag = queue_request(stim.group[1], SECOND_LEAD);
          void'(queue_request(stim.group[2], offset));
          hit_tag = queue_request(request);
          wait_idle(4);
          if (tag_answer[hit_tag] >= tag_answer[second_tag])
            fail($sformatf("bank %0d, %0d registers below A, L offset %0d: hit answered at cycle %0d, B at %0d",
                           b, taken, offset, tag_answer[hit_tag], tag_answer[second_tag]));
          if (tag_answer[second_tag] - tag_answer[hit_tag] < closest)
            closest = int'(tag_answer[second_tag] - tag_answer[hit_tag]);
        end
      end
      note($sformatf("bank %0d: the hit behind L answered at every offset at least %0d cycles before B", b, closest));
    end
    for (int k = 0; k < 4; k++) stim.set_generic_slot(FILLER_SLOT + k);

    note("every miss register busy");
    for (int round = 0; round < 2; round++) begin
      bank = $urandom_range(0, 3);
      invalidate_all();
      clear_counters();
      stim.phase_reset();
      burst.delete();
      for (int k = 0; k < 20; k++) burst.push_back(stim.cold_interior(48, 63, bank));
      rsp_mode = 2;
      foreach (burst[k]) void'(queue_request(burst[k]));
      for (int k = 0; k < 400 && outstanding < BLOCK_SLOTS; k++) cycles(1);
      if (outstanding != BLOCK_SLOTS)
        fail($sformatf("only %0d requests held with responses blocked", outstanding));
      cycles(100);
      if (outstanding != BLOCK_SLOTS || request_queue.size() != 4)
        fail($sformatf("%0d held and %0d waiting after 100 blocked cycles", outstanding, request_queue.size()));
      note($sformatf("bank %0d: %0d requests held, the rest waiting", bank, outstanding));
      rsp_mode = 0;
      wait_idle(4);
      cache.expect_cold(burst, 0);
      check_counters($sformatf("miss registers of bank %0d busy", bank));
    end

    note("secondary misses on a pending miss");
    for (int round = 0; round < 3; round++) begin
      invalidate_all();
      clear_counters();
      stim.phase_reset();
      request = stim.cold_interior(64, 79);
      void'(queue_request(request));
      void'(queue_request(request, round));
      void'(queue_request(request, 2));
      wait_idle(4);
      burst.delete();
      repeat (3) burst.push_back(request);
      cache.expect_cold(burst, 1);
      check_counters("secondary misses");
    end

    note("miss registers reused at once, each with a secondary miss");
    for (bank = 0; bank < BANKS; bank++) begin
      invalidate_all();
      clear_counters();
      stim.phase_reset();
      burst.delete();
      for (int k = 0; k < 24; k++) begin
        request = stim.cold_interior(80, 95, bank);
        burst.push_back(request);
        burst.push_back(request);
        void'(queue_request(request));
        void'(queue_request(request));
      end
      wait_idle(4);
      cache.expect_cold(burst, 2);
      check_counters($sformatf("reuse in bank %0d", bank));
    end

    // A midpoint of edge 0 decimated onto corner 0 repeats the corner's key
    note("equal keys within one request");
    invalidate_all();
    clear_counters();
    slot = 96;
    while (slot < 127 && stim.slot_dir[slot][0]) slot++;
    stim.slot_dir[slot][0] = 1'b0;
    request = stim.make_request(slot, 1, 0, 3'b001);
    vertices = request_vertices(request);
    if (vertices[0].key != vertices[1].key) fail("bench: decimated midpoint did not fold onto corner 0");
    send_sequential(request);
    send_sequential(request);
    check_counters("equal keys");

    // P, A and C share a set. Each pass ends with the LRU bit flipped, so P starts in either way.
    note("LRU order decides which of three keys in a set is replaced");
    clear_counters();
    stim.phase_reset();
    for (int b = 0; b < BANKS; b++) begin
      same_set_in_bank(b, 112, 127, 3);
      burst = stim.group;
      for (int pass = 0; pass < 2; pass++) begin
        invalidate_all();
        send_sequential(burst[0]);
        send_sequential(burst[1]);
        send_sequential(burst[2]);
        send_sequential(burst[1]);
        send_sequential(burst[0]);
        send_sequential(burst[1]);
        send_sequential(burst[0]);
      end
      if (!cache_known) fail("bench: lost track of the cache in the LRU sequence");
    end
    check_counters("LRU order");
  endtask

  // Loads beside fills, reload and invalidate with fills in flight, gathering buffer

  task automatic test_loads();
    request_t request;
    request_t neighbour;
    bit found;
    request_t pair [$];
    logic [127:0] beat [3];
    int old_slot;
    int new_slot;
    int old_tag;
    int new_tag;
    int offsets [5];
    int waits;
    int first_load;
    int tags [$];
    longint first_answer;

    load_all_memories();
    invalidate_all();
    wait_ring_ready();

    note("loads to both memories while fills read them");
    rsp_mode = 0;
    fork
      random_traffic(600, 0, 31, 1);
      for (int slot = 64; slot < 96; slot++) begin
        queue_descriptor(slot, stim.random_descriptor(slot), $urandom_range(0, 2));
        for (int k = 0; k < 4; k++) queue_load(1, 384 + 4 * (slot - 64) + k, random128(), $urandom_range(0, 2));
        while (load_queue.size() > 4) @(negedge clk);
      end
    join
    wait_idle(4);
    note("requests on the reloaded slots");
    invalidate_all();
    random_traffic(300, 64, 95, 1);
    wait_idle(4);

    // Old and new slot share edge 0, so their level-2 triangle 0 shares vertices 0 and 1
    note("descriptor reload and invalidate-all with fills in flight");
    offsets = '{6, 9, 12, 16, 40};
    foreach (offsets[trial]) begin
      old_slot = 32 + trial;
      new_slot = 40 + trial;
      stim.slot_edge[new_slot][0] = stim.slot_edge[old_slot][0];
      stim.slot_edge[new_slot][1] = 9'(450 + 2 * trial);
      stim.slot_edge[new_slot][2] = 9'(451 + 2 * trial);
      stim.slot_dir[new_slot] = {1'($urandom), 1'($urandom), stim.slot_dir[old_slot][0]};
      queue_descriptor(new_slot, stim.random_descriptor(new_slot));
      wait_loads();

      for (int k = 0; k < 5; k++) void'(queue_request(stim.random_request(0, 15)));
      old_tag = queue_request(stim.make_request(old_slot, 2, 0, 3'b000));
      queue_invalidate(0, old_tag, offsets[trial]);
      new_tag = queue_request(stim.make_request(new_slot, 2, 0, 3'b000), 0, invalidates_queued);
      wait_idle(4);
      if (tag_accept[new_tag] != last_invalidate_cycle + 1)
        fail($sformatf("new request accepted %0d cycles after invalidate-all, not 1",
                       tag_accept[new_tag] - last_invalidate_cycle));
      if (last_invalidate_cycle - tag_accept[old_tag] != offsets[trial])
        fail($sformatf("invalidate-all accepted %0d cycles after the old request, not %0d",
                       last_invalidate_cycle - tag_accept[old_tag], offsets[trial]));
      if (tag_seen[old_tag][74 +: 63] == tag_seen[new_tag][74 +: 63])
        fail("bench: old and new descriptors give the same shared vertex");
      note($sformatf("invalidate %0d cycles after the old miss: old answered after %0d cycles, new after %0d",
                     offsets[trial], tag_latency[old_tag], tag_latency[new_tag]));
    end

    note("gathering buffer keeps beats 0 and 1, beat 3 and no-ops change nothing");
    for (int k = 0; k < 3; k++) beat[k] = random128();
    queue_descriptor(110, stim.random_descriptor(110));
    queue_load(0, 111 * 4 + 2, beat[2]);
    queue_load(0, 110 * 4 + 3, beat[0]);
    queue_load(3, 110 * 4 + 0, beat[1]);
    queue_load(3, 0, beat[1]);
    queue_invalidate();
    wait_loads();
    random_traffic(40, 110, 111, 1);
    wait_idle(4);

    note("invalidate-all against resident lines and a fill in flight");
    invalidate_all();
    clear_counters();
    stim.phase_reset();
    request = stim.cold_interior(112, 127);
    send_sequential(request);
    send_sequential(request);
    invalidate_all();
    send_sequential(request);
    check_counters("invalidate of resident lines");
    for (int round = 0; round < 3; round++) begin
      invalidate_all();
      clear_counters();
      request = stim.cold_interior(112, 127);
      old_tag = queue_request(request);
      queue_invalidate(0, old_tag, 8 + 4 * round);
      wait_idle(4);
      send_sequential(request);
      pair.delete();
      pair.push_back(request);
      pair.push_back(request);
      cache.expect_cold(pair, 0);
      check_counters("fill delivered but not installed");
    end

    // Twelve misses take every register of a bank, and invalidate-all closes them all before the
    // first fill completes. A new miss then takes the first register that completes, and the twelfth
    // key, asked again, must fill once more instead of joining its closed register.
    note("invalidate-all with every miss register of a bank busy");
    for (int b = 0; b < BANKS; b++) begin
      invalidate_all();
      clear_counters();
      stim.phase_reset();
      pair.delete();
      tags.delete();
      for (int k = 0; k < MISS_REGISTERS; k++) pair.push_back(stim.cold_interior(0, 47, b));
      request = stim.cold_interior(0, 47, b);
      foreach (pair[k]) tags.push_back(queue_request(pair[k]));
      queue_invalidate(0, tags[MISS_REGISTERS - 1], CLOSE_DELAY);
      void'(queue_request(request, 0, invalidates_queued));
      void'(queue_request(pair[MISS_REGISTERS - 1], 0, invalidates_queued));
      wait_idle(4);
      first_answer = tag_answer[tags[0]];
      foreach (tags[k]) if (tag_answer[tags[k]] < first_answer) first_answer = tag_answer[tags[k]];
      if (last_invalidate_cycle - tag_accept[tags[MISS_REGISTERS - 1]] != CLOSE_DELAY
          || first_answer - last_invalidate_cycle < CLOSE_MARGIN)
        fail($sformatf("bench: bank %0d: invalidate-all at cycle %0d, twelfth miss accepted at %0d, first answer at %0d",
                       b, last_invalidate_cycle, tag_accept[tags[MISS_REGISTERS - 1]], first_answer));
      pair.push_back(request);
      pair.push_back(pair[MISS_REGISTERS - 1]);
      cache.expect_cold(pair, 0);
      check_counters($sformatf("closed registers of bank %0d", b));
    end

    // Two or three keys in every set of every bank, then invalidate-all. Asked again in reverse
    // order, each set reads its two resident keys first, and every key must miss.
    note("invalidate-all clears both lines of every set");
    invalidate_all();
    clear_counters();
    stim.phase_reset();
    stim.cover_every_set(0, 127);
    pair = stim.group;
    note($sformatf("%0d triangles fill every set", pair.size()));
    foreach (pair[k]) void'(queue_request(pair[k]));
    wait_idle(4);
    cache.expect_cold(pair, 0);
    check_counters("every set filled");
    invalidate_all();
    clear_counters();
    for (int k = pair.size() - 1; k >= 0; k--) void'(queue_request(pair[k]));
    wait_idle(4);
    cache.expect_cold(pair, 0);
    check_counters("every set after invalidate-all");

    // The same keys go to the same registers as before the reload, so a stale decoder
    // output would answer them with the old values. A neighbour that shares the two vertices
    // outside the bank goes first, so that the request's own vertex there is the last fill
    // record that every bank decodes before the reload.
    note("reloaded slot after invalidate-all, same keys from idle banks");
    stim.phase_reset();
    for (int b = 0; b < BANKS; b++) begin
      invalidate_all();
      found = 0;
      for (int tries = 0; tries < 50 && !found; tries++) begin
        request = stim.cold_interior(48, 63, b);
        found = stim.neighbour(request, b, neighbour);
      end
      if (!found) fail($sformatf("bench: no neighbour found for a triangle in bank %0d", b));
      send_sequential(neighbour);
      old_tag = queue_request(request);
      wait_idle(2);
      queue_descriptor(request.slot, stim.random_descriptor(request.slot));
      queue_invalidate();
      wait_loads();
      cycles(4);
      new_tag = queue_request(request);
      wait_idle(2);
      if (tag_seen[old_tag][199:11] == tag_seen[new_tag][199:11])
        fail("bench: the reloaded descriptor gives the same vertices");
    end

    note("load streams beside misses");
    for (int kind = 0; kind < 3; kind++) load_stream_beside_misses(kind);

    // With no fill in the server, a stream of loads must go in at one a cycle, alone and beside hits
    note("load streams with no fill in the server");
    invalidate_all();
    stim.phase_reset();
    pair.delete();
    for (int k = 0; k < 16; k++) pair.push_back(stim.cold_interior(0, 31));
    foreach (pair[k]) void'(queue_request(pair[k]));
    wait_idle(4);
    restore_cache_view(pair);
    for (int with_hits = 0; with_hits < 2; with_hits++) begin
      waits = load_waits;
      first_load = accepted_loads;
      fork
        for (int k = 0; k < STREAM_LENGTH; k++) queue_load(1, STREAM_PAIR + k % 112, random128());
        if (with_hits) for (int k = 0; k < STREAM_LENGTH; k++) void'(queue_request(pair[$urandom_range(0, 15)]));
      join
      wait_idle(4);
      if (!cache_known) fail("bench: lost track of the cache beside the load stream");
      if (load_waits != waits || accepted_loads - first_load != STREAM_LENGTH)
        fail($sformatf("%0d loads%s met ld_ready low %0d times with no fill in the server", STREAM_LENGTH,
                       with_hits ? " beside hits" : "", load_waits - waits));
    end
    note($sformatf("%0d loads went in at one a cycle, alone and beside hits", STREAM_LENGTH));
  endtask

  // The L1 offers a load in every cycle while requests miss. Each accepted load that holds a fill
  // read may take one cycle from it, so every miss must be answered within MISS_BOUND.
  task automatic load_stream_beside_misses(int kind);
    string kind_name [3] = '{"displacement", "invalidate-all", "descriptor beat 2"};
    int tags [$];
    int waits;
    int worst;
    int worst_tag;
    int over;
    longint first;
    longint last_answer;

    invalidate_all();
    if (kind == 2) begin
      queue_load(0, IDLE_SLOT * 4 + 0, random128());
      queue_load(0, IDLE_SLOT * 4 + 1, random128());
      wait_loads();
    end
    waits = load_waits;
    first = cycle;
    fork
      for (int k = 0; k < STREAM_LENGTH; k++) begin
        case (kind)
          0: queue_load(1, STREAM_PAIR + k % 112, random128());
          1: queue_invalidate();
          default: queue_load(0, IDLE_SLOT * 4 + 2, random128());
        endcase
      end
      begin
        cycles(20);
        for (int k = 0; k < 40; k++) tags.push_back(queue_request(stim.random_request(0, 31), $urandom_range(2, 8)));
      end
    join
    wait_idle(4);
    worst = 0;
    worst_tag = 0;
    over = 0;
    last_answer = 0;
    foreach (tags[k]) begin
      if (tag_latency[tags[k]] > worst) begin
        worst = tag_latency[tags[k]];
        worst_tag = tags[k];
      end
      if (tag_latency[tags[k]] > MISS_BOUND) over++;
      if (tag_answer[tags[k]] > last_answer) last_answer = tag_answer[tags[k]];
    end
    if (over > 0)
      fail($sformatf("%s loads in every cycle: %0d of %0d requests answered after more than %0d cycles, tag %0d after %0d",
                     kind_name[kind], over, tags.size(), MISS_BOUND, worst_tag, worst));
    else if (last_answer > last_load_cycle)
      fail($sformatf("bench: the %s stream ended at cycle %0d, before the last request was answered at %0d",
                     kind_name[kind], last_load_cycle, last_answer));
    note($sformatf("%0d %s loads in %0d cycles, ld_ready low %0d times, requests answered after at most %0d cycles",
                   STREAM_LENGTH, kind_name[kind], last_load_cycle - first, load_waits - waits, worst));
  endtask

  // Parity injection through the ring

  task automatic test_parity();
    int bank;
    int first_bank;

    load_all_memories();
    invalidate_all();
    wait_ring_ready();
    first_bank = $urandom_range(0, 3);

    for (int round = 0; round < 2; round++) begin
      invalidate_all();
      clear_counters();
      stim.phase_reset();

      // Fill J, then fill K of the same set with parity injected
      do stim.same_set_requests(0, 63, 2); while (stim.group_bank() != (first_bank + 2 * round) % 4);
      bank = stim.group_bank();
      note($sformatf("bank %0d: J resident, K filled with parity injected", bank));
      send_sequential(stim.group[0]);
      set_inject(bank, 1);
      send_sequential(stim.group[1]);
      set_inject(bank, 0);
      note("lookup of K after injection cleared");
      send_sequential(stim.group[1]);
      send_sequential(stim.group[1]);
      send_sequential(stim.group[0]);
      check_counters($sformatf("parity in bank %0d", bank));
      if (ring_regs[bank + 1][6] !== 16'd1)
        fail($sformatf("bank %0d counted %0d parity errors, expected 1", bank, ring_regs[bank + 1][6]));
      if (ring_regs[bank + 1][5] !== 16'd3)
        fail($sformatf("bank %0d delivered %0d fills, expected 3", bank, ring_regs[bank + 1][5]));
    end

    // The second and third lookup of K compare one and two cycles after the parity error, so they
    // must see the line already cleared and join its refill. With J placed first, K takes the
    // other way, and the pass without J then puts K in the way that J had.
    note("lookups of K right behind its parity error");
    for (bank = 0; bank < BANKS; bank++) begin
      stim.phase_reset();
      same_set_in_bank(bank, 64, 127, 2);
      for (int pass = 0; pass < 2; pass++) begin
        invalidate_all();
        clear_counters();
        if (pass == 0) send_sequential(stim.group[0]);
        set_inject(bank, 1);
        send_sequential(stim.group[1]);
        set_inject(bank, 0);
        for (int k = 0; k < 3; k++) void'(queue_request(stim.group[1]));
        wait_idle(4);
        check_counters($sformatf("parity error and lookups behind it in bank %0d", bank));
        if (ring_regs[bank + 1][6] !== 16'd1)
          fail($sformatf("bank %0d counted %0d parity errors for three lookups right behind each other, expected 1",
                         bank, ring_regs[bank + 1][6]));
        if (ring_regs[bank + 1][5] !== 16'(3 - pass))
          fail($sformatf("bank %0d delivered %0d fills, expected %0d", bank, ring_regs[bank + 1][5], 3 - pass));
      end
    end
  endtask

  // Parity errors past the top of each bank's count, one bank after another, so that the saturating
  // logic of every bank partition is driven to 0xFFFF and past it. One bank's saturated count is then
  // cleared by a core reset in mid-traffic.

  task automatic test_parity_saturate();
    load_all_memories();
    for (int bank = 0; bank < BANKS; bank++) saturate_parity_count(bank, bank == RESET_BANK);
  endtask

  task automatic saturate_parity_count(int bank, bit reset_core);
    request_t keys [$];
    int key_tag [$];
    int rounds [$];
    bit set_used [SETS];
    request_t request;
    vertex_triple_t vertices;
    vertex_t vertex;
    int node;
    int lookups;
    int sent;
    logic [15:0] value;
    logic [15:0] expected;

    node = bank + 1;
    invalidate_all();
    wait_ring_ready();

    // Take a cold triangle for each response slot, with its key in this bank in a set of its own.
    // Sixteen keys against twelve miss registers keep every register busy while responses return.
    stim.phase_reset();
    foreach (set_used[s]) set_used[s] = 0;
    for (int tries = 0; tries < 1000 && keys.size() < BLOCK_SLOTS; tries++) begin
      request = stim.cold_interior(0, 63, bank);
      vertices = request_vertices(request);
      foreach (vertices[n]) if (int'(vertices[n].bank) == bank) vertex = vertices[n];
      if (set_used[vertex.set]) continue;
      set_used[vertex.set] = 1;
      keys.push_back(request);
      key_tag.push_back(-1);
      rounds.push_back(0);
    end
    if (keys.size() < BLOCK_SLOTS)
      fail($sformatf("bench: only %0d keys found in distinct sets of bank %0d", keys.size(), bank));

    // Send each key again as soon as its response is taken, so that its lookup meets the bad line
    clear_counters();
    set_inject(bank, 1);
    lookups = PARITY_ERRORS + keys.size();
    note($sformatf("%0d keys in bank %0d with parity injected, %0d lookups", keys.size(), bank, lookups));
    sent = 0;
    while (sent < lookups) begin
      foreach (keys[k])
        if (sent < lookups && (key_tag[k] < 0 || !tag_busy[key_tag[k]])) begin
          key_tag[k] = queue_request(keys[k]);
          rounds[k]++;
          sent++;
          if (sent % 16384 == 0) note($sformatf("bank %0d: %0d lookups sent", bank, sent));
        end
      @(negedge clk);
    end
    wait_idle(8);
    set_inject(bank, 0);

    // Compare every counter of every node with the model
    cache.expect_reissued(keys, rounds, bank);
    take_snapshot();
    for (int n = 0; n < NODES; n++) begin
      $display("[%8d] %s: node %0d counters %0d %0d %0d %0d %0d", cycle, test_name, n, ring_regs[n][2],
               ring_regs[n][3], ring_regs[n][4], ring_regs[n][5], ring_regs[n][6]);
      for (int c = 0; c < COUNTERS; c++) begin
        value = ring_regs[n][REG_COUNT0 + c];
        expected = cache.snapshot(n, c);
        if (cache.known[n][c] && value !== expected)
          fail($sformatf("node %0d counter %0d reads %h, expected %h", n, c, value, expected));
      end
    end
    note($sformatf("bank %0d: COUNT4 %h after %0d parity errors, COUNT0 %0d after %0d lookups", bank,
                   ring_regs[node][6], cache.count[node][4], ring_regs[node][2], cache.count[node][0]));
    if (cache.count[node][4] <= 32'hFFFF || cache.count[node][0] <= 32'hFFFF)
      fail($sformatf("bench: bank %0d: %0d parity errors and %0d lookups do not pass 65535", bank,
                     cache.count[node][4], cache.count[node][0]));

    // Clear the saturated count by a core reset, then refill one bad line, which the reset dropped
    if (reset_core) begin
      reset_saturated_count(bank, keys);
      set_inject(bank, 1);
      send_sequential(keys[0]);
      set_inject(bank, 0);
    end

    // Clear the saturated count, then count one more error from zero
    clear_counters();
    take_snapshot();
    if (ring_regs[node][6] !== 16'h0)
      fail($sformatf("bank %0d COUNT4 reads %h after clear_counters, expected 0000", bank, ring_regs[node][6]));
    send_sequential(keys[0]);
    take_snapshot();
    if (ring_regs[node][6] !== 16'h1)
      fail($sformatf("bank %0d COUNT4 reads %h after one more parity error, expected 0001", bank,
                     ring_regs[node][6]));
    note($sformatf("bank %0d: COUNT4 %h after clear_counters and one more parity error", bank, ring_regs[node][6]));
  endtask

  // Lookups on the bad lines keep the saturated count at 0xFFFF until the core reset, which is asserted
  // alone with lookups in flight. The first snapshot after the core has left reset must read zeros.
  task automatic reset_saturated_count(int bank, request_t keys [$]);
    int key_tag [$];
    int node;
    int lookups;
    int sent;
    logic [15:0] status;

    node = bank + 1;
    foreach (keys[k]) key_tag.push_back(-1);
    set_inject(bank, 1);
    lookups = 4 * keys.size();
    sent = 0;
    while (sent < lookups) begin
      foreach (keys[k])
        if (sent < lookups && (key_tag[k] < 0 || !tag_busy[key_tag[k]])) begin
          key_tag[k] = queue_request(keys[k]);
          sent++;
        end
      @(negedge clk);
    end

    // Reset once every lookup is accepted and before their responses return
    while (request_queue.size() > 0) @(negedge clk);
    if (outstanding == 0) fail($sformatf("bench: bank %0d: no lookup in flight at the core reset", bank));
    note($sformatf("bank %0d: core reset with COUNT4 at ffff and %0d requests outstanding", bank, outstanding));
    assert_core_reset(0.3);
    cycles(6);
    release_core_reset();

    // Wait for the core to leave reset, on the third clk edge after the release, and for STATUS to show it
    cycles(3);
    ring_cycles(4);
    ring_read(node, REG_STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("bank %0d STATUS reads %h 4 ring cycles after the core left reset", bank, status));

    // Compare every counter with the model, which the reset cleared
    take_snapshot();
    for (int n = 0; n < NODES; n++)
      for (int c = 0; c < COUNTERS; c++)
        if (cache.known[n][c] && ring_regs[n][REG_COUNT0 + c] !== cache.snapshot(n, c))
          fail($sformatf("node %0d counter %0d reads %h after a core reset, expected %h", n, c,
                         ring_regs[n][REG_COUNT0 + c], cache.snapshot(n, c)));
    if (ring_regs[node][6] !== 16'h0)
      fail($sformatf("bank %0d COUNT4 reads %h in the first snapshot after a core reset, expected 0000", bank,
                     ring_regs[node][6]));
    note($sformatf("bank %0d: COUNT4 %h in the first snapshot after the core reset", bank, ring_regs[node][6]));
  endtask

  // Ring access: addressing, CTRL, snapshot, counters and a read during a core reset

  task automatic test_ring();
    request_t working [$];
    logic [15:0] value;
    int ids [8];

    load_all_memories();
    invalidate_all();
    wait_ring_ready();

    note("hop count: reads of register 7 on nodes 0 to 7");
    for (int node = 0; node < 8; node++) ids[node] = ring_send(1'b0, node, 7, 16'h5A5A);
    for (int node = 0; node < 8; node++) begin
      ring_wait(ids[node]);
      value = ring_result[ids[node] % RING_IDS].data;
      if (value !== (node < NODES ? 16'h0000 : 16'h5A5A))
        fail($sformatf("read of node %0d register 7 returned %h", node, value));
    end

    // Frames without the valid bit, and writes to nodes 5 to 7, pass through untaken
    ring_idle_random = 1;
    ring_cycles(20);
    ring_idle_random = 0;
    for (int node = 5; node < 8; node++) void'(ring_send(1'b1, node, REG_CTRL, 16'hFFFF));
    ring_cycles(8);

    note("CTRL write and read");
    write_all_nodes(REG_CTRL, 0, 16'hFFFF);
    read_all_registers();
    for (int node = 0; node < NODES; node++)
      if (ring_regs[node][REG_CTRL] !== (node == 0 ? 16'h0002 : 16'h0003))
        fail($sformatf("CTRL of node %0d reads %h after writing FFFF", node, ring_regs[node][REG_CTRL]));
    write_all_nodes(REG_CTRL, 0, 16'h0000);
    void'(ring_send(1'b1, 1, REG_COUNT0, 16'hBEEF));
    void'(ring_send(1'b1, 2, 7, 16'hBEEF));
    ring_cycles(8);
    read_all_registers();
    for (int node = 0; node < NODES; node++)
      for (int register = 0; register < 8; register++)
        if (ring_regs[node][register] !== 16'h0)
          fail($sformatf("node %0d register %0d reads %h, expected 0", node, register, ring_regs[node][register]));

    note("counters after cold misses and full-rate hits");
    clear_counters();
    stim.phase_reset();
    for (int k = 0; k < 48; k++) working.push_back(stim.cold_interior(0, 31));
    foreach (working[k]) void'(queue_request(working[k]));
    wait_idle(8);
    cache.expect_cold(working, 0);
    restore_cache_view(working);
    for (int slot = 100; slot < 110; slot++) queue_descriptor(slot, stim.random_descriptor(slot), 3);
    for (int k = 0; k < 600; k++) void'(queue_request(working[$urandom_range(0, working.size() - 1)]));
    wait_idle(8);
    check_counters("full-rate hits");
    if (!cache_known) fail("bench: lost track of the cache during the hit stream");

    note("snapshot in the middle of traffic");
    rsp_mode = 1;
    rsp_ready_percent = 80;
    fork
      random_traffic(300, 0, 63, 0);
      begin
        cycles(150);
        take_snapshot();
        check_invariants("snapshot under traffic");
        note($sformatf("snapshot under traffic: %0d requests, %0d lookups in bank 0", ring_regs[0][2], ring_regs[1][2]));
      end
    join
    wait_idle(8);
    rsp_mode = 0;

    note("counters held at zero while clear_counters is set");
    write_all_nodes(REG_CTRL, 0, 16'h0002);
    ring_cycles(2);
    random_traffic(100, 0, 31, 0);
    wait_idle(8);
    take_snapshot();
    for (int node = 0; node < NODES; node++)
      for (int c = 0; c < COUNTERS; c++)
        if (ring_regs[node][REG_COUNT0 + c] !== 16'h0)
          fail($sformatf("node %0d counter %0d reads %0d with clear_counters set", node, c,
                         ring_regs[node][REG_COUNT0 + c]));
    write_all_nodes(REG_CTRL, 0, 16'h0000);
    ring_cycles(2);
    cache.clear_counts();
    window_invalidates = 0;
    window_odd_loads = 0;
    cache_known = 0;
    cache.forget_outcomes();
    random_traffic(50, 0, 31, 0);
    check_counters("after clear_counters");

    note("snapshot and status read during a core reset");
    assert_core_reset(0.2);
    ring_cycles(4);
    read_all_registers();
    for (int node = 0; node < NODES; node++)
      if (ring_regs[node][REG_STATUS] !== 16'h0002)
        fail($sformatf("STATUS of node %0d reads %h 4 ring cycles into a core reset, expected 0002", node,
                       ring_regs[node][REG_STATUS]));

    // Read STATUS in the frame right behind the write that starts the snapshot
    for (int node = 0; node < NODES; node++) begin
      void'(ring_send(1'b1, node, REG_STATUS, 16'h0));
      ids[node] = ring_send(1'b0, node, REG_STATUS, 16'h0);
    end
    for (int node = 0; node < NODES; node++) begin
      ring_wait(ids[node]);
      if (ring_result[ids[node] % RING_IDS].data !== 16'h0002)
        fail($sformatf("STATUS of node %0d reads %h one cycle after a snapshot started in core reset",
                       node, ring_result[ids[node] % RING_IDS].data));
    end
    read_all_registers();
    for (int node = 0; node < NODES; node++)
      for (int c = 0; c < COUNTERS; c++)
        if (ring_regs[node][REG_COUNT0 + c] !== 16'h0)
          fail($sformatf("node %0d snapshot in core reset gives counter %0d = %0d", node, c,
                         ring_regs[node][REG_COUNT0 + c]));

    // The core leaves reset on the third clk edge after the release
    release_core_reset();
    cycles(3);
    ring_cycles(4);
    read_all_registers();
    for (int node = 0; node < NODES; node++)
      if (ring_regs[node][REG_STATUS] !== 16'h0000)
        fail($sformatf("STATUS of node %0d reads %h 4 ring cycles after the core left reset", node,
                       ring_regs[node][REG_STATUS]));

    note("counters count again after the core reset");
    random_traffic(30, 0, 31, 0);
    wait_idle(4);
    check_counters("after core reset");
  endtask

  // Fills beside allocations to the same set

  task automatic test_fill_hazards();
    request_t fillers [$];
    request_t resident;
    request_t newcomer;
    vertex_triple_t vertices;
    int bank;
    int corner_slot;
    int corner;
    logic [2:0] saved_dir;

    load_all_memories();
    invalidate_all();

    // A hit that compares right behind a run of misses must leave its set free for the next key.
    // A core reset before each case makes sure that no earlier miss run has used the registers.
    note("hit right behind a run of misses, then a new key in its set");
    for (int b = 0; b < BANKS; b++) begin
      for (int run = 3; run <= 7; run += 4) begin
        pulse_core_reset();
        stim.phase_reset();
        same_set_in_bank(b, 32, 63, 2);
        resident = stim.group[0];
        newcomer = stim.group[1];
        send_sequential(resident);
        fillers.delete();
        fillers.push_back(resident);
        for (int k = 0; k < run; k++) fillers.push_back(stim.cold_interior(64, 95, b));
        for (int k = 1; k <= run; k++) void'(queue_request(fillers[k]));
        void'(queue_request(resident));
        wait_idle(4);
        restore_cache_view(fillers);
        send_sequential(newcomer);
        send_sequential(resident);
        check_counters($sformatf("hit behind %0d misses in bank %0d", run, b));
      end
    end
    invalidate_all();

    // F was the last fill of the set when C evicts it, so C's register must keep T as the other way's tag
    note("register behind a run of misses keeps the other way's tag");
    for (int b = 0; b < BANKS; b++) begin
      stim.phase_reset();
      same_set_in_bank(b, 0, 31, 3);
      fillers.delete();
      for (int k = 0; k < 7; k++) fillers.push_back(stim.cold_interior(32, 63, b));
      for (int run = 1; run <= 7; run++) begin
        invalidate_all();
        send_sequential(stim.group[0]);
        send_sequential(stim.group[1]);
        send_sequential(stim.group[0]);
        for (int k = 0; k < run; k++) void'(queue_request(fillers[k]));
        void'(queue_request(stim.group[2]));
        wait_idle(2);
        send_sequential(stim.group[1]);
        send_sequential(stim.group[0]);
      end
    end

    stim.phase_reset();
    stim.same_set_requests(0, 31, 4);
    bank = stim.group_bank();
    note($sformatf("keys Y0, Y, A and C share a set of bank %0d", bank));

    // Y0 and Y fill both ways, then A and C miss with C a chosen number of cycles behind
    for (int offset = 0; offset <= 24; offset++) begin
      invalidate_all();
      send_sequential(stim.group[0]);
      send_sequential(stim.group[1]);
      void'(queue_request(stim.group[2]));
      void'(queue_request(stim.group[3], offset));
      wait_idle(2);
      for (int k = 0; k < 4; k++) send_sequential(stim.group[k]);
      if (offset % 8 == 0) note($sformatf("C offset %0d done", offset));
    end

    note("the same, with every miss register of the bank busy");
    for (int offset = 0; offset <= 16; offset += 4) begin
      invalidate_all();
      send_sequential(stim.group[0]);
      send_sequential(stim.group[1]);
      fillers.delete();
      for (int k = 0; k < 10; k++) fillers.push_back(stim.cold_interior(32, 63, bank));
      foreach (fillers[k]) void'(queue_request(fillers[k]));
      void'(queue_request(stim.group[2]));
      void'(queue_request(stim.group[3], offset));
      wait_idle(2);
      for (int k = 0; k < 4; k++) send_sequential(stim.group[k]);
    end

    // A corner whose edge starts at its far end sits at t = 32, which makes it the only kind of key
    // with bit 5 set. A fill into the other way of its set writes the set's tag word again, and
    // the corner must still hit afterwards.
    note("corner at t = 32 stays resident when the other way of its set fills");
    clear_counters();
    for (int b = 0; b < BANKS; b++) begin
      invalidate_all();
      stim.phase_reset();
      corner_slot = -1;
      for (int slot = 96 + 8 * b; slot < 128 && corner_slot < 0; slot++)
        for (int e = 0; e < 3 && corner_slot < 0; e++) begin
          saved_dir = stim.slot_dir[slot];
          stim.slot_dir[slot][e] = 1'b1;
          resident = stim.make_request(slot, 0, 0, 3'b000);
          vertices = request_vertices(resident);
          if (vertices[e].bank == 2'(b)
              && !(vertices[(e + 1) % 3].bank == vertices[e].bank && vertices[(e + 1) % 3].set == vertices[e].set)
              && !(vertices[(e + 2) % 3].bank == vertices[e].bank && vertices[(e + 2) % 3].set == vertices[e].set)
              && stim.take_cold(resident)) begin
            corner_slot = slot;
            corner = e;
          end else begin
            stim.slot_dir[slot] = saved_dir;
          end
        end
      if (corner_slot < 0) begin
        fail($sformatf("bench: no corner at t = 32 found for bank %0d", b));
        continue;
      end
      newcomer = stim.cold_interior_at(b, vertices[corner].set, 0, 95);
      send_sequential(resident);
      send_sequential(newcomer);
      send_sequential(resident);
      send_sequential(newcomer);
      if (!cache_known) fail("bench: lost track of the cache around the corner at t = 32");
    end
    check_counters("corners at t = 32");
  endtask

  // Shared edges and corners of a small mesh

  task automatic test_mesh();
    logic [10:0] constant;
    logic [62:0] shared [logic [19:0]];
    logic [62:0] hub_value;
    int fan_tags [6];
    int tags_five [$];
    int tags_nine [$];
    int hub;
    int matched;
    vertex_triple_t vertices;
    triangle_t points;

    load_all_memories();
    wait_ring_ready();

    // One displacement value over words 800 to 1023, where every mesh slot samples
    stim.new_mesh();
    constant = 11'($urandom);
    for (int pair = 400; pair < 512; pair++)
      queue_load(1, pair, {9'($urandom), {5{constant}}, 9'($urandom), {5{constant}}});

    note("neighbours of opposite winding share edge 40");
    stim.mesh_edge(0, 1, 40);
    stim.mesh_edge(1, 2, 41);
    stim.mesh_edge(2, 0, 42);
    stim.mesh_edge(0, 3, 43);
    stim.mesh_edge(3, 1, 44);
    queue_descriptor(5, stim.mesh_slot(5, 0, 1, 2, $urandom_range(0, 5)));
    queue_descriptor(9, stim.mesh_slot(9, 1, 0, 3, $urandom_range(0, 5)));
    wait_loads();
    invalidate_all();
    clear_counters();
    for (int index = 0; index < 16; index++) begin
      tags_five.push_back(queue_request(stim.make_request(5, 2, index, 3'b000)));
      wait_idle(2);
    end
    for (int index = 0; index < 16; index++) begin
      tags_nine.push_back(queue_request(stim.make_request(9, 2, index, 3'b000)));
      wait_idle(2);
    end

    // Compare the bits of every edge-40 vertex returned to both neighbours
    foreach (tags_five[k]) begin
      vertices = request_vertices(stim.make_request(5, 2, k, 3'b000));
      for (int n = 0; n < 3; n++)
        if (vertices[n].kind == VERTEX_EDGE && vertices[n].edge_id == 9'd40)
          shared[vertices[n].key] = tag_seen[tags_five[k]][11 + 63 * n +: 63];
    end
    matched = 0;
    foreach (tags_nine[k]) begin
      vertices = request_vertices(stim.make_request(9, 2, k, 3'b000));
      for (int n = 0; n < 3; n++)
        if (vertices[n].kind == VERTEX_EDGE && vertices[n].edge_id == 9'd40) begin
          matched++;
          if (!shared.exists(vertices[n].key))
            fail($sformatf("edge-40 vertex at t = %0d of slot 9 has no twin in slot 5", vertices[n].t));
          else if (shared[vertices[n].key] !== tag_seen[tags_nine[k]][11 + 63 * n +: 63])
            fail($sformatf("edge-40 vertex at t = %0d: slot 5 got %h, slot 9 got %h", vertices[n].t,
                           shared[vertices[n].key], tag_seen[tags_nine[k]][11 + 63 * n +: 63]));
        end
    end
    note($sformatf("%0d edge-40 vertices of slot 9 match slot 5", matched));

    note("slot 5 at level 3 with edge 40 decimated onto the level-2 vertices");
    for (int index = 0; index < 64; index++) send_sequential(stim.make_request(5, 3, index, 3'b001));
    check_counters("shared edge 40");

    note("six triangles around one vertex, rotated windings");
    hub = 4;
    for (int k = 0; k < 6; k++) stim.mesh_edge(hub, 5 + k, 200 + k);
    for (int k = 0; k < 6; k++) stim.mesh_edge(5 + k, 5 + (k + 1) % 6, 210 + k);
    for (int k = 0; k < 6; k++) begin
      case (k % 3)
        0: queue_descriptor(20 + k, stim.mesh_slot(20 + k, hub, 5 + k, 5 + (k + 1) % 6, $urandom_range(0, 5)));
        1: queue_descriptor(20 + k, stim.mesh_slot(20 + k, 5 + (k + 1) % 6, hub, 5 + k, $urandom_range(0, 5)));
        default: queue_descriptor(20 + k, stim.mesh_slot(20 + k, 5 + k, 5 + (k + 1) % 6, hub, $urandom_range(0, 5)));
      endcase
    end
    wait_loads();
    invalidate_all();
    clear_counters();

    // The hub is corner k mod 3 of triangle k, so vertex k mod 3 of its level-0 response
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 6; k++) begin
        fan_tags[k] = queue_request(stim.make_request(20 + k, 0, 0, 3'b000));
        wait_idle(2);
      end
      hub_value = tag_seen[fan_tags[0]][11 +: 63];
      for (int k = 1; k < 6; k++)
        if (tag_seen[fan_tags[k]][11 + 63 * (k % 3) +: 63] !== hub_value)
          fail($sformatf("triangle %0d returns the shared corner as %h, triangle 0 as %h", k,
                         tag_seen[fan_tags[k]][11 + 63 * (k % 3) +: 63], hub_value));
    end

    note("micro-triangles around the shared vertex at levels 1 to 3");
    for (int level = 1; level <= 3; level++)
      for (int k = 0; k < 6; k++)
        for (int index = 0; index < (1 << (2 * level)); index++) begin
          points = micro_triangle(3'(level), 10'(index));
          if (points[0] == corner_point(k % 3) || points[1] == corner_point(k % 3)
              || points[2] == corner_point(k % 3) || level == 1)
            send_sequential(stim.make_request(20 + k, level, index, 3'($urandom)));
        end
    check_counters("vertex fan");
  endtask

  // Random mix with back-pressure, invalidates and reloads of idle slots

  task automatic test_random();
    request_t request;
    int slot;
    int pair;
    bit busy;
    int choice;

    load_all_memories();
    invalidate_all();
    rsp_mode = 1;
    rsp_ready_percent = 70;

    for (int k = 0; k < 6000; k++) begin
      while (request_queue.size() >= 8) @(negedge clk);

      // Change the back-pressure every 1000 requests
      if (k % 1000 == 0) begin
        case ($urandom_range(0, 2))
          0: rsp_ready_percent = 100;
          1: rsp_ready_percent = 70;
          default: rsp_ready_percent = 25;
        endcase
      end

      choice = $urandom_range(0, 199);
      if (choice == 0) begin
        queue_invalidate($urandom_range(0, 3));
      end else if (choice == 1) begin
        slot = $urandom_range(0, 127);
        if (slot_queued[slot] == 0 && slot_outstanding[slot] == 0) begin
          queue_descriptor(slot, stim.random_descriptor(slot), $urandom_range(0, 2));
          queue_invalidate();
          slot_gate[slot] = invalidates_queued;
        end
      end else if (choice == 2 && load_queue.size() == 0) begin
        pair = $urandom_range(0, 511);
        busy = 0;
        for (int s = 0; s < SLOTS; s++)
          if ((model.uses_word(s, 2 * pair) || model.uses_word(s, 2 * pair + 1))
              && (slot_queued[s] > 0 || slot_outstanding[s] > 0)) busy = 1;
        if (!busy) begin
          queue_load(1, pair, random128());
          queue_invalidate();
          for (int s = 0; s < SLOTS; s++)
            if (model.uses_word(s, 2 * pair) || model.uses_word(s, 2 * pair + 1)) slot_gate[s] = invalidates_queued;
        end
      end
      request = (k % 3 == 0) ? stim.interior_request($urandom_range(0, 127)) : stim.random_request(0, 127);
      void'(queue_request(request, $urandom_range(0, 3) == 0 ? $urandom_range(0, 4) : 0));
      if (k % 1000 == 999)
        note($sformatf("%0d requests queued, %0d answered, rsp_ready %0d%% of cycles", k + 1, responses_total,
                       rsp_ready_percent));
    end
    wait_idle(8);
    rsp_mode = 0;
    check_counters("random");
  endtask

  // Main

  initial begin
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    model = new();
    cache = new();
    stim = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    // Idle inputs
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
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
    rsp_mode = 0;
    rsp_ready_percent = 100;
    foreach (ring_pipe[k]) begin
      ring_pipe[k] = '0;
      ring_pipe_id[k] = -1;
      ring_pipe_known[k] = 0;
    end
    foreach (ctrl_shadow[n]) ctrl_shadow[n] = '0;
    foreach (slot_gate[s]) slot_gate[s] = 0;
    foreach (hit_latency_max[b]) hit_latency_max[b] = 0;
    foreach (tag_answer[t]) tag_answer[t] = 0;
    cache_known = 1;
    last_invalidate_cycle = -100;
    last_load_cycle = -100;

    $display("gmvc_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Offer a load from power-up in the power-up and core reset tests
    if (test_name == "power_up" || test_name == "core_reset") offer_power_up_load();

    // Reset both domains from a falling edge
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_fall = ring_cycle;
    foreach (ring_pipe_known[k]) ring_pipe_known[k] = 0;
    repeat (10) @(negedge clk);
    release_ring_reset();
    release_core_reset();
    wait_ring_ready();
    if (test_name == "power_up" || test_name == "core_reset") read_power_up_load();

    case (test_name)
      "power_up":     note("power-up load read back");
      "workload":     test_workload();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "misses":       test_misses();
      "loads":        test_loads();
      "parity":       test_parity();
      "parity_saturate": test_parity_saturate();
      "ring":         test_ring();
      "fill_hazards": test_fill_hazards();
      "mesh":         test_mesh();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(8);
    ring_cycles(8);
    errors += stim.errors;
    if (outstanding != 0) fail($sformatf("%0d requests never answered", outstanding));
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d requests, %0d responses, at most %0d held", accepted_total, responses_total,
                   max_outstanding));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog: run longer than 2 ms of simulated time");
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
