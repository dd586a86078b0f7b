// West bay: per-lane skid buffers at the ingest ports and credit-based forwarding to the lanes.
module west_bay (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ingest_allowed,         // core ready and ingest enable applied
  input  logic [7:0]    ing_tvalid,
  output logic [7:0]    ing_tready,
  input  logic [1023:0] ing_tdata,
  input  logic [127:0]  ing_tkeep,
  input  logic [7:0]    ing_tlast,
  output logic [7:0]    lane_tvalid,
  output logic [1023:0] lane_tdata,
  output logic [127:0]  lane_tkeep,
  output logic [7:0]    lane_tlast,
  input  logic [7:0]    lane_credit,
  output logic          empty
);

  localparam int BEAT_BITS = 145;
  localparam int LANE_CREDITS = 4;

  logic [7:0] lane_empty;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    // SKID BUFFER
    logic                 push;
    logic                 pop;
    logic [BEAT_BITS-1:0] head;
    logic                 fifo_empty;
    logic [1:0]           count;
    logic [1:0]           next_count;

    assign push = ing_tvalid[lane] & ing_tready[lane];

    gated_fifo #(
      .WIDTH (BEAT_BITS),
      .DEPTH (2)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data ({ing_tlast[lane], ing_tkeep[16*lane +: 16], ing_tdata[128*lane +: 128]}),
      .pop       (pop),
      .head      (head),
      .empty     (fifo_empty),
      .count     (count)
    );

    // The ready register looks one beat ahead, so a beat taken while it is
    // high always finds an entry.
    assign next_count = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n)
        ing_tready[lane] <= 1'b0;
      else
        ing_tready[lane] <= ingest_allowed & (next_count < 2'd2);
    end

    // CREDITS TO L0
    logic       credit_in;
    logic [2:0] credits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_in <= 1'b0;
        credits <= 3'(LANE_CREDITS);
      end else begin
        credit_in <= lane_credit[lane];
        credits <= credits + {2'b00, credit_in} - {2'b00, pop};
      end
    end

    assign pop = ~fifo_empty & ((credits != 3'd0) | credit_in);

    // BEAT TO THE LANE
    assign lane_tvalid[lane] = pop;
    assign {lane_tlast[lane], lane_tkeep[16*lane +: 16], lane_tdata[128*lane +: 128]} = head;
    assign lane_empty[lane] = fifo_empty;
  end

  assign empty = &lane_empty;

endmodule
