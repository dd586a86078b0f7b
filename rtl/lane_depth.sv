// Nesting depth of every byte by prefix sum, with the depth carry.
module lane_depth (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         in_bad,
  input  logic [15:0]  in_live,
  input  logic [15:0]  in_in_string,
  input  logic [15:0]  in_delimiter,
  input  logic [15:0]  in_open_object,
  input  logic [15:0]  in_open_array,
  input  logic [15:0]  in_close_object,
  input  logic [15:0]  in_close_array,
  input  logic [15:0]  in_colon,
  input  logic [15:0]  in_comma,
  input  logic [15:0]  in_white,
  input  logic [15:0]  in_other,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         out_bad,
  output logic [15:0]  live,
  output logic [15:0]  in_string,
  output logic [15:0]  delimiter,
  output logic [15:0]  open_object,
  output logic [15:0]  open_array,
  output logic [15:0]  close_object,
  output logic [15:0]  close_array,
  output logic [15:0]  colon,
  output logic [15:0]  comma,
  output logic [15:0]  white,
  output logic [15:0]  other,
  output logic [63:0]  depth            // open containers before each byte
);

  logic [3:0]  depth_carry;
  logic [15:0] opens;
  logic [15:0] closes;

  assign opens = in_open_object | in_open_array;
  assign closes = in_close_object | in_close_array;

  // PREFIX SUM
  // Sums are signed and six bits wide, because up to 16 brackets of one kind
  // can sit in a beat. The carry enters at byte 0, and a log-depth prefix
  // gives the depth after every byte. Depths outside 0 to 15 only follow an
  // error, after which the document is discarded, so they are clipped.
  function automatic logic [3:0] clip(logic signed [5:0] value);
    if (value < 0)
      return 4'd0;
    if (value > 15)
      return 4'd15;
    return value[3:0];
  endfunction

  logic signed [5:0] after [16];
  logic [63:0]       next_depth;

  always_comb begin
    logic signed [5:0] sum [16];
    for (int position = 0; position < 16; position++)
      sum[position] = $signed({5'd0, opens[position]}) - $signed({5'd0, closes[position]});
    sum[0] = sum[0] + $signed({2'b00, depth_carry});
    for (int span = 1; span < 16; span = span * 2) begin
      for (int position = 15; position >= span; position--)
        sum[position] = sum[position] + sum[position - span];
    end
    after = sum;
    next_depth[3:0] = depth_carry;
    for (int position = 1; position < 16; position++)
      next_depth[4*position +: 4] = clip(after[position-1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      depth_carry <= 4'd0;
    else if (advance && in_valid)
      depth_carry <= in_last ? 4'd0 : clip(after[15]);
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= in_data;
      out_last <= in_last;
      out_bad <= in_bad;
      live <= in_live;
      in_string <= in_in_string;
      delimiter <= in_delimiter;
      open_object <= in_open_object;
      open_array <= in_open_array;
      close_object <= in_close_object;
      close_array <= in_close_array;
      colon <= in_colon;
      comma <= in_comma;
      white <= in_white;
      other <= in_other;
      depth <= next_depth;
    end
  end

endmodule
