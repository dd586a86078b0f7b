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
  output logic [11+8*CHUNK_BYTES-1:0] event_word,
  input  logic         event_pop,

  output logic         idle
);

  localparam int CHUNK_BITS = 8 * CHUNK_BYTES;
  localparam int EVENT_BITS = 11 + CHUNK_BITS;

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
  logic [4:0]            cursor;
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

  function automatic logic [3:0] encode(logic [15:0] onehot);
    logic [3:0] result;
    result = 4'd0;
    for (int position = 0; position < 16; position++)
      if (onehot[position])
        result = result | 4'(position);
    return result;
  endfunction

  function automatic logic [4:0] ones(logic [15:0] bits);
    logic [4:0] result;
    result = 5'd0;
    for (int position = 0; position < 16; position++)
      result = result + {4'd0, bits[position]};
    return result;
  endfunction

  // BYTES AHEAD OF THE CURSOR
  logic [15:0] ahead;
  logic [15:0] depth_zero;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      ahead[position] = 5'(position) >= cursor;
      depth_zero[position] = (in_depth[4*position +: 4] == 4'd0);
    end
  end

  // NEXT EVENT
  // Any byte at depth 0 but white space is an event, so that stray bytes
  // between records are found.
  logic [15:0] start_bytes;
  logic [15:0] event_onehot;
  logic        event_found;
  logic [3:0]  event_position;
  logic [15:0] after_event;

  assign start_bytes = in_live & (in_open_object | in_open_array | in_close_object | in_close_array
                                  | (in_delimiter & in_in_string) | in_other | (depth_zero & ~in_white));
  assign event_onehot = lowest(ahead & start_bytes);
  assign event_found = (event_onehot != '0);
  assign event_position = encode(event_onehot);
  assign after_event = above(event_onehot);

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
  logic       event_open_object;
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
  assign event_open_object = (event_onehot & in_open_object) != '0;
  assign event_depth_zero = (event_onehot & depth_zero) != '0;
  assign event_is_key = event_quote && !array_level[event_depth] && !colon_before_event;

  // SEGMENT
  // A key or value starts at the event or goes on from the last beat. Its
  // bytes run from the segment start up to the terminator or the end of the
  // beat.
  logic        starting;
  logic        in_segment;
  mode_t       segment_mode;
  logic [15:0] segment_mask;            // positions from the segment start on
  logic [4:0]  segment_start;

  always_comb begin
    starting = 1'b0;
    segment_mode = mode;
    segment_mask = ahead;
    if (mode == MODE_NONE && event_found && !event_depth_zero) begin
      if (event_quote) begin
        starting = 1'b1;
        segment_mode = event_is_key ? MODE_KEY : MODE_STRING;
        segment_mask = after_event;
      end else if (event_other) begin
        starting = 1'b1;
        segment_mode = MODE_SCALAR;
        segment_mask = after_event | event_onehot;
      end
    end
  end

  assign in_segment = (segment_mode != MODE_NONE);
  assign segment_start = 5'd16 - ones(segment_mask);

  logic [15:0] ends;
  logic [15:0] stop_onehot;
  logic        stopped;                 // a terminator or the beat end lies in the beat
  logic        terminated;
  logic [15:0] segment_bytes;
  logic [4:0]  stop_position;
  logic [4:0]  available;

  assign ends = (segment_mode == MODE_SCALAR) ? ~in_other : (in_delimiter & ~in_in_string);
  assign stop_onehot = lowest(segment_mask & ((ends & in_live) | ~in_live));
  assign stopped = (stop_onehot != '0);
  assign terminated = (stop_onehot & in_live) != '0;
  assign segment_bytes = stopped ? (segment_mask & ~stop_onehot & ~above(stop_onehot)) : segment_mask;
  assign stop_position = stopped ? {1'b0, encode(stop_onehot)} : 5'd16;
  assign available = ones(segment_bytes);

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

  assign base_length = starting ? 8'd0 : key_length;
  assign base_phase = starting ? 5'd0 : key_phase;
  assign base_sum = starting ? 24'd0 : key_sum;
  assign segment_key_level = starting ? event_depth : key_level;
  assign key_rotation = subtract_24(base_phase, seven_times(segment_start));
  assign next_key_sum = base_sum ^ rotate_left(beat_sum, key_rotation);
  assign next_key_length = base_length + {3'd0, available};
  assign next_key_phase = add_24(base_phase, seven_times(available));
  assign key_hash = next_key_sum ^ {8'h00, next_key_length, 8'h00};

  // VALUE BYTES
  // A full chunk is held until the next byte of its value shows whether it
  // is the last one.
  logic [3:0]            base_count;
  logic                  chunk_full;
  logic [4:0]            room_bytes;
  logic [4:0]            copy_bytes;
  logic [3:0]            fill_from;
  logic [4:0]            shift;
  logic [CHUNK_BITS-1:0] shifted;
  logic [CHUNK_BITS-1:0] filled;
  logic [3:0]            filled_count;

  assign base_count = starting ? 4'd0 : chunk_count;
  assign chunk_full = (base_count == 4'(CHUNK_BYTES)) && available != 5'd0;
  assign fill_from = chunk_full ? 4'd0 : base_count;
  assign room_bytes = 5'(CHUNK_BYTES) - {1'b0, fill_from};
  assign copy_bytes = (available < room_bytes) ? available : room_bytes;
  assign shift = 5'd8 + segment_start - {1'b0, fill_from};

  always_comb begin
    logic [191:0] window;
    window = {in_data, 64'd0} >> (8 * shift);
    shifted = window[CHUNK_BITS-1:0];
    for (int index = 0; index < CHUNK_BYTES; index++) begin
      if (4'(index) < fill_from)
        filled[8*index +: 8] = chunk[8*index +: 8];
      else if (5'(index) < {1'b0, fill_from} + copy_bytes)
        filled[8*index +: 8] = shifted[8*index +: 8];
      else
        filled[8*index +: 8] = 8'd0;
    end
  end

  assign filled_count = fill_from + copy_bytes[3:0];

  // DECISION
  function automatic logic [EVENT_BITS-1:0] pack(logic [2:0] kind_of_event, logic flag, logic start,
                                                 logic token, logic last, logic [3:0] length,
                                                 logic [CHUNK_BITS-1:0] bytes);
    return {bytes, length, last, token, start, flag, kind_of_event};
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
  logic [4:0]            next_cursor;
  mode_t                 next_mode;
  logic [3:0]            next_chunk_count;
  logic                  load_chunk;
  logic                  value_ends;
  logic [4:0]            value_resume;

  assign value_ends = terminated && copy_bytes == available;
  assign value_resume = (segment_mode == MODE_SCALAR) ? stop_position : stop_position + 5'd1;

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
    next_cursor = cursor;
    next_mode = mode;
    next_chunk_count = chunk_count;
    load_chunk = 1'b0;
    if (discard) begin
      content_done = 1'b1;
    end else if (in_bad) begin
      fail = 1'b1;
    end else if (segment_mode == MODE_KEY) begin
      next_cursor = terminated ? stop_position + 5'd1 : 5'd16;
      next_mode = terminated ? MODE_NONE : MODE_KEY;
      key_push = terminated;
      emit = terminated;
      emit_word = pack(EVENT_KEY, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0, '0);
      content_done = !starting && available == 5'd0 && !terminated;
    end else if (in_segment) begin
      load_chunk = 1'b1;
      next_mode = segment_mode;
      emit = starting;
      emit_word = pack(EVENT_VALUE, 1'b0, starting, 1'b0, 1'b0, 4'd0, '0);
      if (chunk_full) begin
        emit = 1'b1;
        emit_word = pack(EVENT_VALUE, 1'b0, starting, 1'b1, 1'b0, 4'(CHUNK_BYTES), chunk);
        next_cursor = segment_start + copy_bytes;
        next_chunk_count = copy_bytes[3:0];
      end else if (value_ends) begin
        emit = 1'b1;
        emit_word = pack(EVENT_VALUE, 1'b0, starting, 1'b1, 1'b1, filled_count, filled);
        next_mode = MODE_NONE;
        next_cursor = value_resume;
        next_chunk_count = 4'd0;
      end else begin
        next_cursor = (copy_bytes == available) ? 5'd16 : segment_start + copy_bytes;
        next_chunk_count = filled_count;
        content_done = !starting && available == 5'd0;
      end
    end else if (!event_found) begin
      content_done = 1'b1;
    end else begin
      next_cursor = {1'b0, event_position} + 5'd1;
      if (event_depth_zero) begin
        fail = !event_open_object;
        record_opens = event_open_object;
        emit = record_opens;
        emit_word = pack(EVENT_OPEN, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0, '0);
      end else if (event_open) begin
        fail = (event_depth == 4'd15);
        fail_deep = (event_depth == 4'd15);
        bracket_opens = !fail;
        emit = !fail;
        emit_word = pack(EVENT_OPEN, event_array, 1'b0, 1'b0, 1'b0, 4'd0, '0);
      end else if (event_close) begin
        fail = (array_level[event_depth] != event_array);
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
      next_mode = MODE_NONE;
      content_done = 1'b1;
    end
  end

  // END OF BEAT
  // An event whose beat has nothing after it lets the beat go at once,
  // except on tlast, whose end check takes a cycle of its own.
  logic [15:0] rest;                    // bytes left after this cycle's step
  logic        nothing_after;
  logic        end_fail;
  logic        progress;
  logic        finish;

  logic        value_pending;           // bytes or the end of the value remain

  always_comb begin
    value_pending = 1'b0;
    if (segment_mode == MODE_KEY) begin
      rest = terminated ? above(stop_onehot) : 16'd0;
    end else if (in_segment && value_ends && !chunk_full) begin
      rest = (segment_mode == MODE_SCALAR) ? (stop_onehot | above(stop_onehot)) : above(stop_onehot);
    end else if (in_segment) begin
      rest = 16'd0;
      value_pending = (copy_bytes != available) || terminated;
    end else begin
      rest = after_event;
    end
  end

  assign nothing_after = (start_bytes & rest) == '0 && !value_pending;

  // Separators left in a beat that is let go decide after_colon for the next.
  logic [15:0] tail_separators;

  assign tail_separators = (content_done ? ahead : rest) & in_live & ~depth_zero & (in_colon | in_comma);
  assign end_fail = in_last && content_done && !emit && !discard && (record_open || mode != MODE_NONE);
  assign progress = in_valid && (!(emit || end_fail) || event_room) && (!key_push || key_room);
  assign finish = progress && (content_done || (nothing_after && !in_last && !fail));
  assign take = finish;

  // STATE UPDATE
  logic                  reset_document;
  logic                  event_push;
  logic [EVENT_BITS-1:0] event_push_word;

  assign reset_document = finish && in_last;
  assign event_push = progress && (emit || end_fail);
  assign event_push_word = end_fail ? pack(EVENT_FAIL, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0, '0) : emit_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= 5'd0;
      mode <= MODE_NONE;
      after_colon <= 1'b0;
      discard <= 1'b0;
      record_open <= 1'b0;
      chunk_count <= 4'd0;
      array_level <= 16'd0;
    end else if (progress) begin
      cursor <= finish ? 5'd0 : next_cursor;
      if (reset_document) begin
        mode <= MODE_NONE;
        after_colon <= 1'b0;
        discard <= 1'b0;
        record_open <= 1'b0;
        chunk_count <= 4'd0;
      end else begin
        mode <= next_mode;
        if (fail)
          discard <= 1'b1;
        if (record_opens)
          record_open <= 1'b1;
        if (record_closes)
          record_open <= 1'b0;
        chunk_count <= next_chunk_count;
        if (finish)
          after_colon <= (tail_separators != '0) ? ((highest(tail_separators) & in_colon) != '0)
                       : ((emit || starting) ? 1'b0 : after_colon);
        else if (emit || starting)
          after_colon <= 1'b0;
      end
      if (record_opens)
        array_level[1] <= 1'b0;
      if (bracket_opens)
        array_level[event_depth + 4'd1] <= event_array;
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
    .enable      (progress && load_chunk),
    .test_enable (scan_en),
    .gclk        (chunk_clock)
  );

  always_ff @(posedge chunk_clock)
    chunk <= filled;

  // KEY QUEUE
  logic [27:0] key_head;
  logic [27:0] key_second;

  lane_queue #(.WIDTH(28)) u_key_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (progress && key_push),
    .push_data ({segment_key_level, key_hash}),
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
    .push      (event_push),
    .push_data (event_push_word),
    .pop       ({1'b0, event_pop & event_valid}),
    .head      (event_word),
    .second    (),
    .count     (event_count)
  );

  assign event_valid = (event_count != 3'd0);
  assign idle = !in_valid && event_count == 3'd0 && key_count == 3'd0;

endmodule
