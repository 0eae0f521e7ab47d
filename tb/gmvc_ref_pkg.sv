// Guardant-MVC reference model

package gmvc_ref_pkg;

  localparam int SLOTS       = 128;
  localparam int DISP_WORDS  = 1024;
  localparam int DISP_VALUES = 5120;
  localparam int BANKS       = 4;
  localparam int SETS        = 256;
  localparam int NODES       = 5;
  localparam int COUNTERS    = 5;
  localparam int GRID        = 32;

  // Request fields, bits 63:0 of req_data
  typedef struct packed {
    logic [10:0] tag;
    logic [2:0]  decimate;
    logic [9:0]  index;
    logic [2:0]  level;
    logic [2:0]  dir;
    logic [8:0]  edge2;
    logic [8:0]  edge1;
    logic [8:0]  edge0;
    logic [6:0]  slot;
  } request_t;

  typedef struct packed {
    logic [5:0] u;
    logic [5:0] v;
  } point_t;

  typedef point_t [2:0] triangle_t;

  typedef enum logic [1:0] {
    VERTEX_INTERIOR = 2'd0,
    VERTEX_EDGE     = 2'd1,
    VERTEX_CORNER   = 2'd2
  } vertex_kind_e;

  typedef struct packed {
    vertex_kind_e    kind;
    logic [1:0]      number;
    point_t          point;
    logic [5:0]      t;
    logic [8:0]      edge_id;
    logic [19:0]     key;
    logic [1:0]      bank;
    logic [7:0]      set;
    logic [2:0][1:0] corner;
    logic [2:0][5:0] weight;
  } vertex_t;

  typedef vertex_t [2:0] vertex_triple_t;

  // Ring frame
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [2:0]  node;
    logic [2:0]  register;
    logic [15:0] data;
  } frame_t;

  localparam int REG_CTRL   = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_COUNT0 = 2;

  // Request decode

  function automatic int effective_level(logic [2:0] level);
    return (level > 3'd5) ? 5 : int'(level);
  endfunction

  function automatic logic [8:0] edge_of(request_t request, int e);
    case (e)
      0:       return request.edge0;
      1:       return request.edge1;
      default: return request.edge2;
    endcase
  endfunction

  function automatic point_t make_point(int u, int v);
    point_t point;
    point.u = 6'(u);
    point.v = 6'(v);
    return point;
  endfunction

  function automatic point_t midpoint(point_t a, point_t b);
    return make_point((int'(a.u) + int'(b.u)) / 2, (int'(a.v) + int'(b.v)) / 2);
  endfunction

  function automatic point_t corner_point(int c);
    case (c)
      0:       return make_point(0, 0);
      1:       return make_point(GRID, 0);
      default: return make_point(0, GRID);
    endcase
  endfunction

  // Point of edge e at position p from corner e
  function automatic point_t edge_point(int e, int p);
    case (e)
      0:       return make_point(p, 0);
      1:       return make_point(GRID - p, p);
      default: return make_point(0, GRID - p);
    endcase
  endfunction

  // Walk the index two bits a level, lowest digit first
  function automatic triangle_t micro_triangle(logic [2:0] level, logic [9:0] index);
    triangle_t result;
    point_t a, b, c, ab, bc, ca;
    a = corner_point(0);
    b = corner_point(1);
    c = corner_point(2);
    for (int k = 1; k <= effective_level(level); k++) begin
      ab = midpoint(a, b);
      bc = midpoint(b, c);
      ca = midpoint(c, a);
      case (index[2*k-2 +: 2])
        2'd0: begin
          b = ab;
          c = ca;
        end
        2'd1: begin
          a = ab;
          c = bc;
        end
        2'd2: begin
          a = ca;
          b = bc;
        end
        default: begin
          a = bc;
          b = ca;
          c = ab;
        end
      endcase
    end
    result[0] = a;
    result[1] = b;
    result[2] = c;
    return result;
  endfunction

  // Keys, bank and set

  function automatic vertex_t place_interior(request_t request, vertex_t vertex);
    int u;
    int v;
    u = vertex.point.u;
    v = vertex.point.v;
    vertex.key  = {1'b0, request.slot, vertex.point.u, vertex.point.v};
    vertex.bank = 2'((((u + 2 * v) % 3) + int'(request.slot[1:0])) % 4);
    vertex.set  = {request.slot, 1'b0} ^ {2'b00, vertex.point.u} ^ {vertex.point.v, 2'b00};
    return vertex;
  endfunction

  function automatic vertex_t place_edge(vertex_t vertex);
    logic [8:0] id;
    logic [5:0] t;
    id = vertex.edge_id;
    t  = vertex.t;
    vertex.key  = {1'b1, 3'b000, id, 1'b0, t};
    vertex.bank = 2'(int'(id[1:0]) + int'(t[1:0]) + int'(t[3:2]) + int'(t[5:4]));
    vertex.set  = id[7:0] ^ {t, 2'b00} ^ {id[8], 7'b0};
    return vertex;
  endfunction

  function automatic vertex_t corner_vertex(request_t request, int c);
    vertex_t vertex;
    vertex         = '0;
    vertex.kind    = VERTEX_CORNER;
    vertex.number  = 2'(c);
    vertex.point   = corner_point(c);
    vertex.edge_id = edge_of(request, c);
    vertex.t       = request.dir[c] ? 6'(GRID) : 6'd0;
    vertex.corner[0] = 2'(c);
    vertex.corner[1] = 2'((c + 1) % 3);
    vertex.corner[2] = 2'((c + 2) % 3);
    vertex.weight[0] = 6'(GRID);
    return place_edge(vertex);
  endfunction

  // Classify one point of a request, decimating edge vertices where flagged
  function automatic vertex_t classify(request_t request, point_t point);
    vertex_t vertex;
    int u;
    int v;
    int step;
    int e;
    int p;
    int t;
    u = point.u;
    v = point.v;
    step = GRID >> effective_level(request.level);
    vertex = '0;

    if (u == 0 && v == 0) return corner_vertex(request, 0);
    if (u == GRID && v == 0) return corner_vertex(request, 1);
    if (u == 0 && v == GRID) return corner_vertex(request, 2);

    if (v == 0) begin
      e = 0;
      p = u;
    end else if (u + v == GRID) begin
      e = 1;
      p = v;
    end else if (u == 0) begin
      e = 2;
      p = GRID - v;
    end else begin
      vertex.kind  = VERTEX_INTERIOR;
      vertex.point = point;
      vertex.corner[0] = 2'd0;
      vertex.corner[1] = 2'd1;
      vertex.corner[2] = 2'd2;
      vertex.weight[0] = 6'(GRID - u - v);
      vertex.weight[1] = 6'(u);
      vertex.weight[2] = 6'(v);
      return place_interior(request, vertex);
    end

    t = request.dir[e] ? GRID - p : p;
    if (request.decimate[e] && ((t / step) % 2 == 1)) begin
      t = t - step;
      if (t == 0) return corner_vertex(request, request.dir[e] ? (e + 1) % 3 : e);
    end

    vertex.kind    = VERTEX_EDGE;
    vertex.number  = 2'(e);
    vertex.t       = 6'(t);
    vertex.point   = edge_point(e, request.dir[e] ? GRID - t : t);
    vertex.edge_id = edge_of(request, e);
    vertex.corner[0] = 2'(request.dir[e] ? (e + 1) % 3 : e);
    vertex.corner[1] = 2'(request.dir[e] ? e : (e + 1) % 3);
    vertex.corner[2] = 2'((e + 2) % 3);
    vertex.weight[0] = 6'(GRID - t);
    vertex.weight[1] = 6'(t);
    return place_edge(vertex);
  endfunction

  function automatic vertex_triple_t request_vertices(request_t request);
    vertex_triple_t vertices;
    triangle_t points;
    points = micro_triangle(request.level, request.index);
    for (int n = 0; n < 3; n++) vertices[n] = classify(request, points[n]);
    return vertices;
  endfunction

  // Fill arithmetic

  function automatic int sample_index(logic [383:0] descriptor, point_t point);
    int level;
    int n;
    int u;
    int v;
    level = effective_level(descriptor[375:373]);
    n = 1 << level;
    u = int'(point.u) >> (5 - level);
    v = int'(point.v) >> (5 - level);
    return (int'(descriptor[372:360]) + v * (n + 1) + u) % DISP_VALUES;
  endfunction

  function automatic logic [62:0] blend(logic [383:0] descriptor, logic [10:0] displacement,
                                        vertex_t vertex);
    logic [62:0] result;
    logic signed [20:0] position_field;
    logic signed [18:0] direction_field;
    longint base_sum;
    longint direction_sum;
    longint base;
    longint direction;
    longint offset;
    int shift;
    int first;
    shift = int'(descriptor[379:376]);
    for (int axis = 0; axis < 3; axis++) begin
      base_sum = 16;
      direction_sum = 16;
      for (int k = 0; k < 3; k++) begin
        first = 120 * int'(vertex.corner[k]);
        position_field  = descriptor[first + 21 * axis +: 21];
        direction_field = descriptor[first + 63 + 19 * axis +: 19];
        base_sum      += longint'(vertex.weight[k]) * longint'(position_field);
        direction_sum += longint'(vertex.weight[k]) * longint'(direction_field);
      end
      base      = base_sum >>> 5;
      direction = direction_sum >>> 5;
      offset    = (longint'(displacement) * direction) >>> shift;
      result[21 * axis +: 21] = 21'(base + offset);
    end
    return result;
  endfunction

  // Even parity over the stored word {parity, z, y, x}
  function automatic logic parity_bit(logic [62:0] vertex);
    return ^vertex;
  endfunction

  function automatic logic [63:0] stored_word(logic [62:0] vertex, bit inject);
    return {parity_bit(vertex) ^ logic'(inject), vertex};
  endfunction

  function automatic logic [199:0] pack_response(logic [10:0] tag, logic [62:0] vertex0,
                                                 logic [62:0] vertex1, logic [62:0] vertex2);
    return {vertex2, vertex1, vertex0, tag};
  endfunction

  // Descriptor table, displacement store and gathering buffer
  class gmvc_ref_model;
    logic [383:0] descriptor        [SLOTS];
    bit           descriptor_loaded [SLOTS];
    logic [63:0]  disp_word         [DISP_WORDS];
    bit           disp_loaded       [DISP_WORDS];
    bit           slot_word         [SLOTS][DISP_WORDS];
    logic [127:0] gather            [2];
    int           unloaded_reads;

    function new();
      foreach (descriptor[s]) begin
        descriptor[s] = '0;
        descriptor_loaded[s] = 0;
      end
      foreach (disp_word[w]) begin
        disp_word[w] = '0;
        disp_loaded[w] = 0;
      end
      foreach (slot_word[s, w]) slot_word[s][w] = 0;
      unloaded_reads = 0;
      core_reset();
    endfunction

    function void core_reset();
      gather[0] = '0;
      gather[1] = '0;
    endfunction

    // Apply one accepted load command
    function void load(logic [1:0] op, logic [8:0] address, logic [127:0] data);
      case (op)
        2'd0: begin
          case (address[1:0])
            2'd0: gather[0] = data;
            2'd1: gather[1] = data;
            2'd2: write_descriptor(int'(address[8:2]), {data, gather[1], gather[0]});
            default: ;
          endcase
        end
        2'd1: begin
          disp_word[2 * int'(address)]       = data[63:0];
          disp_word[2 * int'(address) + 1]   = data[127:64];
          disp_loaded[2 * int'(address)]     = 1;
          disp_loaded[2 * int'(address) + 1] = 1;
        end
        default: ;
      endcase
    endfunction

    function void write_descriptor(int slot, logic [383:0] value);
      int level;
      int n;
      descriptor[slot] = value;
      descriptor_loaded[slot] = 1;
      for (int w = 0; w < DISP_WORDS; w++) slot_word[slot][w] = 0;
      level = effective_level(value[375:373]);
      n = 1 << level;
      for (int v = 0; v <= n; v++)
        for (int u = 0; u + v <= n; u++)
          slot_word[slot][((int'(value[372:360]) + v * (n + 1) + u) % DISP_VALUES) / 5] = 1;
    endfunction

    function bit uses_word(int slot, int word);
      return slot_word[slot][word];
    endfunction

    function logic [10:0] displacement(int q);
      int word;
      word = q / 5;
      if (!disp_loaded[word]) unloaded_reads++;
      return disp_word[word][11 * (q % 5) +: 11];
    endfunction

    function logic [62:0] vertex_value(request_t request, vertex_t vertex);
      logic [383:0] value;
      if (!descriptor_loaded[request.slot]) unloaded_reads++;
      value = descriptor[request.slot];
      return blend(value, displacement(sample_index(value, vertex.point)), vertex);
    endfunction

    // Name the displacement value, if any, that turns the memory's vertex into the seen one
    function string explain(request_t request, vertex_t vertex, logic [62:0] seen);
      logic [383:0] value;
      string places;
      int q;
      int found;
      value = descriptor[request.slot];
      q = sample_index(value, vertex.point);
      if (blend(value, displacement(q), vertex) == seen)
        return "the seen vertex is what the memories hold now, so they changed after the request was accepted";
      for (int d = 0; d < 2048; d++) begin
        if (blend(value, 11'(d), vertex) != seen) continue;
        places = "";
        found = 0;
        for (int k = 0; k < DISP_VALUES && found < 4; k++)
          if (int'(disp_word[k / 5][11 * (k % 5) +: 11]) == d) begin
            places = {places, $sformatf(" %0d", k)};
            found++;
          end
        return $sformatf("the seen vertex uses displacement %0d in place of value %0d (%0d); %0d is held at value%s",
                         d, q, displacement(q), d, places);
      end
      return "no displacement value explains the seen vertex";
    endfunction

    function logic [199:0] response(request_t request);
      vertex_triple_t vertices;
      logic [62:0] value [3];
      vertices = request_vertices(request);
      for (int n = 0; n < 3; n++) value[n] = vertex_value(request, vertices[n]);
      return pack_response(request.tag, value[0], value[1], value[2]);
    endfunction
  endclass

  // Bank contents and ring counters for lookups that do not overlap
  class gmvc_cache_model;
    logic [19:0] way_key   [BANKS][SETS][2];
    bit          way_valid [BANKS][SETS][2];
    logic [63:0] way_word  [BANKS][SETS][2];
    bit          lru_way   [BANKS][SETS];
    bit          inject    [BANKS];
    int unsigned count     [NODES][COUNTERS];
    bit          known     [NODES][COUNTERS];
    bit          uncertain;

    function new();
      clear_lines();
      clear_counts();
      foreach (inject[b]) inject[b] = 0;
    endfunction

    function void clear_lines();
      foreach (way_valid[b, s, w]) begin
        way_valid[b][s][w] = 0;
        way_word[b][s][w] = '0;
        way_key[b][s][w] = '0;
      end
      foreach (lru_way[b, s]) lru_way[b][s] = 0;
    endfunction

    function void clear_counts();
      foreach (count[n, c]) begin
        count[n][c] = 0;
        known[n][c] = 1;
      end
    endfunction

    // Snapshot value of a counter. A bank's parity-error count stops at 0xFFFF, and every other count wraps.
    function logic [15:0] snapshot(int node, int c);
      if (node > 0 && c == 4 && count[node][c] > 32'hFFFF) return 16'hFFFF;
      return 16'(count[node][c]);
    endfunction

    // Hits, misses, fills and records can no longer be predicted
    function void forget_outcomes();
      for (int b = 1; b < NODES; b++)
        for (int c = 1; c < COUNTERS; c++) known[b][c] = 0;
      known[0][2] = 0;
    endfunction

    function int find(vertex_t vertex);
      for (int w = 0; w < 2; w++)
        if (way_valid[vertex.bank][vertex.set][w] && way_key[vertex.bank][vertex.set][w] == vertex.key)
          return w;
      return -1;
    endfunction

    // A stored word with odd parity is not used
    function bit usable(int bank, int set, int w);
      return !(^way_word[bank][set][w]);
    endfunction

    function bit resident(vertex_t vertex);
      int w;
      w = find(vertex);
      return w >= 0 && usable(vertex.bank, vertex.set, w);
    endfunction

    function int victim(int bank, int set);
      if (!way_valid[bank][set][0]) return 0;
      if (!way_valid[bank][set][1]) return 1;
      return int'(lru_way[bank][set]);
    endfunction

    // Mark a line resident without counting, for keys installed by overlapping traffic
    function bit install(vertex_t vertex);
      int w;
      if (find(vertex) >= 0) return 1;
      if (way_valid[vertex.bank][vertex.set][0] && way_valid[vertex.bank][vertex.set][1]) return 0;
      w = victim(vertex.bank, vertex.set);
      way_valid[vertex.bank][vertex.set][w] = 1;
      way_word[vertex.bank][vertex.set][w] = '0;
      way_key[vertex.bank][vertex.set][w] = vertex.key;
      lru_way[vertex.bank][vertex.set] = !w;
      return 1;
    endfunction

    // Look up one request's vertices in order and count what the banks will count
    function int access(vertex_triple_t vertices, logic [199:0] response);
      logic [19:0] missed [$];
      int installed_way [$];
      int hits;
      int b;
      int s;
      int w;
      bit secondary;
      hits = 0;
      for (int n = 0; n < 3; n++) begin
        b = vertices[n].bank;
        s = vertices[n].set;
        count[b + 1][0]++;
        secondary = 0;
        foreach (missed[m]) if (missed[m] == vertices[n].key) secondary = 1;
        if (secondary) begin
          count[b + 1][2]++;
          continue;
        end
        w = find(vertices[n]);
        if (w >= 0 && usable(b, s, w)) begin
          count[b + 1][1]++;
          lru_way[b][s] = !w;
          hits++;
          continue;
        end
        count[b + 1][2]++;
        if (w >= 0) begin
          count[b + 1][4]++;
          way_valid[b][s][w] = 0;
        end else begin
          w = victim(b, s);
          foreach (installed_way[m])
            if (installed_way[m] == b * 512 + s * 2 + w) uncertain = 1;
        end
        way_valid[b][s][w] = 1;
        way_word[b][s][w] = stored_word(response[11 + 63 * n +: 63], inject[b]);
        way_key[b][s][w] = vertices[n].key;
        lru_way[b][s] = !w;
        count[b + 1][3]++;
        count[0][2]++;
        missed.push_back(vertices[n].key);
        installed_way.push_back(b * 512 + s * 2 + w);
      end
      return hits;
    endfunction

    // Counts of a window that held only these requests, all on cold keys. In mode 0 every lookup
    // misses and fills, in mode 1 every lookup misses and each key fills once, and in mode 2 each
    // key fills once with the split between hits and misses unknown.
    function void expect_cold(request_t requests [$], int mode);
      bit seen [logic [19:0]];
      vertex_triple_t vertices;
      for (int b = 1; b < NODES; b++)
        for (int c = 0; c < COUNTERS; c++) begin
          count[b][c] = 0;
          known[b][c] = !(mode == 2 && (c == 1 || c == 2));
        end
      count[0][2] = 0;
      known[0][2] = 1;
      foreach (requests[r]) begin
        vertices = request_vertices(requests[r]);
        for (int n = 0; n < 3; n++) begin
          count[vertices[n].bank + 1][0]++;
          if (mode < 2) count[vertices[n].bank + 1][2]++;
          if (mode == 0 || !seen.exists(vertices[n].key)) begin
            count[vertices[n].bank + 1][3]++;
            count[0][2]++;
          end
          seen[vertices[n].key] = 1;
        end
      end
    endfunction

    // Counts of a window that held only these requests, on cold keys with at most one key of the
    // injected bank in a set, each sent again only after its last response. Every lookup of a key in
    // that bank after the first then meets its bad line, and every other key hits once filled.
    function void expect_reissued(request_t requests [$], int rounds [$], int bank);
      vertex_triple_t vertices;
      int node;
      for (int b = 1; b < NODES; b++)
        for (int c = 0; c < COUNTERS; c++) begin
          count[b][c] = 0;
          known[b][c] = 1;
        end
      count[0][2] = 0;
      known[0][2] = 1;
      foreach (requests[r]) begin
        vertices = request_vertices(requests[r]);
        for (int n = 0; n < 3; n++) begin
          node = vertices[n].bank + 1;
          count[node][0] += rounds[r];
          if (int'(vertices[n].bank) == bank) begin
            count[node][2] += rounds[r];
            count[node][3] += rounds[r];
            count[node][4] += rounds[r] - 1;
            count[0][2] += rounds[r];
          end else begin
            count[node][1] += rounds[r] - 1;
            count[node][2]++;
            count[node][3]++;
            count[0][2]++;
          end
        end
      end
    endfunction

    // Mark the lines of a warm-up resident. Valid only after an idle invalidate-all
    // followed by traffic on these keys alone, with at most two keys a set.
    function bit restore(request_t requests [$]);
      vertex_triple_t vertices;
      clear_lines();
      foreach (requests[r]) begin
        vertices = request_vertices(requests[r]);
        for (int n = 0; n < 3; n++) if (!install(vertices[n])) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
