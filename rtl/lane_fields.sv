// Keys, values and brackets of a beat as parser events, with key hash and chunker.
module lane_fields #(
  parameter int CHUNK_BYTES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat from the depth stage
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         in_bad,
  input  logic [15:0]  in_live,
  input  logic [15:0]  in_in_string,
  input  logic [15:0]  in_delimiter,
  input  logic [15:0]  in_open_object,
  input  logic [15:0]  in_open_array,
  input  logic [15:0]  in_close_object,
  input  logic [15:0]  in_close_array,
  input  logic [15:0]  in_colon,
  input  logic [15:0]  in_comma,
  input  logic [15:0]  in_white,
  input  logic [15:0]  in_other,
  input  logic [63:0]  in_depth,
  output logic         take,            // beat is finished

  // key queue
  output logic         key0_valid,
  output logic [3:0]   key0_level,
  output logic [23:0]  key0_hash,
  output logic         key1_valid,
  output logic [3:0]   key1_level,
  output logic [23:0]  key1_hash,
  input  logic [1:0]   key_pop,

  // events to the stack
  output logic         event_valid,
  output logic [16+8*CHUNK_BYTES-1:0] event_word,
  input  logic         event_pop,

  output logic         idle
);

  localparam int CHUNK_BITS = 8 * CHUNK_BYTES;
  localparam int EVENT_BITS = 16 + CHUNK_BITS;
  localparam int KEYED_BIT = 11 + CHUNK_BITS;   // the key before it is carried out first
  localparam int RECORD_BIT = 12 + CHUNK_BITS;  // the record opens first
  localparam int CLOSES_BIT = 13 + CHUNK_BITS;  // the bracket after the value closes
  localparam int AGAIN_BIT = 14 + CHUNK_BITS;   // and the bracket after that
  localparam int CHAIN_BIT = 15 + CHUNK_BITS;   // a keyed value starts after the chunk

  localparam logic [2:0] EVENT_OPEN = 3'd0;
  localparam logic [2:0] EVENT_CLOSE = 3'd1;
  localparam logic [2:0] EVENT_KEY = 3'd2;
  localparam logic [2:0] EVENT_VALUE = 3'd3;
  localparam logic [2:0] EVENT_FAIL = 3'd4;

  typedef enum logic [1:0] {
    MODE_NONE,
    MODE_KEY,
    MODE_STRING,
    MODE_SCALAR
  } mode_t;

  // KEY HASH HELPERS
  function automatic logic [23:0] byte_code(logic [7:0] value);
    logic [7:0] reversed;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      reversed[bit_index] = value[7-bit_index];
    return {value, reversed, value[3:0], value[7:4]};
  endfunction

  function automatic logic [23:0] rotate_left(logic [23:0] value, logic [4:0] amount);
    logic [47:0] doubled;
    doubled = {value, value} << amount;
    return doubled[47:24];
  endfunction

  // 7 * count mod 24, for counts of 0 to 16 bytes.
  function automatic logic [4:0] seven_times(logic [4:0] count);
    logic [4:0] result;
    result = 5'd0;
    for (int value = 0; value <= 16; value++)
      if (count == 5'(value))
        result = 5'((7 * value) % 24);
    return result;
  endfunction

  function automatic logic [4:0] add_24(logic [4:0] left, logic [4:0] right);
    logic [5:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 6'd24) ? 5'(sum - 6'd24) : sum[4:0];
  endfunction

  function automatic logic [4:0] subtract_24(logic [4:0] left, logic [4:0] right);
    return (left >= right) ? left - right : left + 5'd24 - right;
  endfunction

  // STATE
  logic [15:0]           ahead;         // bytes of the beat not yet parsed
  mode_t                 mode;
  logic                  after_colon;
  logic                  discard;
  logic                  record_open;
  logic [15:0]           array_level;   // open container at each level is an array
  logic [23:0]           key_sum;
  logic [7:0]            key_length;
  logic [4:0]            key_phase;     // 7 * key_length mod 24
  logic [3:0]            key_level;
  logic [CHUNK_BITS-1:0] chunk;
  logic [3:0]            chunk_count;

  // QUEUE ROOM
  logic [2:0] key_count;
  logic [2:0] event_count;
  logic       key_room;
  logic       event_room;

  assign key_room = (key_count != 3'd4);
  assign event_room = (event_count != 3'd4);

  // MASK HELPERS
  // The search of a beat works on 16-bit masks, so that each step is a
  // log-depth OR rather than a priority chain.
  // Positions above any set bit, and below any set bit.
  function automatic logic [15:0] above(logic [15:0] bits);
    logic [15:0] result;
    for (int position = 0; position < 16; position++)
      result[position] = (bits & ((16'd1 << position) - 16'd1)) != '0;
    return result;
  endfunction

  function automatic logic [15:0] below(logic [15:0] bits);
    logic [15:0] result;
    for (int position = 0; position < 16; position++)
      result[position] = (bits & ~((16'd2 << position) - 16'd1)) != '0;
    return result;
  endfunction

  function automatic logic [15:0] lowest(logic [15:0] bits);
    return bits & ~above(bits);
  endfunction

  function automatic logic [15:0] highest(logic [15:0] bits);
    return bits & ~below(bits);
  endfunction

  // Position of a one-hot byte, or of the byte after it, as 0 to 16.
  function automatic logic [4:0] position_of(logic [15:0] onehot, logic after);
    logic [16:0] shifted;
    logic [4:0]  result;
    shifted = after ? {onehot, 1'b0} : {1'b0, onehot};
    result = 5'd0;
    for (int position = 0; position < 17; position++)
      if (shifted[position])
        result = result | 5'(position);
    return result;
  endfunction

  function automatic logic [4:0] ones(logic [15:0] bits);
    logic [4:0] result;
    result = 5'd0;
    for (int position = 0; position < 16; position++)
      result = result + {4'd0, bits[position]};
    return result;
  endfunction

  function automatic logic [15:0] from_position(logic [4:0] start);
    logic [15:0] result;
    for (int position = 0; position < 16; position++)
      result[position] = 5'(position) >= start;
    return result;
  endfunction

  logic [15:0] depth_zero;

  always_comb begin
    for (int position = 0; position < 16; position++)
      depth_zero[position] = (in_depth[4*position +: 4] == 4'd0);
  end

  // Closing brackets that match the container they close, found for every
  // byte before the search.
  logic [15:0] close_match;

  always_comb begin
    for (int position = 0; position < 16; position++)
      close_match[position] = array_level[in_depth[4*position +: 4]] ? in_close_array[position]
                                                                     : in_close_object[position];
  end

  // NEXT EVENT
  // Any byte at depth 0 but white space is an event, so that stray bytes
  // between records are found.
  logic [15:0] start_bytes;
  logic [15:0] event_onehot;
  logic        event_found;
  logic [15:0] after_event;

  assign start_bytes = in_live & (in_open_object | in_open_array | in_close_object | in_close_array
                                  | (in_delimiter & in_in_string) | in_other | (depth_zero & ~in_white));

  // ITEMS
  // The search steps over the bytes of a scalar after its first, and over
  // the brace that opens a record, which the item after it carries.
  logic [15:0] scalar_tail;
  logic [15:0] record_bytes;
  logic [15:0] item_bytes;
  logic [15:0] second_onehot;
  logic [15:0] third_onehot;
  logic [15:0] fourth_onehot;

  assign scalar_tail = in_other & {in_other[14:0], mode == MODE_SCALAR};
  assign record_bytes = in_live & depth_zero & in_open_object;
  assign item_bytes = start_bytes & ~scalar_tail & ~record_bytes;
  assign event_onehot = lowest(ahead & item_bytes);
  assign event_found = (event_onehot != '0);
  assign after_event = above(event_onehot);

  always_comb begin
    logic [15:0] candidates;
    logic        seen_one;
    logic        seen_two;
    logic        seen_three;
    logic        seen_four;
    candidates = ahead & item_bytes;
    seen_one = 1'b0;
    seen_two = 1'b0;
    seen_three = 1'b0;
    seen_four = 1'b0;
    for (int position = 0; position < 16; position++) begin
      second_onehot[position] = candidates[position] && seen_one && !seen_two;
      third_onehot[position] = candidates[position] && seen_two && !seen_three;
      fourth_onehot[position] = candidates[position] && seen_three && !seen_four;
      seen_four = seen_four || (seen_three && candidates[position]);
      seen_three = seen_three || (seen_two && candidates[position]);
      seen_two = seen_two || (seen_one && candidates[position]);
      seen_one = seen_one || candidates[position];
    end
  end

  logic [15:0] record_onehot;
  logic        record_first;              // a record opens before the first item

  assign record_onehot = lowest(ahead & record_bytes);
  assign record_first = record_onehot != '0 && (!event_found || (record_onehot & below(event_onehot)) != '0);

  // The last separator before the event says whether a string is a value.
  logic [15:0] separators;
  logic        colon_before_event;

  assign separators = ahead & ~after_event & ~event_onehot & in_live & ~depth_zero & (in_colon | in_comma);
  assign colon_before_event = (separators == '0) ? after_colon : ((highest(separators) & in_colon) != '0);

  logic [3:0] event_depth;
  logic       event_quote;
  logic       event_other;
  logic       event_open;
  logic       event_close;
  logic       event_array;              // bracket is [ or ]
  logic       event_depth_zero;
  logic       event_is_key;

  always_comb begin
    event_depth = 4'd0;
    for (int position = 0; position < 16; position++)
      if (event_onehot[position])
        event_depth = event_depth | in_depth[4*position +: 4];
  end

  assign event_quote = (event_onehot & in_delimiter) != '0;
  assign event_other = (event_onehot & in_other) != '0;
  assign event_open = (event_onehot & (in_open_object | in_open_array)) != '0;
  assign event_close = (event_onehot & (in_close_object | in_close_array)) != '0;
  assign event_array = (event_onehot & (in_open_array | in_close_array)) != '0;
  assign event_depth_zero = (event_onehot & depth_zero) != '0;
  assign event_is_key = event_quote && !array_level[event_depth] && !colon_before_event;

  // VALUE AFTER A KEY
  // The item after a key that ends in this beat can open its value in the
  // same cycle. A key holds no item, so that is the second item when the key
  // starts here and the first when it goes on from the last beat. Its search
  // runs beside the first, not after it.
  logic [15:0] follow_onehot;
  logic [3:0]  follow_depth;
  logic        follow_quote;
  logic        follow_other;
  logic        follow_open;
  logic        follow_array;
  logic        follow_depth_zero;
  logic [15:0] follow_after;

  assign follow_onehot = (mode == MODE_KEY) ? event_onehot : second_onehot;
  assign follow_after = above(follow_onehot);

  always_comb begin
    follow_depth = 4'd0;
    for (int position = 0; position < 16; position++)
      if (follow_onehot[position])
        follow_depth = follow_depth | in_depth[4*position +: 4];
  end

  assign follow_quote = (follow_onehot & in_delimiter) != '0;
  assign follow_other = (follow_onehot & in_other) != '0;
  assign follow_open = (follow_onehot & (in_open_object | in_open_array)) != '0;
  assign follow_array = (follow_onehot & in_open_array) != '0;
  assign follow_depth_zero = (follow_onehot & depth_zero) != '0;

  // SEGMENT
  // A key or value starts at the event or goes on from the last beat. Its
  // bytes run from the segment start up to the terminator or the end of the
  // beat.
  logic        starting;
  logic        in_segment;
  mode_t       segment_mode;
  logic [15:0] segment_mask;            // positions from the segment start on
  logic [4:0]  segment_start;

  logic [4:0] cursor_position;

  assign cursor_position = (ahead == '0) ? 5'd16 : position_of(lowest(ahead), 1'b0);

  always_comb begin
    starting = 1'b0;
    segment_mode = mode;
    segment_mask = ahead;
    segment_start = cursor_position;
    if (mode == MODE_NONE && event_found && !event_depth_zero) begin
      if (event_quote) begin
        starting = 1'b1;
        segment_mode = event_is_key ? MODE_KEY : MODE_STRING;
        segment_mask = after_event;
        segment_start = position_of(event_onehot, 1'b1);
      end else if (event_other) begin
        starting = 1'b1;
        segment_mode = MODE_SCALAR;
        segment_mask = after_event | event_onehot;
        segment_start = position_of(event_onehot, 1'b0);
      end
    end
  end

  assign in_segment = (segment_mode != MODE_NONE);

  typedef struct packed {
    logic [15:0] stop_onehot;
    logic        terminated;
    logic [15:0] bytes;
    logic [4:0]  stop_position;         // 16 when the segment runs to the beat end
    logic [4:0]  available;
    logic [4:0]  start;
  } segment_t;

  // Bytes from the segment start up to its terminator or the beat end.
  function automatic segment_t measure(logic scalar, logic [15:0] mask, logic [4:0] start, logic [15:0] live,
                                       logic [15:0] other, logic [15:0] delimiter,
                                       logic [15:0] in_string_bytes);
    segment_t    result;
    logic [15:0] ends;
    ends = scalar ? ~other : (delimiter & ~in_string_bytes);
    result.stop_onehot = lowest(mask & ((ends & live) | ~live));
    result.terminated = (result.stop_onehot & live) != '0;
    result.bytes = mask & ~result.stop_onehot & ~above(result.stop_onehot);
    result.stop_position = (result.stop_onehot == '0) ? 5'd16 : position_of(result.stop_onehot, 1'b0);
    result.available = result.stop_position - start;
    result.start = start;
    return result;
  endfunction

  // A key has a segment of its own, so that a key can follow a value that
  // ends in the beat. It starts at the first item unless it goes on.
  segment_t    first_segment;
  segment_t    key_segment;
  logic        key_starting;
  logic [15:0] stop_onehot;
  logic        terminated;
  logic [15:0] segment_bytes;
  logic [4:0]  available;

  assign first_segment = measure(segment_mode == MODE_SCALAR, segment_mask, segment_start, in_live, in_other,
                                 in_delimiter, in_in_string);
  assign key_starting = (mode != MODE_KEY);
  assign key_segment = measure(1'b0, key_starting ? after_event : ahead,
                               key_starting ? position_of(event_onehot, 1'b1) : cursor_position, in_live, in_other,
                               in_delimiter, in_in_string);
  assign stop_onehot = key_segment.stop_onehot;
  assign terminated = key_segment.terminated;
  assign segment_bytes = key_segment.bytes;
  assign available = key_segment.available;

  // A value that follows a key is fused with it when a colon and no comma
  // lie between them.
  logic [15:0] between;
  logic        follow_valued;
  logic        fuse_value;
  logic        fuse_open;
  mode_t       follow_mode;
  segment_t    follow_segment;

  // Key bytes hold no separator and no item, so this need not wait for the
  // end of the key.
  assign between = ((mode == MODE_KEY) ? ahead : after_event) & below(follow_onehot) & in_live;
  assign follow_valued = (between & in_colon) != '0 && (between & in_comma) == '0 && !follow_depth_zero;
  assign fuse_value = segment_mode == MODE_KEY && follow_valued && (follow_quote || follow_other);
  assign fuse_open = segment_mode == MODE_KEY && follow_valued && follow_open && follow_depth != 4'd15;
  assign follow_mode = follow_other ? MODE_SCALAR : MODE_STRING;
  assign follow_segment = measure(follow_other, follow_other ? (follow_onehot | follow_after) : follow_after,
                                  position_of(follow_onehot, !follow_other), in_live, in_other, in_delimiter,
                                  in_in_string);

  // OPEN AND KEYED VALUE
  // A record whose first key opens an object also takes the first key of
  // that object and the start of its value, which are the third and fourth
  // items. The value must run past the beat, so the step holds no token.
  // That is read from the item count and the last byte rather than from the
  // value's segment, which would come too late for the beat release.
  logic        nest_shape;
  logic        nest_runs_past;
  logic        nest;
  logic [15:0] nest_gap;                // separators between the open and the key
  logic [15:0] nest_between;            // bytes between the key and its value
  logic        nest_other;
  mode_t       nest_mode;
  segment_t    nest_key_segment;
  segment_t    nest_segment;
  logic [4:0]  items_ahead;

  assign items_ahead = ones(ahead & (item_bytes | record_bytes));

  assign nest_gap = above(second_onehot) & below(third_onehot) & in_live & (in_colon | in_comma);
  assign nest_between = above(third_onehot) & below(fourth_onehot) & in_live;
  assign nest_other = (fourth_onehot & in_other) != '0;
  assign nest_mode = nest_other ? MODE_SCALAR : MODE_STRING;
  assign nest_key_segment = measure(1'b0, above(third_onehot), position_of(third_onehot, 1'b1), in_live, in_other,
                                    in_delimiter, in_in_string);
  assign nest_segment = measure(nest_other, nest_other ? (fourth_onehot | above(fourth_onehot)) : above(fourth_onehot),
                                position_of(fourth_onehot, !nest_other), in_live, in_other, in_delimiter,
                                in_in_string);
  assign nest_shape = fuse_open && record_first && starting && !follow_array
                    && (third_onehot & in_delimiter) != '0 && nest_gap == '0
                    && (nest_between & in_colon) != '0 && (nest_between & in_comma) == '0
                    && (fourth_onehot & (in_delimiter | in_other)) != '0 && (fourth_onehot & depth_zero) == '0;

  // With the record brace and four items there is no item after the value,
  // so a last byte inside a string or scalar belongs to it. Both keys must
  // fit in the key queue, or else the beat takes the two steps as before.
  assign nest_runs_past = items_ahead == 5'd5 && in_live[15] && (nest_other ? in_other[15] : in_in_string[15]);
  assign nest = nest_shape && nest_runs_past && key_count <= 3'd2 && !discard && !in_bad;

  // While a key is parsed the chunk takes the value after it. A value that
  // goes on from the beat start is filled by a shifter of its own, and this
  // path then serves the value of a key after it.
  logic     use_fill;
  logic     value_from_follow;
  logic     value_starting;
  mode_t    value_mode;
  segment_t value_segment;

  assign use_fill = (mode == MODE_STRING || mode == MODE_SCALAR) && ahead == 16'hffff;
  assign value_from_follow = (segment_mode == MODE_KEY) || use_fill;
  assign value_starting = starting || value_from_follow;
  assign value_mode = value_from_follow ? follow_mode : segment_mode;
  assign value_segment = value_from_follow ? follow_segment : first_segment;

  // KEY BYTES
  logic [23:0] beat_sum;
  logic [4:0]  key_rotation;
  logic [23:0] next_key_sum;
  logic [7:0]  next_key_length;
  logic [4:0]  next_key_phase;
  logic [23:0] key_hash;
  logic [3:0]  segment_key_level;
  logic [7:0]  base_length;
  logic [4:0]  base_phase;
  logic [23:0] base_sum;

  always_comb begin
    beat_sum = 24'd0;
    for (int position = 0; position < 16; position++) begin
      if (segment_bytes[position])
        beat_sum = beat_sum ^ rotate_left(byte_code(in_data[8*position +: 8]), 5'((7 * position) % 24));
    end
  end

  assign base_length = key_starting ? 8'd0 : key_length;
  assign base_phase = key_starting ? 5'd0 : key_phase;
  assign base_sum = key_starting ? 24'd0 : key_sum;
  assign segment_key_level = key_starting ? event_depth : key_level;
  assign key_rotation = subtract_24(base_phase, seven_times(key_segment.start));
  assign next_key_sum = base_sum ^ rotate_left(beat_sum, key_rotation);
  assign next_key_length = base_length + {3'd0, available};
  assign next_key_phase = add_24(base_phase, seven_times(available));
  assign key_hash = next_key_sum ^ {8'h00, next_key_length, 8'h00};

  // The key inside the opened object starts in this beat.
  logic [23:0] nest_sum;
  logic [23:0] nest_key_hash;
  logic [3:0]  nest_key_level;

  always_comb begin
    nest_sum = 24'd0;
    for (int position = 0; position < 16; position++) begin
      if (nest_key_segment.bytes[position])
        nest_sum = nest_sum ^ rotate_left(byte_code(in_data[8*position +: 8]), 5'((7 * position) % 24));
    end
  end

  assign nest_key_hash = rotate_left(nest_sum, subtract_24(5'd0, seven_times(nest_key_segment.start)))
                       ^ {8'h00, 3'd0, nest_key_segment.available, 8'h00};
  assign nest_key_level = follow_depth + 4'd1;

  // VALUE BYTES
  // A chunk that fills up while its value goes on in the beat is sent at
  // once, with last clear. One that fills up at the end of the beat is held
  // until the next byte of its value shows whether it is the last one.
  logic [3:0]            base_count;
  logic                  chunk_full;
  logic [4:0]            room_bytes;
  logic [4:0]            copy_bytes;
  logic                  value_fits;    // the rest of the segment fits in the chunk
  logic [3:0]            fill_from;
  logic [CHUNK_BITS-1:0] shifted;
  logic [CHUNK_BITS-1:0] filled;
  logic [3:0]            filled_count;

  assign base_count = value_starting ? 4'd0 : chunk_count;
  assign chunk_full = (base_count == 4'(CHUNK_BYTES)) && value_segment.bytes != '0;
  assign fill_from = chunk_full ? 4'd0 : base_count;
  assign room_bytes = 5'(CHUNK_BYTES) - {1'b0, fill_from};

  // The fit is taken from the stop position, so that no subtraction lies on
  // the path to the beat release.
  assign value_fits = value_segment.stop_position <= value_segment.start + room_bytes;
  assign copy_bytes = value_fits ? value_segment.available : room_bytes;

  // A value that fills its chunk and runs past the beat with at most a chunk
  // of bytes left loads that rest while the full chunk is sent, so that a
  // piece which sends nothing takes no cycle of its own.
  logic       value_rest_fits;
  logic       value_rest_loads;
  logic [3:0] value_rest_count;

  assign value_rest_fits = {1'b0, value_segment.stop_position}
                        <= {1'b0, value_segment.start} + {1'b0, room_bytes} + 6'(CHUNK_BYTES);
  assign value_rest_loads = !chunk_full && !value_segment.terminated && value_rest_fits;
  assign value_rest_count = 4'(value_segment.stop_position - value_segment.start - room_bytes);

  // The value of a nested step starts an empty chunk. Its fit and its next
  // cursor are found apart from the path above, and only the shifter of the
  // chunk data takes its start.
  logic       nest_fits;
  logic [4:0] nest_copy;
  logic [4:0] shift_start;
  logic [4:0] shift_copy;

  assign nest_fits = nest_segment.stop_position <= nest_segment.start + 5'(CHUNK_BYTES);
  assign nest_copy = nest_fits ? nest_segment.available : 5'(CHUNK_BYTES);
  assign shift_start = nest_shape ? nest_segment.start : value_segment.start;
  assign shift_copy = nest_shape ? nest_copy : copy_bytes;

  // Here a chunk is part filled only where the cursor stands on the end of
  // its value, after a step that left the last bytes in the chunk. No byte
  // is copied then, so the shift takes the segment start alone. The chunk
  // after it is the rest of a value that runs past the beat. Its bytes past
  // the rest's count are never sent.
  logic [CHUNK_BITS-1:0] value_rest;

  always_comb begin
    logic [127:0] window;
    window = in_data >> (8 * shift_start);
    shifted = window[CHUNK_BITS-1:0];
    value_rest = window[2*CHUNK_BITS-1:CHUNK_BITS];
    for (int index = 0; index < CHUNK_BYTES; index++) begin
      if (4'(index) < fill_from)
        filled[8*index +: 8] = chunk[8*index +: 8];
      else if (5'(index) < shift_copy)
        filled[8*index +: 8] = shifted[8*index +: 8];
      else
        filled[8*index +: 8] = 8'd0;
    end
  end

  assign filled_count = fill_from + copy_bytes[3:0];

  // VALUE FROM THE BEAT START
  logic                  fill_full;
  logic [3:0]            fill_count;
  logic [4:0]            fill_room;
  logic                  fill_fits;
  logic [4:0]            fill_copy;
  logic                  fill_ends;
  logic [CHUNK_BITS-1:0] fill_chunk;
  logic [3:0]            fill_filled_count;
  logic [15:0]           fill_resume;
  logic                  fill_rest_loads;
  logic [3:0]            fill_rest_count;
  logic [CHUNK_BITS-1:0] fill_rest;

  assign fill_full = (chunk_count == 4'(CHUNK_BYTES)) && first_segment.bytes != '0;
  assign fill_count = fill_full ? 4'd0 : chunk_count;
  assign fill_room = 5'(CHUNK_BYTES) - {1'b0, fill_count};
  assign fill_fits = first_segment.stop_position <= fill_room;
  assign fill_copy = fill_fits ? first_segment.available : fill_room;
  assign fill_ends = first_segment.terminated && fill_fits;
  assign fill_filled_count = fill_count + fill_copy[3:0];
  assign fill_resume = (mode == MODE_SCALAR) ? (first_segment.stop_onehot | above(first_segment.stop_onehot))
                                             : above(first_segment.stop_onehot);
  assign fill_rest_loads = !fill_full && !first_segment.terminated
                         && {1'b0, first_segment.stop_position} <= {1'b0, fill_room} + 6'(CHUNK_BYTES);
  assign fill_rest_count = 4'(first_segment.stop_position - fill_room);

  always_comb begin
    logic [191:0] window;
    window = {in_data, 64'd0} >> (8 * (4'd8 - fill_count));
    for (int index = 0; index < CHUNK_BYTES; index++) begin
      if (4'(index) < fill_count)
        fill_chunk[8*index +: 8] = chunk[8*index +: 8];
      else if (5'(index) < {1'b0, fill_count} + fill_copy)
        fill_chunk[8*index +: 8] = window[8*index +: 8];
      else
        fill_chunk[8*index +: 8] = 8'd0;
    end
    fill_rest = window[2*CHUNK_BITS-1:CHUNK_BITS];
  end

  // DECISION
  function automatic logic [EVENT_BITS-1:0] pack(logic [2:0] kind_of_event, logic flag, logic start,
                                                 logic token, logic last, logic [3:0] length,
                                                 logic [CHUNK_BITS-1:0] bytes);
    return {5'b00000, bytes, length, last, token, start, flag, kind_of_event};
  endfunction

  logic                  content_done;  // nothing is left to parse in this beat
  logic                  emit;
  logic [EVENT_BITS-1:0] emit_word;
  logic                  key_push;
  logic                  fail;
  logic                  fail_deep;
  logic                  record_opens;
  logic                  record_closes;
  logic                  bracket_opens;
  logic [3:0]            open_depth;
  logic                  open_array;
  logic [15:0]           next_ahead;
  mode_t                 next_mode;
  logic [3:0]            next_chunk_count;
  logic                  load_chunk;
  logic                  chunk_from_fill;
  logic                  chunk_rest;    // the chunk takes the rest of the beat
  logic [2:0]            consumed;      // items and record braces this step takes
  logic                  value_ends;
  logic [15:0]           value_resume;

  assign value_ends = value_segment.terminated && value_fits;

  // A value that ends in the beat takes a closing bracket right after it
  // into the same step.
  logic [15:0] close_onehot;
  logic [3:0]  close_depth;
  logic        fuse_close;
  logic [15:0] again_onehot;
  logic        fuse_again;

  assign close_onehot = (segment_mode == MODE_KEY) ? ((mode == MODE_KEY) ? second_onehot : third_onehot)
                      : (starting ? second_onehot : event_onehot);
  assign again_onehot = (segment_mode == MODE_KEY) ? ((mode == MODE_KEY) ? third_onehot : fourth_onehot)
                      : (starting ? third_onehot : second_onehot);

  always_comb begin
    close_depth = 4'd0;
    for (int position = 0; position < 16; position++)
      if (close_onehot[position])
        close_depth = close_depth | in_depth[4*position +: 4];
  end

  assign fuse_close = (close_onehot & close_match) != '0
                    && (use_fill ? (fill_ends && !fill_full)
                                 : (!chunk_full && value_ends && ((segment_mode == MODE_KEY) ? fuse_value : in_segment)));

  // A key and the start of its value after a value that ends here. The new
  // value must go on past the beat, because the beat has room for one token.
  logic chain;

  assign chain = use_fill && fill_ends && !fill_full && event_quote && !event_depth_zero && event_is_key
               && follow_valued && (follow_quote || follow_other) && !value_ends;

  // A record brace is no item, so the second close must lie inside the record.
  assign fuse_again = fuse_close && close_depth != 4'd1 && (again_onehot & close_match) != '0;
  assign value_resume = (value_mode == MODE_SCALAR) ? (value_segment.stop_onehot | above(value_segment.stop_onehot))
                                                    : above(value_segment.stop_onehot);

  always_comb begin
    content_done = 1'b0;
    emit = 1'b0;
    emit_word = '0;
    key_push = 1'b0;
    fail = 1'b0;
    fail_deep = 1'b0;
    record_opens = 1'b0;
    record_closes = 1'b0;
    bracket_opens = 1'b0;
    open_depth = event_depth;
    open_array = event_array;
    next_ahead = ahead;
    next_mode = mode;
    next_chunk_count = chunk_count;
    load_chunk = 1'b0;
    chunk_from_fill = 1'b0;
    chunk_rest = 1'b0;
    consumed = 3'd1;
    if (discard) begin
      content_done = 1'b1;
    end else if (in_bad) begin
      fail = 1'b1;
    end else if (record_first && !fuse_open && !fuse_value) begin
      next_ahead = above(record_onehot);
      consumed = 3'd1;
      record_opens = 1'b1;
      emit = 1'b1;
      emit_word = pack(EVENT_OPEN, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0, '0);
    end else if (fuse_open) begin
      next_ahead = follow_after;
      consumed = {2'b00, starting} + 3'd1 + {2'b00, record_first};
      next_mode = MODE_NONE;
      key_push = 1'b1;
      record_opens = record_first;
      bracket_opens = 1'b1;
      open_depth = follow_depth;
      open_array = follow_array;
      emit = 1'b1;
      emit_word = pack(EVENT_OPEN, follow_array, 1'b0, 1'b0, 1'b0, 4'd0, '0);
      emit_word[KEYED_BIT] = 1'b1;
      emit_word[RECORD_BIT] = record_first;
    end else if (segment_mode == MODE_KEY && !fuse_value) begin
      next_ahead = terminated ? above(stop_onehot) : 16'd0;
      next_mode = terminated ? MODE_NONE : MODE_KEY;
      consumed = {2'b00, starting};
      key_push = terminated;
      emit = terminated;
      emit_word = pack(EVENT_KEY, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0, '0);
      content_done = !starting && segment_bytes == '0 && !terminated;
    end else if (use_fill) begin
      load_chunk = 1'b1;
      chunk_from_fill = 1'b1;
      consumed = 3'd0;
      if (fill_full) begin
        emit = 1'b1;
        emit_word = pack(EVENT_VALUE, 1'b0, 1'b0, 1'b1, 1'b0, 4'(CHUNK_BYTES), chunk);
        next_ahead = from_position(fill_copy);
        next_chunk_count = fill_copy[3:0];
      end else if (fill_ends) begin
        emit = 1'b1;
        emit_word = pack(EVENT_VALUE, 1'b0, 1'b0, 1'b1, 1'b1, fill_filled_count, fill_chunk);
        next_mode = MODE_NONE;
        next_chunk_count = 4'd0;
        if (chain) begin
          key_push = 1'b1;
          chunk_from_fill = 1'b0;
          emit_word[KEYED_BIT] = 1'b1;
          emit_word[CHAIN_BIT] = 1'b1;
          consumed = 3'd2;
          next_mode = follow_mode;
          next_chunk_count = filled_count;
          next_ahead = value_fits ? 16'd0 : from_position(value_segment.start + copy_bytes);
        end else begin
          emit_word[CLOSES_BIT] = fuse_close;
          emit_word[AGAIN_BIT] = fuse_again;
          consumed = {2'b00, fuse_close} + {2'b00, fuse_again};
          record_closes = fuse_close && (close_depth == 4'd1 || (fuse_again && close_depth == 4'd2));
          next_ahead = fuse_again ? above(again_onehot) : (fuse_close ? above(close_onehot) : fill_resume);
        end
      end else if (!fill_fits) begin
        emit = 1'b1;
        emit_word = pack(EVENT_VALUE, 1'b0, 1'b0, 1'b1, 1'b0, 4'(CHUNK_BYTES), fill_chunk);
        chunk_rest = fill_rest_loads;
        next_ahead = fill_rest_loads ? 16'd0 : from_position(fill_copy);
        next_chunk_count = fill_rest_loads ? fill_rest_count : 4'd0;
      end else begin
        next_ahead = 16'd0;
        next_chunk_count = fill_filled_count;
        content_done = first_segment.bytes == '0;
      end
    end else if (in_segment) begin
      key_push = fuse_value;
      record_opens = record_first;
      load_chunk = 1'b1;
      consumed = {2'b00, fuse_value && starting} + {2'b00, value_starting} + {2'b00, record_first};
      next_mode = value_mode;
      emit = value_starting;
      emit_word = pack(EVENT_VALUE, 1'b0, value_starting, 1'b0, 1'b0, 4'd0, '0);
      if (chunk_full) begin
        emit = 1'b1;
        emit_word = pack(EVENT_VALUE, 1'b0, value_starting, 1'b1, 1'b0, 4'(CHUNK_BYTES), chunk);
        next_ahead = from_position(value_segment.start + copy_bytes);
        next_chunk_count = copy_bytes[3:0];
      end else if (value_ends) begin
        emit = 1'b1;
        emit_word = pack(EVENT_VALUE, 1'b0, value_starting, 1'b1, 1'b1, filled_count, filled);
        emit_word[CLOSES_BIT] = fuse_close;
        emit_word[AGAIN_BIT] = fuse_again;
        consumed = consumed + {2'b00, fuse_close} + {2'b00, fuse_again};
        record_closes = fuse_close && (close_depth == 4'd1 || (fuse_again && close_depth == 4'd2));
        next_mode = MODE_NONE;
        next_ahead = fuse_again ? above(again_onehot) : (fuse_close ? above(close_onehot) : value_resume);
        next_chunk_count = 4'd0;
      end else if (!value_fits) begin
        emit = 1'b1;
        emit_word = pack(EVENT_VALUE, 1'b0, value_starting, 1'b1, 1'b0, 4'(CHUNK_BYTES), filled);
        chunk_rest = value_rest_loads;
        next_ahead = value_rest_loads ? 16'd0 : from_position(value_segment.start + copy_bytes);
        next_chunk_count = value_rest_loads ? value_rest_count : 4'd0;
      end else begin
        next_ahead = 16'd0;
        next_chunk_count = filled_count;
        content_done = !value_starting && value_segment.bytes == '0;
      end
      emit_word[KEYED_BIT] = fuse_value;
      emit_word[RECORD_BIT] = record_first;
    end else if (!event_found) begin
      content_done = 1'b1;
    end else begin
      next_ahead = after_event;
      if (event_depth_zero) begin
        fail = 1'b1;
      end else if (event_open) begin
        fail = (event_depth == 4'd15);
        fail_deep = (event_depth == 4'd15);
        bracket_opens = !fail;
        emit = !fail;
        emit_word = pack(EVENT_OPEN, event_array, 1'b0, 1'b0, 1'b0, 4'd0, '0);
      end else if (event_close) begin
        fail = (event_onehot & close_match) == '0;
        record_closes = !fail && event_depth == 4'd1;
        emit = !fail;
        emit_word = pack(EVENT_CLOSE, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0, '0);
      end
    end

    if (fail) begin
      emit = 1'b1;
      emit_word = pack(EVENT_FAIL, fail_deep, 1'b0, 1'b0, 1'b0, 4'd0, '0);
      key_push = 1'b0;
      load_chunk = 1'b0;
      chunk_rest = 1'b0;
      next_mode = MODE_NONE;
      content_done = 1'b1;
    end
  end

  // NESTED STEP
  // The decision above makes an open step of a nested beat, with the same
  // pushes, brace and open. The nested step only replaces what differs, and
  // does so last, because its test is the latest.
  logic                  key_two;       // the nested key is pushed too
  logic [15:0]           step_ahead;
  mode_t                 step_mode;
  logic [3:0]            step_chunk_count;
  logic                  step_load_chunk;
  logic [EVENT_BITS-1:0] step_word;

  always_comb begin
    step_word = pack(EVENT_VALUE, 1'b1, 1'b1, 1'b0, 1'b0, 4'd0, '0);
    step_word[KEYED_BIT] = 1'b1;
    step_word[RECORD_BIT] = 1'b1;
    if (!nest)
      step_word = emit_word;
  end

  assign key_two = nest;
  assign step_ahead = nest ? (nest_fits ? 16'd0 : from_position(nest_segment.start + 5'(CHUNK_BYTES))) : next_ahead;
  assign step_mode = nest ? nest_mode : next_mode;
  assign step_chunk_count = nest ? nest_copy[3:0] : next_chunk_count;
  assign step_load_chunk = nest || load_chunk;

  // END OF BEAT
  // A step that leaves no item and no record brace behind it lets the beat
  // go at once. The items are counted beside the search rather than after
  // it. On tlast the record must be closed and no key or value open, or
  // else the end check takes a cycle of its own.
  logic       value_pending;            // bytes or the end of the value remain
  logic       nothing_after;
  logic       end_fail;
  logic       progress;
  logic       finish;
  logic       open_after;               // a record, key or value is open after this step

  always_comb begin
    if (use_fill)
      value_pending = chain ? !value_fits
                    : (!(fill_ends && !fill_full)
                       && ((!fill_fits && !fill_rest_loads) || first_segment.terminated));
    else
      value_pending = in_segment && !(segment_mode == MODE_KEY && !fuse_value) && !(record_first && !fuse_value)
                    && !(value_ends && !chunk_full)
                    && ((!value_fits && !value_rest_loads) || value_segment.terminated);
  end
  assign nothing_after = nest ? nest_fits : (items_ahead <= {2'b00, consumed} && !value_pending);

  // Separators after the last item of a beat that is let go decide
  // after_colon for the next. A beat is let go only when every item is
  // taken, so they can be found without the cursor.
  logic [15:0] beat_items;
  logic [15:0] tail_separators;

  assign beat_items = item_bytes | record_bytes;
  assign tail_separators = ((beat_items == '0) ? 16'hffff : above(highest(beat_items)))
                         & in_live & ~depth_zero & (in_colon | in_comma);
  assign end_fail = in_last && content_done && !emit && !discard && (record_open || mode != MODE_NONE);
  assign progress = in_valid && (!(emit || end_fail) || event_room) && (!key_push || key_room);
  assign open_after = ((record_open || record_opens) && !record_closes) || next_mode != MODE_NONE;
  assign finish = progress && (content_done || (nothing_after && !fail && (!in_last || !open_after)));
  assign take = finish;

  // STATE UPDATE
  logic                  reset_document;
  logic                  event_push;
  logic [EVENT_BITS-1:0] event_push_word;

  assign reset_document = finish && in_last;
  assign event_push = progress && (emit || end_fail);
  assign event_push_word = end_fail ? pack(EVENT_FAIL, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0, '0) : step_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= 16'hffff;
      mode <= MODE_NONE;
      after_colon <= 1'b0;
      discard <= 1'b0;
      record_open <= 1'b0;
      chunk_count <= 4'd0;
      array_level <= 16'd0;
    end else if (progress) begin
      ahead <= finish ? 16'hffff : step_ahead;
      if (reset_document) begin
        mode <= MODE_NONE;
        after_colon <= 1'b0;
        discard <= 1'b0;
        record_open <= 1'b0;
        chunk_count <= 4'd0;
      end else begin
        mode <= step_mode;
        if (fail)
          discard <= 1'b1;
        if (record_opens)
          record_open <= 1'b1;
        if (record_closes)
          record_open <= 1'b0;
        chunk_count <= step_chunk_count;
        if (finish)
          after_colon <= (tail_separators != '0) ? ((highest(tail_separators) & in_colon) != '0)
                       : ((beat_items != '0 || emit || starting) ? 1'b0 : after_colon);
        else if (emit || starting)
          after_colon <= 1'b0;
      end
      if (record_opens)
        array_level[1] <= 1'b0;
      if (bracket_opens)
        array_level[open_depth + 4'd1] <= open_array;
    end
  end

  always_ff @(posedge clk) begin
    if (progress && segment_mode == MODE_KEY) begin
      key_sum <= next_key_sum;
      key_length <= next_key_length;
      key_phase <= next_key_phase;
      key_level <= segment_key_level;
    end
  end

  // The chunk register is clocked only while a value takes bytes.
  logic chunk_clock;

  cg_gate u_chunk_gate (
    .clk         (clk),
    .enable      (progress && step_load_chunk),
    .test_enable (scan_en),
    .gclk        (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    if (chunk_rest)
      chunk <= chunk_from_fill ? fill_rest : value_rest;
    else
      chunk <= chunk_from_fill ? fill_chunk : filled;
  end

  // KEY QUEUE
  logic [27:0] key_head;
  logic [27:0] key_second;

  lane_queue #(.WIDTH(28)) u_key_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      ({progress && key_two, progress && key_push && !key_two}),
    .push_data ({segment_key_level, key_hash}),
    .push_next ({nest_key_level, nest_key_hash}),
    .pop       (key_pop),
    .head      (key_head),
    .second    (key_second),
    .count     (key_count)
  );

  assign key0_valid = (key_count != 3'd0);
  assign key0_level = key_head[27:24];
  assign key0_hash = key_head[23:0];
  assign key1_valid = (key_count >= 3'd2);
  assign key1_level = key_second[27:24];
  assign key1_hash = key_second[23:0];

  // EVENT QUEUE
  lane_queue #(.WIDTH(EVENT_BITS)) u_event_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      ({1'b0, event_push}),
    .push_data (event_push_word),
    .push_next ('0),
    .pop       ({1'b0, event_pop & event_valid}),
    .head      (event_word),
    .second    (),
    .count     (event_count)
  );

  assign event_valid = (event_count != 3'd0);
  assign idle = !in_valid && event_count == 3'd0 && key_count == 3'd0;

endmodule
