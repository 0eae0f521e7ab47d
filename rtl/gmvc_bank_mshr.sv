// Bank miss registers

module gmvc_bank_mshr #(
  parameter int MSHR_COUNT = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // compare stage
  input  logic        cmp_valid,
  input  logic [19:0] cmp_key,
  input  logic [7:0]  cmp_set,
  input  logic [42:0] cmp_fill,
  output logic        join_hit,
  output logic [3:0]  join_index,
  output logic        free_any,
  output logic [3:0]  free_index,
  input  logic [7:0]  issue_set,
  output logic [1:0]  issue_pending,
  input  logic        alloc,
  input  logic        alloc_way,
  input  logic [19:0] alloc_other_tag,
  input  logic        invalidate,

  // decoded fills
  input  logic        dec_valid,
  input  logic [63:0] dec_word,
  input  logic [3:0]  dec_mshr,
  input  logic [19:0] dec_key,
  input  logic        inject_parity,

  // fill write
  output logic        wr_valid,
  output logic        wr_install,
  output logic [7:0]  wr_set,
  output logic        wr_way,
  output logic [63:0] wr_tag_word,
  output logic [63:0] wr_vertex_word,

  // completion
  output logic        done_valid,
  output logic [3:0]  done_mshr,
  output logic [62:0] done_vertex,

  // miss requests
  output logic        ms_valid,
  output logic [3:0]  ms_mshr,
  output logic [19:0] ms_key,
  output logic [42:0] ms_fill,
  input  logic        ms_credit
);

  // Register file

  logic [MSHR_COUNT-1:0] busy;
  logic [MSHR_COUNT-1:0] closed;
  logic [MSHR_COUNT-1:0] filled;
  logic [MSHR_COUNT-1:0] written;
  logic [MSHR_COUNT-1:0] entry_way;
  logic [19:0]           entry_key   [MSHR_COUNT];
  logic [7:0]            entry_set   [MSHR_COUNT];
  logic [19:0]           entry_other [MSHR_COUNT];
  logic [42:0]           entry_fill  [MSHR_COUNT];

  // Fill write stage
  logic        fw_valid;
  logic        fw_install;
  logic [3:0]  fw_mshr;
  logic [19:0] fw_key;
  logic [63:0] fw_word;
  logic [7:0]  fw_set;
  logic        fw_way;

  // Register decodes
  logic [MSHR_COUNT-1:0] fw_select;
  logic [MSHR_COUNT-1:0] done_select;

  always_comb begin
    for (int i = 0; i < MSHR_COUNT; i++) begin
      fw_select[i] = fw_mshr == 4'(i);
      done_select[i] = done_mshr == 4'(i);
    end
  end

  // Search for the compare stage

  logic [MSHR_COUNT-1:0] free_select;

  // Only a register that is open and not yet written can take a secondary miss
  always_comb begin
    join_hit = 1'b0;
    join_index = '0;
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (busy[i] && !closed[i] && !written[i] && entry_key[i] == cmp_key) begin
        join_hit = 1'b1;
        join_index = 4'(i);
      end
    end
  end

  // Find the ways of the issued set that registers hold, leaving out one freed at this edge
  always_comb begin
    issue_pending = '0;
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (busy[i] && !(done_valid && done_select[i]) && entry_set[i] == issue_set) begin
        issue_pending[entry_way[i]] = 1'b1;
      end
    end
  end

  // Pick the lowest free register
  always_comb begin
    free_any = 1'b0;
    free_index = '0;
    free_select = '0;
    for (int i = MSHR_COUNT - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_any = 1'b1;
        free_index = 4'(i);
        free_select = '0;
        free_select[i] = 1'b1;
      end
    end
  end

  // Allocation

  logic        same_set_write;
  logic [19:0] other_tag;

  // A register allocated beside a fill to its set takes that fill's tag (the fill writes the other way)
  assign same_set_write = wr_install && wr_set == cmp_set;
  assign other_tag = same_set_write ? fw_key : alloc_other_tag;

  // Load the free register on every compare, so that only its busy flag waits for the late hit result
  always_ff @(posedge clk) begin
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (cmp_valid && free_select[i]) begin
        entry_key[i] <= cmp_key;
        entry_set[i] <= cmp_set;
        entry_fill[i] <= cmp_fill;
        entry_way[i] <= alloc_way;
        entry_other[i] <= other_tag;
      end else if (wr_install && busy[i] && !fw_select[i] && entry_set[i] == wr_set) begin
        entry_other[i] <= fw_key;
      end
    end
  end

  // Fill ownership

  logic [MSHR_COUNT-1:0] owner_select;
  logic                  owner;
  logic                  owner_closed;
  logic [7:0]            owner_set;
  logic                  owner_way;

  // A record is this bank's when it names a register waiting for exactly its key
  always_comb begin
    owner_set = '0;
    owner_way = 1'b0;
    for (int i = 0; i < MSHR_COUNT; i++) begin
      owner_select[i] = dec_valid && busy[i] && !filled[i] && dec_mshr == 4'(i) && entry_key[i] == dec_key;
      if (owner_select[i]) begin
        owner_set = entry_set[i];
        owner_way = entry_way[i];
      end
    end
  end

  assign owner = |owner_select;
  assign owner_closed = |(owner_select & closed);

  // Register state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int i = 0; i < MSHR_COUNT; i++) begin
        if (alloc && free_select[i]) begin
          busy[i] <= 1'b1;
        end else if (done_valid && done_select[i]) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  // Close every register on invalidate-all, including one allocated in that cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (invalidate) begin
        closed[i] <= 1'b1;
      end else if (alloc && free_select[i]) begin
        closed[i] <= 1'b0;
      end

      if (alloc && free_select[i]) begin
        filled[i] <= 1'b0;
      end else if (owner_select[i]) begin
        filled[i] <= 1'b1;
      end

      if (alloc && free_select[i]) begin
        written[i] <= 1'b0;
      end else if (fw_valid && fw_select[i]) begin
        written[i] <= 1'b1;
      end
    end
  end

  // Fill write stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
      fw_install <= 1'b0;
    end else begin
      fw_valid <= owner;
      fw_install <= owner && !owner_closed && !invalidate;
    end
  end

  always_ff @(posedge clk) begin
    if (owner) begin
      fw_mshr <= dec_mshr;
      fw_key <= dec_key;
      fw_word <= dec_word;
      fw_set <= owner_set;
      fw_way <= owner_way;
    end
  end

  // Form the tag word in the write cycle, from the register's current copy of the other way
  logic [19:0] fw_other;

  always_comb begin
    fw_other = '0;
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (fw_select[i]) begin
        fw_other = entry_other[i];
      end
    end
  end

  assign wr_valid = fw_valid;
  assign wr_install = fw_install;
  assign wr_set = fw_set;
  assign wr_way = fw_way;
  assign wr_tag_word = fw_way ? {12'h000, fw_key, 12'h000, fw_other} : {12'h000, fw_other, 12'h000, fw_key};
  assign wr_vertex_word = {fw_word[63] ^ inject_parity, fw_word[62:0]};

  // Completion, sent on the cycle after the write so that it never meets a lookup result

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= fw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fw_valid) begin
      done_mshr <= fw_mshr;
      done_vertex <= fw_word[62:0];
    end
  end

  // Miss requests in allocation order

  logic [3:0] order [MSHR_COUNT];
  logic [3:0] order_head;
  logic [3:0] order_tail;
  logic [4:0] order_count;
  logic [2:0] credits;
  logic       send;
  logic [3:0] head_mshr;
  logic [19:0] head_key;
  logic [42:0] head_fill;

  assign send = order_count != 5'd0 && credits != 3'd0;

  // Prepare both counts, so that the late allocation only selects one
  logic [4:0] order_count_up;
  logic [4:0] order_count_down;

  assign order_count_up = send ? order_count : order_count + 5'd1;
  assign order_count_down = send ? order_count - 5'd1 : order_count;

  always_comb begin
    head_mshr = '0;
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (order_head == 4'(i)) begin
        head_mshr = order[i];
      end
    end
  end

  always_comb begin
    head_key = '0;
    head_fill = '0;
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (head_mshr == 4'(i)) begin
        head_key = entry_key[i];
        head_fill = entry_fill[i];
      end
    end
  end

  // Write the tail whenever a register is free, since the list cannot be full then
  always_ff @(posedge clk) begin
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (free_any && order_tail == 4'(i)) begin
        order[i] <= free_index;
      end
    end
  end

  // The fill server queue holds four requests a bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      credits <= 3'd4;
    end else begin
      if (alloc) begin
        order_tail <= (order_tail == 4'(MSHR_COUNT - 1)) ? 4'd0 : order_tail + 4'd1;
      end
      if (send) begin
        order_head <= (order_head == 4'(MSHR_COUNT - 1)) ? 4'd0 : order_head + 4'd1;
      end
      order_count <= alloc ? order_count_up : order_count_down;
      credits <= credits + 3'(ms_credit) - 3'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ms_valid <= 1'b0;
    end else begin
      ms_valid <= send;
    end
  end

  // Follow the head freely, since ms_valid qualifies the fields
  always_ff @(posedge clk) begin
    ms_mshr <= head_mshr;
    ms_key <= head_key;
    ms_fill <= head_fill;
  end

endmodule
