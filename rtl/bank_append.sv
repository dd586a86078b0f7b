// Append stage: tail lookup with forwarding, slot and level writes, page close and flush.
module bank_append #(
  parameter int CHUNK_BYTES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     tok_valid,
  input  logic [2:0]               tok_lane,
  input  logic [4:0]               tok_column,
  input  logic [3:0]               tok_rep,
  input  logic [3:0]               tok_def,
  input  logic [3:0]               tok_len,
  input  logic                     tok_last,
  input  logic [8*CHUNK_BYTES-1:0] tok_chunk,
  output logic                     tok_ready,
  input  logic                     flush_req,
  output logic                     flush_ack,
  output logic                     ready,
  output logic                     idle,
  output logic                     tail_wen,
  output logic [4:0]               tail_waddr,
  output logic [45:0]              tail_wdata,
  output logic                     tail_ren,
  output logic [4:0]               tail_raddr,
  input  logic [45:0]              tail_rdata,
  output logic                     even_ce,
  output logic                     even_we,
  output logic [7:0]               even_addr,
  output logic [63:0]              even_wdata,
  output logic                     odd_ce,
  output logic                     odd_we,
  output logic [7:0]               odd_addr,
  output logic [63:0]              odd_wdata,
  output logic                     lvl_wen,
  output logic [6:0]               lvl_waddr,
  output logic [63:0]              lvl_wdata,
  output logic [63:0]              lvl_wmask,
  input  logic                     drain_even_req,
  input  logic                     drain_odd_req,
  input  logic [7:0]               drain_value_addr,
  output logic                     page_close_valid,
  output logic [4:0]               page_close_column,
  output logic                     page_close_page,
  output logic [3:0]               page_close_count,
  output logic [15:0]              page_close_seq,
  output logic                     page_close_flush,
  input  logic [63:0]              page_full
);

  localparam int CHUNK_BITS = 8 * CHUNK_BYTES;
  localparam int PAYLOAD_BITS = 16 + CHUNK_BITS;

  // Tail entry: [0] filling page, [3:1] slots written in it, [19:4] its page sequence.
  localparam int TAIL_BITS = 20;

  function automatic logic [TAIL_BITS-1:0] pack_tail(logic page, logic [2:0] slots, logic [15:0] page_sequence);
    return {page_sequence, slots, page};
  endfunction

  // TAIL CLEAR
  logic       clearing;
  logic [4:0] clear_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_column <= 5'd0;
    end else if (clearing) begin
      clear_column <= clear_column + 5'd1;
      if (clear_column == 5'd31)
        clearing <= 1'b0;
    end
  end

  assign ready = ~clearing;

  // PIPELINE STATE
  logic                    s1_valid;              // token whose tail was read
  logic [4:0]              s1_column;
  logic [PAYLOAD_BITS-1:0] s1_payload;            // lane, last, len, rep, def, chunk
  logic                    s1_held;               // tail below replaces the read data
  logic [TAIL_BITS-1:0]    s1_held_tail;

  logic                    scan_valid;            // flush scan entry whose tail was read
  logic [4:0]              scan_column;
  logic                    scan_last;

  logic                    s2_valid;              // tail update waiting for its write
  logic                    s2_token;              // also writes a value and a level entry
  logic [4:0]              s2_column;
  logic [TAIL_BITS-1:0]    s2_tail;
  logic                    s2_odd;
  logic [7:0]              s2_value_address;
  logic [CHUNK_BITS-1:0]   s2_chunk;
  logic [6:0]              s2_level_address;
  logic [1:0]              s2_level_slot;
  logic [15:0]             s2_level_entry;
  logic                    s2_close;
  logic                    s2_close_page;
  logic [3:0]              s2_close_count;
  logic [15:0]             s2_close_sequence;
  logic                    s2_close_flush;

  logic                    s3_valid;              // tail written at the last edge
  logic [4:0]              s3_column;
  logic [TAIL_BITS-1:0]    s3_tail;

  // FLUSH CONTROL
  logic       flush_pending;
  logic       scanning;
  logic [4:0] scan_counter;
  logic       scan_start;
  logic       scan_read;
  logic       ack_delay;

  // TAIL FORWARDING
  // The tail macro returns the entry as it was before the write on the same
  // edge, so the write of the last edge (s3) and the pending one (s2) are
  // forwarded over the read data.
  logic [TAIL_BITS-1:0] read_tail;
  logic [TAIL_BITS-1:0] tail;
  logic                 forward_s2;
  logic                 forward_s3;

  assign read_tail = tail_rdata[TAIL_BITS-1:0];
  assign forward_s2 = s2_valid && s2_column == s1_column;
  assign forward_s3 = s3_valid && s3_column == s1_column;

  always_comb begin
    if (s1_held)
      tail = s1_held_tail;
    else if (forward_s2)
      tail = s2_tail;
    else if (forward_s3)
      tail = s3_tail;
    else
      tail = read_tail;
  end

  logic        tail_page;
  logic [2:0]  tail_slots;
  logic [15:0] tail_sequence;

  assign {tail_sequence, tail_slots, tail_page} = tail;

  // Each candidate is incremented before the select, which settles late.
  logic [15:0] read_next_sequence;
  logic [15:0] next_sequence;

  assign read_next_sequence = read_tail[19:4] + 16'd1;

  always_comb begin
    if (s1_held)
      next_sequence = s1_held_tail[19:4] + 16'd1;
    else if (forward_s2)
      next_sequence = s2_tail[19:4] + 16'd1;
    else if (forward_s3)
      next_sequence = s3_tail[19:4] + 16'd1;
    else
      next_sequence = read_next_sequence;
  end

  // FULL COLUMN
  // Both pages are closed exactly when the filling page is still marked full.
  logic [1:0] column_full;
  logic       blocked;

  assign column_full = page_full[{s1_column, 1'b0} +: 2];
  assign blocked = s1_valid & column_full[tail_page];

  // STALLS
  // A drain read wins the value macro, so the write in s2 waits one cycle.
  logic s2_hold;
  logic s2_advance;
  logic s1_advance;
  logic accept;

  assign s2_hold = s2_valid & s2_token & (s2_odd ? drain_odd_req : drain_even_req);
  assign s2_advance = s2_valid & ~s2_hold;
  assign s1_advance = s1_valid & ~blocked & ~s2_hold & ~scanning & ~scan_valid;
  assign tok_ready = ~clearing & ~flush_pending & ~scanning & (~s1_valid | s1_advance);
  assign accept = tok_valid & tok_ready;

  // STAGE 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_held <= 1'b0;
    end else if (accept) begin
      s1_valid <= 1'b1;
      s1_held <= 1'b0;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
      s1_held <= 1'b0;
    end else if (s1_valid) begin
      s1_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && !s1_advance)
      s1_held_tail <= tail;
  end

  logic stage1_clock;

  cg_gate u_stage1_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    s1_column <= tok_column;
    s1_payload <= {tok_lane, tok_last, tok_len, tok_rep, tok_def, tok_chunk};
  end

  // SLOT OF THE TOKEN
  logic [2:0]            s1_lane;
  logic                  s1_last;
  logic [3:0]            s1_len;
  logic [3:0]            s1_rep;
  logic [3:0]            s1_def;
  logic [CHUNK_BITS-1:0] s1_chunk;
  logic                  token_close;
  logic [TAIL_BITS-1:0]  token_tail;

  assign {s1_lane, s1_last, s1_len, s1_rep, s1_def, s1_chunk} = s1_payload;
  assign token_close = (tail_slots == 3'd7);
  assign token_tail = token_close ? pack_tail(~tail_page, 3'd0, next_sequence)
                                  : pack_tail(tail_page, tail_slots + 3'd1, tail_sequence);

  // SCAN ENTRY
  logic                 scan_close;
  logic [TAIL_BITS-1:0] scan_tail;

  assign scan_close = scan_valid & (read_tail[3:1] != 3'd0);
  assign scan_tail = pack_tail(~read_tail[0], 3'd0, read_next_sequence);

  // STAGE 2
  logic load_s2_token;
  logic load_s2_scan;

  assign load_s2_token = s1_advance;
  assign load_s2_scan = scan_close;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (!s2_hold)
      s2_valid <= load_s2_token | load_s2_scan;
  end

  logic stage2_clock;

  cg_gate u_stage2_gate (
    .clk         (clk),
    .enable      (load_s2_token | load_s2_scan),
    .test_enable (scan_en),
    .gclk        (stage2_clock)
  );

  // A scan entry and a token never load together, and scan_valid settles early.
  always_ff @(posedge stage2_clock) begin
    s2_token <= ~scan_valid;
    if (scan_valid) begin
      s2_column <= scan_column;
      s2_tail <= scan_tail;
      s2_close <= 1'b1;
      s2_close_page <= read_tail[0];
      s2_close_count <= {1'b0, read_tail[3:1]};
      s2_close_sequence <= read_tail[19:4];
      s2_close_flush <= 1'b1;
    end else begin
      s2_column <= s1_column;
      s2_tail <= token_tail;
      s2_close <= token_close;
      s2_close_page <= tail_page;
      s2_close_count <= 4'd8;
      s2_close_sequence <= tail_sequence;
      s2_close_flush <= 1'b0;
    end
    s2_odd <= tail_slots[0];
    s2_value_address <= {s1_column, tail_page, tail_slots[2:1]};
    s2_chunk <= s1_chunk;
    s2_level_address <= {s1_column, tail_page, tail_slots[2]};
    s2_level_slot <= tail_slots[1:0];
    s2_level_entry <= {s1_lane, s1_last, s1_len, s1_rep, s1_def};
  end

  // STAGE 3
  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_advance;
  end

  always_ff @(posedge clk) begin
    if (s2_advance) begin
      s3_column <= s2_column;
      s3_tail <= s2_tail;
    end
  end

  // FLUSH SCAN
  // The scan starts once no update is pending. A token held in s1 by a full
  // column may stay there, because its column has no slot to flush.
  assign scan_start = flush_pending & ~clearing & ~s2_valid & ~s3_valid & (~s1_valid | blocked);
  assign scan_read = scanning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      scanning <= 1'b0;
      scan_counter <= 5'd0;
    end else begin
      if (flush_req)
        flush_pending <= 1'b1;
      else if (scan_start)
        flush_pending <= 1'b0;
      if (scan_start)
        scanning <= 1'b1;
      else if (scan_counter == 5'd31)
        scanning <= 1'b0;
      if (scanning)
        scan_counter <= scan_counter + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_last <= 1'b0;
      ack_delay <= 1'b0;
      flush_ack <= 1'b0;
    end else begin
      scan_valid <= scan_read;
      scan_last <= scan_read && scan_counter == 5'd31;
      ack_delay <= scan_last;
      flush_ack <= ack_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read)
      scan_column <= scan_counter;
  end

  // TAIL MACRO PORTS
  assign tail_ren = scan_read | tok_valid;
  assign tail_raddr = scan_read ? scan_counter : tok_column;
  assign tail_wen = clearing | s2_advance;
  assign tail_waddr = clearing ? clear_column : s2_column;
  assign tail_wdata = clearing ? 46'd0 : {{(46 - TAIL_BITS){1'b0}}, s2_tail};

  // VALUE MACRO PORTS
  logic value_write;
  logic even_write;
  logic odd_write;

  assign value_write = s2_valid & s2_token;
  assign even_write = value_write & ~s2_odd & ~drain_even_req;
  assign odd_write = value_write & s2_odd & ~drain_odd_req;

  assign even_ce = drain_even_req | even_write;
  assign even_we = even_write;
  assign even_addr = drain_even_req ? drain_value_addr : s2_value_address;
  assign even_wdata = 64'(s2_chunk);
  assign odd_ce = drain_odd_req | odd_write;
  assign odd_we = odd_write;
  assign odd_addr = drain_odd_req ? drain_value_addr : s2_value_address;
  assign odd_wdata = 64'(s2_chunk);

  // LEVEL MACRO PORT
  assign lvl_wen = s2_advance & s2_token;
  assign lvl_waddr = s2_level_address;
  assign lvl_wdata = {4{s2_level_entry}};

  // Decode the slot with constant selects. A netlist written back from a
  // variable part-select here starts its select below bit 0, and a two-state
  // simulation of it then gives no mask for slots 1 to 3.
  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      lvl_wmask[16*slot +: 16] = {16{s2_level_slot == 2'(slot)}};
  end

  // PAGE CLOSE
  assign page_close_valid = s2_advance & s2_close;
  assign page_close_column = s2_column;
  assign page_close_page = s2_close_page;
  assign page_close_count = s2_close_count;
  assign page_close_seq = s2_close_sequence;
  assign page_close_flush = s2_close_flush;

  assign idle = ~s1_valid & ~s2_valid & ~flush_pending & ~scanning & ~scan_valid;

endmodule
