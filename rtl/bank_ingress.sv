// Bank input register and 6-entry token FIFO in front of the append stage.
module bank_ingress #(
  parameter int CHUNK_BYTES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     xin_valid,
  input  logic [2:0]               xin_lane,
  input  logic [4:0]               xin_column,
  input  logic [3:0]               xin_rep,
  input  logic [3:0]               xin_def,
  input  logic [3:0]               xin_len,
  input  logic                     xin_last,
  input  logic [8*CHUNK_BYTES-1:0] xin_chunk,
  output logic                     xin_credit,
  output logic                     tok_valid,
  output logic [2:0]               tok_lane,
  output logic [4:0]               tok_column,
  output logic [3:0]               tok_rep,
  output logic [3:0]               tok_def,
  output logic [3:0]               tok_len,
  output logic                     tok_last,
  output logic [8*CHUNK_BYTES-1:0] tok_chunk,
  input  logic                     tok_ready,
  output logic                     idle
);

  localparam int TOKEN_BITS = 21 + 8 * CHUNK_BYTES;
  localparam int DEPTH = 6;

  // BANK INPUT REGISTER
  logic                  input_valid;
  logic [TOKEN_BITS-1:0] input_token;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= xin_valid;
  end

  always_ff @(posedge clk)
    input_token <= {xin_lane, xin_column, xin_rep, xin_def, xin_len, xin_last, xin_chunk};

  // FIFO CONTROL
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] count;
  logic       empty;
  logic       accept;
  logic       push;
  logic       pop;

  assign empty = (count == 3'd0);
  assign tok_valid = empty ? input_valid : 1'b1;
  assign accept = tok_valid & tok_ready;
  assign push = input_valid & ~(empty & tok_ready);
  assign pop = ~empty & tok_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // FIFO ENTRIES
  logic [TOKEN_BITS-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= input_token;
  end

  // TOKEN TO THE APPEND STAGE
  // The read pointer never reaches 6 or 7. Those codes read entries 4 and 5,
  // which adds no logic to the mux and leaves synthesis no value to choose.
  logic [TOKEN_BITS-1:0] read_entry [8];
  logic [TOKEN_BITS-1:0] head;

  for (genvar index = 0; index < 8; index++) begin : g_read
    assign read_entry[index] = entry[(index < DEPTH) ? index : index - 2];
  end

  assign head = empty ? input_token : read_entry[read_pointer];
  assign {tok_lane, tok_column, tok_rep, tok_def, tok_len, tok_last, tok_chunk} = head;

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n)
      xin_credit <= 1'b0;
    else
      xin_credit <= accept;
  end

  assign idle = ~input_valid & empty;

endmodule
