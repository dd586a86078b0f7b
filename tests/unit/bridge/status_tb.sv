`timescale 1ns/1fs

// Status bridge under thousands of hresetn or rst_n pulses alone, with clk and hclk drifting.
module status_tb;

  // SETTINGS
  real   clk_period = 1.0246;
  real   hclk_period = 2.5;
  real   hclk_phase = 0.37;                // first hclk edge
  string reset_kind = "fabric";            // fabric (hresetn) or core (rst_n)
  int    pulses = 4000;
  int    seed = 1;
  bit    fabric_held = 1'b0;               // hresetn low throughout, so nothing is captured
  int    lag_cycles = 30;                  // snapshot lag allowed, in clk cycles

  localparam int HISTORY = 256;            // clk cycles of core counts kept

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // DUT
  logic [7:0]   sts_malformed = '0;
  logic [7:0]   sts_deep = '0;
  logic [7:0]   sts_skip = '0;
  logic         status_clear = 1'b0;
  logic         core_ready;
  logic         fabric_core_ready;
  logic         fabric_idle;
  logic         fabric_ingest_enabled;
  logic [7:0]   fabric_malformed;
  logic [7:0]   fabric_deep;
  logic [127:0] fabric_skipped;

  status_bridge dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .sts_ready             (8'hFF),
    .sts_idle              (8'hFF),
    .sts_malformed         (sts_malformed),
    .sts_deep              (sts_deep),
    .sts_skip              (sts_skip),
    .bays_empty            (1'b1),
    .status_clear          (status_clear),
    .ingest_enable         (1'b0),
    .core_ready            (core_ready),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .fabric_core_ready     (fabric_core_ready),
    .fabric_idle           (fabric_idle),
    .fabric_ingest_enabled (fabric_ingest_enabled),
    .fabric_malformed      (fabric_malformed),
    .fabric_deep           (fabric_deep),
    .fabric_skipped        (fabric_skipped)
  );

  // RANDOM NUMBERS
  // A generator of its own gives the same pulses in both simulators.
  int unsigned random_state;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // LANE EVENTS
  always @(posedge clk) begin
    logic [7:0] malformed_pulses;
    logic [7:0] deep_pulses;
    logic [7:0] skip_pulses;
    for (int lane = 0; lane < 8; lane++) begin
      malformed_pulses[lane] = random_below(100) < 2;
      deep_pulses[lane] = random_below(100) < 2;
      skip_pulses[lane] = random_below(100) < 25;
    end
    sts_malformed <= malformed_pulses;
    sts_deep <= deep_pulses;
    sts_skip <= skip_pulses;
    status_clear <= random_below(2000) == 0;
  end

  // CORE COUNTS
  // The counts that the core holds, rebuilt from the pulses: a register
  // stage, then sticky bits and saturating counters, an event in the cycle
  // of a clear counting after it.
  logic [7:0]   model_malformed_in;
  logic [7:0]   model_deep_in;
  logic [7:0]   model_skip_in;
  logic [7:0]   model_malformed;
  logic [7:0]   model_deep;
  logic [127:0] model_skipped;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_malformed_in <= '0;
      model_deep_in <= '0;
      model_skip_in <= '0;
      model_malformed <= '0;
      model_deep <= '0;
      model_skipped <= '0;
    end else begin
      model_malformed_in <= sts_malformed;
      model_deep_in <= sts_deep;
      model_skip_in <= sts_skip;
      model_malformed <= (status_clear ? 8'd0 : model_malformed) | model_malformed_in;
      model_deep <= (status_clear ? 8'd0 : model_deep) | model_deep_in;
      for (int lane = 0; lane < 8; lane++) begin
        if (status_clear)
          model_skipped[16*lane +: 16] <= {15'd0, model_skip_in[lane]};
        else if (model_skip_in[lane] && model_skipped[16*lane +: 16] != 16'hFFFF)
          model_skipped[16*lane +: 16] <= model_skipped[16*lane +: 16] + 16'd1;
      end
    end
  end

  // The value a snapshot can take at a clk edge is the one before the edge.
  logic [143:0] held [HISTORY];
  int           held_count = 0;

  always @(posedge clk) begin
    held[held_count % HISTORY] = {model_deep, model_malformed, model_skipped};
    held_count++;
  end

  function automatic bit was_held(input logic [143:0] value);
    int depth;
    depth = held_count < HISTORY ? held_count : HISTORY;
    for (int back = 1; back <= depth; back++)
      if (held[(held_count - back) % HISTORY] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  // SNAPSHOT CHANGES
  // The latest change at or before an hclk edge is found among the last few,
  // because the edge is judged only at the next one.
  localparam int CHANGES = 8;
  realtime changed [CHANGES];
  int      change_count = 0;

  always @(dut.snapshot_malformed or dut.snapshot_deep or dut.snapshot_skipped) begin
    changed[change_count % CHANGES] = $realtime;
    change_count++;
  end

  function automatic realtime change_until(input realtime moment);
    for (int back = 1; back <= CHANGES && back <= change_count; back++)
      if (changed[(change_count - back) % CHANGES] <= moment)
        return changed[(change_count - back) % CHANGES];
    return 0.0;
  endfunction

  // CAPTURES
  // An hclk edge without reset captured the snapshot when the acknowledge
  // toggled or the fabric copy changed. Each edge is judged at the next one,
  // from the values it left.
  bit           judging = 1'b0;
  int           resets = 0;
  int           captures = 0;
  int           close = 0;
  int           unheld = 0;
  int           nonzero = 0;
  int           stalls = 0;
  real          least_margin = 1.0e9;
  real          longest_wait = 0.0;
  bit           awaiting_snapshot = 1'b0;  // hresetn cleared the copy, no snapshot since
  bit           awaiting_capture = 1'b0;   // a reset ended, no capture since
  realtime      release_time = 0.0;
  realtime      waiting_since = 0.0;

  realtime      edge_time = 0.0;
  logic         edge_hresetn = 1'b0;
  logic         edge_acknowledge;
  logic [143:0] edge_shown;

  logic [143:0] shown;
  assign shown = {fabric_deep, fabric_malformed, fabric_skipped};

  always @(posedge hclk) begin
    bit captured;
    captured = edge_hresetn === 1'b1
               && (dut.snapshot_acknowledge !== edge_acknowledge || shown !== edge_shown);
    if (judging) begin
      if (edge_hresetn === 1'b0) begin
        awaiting_snapshot = 1'b1;
        assert (shown === '0) else nonzero++;
      end else if (captured) begin
        real margin;
        captures++;
        margin = edge_time - change_until(edge_time);
        if (margin < least_margin)
          least_margin = margin;
        assert (margin >= clk_period) else close++;
        assert (was_held(shown) || (awaiting_snapshot && shown === '0)) else begin
          unheld++;
          if (unheld <= 5)
            $display("capture at %0.3f ns shows %036h, which the core never held", edge_time, shown);
        end
        awaiting_snapshot = 1'b0;
        if (awaiting_capture && edge_time - release_time > longest_wait)
          longest_wait = edge_time - release_time;
        awaiting_capture = 1'b0;
        waiting_since = edge_time;
      end
      // Captures go on outside the resets.
      if (hresetn && rst_n) begin
        assert ($realtime - waiting_since <= lag_cycles * clk_period) else begin
          stalls++;
          waiting_since = $realtime;
        end
      end
    end
    edge_time = $realtime;
    edge_hresetn = hresetn;
    edge_acknowledge = dut.snapshot_acknowledge;
    edge_shown = shown;
  end

  // RESET PULSES
  // Both change a register's output delay after a clock edge: hresetn after
  // hclk, and rst_n after clk as the reset pipeline gives it.
  localparam real OUTPUT_DELAY = 0.02;

  task automatic fabric_pulse();
    @(posedge hclk);
    #(OUTPUT_DELAY) hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #(OUTPUT_DELAY) hresetn = 1'b1;
    release_time = $realtime;
    waiting_since = $realtime;
    awaiting_capture = 1'b1;
  endtask

  task automatic core_pulse();
    @(posedge clk);
    #(OUTPUT_DELAY) rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(OUTPUT_DELAY) rst_n = 1'b1;
    release_time = $realtime;
    waiting_since = $realtime;
    awaiting_capture = 1'b1;
  endtask

  task automatic campaign();
    repeat (20) @(posedge clk);
    #(OUTPUT_DELAY) rst_n = 1'b1;
    if (!fabric_held) begin
      @(posedge hclk);
      #(OUTPUT_DELAY) hresetn = 1'b1;
    end
    repeat (100) @(posedge clk);
    waiting_since = $realtime;
    judging = 1'b1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      repeat (30 + random_below(170)) @(posedge clk);
      if (reset_kind == "fabric")
        fabric_pulse();
      else
        core_pulse();
      resets++;
    end
    repeat (200) @(posedge clk);
    judging = 1'b0;
    report();
  endtask

  task automatic report();
    int failures;
    $display("figures harness=status reset=%s clk_ns=%0.4f hclk_ns=%0.4f resets=%0d captures=%0d close=%0d least_margin_ns=%0.3f unheld=%0d nonzero=%0d stalls=%0d longest_wait_ns=%0.3f",
             reset_kind, clk_period, hclk_period, resets, captures, close,
             captures > 0 ? least_margin : 0.0, unheld, nonzero, stalls, longest_wait);
    failures = close + unheld + nonzero + stalls;
    if (resets == 0)
      $display("no reset pulse was given");
    if (captures == 0)
      $display("no snapshot was captured");
    if (failures == 0 && resets > 0 && captures > 0)
      $display("BRIDGE PASS");
    else
      $error("BRIDGE FAIL");
    $finish;
  endtask

  // CLOCKS AND START
  initial begin
    real limit;
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("pulses=%d", pulses));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lag_cycles=%d", lag_cycles));
    fabric_held = $test$plusargs("fabric_held");
    if (reset_kind != "fabric" && reset_kind != "core")
      $fatal(1, "+reset=%s is neither fabric nor core", reset_kind);
    random_state = 32'h9E37_79B9 ^ seed;
    limit = (pulses + 10) * 450.0 * clk_period;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever begin
          hclk = 1'b1;
          #(hclk_period / 2.0);
          hclk = 1'b0;
          #(hclk_period / 2.0);
        end
      end
      campaign();
      begin
        #(limit);
        $error("BRIDGE FAIL: the run passed its time limit of %0.0f ns", limit);
        $finish;
      end
    join_none
  end

endmodule
