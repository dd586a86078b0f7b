// Schema trie lookup with the lookup cache, linear probe and schema writes.
module lane_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // commands
  input  logic        write_valid,      // schema entry write, one cycle
  input  logic [7:0]  write_address,
  input  logic [62:0] write_entry,
  input  logic        config_valid,
  input  logic [1:0]  config_hash_sel,
  output logic        write_done,       // entry written at the last edge
  output logic        ready,            // trie clear finished

  // keys from the key queue, oldest first
  input  logic        key0_valid,
  input  logic [3:0]  key0_level,
  input  logic [23:0] key0_hash,
  input  logic        key1_valid,
  input  logic [3:0]  key1_level,
  input  logic [23:0] key1_hash,
  output logic [1:0]  key_pop,

  // results in key order
  output logic        result_valid,
  output logic [30:0] result,           // repeated, maxdef, last, column, child, interior, found
  output logic        result_two,       // a second result waits behind the first
  output logic [30:0] result_next,
  input  logic [1:0]  result_pop,

  // trie macro
  output logic        trie_ce,
  output logic        trie_we,
  output logic [7:0]  trie_addr,
  output logic [63:0] trie_wdata,
  input  logic [63:0] trie_rdata,

  output logic        idle
);

  localparam int CACHE_SIZE = 8;
  localparam int RESULT_DEPTH = 4;

  // A result word: [0] found, [1] interior, [9:2] child, [17:10] column,
  // [25:18] last, [29:26] maxdef, [30] repeated.
  function automatic logic [30:0] entry_result(logic found, logic [63:0] entry);
    return {entry[62], entry[61:58], entry[57:50], entry[49:42], entry[41:34], entry[1], found};
  endfunction

  function automatic logic [7:0] home_address(logic [23:0] hash, logic [7:0] parent, logic [1:0] hash_sel);
    logic [7:0] hash_byte;
    case (hash_sel)
      2'd1:    hash_byte = hash[15:8];
      2'd2:    hash_byte = hash[23:16];
      default: hash_byte = hash[7:0];
    endcase
    return hash_byte ^ {parent[3:0], parent[7:4]};
  endfunction

  // A key at level L in the object of a key at level K is nested in it when
  // L is K + 1 (an object value) or K + 2 (objects in an array value).
  function automatic logic nested(logic [3:0] level, logic [3:0] outer);
    return (level == outer + 4'd1) || (level == outer + 4'd2);
  endfunction

  // CONFIGURATION
  logic [1:0] hash_sel;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hash_sel <= 2'd0;
    else if (config_valid)
      hash_sel <= config_hash_sel;
  end

  // TRIE CLEAR
  logic       clearing;
  logic [7:0] clear_address;
  logic       clear_write;

  assign clear_write = clearing & ~write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_write) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255)
        clearing <= 1'b0;
    end
  end

  assign ready = ~clearing;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_done <= 1'b0;
    else
      write_done <= write_valid;
  end

  // A schema write or a new configuration restarts the lookup in flight
  // and clears the cache, so no result read before it is kept.
  logic restart;

  assign restart = write_valid | config_valid;

  // PARENT TABLE
  // Node number for the keys of each level, taken from the last key one or
  // two levels up. Keys below an unknown key or a leaf look nothing up.
  logic [7:0] parent_number [16];
  logic       parent_known [16];

  // RESULT QUEUE
  logic [30:0] result_entry [RESULT_DEPTH];
  logic [1:0]  result_write_pointer;
  logic [1:0]  result_read_pointer;
  logic [2:0]  result_count;
  logic        room;                    // two results fit this cycle

  assign room = (result_count <= 3'(RESULT_DEPTH - 2));
  assign result_valid = (result_count != 3'd0);
  assign result = result_entry[result_read_pointer];
  assign result_two = (result_count >= 3'd2);
  assign result_next = result_entry[result_read_pointer + 2'd1];

  // LOOKUP CACHE
  logic        cache_valid [CACHE_SIZE];
  logic [7:0]  cache_parent [CACHE_SIZE];
  logic [23:0] cache_hash [CACHE_SIZE];
  logic [30:0] cache_result [CACHE_SIZE];
  logic [2:0]  cache_replace;
  logic        cache_link [CACHE_SIZE][CACHE_SIZE];   // entry j's parent is the node that entry i opens

  // LOOKUP IN FLIGHT
  typedef enum logic [1:0] {
    TRIE_IDLE,
    TRIE_ISSUE,                         // read at probe_address still to be issued
    TRIE_WAIT                           // read data arrives this cycle
  } trie_state_t;

  trie_state_t flight_state;
  logic [3:0]  flight_level;
  logic [23:0] flight_hash;
  logic [7:0]  flight_parent;
  logic [7:0]  flight_home;
  logic [7:0]  flight_address;
  logic [2:0]  flight_probe;

  // TRIE COMPARE
  logic        entry_valid;
  logic        entry_match;
  logic        flight_done;
  logic [30:0] flight_result;
  logic        flight_opens;            // found an interior node

  assign entry_valid = trie_rdata[0];
  assign entry_match = entry_valid && trie_rdata[9:2] == flight_parent && trie_rdata[33:10] == flight_hash;
  assign flight_done = (flight_state == TRIE_WAIT) && (entry_match || !entry_valid || flight_probe == 3'd7);
  assign flight_result = entry_result(entry_match, trie_rdata);
  assign flight_opens = entry_match & trie_rdata[1];

  // HEAD KEY
  // The head key takes its parent from the lookup that ends this cycle when
  // it is nested in it. Only a registered parent may index the cache.
  logic       active;
  logic       flight_ends;
  logic       port_free;
  logic       head_from_flight;
  logic [7:0] head_parent;
  logic       head_known;

  assign active = ready & ~restart & room;
  assign flight_ends = active & flight_done;
  assign port_free = (flight_state == TRIE_IDLE) | flight_ends;
  assign head_from_flight = flight_ends && nested(key0_level, flight_level);

  always_comb begin
    if (head_from_flight) begin
      head_parent = flight_result[9:2];
      head_known = flight_opens;
    end else if (key0_level <= 4'd1) begin
      head_parent = 8'd0;
      head_known = 1'b1;
    end else begin
      head_parent = parent_number[key0_level];
      head_known = parent_known[key0_level];
    end
  end

  logic        head_match [CACHE_SIZE];
  logic        cache_hit;
  logic [30:0] cache_hit_result;

  always_comb begin
    cache_hit = 1'b0;
    cache_hit_result = '0;
    for (int index = 0; index < CACHE_SIZE; index++) begin
      head_match[index] = cache_valid[index] && cache_parent[index] == head_parent && cache_hash[index] == key0_hash;
      if (head_match[index]) begin
        cache_hit = 1'b1;
        cache_hit_result = cache_result[index];
      end
    end
  end

  // SECOND HIT
  // The second key hits beside the head. A key nested in the head's object
  // has its parent compare replaced by the link flops, so only its hash
  // compare and an AND-OR follow the head's match. Any other second key has
  // a registered parent. A second key that would hit must not go to the trie
  // either, because the duplicate entry would push a live one out of the
  // cache.
  logic        second_nested;
  logic [7:0]  sibling_parent;
  logic        sibling_known;
  logic        second_match [CACHE_SIZE];
  logic        second_hit;
  logic [30:0] second_hit_result;

  assign second_nested = nested(key1_level, key0_level);

  always_comb begin
    if (key1_level <= 4'd1) begin
      sibling_parent = 8'd0;
      sibling_known = 1'b1;
    end else begin
      sibling_parent = parent_number[key1_level];
      sibling_known = parent_known[key1_level];
    end
  end

  always_comb begin
    second_hit = 1'b0;
    second_hit_result = '0;
    for (int target = 0; target < CACHE_SIZE; target++) begin
      logic linked;
      logic parent_match;
      linked = 1'b0;
      for (int source = 0; source < CACHE_SIZE; source++)
        linked = linked || (head_match[source] && cache_link[source][target]);
      parent_match = second_nested ? linked : (sibling_known && cache_parent[target] == sibling_parent);
      second_match[target] = parent_match && cache_valid[target] && cache_hash[target] == key1_hash;
      if (second_match[target]) begin
        second_hit = 1'b1;
        second_hit_result = cache_result[target];
      end
    end
  end

  // DECISIONS
  logic       head_go;                  // head key is taken this cycle
  logic       head_unknown;             // resolved without a read
  logic       head_cached;              // resolved by the cache
  logic       head_read;                // issued to the trie
  logic [7:0] head_home;

  assign head_go = active & port_free & key0_valid;
  assign head_unknown = head_go & ~head_known;
  assign head_cached = head_go & head_known & ~head_from_flight & cache_hit;
  assign head_read = head_go & head_known & (head_from_flight | ~cache_hit);
  assign head_home = home_address(key0_hash, head_parent, hash_sel);

  // The second key goes to the trie behind a head that hit the cache.
  logic       second_read;
  logic [7:0] second_parent;
  logic       second_known;
  logic [7:0] second_home;

  always_comb begin
    if (second_nested) begin
      second_parent = cache_hit_result[9:2];
      second_known = cache_hit_result[0] & cache_hit_result[1];
    end else begin
      second_parent = sibling_parent;
      second_known = sibling_known;
    end
  end

  // A second hit needs no trie read, but is taken only while no lookup ends,
  // so that at most two results are written and no read data reaches it.
  logic second_hits;
  logic second_cached;

  assign second_hits = key1_valid & second_hit;
  assign second_cached = active & (flight_state == TRIE_IDLE) & key0_valid & head_known & cache_hit & second_hits;
  assign second_read = head_cached & key1_valid & second_known & ~second_hits;
  assign second_home = home_address(key1_hash, second_parent, hash_sel);
  assign key_pop = {1'b0, head_go} + {1'b0, second_read | second_cached};

  // PROBE
  logic probe_read;

  assign probe_read = active && flight_state == TRIE_WAIT && !flight_done;

  // TRIE PORT
  // Priority: schema write, clear, the lookup in flight, a new key.
  logic retry_read;

  assign retry_read = ready && !restart && flight_state != TRIE_IDLE && !probe_read && !flight_ends;

  always_comb begin
    trie_ce = 1'b0;
    trie_we = 1'b0;
    trie_addr = flight_address;
    trie_wdata = {1'b0, write_entry};
    if (write_valid) begin
      trie_ce = 1'b1;
      trie_we = 1'b1;
      trie_addr = write_address;
    end else if (clearing) begin
      trie_ce = 1'b1;
      trie_we = 1'b1;
      trie_addr = clear_address;
      trie_wdata = '0;
    end else if (retry_read) begin
      trie_ce = 1'b1;
      trie_addr = flight_address;
    end else if (probe_read) begin
      trie_ce = 1'b1;
      trie_addr = flight_address + 8'd1;
    end else if (head_read) begin
      trie_ce = 1'b1;
      trie_addr = head_home;
    end else if (second_read) begin
      trie_ce = 1'b1;
      trie_addr = second_home;
    end
  end

  // FLIGHT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_state <= TRIE_IDLE;
    end else if (restart) begin
      if (flight_state != TRIE_IDLE) begin
        flight_state <= TRIE_ISSUE;
        flight_address <= flight_home;
        flight_probe <= 3'd0;
      end
    end else if (!ready) begin
      flight_state <= TRIE_IDLE;
    end else if (retry_read) begin
      flight_state <= TRIE_WAIT;
    end else if (probe_read) begin
      flight_address <= flight_address + 8'd1;
      flight_probe <= flight_probe + 3'd1;
    end else if (head_read) begin
      flight_state <= TRIE_WAIT;
      flight_level <= key0_level;
      flight_hash <= key0_hash;
      flight_parent <= head_parent;
      flight_home <= head_home;
      flight_address <= head_home;
      flight_probe <= 3'd0;
    end else if (second_read) begin
      flight_state <= TRIE_WAIT;
      flight_level <= key1_level;
      flight_hash <= key1_hash;
      flight_parent <= second_parent;
      flight_home <= second_home;
      flight_address <= second_home;
      flight_probe <= 3'd0;
    end else if (flight_ends) begin
      flight_state <= TRIE_IDLE;
    end
  end

  // RESULTS
  // At most two a cycle, in key order: the lookup that ends, then the head.
  logic        first_valid;
  logic [30:0] first_result;
  logic [3:0]  first_level;
  logic        second_valid;
  logic [30:0] second_result;
  logic [3:0]  second_level;
  logic        head_resolved;
  logic [30:0] head_result;

  assign head_resolved = head_unknown | head_cached;
  assign head_result = head_cached ? cache_hit_result : 31'd0;

  always_comb begin
    if (flight_ends) begin
      first_valid = 1'b1;
      first_result = flight_result;
      first_level = flight_level;
      second_valid = head_resolved;
      second_result = head_result;
      second_level = key0_level;
    end else begin
      first_valid = head_resolved;
      first_result = head_result;
      first_level = key0_level;
      second_valid = second_cached;
      second_result = second_hit_result;
      second_level = key1_level;
    end
  end

  // The stack pops only results that are there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write_pointer <= 2'd0;
      result_read_pointer <= 2'd0;
      result_count <= 3'd0;
    end else begin
      result_write_pointer <= result_write_pointer + {1'b0, first_valid} + {1'b0, second_valid};
      result_read_pointer <= result_read_pointer + result_pop;
      result_count <= result_count + {2'b00, first_valid} + {2'b00, second_valid} - {1'b0, result_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid)
      result_entry[result_write_pointer] <= first_result;
    if (second_valid)
      result_entry[result_write_pointer + 2'd1] <= second_result;
  end

  // PARENT TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int level = 0; level < 16; level++) begin
        parent_number[level] <= 8'd0;
        parent_known[level] <= 1'b0;
      end
    end else begin
      for (int level = 0; level < 16; level++) begin
        if (second_valid && nested(4'(level), second_level)) begin
          parent_number[level] <= second_result[9:2];
          parent_known[level] <= second_result[0] & second_result[1];
        end else if (first_valid && nested(4'(level), first_level)) begin
          parent_number[level] <= first_result[9:2];
          parent_known[level] <= first_result[0] & first_result[1];
        end
      end
    end
  end

  // CACHE UPDATE
  // Entries are replaced in order. Only lookups that read the trie fill it.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      for (int index = 0; index < CACHE_SIZE; index++)
        cache_valid[index] <= 1'b0;
      cache_replace <= 3'd0;
    end else if (flight_ends) begin
      cache_valid[cache_replace] <= 1'b1;
      cache_parent[cache_replace] <= flight_parent;
      cache_hash[cache_replace] <= flight_hash;
      cache_result[cache_replace] <= flight_result;
      cache_replace <= cache_replace + 3'd1;
    end
  end

  // The links of the entry written are set from its own parent and from the
  // node it opens, against every other entry.
  function automatic logic opens_node(logic [30:0] opener, logic [7:0] parent);
    return opener[0] && opener[1] && opener[9:2] == parent;
  endfunction

  always_ff @(posedge clk) begin
    if (flight_ends) begin
      for (int index = 0; index < CACHE_SIZE; index++) begin
        if (3'(index) == cache_replace) begin
          cache_link[index][index] <= opens_node(flight_result, flight_parent);
        end else begin
          cache_link[index][cache_replace] <= opens_node(cache_result[index], flight_parent);
          cache_link[cache_replace][index] <= opens_node(flight_result, cache_parent[index]);
        end
      end
    end
  end

  assign idle = (flight_state == TRIE_IDLE) && !result_valid && !key0_valid;

endmodule
