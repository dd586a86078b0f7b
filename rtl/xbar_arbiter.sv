// Round-robin allocator of one bank over the eight lanes' requests.
module xbar_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic       enable,
  output logic [7:0] grant
);

  // Lanes above the last grant go first, then the search wraps to lane 0.
  logic [7:0] priority_mask;
  logic [7:0] masked;
  logic [7:0] pick;

  assign masked = request & priority_mask;
  assign pick = (masked != 8'd0) ? (masked & (~masked + 8'd1)) : (request & (~request + 8'd1));
  assign grant = enable ? pick : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= 8'hFF;
    else if (grant != 8'd0)
      priority_mask <= ~((grant << 1) - 8'd1);
  end

endmodule
