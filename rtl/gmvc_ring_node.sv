// Control ring node

// Nodes find their place by hop count, so NODE_ID only labels the instance.
module gmvc_ring_node #(
  parameter int NODE_ID = 0,
  parameter int HAS_INJECT = 0,
  // Counters that stop at 0xFFFF instead of wrapping, one bit each
  parameter logic [4:0] SATURATE = 5'b00000
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [23:0] ring_in,
  output logic [23:0] ring_out,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  count_event,
  output logic        inject_parity
);

  localparam int COUNTERS = 5;

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;

  // Ring clock domain
  logic                         frame_valid;
  logic                         frame_write;
  logic [2:0]                   frame_node;
  logic [2:0]                   frame_reg;
  logic [15:0]                  frame_data;
  logic                         take;
  logic [15:0]                  read_data;
  logic                         clear_request;
  logic                         inject_request;
  logic                         snapshot_request;
  logic                         snapshot_start;
  logic                         busy;
  logic                         acknowledge_ring;
  logic                         core_in_reset_ring;
  logic [COUNTERS-1:0][15:0]    count_shadow;

  // Core clock domain
  logic                         request_core;
  logic                         acknowledge;
  logic                         core_in_reset;
  logic                         clear_core;
  logic [COUNTERS-1:0]          event_seen;
  logic [COUNTERS-1:0][15:0]    counter;
  logic [COUNTERS-1:0][15:0]    hold;

  // Split the incoming frame
  assign frame_valid = ring_in[23];
  assign frame_write = ring_in[22];
  assign frame_node = ring_in[21:19];
  assign frame_reg = ring_in[18:16];
  assign frame_data = ring_in[15:0];

  // Take a valid frame whose hop count has run out
  assign take = frame_valid && (frame_node == 3'd0);

  // Select the register for a read
  always_comb begin
    read_data = 16'h0000;
    case (frame_reg)
      REG_CTRL: read_data = {14'b0, clear_request, inject_request};
      REG_STATUS: read_data = {14'b0, core_in_reset_ring, busy};
      3'd2: read_data = count_shadow[0];
      3'd3: read_data = count_shadow[1];
      3'd4: read_data = count_shadow[2];
      3'd5: read_data = count_shadow[3];
      3'd6: read_data = count_shadow[4];
      default: read_data = 16'h0000;
    endcase
  end

  // Pass every frame on with one hop counted off
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= 24'h000000;
    end else begin
      ring_out <= {frame_valid, frame_write, frame_node - 3'd1, frame_reg, (take && !frame_write) ? read_data : frame_data};
    end
  end

  // Write the control bits
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_request <= 1'b0;
    end else if (take && frame_write && frame_reg == REG_CTRL) begin
      clear_request <= frame_data[1];
    end
  end

  if (HAS_INJECT != 0) begin : g_inject
    logic inject_core;

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        inject_request <= 1'b0;
      end else if (take && frame_write && frame_reg == REG_CTRL) begin
        inject_request <= frame_data[0];
      end
    end

    gmvc_sync u_inject_sync (
      .clk (clk),
      .d   (inject_request),
      .q   (inject_core)
    );

    assign inject_parity = inject_core;
  end else begin : g_no_inject
    assign inject_request = 1'b0;
    assign inject_parity = 1'b0;
  end

  // Start a snapshot on a STATUS write.
  // Busy covers the whole handshake, so a new request is raised only after
  // the core side has dropped its acknowledge, also right after a ring reset.
  assign busy = snapshot_request || acknowledge_ring;
  assign snapshot_start = take && frame_write && (frame_reg == REG_STATUS) && !busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start && !core_in_reset_ring) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && (acknowledge_ring || core_in_reset_ring)) begin
      snapshot_request <= 1'b0;
    end
  end

  // Copy the held counts, or zeros while the core is in reset.
  // The hold registers are stable while the acknowledge is high, so they are
  // sampled here without a synchronizer.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      count_shadow <= '0;
    end else if ((snapshot_start || snapshot_request) && core_in_reset_ring) begin
      count_shadow <= '0;
    end else if (snapshot_request && acknowledge_ring) begin
      count_shadow <= hold;
    end
  end

  gmvc_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  gmvc_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_in_reset),
    .q   (core_in_reset_ring)
  );

  // Flag the core reset to the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  gmvc_sync u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_core)
  );

  gmvc_sync u_clear_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_core)
  );

  // Answer the request and capture the counters on its rising edge.
  // The acknowledge follows the request and has no reset of its own, so a
  // core reset never cuts a handshake short.
  always_ff @(posedge clk) begin
    acknowledge <= request_core;
    if (request_core && !acknowledge) begin
      hold <= counter;
    end
  end

  // Register the events so that the bank's compare logic does not feed the
  // counter adders in the same cycle
  always_ff @(posedge clk) begin
    event_seen <= count_event;
  end

  // Count events, held at zero by reset and by clear_counters.
  // A saturating counter ignores its events once it reads 0xFFFF.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || clear_core) begin
        counter[index] <= 16'h0000;
      end else if (event_seen[index] && !(SATURATE[index] && (&counter[index]))) begin
        counter[index] <= counter[index] + 16'h0001;
      end
    end
  end

endmodule
