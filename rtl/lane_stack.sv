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
  input  logic [11+8*CHUNK_BYTES-1:0] event_word,
  output logic         event_pop,

  // key results from the lookup
  input  logic         result_valid,
  input  logic [30:0]  result,
  output logic         result_pop,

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

  assign event_type = event_word[2:0];
  assign event_flag = event_word[3];
  assign event_start = event_word[4];
  assign event_token = event_word[5];
  assign event_last = event_word[6];
  assign event_len = event_word[10:7];
  assign event_chunk = event_word[11 +: CHUNK_BITS];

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
  } frame_t;

  frame_t     frame [1:15];
  logic [3:0] level;
  frame_t     top;                      // copy of frame[level], '0 at level 0
  frame_t     below;                    // frame[level - 1], the top after a pop

  assign below = (level <= 4'd1) ? '0 : frame[level - 4'd1];

  // KEY TARGET AND OPEN VALUE
  logic       target_valid;
  logic       target_interior;
  logic [7:0] target_column;
  logic [7:0] target_last;
  logic [3:0] target_maxdef;
  logic       target_repeated;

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
  typedef enum logic [1:0] {
    STACK_RUN,
    STACK_CLOSE,                        // nulls of the top frame still due
    STACK_UNWIND                        // error: close every frame
  } stack_state_t;

  stack_state_t state;
  logic         return_unwind;          // close was part of an unwind
  logic         fail_deep;
  logic         close_all;
  logic [8:0]   close_from;             // lowest leaf not yet scanned
  logic [7:0]   close_last;
  logic [3:0]   close_rep;
  logic [3:0]   close_def;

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

  // Outside a close, close_from and close_last hold the top frame's range,
  // so one scan serves both the check at a closing bracket and the nulls.
  // Each null sets its own bit, so only an empty array steps close_from.
  logic         top_has_clear;
  logic [8:0]   scan;
  logic         null_found;
  logic [7:0]   null_leaf;

  assign scan = lowest_set(~written & leaf_range(close_from[7:0], close_last) & {256{!close_from[8]}});
  assign top_has_clear = scan[8];
  assign null_found = close_all ? (close_from <= {1'b0, close_last}) : scan[8];
  assign null_leaf = close_all ? close_from[7:0] : scan[7:0];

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
    place_context = top.context_rep;
    place_interior = target_interior;
    place_column = target_column;
    place_last = target_last;
    place_maxdef = target_maxdef;
    place_repeated = target_repeated;
    if (top.skipped) begin
      place_ignore = 1'b1;
    end else if (!top.array) begin
      if (!target_valid)
        place_ignore = 1'b1;
      else if (target_interior)
        place_skip = !wants_object && !wants_array;
      else
        place_skip = wants_object;
    end else begin
      element = 1'b1;
      place_interior = top.interior;
      place_column = top.first;
      place_last = top.last;
      place_maxdef = top.maxdef;
      place_repeated = top.repeated;
      place_context = top.accepted ? top.rep_depth : top.context_rep;
      place_skip = (top.counted && !top.repeated) || wants_array || (wants_object != top.interior);
    end
  end

  // EVENT STEP
  // Every event but a close with nulls takes one cycle. Such a close takes
  // one more cycle than it has nulls.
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
  logic         begin_close;
  logic         enter_close;
  logic         enter_unwind;
  logic         finish_unwind;
  logic         no_nulls;

  assign begin_close = (state == STACK_RUN && event_valid && event_type == EVENT_CLOSE)
                     || (state == STACK_UNWIND && level != 4'd0);
  assign no_nulls = top.skipped || (top.array ? top.counted : !top_has_clear);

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
    update_top = 1'b0;
    new_top = top;
    clear_mask = '0;
    set_leaf = 1'b0;
    set_index = place_column;
    next_target_valid = target_valid;
    take_result = 1'b0;
    start_value = 1'b0;
    pulse_skip = 1'b0;
    enter_close = 1'b0;
    enter_unwind = 1'b0;
    finish_unwind = 1'b0;

    if (state == STACK_CLOSE) begin
      token_leaf = null_leaf;
      token_rep = close_rep;
      token_def = close_def;
      need_token = null_found;
      set_leaf = null_found && token_ready;
      set_index = null_leaf;
      pop_frame = !null_found;
    end else if (state == STACK_UNWIND) begin
      finish_unwind = (level == 4'd0);
      pop_frame = begin_close && no_nulls;
      enter_close = begin_close && !no_nulls;
    end else if (event_valid) begin
      case (event_type)
        EVENT_OPEN: begin
          commit = 1'b1;
          push_frame = 1'b1;
          next_target_valid = 1'b0;
          if (level == 4'd0) begin
            new_frame.last = last_leaf;
            clear_mask = leaf_range(8'd0, last_leaf);
          end else if (place_ignore || place_skip) begin
            new_frame.skipped = 1'b1;
            pulse_skip = place_skip;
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
              new_frame.context_rep = top.context_rep;
              new_frame.defn = top.defn;
              new_frame.rep_depth = top.rep_depth + {3'd0, place_repeated};
            end else begin
              new_frame.context_rep = place_context;
              new_frame.defn = place_maxdef;
              new_frame.rep_depth = element ? top.rep_depth : top.rep_depth + {3'd0, place_repeated};
              clear_mask = leaf_range(place_column, place_last);
            end
            update_top = element;
            new_top.counted = 1'b1;
            new_top.accepted = 1'b1;
          end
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
          if (event_start) begin
            next_target_valid = 1'b0;
            start_value = !place_ignore && !place_skip;
            set_leaf = start_value;
            pulse_skip = place_skip;
            update_top = element;
            new_top.counted = 1'b1;
            new_top.accepted = start_value || top.accepted;
            token_leaf = place_column;
            token_rep = place_context;
            token_def = place_maxdef;
          end
          need_token = event_token && (event_start ? start_value : value_active);
          token_len = event_len;
          token_last = event_last;
          token_chunk = event_chunk;
          commit = !need_token || token_ready;
        end

        default: begin
          // A failed document aborts its open value first.
          need_token = value_active;
          token_len = ABORTED;
          commit = !need_token || token_ready;
          enter_unwind = 1'b1;
          next_target_valid = 1'b0;
        end
      endcase
    end
  end

  assign token_valid = need_token && token_ready;
  assign event_pop = commit;
  assign result_pop = take_result;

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
      malformed <= finish_unwind && !fail_deep;
      deep <= finish_unwind && fail_deep;
      written <= (written & ~(commit ? clear_mask : '0)) | set_mask;

      if (commit)
        target_valid <= next_target_valid;

      if (commit && event_type == EVENT_VALUE)
        value_active <= event_start ? (start_value && !(event_token && event_last))
                                    : (value_active && !(event_token && event_last));
      else if (commit && event_type == EVENT_FAIL)
        value_active <= 1'b0;

      if (commit && push_frame)
        level <= level + 4'd1;
      else if (pop_frame)
        level <= level - 4'd1;

      if (commit && push_frame)
        top <= new_frame;
      else if (pop_frame)
        top <= below;
      else if (commit && update_top)
        top <= new_top;

      if (enter_close) begin
        close_all <= top.array;
        close_rep <= top.context_rep;
        close_def <= top.defn;
      end else if (state == STACK_CLOSE && token_valid && close_all) begin
        close_from <= close_from + 9'd1;
      end

      if (commit && push_frame) begin
        close_from <= {1'b0, new_frame.first};
        close_last <= new_frame.last;
      end else if (pop_frame) begin
        close_from <= {1'b0, below.first};
        close_last <= below.last;
      end

      case (state)
        STACK_RUN: begin
          if (commit && enter_unwind) begin
            state <= STACK_UNWIND;
            fail_deep <= event_flag;
          end else if (enter_close) begin
            state <= STACK_CLOSE;
            return_unwind <= 1'b0;
          end
        end
        STACK_CLOSE: begin
          if (pop_frame)
            state <= return_unwind ? STACK_UNWIND : STACK_RUN;
        end
        default: begin
          if (finish_unwind) begin
            state <= STACK_RUN;
          end else if (enter_close) begin
            state <= STACK_CLOSE;
            return_unwind <= 1'b1;
          end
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
    logic   frame_update;
    logic   frame_clock;
    frame_t stored;

    assign frame_push = commit && push_frame && (level + 4'd1 == 4'(index));
    assign frame_update = commit && update_top && (level == 4'(index));

    cg_gate u_gate (
      .clk         (clk),
      .enable      (frame_push || frame_update),
      .test_enable (scan_en),
      .gclk        (frame_clock)
    );

    always_ff @(posedge frame_clock)
      stored <= frame_push ? new_frame : new_top;

    assign frame[index] = stored;
  end

  assign idle = (state == STACK_RUN) && !event_valid;

endmodule
