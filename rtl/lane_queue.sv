// Four-entry FIFO with clock-gated entries and two visible heads.
module lane_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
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
      if (push)
        write_pointer <= write_pointer + 2'd1;
      read_pointer <= read_pointer + pop;
      count <= count + {2'b00, push} - {1'b0, pop};
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    cg_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= push_data;

    assign entry[index] = stored;
  end

  assign head = entry[read_pointer];
  assign second = entry[read_pointer + 2'd1];

endmodule
