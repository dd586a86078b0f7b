// Lane partition: one document stream parsed into tokens, and one column bank.
module shr_lane #(
  parameter int CHUNK_BYTES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // ingest, west edge
  input  logic                     ing_tvalid,
  input  logic [127:0]             ing_tdata,
  input  logic [15:0]              ing_tkeep,
  input  logic                     ing_tlast,
  output logic                     ing_credit,

  // egress, east edge
  output logic                     egr_tvalid,
  output logic [63:0]              egr_tdata,
  output logic                     egr_tlast,
  input  logic                     egr_credit,

  // tokens to the crossbar
  output logic                     xout_valid,
  output logic [2:0]               xout_bank,
  output logic [4:0]               xout_column,
  output logic [3:0]               xout_rep,
  output logic [3:0]               xout_def,
  output logic [3:0]               xout_len,
  output logic                     xout_last,
  output logic [8*CHUNK_BYTES-1:0] xout_chunk,
  input  logic                     xout_credit,

  // tokens from the crossbar
  input  logic                     xin_valid,
  input  logic [2:0]               xin_lane,
  input  logic [4:0]               xin_column,
  input  logic [3:0]               xin_rep,
  input  logic [3:0]               xin_def,
  input  logic [3:0]               xin_len,
  input  logic                     xin_last,
  input  logic [8*CHUNK_BYTES-1:0] xin_chunk,
  output logic                     xin_credit,

  // commands and status
  input  logic                     sch_valid,
  input  logic [1:0]               sch_op,
  input  logic [7:0]               sch_addr,
  input  logic [62:0]              sch_data,
  input  logic [2:0]               sch_bank,  // instance number, tied at the top
  output logic                     sch_ack,
  output logic                     sts_ready,
  output logic                     sts_idle,
  output logic                     sts_malformed,
  output logic                     sts_deep,
  output logic                     sts_skip,

  // scan
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  localparam int CHUNK_BITS = 8 * CHUNK_BYTES;
  localparam int EVENT_BITS = 16 + CHUNK_BITS;

  localparam logic [1:0] OP_ENTRY = 2'd0;
  localparam logic [1:0] OP_FLUSH = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // Chains are stitched in the layout.
  assign scan_out = 8'd0;

  // RESET
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // COMMAND REGISTER
  logic        command_valid;
  logic [1:0]  command_op;
  logic [7:0]  command_addr;
  logic [62:0] command_data;
  logic [2:0]  bank_number;

  always_ff @(posedge clk) begin
    if (!reset_n)
      command_valid <= 1'b0;
    else
      command_valid <= sch_valid;
  end

  always_ff @(posedge clk) begin
    command_op <= sch_op;
    command_addr <= sch_addr;
    command_data <= sch_data;
    bank_number <= sch_bank;
  end

  logic entry_write;
  logic flush_request;
  logic config_write;
  logic status_clear;

  assign entry_write = command_valid && command_op == OP_ENTRY;
  assign flush_request = command_valid && command_op == OP_FLUSH;
  assign config_write = command_valid && command_op == OP_CONFIG;
  assign status_clear = command_valid && command_op == OP_CLEAR;

  // CONFIGURATION
  logic [7:0] last_leaf;

  always_ff @(posedge clk) begin
    if (!reset_n)
      last_leaf <= 8'd0;
    else if (config_write)
      last_leaf <= command_data[23:16];
  end

  // L0 INGRESS
  logic         front_advance;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_count;
  logic         beat_last;
  logic         beat_bad;
  logic         ingress_idle;

  lane_ingress u_ingress (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .ing_tvalid (ing_tvalid),
    .ing_tdata  (ing_tdata),
    .ing_tkeep  (ing_tkeep),
    .ing_tlast  (ing_tlast),
    .ing_credit (ing_credit),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_count (beat_count),
    .beat_last  (beat_last),
    .beat_bad   (beat_bad),
    .beat_take  (front_advance),
    .idle       (ingress_idle)
  );

  // L1 CLASSIFY
  logic         class_valid;
  logic [127:0] class_data;
  logic         class_last;
  logic         class_bad;
  logic [15:0]  class_live;
  logic [15:0]  class_quote;
  logic [15:0]  class_backslash;
  logic [15:0]  class_open_object;
  logic [15:0]  class_open_array;
  logic [15:0]  class_close_object;
  logic [15:0]  class_close_array;
  logic [15:0]  class_colon;
  logic [15:0]  class_comma;
  logic [15:0]  class_white;

  lane_classify u_classify (
    .clk          (clk),
    .rst_n        (reset_n),
    .advance      (front_advance),
    .in_valid     (beat_valid),
    .in_data      (beat_data),
    .in_count     (beat_count),
    .in_last      (beat_last),
    .in_bad       (beat_bad),
    .out_valid    (class_valid),
    .out_data     (class_data),
    .out_last     (class_last),
    .out_bad      (class_bad),
    .live         (class_live),
    .quote        (class_quote),
    .backslash    (class_backslash),
    .open_object  (class_open_object),
    .open_array   (class_open_array),
    .close_object (class_close_object),
    .close_array  (class_close_array),
    .colon        (class_colon),
    .comma        (class_comma),
    .white        (class_white)
  );

  // L2 STRINGS
  logic         string_valid;
  logic [127:0] string_data;
  logic         string_last;
  logic         string_bad;
  logic [15:0]  string_live;
  logic [15:0]  string_in_string;
  logic [15:0]  string_delimiter;
  logic [15:0]  string_open_object;
  logic [15:0]  string_open_array;
  logic [15:0]  string_close_object;
  logic [15:0]  string_close_array;
  logic [15:0]  string_colon;
  logic [15:0]  string_comma;
  logic [15:0]  string_white;
  logic [15:0]  string_other;

  lane_string u_string (
    .clk             (clk),
    .rst_n           (reset_n),
    .advance         (front_advance),
    .in_valid        (class_valid),
    .in_data         (class_data),
    .in_last         (class_last),
    .in_bad          (class_bad),
    .in_live         (class_live),
    .in_quote        (class_quote),
    .in_backslash    (class_backslash),
    .in_open_object  (class_open_object),
    .in_open_array   (class_open_array),
    .in_close_object (class_close_object),
    .in_close_array  (class_close_array),
    .in_colon        (class_colon),
    .in_comma        (class_comma),
    .in_white        (class_white),
    .out_valid       (string_valid),
    .out_data        (string_data),
    .out_last        (string_last),
    .out_bad         (string_bad),
    .live            (string_live),
    .in_string       (string_in_string),
    .delimiter       (string_delimiter),
    .open_object     (string_open_object),
    .open_array      (string_open_array),
    .close_object    (string_close_object),
    .close_array     (string_close_array),
    .colon           (string_colon),
    .comma           (string_comma),
    .white           (string_white),
    .other           (string_other)
  );

  // L3 DEPTH
  logic         depth_valid;
  logic [127:0] depth_data;
  logic         depth_last;
  logic         depth_bad;
  logic [15:0]  depth_live;
  logic [15:0]  depth_in_string;
  logic [15:0]  depth_delimiter;
  logic [15:0]  depth_open_object;
  logic [15:0]  depth_open_array;
  logic [15:0]  depth_close_object;
  logic [15:0]  depth_close_array;
  logic [15:0]  depth_colon;
  logic [15:0]  depth_comma;
  logic [15:0]  depth_white;
  logic [15:0]  depth_other;
  logic [63:0]  depth_level;

  lane_depth u_depth (
    .clk             (clk),
    .rst_n           (reset_n),
    .advance         (front_advance),
    .in_valid        (string_valid),
    .in_data         (string_data),
    .in_last         (string_last),
    .in_bad          (string_bad),
    .in_live         (string_live),
    .in_in_string    (string_in_string),
    .in_delimiter    (string_delimiter),
    .in_open_object  (string_open_object),
    .in_open_array   (string_open_array),
    .in_close_object (string_close_object),
    .in_close_array  (string_close_array),
    .in_colon        (string_colon),
    .in_comma        (string_comma),
    .in_white        (string_white),
    .in_other        (string_other),
    .out_valid       (depth_valid),
    .out_data        (depth_data),
    .out_last        (depth_last),
    .out_bad         (depth_bad),
    .live            (depth_live),
    .in_string       (depth_in_string),
    .delimiter       (depth_delimiter),
    .open_object     (depth_open_object),
    .open_array      (depth_open_array),
    .close_object    (depth_close_object),
    .close_array     (depth_close_array),
    .colon           (depth_colon),
    .comma           (depth_comma),
    .white           (depth_white),
    .other           (depth_other),
    .depth           (depth_level)
  );

  // L4 FIELDS
  logic                  fields_take;
  logic                  key0_valid;
  logic [3:0]            key0_level;
  logic [23:0]           key0_hash;
  logic                  key1_valid;
  logic [3:0]            key1_level;
  logic [23:0]           key1_hash;
  logic [1:0]            key_pop;
  logic                  event_valid;
  logic [EVENT_BITS-1:0] event_word;
  logic                  event_pop;
  logic                  fields_idle;

  assign front_advance = !depth_valid || fields_take;

  lane_fields #(.CHUNK_BYTES(CHUNK_BYTES)) u_fields (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (depth_valid),
    .in_data         (depth_data),
    .in_last         (depth_last),
    .in_bad          (depth_bad),
    .in_live         (depth_live),
    .in_in_string    (depth_in_string),
    .in_delimiter    (depth_delimiter),
    .in_open_object  (depth_open_object),
    .in_open_array   (depth_open_array),
    .in_close_object (depth_close_object),
    .in_close_array  (depth_close_array),
    .in_colon        (depth_colon),
    .in_comma        (depth_comma),
    .in_white        (depth_white),
    .in_other        (depth_other),
    .in_depth        (depth_level),
    .take            (fields_take),
    .key0_valid      (key0_valid),
    .key0_level      (key0_level),
    .key0_hash       (key0_hash),
    .key1_valid      (key1_valid),
    .key1_level      (key1_level),
    .key1_hash       (key1_hash),
    .key_pop         (key_pop),
    .event_valid     (event_valid),
    .event_word      (event_word),
    .event_pop       (event_pop),
    .idle            (fields_idle)
  );

  // L5 LOOKUP
  logic        trie_ce;
  logic        trie_we;
  logic [7:0]  trie_addr;
  logic [63:0] trie_wdata;
  logic [63:0] trie_rdata;
  logic        write_done;
  logic        trie_ready;
  logic        result_valid;
  logic [30:0] result;
  logic        result_two;
  logic [30:0] result_next;
  logic [1:0]  result_pop;
  logic        lookup_idle;

  lane_lookup u_lookup (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .write_valid     (entry_write),
    .write_address   (command_addr),
    .write_entry     (command_data),
    .config_valid    (config_write),
    .config_hash_sel (command_data[1:0]),
    .write_done      (write_done),
    .ready           (trie_ready),
    .key0_valid      (key0_valid),
    .key0_level      (key0_level),
    .key0_hash       (key0_hash),
    .key1_valid      (key1_valid),
    .key1_level      (key1_level),
    .key1_hash       (key1_hash),
    .key_pop         (key_pop),
    .result_valid    (result_valid),
    .result          (result),
    .result_two      (result_two),
    .result_next     (result_next),
    .result_pop      (result_pop),
    .trie_ce         (trie_ce),
    .trie_we         (trie_we),
    .trie_addr       (trie_addr),
    .trie_wdata      (trie_wdata),
    .trie_rdata      (trie_rdata),
    .idle            (lookup_idle)
  );

  sram_256x64 u_trie (
    .clk   (clk),
    .ce    (trie_ce),
    .we    (trie_we),
    .addr  (trie_addr),
    .wdata (trie_wdata),
    .rdata (trie_rdata)
  );

  // L6 STACK AND EMIT
  logic                  token_valid;
  logic [7:0]            token_leaf;
  logic [3:0]            token_rep;
  logic [3:0]            token_def;
  logic [3:0]            token_len;
  logic                  token_last;
  logic [CHUNK_BITS-1:0] token_chunk;
  logic                  token_ready;
  logic                  lane_skip;
  logic                  lane_malformed;
  logic                  lane_deep;
  logic                  stack_idle;
  logic                  emit_idle;

  lane_stack #(.CHUNK_BYTES(CHUNK_BYTES)) u_stack (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .last_leaf    (last_leaf),
    .event_valid  (event_valid),
    .event_word   (event_word),
    .event_pop    (event_pop),
    .result_valid (result_valid),
    .result       (result),
    .result_two   (result_two),
    .result_next  (result_next),
    .result_pop   (result_pop),
    .token_valid  (token_valid),
    .token_leaf   (token_leaf),
    .token_rep    (token_rep),
    .token_def    (token_def),
    .token_len    (token_len),
    .token_last   (token_last),
    .token_chunk  (token_chunk),
    .token_ready  (token_ready),
    .skip         (lane_skip),
    .malformed    (lane_malformed),
    .deep         (lane_deep),
    .idle         (stack_idle)
  );

  lane_emit #(.CHUNK_BYTES(CHUNK_BYTES)) u_emit (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .token_valid (token_valid),
    .token_leaf  (token_leaf),
    .token_rep   (token_rep),
    .token_def   (token_def),
    .token_len   (token_len),
    .token_last  (token_last),
    .token_chunk (token_chunk),
    .token_ready (token_ready),
    .xout_valid  (xout_valid),
    .xout_bank   (xout_bank),
    .xout_column (xout_column),
    .xout_rep    (xout_rep),
    .xout_def    (xout_def),
    .xout_len    (xout_len),
    .xout_last   (xout_last),
    .xout_chunk  (xout_chunk),
    .xout_credit (xout_credit),
    .idle        (emit_idle)
  );

  // B0 BANK INGRESS
  logic                  tok_valid;
  logic [2:0]            tok_lane;
  logic [4:0]            tok_column;
  logic [3:0]            tok_rep;
  logic [3:0]            tok_def;
  logic [3:0]            tok_len;
  logic                  tok_last;
  logic [CHUNK_BITS-1:0] tok_chunk;
  logic                  tok_ready;
  logic                  bank_ingress_idle;

  bank_ingress #(.CHUNK_BYTES(CHUNK_BYTES)) u_bank_ingress (
    .clk        (clk),
    .rst_n      (reset_n),
    .xin_valid  (xin_valid),
    .xin_lane   (xin_lane),
    .xin_column (xin_column),
    .xin_rep    (xin_rep),
    .xin_def    (xin_def),
    .xin_len    (xin_len),
    .xin_last   (xin_last),
    .xin_chunk  (xin_chunk),
    .xin_credit (xin_credit),
    .tok_valid  (tok_valid),
    .tok_lane   (tok_lane),
    .tok_column (tok_column),
    .tok_rep    (tok_rep),
    .tok_def    (tok_def),
    .tok_len    (tok_len),
    .tok_last   (tok_last),
    .tok_chunk  (tok_chunk),
    .tok_ready  (tok_ready),
    .idle       (bank_ingress_idle)
  );

  // B1 BANK APPEND
  logic        flush_ack;
  logic        bank_ready;
  logic        append_idle;
  logic        tail_wen;
  logic [4:0]  tail_waddr;
  logic [45:0] tail_wdata;
  logic        tail_ren;
  logic [4:0]  tail_raddr;
  logic [45:0] tail_rdata;
  logic        even_ce;
  logic        even_we;
  logic [7:0]  even_addr;
  logic [63:0] even_wdata;
  logic [63:0] even_rdata;
  logic        odd_ce;
  logic        odd_we;
  logic [7:0]  odd_addr;
  logic [63:0] odd_wdata;
  logic [63:0] odd_rdata;
  logic        lvl_wen;
  logic [6:0]  lvl_waddr;
  logic [63:0] lvl_wdata;
  logic [63:0] lvl_wmask;
  logic        lvl_ren;
  logic [6:0]  lvl_raddr;
  logic [63:0] lvl_rdata;
  logic        drain_even_req;
  logic        drain_odd_req;
  logic [7:0]  drain_value_addr;
  logic        page_close_valid;
  logic [4:0]  page_close_column;
  logic        page_close_page;
  logic [3:0]  page_close_count;
  logic [15:0] page_close_seq;
  logic        page_close_flush;
  logic [63:0] page_full;

  bank_append #(.CHUNK_BYTES(CHUNK_BYTES)) u_bank_append (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .tok_valid         (tok_valid),
    .tok_lane          (tok_lane),
    .tok_column        (tok_column),
    .tok_rep           (tok_rep),
    .tok_def           (tok_def),
    .tok_len           (tok_len),
    .tok_last          (tok_last),
    .tok_chunk         (tok_chunk),
    .tok_ready         (tok_ready),
    .flush_req         (flush_request),
    .flush_ack         (flush_ack),
    .ready             (bank_ready),
    .idle              (append_idle),
    .tail_wen          (tail_wen),
    .tail_waddr        (tail_waddr),
    .tail_wdata        (tail_wdata),
    .tail_ren          (tail_ren),
    .tail_raddr        (tail_raddr),
    .tail_rdata        (tail_rdata),
    .even_ce           (even_ce),
    .even_we           (even_we),
    .even_addr         (even_addr),
    .even_wdata        (even_wdata),
    .odd_ce            (odd_ce),
    .odd_we            (odd_we),
    .odd_addr          (odd_addr),
    .odd_wdata         (odd_wdata),
    .lvl_wen           (lvl_wen),
    .lvl_waddr         (lvl_waddr),
    .lvl_wdata         (lvl_wdata),
    .lvl_wmask         (lvl_wmask),
    .drain_even_req    (drain_even_req),
    .drain_odd_req     (drain_odd_req),
    .drain_value_addr  (drain_value_addr),
    .page_close_valid  (page_close_valid),
    .page_close_column (page_close_column),
    .page_close_page   (page_close_page),
    .page_close_count  (page_close_count),
    .page_close_seq    (page_close_seq),
    .page_close_flush  (page_close_flush),
    .page_full         (page_full)
  );

  // B2 BANK DRAIN
  logic drain_idle;

  bank_drain u_bank_drain (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .bank_id           (bank_number),
    .page_close_valid  (page_close_valid),
    .page_close_column (page_close_column),
    .page_close_page   (page_close_page),
    .page_close_count  (page_close_count),
    .page_close_seq    (page_close_seq),
    .page_close_flush  (page_close_flush),
    .page_full         (page_full),
    .drain_even_req    (drain_even_req),
    .drain_odd_req     (drain_odd_req),
    .drain_value_addr  (drain_value_addr),
    .even_rdata        (even_rdata),
    .odd_rdata         (odd_rdata),
    .lvl_ren           (lvl_ren),
    .lvl_raddr         (lvl_raddr),
    .lvl_rdata         (lvl_rdata),
    .egr_tvalid        (egr_tvalid),
    .egr_tdata         (egr_tdata),
    .egr_tlast         (egr_tlast),
    .egr_credit        (egr_credit),
    .idle              (drain_idle)
  );

  // BANK MACROS
  sram_256x64 u_value_even (
    .clk   (clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  sram_256x64 u_value_odd (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  rf_128x64 u_levels (
    .clk   (clk),
    .wen   (lvl_wen),
    .waddr (lvl_waddr),
    .wdata (lvl_wdata),
    .wmask (lvl_wmask),
    .ren   (lvl_ren),
    .raddr (lvl_raddr),
    .rdata (lvl_rdata)
  );

  rf_32x46 u_tail (
    .clk   (clk),
    .wen   (tail_wen),
    .waddr (tail_waddr),
    .wdata (tail_wdata),
    .ren   (tail_ren),
    .raddr (tail_raddr),
    .rdata (tail_rdata)
  );

  // ACKNOWLEDGE AND STATUS
  logic lane_ack;

  always_ff @(posedge clk) begin
    if (!reset_n)
      lane_ack <= 1'b0;
    else
      lane_ack <= config_write || status_clear;
  end

  logic lane_idle;

  assign lane_idle = ingress_idle && !class_valid && !string_valid && !depth_valid
                   && fields_idle && lookup_idle && stack_idle && emit_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sch_ack <= 1'b0;
      sts_ready <= 1'b0;
      sts_idle <= 1'b0;
      sts_malformed <= 1'b0;
      sts_deep <= 1'b0;
      sts_skip <= 1'b0;
    end else begin
      sch_ack <= lane_ack || write_done || flush_ack;
      sts_ready <= trie_ready && bank_ready;
      sts_idle <= lane_idle && bank_ingress_idle && append_idle && drain_idle;
      sts_malformed <= lane_malformed;
      sts_deep <= lane_deep;
      sts_skip <= lane_skip;
    end
  end

endmodule
