// Drain: queue of closed pages, page-full bits, word reads in page order and the egress register.
module bank_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  bank_id,
  input  logic        page_close_valid,
  input  logic [4:0]  page_close_column,
  input  logic        page_close_page,
  input  logic [3:0]  page_close_count,
  input  logic [15:0] page_close_seq,
  input  logic        page_close_flush,
  output logic [63:0] page_full,
  output logic        drain_even_req,
  output logic        drain_odd_req,
  output logic [7:0]  drain_value_addr,
  input  logic [63:0] even_rdata,
  input  logic [63:0] odd_rdata,
  output logic        lvl_ren,
  output logic [6:0]  lvl_raddr,
  input  logic [63:0] lvl_rdata,
  output logic        egr_tvalid,
  output logic [63:0] egr_tdata,
  output logic        egr_tlast,
  input  logic        egr_credit,
  output logic        idle
);

  // Every page of the bank can be closed and waiting, so the queue holds all 64.
  localparam int QUEUE_DEPTH = 64;
  localparam int ENTRY_BITS = 26;

  // PAGE QUEUE
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic [6:0]            queued;
  logic                  queue_empty;
  logic                  take_page;
  logic [ENTRY_BITS-1:0] close_entry;
  logic [ENTRY_BITS-1:0] entry [QUEUE_DEPTH];

  assign queue_empty = (queued == 7'd0);
  assign close_entry = {page_close_seq, page_close_flush, page_close_count[2:0] - 3'd1,
                        page_close_page, page_close_column};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      queued <= 7'd0;
    end else begin
      if (page_close_valid)
        write_pointer <= write_pointer + 6'd1;
      if (take_page)
        read_pointer <= read_pointer + 6'd1;
      queued <= queued + {6'd0, page_close_valid} - {6'd0, take_page};
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic entry_clock;

    cg_gate u_gate (
      .clk         (clk),
      .enable      (page_close_valid && write_pointer == 6'(index)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    logic [ENTRY_BITS-1:0] data;

    always_ff @(posedge entry_clock)
      data <= close_entry;

    assign entry[index] = data;
  end

  // CURRENT PAGE
  logic        current_valid;
  logic [4:0]  current_column;
  logic        current_page;
  logic [2:0]  current_last_slot;
  logic        current_flush;
  logic [15:0] current_sequence;
  logic [3:0]  word;                               // 0 header, 1 and 2 levels, 3 + k slot k
  logic        issue;
  logic        last_word;
  logic        page_done;

  assign last_word = (word == {1'b0, current_last_slot} + 4'd3);
  assign page_done = issue & last_word;
  assign take_page = ~queue_empty & (~current_valid | page_done);

  always_ff @(posedge clk) begin
    if (!rst_n)
      current_valid <= 1'b0;
    else if (take_page)
      current_valid <= 1'b1;
    else if (page_done)
      current_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_page) begin
      {current_sequence, current_flush, current_last_slot, current_page, current_column} <= entry[read_pointer];
      word <= 4'd0;
    end else if (issue) begin
      word <= word + 4'd1;
    end
  end

  // PAGE FULL BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_full <= 64'd0;
    end else begin
      if (page_close_valid)
        page_full[{page_close_column, page_close_page}] <= 1'b1;
      if (page_done)
        page_full[{current_column, current_page}] <= 1'b0;
    end
  end

  // EGRESS CREDITS
  logic       credit_in;
  logic [2:0] credits;
  logic       credit_ok;

  assign credit_ok = (credits != 3'd0) | credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 3'd4;
    end else begin
      credit_in <= egr_credit;
      credits <= credits + {2'b00, credit_in} - {2'b00, issue};
    end
  end

  // WORD READS
  // A word is read only with a credit in hand, so it never waits between
  // the read and the egress register.
  logic       header_word;
  logic       level_word;
  logic       value_word;
  logic [2:0] slot;

  assign issue = current_valid & credit_ok;
  assign header_word = (word == 4'd0);
  assign level_word = (word == 4'd1) | (word == 4'd2);
  assign value_word = ~header_word & ~level_word;
  assign slot = 3'(word - 4'd3);

  assign drain_even_req = issue & value_word & ~slot[0];
  assign drain_odd_req = issue & value_word & slot[0];
  assign drain_value_addr = {current_column, current_page, slot[2:1]};
  assign lvl_ren = issue & level_word;
  assign lvl_raddr = {current_column, current_page, word[1]};

  // READ STAGE
  logic        read_valid;
  logic        read_last;
  logic        read_header;
  logic        read_level;
  logic        read_even;
  logic        read_odd;
  logic [31:0] read_header_word;
  logic [3:0]  read_level_keep;                    // level entries of written slots

  logic [3:0] slot_count;
  logic [3:0] first_slot;

  assign slot_count = {1'b0, current_last_slot} + 4'd1;
  assign first_slot = word[1] ? 4'd4 : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_header <= 1'b0;
      read_level <= 1'b0;
      read_even <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      read_valid <= issue;
      read_header <= issue & header_word;
      read_level <= issue & level_word;
      read_even <= drain_even_req;
      read_odd <= drain_odd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_last <= last_word;
      read_header_word <= {current_sequence, 3'b000, current_flush, slot_count, bank_id, current_column};
      for (int entry_index = 0; entry_index < 4; entry_index++)
        read_level_keep[entry_index] <= (first_slot + 4'(entry_index)) < slot_count;
    end
  end

  // EGRESS REGISTER
  logic [63:0] level_mask;

  for (genvar index = 0; index < 4; index++) begin : g_level_mask
    assign level_mask[16*index +: 16] = {16{read_level_keep[index]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      egr_tvalid <= 1'b0;
    else
      egr_tvalid <= read_valid;
  end

  always_ff @(posedge clk) begin
    egr_tlast <= read_valid & read_last;
    egr_tdata <= ({64{read_header}} & {32'd0, read_header_word})
               | ({64{read_level}} & lvl_rdata & level_mask)
               | ({64{read_even}} & even_rdata)
               | ({64{read_odd}} & odd_rdata);
  end

  assign idle = queue_empty & ~current_valid & ~read_valid & ~egr_tvalid;

endmodule
