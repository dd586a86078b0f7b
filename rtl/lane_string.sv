// Escaped quotes and the in-string mask, with the backslash and string carries.
module lane_string (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         in_bad,
  input  logic [15:0]  in_live,
  input  logic [15:0]  in_quote,
  input  logic [15:0]  in_backslash,
  input  logic [15:0]  in_open_object,
  input  logic [15:0]  in_open_array,
  input  logic [15:0]  in_close_object,
  input  logic [15:0]  in_close_array,
  input  logic [15:0]  in_colon,
  input  logic [15:0]  in_comma,
  input  logic [15:0]  in_white,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         out_bad,
  output logic [15:0]  live,
  output logic [15:0]  in_string,       // opening quote and string bytes
  output logic [15:0]  delimiter,       // unescaped quotes
  output logic [15:0]  open_object,
  output logic [15:0]  open_array,
  output logic [15:0]  close_object,
  output logic [15:0]  close_array,
  output logic [15:0]  colon,
  output logic [15:0]  comma,
  output logic [15:0]  white,
  output logic [15:0]  other            // bytes of numbers and literals
);

  // CARRIES
  logic escape_carry;                   // beat ended on an odd backslash run
  logic string_carry;                   // beat ended inside a string

  // ESCAPES
  // A byte is escaped when the byte before it is an unescaped backslash.
  logic [15:0] escaped;
  logic [15:0] real_quote;
  logic [15:0] next_in_string;

  always_comb begin
    escaped[0] = escape_carry;
    for (int position = 1; position < 16; position++)
      escaped[position] = in_backslash[position-1] & ~escaped[position-1];
  end

  assign real_quote = in_quote & ~escaped;

  // IN-STRING MASK
  always_comb begin
    logic open_string;
    open_string = string_carry;
    for (int position = 0; position < 16; position++) begin
      open_string = open_string ^ real_quote[position];
      next_in_string[position] = open_string;
    end
  end

  logic next_escape_carry;
  logic next_string_carry;
  logic [15:0] outside;

  assign next_escape_carry = in_backslash[15] & ~escaped[15] & in_live[15];
  assign next_string_carry = next_in_string[15];
  assign outside = ~next_in_string & in_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      escape_carry <= 1'b0;
      string_carry <= 1'b0;
    end else if (advance && in_valid) begin
      escape_carry <= in_last ? 1'b0 : next_escape_carry;
      string_carry <= in_last ? 1'b0 : next_string_carry;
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
      live <= in_live;
      in_string <= next_in_string & in_live;
      delimiter <= real_quote;
      open_object <= in_open_object & outside;
      open_array <= in_open_array & outside;
      close_object <= in_close_object & outside;
      close_array <= in_close_array & outside;
      colon <= in_colon & outside;
      comma <= in_comma & outside;
      white <= in_white & outside;
      other <= outside & ~real_quote & ~in_white & ~in_colon & ~in_comma
             & ~in_open_object & ~in_open_array & ~in_close_object & ~in_close_array;
    end
  end

endmodule
