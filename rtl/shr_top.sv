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
  input  logic [74:0]   scan_in,
  output logic [74:0]   scan_out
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
  logic [2:0]            xout_bank [8];
  logic [4:0]            xout_column [8];
  logic [3:0]            xout_rep [8];
  logic [3:0]            xout_def [8];
  logic [3:0]            xout_len [8];
  logic                  xout_last [8];
  logic [CHUNK_BITS-1:0] xout_chunk [8];
  logic [2:0]            xin_lane [8];
  logic [4:0]            xin_column [8];
  logic [3:0]            xin_rep [8];
  logic [3:0]            xin_def [8];
  logic [3:0]            xin_len [8];
  logic                  xin_last [8];
  logic [CHUNK_BITS-1:0] xin_chunk [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_token
    assign xout_token[TOKEN_BITS*lane +: TOKEN_BITS] = {xout_bank[lane], xout_column[lane], xout_rep[lane],
                                                        xout_def[lane], xout_len[lane], xout_last[lane],
                                                        xout_chunk[lane]};
    assign {xin_lane[lane], xin_column[lane], xin_rep[lane], xin_def[lane], xin_len[lane], xin_last[lane],
            xin_chunk[lane]} = xin_token[TOKEN_BITS*lane +: TOKEN_BITS];
  end

  // The partition is one hardened block, so every copy keeps the default
  // parameters and learns its bank number from sch_bank.

  shr_lane u_lane_0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .ing_tvalid    (lane_ing_tvalid[0]),
    .ing_tdata     (lane_ing_tdata[127:0]),
    .ing_tkeep     (lane_ing_tkeep[15:0]),
    .ing_tlast     (lane_ing_tlast[0]),
    .ing_credit    (lane_ing_credit[0]),
    .egr_tvalid    (lane_egr_tvalid[0]),
    .egr_tdata     (lane_egr_tdata[63:0]),
    .egr_tlast     (lane_egr_tlast[0]),
    .egr_credit    (lane_egr_credit[0]),
    .xout_valid    (xout_valid[0]),
    .xout_bank     (xout_bank[0]),
    .xout_column   (xout_column[0]),
    .xout_rep      (xout_rep[0]),
    .xout_def      (xout_def[0]),
    .xout_len      (xout_len[0]),
    .xout_last     (xout_last[0]),
    .xout_chunk    (xout_chunk[0]),
    .xout_credit   (xout_credit[0]),
    .xin_valid     (xin_valid[0]),
    .xin_lane      (xin_lane[0]),
    .xin_column    (xin_column[0]),
    .xin_rep       (xin_rep[0]),
    .xin_def       (xin_def[0]),
    .xin_len       (xin_len[0]),
    .xin_last      (xin_last[0]),
    .xin_chunk     (xin_chunk[0]),
    .xin_credit    (xin_credit[0]),
    .sch_valid     (sch_valid),
    .sch_op        (sch_op),
    .sch_addr      (sch_addr),
    .sch_data      (sch_data),
    .sch_ack       (sch_ack[0]),
    .sch_bank      (3'd0),
    .sts_ready     (sts_ready[0]),
    .sts_idle      (sts_idle[0]),
    .sts_malformed (sts_malformed[0]),
    .sts_deep      (sts_deep[0]),
    .sts_skip      (sts_skip[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  shr_lane u_lane_1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .ing_tvalid    (lane_ing_tvalid[1]),
    .ing_tdata     (lane_ing_tdata[255:128]),
    .ing_tkeep     (lane_ing_tkeep[31:16]),
    .ing_tlast     (lane_ing_tlast[1]),
    .ing_credit    (lane_ing_credit[1]),
    .egr_tvalid    (lane_egr_tvalid[1]),
    .egr_tdata     (lane_egr_tdata[127:64]),
    .egr_tlast     (lane_egr_tlast[1]),
    .egr_credit    (lane_egr_credit[1]),
    .xout_valid    (xout_valid[1]),
    .xout_bank     (xout_bank[1]),
    .xout_column   (xout_column[1]),
    .xout_rep      (xout_rep[1]),
    .xout_def      (xout_def[1]),
    .xout_len      (xout_len[1]),
    .xout_last     (xout_last[1]),
    .xout_chunk    (xout_chunk[1]),
    .xout_credit   (xout_credit[1]),
    .xin_valid     (xin_valid[1]),
    .xin_lane      (xin_lane[1]),
    .xin_column    (xin_column[1]),
    .xin_rep       (xin_rep[1]),
    .xin_def       (xin_def[1]),
    .xin_len       (xin_len[1]),
    .xin_last      (xin_last[1]),
    .xin_chunk     (xin_chunk[1]),
    .xin_credit    (xin_credit[1]),
    .sch_valid     (sch_valid),
    .sch_op        (sch_op),
    .sch_addr      (sch_addr),
    .sch_data      (sch_data),
    .sch_ack       (sch_ack[1]),
    .sch_bank      (3'd1),
    .sts_ready     (sts_ready[1]),
    .sts_idle      (sts_idle[1]),
    .sts_malformed (sts_malformed[1]),
    .sts_deep      (sts_deep[1]),
    .sts_skip      (sts_skip[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  shr_lane u_lane_2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .ing_tvalid    (lane_ing_tvalid[2]),
    .ing_tdata     (lane_ing_tdata[383:256]),
    .ing_tkeep     (lane_ing_tkeep[47:32]),
    .ing_tlast     (lane_ing_tlast[2]),
    .ing_credit    (lane_ing_credit[2]),
    .egr_tvalid    (lane_egr_tvalid[2]),
    .egr_tdata     (lane_egr_tdata[191:128]),
    .egr_tlast     (lane_egr_tlast[2]),
    .egr_credit    (lane_egr_credit[2]),
    .xout_valid    (xout_valid[2]),
    .xout_bank     (xout_bank[2]),
    .xout_column   (xout_column[2]),
    .xout_rep      (xout_rep[2]),
    .xout_def      (xout_def[2]),
    .xout_len      (xout_len[2]),
    .xout_last     (xout_last[2]),
    .xout_chunk    (xout_chunk[2]),
    .xout_credit   (xout_credit[2]),
    .xin_valid     (xin_valid[2]),
    .xin_lane      (xin_lane[2]),
    .xin_column    (xin_column[2]),
    .xin_rep       (xin_rep[2]),
    .xin_def       (xin_def[2]),
    .xin_len       (xin_len[2]),
    .xin_last      (xin_last[2]),
    .xin_chunk     (xin_chunk[2]),
    .xin_credit    (xin_credit[2]),
    .sch_valid     (sch_valid),
    .sch_op        (sch_op),
    .sch_addr      (sch_addr),
    .sch_data      (sch_data),
    .sch_ack       (sch_ack[2]),
    .sch_bank      (3'd2),
    .sts_ready     (sts_ready[2]),
    .sts_idle      (sts_idle[2]),
    .sts_malformed (sts_malformed[2]),
    .sts_deep      (sts_deep[2]),
    .sts_skip      (sts_skip[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  shr_lane u_lane_3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .ing_tvalid    (lane_ing_tvalid[3]),
    .ing_tdata     (lane_ing_tdata[511:384]),
    .ing_tkeep     (lane_ing_tkeep[63:48]),
    .ing_tlast     (lane_ing_tlast[3]),
    .ing_credit    (lane_ing_credit[3]),
    .egr_tvalid    (lane_egr_tvalid[3]),
    .egr_tdata     (lane_egr_tdata[255:192]),
    .egr_tlast     (lane_egr_tlast[3]),
    .egr_credit    (lane_egr_credit[3]),
    .xout_valid    (xout_valid[3]),
    .xout_bank     (xout_bank[3]),
    .xout_column   (xout_column[3]),
    .xout_rep      (xout_rep[3]),
    .xout_def      (xout_def[3]),
    .xout_len      (xout_len[3]),
    .xout_last     (xout_last[3]),
    .xout_chunk    (xout_chunk[3]),
    .xout_credit   (xout_credit[3]),
    .xin_valid     (xin_valid[3]),
    .xin_lane      (xin_lane[3]),
    .xin_column    (xin_column[3]),
    .xin_rep       (xin_rep[3]),
    .xin_def       (xin_def[3]),
    .xin_len       (xin_len[3]),
    .xin_last      (xin_last[3]),
    .xin_chunk     (xin_chunk[3]),
    .xin_credit    (xin_credit[3]),
    .sch_valid     (sch_valid),
    .sch_op        (sch_op),
    .sch_addr      (sch_addr),
    .sch_data      (sch_data),
    .sch_ack       (sch_ack[3]),
    .sch_bank      (3'd3),
    .sts_ready     (sts_ready[3]),
    .sts_idle      (sts_idle[3]),
    .sts_malformed (sts_malformed[3]),
    .sts_deep      (sts_deep[3]),
    .sts_skip      (sts_skip[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  shr_lane u_lane_4 (
    .clk           (clk),
    .rst_n         (lane_rst_n[4]),
    .ing_tvalid    (lane_ing_tvalid[4]),
    .ing_tdata     (lane_ing_tdata[639:512]),
    .ing_tkeep     (lane_ing_tkeep[79:64]),
    .ing_tlast     (lane_ing_tlast[4]),
    .ing_credit    (lane_ing_credit[4]),
    .egr_tvalid    (lane_egr_tvalid[4]),
    .egr_tdata     (lane_egr_tdata[319:256]),
    .egr_tlast     (lane_egr_tlast[4]),
    .egr_credit    (lane_egr_credit[4]),
    .xout_valid    (xout_valid[4]),
    .xout_bank     (xout_bank[4]),
    .xout_column   (xout_column[4]),
    .xout_rep      (xout_rep[4]),
    .xout_def      (xout_def[4]),
    .xout_len      (xout_len[4]),
    .xout_last     (xout_last[4]),
    .xout_chunk    (xout_chunk[4]),
    .xout_credit   (xout_credit[4]),
    .xin_valid     (xin_valid[4]),
    .xin_lane      (xin_lane[4]),
    .xin_column    (xin_column[4]),
    .xin_rep       (xin_rep[4]),
    .xin_def       (xin_def[4]),
    .xin_len       (xin_len[4]),
    .xin_last      (xin_last[4]),
    .xin_chunk     (xin_chunk[4]),
    .xin_credit    (xin_credit[4]),
    .sch_valid     (sch_valid),
    .sch_op        (sch_op),
    .sch_addr      (sch_addr),
    .sch_data      (sch_data),
    .sch_ack       (sch_ack[4]),
    .sch_bank      (3'd4),
    .sts_ready     (sts_ready[4]),
    .sts_idle      (sts_idle[4]),
    .sts_malformed (sts_malformed[4]),
    .sts_deep      (sts_deep[4]),
    .sts_skip      (sts_skip[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  shr_lane u_lane_5 (
    .clk           (clk),
    .rst_n         (lane_rst_n[5]),
    .ing_tvalid    (lane_ing_tvalid[5]),
    .ing_tdata     (lane_ing_tdata[767:640]),
    .ing_tkeep     (lane_ing_tkeep[95:80]),
    .ing_tlast     (lane_ing_tlast[5]),
    .ing_credit    (lane_ing_credit[5]),
    .egr_tvalid    (lane_egr_tvalid[5]),
    .egr_tdata     (lane_egr_tdata[383:320]),
    .egr_tlast     (lane_egr_tlast[5]),
    .egr_credit    (lane_egr_credit[5]),
    .xout_valid    (xout_valid[5]),
    .xout_bank     (xout_bank[5]),
    .xout_column   (xout_column[5]),
    .xout_rep      (xout_rep[5]),
    .xout_def      (xout_def[5]),
    .xout_len      (xout_len[5]),
    .xout_last     (xout_last[5]),
    .xout_chunk    (xout_chunk[5]),
    .xout_credit   (xout_credit[5]),
    .xin_valid     (xin_valid[5]),
    .xin_lane      (xin_lane[5]),
    .xin_column    (xin_column[5]),
    .xin_rep       (xin_rep[5]),
    .xin_def       (xin_def[5]),
    .xin_len       (xin_len[5]),
    .xin_last      (xin_last[5]),
    .xin_chunk     (xin_chunk[5]),
    .xin_credit    (xin_credit[5]),
    .sch_valid     (sch_valid),
    .sch_op        (sch_op),
    .sch_addr      (sch_addr),
    .sch_data      (sch_data),
    .sch_ack       (sch_ack[5]),
    .sch_bank      (3'd5),
    .sts_ready     (sts_ready[5]),
    .sts_idle      (sts_idle[5]),
    .sts_malformed (sts_malformed[5]),
    .sts_deep      (sts_deep[5]),
    .sts_skip      (sts_skip[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  shr_lane u_lane_6 (
    .clk           (clk),
    .rst_n         (lane_rst_n[6]),
    .ing_tvalid    (lane_ing_tvalid[6]),
    .ing_tdata     (lane_ing_tdata[895:768]),
    .ing_tkeep     (lane_ing_tkeep[111:96]),
    .ing_tlast     (lane_ing_tlast[6]),
    .ing_credit    (lane_ing_credit[6]),
    .egr_tvalid    (lane_egr_tvalid[6]),
    .egr_tdata     (lane_egr_tdata[447:384]),
    .egr_tlast     (lane_egr_tlast[6]),
    .egr_credit    (lane_egr_credit[6]),
    .xout_valid    (xout_valid[6]),
    .xout_bank     (xout_bank[6]),
    .xout_column   (xout_column[6]),
    .xout_rep      (xout_rep[6]),
    .xout_def      (xout_def[6]),
    .xout_len      (xout_len[6]),
    .xout_last     (xout_last[6]),
    .xout_chunk    (xout_chunk[6]),
    .xout_credit   (xout_credit[6]),
    .xin_valid     (xin_valid[6]),
    .xin_lane      (xin_lane[6]),
    .xin_column    (xin_column[6]),
    .xin_rep       (xin_rep[6]),
    .xin_def       (xin_def[6]),
    .xin_len       (xin_len[6]),
    .xin_last      (xin_last[6]),
    .xin_chunk     (xin_chunk[6]),
    .xin_credit    (xin_credit[6]),
    .sch_valid     (sch_valid),
    .sch_op        (sch_op),
    .sch_addr      (sch_addr),
    .sch_data      (sch_data),
    .sch_ack       (sch_ack[6]),
    .sch_bank      (3'd6),
    .sts_ready     (sts_ready[6]),
    .sts_idle      (sts_idle[6]),
    .sts_malformed (sts_malformed[6]),
    .sts_deep      (sts_deep[6]),
    .sts_skip      (sts_skip[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48])
  );

  shr_lane u_lane_7 (
    .clk           (clk),
    .rst_n         (lane_rst_n[7]),
    .ing_tvalid    (lane_ing_tvalid[7]),
    .ing_tdata     (lane_ing_tdata[1023:896]),
    .ing_tkeep     (lane_ing_tkeep[127:112]),
    .ing_tlast     (lane_ing_tlast[7]),
    .ing_credit    (lane_ing_credit[7]),
    .egr_tvalid    (lane_egr_tvalid[7]),
    .egr_tdata     (lane_egr_tdata[511:448]),
    .egr_tlast     (lane_egr_tlast[7]),
    .egr_credit    (lane_egr_credit[7]),
    .xout_valid    (xout_valid[7]),
    .xout_bank     (xout_bank[7]),
    .xout_column   (xout_column[7]),
    .xout_rep      (xout_rep[7]),
    .xout_def      (xout_def[7]),
    .xout_len      (xout_len[7]),
    .xout_last     (xout_last[7]),
    .xout_chunk    (xout_chunk[7]),
    .xout_credit   (xout_credit[7]),
    .xin_valid     (xin_valid[7]),
    .xin_lane      (xin_lane[7]),
    .xin_column    (xin_column[7]),
    .xin_rep       (xin_rep[7]),
    .xin_def       (xin_def[7]),
    .xin_len       (xin_len[7]),
    .xin_last      (xin_last[7]),
    .xin_chunk     (xin_chunk[7]),
    .xin_credit    (xin_credit[7]),
    .sch_valid     (sch_valid),
    .sch_op        (sch_op),
    .sch_addr      (sch_addr),
    .sch_data      (sch_data),
    .sch_ack       (sch_ack[7]),
    .sch_bank      (3'd7),
    .sts_ready     (sts_ready[7]),
    .sts_idle      (sts_idle[7]),
    .sts_malformed (sts_malformed[7]),
    .sts_deep      (sts_deep[7]),
    .sts_skip      (sts_skip[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[74:64] = 11'd0;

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
