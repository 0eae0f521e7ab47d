// Bank lookup pipeline

module gmvc_bank_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lookups from the pin register
  input  logic        in_valid,
  input  logic [19:0] in_key,
  input  logic [42:0] in_fill,
  input  logic [3:0]  in_slot,
  input  logic [1:0]  in_vtx,
  output logic        credit,

  // compare stage and miss registers
  output logic        cmp_valid,
  output logic [19:0] cmp_key,
  output logic [7:0]  cmp_set,
  output logic [42:0] cmp_fill,
  output logic [7:0]  issue_set,
  input  logic [1:0]  issue_pending,
  input  logic        join_hit,
  input  logic [3:0]  join_index,
  input  logic        free_any,
  input  logic [3:0]  free_index,
  output logic        alloc,
  output logic        alloc_way,
  output logic [19:0] alloc_other_tag,

  // fill write
  input  logic        wr_valid,
  input  logic        wr_install,
  input  logic [7:0]  wr_set,
  input  logic        wr_way,
  input  logic [63:0] wr_tag_word,
  input  logic [63:0] wr_vertex_word,

  // bank events
  input  logic        invalidate,
  input  logic        wake,

  // lookup result
  output logic        res_valid,
  output logic        res_hit,
  output logic [3:0]  res_slot,
  output logic [1:0]  res_vtx,
  output logic [3:0]  res_mshr,
  output logic [62:0] res_vertex,
  output logic        parity_error
);

  localparam int QUEUE_DEPTH = 8;

  // Set index of a key
  function automatic logic [7:0] set_of(input logic [19:0] key);
    logic [7:0] interior;
    logic [7:0] on_edge;
    interior = {key[18:12], 1'b0} ^ {2'b00, key[11:6]} ^ {key[5:0], 2'b00};
    on_edge = key[14:7] ^ {key[5:0], 2'b00} ^ {key[15], 7'b0000000};
    return key[19] ? on_edge : interior;
  endfunction

  // Input queue

  logic [19:0] queue_key  [QUEUE_DEPTH];
  logic [7:0]  queue_set  [QUEUE_DEPTH];
  logic [42:0] queue_fill [QUEUE_DEPTH];
  logic [3:0]  queue_slot [QUEUE_DEPTH];
  logic [1:0]  queue_vtx  [QUEUE_DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  issue_ptr;
  logic [3:0]  retire_ptr;
  logic        waiting;
  logic [7:0]  in_set;

  assign in_set = set_of(in_key);

  // Keep every lookup until it retires, so that a stalled one can be replayed
  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue_key[write_ptr[2:0]] <= in_key;
      queue_set[write_ptr[2:0]] <= in_set;
      queue_fill[write_ptr[2:0]] <= in_fill;
      queue_slot[write_ptr[2:0]] <= in_slot;
      queue_vtx[write_ptr[2:0]] <= in_vtx;
    end
  end

  // Issue

  logic        stored;
  logic        issue;
  logic [19:0] issue_key;
  logic [42:0] issue_fill;
  logic [3:0]  issue_slot;
  logic [1:0]  issue_vtx;

  // Take the oldest unissued entry, or the pin register when the queue is empty
  assign issue = !wr_valid && !waiting && (stored || in_valid);
  assign issue_key = stored ? queue_key[issue_ptr[2:0]] : in_key;
  assign issue_set = stored ? queue_set[issue_ptr[2:0]] : in_set;
  assign issue_fill = stored ? queue_fill[issue_ptr[2:0]] : in_fill;
  assign issue_slot = stored ? queue_slot[issue_ptr[2:0]] : in_slot;
  assign issue_vtx = stored ? queue_vtx[issue_ptr[2:0]] : in_vtx;

  // Tag and vertex SRAMs

  logic [7:0]  sram_addr;
  logic [63:0] tag_rdata;
  logic [63:0] way0_rdata;
  logic [63:0] way1_rdata;

  // A fill write takes the lookup cycle
  assign sram_addr = wr_valid ? wr_set : issue_set;

  gmvc_sram_256x64 u_tag_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (issue || wr_install),
    .we          (wr_install),
    .addr        (sram_addr),
    .wdata       (wr_tag_word),
    .rdata       (tag_rdata)
  );

  gmvc_sram_256x64 u_way0_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (issue || (wr_install && !wr_way)),
    .we          (wr_install && !wr_way),
    .addr        (sram_addr),
    .wdata       (wr_vertex_word),
    .rdata       (way0_rdata)
  );

  gmvc_sram_256x64 u_way1_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (issue || (wr_install && wr_way)),
    .we          (wr_install && wr_way),
    .addr        (sram_addr),
    .wdata       (wr_vertex_word),
    .rdata       (way1_rdata)
  );

  // Line state

  logic [255:0] valid_way0;
  logic [255:0] valid_way1;
  logic [255:0] lru;
  logic         commit_clear;
  logic         commit_alloc;
  logic         commit_hit;
  logic [7:0]   commit_set;
  logic         commit_way;
  logic         commit_hit_way;

  // Read the set's line state in the issue cycle, so that the wide multiplexers stay off the compare path
  logic issue_same_set;
  logic issue_valid0;
  logic issue_valid1;
  logic issue_lru;

  // Apply the line updates that land at the issue edge
  assign issue_same_set = commit_set == issue_set;
  assign issue_valid0 = valid_way0[issue_set] && !invalidate && !(commit_clear && issue_same_set && !commit_way);
  assign issue_valid1 = valid_way1[issue_set] && !invalidate && !(commit_clear && issue_same_set && commit_way);
  assign issue_lru = (commit_hit && issue_same_set) ? !commit_hit_way : lru[issue_set];

  // Compare stage register

  logic [3:0] cmp_slot;
  logic [1:0] cmp_vtx;
  logic       cmp_valid0;
  logic       cmp_valid1;
  logic       cmp_lru;
  logic [1:0] cmp_pending;
  logic       stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= issue && !stall;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmp_key <= issue_key;
      cmp_set <= issue_set;
      cmp_fill <= issue_fill;
      cmp_slot <= issue_slot;
      cmp_vtx <= issue_vtx;
      cmp_valid0 <= issue_valid0;
      cmp_valid1 <= issue_valid1;
      cmp_lru <= issue_lru;
      cmp_pending <= issue_pending;
    end
  end

  // Compare

  logic        same_set;
  logic        valid0;
  logic        valid1;
  logic        lru_way;
  logic [1:0]  pending;
  logic        match0;
  logic        match1;
  logic        bad0;
  logic        bad1;
  logic        hit;
  logic        miss;
  logic        preferred;
  logic        victim;
  logic        can_alloc;

  // The line updates of the previous compare land one cycle late, so see them here first
  assign same_set = commit_set == cmp_set;
  assign valid0 = cmp_valid0 && !(commit_clear && same_set && !commit_way);
  assign valid1 = cmp_valid1 && !(commit_clear && same_set && commit_way);
  assign lru_way = (commit_hit && same_set) ? !commit_hit_way : cmp_lru;
  assign pending[0] = cmp_pending[0] || (commit_alloc && same_set && !commit_way);
  assign pending[1] = cmp_pending[1] || (commit_alloc && same_set && commit_way);

  // Match tags and check parity
  assign match0 = valid0 && (tag_rdata[19:0] == cmp_key);
  assign match1 = valid1 && (tag_rdata[51:32] == cmp_key);
  assign bad0 = ^way0_rdata;
  assign bad1 = ^way1_rdata;
  assign hit = cmp_valid && ((match0 && !bad0) || (match1 && !bad1));
  assign parity_error = cmp_valid && ((match0 && bad0) || (match1 && bad1));
  assign miss = cmp_valid && !hit;

  // Choose a victim: an invalid way first, then the LRU way, never a pending one
  assign preferred = (valid0 != valid1) ? valid0 : lru_way;
  assign victim = (!pending[0] && !pending[1]) ? preferred : !pending[1];

  // A line with bad parity is refilled in its own way
  assign alloc_way = parity_error ? match1 : victim;
  assign alloc_other_tag = alloc_way ? tag_rdata[19:0] : tag_rdata[51:32];

  // Join an open miss register, take a new one, or stall
  assign can_alloc = free_any && (!pending[0] || !pending[1] || parity_error);
  assign alloc = miss && !join_hit && can_alloc;
  assign stall = miss && !join_hit && !can_alloc;

  // Result

  assign res_valid = cmp_valid && !stall;
  assign res_hit = hit;
  assign res_slot = cmp_slot;
  assign res_vtx = cmp_vtx;
  assign res_mshr = join_hit ? join_index : free_index;
  assign res_vertex = match1 ? way1_rdata[62:0] : way0_rdata[62:0];

  // Line updates, one cycle after the compare

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_clear <= 1'b0;
      commit_alloc <= 1'b0;
      commit_hit <= 1'b0;
    end else begin
      commit_clear <= alloc || parity_error;
      commit_alloc <= alloc;
      commit_hit <= hit;
    end
  end

  always_ff @(posedge clk) begin
    commit_set <= cmp_set;
    commit_way <= alloc_way;
    commit_hit_way <= match1;
  end

  // Invalidate-all wins over an install in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid_way0 <= '0;
      valid_way1 <= '0;
    end else begin
      if (commit_clear && !commit_way) begin
        valid_way0[commit_set] <= 1'b0;
      end
      if (commit_clear && commit_way) begin
        valid_way1[commit_set] <= 1'b0;
      end
      if (wr_install && !wr_way) begin
        valid_way0[wr_set] <= 1'b1;
      end
      if (wr_install && wr_way) begin
        valid_way1[wr_set] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      if (commit_hit) begin
        lru[commit_set] <= !commit_hit_way;
      end
      if (wr_install) begin
        lru[wr_set] <= !wr_way;
      end
    end
  end

  // Queue pointers, stall and replay

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      issue_ptr <= '0;
      retire_ptr <= '0;
      stored <= 1'b0;
      waiting <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 4'd1;
      end

      // Register whether unissued entries wait, ignoring a stall.
      // The flag is wrong only in the cycle after a stall, when issue waits anyway.
      stored <= (issue_ptr + 4'(issue)) != (write_ptr + 4'(in_valid));

      // Replay a stalled lookup from its tag read, dropping the one behind it
      if (stall) begin
        issue_ptr <= retire_ptr;
      end else if (issue) begin
        issue_ptr <= issue_ptr + 4'd1;
      end

      if (res_valid) begin
        retire_ptr <= retire_ptr + 4'd1;
      end
      credit <= res_valid;

      // Hold issue until a completion frees a register or a way
      if (wake) begin
        waiting <= 1'b0;
      end else if (stall) begin
        waiting <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Check only after this partition has seen its reset low and then high. Gate-level runs start
  // from random state, and the pipelined reset reaches the banks some cycles after the top's.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // A stall always waits at least one cycle, which covers the stale queue flag
  a_stall_waits: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                                  waiting || stored == (issue_ptr != write_ptr))
    else $error("gmvc_bank_lookup: queue flag stale outside a stall wait");

  // A key is never valid in both ways
  a_one_way: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                              !(cmp_valid && match0 && match1))
    else $error("gmvc_bank_lookup: key valid in both ways");
`endif

  logic unused_tag_bits;
  assign unused_tag_bits = &{1'b0, tag_rdata[31:20], tag_rdata[63:52]};

endmodule
