`timescale 1ns/1ps

// Bank units from xin_ tokens to egress pages, checked against a page model.
module bank_tb;

  localparam int CHUNK_BYTES = 8;
  localparam logic [2:0] BANK = 3'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic        xin_valid;
  logic [2:0]  xin_lane;
  logic [4:0]  xin_column;
  logic [3:0]  xin_rep;
  logic [3:0]  xin_def;
  logic [3:0]  xin_len;
  logic        xin_last;
  logic [63:0] xin_chunk;
  logic        xin_credit;
  logic        flush_req;
  logic        flush_ack;
  logic        ready;
  logic        idle;
  logic        egr_tvalid;
  logic [63:0] egr_tdata;
  logic        egr_tlast;
  logic        egr_credit;

  bank_harness #(.CHUNK_BYTES(CHUNK_BYTES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .bank_id    (BANK),
    .xin_valid  (xin_valid),
    .xin_lane   (xin_lane),
    .xin_column (xin_column),
    .xin_rep    (xin_rep),
    .xin_def    (xin_def),
    .xin_len    (xin_len),
    .xin_last   (xin_last),
    .xin_chunk  (xin_chunk),
    .xin_credit (xin_credit),
    .flush_req  (flush_req),
    .flush_ack  (flush_ack),
    .ready      (ready),
    .idle       (idle),
    .egr_tvalid (egr_tvalid),
    .egr_tdata  (egr_tdata),
    .egr_tlast  (egr_tlast),
    .egr_credit (egr_credit)
  );

  typedef struct packed {
    logic [2:0]  lane;
    logic [4:0]  column;
    logic [3:0]  rep;
    logic [3:0]  def;
    logic [3:0]  len;
    logic        last;
    logic [63:0] chunk;
  } token_t;

  function automatic logic [15:0] level_entry(token_t token);
    return {token.lane, token.last, token.len, token.rep, token.def};
  endfunction

  longint edge_number = 0;
  int     errors = 0;

  always @(posedge clk)
    edge_number <= edge_number + 1;

  // SENDER
  // Stands in for the crossbar: 6 credits, one token a cycle at most.
  token_t send_queue [$];
  token_t sent_tokens [$];
  int     credits;
  int     gap_percent = 0;
  longint send_edge [longint];                   // by chunk
  longint stall_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      xin_valid <= 1'b0;
      credits = 6;
    end else begin
      if (xin_credit)
        credits++;
      if (send_queue.size() != 0 && credits > 0 && $urandom_range(99) >= gap_percent) begin
        token_t token;
        token = send_queue.pop_front();
        xin_valid <= 1'b1;
        {xin_lane, xin_column, xin_rep, xin_def, xin_len, xin_last, xin_chunk} <= token;
        send_edge[token.chunk] = edge_number;
        sent_tokens.push_back(token);
        credits--;
      end else begin
        if (send_queue.size() != 0 && credits == 0)
          stall_edges++;
        xin_valid <= 1'b0;
      end
    end
  end

  // PAGE MODEL
  // Tokens enter the model as the append stage takes them, and a flush
  // closes pages when the scan starts, so the close order is exact.
  typedef struct {
    int          column;
    int          serial;
    bit          flush;
    token_t      slots [$];
  } page_t;

  token_t filling [32][$];
  int     page_serial [32];
  page_t  expected_pages [$];
  int     modelled = 0;
  int     closed_pages = 0;

  task automatic close_page(int column, bit flush);
    page_t page;
    page.column = column;
    page.serial = page_serial[column];
    page.flush = flush;
    page.slots = filling[column];
    filling[column].delete();
    page_serial[column] = (page_serial[column] + 1) % 65536;
    expected_pages.push_back(page);
    closed_pages++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_append.s1_advance) begin
        token_t token;
        token = sent_tokens[modelled];
        modelled++;
        if (token.column != dut.u_append.s1_column) begin
          $error("append took column %0d, the model expected %0d", dut.u_append.s1_column, token.column);
          errors++;
        end
        filling[token.column].push_back(token);
        if (filling[token.column].size() == 8)
          close_page(token.column, 1'b0);
      end
      if (dut.u_append.scan_start) begin
        for (int column = 0; column < 32; column++)
          if (filling[column].size() != 0)
            close_page(column, 1'b1);
      end
    end
  end

  // RECEIVER
  // Stands in for the east bay: 4 entries, a word taken in the cycle it
  // arrives when the consumer is ready, and a registered credit per word taken.
  int       egress_mode = 0;                     // 0 ready, 1 random stalls, 2 stopped
  logic [64:0] receive_fifo [$];
  logic [64:0] page_words [$];
  int       pages_checked = 0;

  task automatic check_page();
    page_t      page;
    logic [63:0] header;
    logic [127:0] levels;
    int         count;
    if (expected_pages.size() == 0) begin
      $error("page received that the model did not close");
      errors++;
      return;
    end
    page = expected_pages.pop_front();
    count = page.slots.size();
    header = page_words[0][63:0];
    if (page_words.size() != 3 + count) begin
      $error("column %0d page %0d: %0d words, expected %0d", page.column, page.serial,
             page_words.size(), 3 + count);
      errors++;
      return;
    end
    if (header != {32'd0, 16'(page.serial), 3'd0, page.flush, 4'(count), BANK, 5'(page.column)}) begin
      $error("header %016h, expected column %0d serial %0d count %0d flush %0d", header,
             page.column, page.serial, count, page.flush);
      errors++;
    end
    levels = {page_words[2][63:0], page_words[1][63:0]};
    for (int slot = 0; slot < 8; slot++) begin
      logic [15:0] expected;
      expected = (slot < count) ? level_entry(page.slots[slot]) : 16'd0;
      if (levels[16*slot +: 16] != expected) begin
        $error("column %0d page %0d slot %0d: level %04h, expected %04h", page.column,
               page.serial, slot, levels[16*slot +: 16], expected);
        errors++;
      end
    end
    for (int slot = 0; slot < count; slot++) begin
      if (page_words[3 + slot][63:0] != page.slots[slot].chunk) begin
        $error("column %0d page %0d slot %0d: value %016h, expected %016h", page.column,
               page.serial, slot, page_words[3 + slot][63:0], page.slots[slot].chunk);
        errors++;
      end
    end
    for (int index = 0; index < page_words.size(); index++) begin
      if (page_words[index][64] != (index == page_words.size() - 1)) begin
        $error("column %0d page %0d: tlast wrong on word %0d", page.column, page.serial, index);
        errors++;
      end
    end
    pages_checked++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      egr_credit <= 1'b0;
      receive_fifo.delete();
    end else begin
      if (egr_tvalid)
        receive_fifo.push_back({egr_tlast, egr_tdata});
      if (receive_fifo.size() > 4) begin
        $error("egress word arrived without a credit");
        errors++;
      end
      if (receive_fifo.size() != 0 && (egress_mode == 0 || (egress_mode == 1 && $urandom_range(3) != 0))) begin
        logic [64:0] word;
        word = receive_fifo.pop_front();
        page_words.push_back(word);
        egr_credit <= 1'b1;
        if (word[64]) begin
          check_page();
          page_words.delete();
        end
      end else begin
        egr_credit <= 1'b0;
      end
    end
  end

  // CROSSBAR LATENCY
  // The sender loads xin_ at E2. A token that bypasses the bank FIFO and
  // finds the append stage free has its tail read at E4 and its slot written
  // at E6, or at E7 when a drain read holds it one cycle in the append
  // register. Tokens queued behind others wait longer, and only their stall
  // cycles are checked.
  int     write_latency [int];
  longint accept_edge [longint];
  int     s1_stalls [longint];
  int     s2_stalls [longint];
  int     free_at_e6 = 0;
  int     free_at_e7 = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_append.accept) begin
        accept_edge[dut.tok_chunk] = edge_number;
        s1_stalls[dut.tok_chunk] = 0;
        s2_stalls[dut.tok_chunk] = 0;
      end
      if (dut.u_append.s1_valid && !dut.u_append.s1_advance)
        s1_stalls[dut.u_append.s1_payload[63:0]]++;
      if (dut.u_append.s2_hold)
        s2_stalls[dut.u_append.s2_chunk]++;
      if (dut.even_ce && dut.even_we)
        record_write(dut.even_wdata);
      if (dut.odd_ce && dut.odd_we)
        record_write(dut.odd_wdata);
    end
  end

  task automatic record_write(logic [63:0] chunk);
    int latency;
    latency = int'(edge_number - send_edge[chunk]);
    if (write_latency.exists(latency))
      write_latency[latency]++;
    else
      write_latency[latency] = 1;
    if (s2_stalls[chunk] > 1) begin
      $error("token %016h held %0d cycles by drain reads", chunk, s2_stalls[chunk]);
      errors++;
    end
    if (latency != int'(accept_edge[chunk] - send_edge[chunk]) + 2 + s1_stalls[chunk] + s2_stalls[chunk]) begin
      $error("token %016h written %0d edges after E2, stalls do not account for it", chunk, latency);
      errors++;
    end
    if (accept_edge[chunk] - send_edge[chunk] == 2 && s1_stalls[chunk] == 0) begin
      if (s2_stalls[chunk] == 0)
        free_at_e6++;
      else
        free_at_e7++;
    end
    if (!dut.lvl_wen) begin
      $error("value write without its level write");
      errors++;
    end
  endtask

  // EGRESS LATENCY
  // Every word is read at R0 and is in the egress register at R1.
  longint issue_edges [$];
  int     egress_late = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (egr_tvalid) begin
        longint issued;
        issued = issue_edges.pop_front();
        if (edge_number - 1 != issued + 1)
          egress_late++;
      end
      if (dut.u_drain.issue)
        issue_edges.push_back(edge_number);
    end
  end

  // UNKNOWN CONTROLS
  // Under a four-state simulator no control output may be unknown once the
  // reset has been applied.
  always @(posedge clk) begin
    if (rst_n && $isunknown({xin_credit, flush_ack, ready, idle, egr_tvalid, egr_tlast & egr_tvalid})) begin
      $error("bank control output unknown after reset");
      errors++;
    end
  end

  // FLUSH ACKNOWLEDGE
  int flush_acks = 0;

  always @(posedge clk)
    if (rst_n && flush_ack)
      flush_acks++;

  // STIMULUS
  longint serial_chunk = 64'h0100_0000_0000_0000;

  function automatic token_t make_token(int column);
    token_t token;
    token.lane = 3'($urandom_range(7));
    token.column = 5'(column);
    token.rep = 4'($urandom_range(15));
    token.def = 4'($urandom_range(15));
    token.len = 4'($urandom_range(15));
    token.last = 1'($urandom_range(1));
    serial_chunk++;
    token.chunk = serial_chunk;
    return token;
  endfunction

  task automatic send(int column);
    send_queue.push_back(make_token(column));
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    do begin
      @(posedge clk);
      timeout++;
    end while ((send_queue.size() != 0 || !idle || credits != 6) && timeout < 100000);
    repeat (4) @(posedge clk);
    if (timeout >= 100000) begin
      $error("bank never went idle");
      errors++;
    end
  endtask

  task automatic flush();
    int acks_before;
    int timeout;
    acks_before = flush_acks;
    @(posedge clk);
    flush_req <= 1'b1;
    @(posedge clk);
    flush_req <= 1'b0;
    timeout = 0;
    while (flush_acks == acks_before && timeout < 1000) begin
      @(posedge clk);
      timeout++;
    end
    if (flush_acks != acks_before + 1) begin
      $error("no flush_ack");
      errors++;
    end
  endtask

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while ((expected_pages.size() != 0 || receive_fifo.size() != 0) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    if (expected_pages.size() != 0) begin
      $error("%0d closed pages never left the egress", expected_pages.size());
      errors++;
    end
  endtask

  int ready_edge;

  initial begin
    flush_req = 1'b0;
    for (int column = 0; column < 32; column++)
      page_serial[column] = 0;

    // Reset and tail clear
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ready_edge = 0;
    while (!ready && ready_edge < 100) begin
      @(posedge clk);
      ready_edge++;
    end
    $display("RESULT bank ready %0d cycles after reset", ready_edge);
    if (!ready) begin
      $error("tail clear never finished");
      errors++;
    end

    // Single tokens on an idle bank: slot write at E6
    for (int column = 0; column < 8; column++) begin
      send(column * 4);
      repeat (20) @(posedge clk);
    end
    if (write_latency.size() != 1 || !write_latency.exists(4)) begin
      $error("idle-bank tokens did not all write at E6");
      errors++;
    end
    flush();
    wait_drained();
    $display("RESULT phase single: %0d pages checked", pages_checked);

    // Two pages of one column, back to back
    for (int index = 0; index < 16; index++)
      send(5);
    wait_idle();
    wait_drained();
    $display("RESULT phase two-pages: %0d pages checked", pages_checked);

    // Random columns, random gaps and egress stalls, then a flush
    gap_percent = 30;
    egress_mode = 1;
    for (int index = 0; index < 3000; index++)
      send($urandom_range(31));
    wait_idle();
    flush();
    wait_drained();
    $display("RESULT phase random: %0d pages checked", pages_checked);

    // Both pages full: the column holds the bank, a flush still completes
    gap_percent = 0;
    egress_mode = 2;
    for (int index = 0; index < 3; index++)
      send(9);
    for (int index = 0; index < 30; index++)
      send(7);
    repeat (300) @(posedge clk);
    if (credits != 0 || !dut.u_append.blocked) begin
      $error("full column did not hold the bank (credits %0d)", credits);
      errors++;
    end
    $display("RESULT phase full: %0d tokens waiting in the sender, %0d appended", send_queue.size(), modelled);
    flush();
    egress_mode = 0;
    wait_idle();
    flush();
    wait_drained();
    $display("RESULT phase full: %0d pages checked", pages_checked);

    // Sustained rate into one column
    begin
      int     start_count;
      longint start_edge;
      longint stall_before;
      stall_before = stall_edges;
      start_count = modelled;
      for (int index = 0; index < 4000; index++)
        send(11);
      while (stall_edges == stall_before)
        @(posedge clk);
      $display("RESULT burst: %0d tokens sent to one column before the first credit stall", modelled - start_count + 6);
      repeat (500) @(posedge clk);
      start_count = modelled;
      start_edge = edge_number;
      repeat (2200) @(posedge clk);
      $display("RESULT single-column rate %0.3f tokens a cycle", real'(modelled - start_count) / real'(edge_number - start_edge));
      if (real'(modelled - start_count) / real'(edge_number - start_edge) < 0.72) begin
        $error("single-column rate below 8/11");
        errors++;
      end
      wait_idle();
      flush();
      wait_drained();
    end

    // Flushes while tokens stream in
    gap_percent = 20;
    egress_mode = 1;
    for (int round = 0; round < 5; round++) begin
      for (int index = 0; index < 400; index++)
        send($urandom_range(31));
      repeat (150) @(posedge clk);
      flush();
    end
    wait_idle();
    flush();
    wait_drained();
    $display("RESULT phase streaming flush: %0d pages checked", pages_checked);

    // Summary
    begin
      int queued;
      queued = 0;
      foreach (write_latency[latency])
        if (latency > 5)
          queued += write_latency[latency];
      $display("RESULT slot writes at E6: %0d, at E7: %0d, later behind other tokens: %0d",
               write_latency[4], write_latency[5], queued);
    end
    $display("RESULT egress words later than R1: %0d", egress_late);
    $display("RESULT flush acks %0d, pages closed %0d, pages checked %0d", flush_acks, closed_pages, pages_checked);
    if (egress_late != 0) begin
      $error("egress words waited between R0 and R1");
      errors++;
    end
    $display("RESULT tokens on a free bank written at E6: %0d, at E7 after a drain collision: %0d", free_at_e6, free_at_e7);
    if (free_at_e7 == 0) begin
      $error("no drain collision was seen");
      errors++;
    end
    if (closed_pages != pages_checked) begin
      $error("closed %0d pages but checked %0d", closed_pages, pages_checked);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "FAIL bank_tb with %0d errors", errors);
    $display("PASS bank_tb");
    $finish;
  end

endmodule
