// Token crossbar: per-lane input FIFOs, per-bank allocation against credits and output registers.
module xbar #(
  parameter int CHUNK_BYTES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [7:0]                      lane_valid,
  input  logic [8*(21+8*CHUNK_BYTES)-1:0] lane_token,     // per lane {bank, column, rep, def, len, last, chunk}
  output logic [7:0]                      lane_credit,
  output logic [7:0]                      bank_valid,
  output logic [8*(21+8*CHUNK_BYTES)-1:0] bank_token,     // per bank {lane, column, rep, def, len, last, chunk}
  input  logic [7:0]                      bank_credit,
  output logic                            empty
);

  localparam int TOKEN_BITS = 21 + 8 * CHUNK_BYTES;
  localparam int PAYLOAD_BITS = TOKEN_BITS - 3;
  localparam int BANK_CREDITS = 6;

  // INPUT FIFOS
  logic [TOKEN_BITS-1:0] head [8];
  logic [7:0]            head_bank [8];
  logic [7:0]            head_valid;
  logic [7:0]            pop;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    xbar_input_fifo #(
      .WIDTH (TOKEN_BITS)
    ) u_input (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (lane_valid[lane]),
      .push_data  (lane_token[TOKEN_BITS*lane +: TOKEN_BITS]),
      .pop        (pop[lane]),
      .head_valid (head_valid[lane]),
      .head       (head[lane]),
      .head_bank  (head_bank[lane])
    );
  end

  // ALLOCATION
  logic [7:0] grant [8];                          // grant[bank][lane]

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0] request;
    logic       credit_in;
    logic [2:0] credits;

    for (genvar lane = 0; lane < 8; lane++) begin : g_request
      assign request[lane] = head_valid[lane] & head_bank[lane][bank];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_in <= 1'b0;
        credits <= 3'(BANK_CREDITS);
      end else begin
        credit_in <= bank_credit[bank];
        credits <= credits + {2'b00, credit_in} - {2'b00, grant[bank] != 8'd0};
      end
    end

    xbar_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .enable  (credits != 3'd0),
      .grant   (grant[bank])
    );
  end

  always_comb begin
    pop = 8'd0;
    for (int bank = 0; bank < 8; bank++)
      pop = pop | grant[bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_credit <= 8'd0;
    else
      lane_credit <= pop;
  end

  // OUTPUT REGISTERS
  // The bank field is dropped and the source lane takes its place.
  for (genvar bank = 0; bank < 8; bank++) begin : g_output
    logic [PAYLOAD_BITS-1:0] payload;
    logic [2:0]              source;

    always_comb begin
      payload = '0;
      source = 3'd0;
      for (int lane = 0; lane < 8; lane++) begin
        payload = payload | ({PAYLOAD_BITS{grant[bank][lane]}} & head[lane][PAYLOAD_BITS-1:0]);
        source = source | ({3{grant[bank][lane]}} & 3'(lane));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_valid[bank] <= 1'b0;
      else
        bank_valid[bank] <= grant[bank] != 8'd0;
    end

    always_ff @(posedge clk)
      bank_token[TOKEN_BITS*bank +: TOKEN_BITS] <= {source, payload};
  end

  assign empty = (head_valid == 8'd0) & (bank_valid == 8'd0);

endmodule
