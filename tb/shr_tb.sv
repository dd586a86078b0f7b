`timescale 1ns/1ps

module shr_tb;

  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_TOKENS = 32768;
  localparam int MAX_ENTRIES = 1024;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_ENTRY_ADDR = 12'h008;
  localparam logic [11:0] ADDR_ENTRY_LO = 12'h00C;
  localparam logic [11:0] ADDR_ENTRY_HI = 12'h010;
  localparam logic [11:0] ADDR_COMMAND = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_SKIPPED = 12'h020;

  localparam int CMD_ENTRY = 1;
  localparam int CMD_FLUSH = 2;
  localparam int CMD_CONFIG = 3;
  localparam int CMD_CLEAR = 4;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int EITHER = 3;

  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_BUSY = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;

  // CLOCKS AND RESETS
  real clk_period = 1.0;
  real hclk_period = 2.5;
  real hclk_phase = 0.3;
  real hclk_stretch = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  longint clk_cycle = 0;
  bit core_in_reset = 1'b1;

  // DUT
  logic [7:0]    ing_tvalid = '0;
  wire  [7:0]    ing_tready;
  logic [1023:0] ing_tdata = '0;
  logic [127:0]  ing_tkeep = '0;
  logic [7:0]    ing_tlast = '0;
  wire  [7:0]    egr_tvalid;
  logic [7:0]    egr_tready = '0;
  wire  [511:0]  egr_tdata;
  wire  [7:0]    egr_tlast;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = HTRANS_IDLE;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire  [74:0]   scan_out;
  logic          scan_mode = 1'b0;

  shr_top dut (
    .ing_tvalid    (ing_tvalid),
    .ing_tready    (ing_tready),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .egr_tvalid    (egr_tvalid),
    .egr_tready    (egr_tready),
    .egr_tdata     (egr_tdata),
    .egr_tlast     (egr_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (75'd0),
    .scan_out      (scan_out)
  );

  // FAILURE AND RANDOM NUMBERS
  string test_name = "workload";
  int seed = 1;
  logic [31:0] ingest_random = 32'h1357_9bdf;
  logic [31:0] egress_random = 32'h2468_ace1;
  logic [31:0] bench_random = 32'h0f1e_2d3c;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, clk_cycle);
    $error("%s", reason);
    $finish;
  endtask

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] random_below(inout logic [31:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    return value % limit;
  endfunction

  // CLOCK GENERATION
  // +period_ns sets clk and +hclk_ns sets hclk (default 2.5 ns), each on its own. clk's halves are
  // whole picoseconds that add up to the period, so 0.909 ns runs at 0.909 ns.
  // hclk rises hclk_phase after time zero, and clk at the end of its first low half. At 1.0 ns
  // core and 2.5 ns fabric, hclk rises 200 or 700 ps before a clk rising edge, and only there. At
  // 0.909 ns core and 2.5 ns fabric, four hclk periods are eleven clk periods and 1 ps, so hclk
  // rises at four phases about a quarter of a clk period apart, which move by 1 ps every 10 ns:
  // a run of 2.3 us or more passes every phase in 1 ps steps. Each stretch in the reset and
  // registers runs widens one low half of hclk by 0.37 clk periods, which moves the phases at
  // either period.
  initial begin
    int phase_ps;
    real clk_high;
    real clk_low;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period <= 0.0)
      clk_period = 1.0;
    if (!$value$plusargs("hclk_ns=%f", hclk_period) || hclk_period <= 0.0)
      hclk_period = 2.5;
    if ($value$plusargs("hclk_phase_ps=%d", phase_ps))
      hclk_phase = phase_ps / 1000.0;
    clk_low = $floor(clk_period * 1000.0 / 2.0) / 1000.0;
    clk_high = clk_period - clk_low;
    fork
      forever begin
        #(clk_low);
        clk = 1'b1;
        #(clk_high);
        clk = 1'b0;
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = 1'b1;
          #(hclk_period / 2.0);
          hclk = 1'b0;
          #(hclk_period / 2.0 + hclk_stretch);
          hclk_stretch = 0.0;
        end
      end
    join_none
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // CASE DATA
  logic [155:0] beat_mem [MAX_BEATS];
  logic [127:0] token_mem [MAX_TOKENS];
  logic [79:0]  trie_mem [MAX_ENTRIES];
  int beat_count = 0;
  int token_count = 0;
  int entry_count = 0;
  int lane_beat_first [LANES];
  int lane_beat_total [LANES];
  int lane_token_first [LANES];
  int lane_token_total [LANES];
  logic [7:0] case_hash_sel = '0;
  logic [7:0] case_last_leaf = '0;
  int case_period_beats = 0;
  int case_period_cycles = 0;
  string case_name = "";

  task automatic load_case(input string name);
    string path;
    case_name = name;
    beat_mem[0] = '0;
    token_mem[0] = '0;
    trie_mem[0] = '0;
    path = {"tests/cases/", name, ".beats.hex"};
    $readmemh(path, beat_mem);
    path = {"tests/cases/", name, ".tokens.hex"};
    $readmemh(path, token_mem);
    path = {"tests/cases/", name, ".trie.hex"};
    $readmemh(path, trie_mem);
    if (beat_mem[0][127:96] !== 32'h5348_5242)
      fail($sformatf("no beat data for case %s", name));
    if (token_mem[0][127:96] !== 32'h5348_5254)
      fail($sformatf("no token data for case %s", name));
    if (trie_mem[0][79:48] !== 32'h5348_5253)
      fail($sformatf("no schema data for case %s", name));
    beat_count = int'(beat_mem[0][31:0]);
    token_count = int'(token_mem[0][31:0]);
    entry_count = int'(trie_mem[0][31:16]);
    case_hash_sel = trie_mem[0][7:0];
    case_last_leaf = trie_mem[0][15:8];
    case_period_beats = int'(beat_mem[0][63:32]);
    case_period_cycles = int'(beat_mem[0][95:64]);
    if (beat_count >= MAX_BEATS || token_count >= MAX_TOKENS || entry_count >= MAX_ENTRIES)
      fail($sformatf("case %s is larger than the bench arrays", name));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beat_first[lane] = 0;
      lane_beat_total[lane] = 0;
      lane_token_first[lane] = 0;
      lane_token_total[lane] = 0;
    end
    for (int index = beat_count; index >= 1; index--) begin
      int lane;
      lane = int'(beat_mem[index][155:152]);
      if ($isunknown(beat_mem[index]) || lane >= LANES)
        fail($sformatf("beat line %0d of case %s is unreadable", index, name));
      lane_beat_first[lane] = index;
      lane_beat_total[lane]++;
    end
    for (int index = token_count; index >= 1; index--) begin
      int lane;
      lane = int'(token_mem[index][127:124]);
      if ($isunknown(token_mem[index]) || lane >= LANES)
        fail($sformatf("token line %0d of case %s is unreadable", index, name));
      lane_token_first[lane] = index;
      lane_token_total[lane]++;
    end
    for (int index = 1; index <= entry_count; index++)
      if ($isunknown(trie_mem[index]))
        fail($sformatf("schema line %0d of case %s is unreadable", index, name));
  endtask

  // SCOREBOARD
  typedef struct packed {
    logic [3:0]  rep;
    logic [3:0]  def;
    logic [3:0]  len;
    logic        last;
    logic [63:0] chunk;
  } token_t;

  typedef struct packed {
    logic        alternative;   // either first (old schema) or second (new schema)
    logic [31:0] beat;          // lane beat that starts the record
    token_t      first;
    token_t      second;
  } expect_t;

  expect_t expected [LANES][256][$];
  int  outstanding = 0;
  int  expect_malformed [LANES];
  int  expect_deep [LANES];
  int  expect_skip [LANES];
  int  old_entry_tokens [LANES];
  longint switch_beat [LANES];
  bit  switched [LANES][256];
  longint tokens_received = 0;
  longint case_tokens_start = 0;
  longint case_pages_start = 0;
  longint case_flush_start = 0;
  longint window_tokens = 0;
  bit  window_open = 1'b0;

  function automatic token_t token_from_line(input logic [127:0] line);
    token_t token;
    token.rep = line[95:92];
    token.def = line[91:88];
    token.len = line[87:84];
    token.last = line[80];
    token.chunk = line[63:0];
    return token;
  endfunction

  function automatic string token_text(input token_t token);
    return $sformatf("rep %0d def %0d len %0d last %0d chunk %016h",
                     token.rep, token.def, token.len, token.last, token.chunk);
  endfunction

  task automatic clear_scoreboard();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int leaf = 0; leaf < 256; leaf++) begin
        expected[lane][leaf].delete();
        switched[lane][leaf] = 1'b0;
      end
      expect_malformed[lane] = 0;
      expect_deep[lane] = 0;
      expect_skip[lane] = 0;
      old_entry_tokens[lane] = 0;
      switch_beat[lane] = -1;
    end
    outstanding = 0;
  endtask

  // Push the tokens of one lane of the loaded case. Beat numbers in the file count from the
  // first beat of the lane's stream, so base gives the lane's beat count when the stream starts.
  task automatic expect_lane(input int lane, input longint base);
    for (int index = lane_token_first[lane]; index < lane_token_first[lane] + lane_token_total[lane]; index++) begin
      logic [127:0] line;
      logic [3:0] kind;
      expect_t item;
      line = token_mem[index];
      kind = line[123:120];
      item = '0;
      item.beat = 32'(base + longint'(line[119:104]));
      case (kind)
        4'd0: begin
          item.first = token_from_line(line);
          expected[lane][line[103:96]].push_back(item);
          outstanding++;
        end
        4'd1: expect_malformed[lane]++;
        4'd2: expect_deep[lane]++;
        4'd3: expect_skip[lane]++;
        4'd4: begin
          if (index + 1 >= lane_token_first[lane] + lane_token_total[lane] || token_mem[index + 1][123:120] != 4'd5)
            fail($sformatf("case %s has an unpaired alternative token", case_name));
          item.alternative = 1'b1;
          item.first = token_from_line(line);
          item.second = token_from_line(token_mem[index + 1]);
          expected[lane][line[103:96]].push_back(item);
          outstanding++;
          index++;
        end
        default: fail($sformatf("case %s has token kind %0d", case_name, kind));
      endcase
    end
  endtask

  task automatic check_token(input int lane, input int leaf, input token_t got);
    expect_t item;
    if (expected[lane][leaf].size() == 0)
      fail($sformatf("unexpected token lane %0d leaf %0d: %s", lane, leaf, token_text(got)));
    item = expected[lane][leaf].pop_front();
    outstanding--;
    tokens_received++;
    if (window_open)
      window_tokens++;
    if (!item.alternative) begin
      if (got !== item.first)
        fail($sformatf("lane %0d leaf %0d got %s, expected %s", lane, leaf, token_text(got), token_text(item.first)));
    end else if (got === item.second) begin
      switched[lane][leaf] = 1'b1;
    end else if (got === item.first) begin
      if (switched[lane][leaf])
        fail($sformatf("lane %0d leaf %0d went back to the replaced entry", lane, leaf));
      if (switch_beat[lane] >= 0 && longint'(item.beat) >= switch_beat[lane])
        fail($sformatf("lane %0d leaf %0d: record at beat %0d, accepted after the schema write, used the replaced entry",
                       lane, leaf, item.beat));
      old_entry_tokens[lane]++;
    end else begin
      fail($sformatf("lane %0d leaf %0d got %s, expected %s or %s", lane, leaf, token_text(got),
                     token_text(item.first), token_text(item.second)));
    end
  endtask

  // INGEST DRIVERS
  int     lane_queue [LANES][$];
  longint lane_accepted [LANES];
  bit     lane_holding [LANES];
  bit     lane_accept_next [LANES];
  int     lane_current [LANES];
  int     ingest_gap_percent = 0;
  bit     ingest_may_rise = 1'b0;
  longint ingest_check_from = 64'sh1000_0000_0000;
  bit     flush_wanted = 1'b0;
  longint record_cycle [LANES][$];
  longint first_ready_cycle [LANES];
  longint first_accept_cycle [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_accepted[lane] = 0;
      lane_holding[lane] = 1'b0;
      lane_accept_next[lane] = 1'b0;
      lane_current[lane] = 0;
      first_ready_cycle[lane] = -1;
      first_accept_cycle[lane] = -1;
    end
  end

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() != 0 || lane_holding[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drop_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_holding[lane] = 1'b0;
      lane_accept_next[lane] = 1'b0;
      record_cycle[lane].delete();
    end
  endtask

  task automatic queue_lane(input int lane);
    for (int index = lane_beat_first[lane]; index < lane_beat_first[lane] + lane_beat_total[lane]; index++)
      lane_queue[lane].push_back(index);
  endtask

  // Beats are driven at the falling edge and taken at the next rising edge, so a handshake is
  // known half a cycle early and no bench process races the design's registers.
  always @(negedge clk) begin : ingest_side
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_accept_next[lane]) begin
        logic [155:0] beat;
        beat = beat_mem[lane_current[lane]];
        lane_holding[lane] = 1'b0;
        lane_accepted[lane]++;
        if (beat[148])
          record_cycle[lane].push_back(clk_cycle);
        if (beat[149])
          flush_wanted = 1'b1;
      end
      if (!lane_holding[lane] && lane_queue[lane].size() != 0 && random_below(ingest_random, 100) >= ingest_gap_percent) begin
        lane_current[lane] = lane_queue[lane].pop_front();
        lane_holding[lane] = 1'b1;
      end
      if (lane_holding[lane]) begin
        logic [155:0] beat;
        beat = beat_mem[lane_current[lane]];
        ing_tvalid[lane] = 1'b1;
        ing_tdata[128*lane +: 128] = beat[127:0];
        ing_tkeep[16*lane +: 16] = beat[143:128];
        ing_tlast[lane] = beat[144];
      end else begin
        ing_tvalid[lane] = 1'b0;
        ing_tdata[128*lane +: 128] = {next_random(ingest_random), next_random(ingest_random),
                                      next_random(ingest_random), next_random(ingest_random)};
        ing_tkeep[16*lane +: 16] = next_random(ingest_random);
        ing_tlast[lane] = next_random(ingest_random);
      end
    end
    #(clk_period / 4.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (clk_cycle >= ingest_check_from) begin
        if ($isunknown(ing_tready[lane]))
          fail($sformatf("ing_tready[%0d] is unknown", lane));
        if (ing_tready[lane] && !ingest_may_rise)
          fail($sformatf("ing_tready[%0d] is high before ingest enable was applied", lane));
      end
      if (ing_tready[lane] === 1'b1 && first_ready_cycle[lane] < 0)
        first_ready_cycle[lane] = clk_cycle;
      lane_accept_next[lane] = ing_tvalid[lane] && ing_tready[lane] === 1'b1 && rst_n;
      if (lane_accept_next[lane] && first_accept_cycle[lane] < 0)
        first_accept_cycle[lane] = clk_cycle;
    end
  end

  // EGRESS MONITOR
  int     egress_ready_percent = 100;
  bit     egress_hold = 1'b0;
  bit     egress_check_valid = 1'b0;
  longint egress_check_from = 0;
  int     page_word [BANKS];
  logic [63:0] page_header [BANKS];
  logic [63:0] page_levels [BANKS];
  logic [63:0] page_levels_high [BANKS];
  int     page_slots [BANKS];
  int     page_sequence [BANKS][32];
  longint pages_received = 0;
  longint flush_pages = 0;
  bit     egress_waiting [BANKS];
  logic [63:0] egress_last_data [BANKS];
  logic   egress_last_last [BANKS];

  task automatic reset_egress();
    for (int bank = 0; bank < BANKS; bank++) begin
      page_word[bank] = 0;
      page_slots[bank] = 0;
      egress_waiting[bank] = 1'b0;
      for (int column = 0; column < 32; column++)
        page_sequence[bank][column] = 0;
    end
  endtask

  initial
    reset_egress();

  task automatic egress_word(input int bank, input logic [63:0] data, input logic last);
    int word;
    word = page_word[bank];
    if (word == 0) begin
      int column;
      int slots;
      column = int'(data[4:0]);
      slots = int'(data[11:8]);
      if (data[7:5] != bank[2:0])
        fail($sformatf("bank %0d page header %016h names bank %0d", bank, data, data[7:5]));
      if (data[15:13] != 3'd0 || data[63:32] != 32'd0)
        fail($sformatf("bank %0d page header %016h has reserved bits set", bank, data));
      if (slots < 1 || slots > 8)
        fail($sformatf("bank %0d page header %016h has %0d slots", bank, data, slots));
      if (!data[12] && slots != 8)
        fail($sformatf("bank %0d column %0d page closed with %0d slots without a flush", bank, column, slots));
      if (data[31:16] != 16'(page_sequence[bank][column]))
        fail($sformatf("bank %0d column %0d page sequence %0d, expected %0d", bank, column, data[31:16],
                       page_sequence[bank][column]));
      page_sequence[bank][column] = (page_sequence[bank][column] + 1) % 65536;
      page_header[bank] = data;
      page_slots[bank] = slots;
      pages_received++;
      if (data[12])
        flush_pages++;
    end else if (word == 1) begin
      page_levels[bank] = data;
    end else if (word == 2) begin
      page_levels_high[bank] = data;
      for (int slot = page_slots[bank]; slot < 8; slot++) begin
        logic [15:0] entry;
        entry = slot < 4 ? page_levels[bank][16*slot +: 16] : data[16*(slot-4) +: 16];
        if (entry != 16'd0)
          fail($sformatf("bank %0d unused level entry %0d is %04h", bank, slot, entry));
      end
    end else begin
      int slot;
      logic [15:0] entry;
      token_t got;
      int leaf;
      slot = word - 3;
      entry = slot < 4 ? page_levels[bank][16*slot +: 16] : page_levels_high[bank][16*(slot-4) +: 16];
      got.last = entry[12];
      got.len = entry[11:8];
      got.rep = entry[7:4];
      got.def = entry[3:0];
      got.chunk = data;
      leaf = int'({page_header[bank][4:0], bank[2:0]});
      check_token(int'(entry[15:13]), leaf, got);
    end
    if (last != (word == 2 + page_slots[bank]))
      fail($sformatf("bank %0d egr_tlast is %0d on page word %0d of a page of %0d slots", bank, last, word,
                     page_slots[bank]));
    page_word[bank] = last ? 0 : word + 1;
  endtask

  always @(negedge clk) begin : egress_side
    for (int bank = 0; bank < BANKS; bank++)
      egr_tready[bank] = !egress_hold && random_below(egress_random, 100) < egress_ready_percent;
    #(clk_period / 4.0);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (egress_check_valid && clk_cycle >= egress_check_from) begin
        if ($isunknown(egr_tvalid[bank]))
          fail($sformatf("egr_tvalid[%0d] is unknown", bank));
        if (egress_waiting[bank] && (egr_tvalid[bank] !== 1'b1 || egr_tdata[64*bank +: 64] !== egress_last_data[bank]
                                     || egr_tlast[bank] !== egress_last_last[bank]))
          fail($sformatf("bank %0d changed its egress word before egr_tready took it", bank));
      end
      egress_waiting[bank] = 1'b0;
      if (egress_check_valid && core_in_reset && clk_cycle >= egress_check_from && egr_tvalid[bank] !== 1'b0)
        fail($sformatf("egr_tvalid[%0d] is not low during rst_n", bank));
      if (egress_check_valid && clk_cycle >= egress_check_from && egr_tvalid[bank] === 1'b1) begin
        if ($isunknown(egr_tdata[64*bank +: 64]) || $isunknown(egr_tlast[bank]))
          fail($sformatf("bank %0d egress word is unknown", bank));
        if (egr_tready[bank])
          egress_word(bank, egr_tdata[64*bank +: 64], egr_tlast[bank]);
        else begin
          egress_waiting[bank] = 1'b1;
          egress_last_data[bank] = egr_tdata[64*bank +: 64];
          egress_last_last[bank] = egr_tlast[bank];
        end
      end
    end
  end

  // AHB MASTER
  // Requests run in order through a two-stage pipeline. A request with select low goes to a
  // bench slave that inserts wait states, so the design sees ahb_hready low on its own address phases.
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    int          waits;
    int          id;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int          ahb_issued = 0;
  int          ahb_completed = 0;
  logic [31:0] ahb_result_data [4096];
  int          ahb_result_resp [4096];
  int          ahb_result_waits [4096];
  int          fabric_reset_cycles = 4;
  bit          ahb_address_active = 1'b0;
  bit          ahb_data_active = 1'b0;
  ahb_request_t ahb_address;
  ahb_request_t ahb_data;
  bit          ahb_data_to_dut = 1'b1;
  int          ahb_data_waited = 0;
  bit          ahb_error_first = 1'b0;
  int          dummy_waits_left = 0;
  wire         dummy_hreadyout;
  bit          config_enable_shadow = 1'b0;
  int          command_timeout = 4000;

  assign ahb_hready = ahb_data_to_dut ? ahb_hreadyout : dummy_hreadyout;

  task automatic ahb_finish(input ahb_request_t request, input int resp, input logic [31:0] rdata);
    ahb_result_data[request.id % 4096] = rdata;
    ahb_result_resp[request.id % 4096] = resp;
    ahb_completed++;
  endtask

  function automatic bit is_command_write(input ahb_request_t request);
    return request.select && request.write && request.addr == ADDR_COMMAND && request.size == 3'd2
           && request.trans[1];
  endfunction

  always @(negedge hclk) begin : ahb_side
    logic ready;
    if (fabric_reset_cycles > 0) begin
      bit reset_seen;
      reset_seen = !hresetn;
      fabric_reset_cycles--;
      hresetn = 1'b0;
      if (ahb_address_active) begin
        ahb_finish(ahb_address, ABORTED, '0);
        ahb_address_active = 1'b0;
      end
      if (ahb_data_active) begin
        ahb_finish(ahb_data, ABORTED, '0);
        ahb_data_active = 1'b0;
      end
      ahb_data_to_dut = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr = next_random(bench_random);
      ahb_hwrite = 1'b0;
      #(hclk_period / 4.0);
      if (reset_seen && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout is not high during hresetn");
    end else begin
      hresetn = 1'b1;
      if (ahb_data_active)
        ahb_hwdata = ahb_data.wdata;
      else
        ahb_hwdata = next_random(bench_random);
      if (!ahb_address_active && ahb_requests.size() != 0) begin
        ahb_address = ahb_requests.pop_front();
        ahb_address_active = 1'b1;
      end
      if (ahb_address_active) begin
        ahb_hsel = ahb_address.select;
        ahb_haddr = ahb_address.addr;
        ahb_htrans = ahb_address.trans;
        ahb_hwrite = ahb_address.write;
        ahb_hsize = ahb_address.size;
      end else begin
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_IDLE;
        ahb_haddr = next_random(bench_random);
        ahb_hwrite = next_random(bench_random);
        ahb_hsize = 3'd2;
      end
      #(hclk_period / 4.0);
      ready = ahb_hready;
      if (ahb_data_active && ahb_data_to_dut) begin
        if ($isunknown(ready) || $isunknown(ahb_hresp))
          fail("ahb_hreadyout or ahb_hresp is unknown in a data phase");
        if (ahb_error_first && !(ready && ahb_hresp))
          fail("an ERROR response did not end in its second cycle");
        if (!ready && ahb_hresp)
          ahb_error_first = 1'b1;
        if (ready) begin
          int resp;
          resp = ahb_hresp ? ERROR : OKAY;
          if (resp == ERROR && !ahb_error_first)
            fail($sformatf("one-cycle ERROR response at %03h", ahb_data.addr));
          if (!is_command_write(ahb_data) && resp == OKAY && ahb_data_waited != 0)
            fail($sformatf("%0d wait states on a %s of %03h", ahb_data_waited, ahb_data.write ? "write" : "read",
                           ahb_data.addr));
          if (!is_command_write(ahb_data) && resp == ERROR && ahb_data_waited != 1)
            fail($sformatf("%0d wait states before the ERROR on a %s of %03h", ahb_data_waited - 1,
                           access_text(ahb_data.write), ahb_data.addr));
          ahb_result_waits[ahb_data.id % 4096] = ahb_data_waited;
          ahb_finish(ahb_data, resp, ahb_hrdata);
          if (resp == OKAY && ahb_data.write && ahb_data.addr == ADDR_CONFIG && ahb_data.size == 3'd2)
            config_enable_shadow = ahb_data.wdata[8];
          if (is_command_write(ahb_data) && ahb_data.wdata[2:0] == CMD_CONFIG
              && (resp == ERROR || !config_enable_shadow))
            ingest_may_rise = 1'b0;
          ahb_data_active = 1'b0;
          ahb_error_first = 1'b0;
        end else begin
          ahb_data_waited++;
          if (ahb_data_waited > command_timeout)
            fail($sformatf("AHB transfer to %03h has waited %0d cycles", ahb_data.addr, ahb_data_waited));
        end
      end else if (ahb_data_active) begin
        if (ready) begin
          ahb_finish(ahb_data, OKAY, '0);
          ahb_data_active = 1'b0;
        end else begin
          ahb_data_waited++;
        end
      end
      if (!ahb_data_active)
        ahb_data_to_dut = 1'b1;
      if (ahb_address_active && ready === 1'b1) begin
        ahb_address_active = 1'b0;
        if (ahb_address.trans[1]) begin
          ahb_data = ahb_address;
          ahb_data_active = 1'b1;
          ahb_data_waited = 0;
          ahb_error_first = 1'b0;
          ahb_data_to_dut = ahb_address.select;
          dummy_waits_left = ahb_address.waits;
          if (is_command_write(ahb_address) && ahb_address.wdata[2:0] == CMD_CONFIG && config_enable_shadow)
            ingest_may_rise = 1'b1;
        end else begin
          ahb_finish(ahb_address, OKAY, '0);
        end
      end
    end
  end

  // The bench slave counts down its wait states on the rising edges of its own data phase.
  always @(posedge hclk) begin
    if (!ahb_data_to_dut && ahb_data_active && dummy_waits_left > 0)
      dummy_waits_left <= dummy_waits_left - 1;
  end

  assign dummy_hreadyout = ahb_data_to_dut || dummy_waits_left == 0;

  task automatic ahb_issue(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                           input logic [1:0] trans, input bit select, input int waits, output int id);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    request.trans = trans;
    request.select = select;
    request.waits = waits;
    request.id = ahb_issued;
    id = ahb_issued;
    ahb_issued++;
    ahb_requests.push_back(request);
  endtask

  // Every caller waits on the one counter, not on its own expression. The simulator inlines each
  // call and would otherwise evaluate a trigger per call site in every time slot.
  task automatic ahb_wait(input int id, output logic [31:0] rdata, output int resp);
    while (ahb_completed <= id)
      @(ahb_completed);
    rdata = ahb_result_data[id % 4096];
    resp = ahb_result_resp[id % 4096];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    int id;
    logic [31:0] unused;
    ahb_issue(1'b1, addr, data, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
    ahb_wait(id, unused, resp);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    int id;
    ahb_issue(1'b0, addr, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
    ahb_wait(id, data, resp);
  endtask

  function automatic string resp_text(input int resp);
    case (resp)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "no response";
      default: return "?";
    endcase
  endfunction

  function automatic string access_text(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    ahb_write(addr, data, resp);
    if (resp != OKAY)
      fail($sformatf("write of %08h to %03h ended with %s", data, addr, resp_text(resp)));
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb_read(addr, data, resp);
    if (resp != OKAY)
      fail($sformatf("read of %03h ended with %s", addr, resp_text(resp)));
    if ($isunknown(data))
      fail($sformatf("read of %03h gave %08h", addr, data));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_ok(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", addr, data, value, mask));
  endtask

  task automatic command(input int code, input int want, output int resp);
    ahb_write(ADDR_COMMAND, code, resp);
    if (want != EITHER && resp != want)
      fail($sformatf("command %0d ended with %s, expected %s", code, resp_text(resp), resp_text(want)));
  endtask

  task automatic command_ok(input int code);
    int resp;
    command(code, OKAY, resp);
  endtask

  // RESETS
  longint reset_asserted_cycle = 0;
  longint reset_released_cycle = 0;

  // rst_n is asynchronous at the pin, so it moves at an arbitrary point of the clk cycle.
  task automatic core_reset_begin();
    #(clk_period * (0.05 + random_below(bench_random, 90) / 100.0));
    assert_core_reset();
  endtask

  // Outputs are judged again once the reset has passed its synchronizer and pipeline.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_asserted_cycle = clk_cycle;
    ingest_may_rise = 1'b0;
    ingest_check_from = clk_cycle + 8;
    egress_check_from = clk_cycle + 8;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_released_cycle = clk_cycle;
  endtask

  // Leaves the egress monitor clean: pages cut by the reset are dropped and every column's
  // sequence restarts at zero.
  task automatic core_reset(input int cycles);
    core_reset_begin();
    #(clk_period * cycles);
    drop_lanes();
    reset_egress();
    core_reset_end();
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    fabric_reset_cycles = cycles;
    wait (fabric_reset_cycles == 0);
    config_enable_shadow = 1'b0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    longint limit;
    limit = clk_cycle + 2000;
    do begin
      read_ok(ADDR_STATUS, status);
      if (status[0] && clk_cycle < reset_released_cycle + 260 && clk_cycle > reset_asserted_cycle + 12)
        fail($sformatf("core_ready read 1 %0d cycles after rst_n rose, before the 260-cycle clear",
                       clk_cycle - reset_released_cycle));
      if (clk_cycle > limit)
        fail($sformatf("core_ready did not rise after rst_n, STATUS %08h", status));
    end while (!status[0]);
    if (status[2])
      fail("STATUS.ingest_enabled is set after rst_n");
  endtask

  task automatic reset_both();
    fork
      fabric_reset(4);
      core_reset(20);
    join
    egress_check_valid = 1'b1;
    clear_scoreboard();
    wait_core_ready();
  endtask

  task automatic reset_core_only();
    core_reset(12);
    clear_scoreboard();
    wait_core_ready();
  endtask

  // SCHEMA AND CONFIGURATION
  // The three register writes and the commit go back to back, pipelined on the bus.
  task automatic write_entry(input logic [7:0] addr, input logic [63:0] entry, input int want, output int resp);
    int id [4];
    logic [31:0] unused;
    ahb_issue(1'b1, ADDR_ENTRY_ADDR, {24'd0, addr}, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[0]);
    ahb_issue(1'b1, ADDR_ENTRY_LO, entry[31:0], 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[1]);
    ahb_issue(1'b1, ADDR_ENTRY_HI, {1'b0, entry[62:32]}, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[2]);
    ahb_issue(1'b1, ADDR_COMMAND, CMD_ENTRY, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[3]);
    for (int index = 0; index < 3; index++) begin
      ahb_wait(id[index], unused, resp);
      if (resp != OKAY)
        fail($sformatf("entry register write ended with %s", resp_text(resp)));
    end
    ahb_wait(id[3], unused, resp);
    if (want != EITHER && resp != want)
      fail($sformatf("entry write at %02h ended with %s, expected %s", addr, resp_text(resp), resp_text(want)));
  endtask

  task automatic stage_entry(input logic [7:0] addr, input logic [63:0] entry);
    write_ok(ADDR_ENTRY_ADDR, {24'd0, addr});
    write_ok(ADDR_ENTRY_LO, entry[31:0]);
    write_ok(ADDR_ENTRY_HI, {1'b0, entry[62:32]});
  endtask

  function automatic int group_line(input int group);
    for (int index = 1; index <= entry_count; index++)
      if (trie_mem[index][79:72] == group[7:0])
        return index;
    return 0;
  endfunction

  task automatic load_group(input int group, input int want);
    int resp;
    for (int index = 1; index <= entry_count; index++)
      if (trie_mem[index][79:72] == group[7:0])
        write_entry(trie_mem[index][71:64], trie_mem[index][63:0], want, resp);
  endtask

  function automatic logic [31:0] config_word(input bit enable);
    return {8'd0, case_last_leaf, 7'd0, enable, 6'd0, case_hash_sel[1:0]};
  endfunction

  task automatic apply_config(input bit enable);
    write_ok(ADDR_CONFIG, config_word(enable));
    command_ok(CMD_CONFIG);
  endtask

  // STREAM CONTROL
  task automatic start_lane(input int lane);
    expect_lane(lane, lane_accepted[lane] + lane_queue[lane].size() + (lane_holding[lane] ? 1 : 0));
    queue_lane(lane);
  endtask

  task automatic start_all_lanes();
    for (int lane = 0; lane < LANES; lane++)
      start_lane(lane);
  endtask

  task automatic serve_flushes();
    if (flush_wanted) begin
      flush_wanted = 1'b0;
      command_ok(CMD_FLUSH);
    end
  endtask

  task automatic wait_lanes(input longint limit);
    longint stop;
    stop = clk_cycle + limit;
    while (!lanes_empty()) begin
      @(negedge clk);
      serve_flushes();
      if (clk_cycle > stop)
        fail("lanes did not take their beats in time");
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint stop;
    repeat (4) @(posedge hclk);
    stop = clk_cycle + 20000;
    do begin
      read_ok(ADDR_STATUS, status);
      if (clk_cycle > stop)
        fail("STATUS.idle did not rise");
    end while (!status[1]);
  endtask

  task automatic wait_tokens(input longint limit);
    longint stop;
    stop = clk_cycle + limit;
    while (outstanding != 0) begin
      @(negedge clk);
      if (clk_cycle > stop)
        fail($sformatf("%0d expected tokens did not arrive (%0s)", outstanding, missing_text()));
    end
  endtask

  function automatic string missing_text();
    for (int lane = 0; lane < LANES; lane++)
      for (int leaf = 0; leaf < 256; leaf++)
        if (expected[lane][leaf].size() != 0)
          return $sformatf("first at lane %0d leaf %0d, %0d left there: %s", lane, leaf,
                           expected[lane][leaf].size(), token_text(expected[lane][leaf][0].first));
    return "none";
  endfunction

  task automatic wait_egress_quiet();
    longint stop;
    stop = clk_cycle + 5000;
    while (egr_tvalid !== 8'd0 || !page_words_zero()) begin
      @(negedge clk);
      if (clk_cycle > stop)
        fail("egress did not finish its pages");
    end
  endtask

  function automatic bit page_words_zero();
    for (int bank = 0; bank < BANKS; bank++)
      if (page_word[bank] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Status bits and counters reach the register block by a snapshot that lags by up to 30 cycles.
  task automatic check_status(input bit exact_skips);
    logic [31:0] status;
    logic [31:0] skipped;
    repeat (40) @(posedge clk);
    read_ok(ADDR_STATUS, status);
    if (status[2:0] !== 3'b111)
      fail($sformatf("STATUS %08h at the end of case %s lacks ready, idle or ingest_enabled", status, case_name));
    for (int lane = 0; lane < LANES; lane++) begin
      int want_skips;
      if (status[8 + lane] !== (expect_malformed[lane] != 0))
        fail($sformatf("STATUS malformed bit of lane %0d is %0d, %0d malformed documents expected", lane,
                       status[8 + lane], expect_malformed[lane]));
      if (status[16 + lane] !== (expect_deep[lane] != 0))
        fail($sformatf("STATUS too-deep bit of lane %0d is %0d, %0d deep documents expected", lane,
                       status[16 + lane], expect_deep[lane]));
      read_ok(ADDR_SKIPPED + 12'(4 * lane), skipped);
      want_skips = expect_skip[lane] + old_entry_tokens[lane];
      if (switch_beat[lane] >= 0)
        $display("lane %0d: %0d records used the replaced entry, the write finished at lane beat %0d", lane,
                 old_entry_tokens[lane], switch_beat[lane]);
      if (exact_skips && skipped[15:0] != 16'(want_skips))
        fail($sformatf("SKIPPED%0d is %0d, expected %0d", lane, skipped[15:0], want_skips));
    end
    command_ok(CMD_CLEAR);
    repeat (40) @(posedge clk);
    read_ok(ADDR_STATUS, status);
    if (status[23:8] !== 16'd0)
      fail($sformatf("STATUS %08h after clear status", status));
    for (int lane = 0; lane < LANES; lane++)
      expect_read(ADDR_SKIPPED + 12'(4 * lane), 32'h0000_ffff, 32'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_malformed[lane] = 0;
      expect_deep[lane] = 0;
      expect_skip[lane] = 0;
      old_entry_tokens[lane] = 0;
    end
  endtask

  // Ends every case: the final flush follows STATUS.idle at once, so a token still held in a
  // lane when idle reads 1 stays in an unflushed page and shows as missing.
  task automatic finish_case(input bit exact_skips);
    longint tokens_before;
    longint pages_before;
    longint flushed_before;
    tokens_before = case_tokens_start;
    pages_before = case_pages_start;
    flushed_before = case_flush_start;
    wait_lanes(200000);
    wait_idle();
    command_ok(CMD_FLUSH);
    wait_tokens(20000);
    wait_egress_quiet();
    check_status(exact_skips);
    $display("case %s: %0d tokens checked, %0d pages, %0d closed by flush", case_name,
             tokens_received - tokens_before, pages_received - pages_before, flush_pages - flushed_before);
    case_tokens_start = tokens_received;
    case_pages_start = pages_received;
    case_flush_start = flush_pages;
  endtask

  task automatic setup_case(input string name);
    load_case(name);
    clear_scoreboard();
    load_group(0, OKAY);
    apply_config(1'b1);
  endtask

  task automatic run_case(input string name);
    reset_core_only();
    setup_case(name);
    start_all_lanes();
    finish_case(1'b1);
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint cycles;
    longint start;
    longint window_start;
    longint window_end;
    longint rate;
    cycles = 20000;
    void'($value$plusargs("cycles=%d", cycles));
    reset_both();
    setup_case("workload");
    egress_ready_percent = 100;
    ingest_gap_percent = 0;
    start = clk_cycle;
    window_start = start + cycles / 10;
    window_end = start + cycles;
    while (clk_cycle < window_end) begin
      @(negedge clk);
      if (clk_cycle == window_start) begin
        window_tokens = 0;
        window_open = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() < 64)
          start_lane(lane);
    end
    window_open = 1'b0;
    rate = window_tokens * 1000 / (window_end - window_start);
    finish_case(1'b1);
    $display("FIGURE tokens_per_kcycle %0d", rate);
  endtask

  // PARSING
  task automatic run_parse();
    reset_both();
    ingest_gap_percent = 20;
    egress_ready_percent = 70;
    run_case("parse_keys");
    run_case("parse_probe");
    run_case("parse_errors");
    ingest_gap_percent = 0;
    egress_ready_percent = 100;
    run_case("parse_shapes");
    run_case("parse_splits");
    run_case("parse_deep");
    run_case("parse_wide");
    run_case("parse_range_clear");
    run_case("parse_range_outside");
    run_case("parse_one_flat");
    run_case("parse_one_nested");
    run_case("parse_one_array");
    ingest_gap_percent = 10;
    egress_ready_percent = 90;
    run_case("parse_edges");
    run_case("parse_hash");
    run_case("parse_link");
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    longint start;
    longint stop;
    longint rate;
    longint stalled;
    reset_both();

    // egress held low
    reset_core_only();
    setup_case("bp_hold");
    egress_hold = 1'b1;
    start_all_lanes();
    stalled = 0;
    repeat (4000) begin
      @(negedge clk);
      if (ing_tvalid != 8'd0 && (ing_tvalid & ing_tready) == 8'd0)
        stalled++;
    end
    if (egr_tvalid === 8'd0)
      fail("no bank offered a page while egr_tready was held low");
    if (stalled < 1000)
      fail($sformatf("ingest stalled only %0d cycles while the egress was held", stalled));
    egress_hold = 1'b0;
    finish_case(1'b1);

    // all lanes into one bank
    egress_ready_percent = 60;
    run_case("bp_onebank");
    egress_ready_percent = 100;

    // 30-token burst to one column, one token a cycle, from each lane in turn
    reset_core_only();
    setup_case("bp_burst");
    for (int lane = 0; lane < LANES; lane++) begin
      start_lane(lane);
      wait_lanes(10000);
      if (record_cycle[lane].size() != 30)
        fail($sformatf("burst lane %0d marked %0d beats", lane, record_cycle[lane].size()));
      if (record_cycle[lane][29] - record_cycle[lane][0] != 29)
        fail($sformatf("30-token burst of lane %0d took %0d cycles at the ingest port", lane,
                       record_cycle[lane][29] - record_cycle[lane][0] + 1));
      $display("burst of 30 single-column tokens from lane %0d accepted in %0d cycles", lane,
               record_cycle[lane][29] - record_cycle[lane][0] + 1);
      record_cycle[lane].delete();
      wait_idle();
    end
    finish_case(1'b1);

    // sustained single column
    reset_core_only();
    setup_case("bp_column");
    start_lane(0);
    start = clk_cycle + 500;
    stop = start + 3000;
    wait (clk_cycle >= start);
    window_tokens = 0;
    window_open = 1'b1;
    wait (clk_cycle >= stop);
    window_open = 1'b0;
    rate = window_tokens * 1000 / (stop - start);
    if (!(lane_queue[0].size() != 0 || lane_holding[0]))
      fail("single-column stream ran out before the end of its window");
    finish_case(1'b1);
    $display("FIGURE single_column_tokens_per_kcycle %0d", rate);
    if (rate < 700 || rate > 740)
      fail($sformatf("single column sustained %0d tokens per 1000 cycles against 8/11 of one", rate));
  endtask

  // SCHEMA WRITES
  task automatic run_schema();
    int resp;
    logic [31:0] status;
    reset_both();

    // writes and flushes during traffic, then a key replaced under traffic
    reset_core_only();
    setup_case("schema_switch");
    ingest_gap_percent = 10;
    egress_ready_percent = 80;
    start_all_lanes();
    repeat (300) @(negedge clk);
    load_group(1, OKAY);
    command_ok(CMD_FLUSH);
    repeat (200) @(negedge clk);
    load_group(2, OKAY);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      switch_beat[lane] = lane_accepted[lane];
    load_group(3, OKAY);
    command_ok(CMD_FLUSH);
    finish_case(1'b1);
    ingest_gap_percent = 0;
    egress_ready_percent = 100;

    // every entry written again, and CONFIG applied again, while keys probe a chain of eight
    reset_core_only();
    setup_case("schema_restart");
    start_all_lanes();
    for (int round = 0; round < 2; round++) begin
      repeat (20) @(negedge clk);
      load_group(0, OKAY);
      apply_config(1'b1);
    end
    if (lanes_empty())
      fail("schema_restart traffic ended before the last write");
    finish_case(1'b1);

    // commits during rst_n, right after it, during the clear and after it
    load_case("schema_reset");
    clear_scoreboard();
    core_reset_begin();
    repeat (4) @(posedge clk);
    load_group(1, ERROR);
    if (group_line(2) == 0)
      fail("case schema_reset has no entry for the first cycle after rst_n");
    stage_entry(trie_mem[group_line(2)][71:64], trie_mem[group_line(2)][63:0]);
    begin
      int id;
      logic [31:0] unused;
      @(posedge hclk);
      ahb_issue(1'b1, ADDR_COMMAND, CMD_ENTRY, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
      @(negedge hclk);
      core_reset_end();
      ahb_wait(id, unused, resp);
      if (resp != ERROR)
        fail($sformatf("commit in the first cycle after rst_n ended with %s", resp_text(resp)));
    end
    drop_lanes();
    reset_egress();
    repeat (100) @(posedge clk);
    load_group(3, ERROR);
    do
      read_ok(ADDR_STATUS, status);
    while (!status[0] && clk_cycle < reset_released_cycle + 2000);
    if (clk_cycle < reset_released_cycle + 260)
      fail("core_ready rose before the clear could finish");

    // beats wait at the ports while the schema loads
    for (int lane = 0; lane < LANES; lane++) begin
      first_ready_cycle[lane] = -1;
      first_accept_cycle[lane] = -1;
    end
    start_all_lanes();
    load_group(0, OKAY);
    load_group(4, OKAY);
    repeat (20) @(negedge clk);
    apply_config(1'b1);
    repeat (20) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (first_ready_cycle[lane] < 0 || first_accept_cycle[lane] != first_ready_cycle[lane])
        fail($sformatf("lane %0d: waiting beat taken in cycle %0d, ing_tready first high in %0d", lane,
                       first_accept_cycle[lane], first_ready_cycle[lane]));
    finish_case(1'b1);

    // command codes and sizes
    command(0, ERROR, resp);
    command(5, ERROR, resp);
    command(6, ERROR, resp);
    command(7, ERROR, resp);
    begin
      int id;
      logic [31:0] unused;
      ahb_issue(1'b1, ADDR_COMMAND, CMD_FLUSH, 3'd1, HTRANS_NONSEQ, 1'b1, 0, id);
      ahb_wait(id, unused, resp);
      if (resp != ERROR)
        fail($sformatf("halfword COMMAND write ended with %s", resp_text(resp)));
      ahb_issue(1'b1, ADDR_COMMAND, CMD_FLUSH, 3'd0, HTRANS_NONSEQ, 1'b1, 0, id);
      ahb_wait(id, unused, resp);
      if (resp != ERROR)
        fail($sformatf("byte COMMAND write ended with %s", resp_text(resp)));
    end
    expect_read(ADDR_STATUS, 32'h0000_0007, 32'h0000_0007);
  endtask

  // RESETS UNDER TRAFFIC
  task automatic check_fabric_zero();
    expect_read(ADDR_CONFIG, 32'hffff_ffff, 32'd0);
    expect_read(ADDR_ENTRY_ADDR, 32'hffff_ffff, 32'd0);
    expect_read(ADDR_ENTRY_LO, 32'hffff_ffff, 32'd0);
    expect_read(ADDR_ENTRY_HI, 32'hffff_ffff, 32'd0);
  endtask

  // The first transfer after hresetn is queued before the reset ends, so its address phase
  // meets the first rising edge with hresetn high.
  task automatic fabric_reset_first_access(input int cycles);
    int id [3];
    logic [31:0] data;
    int resp;
    @(posedge hclk);
    fabric_reset_cycles = cycles;
    ahb_issue(1'b1, ADDR_ENTRY_ADDR, 32'h0000_005a, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[0]);
    ahb_issue(1'b0, ADDR_ENTRY_ADDR, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[1]);
    ahb_issue(1'b0, ADDR_ID, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[2]);
    ahb_wait(id[0], data, resp);
    if (resp != OKAY)
      fail($sformatf("first write after hresetn ended with %s", resp_text(resp)));
    ahb_wait(id[1], data, resp);
    if (resp != OKAY || data !== 32'h0000_005a)
      fail($sformatf("first read after hresetn gave %08h with %s", data, resp_text(resp)));
    ahb_wait(id[2], data, resp);
    if (resp != OKAY || data !== 32'h5348_5201)
      fail($sformatf("ID read after hresetn gave %08h", data));
    config_enable_shadow = 1'b0;
    write_ok(ADDR_ENTRY_ADDR, 32'd0);
  endtask

  task automatic run_reset();
    int resp;
    logic [31:0] status;
    logic [31:0] config_before;
    int errors_seen;
    int okays_seen;
    reset_both();

    // rst_n alone in mid-traffic, with a command in flight
    setup_case("reset_traffic");
    ingest_gap_percent = 5;
    egress_ready_percent = 90;
    start_all_lanes();
    repeat (1500) @(negedge clk);
    read_ok(ADDR_CONFIG, config_before);
    begin
      int id;
      logic [31:0] unused;
      ahb_issue(1'b1, ADDR_COMMAND, CMD_FLUSH, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
      @(negedge hclk);
      @(negedge hclk);
      core_reset_begin();
      ahb_wait(id, unused, resp);
      $display("flush in flight at rst_n ended with %s", resp_text(resp));
      write_ok(ADDR_ENTRY_LO, 32'h1234_5678);
      expect_read(ADDR_ENTRY_LO, 32'hffff_ffff, 32'h1234_5678);
      repeat (4) @(posedge hclk);
      expect_read(ADDR_STATUS, 32'h0000_0001, 32'd0);
      #(clk_period * 20);
      drop_lanes();
      reset_egress();
      clear_scoreboard();
      core_reset_end();
    end
    expect_read(ADDR_CONFIG, 32'hffff_ffff, config_before);
    start_all_lanes();
    wait_core_ready();
    repeat (50) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      first_ready_cycle[lane] = -1;
      first_accept_cycle[lane] = -1;
    end
    load_group(0, OKAY);
    apply_config(1'b1);
    repeat (20) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (first_ready_cycle[lane] < 0 || first_accept_cycle[lane] != first_ready_cycle[lane])
        fail($sformatf("lane %0d: first beat after the clear taken in cycle %0d, ing_tready first high in %0d", lane,
                       first_accept_cycle[lane], first_ready_cycle[lane]));
    finish_case(1'b1);

    // hresetn alone in mid-traffic, with a command in flight
    start_all_lanes();
    repeat (800) @(negedge clk);
    begin
      int id;
      logic [31:0] unused;
      ahb_issue(1'b1, ADDR_COMMAND, CMD_FLUSH, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
      @(negedge hclk);
      @(negedge hclk);
      fabric_reset_first_access(5);
      ahb_wait(id, unused, resp);
      if (resp == ERROR)
        fail("the flush in flight at hresetn ended with ERROR");
      $display("flush in flight at hresetn: %s", resp == OKAY ? "ended before the reset" : "response lost");
    end
    check_fabric_zero();
    write_ok(ADDR_CONFIG, config_word(1'b1));
    finish_case(1'b0);

    // minimum lengths, alone and together
    core_reset(8);
    wait_core_ready();
    setup_case("reset_short");
    start_all_lanes();
    finish_case(1'b1);

    fabric_reset_first_access(2);
    check_fabric_zero();
    write_ok(ADDR_CONFIG, config_word(1'b1));
    start_all_lanes();
    finish_case(1'b1);

    fork
      fabric_reset_first_access(2);
      core_reset(8);
    join
    check_fabric_zero();
    wait_core_ready();
    setup_case("reset_short");
    start_all_lanes();
    finish_case(1'b1);

    // rst_n in each cycle of a command crossing from hclk to clk, at shifting hclk phases
    errors_seen = 0;
    okays_seen = 0;
    for (int step = 0; step < 24; step++) begin
      int id;
      logic [31:0] unused;
      @(posedge hclk);
      hclk_stretch = 0.37 * clk_period;
      @(posedge hclk);
      ahb_issue(1'b1, ADDR_COMMAND, (step % 2) ? CMD_CLEAR : CMD_ENTRY, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
      @(negedge hclk);
      #(clk_period * step * 0.8);
      assert_core_reset();
      #(clk_period * 8);
      core_reset_end();
      ahb_wait(id, unused, resp);
      if (resp == ERROR)
        errors_seen++;
      else if (resp == OKAY)
        okays_seen++;
      else
        fail("command cut by rst_n gave no response");
      reset_egress();
      wait_core_ready();
      command_ok(CMD_CLEAR);
    end
    $display("rst_n sweep over a command transfer: %0d ERROR, %0d OKAY", errors_seen, okays_seen);
    if (errors_seen == 0)
      fail("no command cut by rst_n ended with ERROR");

    // commands that start after rst_n falls, during the reset or the clear, all end with ERROR
    for (int step = 0; step < 24; step++) begin
      int id;
      logic [31:0] unused;
      int code;
      code = (step % 4 == 0) ? CMD_ENTRY : (step % 4 == 1) ? CMD_CONFIG : (step % 4 == 2) ? CMD_FLUSH : CMD_CLEAR;
      @(posedge hclk);
      hclk_stretch = 0.37 * clk_period;
      @(posedge hclk);
      #(clk_period * 0.2);
      assert_core_reset();
      fork
        begin
          #(clk_period * 8);
          core_reset_end();
        end
        begin
          #(clk_period * step * 0.45);
          ahb_issue(1'b1, ADDR_COMMAND, code, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
        end
      join
      ahb_wait(id, unused, resp);
      if (resp != ERROR)
        fail($sformatf("command %0d issued %0.2f cycles after rst_n fell ended with %s", code, step * 0.45,
                       resp_text(resp)));
      reset_egress();
      wait_core_ready();
    end
    command_ok(CMD_CLEAR);

    // hresetn at each point of a flush, and a command at once after it
    okays_seen = 0;
    for (int step = 0; step < 20; step++) begin
      int id;
      logic [31:0] unused;
      ahb_issue(1'b1, ADDR_COMMAND, CMD_FLUSH, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
      @(negedge hclk);
      #(clk_period * step * 1.7);
      fabric_reset(2);
      ahb_wait(id, unused, resp);
      if (resp == ERROR)
        fail($sformatf("flush cut by hresetn at step %0d ended with ERROR", step));
      if (resp == OKAY)
        okays_seen++;
      command_ok(CMD_CLEAR);
    end
    $display("hresetn sweep over a flush: %0d OKAY, %0d responses lost", okays_seen, 20 - okays_seen);
    check_fabric_zero();
    apply_config(1'b1);
    setup_case("reset_short");
    start_all_lanes();
    finish_case(1'b1);

    // in test mode rst_n reaches the core without the synchronizer
    scan_mode = 1'b1;
    repeat (4) @(negedge clk);
    if (ing_tready !== 8'hff)
      fail($sformatf("ing_tready is %02h before the reset in test mode", ing_tready));
    assert_core_reset();
    repeat (2) @(posedge clk);
    #(clk_period / 4.0);
    if (ing_tready !== 8'd0)
      fail($sformatf("ing_tready is %02h two edges after rst_n fell in test mode", ing_tready));
    @(negedge clk);
    drop_lanes();
    reset_egress();
    core_reset_end();
    repeat (12) @(negedge clk);
    scan_mode = 1'b0;
    clear_scoreboard();
    wait_core_ready();
    setup_case("reset_short");
    start_all_lanes();
    finish_case(1'b1);
  endtask

  // LANE RATE
  // Each lane streams alone with tvalid held, so the bank side is never the limit. The lane
  // queues fill within the first records, after which the port takes beats at the lane's own rate.
  task automatic measure_lane(input int lane);
    longint span;
    int records;
    int wanted;
    record_cycle[lane].delete();
    start_lane(lane);
    wait_lanes(100000);
    records = record_cycle[lane].size();
    if (records < 12)
      fail($sformatf("case %s marked only %0d records", case_name, records));
    span = record_cycle[lane][records - 1] - record_cycle[lane][4];
    wanted = case_period_cycles * (records - 5);
    $display("rate %s lane %0d: %0d cycles for %0d records of %0d beats, expected %0d", case_name, lane, span,
             records - 5, case_period_beats, wanted);
    if (span > wanted + 2 || span < wanted - 2)
      fail($sformatf("case %s lane %0d took %0d cycles for %0d records, expected %0d", case_name, lane, span,
                     records - 5, wanted));
    record_cycle[lane].delete();
  endtask

  task automatic run_rate();
    reset_both();
    setup_case("rate_warm");
    for (int lane = 0; lane < LANES; lane++)
      measure_lane(lane);
    finish_case(1'b1);
    reset_core_only();
    setup_case("rate_cold");
    measure_lane(0);
    measure_lane(5);
    finish_case(1'b1);
    reset_core_only();
    setup_case("rate_probe");
    measure_lane(3);
    measure_lane(6);
    finish_case(1'b1);
  endtask

  // REGISTER BLOCK
  typedef enum int {ACCESS_RO, ACCESS_RW, ACCESS_WO} access_t;

  typedef struct {
    logic [11:0] offset;
    string       name;
    access_t     access;
    logic [31:0] writable;
    logic [31:0] reset;
    bit          from_core;                  // value comes from the core
  } register_t;

  localparam int REGISTERS = 15;

  // Every offset not in this table answers ERROR.
  register_t register_map [REGISTERS] = '{
    '{12'h000, "ID",         ACCESS_RO, 32'h0000_0000, 32'h5348_5201, 1'b0},
    '{12'h004, "CONFIG",     ACCESS_RW, 32'h00ff_0103, 32'h0000_0000, 1'b0},
    '{12'h008, "ENTRY_ADDR", ACCESS_RW, 32'h0000_00ff, 32'h0000_0000, 1'b0},
    '{12'h00C, "ENTRY_LO",   ACCESS_RW, 32'hffff_ffff, 32'h0000_0000, 1'b0},
    '{12'h010, "ENTRY_HI",   ACCESS_RW, 32'h7fff_ffff, 32'h0000_0000, 1'b0},
    '{12'h014, "COMMAND",    ACCESS_WO, 32'h0000_0007, 32'h0000_0000, 1'b0},
    '{12'h018, "STATUS",     ACCESS_RO, 32'h0000_0000, 32'h0000_0000, 1'b1},
    '{12'h020, "SKIPPED0",   ACCESS_RO, 32'h0000_0000, 32'h0000_0000, 1'b0},
    '{12'h024, "SKIPPED1",   ACCESS_RO, 32'h0000_0000, 32'h0000_0000, 1'b0},
    '{12'h028, "SKIPPED2",   ACCESS_RO, 32'h0000_0000, 32'h0000_0000, 1'b0},
    '{12'h02C, "SKIPPED3",   ACCESS_RO, 32'h0000_0000, 32'h0000_0000, 1'b0},
    '{12'h030, "SKIPPED4",   ACCESS_RO, 32'h0000_0000, 32'h0000_0000, 1'b0},
    '{12'h034, "SKIPPED5",   ACCESS_RO, 32'h0000_0000, 32'h0000_0000, 1'b0},
    '{12'h038, "SKIPPED6",   ACCESS_RO, 32'h0000_0000, 32'h0000_0000, 1'b0},
    '{12'h03C, "SKIPPED7",   ACCESS_RO, 32'h0000_0000, 32'h0000_0000, 1'b0}
  };

  localparam int COMMAND_CODES = 8;

  // Loops over the map, the command codes and the sizes run to these counts rather than to
  // constants, because a constant bound is unrolled in the compiled testbench, and nested walks
  // then grow it several times over.
  int map_size = REGISTERS;
  int code_count = COMMAND_CODES;
  int size_count = 8;

  function automatic int map_index(input logic [11:0] addr);
    for (int index = 0; index < map_size; index++)
      if (register_map[index].offset == {addr[11:2], 2'b00})
        return index;
    return -1;
  endfunction

  function automatic string offset_text(input logic [11:0] addr);
    int index;
    index = map_index(addr);
    if (index < 0)
      return $sformatf("unlisted %03h", addr);
    return $sformatf("%03h (%s)", addr, register_map[index].name);
  endfunction

  // COMMAND CODES
  // The command that each code of a COMMAND write starts. Every other code answers ERROR.
  string command_map [COMMAND_CODES] = '{
    "none", "write entry", "flush", "apply config", "clear status", "none", "none", "none"
  };

  // Response of one NONSEQ transfer. A transfer that waits behind a command in flight gets the
  // same answer once it is taken.
  function automatic int model_response(input bit write, input logic [11:0] addr, input logic [2:0] size,
                                        input logic [31:0] data, input bit ready);
    int index;
    index = map_index(addr);
    if (size != 3'd2 || index < 0)
      return ERROR;
    if (write && register_map[index].access == ACCESS_WO)
      return (command_map[data[2:0]] != "none" && ready) ? OKAY : ERROR;
    return OKAY;
  endfunction

  // REGISTER WALKS
  // Transfers go out back to back, each with the response and read data that the model above
  // gives. Reads are compared on the whole word, so bits outside a register's fields must read
  // zero. Under traffic STATUS and SKIPPED are held to bounds instead (judge_live).
  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          resp;
    bit          judge_data;
    logic [31:0] data;
  } walk_step_t;

  walk_step_t  walk_steps [$];
  logic [31:0] map_value [REGISTERS];        // read data each listed register must give
  bit          map_ready = 1'b1;             // core_ready as the register block sees it
  bit          walk_live = 1'b0;             // traffic is flowing
  string       walk_state = "idle";
  logic [15:0] live_flags;                   // malformed and too-deep bits read so far
  logic [15:0] live_skipped [LANES];

  int          walk_pending = 0;             // issued and not yet judged
  int          walk_judged = 0;
  longint      walk_start = 0;

  // Names the state for the messages, and logs the transfers judged in the state before.
  task automatic walk_begin(input string state);
    if (walk_judged != 0)
      $display("walk %s: %0d transfers judged in cycles %0d to %0d", walk_state, walk_judged, walk_start, clk_cycle);
    walk_state = state;
    walk_judged = 0;
    walk_start = clk_cycle;
  endtask

  function automatic string size_text(input logic [2:0] size);
    if (size == 3'd2)
      return "";
    return $sformatf(" of size %0d", size);
  endfunction

  task automatic walk_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input logic [2:0] size);
    walk_step_t step;
    int index;
    index = map_index(addr);
    ahb_issue(write, addr, wdata, size, HTRANS_NONSEQ, 1'b1, 0, step.id);
    step.write = write;
    step.addr = addr;
    step.size = size;
    step.wdata = wdata;
    step.resp = model_response(write, addr, size, wdata, map_ready);
    step.judge_data = !write && step.resp == OKAY;
    step.data = step.judge_data ? map_value[index] : 32'd0;
    if (write && step.resp == OKAY && register_map[index].access == ACCESS_RW)
      map_value[index] = wdata & register_map[index].writable;
    walk_steps.push_back(step);
    walk_pending++;
  endtask

  function automatic bit from_status(input logic [11:0] addr);
    return addr == ADDR_STATUS || (addr >= ADDR_SKIPPED && addr < ADDR_SKIPPED + 12'(4 * LANES));
  endfunction

  // Under traffic a flag or a count may lag its event by the snapshot, but it never goes back,
  // never runs ahead of the documents queued so far and never shows in another lane.
  task automatic judge_live(input logic [11:0] addr, input logic [31:0] data);
    logic [15:0] allowed;
    int lane;
    int limit;
    if ($isunknown(data))
      fail($sformatf("%s: read of %s gave %08h", walk_state, offset_text(addr), data));
    if (addr == ADDR_STATUS) begin
      for (lane = 0; lane < LANES; lane++) begin
        allowed[lane] = expect_malformed[lane] != 0;
        allowed[8 + lane] = expect_deep[lane] != 0;
      end
      if (data[0] !== 1'b1 || data[2] !== map_value[map_index(ADDR_STATUS)][2] || data[7:3] != 5'd0
          || data[31:24] != 8'd0)
        fail($sformatf("%s: STATUS read %08h, expected core_ready 1, ingest_enabled %0d and no bit outside the fields",
                       walk_state, data, map_value[map_index(ADDR_STATUS)][2]));
      if ((data[23:8] & ~allowed) != 16'd0)
        fail($sformatf("%s: STATUS %08h sets error bits outside %04h, the lanes given such documents", walk_state,
                       data, allowed));
      if ((live_flags & ~data[23:8]) != 16'd0)
        fail($sformatf("%s: STATUS %08h dropped error bits %04h read before", walk_state, data, live_flags));
      live_flags = data[23:8];
    end else begin
      lane = int'(addr - ADDR_SKIPPED) / 4;
      limit = expect_skip[lane] > 65535 ? 65535 : expect_skip[lane];
      if (data[31:16] != 16'd0 || int'(data[15:0]) < int'(live_skipped[lane]) || int'(data[15:0]) > limit)
        fail($sformatf("%s: SKIPPED%0d read %08h, expected %0d to %0d", walk_state, lane, data,
                       live_skipped[lane], limit));
      live_skipped[lane] = data[15:0];
    end
  endtask

  // One process judges every walk transfer in the order of issue, as its response arrives, and
  // walk_judge waits until all are judged. A command that ends with OKAY must have held its data
  // phase while it crossed to the core and back, through two synchronizers of two stages, so for
  // at least four hclk cycles.
  initial begin : walk_judge_process
    logic [31:0] data;
    int resp;
    walk_step_t step;
    forever begin
      wait (walk_pending != 0);
      step = walk_steps.pop_front();
      ahb_wait(step.id, data, resp);
      walk_judged++;
      if (resp != step.resp) begin
        if (step.write && step.addr[11:2] == ADDR_COMMAND[11:2])
          fail($sformatf("%s: COMMAND write of code %0d%s ended with %s, expected %s", walk_state, step.wdata[2:0],
                         size_text(step.size), resp_text(resp), resp_text(step.resp)));
        fail($sformatf("%s: %s of %s%s ended with %s, expected %s", walk_state, access_text(step.write),
                       offset_text(step.addr), size_text(step.size), resp_text(resp), resp_text(step.resp)));
      end
      if (step.write && resp == OKAY && step.addr[11:2] == ADDR_COMMAND[11:2] && ahb_result_waits[step.id % 4096] < 4)
        fail($sformatf("%s: COMMAND write of code %0d ended after %0d wait states", walk_state, step.wdata[2:0],
                       ahb_result_waits[step.id % 4096]));
      if (step.judge_data) begin
        if (walk_live && from_status(step.addr))
          judge_live(step.addr, data);
        else if (data !== step.data)
          fail($sformatf("%s: read of %s gave %08h, expected %08h", walk_state, offset_text(step.addr), data,
                         step.data));
      end
      walk_pending--;
    end
  end

  task automatic walk_judge();
    wait (walk_pending == 0);
  endtask

  task automatic walk_read_map();
    for (int index = 0; index < map_size; index++)
      walk_transfer(1'b0, register_map[index].offset, 32'd0, 3'd2);
  endtask

  // The fabric registers, and STATUS and the SKIPPED registers as the core should give them.
  task automatic map_set(input logic [31:0] config_value, input logic [31:0] entry_addr, input logic [31:0] entry_lo,
                         input logic [31:0] entry_hi, input logic [31:0] status);
    for (int index = 0; index < map_size; index++)
      map_value[index] = register_map[index].from_core ? status : register_map[index].reset;
    map_value[map_index(ADDR_CONFIG)] = config_value;
    map_value[map_index(ADDR_ENTRY_ADDR)] = entry_addr;
    map_value[map_index(ADDR_ENTRY_LO)] = entry_lo;
    map_value[map_index(ADDR_ENTRY_HI)] = entry_hi;
  endtask

  task automatic map_status(input logic [2:0] flags);
    logic [31:0] status;
    status = {8'd0, 8'd0, 8'd0, 5'd0, flags};
    for (int lane = 0; lane < LANES; lane++) begin
      status[8 + lane] = expect_malformed[lane] != 0;
      status[16 + lane] = expect_deep[lane] != 0;
      map_value[map_index(ADDR_SKIPPED + 12'(4 * lane))] = expect_skip[lane] > 65535 ? 32'hffff : 32'(expect_skip[lane]);
    end
    map_value[map_index(ADDR_STATUS)] = status;
  endtask

  // Every word offset. The whole map is read back after every 64 words, so that a write which
  // reaches a register from an unlisted offset is found near that offset. A write to an RW
  // register is undone at once.
  task automatic walk_window();
    for (int word = 0; word < 1024; word++) begin
      logic [11:0] addr;
      int index;
      logic [31:0] value;
      addr = 12'(4 * word);
      index = map_index(addr);
      if (index < 0) begin
        walk_transfer(1'b0, addr, 32'd0, 3'd2);
        walk_transfer(1'b1, addr, 32'hffff_ffff, 3'd2);
      end else begin
        value = map_value[index];
        walk_transfer(1'b0, addr, 32'd0, 3'd2);
        case (register_map[index].access)
          ACCESS_RW: begin
            walk_transfer(1'b1, addr, ~value, 3'd2);
            walk_transfer(1'b0, addr, 32'd0, 3'd2);
            walk_transfer(1'b1, addr, value, 3'd2);
          end
          // COMMAND takes code 0 with every other bit set, which must end with ERROR and start
          // nothing. The command walks below give the other codes.
          ACCESS_WO: begin
            walk_transfer(1'b1, addr, ~register_map[index].writable, 3'd2);
            walk_transfer(1'b0, addr, 32'd0, 3'd2);
          end
          default: begin
            walk_transfer(1'b1, addr, ~value, 3'd2);
            walk_transfer(1'b0, addr, 32'd0, 3'd2);
          end
        endcase
      end
      if (word % 64 == 63) begin
        walk_read_map();
        walk_judge();
      end
    end
  endtask

  // Every listed register read, written with its inverse and read with the whole map, and an RW
  // register written back.
  task automatic walk_listed();
    for (int index = 0; index < map_size; index++) begin
      logic [31:0] value;
      value = map_value[index];
      walk_transfer(1'b0, register_map[index].offset, 32'd0, 3'd2);
      if (register_map[index].access != ACCESS_WO) begin
        walk_transfer(1'b1, register_map[index].offset, ~value, 3'd2);
        walk_read_map();
        if (register_map[index].access == ACCESS_RW)
          walk_transfer(1'b1, register_map[index].offset, value, 3'd2);
      end
    end
    walk_read_map();
    walk_judge();
  endtask

  // Each size read and written at a listed and an unlisted offset. A write carries a valid
  // command code, or the inverse of the register, and the word write is undone at the end.
  logic [11:0] size_listed [8] = '{ADDR_COMMAND, ADDR_CONFIG, ADDR_ENTRY_LO, ADDR_COMMAND, ADDR_STATUS,
                                   ADDR_ENTRY_HI, 12'h034, ADDR_ENTRY_ADDR};
  logic [11:0] size_unlisted [8] = '{12'h01C, 12'h040, 12'h7A0, 12'hFFC, 12'h01C, 12'h100, 12'h3F8, 12'h044};

  task automatic walk_sizes();
    logic [31:0] word_value;
    word_value = map_value[map_index(size_listed[2])];
    for (int size = 0; size < size_count; size++) begin
      logic [11:0] addr;
      logic [31:0] value;
      addr = size_listed[size];
      value = (addr == ADDR_COMMAND) ? CMD_FLUSH : ~map_value[map_index(addr)];
      walk_transfer(1'b0, addr, 32'd0, 3'(size));
      walk_transfer(1'b1, addr, value, 3'(size));
      walk_transfer(1'b0, size_unlisted[size], 32'd0, 3'(size));
      walk_transfer(1'b1, size_unlisted[size], 32'hffff_ffff, 3'(size));
    end
    walk_read_map();
    walk_transfer(1'b1, size_listed[2], word_value, 3'd2);
    walk_judge();
  endtask

  task automatic walk_command(input int code);
    walk_transfer(1'b1, ADDR_COMMAND, {29'h0aa5_5a5a, 3'(code)}, 3'd2);
    walk_judge();
  endtask

  task automatic walk_write(input logic [11:0] addr, input logic [31:0] data);
    walk_transfer(1'b1, addr, data, 3'd2);
    walk_judge();
  endtask

  // STATUS and the SKIPPED registers after their lag: three hclk cycles for the flags, a snapshot
  // of up to 30 clk cycles for the rest.
  task automatic walk_status_settled();
    repeat (40) @(posedge clk);
    repeat (4) @(posedge hclk);
    walk_read_map();
    walk_judge();
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] addr, input logic [31:0] data);
    int id;
    logic [31:0] unused;
    int resp;
    ahb_issue(write, addr, data, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
    ahb_wait(id, unused, resp);
    if (resp != ERROR)
      fail($sformatf("%s of unlisted %03h ended with %s", access_text(write), addr, resp_text(resp)));
  endtask

  task automatic expect_writable(input logic [31:0] config_value, input logic [31:0] entry_addr,
                                 input logic [31:0] entry_lo, input logic [31:0] entry_hi);
    expect_read(ADDR_CONFIG, 32'h00ff_0103, config_value);
    expect_read(ADDR_ENTRY_ADDR, 32'h0000_00ff, entry_addr);
    expect_read(ADDR_ENTRY_LO, 32'hffff_ffff, entry_lo);
    expect_read(ADDR_ENTRY_HI, 32'h7fff_ffff, entry_hi);
  endtask

  task automatic expect_ingest_enabled(input bit enabled);
    repeat (4) @(posedge hclk);
    expect_read(ADDR_STATUS, 32'h0000_0004, {29'd0, enabled, 2'd0});
  endtask

  // An unlisted write cut by hresetn. Step 0 lowers hresetn in the transfer's address phase, step 1
  // in the first cycle of its ERROR and step 2 in the second. The first transfer after the reset
  // is queued before it ends.
  task automatic unlisted_under_fabric_reset(input int step);
    int id;
    logic [31:0] unused;
    int resp;
    ahb_issue(1'b1, 12'h7A0, 32'hffff_ffff, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id);
    wait (ahb_data_active && ahb_data.id == id);
    if (step == 0)
      hresetn = 1'b0;
    else
      repeat (step - 1) @(posedge hclk);
    fabric_reset_first_access(2);
    ahb_wait(id, unused, resp);
    if (resp != ABORTED)
      fail($sformatf("unlisted write cut by hresetn at step %0d ended with %s", step, resp_text(resp)));
    expect_writable(32'd0, 32'd0, 32'd0, 32'd0);
  endtask

  task automatic run_registers();
    int id [8];
    logic [31:0] data;
    int resp;
    reset_both();
    check_fabric_zero();
    expect_read(ADDR_ID, 32'hffff_ffff, 32'h5348_5201);
    expect_read(ADDR_COMMAND, 32'hffff_ffff, 32'd0);
    expect_read(ADDR_STATUS, 32'h00ff_ff07, 32'h0000_0003);

    // fields
    write_ok(ADDR_CONFIG, 32'hffff_ffff);
    expect_read(ADDR_CONFIG, 32'h00ff_0103, 32'h00ff_0103);
    write_ok(ADDR_CONFIG, 32'h0012_0002);
    expect_read(ADDR_CONFIG, 32'h00ff_0103, 32'h0012_0002);
    write_ok(ADDR_ENTRY_ADDR, 32'h0000_00c3);
    expect_read(ADDR_ENTRY_ADDR, 32'h0000_00ff, 32'h0000_00c3);
    write_ok(ADDR_ENTRY_LO, 32'hdead_beef);
    expect_read(ADDR_ENTRY_LO, 32'hffff_ffff, 32'hdead_beef);
    write_ok(ADDR_ENTRY_HI, 32'h7bcd_ef01);
    expect_read(ADDR_ENTRY_HI, 32'h7fff_ffff, 32'h7bcd_ef01);
    write_ok(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, 32'hffff_ffff, 32'h5348_5201);

    // unlisted addresses
    foreach (id[index]) begin
      logic [11:0] addr;
      addr = (index == 0) ? 12'h01C : (index == 1) ? 12'h040 : (index == 2) ? 12'h7A0 : (index == 3) ? 12'hFFC :
             (index == 4) ? 12'h100 : 12'(12'h044 + 4 * index);
      expect_refused(1'b0, addr, 32'd0);
      expect_refused(1'b1, addr, 32'hffff_ffff);
      expect_refused(1'b0, addr, 32'd0);
    end
    ahb_issue(1'b1, 12'h01C, 32'hffff_ffff, 3'd1, HTRANS_NONSEQ, 1'b1, 0, id[0]);
    ahb_wait(id[0], data, resp);
    if (resp != ERROR)
      fail($sformatf("halfword write to 01c ended with %s", resp_text(resp)));
    expect_writable(32'h0012_0002, 32'h0000_00c3, 32'hdead_beef, 32'h7bcd_ef01);

    // every word offset of the window
    walk_begin("registers written");
    map_set(32'h0012_0002, 32'h0000_00c3, 32'hdead_beef, 32'h7bcd_ef01, 32'h0000_0003);
    walk_window();
    walk_begin("done");
    expect_writable(32'h0012_0002, 32'h0000_00c3, 32'hdead_beef, 32'h7bcd_ef01);

    // sizes other than a word
    for (int size = 0; size < size_count; size++) begin
      if (size == 2)
        continue;
      ahb_issue(1'b1, ADDR_ENTRY_LO, 32'h0bad_0bad, 3'(size), HTRANS_NONSEQ, 1'b1, 0, id[0]);
      ahb_wait(id[0], data, resp);
      if (resp != ERROR)
        fail($sformatf("write of size %0d ended with %s", size, resp_text(resp)));
      ahb_issue(1'b0, ADDR_ID, 32'd0, 3'(size), HTRANS_NONSEQ, 1'b1, 0, id[0]);
      ahb_wait(id[0], data, resp);
      if (resp != ERROR)
        fail($sformatf("read of size %0d ended with %s", size, resp_text(resp)));
    end
    expect_read(ADDR_ENTRY_LO, 32'hffff_ffff, 32'hdead_beef);

    // back to back, with IDLE and BUSY between
    ahb_issue(1'b1, ADDR_ENTRY_LO, 32'h0000_1111, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[0]);
    ahb_issue(1'b0, ADDR_ENTRY_LO, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[1]);
    ahb_issue(1'b1, ADDR_ENTRY_LO, 32'h0000_2222, 3'd2, HTRANS_BUSY, 1'b1, 0, id[2]);
    ahb_issue(1'b1, ADDR_ENTRY_HI, 32'h0000_3333, 3'd2, HTRANS_SEQ, 1'b1, 0, id[3]);
    ahb_issue(1'b1, ADDR_ENTRY_LO, 32'h0000_4444, 3'd2, HTRANS_IDLE, 1'b1, 0, id[4]);
    ahb_issue(1'b0, ADDR_ENTRY_HI, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[5]);
    ahb_issue(1'b0, ADDR_ENTRY_LO, 32'd0, 3'd2, HTRANS_SEQ, 1'b1, 0, id[6]);
    ahb_wait(id[1], data, resp);
    if (resp != OKAY || data !== 32'h0000_1111)
      fail($sformatf("read right after a write gave %08h", data));
    ahb_wait(id[5], data, resp);
    if (resp != OKAY || data !== 32'h0000_3333)
      fail($sformatf("SEQ write after BUSY gave %08h", data));
    ahb_wait(id[6], data, resp);
    if (resp != OKAY || data !== 32'h0000_1111)
      fail($sformatf("BUSY or IDLE transfer changed ENTRY_LO to %08h", data));

    // another slave's wait states around our own transfers
    ahb_issue(1'b1, ADDR_ENTRY_LO, 32'h5555_5555, 3'd2, HTRANS_NONSEQ, 1'b0, 3, id[0]);
    ahb_issue(1'b1, ADDR_ENTRY_LO, 32'h6666_6666, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[1]);
    ahb_issue(1'b0, ADDR_ENTRY_LO, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b0, 4, id[2]);
    ahb_issue(1'b0, ADDR_ENTRY_LO, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[3]);
    ahb_issue(1'b1, ADDR_COMMAND, CMD_CLEAR, 3'd2, HTRANS_NONSEQ, 1'b0, 5, id[4]);
    ahb_issue(1'b0, ADDR_ENTRY_HI, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[5]);
    ahb_wait(id[3], data, resp);
    if (resp != OKAY || data !== 32'h6666_6666)
      fail($sformatf("ENTRY_LO read %08h after transfers to another slave", data));
    ahb_wait(id[5], data, resp);
    if (resp != OKAY || data !== 32'h0000_3333)
      fail($sformatf("ENTRY_HI read %08h after a COMMAND write to another slave", data));

    // an ERROR followed at once by a transfer
    ahb_issue(1'b1, ADDR_CONFIG, 32'h0000_0001, 3'd0, HTRANS_NONSEQ, 1'b1, 0, id[0]);
    ahb_issue(1'b0, ADDR_CONFIG, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[1]);
    ahb_wait(id[0], data, resp);
    if (resp != ERROR)
      fail("byte write to CONFIG was not refused");
    ahb_wait(id[1], data, resp);
    if (resp != OKAY || (data & 32'h00ff_0103) !== 32'h0012_0002)
      fail($sformatf("CONFIG read %08h after a refused byte write", data));

    // unlisted transfers back to back with a register write, a command and each other
    ahb_issue(1'b0, 12'h7A0, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[0]);
    ahb_issue(1'b1, ADDR_CONFIG, 32'h0012_0102, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[1]);
    ahb_issue(1'b1, 12'h01C, 32'hffff_ffff, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[2]);
    ahb_issue(1'b1, ADDR_COMMAND, CMD_CONFIG, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[3]);
    ahb_issue(1'b1, 12'hFFC, 32'hffff_ffff, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[4]);
    ahb_issue(1'b0, 12'h040, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[5]);
    ahb_issue(1'b0, ADDR_CONFIG, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[6]);
    for (int index = 0; index < 7; index++) begin
      ahb_wait(id[index], data, resp);
      if (resp != ((index == 1 || index == 3 || index == 6) ? OKAY : ERROR))
        fail($sformatf("transfer %0d of the unlisted sequence ended with %s", index, resp_text(resp)));
    end
    if ((data & 32'h00ff_0103) !== 32'h0012_0102)
      fail($sformatf("CONFIG read %08h after a write between unlisted transfers", data));
    expect_ingest_enabled(1'b1);

    // unlisted transfers held behind a command in flight
    write_ok(ADDR_CONFIG, 32'h0012_0002);
    ahb_issue(1'b1, ADDR_COMMAND, CMD_CONFIG, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[0]);
    ahb_issue(1'b1, 12'h7A0, 32'hffff_ffff, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[1]);
    ahb_issue(1'b1, ADDR_COMMAND, CMD_FLUSH, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[2]);
    ahb_issue(1'b0, 12'h01C, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[3]);
    ahb_issue(1'b0, ADDR_ENTRY_LO, 32'd0, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[4]);
    for (int index = 0; index < 5; index++) begin
      ahb_wait(id[index], data, resp);
      if (resp != ((index == 1 || index == 3) ? ERROR : OKAY))
        fail($sformatf("transfer %0d of the commands with unlisted transfers ended with %s", index,
                       resp_text(resp)));
      if ((index == 0 || index == 2) && ahb_result_waits[id[index] % 4096] < 2)
        fail($sformatf("command %0d held the bus for %0d cycles only", index, ahb_result_waits[id[index] % 4096]));
    end
    if (data !== 32'h6666_6666)
      fail($sformatf("ENTRY_LO read %08h after commands with unlisted transfers", data));
    expect_ingest_enabled(1'b0);
    expect_writable(32'h0012_0002, 32'h0000_00c3, 32'h6666_6666, 32'h0000_3333);

    // unlisted transfers cut by hresetn
    for (int step = 0; step < 3; step++)
      unlisted_under_fabric_reset(step);
    write_ok(ADDR_CONFIG, 32'h0012_0002);
    write_ok(ADDR_ENTRY_ADDR, 32'h0000_00c3);
    write_ok(ADDR_ENTRY_LO, 32'h6666_6666);
    write_ok(ADDR_ENTRY_HI, 32'h0000_3333);

    // four commands back to back, at shifting hclk phases
    for (int step = 0; step < 8; step++) begin
      @(posedge hclk);
      hclk_stretch = 0.37 * clk_period;
      @(posedge hclk);
      for (int index = 0; index < 4; index++)
        ahb_issue(1'b1, ADDR_COMMAND, (index == 1) ? CMD_FLUSH : CMD_CLEAR, 3'd2, HTRANS_NONSEQ, 1'b1, 0, id[index]);
      for (int index = 0; index < 4; index++) begin
        ahb_wait(id[index], data, resp);
        if (resp != OKAY)
          fail($sformatf("command %0d of four back to back ended with %s", index, resp_text(resp)));
      end
    end

    // status registers during rst_n
    core_reset_begin();
    #(clk_period * 10);
    expect_read(ADDR_STATUS, 32'h0000_0005, 32'd0);
    expect_read(ADDR_ENTRY_LO, 32'hffff_ffff, 32'h6666_6666);
    core_reset_end();
    drop_lanes();
    reset_egress();
    wait_core_ready();
    expect_read(ADDR_CONFIG, 32'h00ff_0103, 32'h0012_0002);
    setup_case("reset_short");
    start_all_lanes();
    finish_case(1'b1);
  endtask

  // REGISTER WALKS FROM EVERY STATE
  bit walk_feeding = 1'b0;

  // Keeps every lane's queue filled with the loaded case while walk_feeding is set.
  task automatic feed_lanes();
    while (walk_feeding) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() < 64)
          start_lane(lane);
    end
  endtask

  function automatic longint beats_taken();
    longint total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += lane_accepted[lane];
    return total;
  endfunction

  task automatic map_flag(input int position, input bit value);
    logic [31:0] status;
    status = map_value[map_index(ADDR_STATUS)];
    status[position] = value;
    map_value[map_index(ADDR_STATUS)] = status;
  endtask

  // Pairs of a command and a transfer that waits behind it in its address phase. The command
  // is a clear status or a code that answers ERROR, so the core's state stays as it is.
  int behind_count = 0;

  task automatic walk_behind(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [2:0] size);
    int code;
    code = (behind_count % 3 != 0) ? CMD_CLEAR : (behind_count % 12 == 0) ? 0 : 4 + (behind_count % 12) / 3;
    behind_count++;
    walk_transfer(1'b1, ADDR_COMMAND, code, 3'd2);
    walk_transfer(write, addr, data, size);
    if (behind_count % 16 == 0)
      walk_judge();
  endtask

  task automatic walk_in_flight();
    for (int index = 0; index < map_size; index++)
      walk_behind(1'b0, register_map[index].offset, 32'd0, 3'd2);
    for (int index = 0; index < map_size; index++)
      if (register_map[index].access != ACCESS_WO)
        walk_behind(1'b1, register_map[index].offset, ~map_value[index], 3'd2);
    walk_read_map();
    for (int index = 0; index < map_size; index++)
      if (register_map[index].access == ACCESS_RW)
        walk_behind(1'b1, register_map[index].offset, 32'd0, 3'd2);
    walk_behind(1'b0, 12'h7A0, 32'd0, 3'd2);
    walk_behind(1'b1, 12'h01C, 32'hffff_ffff, 3'd2);
    for (int size = 0; size < size_count; size++) begin
      if (size == 2)
        continue;
      walk_behind(1'b0, size_listed[size], 32'd0, 3'(size));
      walk_behind(1'b1, size_listed[size], size_listed[size] == ADDR_COMMAND ? CMD_FLUSH : 32'hffff_ffff, 3'(size));
      walk_behind(1'b1, size_unlisted[size], 32'hffff_ffff, 3'(size));
    end
    for (int code = 0; code < code_count; code++)
      walk_behind(1'b1, ADDR_COMMAND, code, 3'd2);
    walk_judge();
    walk_status_settled();
  endtask

  // Errors and skips counted, with no traffic. A code that answers ERROR must leave every count
  // and the applied CONFIG as they are, the legal codes but clear status too, and clear status
  // must zero every count.
  task automatic walk_counted(input string state);
    logic [63:0] last_entry;
    last_entry = trie_mem[entry_count][63:0];
    walk_begin(state);
    wait_lanes(400000);
    wait_idle();
    command_ok(CMD_FLUSH);
    wait_tokens(20000);
    wait_egress_quiet();
    map_status(3'b111);
    walk_status_settled();
    walk_listed();
    walk_sizes();
    walk_write(ADDR_CONFIG, config_word(1'b0));
    for (int code = 0; code < code_count; code++)
      if (command_map[code] == "none")
        walk_command(code);
    walk_status_settled();
    walk_write(ADDR_ENTRY_ADDR, {24'd0, trie_mem[entry_count][71:64]});
    walk_write(ADDR_ENTRY_LO, last_entry[31:0]);
    walk_write(ADDR_ENTRY_HI, {1'b0, last_entry[62:32]});
    walk_command(CMD_ENTRY);
    walk_command(CMD_FLUSH);
    walk_write(ADDR_CONFIG, config_word(1'b1));
    walk_command(CMD_CONFIG);
    walk_status_settled();
    walk_command(CMD_CLEAR);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_malformed[lane] = 0;
      expect_deep[lane] = 0;
      expect_skip[lane] = 0;
    end
    map_status(3'b111);
    walk_begin({state, ", then clear status"});
    walk_status_settled();
    walk_listed();
    $display("case %s: %0d tokens checked, %0d pages, %0d closed by flush", case_name,
             tokens_received - case_tokens_start, pages_received - case_pages_start, flush_pages - case_flush_start);
    case_tokens_start = tokens_received;
    case_pages_start = pages_received;
    case_flush_start = flush_pages;
  endtask

  // Polls STATUS until core_ready rises after rst_n, with ingest_enabled low all the while.
  task automatic walk_wait_ready();
    logic [31:0] status;
    longint limit;
    limit = clk_cycle + 2000;
    do begin
      read_ok(ADDR_STATUS, status);
      if (status[2] !== 1'b0 || status[31:3] !== 29'd0)
        fail($sformatf("%s: STATUS read %08h, with no command applied since rst_n", walk_state, status));
      if (clk_cycle > limit)
        fail($sformatf("%s: core_ready did not rise, STATUS %08h", walk_state, status));
    end while (!status[0]);
  endtask

  // Apply config goes first in the clear, because a command that the core took there would
  // hold the bridge until the clear ends and keep the later codes out.
  int clear_codes [COMMAND_CODES] = '{3, 0, 1, 2, 4, 5, 6, 7};

  task automatic run_registers_live();
    longint flushed;
    longint stop;
    logic [79:0] key_line;
    logic [79:0] last_line;

    // hresetn over, rst_n still held from time zero
    wait (fabric_reset_cycles == 0);
    repeat (2) @(posedge hclk);
    assert_core_reset();
    walk_begin("rst_n held");
    map_ready = 1'b0;
    map_set(32'd0, 32'd0, 32'd0, 32'd0, 32'd0);
    walk_listed();
    walk_sizes();
    walk_write(ADDR_CONFIG, 32'h0000_0100);
    for (int code = 0; code < code_count; code++)
      walk_command(code);
    walk_read_map();
    walk_judge();

    // every code again in the clear after rst_n, with ingest enable staged
    walk_begin("clear after rst_n");
    core_reset_end();
    for (int index = 0; index < code_count; index++)
      walk_command(clear_codes[index]);
    if (clk_cycle >= reset_released_cycle + 255)
      fail($sformatf("the commands of the clear took until %0d cycles after rst_n", clk_cycle - reset_released_cycle));
    walk_wait_ready();
    map_ready = 1'b1;
    map_value[map_index(ADDR_STATUS)] = 32'h0000_0003;
    walk_status_settled();

    // both resets just over
    reset_both();
    walk_begin("both resets");
    map_set(32'd0, 32'd0, 32'd0, 32'd0, 32'h0000_0003);
    walk_listed();
    walk_sizes();
    walk_write(ADDR_CONFIG, 32'h0000_0100);
    for (int code = 0; code < 4; code++) begin
      walk_command(code);
      if (code == CMD_CONFIG)
        map_flag(2, 1'b1);
      walk_status_settled();
    end
    walk_write(ADDR_CONFIG, 32'd0);
    for (int code = 4; code < code_count; code++) begin
      walk_command(code);
      walk_status_settled();
    end
    walk_command(CMD_CONFIG);
    map_flag(2, 1'b0);
    walk_status_settled();

    // a command in flight
    walk_begin("behind a command");
    walk_in_flight();

    // traffic through every lane
    walk_begin("under traffic");
    setup_case("walk_traffic");
    key_line = trie_mem[1];
    last_line = trie_mem[entry_count];
    map_set(config_word(1'b1), {24'd0, last_line[71:64]}, last_line[31:0], {1'b0, last_line[62:32]}, 32'h0000_0005);
    live_flags = '0;
    foreach (live_skipped[lane])
      live_skipped[lane] = '0;
    walk_live = 1'b1;
    walk_feeding = 1'b1;
    fork
      feed_lanes();
    join_none
    stop = clk_cycle + 2000;
    while (beats_taken() <= 200 && clk_cycle <= stop)
      @(negedge clk);
    if (beats_taken() <= 200)
      fail("walk_traffic did not start");

    // Codes that answer ERROR, with an empty entry for a key in use and ingest off staged, so
    // that a write entry, flush or apply config started by any of them shows.
    walk_write(ADDR_ENTRY_ADDR, {24'd0, key_line[71:64]});
    walk_write(ADDR_ENTRY_LO, 32'd0);
    walk_write(ADDR_ENTRY_HI, 32'd0);
    walk_write(ADDR_CONFIG, config_word(1'b0));
    flushed = flush_pages;
    for (int code = 0; code < code_count; code++)
      if (command_map[code] == "none")
        walk_command(code);
    repeat (300) @(negedge clk);
    if (flush_pages != flushed)
      fail($sformatf("under traffic: %0d pages closed by flush after the codes that answer ERROR",
                     flush_pages - flushed));
    walk_read_map();
    walk_judge();

    // legal codes, each with its effect
    walk_write(ADDR_ENTRY_LO, key_line[31:0]);
    walk_write(ADDR_ENTRY_HI, {1'b0, key_line[62:32]});
    walk_command(CMD_ENTRY);
    walk_write(ADDR_CONFIG, config_word(1'b1));
    walk_command(CMD_CONFIG);
    walk_command(CMD_FLUSH);
    stop = clk_cycle + 2000;
    while (flush_pages == flushed && clk_cycle <= stop)
      @(negedge clk);
    if (flush_pages == flushed)
      fail("under traffic: no page closed by flush after COMMAND code 2");
    walk_write(ADDR_CONFIG, config_word(1'b0));
    walk_command(CMD_CONFIG);
    map_flag(2, 1'b0);
    walk_status_settled();
    walk_write(ADDR_CONFIG, config_word(1'b1));
    walk_command(CMD_CONFIG);
    map_flag(2, 1'b1);

    // every word offset while the lanes stream
    walk_window();
    walk_feeding = 1'b0;
    walk_live = 1'b0;
    $display("traffic: %0d beats taken by the end of the walk", beats_taken());

    walk_counted("errors and skips counted");
    walk_begin("done");
  endtask

  // Every counter is driven to 0xFFFF and past it. This run is longer than sign-off allows.
  task automatic run_registers_saturate();
    longint start;
    reset_both();
    setup_case("walk_saturate");
    map_set(config_word(1'b1), {24'd0, trie_mem[entry_count][71:64]}, trie_mem[entry_count][31:0],
            {1'b0, trie_mem[entry_count][62:32]}, 32'd0);
    while (expect_skip[0] <= 65535)
      start_all_lanes();
    start = clk_cycle;
    wait_lanes(400000);
    $display("walk_saturate: %0d skips a lane in %0d cycles", expect_skip[0], clk_cycle - start);
    walk_counted("counters full");
    walk_begin("done");
  endtask

  // LATENCY TRAFFIC
  // Traffic for the latency testbench in tests/latency, which watches the partitions. Lanes
  // send one at a time, and the bench checks the tokens as in every other run.
  task automatic run_latency();
    reset_both();
    setup_case("latency_pairs");
    for (int lane = 0; lane < LANES; lane++) begin
      start_lane(lane);
      wait_lanes(10000);
      wait_idle();
    end
    finish_case(1'b1);
    reset_core_only();
    setup_case("latency_collision");
    start_lane(0);
    finish_case(1'b1);
  endtask

  // WATCHDOG AND RUN SELECTION
  // Each limit is about three times the run's length on the current design.
  initial begin
    longint limit_ns;
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    case (test)
      "workload": limit_ns = 80_000;
      "reset": limit_ns = 90_000;
      "backpressure": limit_ns = 60_000;
      "rate": limit_ns = 50_000;
      "parse": limit_ns = 200_000;
      "registers": limit_ns = 45_000;
      "registers_live": limit_ns = 90_000;
      "registers_saturate": limit_ns = 300_000;
      default: limit_ns = 40_000;
    endcase
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", limit_ns));
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ingest_random = ingest_random ^ (32'(seed) * 32'h9e37_79b9);
    egress_random = egress_random ^ (32'(seed) * 32'h85eb_ca6b);
    bench_random = bench_random ^ (32'(seed) * 32'hc2b2_ae35);
    if (ingest_random == 0)
      ingest_random = 1;
    if (egress_random == 0)
      egress_random = 1;
    if (bench_random == 0)
      bench_random = 1;
    clear_scoreboard();
    #(clk_period * 3);
    if (test_name == "workload")
      run_workload();
    else if (test_name == "parse")
      run_parse();
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "schema")
      run_schema();
    else if (test_name == "reset")
      run_reset();
    else if (test_name == "rate")
      run_rate();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "registers_live")
      run_registers_live();
    else if (test_name == "registers_saturate")
      run_registers_saturate();
    else if (test_name == "latency")
      run_latency();
    else
      fail($sformatf("unknown test %s", test_name));
    $display("FIGURE cycles %0d", clk_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
