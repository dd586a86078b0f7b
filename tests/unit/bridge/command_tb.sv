`timescale 1ns/1fs

// Command bridge under thousands of hresetn or rst_n pulses alone, with clk and hclk drifting.
module command_tb;

  // SETTINGS
  real   clk_period = 1.0246;
  real   hclk_period = 2.5;
  real   hclk_phase = 0.37;                // first hclk edge
  string reset_kind = "fabric";            // fabric (hresetn) or core (rst_n)
  int    pulses = 4000;
  int    seed = 1;
  int    clear_cycles = 260;               // core_ready low after rst_n
  bit    silent = 1'b0;                    // no command is issued

  localparam int LIMIT = 1 << 17;          // commands in one run
  localparam int ANSWER_CYCLES = 400;      // hclk cycles allowed for a response
  localparam int SEQUENCE_LSB = 40;        // command number in sch_data[62:40]

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // DUT
  logic        command_start = 1'b0;
  logic [1:0]  command_op = '0;
  logic [7:0]  command_addr = '0;
  logic [62:0] command_data = '0;
  logic        command_done;
  logic        command_error;
  logic        fabric_core_ready;
  logic        core_ready = 1'b0;
  logic        sch_valid;
  logic [1:0]  sch_op;
  logic [7:0]  sch_addr;
  logic [62:0] sch_data;
  logic [7:0]  sch_ack = '0;
  logic        status_clear;
  logic        ingest_enable;

  cmd_bridge dut (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .command_start     (command_start),
    .command_op        (command_op),
    .command_addr      (command_addr),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_error     (command_error),
    .fabric_core_ready (fabric_core_ready),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_ready        (core_ready),
    .sch_valid         (sch_valid),
    .sch_op            (sch_op),
    .sch_addr          (sch_addr),
    .sch_data          (sch_data),
    .sch_ack           (sch_ack),
    .status_clear      (status_clear),
    .ingest_enable     (ingest_enable)
  );

  sync_cell u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (fabric_core_ready)
  );

  // RANDOM NUMBERS
  // A generator of its own gives the same commands in both simulators.
  int unsigned random_state;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // COMMAND RECORD
  typedef enum int {PENDING, OKAY, ERROR, LOST} outcome_t;

  logic [1:0]  issued_op [LIMIT];
  logic [7:0]  issued_addr [LIMIT];
  logic [62:0] issued_data [LIMIT];
  outcome_t    outcome [LIMIT];
  realtime     lost_time [LIMIT];          // first hresetn edge that met it
  int          deliveries [LIMIT];
  int          lane_acks [LIMIT];
  int          issued = 0;

  int resets = 0;
  int delivered = 0;
  int okays = 0;
  int errors = 0;
  int lost = 0;
  int lost_delivered = 0;
  int unknown = 0;                          // a delivery that no command matches
  int twice = 0;
  int late = 0;                             // a delivery after the response, or long after hresetn
  int overlaps = 0;
  int bad_okays = 0;
  int hung = 0;
  int close = 0;
  int captures = 0;
  bit judging = 1'b0;
  real least_margin = 1.0e9;

  // HCLK SIDE
  // Commands are issued as the register block issues them: one at a time,
  // the next after a response or after hresetn, with a few idle cycles.
  // command_start is sampled at the following edge, which loads the held
  // fields.
  localparam int CHANGES = 4;
  realtime held_changed [CHANGES];
  int      held_change_count = 0;

  bit waiting = 1'b0;
  int current = 0;
  int idle_cycles = 0;
  int waited = 0;

  always @(posedge hclk) begin
    if (command_start) begin
      held_changed[held_change_count % CHANGES] = $realtime;
      held_change_count++;
    end
    command_start <= 1'b0;
    if (!hresetn) begin
      if (waiting) begin
        outcome[current] = LOST;
        lost_time[current] = $realtime;
        lost++;
      end
      waiting = 1'b0;
      idle_cycles = random_below(4);
    end else if (waiting) begin
      waited++;
      if (command_done) begin
        if (command_error) begin
          outcome[current] = ERROR;
          errors++;
        end else begin
          outcome[current] = OKAY;
          okays++;
          assert (deliveries[current] == 1 && lane_acks[current] == 8) else begin
            bad_okays++;
            if (bad_okays <= 5)
              $display("command %0d ended OKAY at %0.3f ns after %0d deliveries and %0d lane acknowledges",
                       current, $realtime, deliveries[current], lane_acks[current]);
          end
        end
        waiting = 1'b0;
        idle_cycles = random_below(4);
      end else begin
        assert (waited <= ANSWER_CYCLES) else begin
          hung++;
          $display("command %0d had no response %0d hclk cycles after it started", current, waited);
          waiting = 1'b0;
        end
      end
    end else if (idle_cycles > 0) begin
      idle_cycles--;
    end else if (!silent && issued < LIMIT) begin
      current = issued;
      issued++;
      issued_op[current] = 2'(random_below(4));
      issued_addr[current] = 8'(random_below(256));
      issued_data[current] = {23'(current), 8'(random_below(256)), 32'(random_below(1 << 30))};
      outcome[current] = PENDING;
      deliveries[current] = 0;
      lane_acks[current] = 0;
      command_start <= 1'b1;
      command_op <= issued_op[current];
      command_addr <= issued_addr[current];
      command_data <= issued_data[current];
      waiting = 1'b1;
      waited = 0;
    end
  end

  // ERROR FLAG
  // The hclk side takes the flag with a response while its synchronized
  // acknowledge is high. That edge is judged at the next one, where
  // command_done shows it.
  realtime flag_changed [CHANGES];
  int      flag_change_count = 0;
  realtime response_edge = 0.0;
  logic    response_acknowledge = 1'b0;
  int      flag_captures = 0;

  always @(dut.acknowledge_error) begin
    flag_changed[flag_change_count % CHANGES] = $realtime;
    flag_change_count++;
  end

  always @(posedge hclk) begin
    if (judging && command_done === 1'b1 && response_acknowledge === 1'b1) begin
      realtime changed;
      real margin;
      changed = 0.0;
      for (int back = 1; back <= CHANGES && back <= flag_change_count; back++)
        if (flag_changed[(flag_change_count - back) % CHANGES] <= response_edge) begin
          changed = flag_changed[(flag_change_count - back) % CHANGES];
          break;
        end
      flag_captures++;
      margin = response_edge - changed;
      if (margin < least_margin)
        least_margin = margin;
      assert (margin >= clk_period) else close++;
    end
    response_edge = $realtime;
    response_acknowledge = dut.fabric_acknowledge;
  end

  function automatic realtime held_change_until(input realtime moment);
    for (int back = 1; back <= CHANGES && back <= held_change_count; back++)
      if (held_changed[(held_change_count - back) % CHANGES] <= moment)
        return held_changed[(held_change_count - back) % CHANGES];
    return 0.0;
  endfunction

  // CORE READY
  int clear_left = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      clear_left <= clear_cycles;
    end else if (clear_left != 0) begin
      clear_left <= clear_left - 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // LANES AND DELIVERIES
  // Each lane acknowledges a command once, 1 to 24 cycles after it, and
  // drops it in rst_n. The clk side took the command fields at the edge
  // before sch_valid is seen, and also when the fields change without it.
  int          ack_due [8];
  int          lane_command = -1;
  realtime     previous_edge = 0.0;
  logic [72:0] previous_fields = 'x;

  always @(posedge clk) begin
    logic [72:0] fields;
    fields = {sch_op, sch_addr, sch_data};
    if (judging && (sch_valid === 1'b1 || fields !== previous_fields)) begin
      real margin;
      captures++;
      margin = previous_edge - held_change_until(previous_edge);
      if (margin < least_margin)
        least_margin = margin;
      assert (margin >= clk_period) else close++;
    end
    if (sch_valid === 1'b1)
      deliver();
    if (!rst_n) begin
      for (int lane = 0; lane < 8; lane++)
        ack_due[lane] = 0;
      sch_ack <= '0;
    end else begin
      logic [7:0] acks;
      acks = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (ack_due[lane] > 0) begin
          ack_due[lane]--;
          if (ack_due[lane] == 0) begin
            acks[lane] = 1'b1;
            lane_acks[lane_command]++;
          end
        end
      end
      if (sch_valid === 1'b1)
        for (int lane = 0; lane < 8; lane++)
          ack_due[lane] = 1 + random_below(24);
      sch_ack <= acks;
    end
    previous_edge = $realtime;
    previous_fields = fields;
  end

  task automatic deliver();
    int number;
    bit busy;
    number = int'(sch_data[62:SEQUENCE_LSB]);
    delivered++;
    busy = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      busy |= ack_due[lane] != 0;
    assert (rst_n !== 1'b1 || !busy) else overlaps++;
    if (number >= issued || sch_op !== issued_op[number] || sch_addr !== issued_addr[number]
        || sch_data !== issued_data[number]) begin
      unknown++;
      if (unknown <= 5)
        $display("delivery at %0.3f ns matches no command: op %0d addr %02h data %016h",
                 $realtime, sch_op, sch_addr, sch_data);
      return;
    end
    lane_command = number;
    deliveries[number]++;
    assert (deliveries[number] == 1) else twice++;
    // The clk side can take a request until its synchronizer has seen it fall.
    if (outcome[number] == LOST) begin
      assert (previous_edge <= lost_time[number] + 3.0 * clk_period) else late++;
    end else begin
      assert (outcome[number] == PENDING) else late++;
    end
  endtask

  // RESET PULSES
  // Both change a register's output delay after a clock edge: hresetn after
  // hclk, and rst_n after clk as the reset pipeline gives it.
  localparam real OUTPUT_DELAY = 0.02;

  task automatic fabric_pulse();
    @(posedge hclk);
    #(OUTPUT_DELAY) hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #(OUTPUT_DELAY) hresetn = 1'b1;
  endtask

  task automatic core_pulse();
    @(posedge clk);
    #(OUTPUT_DELAY) rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(OUTPUT_DELAY) rst_n = 1'b1;
  endtask

  // Most pulses of rst_n come after the clear, so that commands are in
  // flight, and one in four soon after the last one.
  task automatic campaign();
    int spacing;
    repeat (20) @(posedge clk);
    #(OUTPUT_DELAY) rst_n = 1'b1;
    @(posedge hclk);
    #(OUTPUT_DELAY) hresetn = 1'b1;
    repeat (clear_cycles + 40) @(posedge clk);
    judging = 1'b1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (reset_kind == "fabric")
        spacing = 30 + random_below(170);
      else if (random_below(4) == 0)
        spacing = 2 + random_below(40);
      else
        spacing = clear_cycles + 20 + random_below(170);
      repeat (spacing) @(posedge clk);
      if (reset_kind == "fabric")
        fabric_pulse();
      else
        core_pulse();
      resets++;
    end
    repeat (ANSWER_CYCLES * 3) @(posedge clk);
    report();
  endtask

  task automatic report();
    int failures;
    for (int number = 0; number < issued; number++)
      lost_delivered += outcome[number] == LOST && deliveries[number] != 0;
    $display("figures harness=command reset=%s clk_ns=%0.4f hclk_ns=%0.4f resets=%0d commands=%0d captures=%0d flag_captures=%0d delivered=%0d okay=%0d error=%0d lost=%0d lost_delivered=%0d close=%0d least_margin_ns=%0.3f unknown=%0d twice=%0d late=%0d overlaps=%0d bad_okays=%0d hung=%0d",
             reset_kind, clk_period, hclk_period, resets, issued, captures, flag_captures, delivered, okays, errors, lost,
             lost_delivered, close, captures > 0 ? least_margin : 0.0, unknown, twice, late, overlaps,
             bad_okays, hung);
    failures = close + unknown + twice + late + overlaps + bad_okays + hung;
    if (resets == 0)
      $display("no reset pulse was given");
    if (delivered == 0 || okays == 0)
      $display("no command was delivered and answered OKAY");
    if (failures == 0 && resets > 0 && delivered > 0 && okays > 0)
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
    void'($value$plusargs("clear_cycles=%d", clear_cycles));
    silent = $test$plusargs("silent");
    if (reset_kind != "fabric" && reset_kind != "core")
      $fatal(1, "+reset=%s is neither fabric nor core", reset_kind);
    random_state = 32'h7F4A_7C15 ^ seed;
    limit = (pulses + 10) * (clear_cycles + 1500.0) * clk_period;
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
