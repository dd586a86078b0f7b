// The bank half of shr_lane: the three bank units and their four macros.
module bank_harness #(
  parameter int CHUNK_BYTES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               bank_id,
  input  logic                     xin_valid,
  input  logic [2:0]               xin_lane,
  input  logic [4:0]               xin_column,
  input  logic [3:0]               xin_rep,
  input  logic [3:0]               xin_def,
  input  logic [3:0]               xin_len,
  input  logic                     xin_last,
  input  logic [8*CHUNK_BYTES-1:0] xin_chunk,
  output logic                     xin_credit,
  input  logic                     flush_req,
  output logic                     flush_ack,
  output logic                     ready,
  output logic                     idle,
  output logic                     egr_tvalid,
  output logic [63:0]              egr_tdata,
  output logic                     egr_tlast,
  input  logic                     egr_credit
);

  // TOKENS
  logic                     tok_valid;
  logic [2:0]               tok_lane;
  logic [4:0]               tok_column;
  logic [3:0]               tok_rep;
  logic [3:0]               tok_def;
  logic [3:0]               tok_len;
  logic                     tok_last;
  logic [8*CHUNK_BYTES-1:0] tok_chunk;
  logic                     tok_ready;
  logic                     ingress_idle;

  bank_ingress #(.CHUNK_BYTES(CHUNK_BYTES)) u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .idle       (ingress_idle)
  );

  // APPEND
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
  logic        append_idle;
  logic        drain_idle;

  bank_append #(.CHUNK_BYTES(CHUNK_BYTES)) u_append (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .flush_req         (flush_req),
    .flush_ack         (flush_ack),
    .ready             (ready),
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

  // DRAIN
  bank_drain u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bank_id           (bank_id),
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

  // MACROS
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

  assign idle = ingress_idle & append_idle;

endmodule
