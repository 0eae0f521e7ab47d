// Fill server and load port

module gmvc_fill_server (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_rst_n,
  input  logic         scan_en,

  input  logic [3:0]   ms_valid,
  input  logic [15:0]  ms_mshr,
  input  logic [79:0]  ms_key,
  input  logic [171:0] ms_fill,
  output logic [3:0]   ms_credit,

  output logic         fl_valid,
  output logic [417:0] fl_record,

  input  logic         ld_accept,
  input  logic [1:0]   ld_op,
  input  logic [8:0]   ld_addr,
  input  logic [127:0] ld_data,
  output logic         load_pause,

  output logic         record_event,
  output logic         load_event,
  output logic         invalidate_event
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] OP_DESCRIPTOR = 2'd0;
  localparam logic [1:0] OP_DISPLACEMENT = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;

  // Capture the load command decoded, so that the stall fan-out starts at a register.
  // The load path takes load_rst_n, which falls one cycle after rst_n, so that a load accepted in
  // the cycle in which rst_n falls is still captured and written.

  logic         descriptor_low;
  logic         descriptor_high;
  logic         descriptor_write;
  logic         displacement_write;
  logic         invalidate;
  logic [8:0]   load_addr;
  logic [127:0] load_data;

  always_ff @(posedge clk) begin
    if (!load_rst_n) begin
      descriptor_low <= 1'b0;
      descriptor_high <= 1'b0;
      descriptor_write <= 1'b0;
      displacement_write <= 1'b0;
      invalidate <= 1'b0;
      load_event <= 1'b0;
    end else begin
      descriptor_low <= ld_accept && (ld_op == OP_DESCRIPTOR) && (ld_addr[1:0] == 2'd0);
      descriptor_high <= ld_accept && (ld_op == OP_DESCRIPTOR) && (ld_addr[1:0] == 2'd1);
      descriptor_write <= ld_accept && (ld_op == OP_DESCRIPTOR) && (ld_addr[1:0] == 2'd2);
      displacement_write <= ld_accept && (ld_op == OP_DISPLACEMENT);
      invalidate <= ld_accept && (ld_op == OP_INVALIDATE);
      load_event <= ld_accept && (ld_op == OP_DESCRIPTOR || ld_op == OP_DISPLACEMENT);
    end
  end

  assign invalidate_event = invalidate;

  always_ff @(posedge clk) begin
    load_addr <= ld_addr;
    load_data <= ld_data;
  end

  // Gather descriptor beats 0 and 1
  logic [255:0] gather;

  always_ff @(posedge clk) begin
    if (!load_rst_n) begin
      gather <= '0;
    end else if (descriptor_low) begin
      gather[127:0] <= load_data;
    end else if (descriptor_high) begin
      gather[255:128] <= load_data;
    end
  end

  // Capture miss requests

  logic [3:0]       capture_valid;
  logic [3:0][66:0] capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 4'b0000;
    end else begin
      capture_valid <= ms_valid;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_capture
    always_ff @(posedge clk) begin
      capture[b] <= {ms_fill[43*b +: 43], ms_key[20*b +: 20], ms_mshr[4*b +: 4]};
    end
  end

  // Queue miss requests, one queue per bank

  logic [3:0]       queue_ready;
  logic [3:0][66:0] queue_head;
  logic [3:0]       pop;

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic [QUEUE_DEPTH-1:0][66:0] entry;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
      end else begin
        if (capture_valid[b]) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop[b]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + 3'(capture_valid[b]) - 3'(pop[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (capture_valid[b]) begin
        entry[write_pointer] <= capture[b];
      end
    end

    assign queue_ready[b] = (count != 3'd0);
    assign queue_head[b] = entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ms_credit <= 4'b0000;
    end else begin
      ms_credit <= pop;
    end
  end

  // Hold the stages in front of a memory that a load takes for one cycle. An invalidate holds
  // every stage so that its record takes the broadcast register at once. The wrappers gate each
  // macro's clock with its ce, so a macro keeps its last output until its next enabled cycle, and
  // a read caught in flight by a hold is not issued again.

  logic hold_front;
  logic hold_middle;
  logic hold_back;

  assign hold_back = invalidate;
  assign hold_middle = displacement_write || invalidate;
  assign hold_front = descriptor_write || hold_middle;

  // Arbitrate round-robin over the banks

  logic       request_valid;
  logic [3:0] grant;
  logic [1:0] last;
  logic       request_open;

  assign request_open = !request_valid || !hold_front;

  always_comb begin
    grant = 4'b0000;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] candidate;
      candidate = last + 2'(k);
      if (queue_ready[candidate]) begin
        grant = 4'b0001 << candidate;
      end
    end
  end

  assign pop = request_open ? grant : 4'b0000;

  // Decode the grant outside the queue select. Verilator's line-coverage build evaluates a
  // function call inside this wide select after the select itself and reads last cycle's index.
  logic [1:0] grant_index;

  assign grant_index = encode4(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (|pop) begin
      last <= encode4(pop);
    end
  end

  // Stage 1: descriptor read

  logic [66:0] request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_open) begin
      request_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    if (request_open) begin
      request <= queue_head[grant_index];
    end
  end

  // Stage 2: descriptor in flight

  logic        flight_valid;
  logic [66:0] flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else if (!hold_middle) begin
      flight_valid <= request_valid && !hold_front;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_middle) begin
      flight <= request;
    end
  end

  // Read or write the descriptor table

  logic [383:0]     descriptor_read;
  logic [383:0]     descriptor_write_data;
  logic             descriptor_enable;
  logic [6:0]       descriptor_address;
  logic             descriptor_held;
  logic [6:0]       held_slot;
  logic             descriptor_fresh;

  assign descriptor_write_data = {load_data, gather};

  // Skip the read when the outputs still hold the request's slot
  assign descriptor_fresh = descriptor_held && held_slot == request[30:24];

  always_comb begin
    descriptor_enable = 1'b0;
    descriptor_address = request[30:24];
    if (descriptor_write) begin
      descriptor_enable = 1'b1;
      descriptor_address = load_addr[8:2];
    end else if (request_valid && !hold_front && !descriptor_fresh) begin
      descriptor_enable = 1'b1;
    end
  end

  // Note the slot on the outputs, which a write replaces with the old word at its own address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_held <= 1'b0;
    end else if (descriptor_enable) begin
      descriptor_held <= !descriptor_write;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_enable) begin
      held_slot <= descriptor_address;
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_descriptor
    gmvc_sram_128x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (descriptor_enable),
      .we          (descriptor_write),
      .addr        (descriptor_address),
      .wdata       (descriptor_write_data[64*i +: 64]),
      .rdata       (descriptor_read[64*i +: 64])
    );
  end

  // Stage 3: descriptor registered

  logic         read_valid;
  logic [59:0]  read_request;
  logic [379:0] descriptor;
  logic         read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!hold_middle) begin
      read_valid <= flight_valid;
    end
  end

  gmvc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (flight_valid && !hold_middle),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_request <= {flight[66:31], flight[23:0]};
    descriptor <= descriptor_read[379:0];
  end

  // Stage 4: add the sample index

  logic [2:0]  sample_level;
  logic [2:0]  coarse_shift;
  logic [5:0]  sample_u;
  logic [5:0]  sample_v;
  logic [13:0] index_sum;

  assign sample_level = (descriptor[375:373] > 3'd5) ? 3'd5 : descriptor[375:373];
  assign coarse_shift = 3'd5 - sample_level;
  assign sample_u = read_request[53:48] >> coarse_shift;
  assign sample_v = read_request[59:54] >> coarse_shift;
  assign index_sum = 14'(descriptor[372:360]) + (14'(sample_v) << sample_level) + 14'(sample_v)
                     + 14'(sample_u);

  // Carry the shift, corners, weights, corner order, key and mshr to the record
  logic [411:0] carry_in;

  assign carry_in = {descriptor[379:376], descriptor[359:0], read_request[47:0]};

  logic         sum_valid;
  logic [411:0] sum_carry;
  logic [13:0]  sum;
  logic         sum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (!hold_middle) begin
      sum_valid <= read_valid;
    end
  end

  gmvc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (read_valid && !hold_middle),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_carry <= carry_in;
    sum <= index_sum;
  end

  // Stage 5: multiply by 51, since x / 5 = (x * 51 * 1028 + x) / 2^18 for x below 2^14

  logic         product_valid;
  logic [411:0] product_carry;
  logic [13:0]  product_sum;
  logic [19:0]  product;
  logic         product_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (!hold_middle) begin
      product_valid <= sum_valid;
    end
  end

  gmvc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sum_valid && !hold_middle),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_carry <= sum_carry;
    product_sum <= sum;
    product <= (20'(sum) << 5) + (20'(sum) << 4) + (20'(sum) << 1) + 20'(sum);
  end

  // Stage 6: word and lane, then the displacement read

  logic [27:0] scaled;
  logic [2:0]  lane_next;

  assign scaled = (28'(product) << 10) + (28'(product) << 2) + 28'(product_sum);

  // The top three fraction bits of x / 5 name the lane exactly for x below 2^14
  always_comb begin
    case (scaled[17:15])
      3'd1: lane_next = 3'd1;
      3'd3: lane_next = 3'd2;
      3'd4: lane_next = 3'd3;
      3'd6: lane_next = 3'd4;
      default: lane_next = 3'd0;
    endcase
  end

  logic         word_valid;
  logic [411:0] word_carry;
  logic [9:0]   word;
  logic [2:0]   lane;
  logic         word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (!hold_middle) begin
      word_valid <= product_valid;
    end
  end

  gmvc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (product_valid && !hold_middle),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_carry <= product_carry;
    word <= scaled[27:18];
    lane <= lane_next;
  end

  // Stage 7: displacement in flight

  logic         fetch_valid;
  logic [411:0] fetch_carry;
  logic [9:0]   fetch_word;
  logic [2:0]   fetch_lane;
  logic         fetch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (!hold_back) begin
      fetch_valid <= word_valid && !hold_middle;
    end
  end

  gmvc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (word_valid && !hold_middle),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_carry <= word_carry;
    fetch_word <= word;
    fetch_lane <= lane;
  end

  // Keep word w of the displacement store in macro w[1:0] at row w[9:2]

  logic [3:0][63:0] displacement_read;
  logic [3:0]       displacement_enable;
  logic [3:0]       displacement_we;
  logic [7:0]       displacement_address;
  logic [3:0]       displacement_held;
  logic [3:0][7:0]  held_row;
  logic             displacement_fresh;

  // Skip the read when the word's macro still holds its row
  assign displacement_fresh = displacement_held[word[1:0]] && held_row[word[1:0]] == word[9:2];

  always_comb begin
    displacement_enable = 4'b0000;
    displacement_we = 4'b0000;
    displacement_address = word[9:2];
    if (displacement_write) begin
      displacement_address = load_addr[8:1];
      displacement_we = load_addr[0] ? 4'b1100 : 4'b0011;
      displacement_enable = displacement_we;
    end else if (word_valid && !hold_middle && !displacement_fresh) begin
      displacement_enable = 4'b0001 << word[1:0];
    end
  end

  // Note the row on each macro's outputs, as for the descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      displacement_held <= 4'b0000;
    end else begin
      displacement_held <= (displacement_held | displacement_enable) & ~displacement_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (displacement_enable[i]) begin
        held_row[i] <= displacement_address;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_displacement
    gmvc_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (displacement_enable[i]),
      .we          (displacement_we[i]),
      .addr        (displacement_address),
      .wdata       (load_data[64*(i%2) +: 64]),
      .rdata       (displacement_read[i])
    );
  end

  // Stage 8: build the record from the macro output and broadcast it

  logic [63:0]       value_word;
  logic [3:0]        record_shift;
  logic [2:0][119:0] record_corner;
  logic [2:0][1:0]   record_order;
  logic [17:0]       record_weights;
  logic [19:0]       record_key;
  logic [3:0]        record_mshr;
  logic [10:0]       record_value;
  logic [417:0]      record_next;

  assign value_word = displacement_read[fetch_word[1:0]];
  assign record_shift = fetch_carry[411:408];
  assign record_order[0] = fetch_carry[25:24];
  assign record_order[1] = fetch_carry[27:26];
  assign record_order[2] = fetch_carry[29:28];
  assign record_weights = fetch_carry[47:30];
  assign record_key = fetch_carry[23:4];
  assign record_mshr = fetch_carry[3:0];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      case (record_order[k])
        2'd1: record_corner[k] = fetch_carry[48+120 +: 120];
        2'd2: record_corner[k] = fetch_carry[48+240 +: 120];
        default: record_corner[k] = fetch_carry[48 +: 120];
      endcase
    end
    case (fetch_lane)
      3'd1: record_value = value_word[21:11];
      3'd2: record_value = value_word[32:22];
      3'd3: record_value = value_word[43:33];
      3'd4: record_value = value_word[54:44];
      default: record_value = value_word[10:0];
    endcase
  end

  always_comb begin
    record_next = '0;
    if (invalidate) begin
      record_next[397] = 1'b1;
    end else begin
      record_next = {record_key, 1'b0, record_mshr, record_shift, record_value, record_weights,
                     record_corner[2], record_corner[1], record_corner[0]};
    end
  end

  logic broadcast_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
      record_event <= 1'b0;
    end else begin
      fl_valid <= invalidate || fetch_valid;
      record_event <= !invalidate && fetch_valid;
    end
  end

  gmvc_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (invalidate || fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    fl_record <= record_next;
  end

  // Ask for a cycle without a load after each accepted load that will hold a stage, while a fill
  // is anywhere in the server, so that a fill read waits at most one cycle for each load.
  // Invalidate-all also holds the last stage.
  logic load_holds;
  logic fill_waiting;

  assign load_holds = (ld_op == OP_DESCRIPTOR && ld_addr[1:0] == 2'd2) || ld_op == OP_DISPLACEMENT
                      || ld_op == OP_INVALIDATE;
  assign fill_waiting = (|capture_valid) || (|queue_ready) || request_valid || flight_valid
                        || read_valid || sum_valid || product_valid || word_valid
                        || (ld_op == OP_INVALIDATE && fetch_valid);
  assign load_pause = ld_accept && load_holds && fill_waiting;

  // Tie off bits that no stage reads
  logic unused_bits;
  assign unused_bits = &{1'b0, descriptor_read[383:380], scaled[14:0], value_word[63:55]};

  // Local functions

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    encode4 = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (onehot[i]) begin
        encode4 = 2'(i);
      end
    end
  endfunction

endmodule
