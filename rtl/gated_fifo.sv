// Small FIFO whose entries are written through their own clock gates.
module gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= next_pointer(write_pointer);
      if (pop)
        read_pointer <= next_pointer(read_pointer);
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign empty = (count == '0);

  // ENTRIES
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    cg_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clock)
      data <= push_data;

    assign entry[index] = data;
  end

  // Where DEPTH is not a power of two, pointer codes past the end read the
  // last entry. Left open, they would take whatever value synthesis picks.
  logic [WIDTH-1:0] read_entry [2**POINTER_BITS];

  for (genvar index = 0; index < 2**POINTER_BITS; index++) begin : g_read
    assign read_entry[index] = entry[(index < DEPTH) ? index : DEPTH - 1];
  end

  assign head = read_entry[read_pointer];

endmodule
