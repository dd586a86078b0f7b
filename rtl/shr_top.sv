// Pilinite-SHR top level: eight lane partitions, the bays, the crossbar and the register block.
module shr_top #(
  parameter int CHUNK_BYTES = 8
) (
  input  logic [7:0]    ing_tvalid,
  output logic [7:0]    ing_tready,
  input  logic [1023:0] ing_tdata,
  input  logic [127:0]  ing_tkeep,
  input  logic [7:0]    ing_tlast,
  output logic [7:0]    egr_tvalid,
  input  logic [7:0]    egr_tready,
  output logic [511:0]  egr_tdata,
  output logic [7:0]    egr_tlast,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,
  input  logic          clk,
  input  logic          hclk,
  input  logic          rst_n,
  input  logic          hresetn,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [42:0]   scan_in,
  output logic [42:0]   scan_out
);

  localparam int CHUNK_BITS = 8 * CHUNK_BYTES;
  localparam int TOKEN_BITS = 21 + CHUNK_BITS;

  // RESETS
  logic [7:0] lane_rst_n;
  logic       west_rst_n;
  logic       xbar_rst_n;
  logic       east_rst_n;
  logic       control_rst_n;

  reset_pipe u_reset_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .lane_rst_n    (lane_rst_n),
    .west_rst_n    (west_rst_n),
    .xbar_rst_n    (xbar_rst_n),
    .east_rst_n    (east_rst_n),
    .control_rst_n (control_rst_n)
  );

  // PARTITION NETS
  logic [7:0]              lane_ing_tvalid;
  logic [1023:0]           lane_ing_tdata;
  logic [127:0]            lane_ing_tkeep;
  logic [7:0]              lane_ing_tlast;
  logic [7:0]              lane_ing_credit;
  logic [7:0]              lane_egr_tvalid;
  logic [511:0]            lane_egr_tdata;
  logic [7:0]              lane_egr_tlast;
  logic [7:0]              lane_egr_credit;
  logic [7:0]              xout_valid;
  logic [8*TOKEN_BITS-1:0] xout_token;
  logic [7:0]              xout_credit;
  logic [7:0]              xin_valid;
  logic [8*TOKEN_BITS-1:0] xin_token;
  logic [7:0]              xin_credit;
  logic                    sch_valid;
  logic [1:0]              sch_op;
  logic [7:0]              sch_addr;
  logic [62:0]             sch_data;
  logic [7:0]              sch_ack;
  logic [7:0]              sts_ready;
  logic [7:0]              sts_idle;
  logic [7:0]              sts_malformed;
  logic [7:0]              sts_deep;
  logic [7:0]              sts_skip;

  // PARTITIONS
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [2:0]            xout_bank;
    logic [4:0]            xout_column;
    logic [3:0]            xout_rep;
    logic [3:0]            xout_def;
    logic [3:0]            xout_len;
    logic                  xout_last;
    logic [CHUNK_BITS-1:0] xout_chunk;
    logic [2:0]            xin_lane;
    logic [4:0]            xin_column;
    logic [3:0]            xin_rep;
    logic [3:0]            xin_def;
    logic [3:0]            xin_len;
    logic                  xin_last;
    logic [CHUNK_BITS-1:0] xin_chunk;

    assign xout_token[TOKEN_BITS*lane +: TOKEN_BITS] = {xout_bank, xout_column, xout_rep, xout_def,
                                                        xout_len, xout_last, xout_chunk};
    assign {xin_lane, xin_column, xin_rep, xin_def, xin_len, xin_last, xin_chunk} =
           xin_token[TOKEN_BITS*lane +: TOKEN_BITS];

    shr_lane #(.CHUNK_BYTES(CHUNK_BYTES)) u_lane (
      .clk           (clk),
      .rst_n         (lane_rst_n[lane]),
      .ing_tvalid    (lane_ing_tvalid[lane]),
      .ing_tdata     (lane_ing_tdata[128*lane +: 128]),
      .ing_tkeep     (lane_ing_tkeep[16*lane +: 16]),
      .ing_tlast     (lane_ing_tlast[lane]),
      .ing_credit    (lane_ing_credit[lane]),
      .egr_tvalid    (lane_egr_tvalid[lane]),
      .egr_tdata     (lane_egr_tdata[64*lane +: 64]),
      .egr_tlast     (lane_egr_tlast[lane]),
      .egr_credit    (lane_egr_credit[lane]),
      .xout_valid    (xout_valid[lane]),
      .xout_bank     (xout_bank),
      .xout_column   (xout_column),
      .xout_rep      (xout_rep),
      .xout_def      (xout_def),
      .xout_len      (xout_len),
      .xout_last     (xout_last),
      .xout_chunk    (xout_chunk),
      .xout_credit   (xout_credit[lane]),
      .xin_valid     (xin_valid[lane]),
      .xin_lane      (xin_lane),
      .xin_column    (xin_column),
      .xin_rep       (xin_rep),
      .xin_def       (xin_def),
      .xin_len       (xin_len),
      .xin_last      (xin_last),
      .xin_chunk     (xin_chunk),
      .xin_credit    (xin_credit[lane]),
      .sch_valid     (sch_valid),
      .sch_op        (sch_op),
      .sch_addr      (sch_addr),
      .sch_data      (sch_data),
      .sch_ack       (sch_ack[lane]),
      .sch_bank      (3'(lane)),
      .sts_ready     (sts_ready[lane]),
      .sts_idle      (sts_idle[lane]),
      .sts_malformed (sts_malformed[lane]),
      .sts_deep      (sts_deep[lane]),
      .sts_skip      (sts_skip[lane]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*lane +: 4]),
      .scan_out      (scan_out[4*lane +: 4])
    );
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[42:32] = 11'd0;

  // WEST BAY
  logic core_ready;
  logic ingest_enable;
  logic west_empty;

  west_bay u_west_bay (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .scan_en        (scan_en),
    .ingest_allowed (core_ready & ingest_enable),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tlast      (ing_tlast),
    .lane_tvalid    (lane_ing_tvalid),
    .lane_tdata     (lane_ing_tdata),
    .lane_tkeep     (lane_ing_tkeep),
    .lane_tlast     (lane_ing_tlast),
    .lane_credit    (lane_ing_credit),
    .empty          (west_empty)
  );

  // CROSSBAR
  logic xbar_empty;

  xbar #(.CHUNK_BYTES(CHUNK_BYTES)) u_xbar (
    .clk         (clk),
    .rst_n       (xbar_rst_n),
    .scan_en     (scan_en),
    .lane_valid  (xout_valid),
    .lane_token  (xout_token),
    .lane_credit (xout_credit),
    .bank_valid  (xin_valid),
    .bank_token  (xin_token),
    .bank_credit (xin_credit),
    .empty       (xbar_empty)
  );

  // EAST BAY
  logic east_empty;

  east_bay u_east_bay (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .scan_en     (scan_en),
    .bank_tvalid (lane_egr_tvalid),
    .bank_tdata  (lane_egr_tdata),
    .bank_tlast  (lane_egr_tlast),
    .bank_credit (lane_egr_credit),
    .egr_tvalid  (egr_tvalid),
    .egr_tdata   (egr_tdata),
    .egr_tlast   (egr_tlast),
    .egr_tready  (egr_tready),
    .empty       (east_empty)
  );

  // REGISTER BLOCK
  logic         command_start;
  logic [1:0]   command_op;
  logic [7:0]   command_addr;
  logic [62:0]  command_data;
  logic         command_done;
  logic         command_error;
  logic         fabric_core_ready;
  logic         fabric_idle;
  logic         fabric_ingest_enabled;
  logic [7:0]   fabric_malformed;
  logic [7:0]   fabric_deep;
  logic [127:0] fabric_skipped;

  ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .command_start  (command_start),
    .command_op     (command_op),
    .command_addr   (command_addr),
    .command_data   (command_data),
    .command_done   (command_done),
    .command_error  (command_error),
    .core_ready     (fabric_core_ready),
    .idle           (fabric_idle),
    .ingest_enabled (fabric_ingest_enabled),
    .malformed      (fabric_malformed),
    .deep           (fabric_deep),
    .skipped        (fabric_skipped)
  );

  // COMMANDS
  logic status_clear;

  cmd_bridge u_cmd_bridge (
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
    .rst_n             (control_rst_n),
    .core_ready        (core_ready),
    .sch_valid         (sch_valid),
    .sch_op            (sch_op),
    .sch_addr          (sch_addr),
    .sch_data          (sch_data),
    .sch_ack           (sch_ack),
    .status_clear      (status_clear),
    .ingest_enable     (ingest_enable)
  );

  // STATUS
  status_bridge u_status_bridge (
    .clk                   (clk),
    .rst_n                 (control_rst_n),
    .sts_ready             (sts_ready),
    .sts_idle              (sts_idle),
    .sts_malformed         (sts_malformed),
    .sts_deep              (sts_deep),
    .sts_skip              (sts_skip),
    .bays_empty            (west_empty & xbar_empty & east_empty),
    .status_clear          (status_clear),
    .ingest_enable         (ingest_enable),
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

endmodule
