`timescale 1ns/1ps

`define LANE(n) bench.dut.u_lane_``n

`define OBSERVE(n) \
    observe(n, `LANE(n).xout_valid, `LANE(n).xout_bank, \
            `LANE(n).u_value_even.ce, `LANE(n).u_value_even.we, \
            `LANE(n).u_value_odd.ce, `LANE(n).u_value_odd.we, \
            `LANE(n).u_levels.ren, `LANE(n).egr_tvalid);

module shr_latency_tb;

  localparam int LANES = 8;
  localparam int BANKS = 8;

  shr_tb bench ();

  int crossbar_bound = 7;
  int egress_bound = 6;

  // PAIR TABLE
  int pair_min [LANES][BANKS];
  int pair_max [LANES][BANKS];
  int pair_count [LANES][BANKS];

  // COLLISION CASE
  int collision_tokens = 0;
  int collision_delayed = 0;
  int collision_max = 0;
  int collision_drain_reads = 0;

  // EGRESS
  int egress_words = 0;
  int egress_min = 1000;
  int egress_max = 0;
  int haul_min = 1000;
  int haul_max = 0;
  int collision_egress_max = 0;

  string problems [$];

  typedef struct {
    int     lane;
    longint cycle;
  } load_t;

  load_t  tokens_to [BANKS][$];
  longint value_reads [BANKS][$];
  longint level_reads [BANKS][$];
  longint partition_words [BANKS][$];
  int     page_word [BANKS];
  bit     word_shown [BANKS];

  initial begin
    void'($value$plusargs("crossbar_bound=%d", crossbar_bound));
    void'($value$plusargs("egress_bound=%d", egress_bound));
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < BANKS; bank++) begin
        pair_min[lane][bank] = 1000;
        pair_max[lane][bank] = 0;
        pair_count[lane][bank] = 0;
      end
    for (int bank = 0; bank < BANKS; bank++) begin
      page_word[bank] = 0;
      word_shown[bank] = 1'b0;
    end
  end

  function automatic bit in_collision_case();
    return bench.case_name == "latency_collision";
  endfunction

  function automatic bit in_pair_case();
    return bench.case_name == "latency_pairs";
  endfunction

  // Called half a cycle after each rising edge, so a register output seen here was loaded at
  // that edge, and a macro enable seen here is taken at the next edge.
  task automatic observe(input int part, input logic xout_valid, input logic [2:0] xout_bank,
                         input logic even_ce, input logic even_we, input logic odd_ce, input logic odd_we,
                         input logic levels_ren, input logic egr_valid);
    longint now;
    now = bench.clk_cycle;
    if (bench.core_in_reset) begin
      tokens_to[part].delete();
      value_reads[part].delete();
      level_reads[part].delete();
      partition_words[part].delete();
      page_word[part] = 0;
      word_shown[part] = 1'b0;
      return;
    end
    if (xout_valid === 1'b1) begin
      load_t load;
      load.lane = part;
      load.cycle = now;
      tokens_to[xout_bank].push_back(load);
    end
    if ((even_ce === 1'b1 && even_we === 1'b1) || (odd_ce === 1'b1 && odd_we === 1'b1)) begin
      load_t load;
      int latency;
      if (tokens_to[part].size() == 0) begin
        problems.push_back($sformatf("bank %0d wrote a value with no token on its way", part));
        return;
      end
      load = tokens_to[part].pop_front();
      latency = int'(now + 1 - load.cycle);
      if (in_pair_case()) begin
        pair_count[load.lane][part]++;
        if (latency < pair_min[load.lane][part])
          pair_min[load.lane][part] = latency;
        if (latency > pair_max[load.lane][part])
          pair_max[load.lane][part] = latency;
      end else if (in_collision_case()) begin
        collision_tokens++;
        if (latency > collision_max)
          collision_max = latency;
        if (latency > 6)
          collision_delayed++;
      end
    end
    if (even_ce === 1'b1 && even_we === 1'b0)
      value_reads[part].push_back(now + 1);
    if (odd_ce === 1'b1 && odd_we === 1'b0)
      value_reads[part].push_back(now + 1);
    if (in_collision_case() && ((even_ce === 1'b1 && even_we === 1'b0) || (odd_ce === 1'b1 && odd_we === 1'b0)))
      collision_drain_reads++;
    if (levels_ren === 1'b1)
      level_reads[part].push_back(now + 1);
    if (egr_valid === 1'b1)
      partition_words[part].push_back(now);
  endtask

  task automatic observe_east(input int bank);
    longint now;
    longint read;
    longint haul;
    int latency;
    now = bench.clk_cycle;
    if (bench.core_in_reset || bench.egr_tvalid[bank] !== 1'b1)
      return;
    if (!word_shown[bank]) begin
      word_shown[bank] = 1'b1;
      if (partition_words[bank].size() == 0)
        problems.push_back($sformatf("bank %0d egress word with no word from its partition", bank));
      else begin
        haul = now - partition_words[bank].pop_front();
        if (haul < haul_min)
          haul_min = int'(haul);
        if (haul > haul_max)
          haul_max = int'(haul);
      end
      if (page_word[bank] != 0) begin
        if (page_word[bank] < 3 && level_reads[bank].size() != 0)
          read = level_reads[bank].pop_front();
        else if (page_word[bank] >= 3 && value_reads[bank].size() != 0)
          read = value_reads[bank].pop_front();
        else begin
          problems.push_back($sformatf("bank %0d page word %0d left with no read of it", bank, page_word[bank]));
          read = now;
        end
        latency = int'(now - read);
        egress_words++;
        if (latency < egress_min)
          egress_min = latency;
        if (latency > egress_max)
          egress_max = latency;
        if (in_collision_case() && latency > collision_egress_max)
          collision_egress_max = latency;
      end
    end
    if (bench.egr_tready[bank]) begin
      word_shown[bank] = 1'b0;
      page_word[bank] = bench.egr_tlast[bank] ? 0 : page_word[bank] + 1;
    end
  endtask

  // The bench drives egr_tready at the falling edge, so the east side is read after it settles.
  always @(negedge bench.clk) begin
    #(bench.clk_period * 0.3);
    `OBSERVE(0)
    `OBSERVE(1)
    `OBSERVE(2)
    `OBSERVE(3)
    `OBSERVE(4)
    `OBSERVE(5)
    `OBSERVE(6)
    `OBSERVE(7)
    for (int bank = 0; bank < BANKS; bank++)
      observe_east(bank);
  end

  // REPORT
  final begin
    int first;
    bit equal;
    string row;
    first = pair_max[0][0];
    equal = 1'b1;
    $display("crossbar latency in cycles, lane token register to bank value write (bound %0d)", crossbar_bound);
    $display("lane  bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7");
    for (int lane = 0; lane < LANES; lane++) begin
      row = $sformatf("%4d", lane);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pair_count[lane][bank] == 0) begin
          row = {row, "       -"};
          problems.push_back($sformatf("no token measured from lane %0d to bank %0d", lane, bank));
        end else begin
          row = {row, $sformatf("%8d", pair_max[lane][bank])};
          if (pair_min[lane][bank] != pair_max[lane][bank] || pair_max[lane][bank] != first)
            equal = 1'b0;
          if (pair_max[lane][bank] > crossbar_bound)
            problems.push_back($sformatf("lane %0d to bank %0d took %0d cycles", lane, bank, pair_max[lane][bank]));
        end
      end
      $display("%s", row);
    end
    if (!equal)
      problems.push_back("crossbar latency differs between lane-bank pairs");
    $display("egress latency, bank read to east-edge output register: %0d words, %0d to %0d cycles (bound %0d)",
             egress_words, egress_min, egress_max, egress_bound);
    $display("east-bay haul, partition egress port to east-edge output register: %0d to %0d cycles", haul_min,
             haul_max);
    $display("collision case: %0d tokens, %0d drain reads, %0d tokens delayed by a drain read, crossbar at most %0d, egress at most %0d",
             collision_tokens, collision_drain_reads, collision_delayed, collision_max, collision_egress_max);
    if (egress_words == 0)
      problems.push_back("no egress word was measured");
    if (egress_max > egress_bound)
      problems.push_back($sformatf("a page word took %0d cycles from its read to the east edge", egress_max));
    if (collision_tokens == 0 || collision_drain_reads == 0)
      problems.push_back("the collision case measured no tokens or no drain reads");
    else if (collision_delayed == 0)
      problems.push_back("no append met a drain read in the collision case");
    if (collision_max > crossbar_bound)
      problems.push_back($sformatf("a token took %0d cycles in the collision case", collision_max));
    foreach (problems[index])
      $display("LATENCY FAIL %s", problems[index]);
    if (problems.size() == 0)
      $display("LATENCY PASS");
  end

endmodule
