// Path stack, repetition and definition levels, written-leaf mask and nulls.
module lane_stack #(
  parameter int CHUNK_BYTES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   last_leaf,

  // events from the fields stage
  input  logic         event_valid,
  input  logic [16+8*CHUNK_BYTES-1:0] event_word,
  output logic         event_pop,

  // key results from the lookup
  input  logic         result_valid,
  input  logic [30:0]  result,
  input  logic         result_two,      // result_next is valid too
  input  logic [30:0]  result_next,
  output logic [1:0]   result_pop,

  // tokens to the emit stage
  output logic         token_valid,
  output logic [7:0]   token_leaf,
  output logic [3:0]   token_rep,
  output logic [3:0]   token_def,
  output logic [3:0]   token_len,
  output logic         token_last,
  output logic [8*CHUNK_BYTES-1:0] token_chunk,
  input  logic         token_ready,

  output logic         skip,            // status pulses
  output logic         malformed,
  output logic         deep,
  output logic         idle
);

  localparam int CHUNK_BITS = 8 * CHUNK_BYTES;

  localparam logic [2:0] EVENT_OPEN = 3'd0;
  localparam logic [2:0] EVENT_CLOSE = 3'd1;
  localparam logic [2:0] EVENT_KEY = 3'd2;
  localparam logic [2:0] EVENT_VALUE = 3'd3;
  localparam logic [2:0] EVENT_FAIL = 3'd4;

  localparam logic [3:0] ABORTED = 4'd15;

  // EVENT FIELDS
  logic [2:0]            event_type;
  logic                  event_flag;    // array for an open, deep for a fail
  logic                  event_start;
  logic                  event_token;
  logic                  event_last;
  logic [3:0]            event_len;
  logic [CHUNK_BITS-1:0] event_chunk;
  logic                  event_keyed;   // the key before it is carried out first
  logic                  event_record;  // the record opens first
  logic                  event_closes;  // the bracket after the value closes
  logic                  event_again;   // and the bracket after that
  logic                  event_chain;   // a keyed value starts after the chunk
  logic                  event_nest;    // the record's first key opens an object before the value

  assign event_type = event_word[2:0];
  assign event_flag = event_word[3];
  assign event_start = event_word[4];
  assign event_token = event_word[5];
  assign event_last = event_word[6];
  assign event_len = event_word[10:7];
  assign event_chunk = event_word[11 +: CHUNK_BITS];
  assign event_keyed = event_word[11 + CHUNK_BITS];
  assign event_record = event_word[12 + CHUNK_BITS];
  assign event_closes = event_word[13 + CHUNK_BITS];
  assign event_again = event_word[14 + CHUNK_BITS];
  assign event_chain = event_word[15 + CHUNK_BITS];
  assign event_nest = event_flag && event_type == EVENT_VALUE;

  // RESULT FIELDS
  logic       result_found;
  logic       result_interior;
  logic [7:0] result_column;
  logic [7:0] result_last;
  logic [3:0] result_maxdef;
  logic       result_repeated;

  assign result_found = result[0];
  assign result_interior = result[1];
  assign result_column = result[17:10];
  assign result_last = result[25:18];
  assign result_maxdef = result[29:26];
  assign result_repeated = result[30];

  // The nested key's result, behind the first.
  logic       next_found;
  logic       next_interior;
  logic [7:0] next_column;
  logic [7:0] next_last;
  logic [3:0] next_maxdef;
  logic       next_repeated;

  assign next_found = result_next[0];
  assign next_interior = result_next[1];
  assign next_column = result_next[17:10];
  assign next_last = result_next[25:18];
  assign next_maxdef = result_next[29:26];
  assign next_repeated = result_next[30];

  // FRAMES
  // A frame is an open object or array. Array frames also hold the node of
  // the array, which their elements take.
  typedef struct packed {
    logic       array;
    logic       skipped;
    logic [3:0] context_rep;            // repetition context
    logic [3:0] defn;                   // object level, or the holder's for an array
    logic [7:0] first;
    logic [7:0] last;
    logic [3:0] rep_depth;
    logic       repeated;
    logic       interior;
    logic [3:0] maxdef;
    logic       counted;                // array had an element
    logic       accepted;               // array took an element
    logic [3:0] unwind_to;              // deepest frame below with a null after this one
  } frame_t;

  frame_t     frame [16];               // frame[0] is never pushed, always '0
  logic [3:0] level;
  frame_t     top;                      // copy of frame[level], '0 at level 0
  frame_t     below;                    // the top after a pop
  logic [3:0] pop_level;
  logic       unwinding;                // a pop goes on to the next frame with a null
  logic       close_pending;            // a second close still to be done

  // KEY TARGET AND OPEN VALUE
  logic       target_valid;
  logic       target_interior;
  logic [7:0] target_column;
  logic [7:0] target_last;
  logic [3:0] target_maxdef;
  logic       target_repeated;

  // A keyed event takes its target straight from the key's result.
  logic       key_skip;                 // key not found or already written
  logic       place_valid;
  logic       place_target_interior;
  logic [7:0] place_target_column;
  logic [7:0] place_target_last;
  logic [3:0] place_target_maxdef;
  logic       place_target_repeated;

  logic       value_active;             // value of a leaf whose last chunk is still due
  logic [7:0] value_leaf;
  logic [3:0] value_rep;
  logic [3:0] value_def;

  // WRITTEN-LEAF MASK
  logic [255:0] written;

  function automatic logic [255:0] leaf_range(logic [7:0] first, logic [7:0] last);
    logic [255:0] mask;
    for (int leaf = 0; leaf < 256; leaf++)
      mask[leaf] = 8'(leaf) >= first && 8'(leaf) <= last;
    return mask;
  endfunction

  // NULL SCAN
  // A closing object gives a null to each clear leaf of its range, lowest
  // first. An empty array gives one to every leaf of its range.
  typedef enum logic {
    STACK_RUN,
    STACK_CLOSE                         // nulls of the top frame still due
  } stack_state_t;

  stack_state_t state;
  logic         return_unwind;          // close was part of an unwind
  logic         fail_deep;
  logic         event_fail;
  logic         finish_deep;            // the unwind that ends is for a deep document
  logic         close_all;
  logic [8:0]   close_from;             // lowest leaf not yet scanned
  logic [7:0]   close_last;
  logic [3:0]   close_rep;
  logic [3:0]   close_def;

  // BASE FRAME
  // An event that opens the record first is placed in the new root frame.
  logic       record_step;
  frame_t     root_frame;
  frame_t     base;
  logic [3:0] base_level;

  always_comb begin
    root_frame = '0;
    root_frame.last = last_leaf;
  end

  assign record_step = event_record && state == STACK_RUN && !close_pending;

  // NESTED OBJECT
  // A nested value event also opens the first key's object in the new root
  // frame, and its value goes into that object. The object's frame comes
  // from the first result alone, because the root frame is constant.
  logic   key_skip_first;               // first key not found or already written
  logic   key_skip_next;                // nested key not found or already written
  logic   nest_step;
  logic   nest_placed;                  // the first key opens an object of the schema
  frame_t nest_frame;

  assign nest_step = record_step && event_nest;
  assign nest_placed = !key_skip_first && result_interior;

  always_comb begin
    nest_frame = '0;
    nest_frame.skipped = !nest_placed;
    nest_frame.unwind_to = (nest_placed && result_column == 8'd0 && result_last == last_leaf) ? 4'd0 : 4'd1;
    if (nest_placed) begin
      nest_frame.defn = result_maxdef;
      nest_frame.first = result_column;
      nest_frame.last = result_last;
      nest_frame.rep_depth = {3'd0, result_repeated};
      nest_frame.repeated = result_repeated;
      nest_frame.interior = 1'b1;
      nest_frame.maxdef = result_maxdef;
    end
  end

  assign base = nest_step ? nest_frame : (record_step ? root_frame : top);
  assign base_level = nest_step ? 4'd2 : (record_step ? 4'd1 : level);

  // Lowest set bit of 256, by groups of 16, so the depth grows with the log
  // of the width.
  function automatic logic [8:0] lowest_set(logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [15:0] group_bits;
    logic [3:0]  offset;
    for (int index = 0; index < 16; index++)
      group_any[index] = |bits[16*index +: 16];
    group = 4'd0;
    for (int index = 15; index >= 0; index--)
      if (group_any[index])
        group = 4'(index);
    group_bits = bits[16*group +: 16];
    offset = 4'd0;
    for (int index = 15; index >= 0; index--)
      if (group_bits[index])
        offset = 4'(index);
    return {|group_any, group, offset};
  endfunction

  // At least two set bits of 256, from the same groups.
  function automatic logic two_set(logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [15:0] group_bits;
    logic        seen;
    logic        two;
    for (int index = 0; index < 16; index++)
      group_any[index] = |bits[16*index +: 16];
    group = 4'd0;
    for (int index = 15; index >= 0; index--)
      if (group_any[index])
        group = 4'(index);
    group_bits = bits[16*group +: 16];
    seen = 1'b0;
    two = 1'b0;
    for (int index = 0; index < 16; index++) begin
      two = two || (seen && group_any[index]);
      seen = seen || group_any[index];
    end
    seen = 1'b0;
    for (int index = 0; index < 16; index++) begin
      two = two || (seen && group_bits[index]);
      seen = seen || group_bits[index];
    end
    return two;
  endfunction

  // Highest set bit of 256, from the same groups.
  function automatic logic [7:0] highest_set(logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [15:0] group_bits;
    logic [3:0]  offset;
    for (int index = 0; index < 16; index++)
      group_any[index] = |bits[16*index +: 16];
    group = 4'd0;
    for (int index = 0; index < 16; index++)
      if (group_any[index])
        group = 4'(index);
    group_bits = bits[16*group +: 16];
    offset = 4'd0;
    for (int index = 0; index < 16; index++)
      if (group_bits[index])
        offset = 4'(index);
    return {group, offset};
  endfunction

  // Outside a close, close_from and close_last hold the top frame's range,
  // so one scan serves both the check at a closing bracket and the nulls.
  // Each null sets its own bit, so only an empty array steps close_from.
  logic         top_has_clear;
  logic         top_two_clear;
  logic [255:0] clear_bits;
  logic [8:0]   scan;
  logic [7:0]   top_clear_high;         // highest clear leaf of the top frame
  logic         null_found;
  logic [7:0]   null_leaf;

  assign clear_bits = ~written & leaf_range(close_from[7:0], close_last) & {256{!close_from[8]}};
  assign scan = lowest_set(clear_bits);
  assign top_has_clear = scan[8];
  assign top_two_clear = two_set(clear_bits);
  assign top_clear_high = highest_set(clear_bits);
  assign null_found = close_all ? (close_from <= {1'b0, close_last}) : scan[8];
  assign null_leaf = close_all ? close_from[7:0] : scan[7:0];

  // KEY RESULT
  // The nested key's bit was cleared by either open when it lies in the
  // root's range or in the object's. Where the object is not placed, the
  // value is ignored and this bit does not matter.
  assign key_skip_first = !result_found
                        || (written[result_column] && !(record_step && result_column <= last_leaf));
  assign key_skip_next = !next_found
                       || (written[next_column] && next_column > last_leaf
                           && !(next_column >= result_column && next_column <= result_last));
  assign key_skip = nest_step ? key_skip_next : key_skip_first;

  always_comb begin
    if (event_keyed && nest_step) begin
      place_valid = !key_skip;
      place_target_interior = next_interior;
      place_target_column = next_column;
      place_target_last = next_last;
      place_target_maxdef = next_maxdef;
      place_target_repeated = next_repeated;
    end else if (event_keyed) begin
      place_valid = !key_skip;
      place_target_interior = result_interior;
      place_target_column = result_column;
      place_target_last = result_last;
      place_target_maxdef = result_maxdef;
      place_target_repeated = result_repeated;
    end else begin
      place_valid = target_valid;
      place_target_interior = target_interior;
      place_target_column = target_column;
      place_target_last = target_last;
      place_target_maxdef = target_maxdef;
      place_target_repeated = target_repeated;
    end
  end

  // PLACEMENT
  // Where a value or container goes in the top frame, as the levels rules
  // say. An element of an array takes the array's node.
  logic       place_skip;               // skipped, with a status pulse
  logic       place_ignore;             // skipped silently
  logic [3:0] place_context;
  logic       place_interior;
  logic [7:0] place_column;
  logic [7:0] place_last;
  logic [3:0] place_maxdef;
  logic       place_repeated;
  logic       element;
  logic       wants_object;
  logic       wants_array;

  assign wants_object = (event_type == EVENT_OPEN) && !event_flag;
  assign wants_array = (event_type == EVENT_OPEN) && event_flag;

  always_comb begin
    place_skip = 1'b0;
    place_ignore = 1'b0;
    element = 1'b0;
    place_context = base.context_rep;
    place_interior = place_target_interior;
    place_column = place_target_column;
    place_last = place_target_last;
    place_maxdef = place_target_maxdef;
    place_repeated = place_target_repeated;
    if (base.skipped) begin
      place_ignore = 1'b1;
    end else if (!base.array) begin
      if (!place_valid)
        place_ignore = 1'b1;
      else if (place_target_interior)
        place_skip = !wants_object && !wants_array;
      else
        place_skip = wants_object;
    end else begin
      element = 1'b1;
      place_interior = base.interior;
      place_column = base.first;
      place_last = base.last;
      place_maxdef = base.maxdef;
      place_repeated = base.repeated;
      place_context = base.accepted ? base.rep_depth : base.context_rep;
      place_skip = (base.counted && !base.repeated) || wants_array || (wants_object != base.interior);
    end
  end

  // EVENT STEP
  // Every event takes one cycle, and a close or failure one more for each of
  // its nulls.
  logic         commit;                 // head event is carried out
  logic         need_token;
  logic         push_frame;
  frame_t       new_frame;
  logic         pop_frame;
  logic         update_top;
  frame_t       new_top;
  logic [255:0] clear_mask;
  logic         set_leaf;
  logic [7:0]   set_index;
  logic         next_target_valid;
  logic         take_result;
  logic         start_value;
  logic         pulse_skip;
  logic         enter_close;
  logic         next_close;             // the unwind goes on at a frame with nulls
  logic         finish_unwind;
  logic         no_nulls;
  logic         top_nulls;              // an open top frame with a null to give
  logic         event_ready;            // head event has what it needs
  logic         value_closes_clean;     // the frame closed after a value has no clear leaf
  logic         again_clean;            // nor the frame below it
  logic         pop_twice;
  logic         set_pending;
  logic         last_null;              // no further null in the closing frame

  assign no_nulls = top.skipped || (top.array ? top.counted : !top_has_clear);
  assign top_nulls = level != 4'd0 && !no_nulls;
  assign last_null = close_all ? (close_from == {1'b0, close_last}) : !top_two_clear;
  assign event_ready = event_valid && (!event_keyed || result_valid) && (!event_nest || result_two);
  assign event_fail = event_type >= EVENT_FAIL;

  // UNWIND
  // A failed document closes every open frame. Each frame holds the level of
  // the deepest frame below it that still has a null once it is gone, and a
  // pop in the unwind goes straight there, or to level 0 to end it. The
  // leaves of a frame outside an open object's range cannot change while
  // that object is open, so the level is set when a frame is pushed. An
  // array may leave clear leaves of its range to the frame below, so that
  // frame counts as having a null if any of its leaves is clear.
  logic outer_clear;                    // the base keeps a clear leaf after the new frame

  always_comb begin
    if (base.skipped || base.array)
      outer_clear = 1'b0;
    else if (record_step)
      outer_clear = place_ignore || place_skip || event_flag || place_column != 8'd0 || place_last != last_leaf;
    else
      outer_clear = top_has_clear && (place_ignore || place_skip || event_flag || scan[7:0] < place_column
                                      || top_clear_high > place_last);
  end

  assign unwinding = (state == STACK_CLOSE) ? return_unwind : (!close_pending && event_fail);
  assign pop_level = unwinding ? top.unwind_to : ((level == 4'd0) ? 4'd0 : level - 4'd1);
  assign below = (pop_level == 4'd0) ? '0 : frame[pop_level];
  assign next_close = unwinding && pop_frame && pop_level != 4'd0;
  assign finish_unwind = unwinding && pop_frame && pop_level == 4'd0;
  assign finish_deep = (state == STACK_RUN) ? event_flag : fail_deep;

  always_comb begin
    commit = 1'b0;
    need_token = 1'b0;
    token_leaf = value_leaf;
    token_rep = value_rep;
    token_def = value_def;
    token_len = 4'd0;
    token_last = 1'b1;
    token_chunk = '0;
    push_frame = 1'b0;
    new_frame = '0;
    pop_frame = 1'b0;
    pop_twice = 1'b0;
    set_pending = 1'b0;
    update_top = 1'b0;
    new_top = base;
    clear_mask = '0;
    set_leaf = 1'b0;
    set_index = place_column;
    next_target_valid = target_valid;
    take_result = 1'b0;
    start_value = 1'b0;
    pulse_skip = 1'b0;
    enter_close = 1'b0;

    if (state == STACK_CLOSE) begin
      token_leaf = null_leaf;
      token_rep = close_rep;
      token_def = close_def;
      need_token = null_found;
      set_leaf = null_found && token_ready;
      set_index = null_leaf;
      pop_frame = !null_found || (last_null && token_ready);
    end else if (close_pending) begin
      pop_frame = no_nulls;
      enter_close = !no_nulls;
    end else if (event_ready) begin
      take_result = event_keyed;
      pulse_skip = event_keyed && ((!base.skipped && key_skip) || (nest_step && !nest_placed));
      case (event_type)
        EVENT_OPEN: begin
          commit = 1'b1;
          push_frame = 1'b1;
          next_target_valid = 1'b0;
          if (base_level == 4'd0) begin
            new_frame.last = last_leaf;
            clear_mask = leaf_range(8'd0, last_leaf);
          end else if (place_ignore || place_skip) begin
            new_frame.skipped = 1'b1;
            pulse_skip = pulse_skip || place_skip;
            update_top = element;
            new_top.counted = 1'b1;
          end else begin
            new_frame.array = event_flag;
            new_frame.first = place_column;
            new_frame.last = place_last;
            new_frame.interior = place_interior;
            new_frame.maxdef = place_maxdef;
            new_frame.repeated = place_repeated;
            if (event_flag) begin
              new_frame.context_rep = base.context_rep;
              new_frame.defn = base.defn;
              new_frame.rep_depth = base.rep_depth + {3'd0, place_repeated};
            end else begin
              new_frame.context_rep = place_context;
              new_frame.defn = place_maxdef;
              new_frame.rep_depth = element ? base.rep_depth : base.rep_depth + {3'd0, place_repeated};
              clear_mask = leaf_range(place_column, place_last);
            end
            update_top = element;
            new_top.counted = 1'b1;
            new_top.accepted = 1'b1;
          end
          if (base_level != 4'd0)
            new_frame.unwind_to = outer_clear ? base_level : base.unwind_to;
        end

        EVENT_CLOSE: begin
          commit = 1'b1;
          next_target_valid = 1'b0;
          pop_frame = no_nulls;
          enter_close = !no_nulls;
        end

        EVENT_KEY: begin
          commit = result_valid;
          take_result = result_valid;
          next_target_valid = 1'b0;
          if (!top.skipped) begin
            if (!result_found || written[result_column])
              pulse_skip = 1'b1;
            else
              next_target_valid = 1'b1;
          end
        end

        EVENT_VALUE: begin
          // A chained event sends the last chunk of the open value and then
          // starts the keyed value, which has no token in this step.
          if (event_start || event_chain) begin
            next_target_valid = 1'b0;
            start_value = !place_ignore && !place_skip;
            set_leaf = start_value;
            pulse_skip = pulse_skip || place_skip;
            update_top = element;
            new_top.counted = 1'b1;
            new_top.accepted = start_value || base.accepted;
          end
          if (event_start) begin
            token_leaf = place_column;
            token_rep = place_context;
            token_def = place_maxdef;
          end
          need_token = event_token && (event_start ? start_value : value_active);
          token_len = event_len;
          token_last = event_last;
          token_chunk = event_chunk;
          commit = !need_token || token_ready;
          pop_frame = commit && event_closes && value_closes_clean;
          enter_close = commit && event_closes && !value_closes_clean;
          pop_twice = pop_frame && event_again && again_clean;
          set_pending = commit && event_again && !pop_twice;
        end

        default: begin
          // A failed document aborts its open value first.
          need_token = value_active;
          token_len = ABORTED;
          commit = !need_token || token_ready;
          pop_frame = commit && !top_nulls;
          enter_close = commit && top_nulls;
          next_target_valid = 1'b0;
        end
      endcase
      if (record_step)
        clear_mask = clear_mask | leaf_range(8'd0, last_leaf);
      if (nest_step && nest_placed)
        clear_mask = clear_mask | leaf_range(result_column, result_last);
    end
  end

  // CLOSES AFTER A VALUE
  // A frame that the value has just filled closes at once, and any other
  // goes through STACK_CLOSE for its nulls.
  logic value_sets_leaf;

  assign value_sets_leaf = (event_start || event_chain) && !place_ignore && !place_skip;

  always_comb begin
    if (base.skipped || base.array)
      value_closes_clean = 1'b1;
    else if (record_step)
      value_closes_clean = last_leaf == 8'd0 && value_sets_leaf && place_column == 8'd0;
    else
      value_closes_clean = !top_has_clear || (value_sets_leaf && !top_two_clear && scan[7:0] == place_column);
  end

  // Both frames go at once where the second is the root and no leaf of the
  // root is clear once the value has set its own. The late value_sets_leaf
  // only picks between two scans made beside it. A deeper second close is
  // left pending for the next cycle, as a close event would be, because its
  // range must first be read through level.
  logic [255:0] root_clear_bits;
  logic [255:0] value_bit;
  logic         root_any_clear;
  logic         root_other_clear;       // clear leaf besides the value's own

  assign root_clear_bits = ~written & leaf_range(8'd0, last_leaf);

  always_comb begin
    value_bit = '0;
    value_bit[place_column] = 1'b1;
  end

  assign root_any_clear = |root_clear_bits;
  assign root_other_clear = |(root_clear_bits & ~value_bit);
  assign again_clean = level == 4'd2 && (!root_any_clear || (value_sets_leaf && !root_other_clear));

  assign token_valid = need_token && token_ready;
  assign event_pop = commit;
  assign result_pop = {take_result && commit && event_nest, take_result && commit && !event_nest};

  // STATE UPDATE
  logic [255:0] set_mask;

  always_comb begin
    set_mask = '0;
    set_mask[set_index] = set_leaf && (commit || state == STACK_CLOSE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STACK_RUN;
      return_unwind <= 1'b0;
      level <= 4'd0;
      target_valid <= 1'b0;
      value_active <= 1'b0;
      fail_deep <= 1'b0;
      close_pending <= 1'b0;
      close_all <= 1'b0;
      close_from <= 9'd0;
      close_last <= 8'd0;
      top <= '0;
      skip <= 1'b0;
      malformed <= 1'b0;
      deep <= 1'b0;
      written <= '0;
    end else begin
      skip <= pulse_skip && commit;
      malformed <= finish_unwind && !finish_deep;
      deep <= finish_unwind && finish_deep;
      written <= (written & ~(commit ? clear_mask : '0)) | set_mask;

      if (set_pending)
        close_pending <= 1'b1;
      else if (state == STACK_RUN)
        close_pending <= 1'b0;

      if (commit)
        target_valid <= next_target_valid;

      if (commit && event_type == EVENT_VALUE)
        value_active <= event_chain ? start_value
                      : event_start ? (start_value && !(event_token && event_last))
                                    : (value_active && !(event_token && event_last));
      else if (commit && event_type == EVENT_FAIL)
        value_active <= 1'b0;

      if (commit && push_frame)
        level <= base_level + 4'd1;
      else if (pop_twice)
        level <= level - 4'd2;
      else if (pop_frame)
        level <= pop_level;
      else if (commit && record_step)
        level <= base_level;

      if (commit && push_frame)
        top <= new_frame;
      else if (pop_twice)
        top <= '0;
      else if (pop_frame)
        top <= below;
      else if (commit && record_step)
        top <= base;
      else if (commit && update_top)
        top <= new_top;

      if (enter_close) begin
        close_all <= base.array;
        close_rep <= base.context_rep;
        close_def <= base.defn;
      end else if (next_close) begin
        close_all <= below.array;
        close_rep <= below.context_rep;
        close_def <= below.defn;
      end else if (state == STACK_CLOSE && token_valid && close_all) begin
        close_from <= close_from + 9'd1;
      end

      if (commit && push_frame) begin
        close_from <= {1'b0, new_frame.first};
        close_last <= new_frame.last;
      end else if (pop_twice) begin
        close_from <= 9'd0;
        close_last <= 8'd0;
      end else if (pop_frame) begin
        close_from <= {1'b0, below.first};
        close_last <= below.last;
      end else if (commit && record_step) begin
        close_from <= {1'b0, base.first};
        close_last <= base.last;
      end

      case (state)
        STACK_RUN: begin
          if (enter_close || next_close) begin
            state <= STACK_CLOSE;
            return_unwind <= unwinding;
          end
          if (commit && event_fail)
            fail_deep <= event_flag;
        end
        default: begin
          if (pop_frame && !next_close)
            state <= STACK_RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (commit && take_result) begin
      target_interior <= result_interior;
      target_column <= result_column;
      target_last <= result_last;
      target_maxdef <= result_maxdef;
      target_repeated <= result_repeated;
    end
    if (commit && start_value) begin
      value_leaf <= place_column;
      value_rep <= place_context;
      value_def <= place_maxdef;
    end
  end

  // STACK FRAMES
  // Each frame is clocked only when it is pushed or its array counts an
  // element.
  for (genvar index = 1; index < 16; index++) begin : g_frame
    logic   frame_push;
    logic   frame_root;
    logic   frame_nest;
    logic   frame_update;
    logic   frame_clock;
    frame_t stored;

    assign frame_push = commit && push_frame && (base_level + 4'd1 == 4'(index));
    assign frame_root = commit && record_step && index == 1;
    assign frame_nest = commit && nest_step && index == 2;
    assign frame_update = commit && update_top && (base_level == 4'(index));

    cg_gate u_gate (
      .clk         (clk),
      .enable      (frame_push || frame_root || frame_nest || frame_update),
      .test_enable (scan_en),
      .gclk        (frame_clock)
    );

    always_ff @(posedge frame_clock)
      stored <= frame_push ? new_frame : (frame_root ? root_frame : (frame_nest ? nest_frame : new_top));

    assign frame[index] = stored;
  end

  assign frame[0] = '0;

  assign idle = (state == STACK_RUN) && !event_valid && !close_pending;

endmodule
