// Guardant-MVC bench stimulus

package gmvc_stim_pkg;
  import gmvc_ref_pkg::*;

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Mesh, request builders and the cold-key bookkeeping of one test phase
  class gmvc_stimulus;
    logic [8:0]  slot_edge [SLOTS][3];
    logic [2:0]  slot_dir  [SLOTS];
    bit          level5_interior [1024];
    triangle_t   level5_points [1024];
    bit          key_taken [logic [19:0]];
    int          set_taken [BANKS][SETS];
    request_t    group [$];
    int          errors;

    logic [20:0] mesh_position  [16][3];
    logic [18:0] mesh_direction [16][3];
    int          mesh_edge_start [$];
    int          mesh_edge_end   [$];
    int          mesh_edge_id    [$];
    logic [3:0]  mesh_shift;

    function new();
      triangle_t points;
      errors = 0;
      for (int index = 0; index < 1024; index++) begin
        points = micro_triangle(3'd5, 10'(index));
        level5_points[index] = points;
        level5_interior[index] = 1;
        for (int n = 0; n < 3; n++)
          if (points[n].u == 0 || points[n].v == 0 || int'(points[n].u) + int'(points[n].v) == GRID)
            level5_interior[index] = 0;
      end
      for (int slot = 0; slot < SLOTS; slot++) set_generic_slot(slot);
      phase_reset();
    endfunction

    function void complain(string message);
      errors++;
      $display("ERROR bench stimulus: %s", message);
    endfunction

    // Three edges of its own for every slot, so that no key is shared between slots
    function void set_generic_slot(int slot);
      for (int e = 0; e < 3; e++) slot_edge[slot][e] = 9'(3 * slot + e);
      slot_dir[slot] = 3'($urandom);
    endfunction

    function request_t make_request(int slot, int level, int index, logic [2:0] decimate);
      request_t request;
      request.slot = 7'(slot);
      request.edge0 = slot_edge[slot][0];
      request.edge1 = slot_edge[slot][1];
      request.edge2 = slot_edge[slot][2];
      request.dir = slot_dir[slot];
      request.level = 3'(level);
      request.index = 10'(index);
      request.decimate = decimate;
      request.tag = '0;
      return request;
    endfunction

    function request_t random_request(int slot_low, int slot_high);
      return make_request($urandom_range(slot_low, slot_high), $urandom_range(0, 7),
                          $urandom_range(0, 1023), 3'($urandom));
    endfunction

    function request_t interior_request(int slot);
      int index;
      do index = $urandom_range(0, 1023); while (!level5_interior[index]);
      return make_request(slot, 5, index, 3'($urandom));
    endfunction

    // Random corners, and a sample region that keeps slots 0 to 63 below word 768
    function logic [383:0] random_descriptor(int slot);
      logic [383:0] value;
      value = {random128(), random128(), random128()};
      value[372:360] = (slot < 64) ? 13'($urandom_range(0, 2783)) : 13'($urandom);
      return value;
    endfunction

    function void phase_reset();
      key_taken.delete();
      foreach (set_taken[b, s]) set_taken[b][s] = 0;
    endfunction

    // Take a request whose keys are new in this phase and whose sets keep a free way
    function bit take_cold(request_t request, int need_bank = -1);
      vertex_triple_t vertices;
      bit has_bank;
      vertices = request_vertices(request);
      has_bank = (need_bank < 0);
      for (int n = 0; n < 3; n++) begin
        if (key_taken.exists(vertices[n].key)) return 0;
        if (set_taken[vertices[n].bank][vertices[n].set] >= 2) return 0;
        for (int m = 0; m < n; m++) if (vertices[m].key == vertices[n].key) return 0;
        if (int'(vertices[n].bank) == need_bank) has_bank = 1;
      end
      if (!has_bank) return 0;
      for (int n = 0; n < 3; n++) begin
        key_taken[vertices[n].key] = 1;
        set_taken[vertices[n].bank][vertices[n].set]++;
      end
      return 1;
    endfunction

    function request_t cold_interior(int slot_low, int slot_high, int need_bank = -1);
      request_t request;
      for (int tries = 0; tries < 5000; tries++) begin
        request = interior_request($urandom_range(slot_low, slot_high));
        if (take_cold(request, need_bank)) return request;
      end
      complain("no cold interior triangle left");
      return request;
    endfunction

    // Fill group with interior triangles, one for each of several new keys that share a bank and a set
    function void same_set_requests(int slot_low, int slot_high, int count);
      request_t candidates [int][$];
      logic [19:0] keys [int][$];
      request_t request;
      vertex_triple_t vertices;
      int set_index;
      bit duplicate;
      group.delete();
      for (int tries = 0; tries < 20000; tries++) begin
        request = interior_request($urandom_range(slot_low, slot_high));
        vertices = request_vertices(request);
        for (int n = 0; n < 3; n++) begin
          if (key_taken.exists(vertices[n].key)) continue;
          if (set_taken[vertices[n].bank][vertices[n].set] > 0) continue;
          set_index = int'(vertices[n].bank) * SETS + int'(vertices[n].set);
          duplicate = 0;
          if (keys.exists(set_index))
            for (int k = 0; k < keys[set_index].size(); k++) if (keys[set_index][k] == vertices[n].key) duplicate = 1;
          if (duplicate) continue;
          candidates[set_index].push_back(request);
          keys[set_index].push_back(vertices[n].key);
          if (candidates[set_index].size() == count) begin
            group = candidates[set_index];
            foreach (group[g]) begin
              vertices = request_vertices(group[g]);
              for (int m = 0; m < 3; m++) begin
                key_taken[vertices[m].key] = 1;
                set_taken[vertices[m].bank][vertices[m].set]++;
              end
            end
            return;
          end
        end
      end
      complain("no set with enough interior keys");
    endfunction

    // Bank of the set that every request of the group shares. Two members can also meet in
    // another set by chance, so each candidate set is checked against the whole group.
    function int group_bank();
      vertex_triple_t first;
      vertex_triple_t other;
      bit shared;
      bit found;
      first = request_vertices(group[0]);
      for (int n = 0; n < 3; n++) begin
        shared = 1;
        for (int g = 1; g < group.size(); g++) begin
          other = request_vertices(group[g]);
          found = 0;
          for (int m = 0; m < 3; m++)
            if (other[m].bank == first[n].bank && other[m].set == first[n].set) found = 1;
          if (!found) shared = 0;
        end
        if (shared) return int'(first[n].bank);
      end
      return -1;
    endfunction

    // Find the interior triangle across the edge of a request that leaves out its vertex in one
    // bank. The third vertex of that neighbour falls in the same bank, and must be new.
    function bit neighbour(request_t request, int bank, output request_t found);
      triangle_t own;
      triangle_t other;
      vertex_t vertex;
      int shared;
      bit fresh;
      own = level5_points[request.index];
      for (int index = 0; index < 1024; index++) begin
        if (!level5_interior[index] || index == int'(request.index)) continue;
        other = level5_points[index];
        shared = 0;
        fresh = 1;
        for (int n = 0; n < 3; n++) begin
          vertex = interior_place(request.slot, other[n]);
          if (other[n] == own[0] || other[n] == own[1] || other[n] == own[2]) begin
            if (int'(vertex.bank) != bank) shared++;
          end else if (int'(vertex.bank) != bank || key_taken.exists(vertex.key)) begin
            fresh = 0;
          end
        end
        if (shared == 2 && fresh) begin
          found = make_request(request.slot, 5, index, 3'b000);
          for (int n = 0; n < 3; n++) key_taken[interior_place(request.slot, other[n]).key] = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    // Key, bank and set of an interior point of a slot
    function vertex_t interior_place(int slot, point_t point);
      request_t request;
      vertex_t vertex;
      request = '0;
      request.slot = 7'(slot);
      vertex = '0;
      vertex.point = point;
      return place_interior(request, vertex);
    endfunction

    // Take a cold interior triangle with a vertex in one given set of one bank
    function request_t cold_interior_at(int bank, int set, int slot_low, int slot_high);
      request_t request;
      vertex_t vertex;
      int start;
      int index;
      start = $urandom_range(0, 1023);
      for (int slot = slot_low; slot <= slot_high; slot++)
        for (int k = 0; k < 1024; k++) begin
          index = (start + k) % 1024;
          if (!level5_interior[index]) continue;
          for (int n = 0; n < 3; n++) begin
            vertex = interior_place(slot, level5_points[index][n]);
            if (int'(vertex.bank) == bank && int'(vertex.set) == set) begin
              request = make_request(slot, 5, index, 3'b000);
              if (take_cold(request)) return request;
            end
          end
        end
      complain($sformatf("no cold interior triangle in set %0d of bank %0d", set, bank));
      return request;
    endfunction

    // Fill group with cold interior triangles that put at least two keys, and at most three, into
    // every set of every bank. Triangles that bring three short sets at once go first, so that
    // few sets overflow.
    function void cover_every_set(int slot_low, int slot_high);
      vertex_t vertices [3];
      int short_sets;
      int start;
      int index;
      int wanted;
      bit fits;
      group.delete();
      short_sets = 0;
      foreach (set_taken[b, s]) if (set_taken[b][s] < 2) short_sets++;
      start = $urandom_range(0, 1023);
      for (int least = 3; least >= 1; least--)
        for (int slot = slot_low; slot <= slot_high && short_sets > 0; slot++)
          for (int k = 0; k < 1024 && short_sets > 0; k++) begin
            index = (start + k) % 1024;
            if (!level5_interior[index]) continue;
            fits = 1;
            wanted = 0;
            for (int n = 0; n < 3; n++) begin
              vertices[n] = interior_place(slot, level5_points[index][n]);
              if (key_taken.exists(vertices[n].key) || set_taken[vertices[n].bank][vertices[n].set] >= 3) fits = 0;
              if (set_taken[vertices[n].bank][vertices[n].set] < 2) wanted++;
            end
            if (!fits || wanted < least) continue;
            for (int n = 0; n < 3; n++) begin
              key_taken[vertices[n].key] = 1;
              set_taken[vertices[n].bank][vertices[n].set]++;
              if (set_taken[vertices[n].bank][vertices[n].set] == 2) short_sets--;
            end
            group.push_back(make_request(slot, 5, index, 3'b000));
          end
      if (short_sets > 0) complain($sformatf("%0d sets left with fewer than two keys", short_sets));
    endfunction

    // Draw vertex data, and one shift so that a shared vertex gets one displacement everywhere
    function void new_mesh();
      for (int m = 0; m < 16; m++)
        for (int axis = 0; axis < 3; axis++) begin
          mesh_position[m][axis] = 21'($urandom);
          mesh_direction[m][axis] = 19'($urandom);
        end
      mesh_shift = 4'($urandom);
      mesh_edge_start.delete();
      mesh_edge_end.delete();
      mesh_edge_id.delete();
    endfunction

    // Canonical edge of the mesh from start to finish
    function void mesh_edge(int start, int finish, int id);
      mesh_edge_start.push_back(start);
      mesh_edge_end.push_back(finish);
      mesh_edge_id.push_back(id);
    endfunction

    // Give a slot three mesh vertices in its own winding, with its samples in words 800 to 1023
    function logic [383:0] mesh_slot(int slot, int corner0, int corner1, int corner2, int level);
      int corners [3];
      logic [383:0] value;
      bit found;
      corners[0] = corner0;
      corners[1] = corner1;
      corners[2] = corner2;
      value = '0;
      for (int c = 0; c < 3; c++) begin
        for (int axis = 0; axis < 3; axis++) begin
          value[120 * c + 21 * axis +: 21] = mesh_position[corners[c]][axis];
          value[120 * c + 63 + 19 * axis +: 19] = mesh_direction[corners[c]][axis];
        end
        found = 0;
        foreach (mesh_edge_id[k]) begin
          if (mesh_edge_start[k] == corners[c] && mesh_edge_end[k] == corners[(c + 1) % 3]) begin
            slot_edge[slot][c] = 9'(mesh_edge_id[k]);
            slot_dir[slot][c] = 1'b0;
            found = 1;
          end
          if (mesh_edge_end[k] == corners[c] && mesh_edge_start[k] == corners[(c + 1) % 3]) begin
            slot_edge[slot][c] = 9'(mesh_edge_id[k]);
            slot_dir[slot][c] = 1'b1;
            found = 1;
          end
        end
        if (!found) complain($sformatf("mesh has no edge from %0d to %0d", corners[c], corners[(c + 1) % 3]));
      end
      value[372:360] = 13'($urandom_range(4000, 4060));
      value[375:373] = 3'(level);
      value[379:376] = mesh_shift;
      return value;
    endfunction
  endclass

endpackage
