// Crossbar input FIFO of one lane: a head register with its decoded bank, and three entries behind it.
module xbar_input_fifo #(
  parameter int WIDTH = 85                      // token with the bank in the top three bits
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [7:0]       head_bank           // one-hot, so the allocators start from flip-flops
);

  // ENTRIES BEHIND THE HEAD
  logic             rest_empty;
  logic [WIDTH-1:0] rest_head;
  logic             from_input;
  logic             from_rest;

  assign from_input = push & rest_empty & (~head_valid | pop);
  assign from_rest = pop & ~rest_empty;

  gated_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (3)
  ) u_rest (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push & ~from_input),
    .push_data (push_data),
    .pop       (from_rest),
    .head      (rest_head),
    .empty     (rest_empty),
    .count     ()
  );

  // HEAD REGISTER
  logic             head_clock;
  logic [WIDTH-1:0] next_head;

  assign next_head = rest_empty ? push_data : rest_head;

  cg_gate u_head_gate (
    .clk         (clk),
    .enable      (from_input | from_rest),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= next_head;
    head_bank <= 8'd1 << next_head[WIDTH-1 -: 3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= from_input | from_rest | (head_valid & ~pop);
  end

endmodule
