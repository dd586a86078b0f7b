// Byte classes of one beat, registered as 16-bit bitmaps.
module lane_classify (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_count,
  input  logic         in_last,
  input  logic         in_bad,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         out_bad,
  output logic [15:0]  live,            // byte is parsed
  output logic [15:0]  quote,
  output logic [15:0]  backslash,
  output logic [15:0]  open_object,
  output logic [15:0]  open_array,
  output logic [15:0]  close_object,
  output logic [15:0]  close_array,
  output logic [15:0]  colon,
  output logic [15:0]  comma,
  output logic [15:0]  white
);

  logic [15:0] next_live;
  logic [15:0] next_quote;
  logic [15:0] next_backslash;
  logic [15:0] next_open_object;
  logic [15:0] next_open_array;
  logic [15:0] next_close_object;
  logic [15:0] next_close_array;
  logic [15:0] next_colon;
  logic [15:0] next_comma;
  logic [15:0] next_white;

  // CLASSES
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      logic [7:0] byte_value;
      byte_value = in_data[8*position +: 8];
      next_live[position] = (5'(position) < in_count);
      next_quote[position] = (byte_value == 8'h22);
      next_backslash[position] = (byte_value == 8'h5C);
      next_open_object[position] = (byte_value == 8'h7B);
      next_open_array[position] = (byte_value == 8'h5B);
      next_close_object[position] = (byte_value == 8'h7D);
      next_close_array[position] = (byte_value == 8'h5D);
      next_colon[position] = (byte_value == 8'h3A);
      next_comma[position] = (byte_value == 8'h2C);
      next_white[position] = (byte_value == 8'h20) | (byte_value == 8'h09)
                           | (byte_value == 8'h0D) | (byte_value == 8'h0A);
    end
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
      live <= next_live;
      quote <= next_quote & next_live;
      backslash <= next_backslash & next_live;
      open_object <= next_open_object & next_live;
      open_array <= next_open_array & next_live;
      close_object <= next_close_object & next_live;
      close_array <= next_close_array & next_live;
      colon <= next_colon & next_live;
      comma <= next_comma & next_live;
      white <= next_white & next_live;
    end
  end

endmodule
