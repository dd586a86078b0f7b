`timescale 1ns/1ps

// Lane partition driven from a stimulus file, with its tokens written out.
module lane_tb #(
  parameter int CHUNK_BYTES = 8
);

  localparam int CHUNK_BITS = 8 * CHUNK_BYTES;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic                  ing_tvalid = 1'b0;
  logic [127:0]          ing_tdata = '0;
  logic [15:0]           ing_tkeep = '0;
  logic                  ing_tlast = 1'b0;
  logic                  ing_credit;
  logic                  egr_tvalid;
  logic [63:0]           egr_tdata;
  logic                  egr_tlast;
  logic                  egr_credit = 1'b0;
  logic                  xout_valid;
  logic [2:0]            xout_bank;
  logic [4:0]            xout_column;
  logic [3:0]            xout_rep;
  logic [3:0]            xout_def;
  logic [3:0]            xout_len;
  logic                  xout_last;
  logic [CHUNK_BITS-1:0] xout_chunk;
  logic                  xout_credit = 1'b0;
  logic                  xin_credit;
  logic                  sch_valid = 1'b0;
  logic [1:0]            sch_op = '0;
  logic [7:0]            sch_addr = '0;
  logic [62:0]           sch_data = '0;
  logic                  sch_ack;
  logic                  sts_ready;
  logic                  sts_idle;
  logic                  sts_malformed;
  logic                  sts_deep;
  logic                  sts_skip;
  logic [3:0]            scan_out;

  shr_lane #(.CHUNK_BYTES(CHUNK_BYTES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_tvalid    (ing_tvalid),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .ing_credit    (ing_credit),
    .egr_tvalid    (egr_tvalid),
    .egr_tdata     (egr_tdata),
    .egr_tlast     (egr_tlast),
    .egr_credit    (egr_credit),
    .xout_valid    (xout_valid),
    .xout_bank     (xout_bank),
    .xout_column   (xout_column),
    .xout_rep      (xout_rep),
    .xout_def      (xout_def),
    .xout_len      (xout_len),
    .xout_last     (xout_last),
    .xout_chunk    (xout_chunk),
    .xout_credit   (xout_credit),
    .xin_valid     (1'b0),
    .xin_lane      (3'd0),
    .xin_column    (5'd0),
    .xin_rep       (4'd0),
    .xin_def       (4'd0),
    .xin_len       (4'd0),
    .xin_last      (1'b0),
    .xin_chunk     ('0),
    .xin_credit    (xin_credit),
    .sch_valid     (sch_valid),
    .sch_op        (sch_op),
    .sch_addr      (sch_addr),
    .sch_data      (sch_data),
    .sch_bank      (3'd2),
    .sch_ack       (sch_ack),
    .sts_ready     (sts_ready),
    .sts_idle      (sts_idle),
    .sts_malformed (sts_malformed),
    .sts_deep      (sts_deep),
    .sts_skip      (sts_skip),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // SETTINGS
  string stimulus_path;
  string output_path;
  int    output_file;
  int    gap_percent = 0;               // chance of an idle cycle before a beat
  int    stall_percent = 0;             // chance that the crossbar holds a credit
  int    seed = 1;
  longint cycle = 0;

  // BURSTS
  // A burst starts on an idle lane and is timed from its first beat to its
  // last beat and to its last token.
  logic   burst_open = 1'b0;
  longint burst_first = -1;
  longint burst_last = -1;
  longint burst_beats = 0;
  longint burst_nested = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic int chance(int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  // CROSSBAR SIDE
  // Tokens are written out and their credits come back from a small queue.
  int held = 0;

  always @(posedge clk) begin
    xout_credit <= 1'b0;
    if (held > 0 && !chance(stall_percent)) begin
      xout_credit <= 1'b1;
      held = held - 1;
    end
    if (xout_valid) begin
      held = held + 1;
      $fdisplay(output_file, "%02x %x %x %x %x %x", {xout_column, xout_bank}, xout_rep, xout_def,
                xout_len, xout_last, xout_chunk);
    end
    if (sts_skip)
      $fdisplay(output_file, "event skip");
    if (sts_malformed)
      $fdisplay(output_file, "event malformed");
    if (sts_deep)
      $fdisplay(output_file, "event deep");
  end

  // INGEST CREDITS
  int ingest_credits = 4;

  always @(posedge clk) begin
    if (ing_credit)
      ingest_credits = ingest_credits + 1;
  end

  // COMMANDS
  // Inputs change a little after the clock edge, so that no flop behind a
  // clock gate can see them in the edge that launched them.
  task automatic command(input logic [1:0] op, input logic [7:0] address, input logic [62:0] data);
    int waited;
    @(posedge clk);
    #0.1;
    sch_valid = 1'b1;
    sch_op = op;
    sch_addr = address;
    sch_data = data;
    @(posedge clk);
    #0.1;
    sch_valid = 1'b0;
    waited = 0;
    while (!sch_ack) begin
      @(posedge clk);
      #0.1;
      waited++;
      if (waited > 100)
        $fatal(1, "no acknowledge for command %0d", op);
    end
  endtask

  task automatic send_beat(input logic [127:0] data, input logic [15:0] keep, input logic last);
    while (ingest_credits == 0 || chance(gap_percent)) begin
      @(posedge clk);
      #0.1;
    end
    ing_tvalid = 1'b1;
    ing_tdata = data;
    ing_tkeep = keep;
    ing_tlast = last;
    ingest_credits = ingest_credits - 1;
    if (burst_open && burst_first < 0)
      burst_first = cycle;
    burst_last = cycle;
    @(posedge clk);
    #0.1;
    ing_tvalid = 1'b0;
  endtask

  task automatic wait_idle(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      quiet = (sts_idle && held == 0 && !xout_valid) ? quiet + 1 : 0;
      if (cycle > TIMEOUT)
        $fatal(1, "the lane did not go idle");
    end
  endtask

  task automatic end_window();
    if (window_beat >= 0)
      $fdisplay(output_file, "idle %0d %0d %0d %0d", window_beat, window_beat + IDLE_LAG, window_last, idle_high);
    window_beat = -1;
  endtask

  task automatic end_burst();
    if (burst_open)
      $fdisplay(output_file, "burst %0d %0d %0d %0d", burst_beats, burst_last - burst_first,
                last_token_cycle - burst_first, nested_steps - burst_nested);
    burst_open = 1'b0;
  endtask

  // RUN
  initial begin
    int     input_file;
    string  word;
    int     items;
    logic [7:0]   address;
    logic [63:0]  entry;
    int     hash_sel;
    int     last_leaf;
    logic [127:0] data;
    logic [15:0]  keep;
    int     last;
    longint first_beat;
    longint beats;

    if (!$value$plusargs("stimulus=%s", stimulus_path))
      $fatal(1, "give +stimulus=FILE");
    if (!$value$plusargs("output=%s", output_path))
      $fatal(1, "give +output=FILE");
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stalls=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    output_file = $fopen(output_path, "w");
    input_file = $fopen(stimulus_path, "r");
    if (input_file == 0 || output_file == 0)
      $fatal(1, "cannot open the stimulus or output file");

    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    while (!sts_ready) begin
      @(posedge clk);
      #0.1;
      if (cycle > 2000)
        $fatal(1, "sts_ready never rose");
    end

    beats = 0;
    first_beat = -1;
    while (!$feof(input_file)) begin
      items = $fscanf(input_file, "%s", word);
      if (items != 1)
        break;
      if (word == "entry") begin
        items = $fscanf(input_file, "%h %h", address, entry);
        command(2'd0, address, entry[62:0]);
      end else if (word == "config") begin
        items = $fscanf(input_file, "%d %d", hash_sel, last_leaf);
        command(2'd2, 8'd0, 63'((last_leaf << 16) | (1 << 8) | hash_sel));
      end else if (word == "burst") begin
        wait_idle(8);
        #0.1;
        end_window();
        end_burst();
        burst_open = 1'b1;
        burst_first = -1;
        burst_beats = 0;
        burst_nested = nested_steps;
      end else if (word == "beat") begin
        items = $fscanf(input_file, "%h %h %d", data, keep, last);
        if (first_beat < 0)
          first_beat = cycle;
        send_beat(data, keep, last != 0);
        beats++;
        if (burst_open)
          burst_beats++;
      end else begin
        $fatal(1, "unknown stimulus word %s", word);
      end
    end

    wait_idle(40);
    end_window();
    end_burst();
    $fdisplay(output_file, "cycles %0d beats %0d", last_token_cycle - first_beat, beats);
    $fdisplay(output_file, "nested %0d", nested_steps);
    $fclose(output_file);
    $finish;
  end

  longint last_token_cycle = 0;

  // TWO-KEY STEPS
  // A nested record's opening beat taken as one step, with both keys pushed.
  longint nested_steps = 0;

  always @(posedge clk)
    if (dut.u_fields.progress && dut.u_fields.key_two)
      nested_steps <= nested_steps + 1;

  // TRACE
  // +trace prints the parser events and key results as they are taken.
  int trace = 0;

  initial void'($value$plusargs("trace=%d", trace));

  always @(posedge clk) begin
    if (trace != 0) begin
      if (dut.u_fields.event_push)
        $display("%0d event %h ahead %h", cycle, dut.u_fields.event_push_word[10:0], dut.u_fields.ahead);
      if (dut.u_fields.take)
        $display("%0d take beat %h last %b", cycle, dut.u_fields.in_data, dut.u_fields.in_last);
      if (dut.u_stack.result_pop)
        $display("%0d result %h", cycle, dut.u_stack.result);
      if (dut.u_stack.commit)
        $display("%0d stack takes %h level %0d state %0d target %b active %b", cycle,
                 dut.u_stack.event_word[10:0], dut.u_stack.level, dut.u_stack.state,
                 dut.u_stack.target_valid, dut.u_stack.value_active);
      if (dut.u_stack.token_valid)
        $display("%0d token leaf %h len %0d", cycle, dut.u_stack.token_leaf, dut.u_stack.token_len);
    end
  end

  always @(posedge clk) begin
    if (xout_valid || sts_skip || sts_malformed || sts_deep)
      last_token_cycle <= cycle;
  end

  // IDLE CHECK
  // sts_idle is registered from the L0 FIFO's count, so a beat taken in
  // cycle c first holds it low in c + 2, and the window opens there. A status
  // pulse is registered beside sts_idle and is not held in the partition
  // once it reaches that register, so the window closes at the last token or
  // one cycle before the last status pulse. An X on sts_idle counts as high.
  localparam int IDLE_LAG = 2;

  longint window_beat = -1;             // cycle of the last beat taken
  longint window_last = -1;
  longint idle_high = -1;               // first cycle in the window with sts_idle not low

  always @(posedge clk) begin
    if (ing_tvalid) begin
      window_beat = cycle;
      idle_high = -1;
    end else if (window_beat >= 0 && cycle >= window_beat + IDLE_LAG && idle_high < 0 && sts_idle !== 1'b0) begin
      idle_high = cycle;
    end
    if (xout_valid)
      window_last = cycle;
    else if (sts_skip || sts_malformed || sts_deep)
      window_last = cycle - 1;
  end

endmodule
