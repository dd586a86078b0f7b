// Token register on the crossbar port, sent against crossbar credits.
module lane_emit #(
  parameter int CHUNK_BYTES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     token_valid,
  input  logic [7:0]               token_leaf,
  input  logic [3:0]               token_rep,
  input  logic [3:0]               token_def,
  input  logic [3:0]               token_len,
  input  logic                     token_last,
  input  logic [8*CHUNK_BYTES-1:0] token_chunk,
  output logic                     token_ready,
  output logic                     xout_valid,
  output logic [2:0]               xout_bank,
  output logic [4:0]               xout_column,
  output logic [3:0]               xout_rep,
  output logic [3:0]               xout_def,
  output logic [3:0]               xout_len,
  output logic                     xout_last,
  output logic [8*CHUNK_BYTES-1:0] xout_chunk,
  input  logic                     xout_credit,
  output logic                     idle
);

  localparam int CREDITS = 4;

  // CREDITS
  logic       credit_in;
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 3'(CREDITS);
    end else begin
      credit_in <= xout_credit;
      credits <= credits - {2'b00, token_valid} + {2'b00, credit_in};
    end
  end

  // A credit that has just come in is spent in the same cycle, so that four
  // credits carry one token a cycle around the crossbar loop.
  assign token_ready = (credits != 3'd0) || credit_in;

  // TOKEN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      xout_valid <= 1'b0;
    else
      xout_valid <= token_valid;
  end

  // The chunk is the widest part of the token, so only it is gated.
  logic chunk_clock;

  cg_gate u_chunk_gate (
    .clk         (clk),
    .enable      (token_valid),
    .test_enable (scan_en),
    .gclk        (chunk_clock)
  );

  always_ff @(posedge chunk_clock)
    xout_chunk <= token_chunk;

  always_ff @(posedge clk) begin
    if (token_valid) begin
      xout_bank <= token_leaf[2:0];
      xout_column <= token_leaf[7:3];
      xout_rep <= token_rep;
      xout_def <= token_def;
      xout_len <= token_len;
      xout_last <= token_last;
    end
  end

  assign idle = !xout_valid;

endmodule
