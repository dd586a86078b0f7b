// Four-entry FIFO with clock-gated entries, two visible heads and up to two pushes a cycle.
module lane_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       push,        // entries written at the tail
  input  logic [WIDTH-1:0] push_data,
  input  logic [WIDTH-1:0] push_next,   // second entry, when two are written
  input  logic [1:0]       pop,         // entries taken from the head
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] second,
  output logic [2:0]       count
);

  localparam int DEPTH = 4;

  // POINTERS
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + push;
      read_pointer <= read_pointer + pop;
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             first_here;
    logic             next_here;
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    assign first_here = push != 2'd0 && write_pointer == 2'(index);
    assign next_here = push[1] && write_pointer + 2'd1 == 2'(index);

    cg_gate u_gate (
      .clk         (clk),
      .enable      (first_here || next_here),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= first_here ? push_data : push_next;

    assign entry[index] = stored;
  end

  assign head = entry[read_pointer];
  assign second = entry[read_pointer + 2'd1];

endmodule
