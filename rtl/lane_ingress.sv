// Beat FIFO at the lane's west edge, written against credits.
module lane_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ing_tvalid,
  input  logic [127:0] ing_tdata,
  input  logic [15:0]  ing_tkeep,
  input  logic         ing_tlast,
  output logic         ing_credit,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_count,      // bytes to parse
  output logic         beat_last,
  output logic         beat_bad,        // tkeep rule broken
  input  logic         beat_take,
  output logic         idle
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 128 + 16 + 1;

  // POINTERS
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       push;
  logic       pop;

  assign push = ing_tvalid;
  assign pop = beat_take & beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      ing_credit <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'b00, push} - {2'b00, pop};
      ing_credit <= pop;
    end
  end

  assign beat_valid = (count != 3'd0);
  assign idle = (count == 3'd0);

  // ENTRIES
  // Each entry is written straight from the ports through its own clock
  // gate, so the west bay's data meets a flop and no mux.
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored;

    cg_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= {ing_tlast, ing_tkeep, ing_tdata};

    assign entry[index] = stored;
  end

  // TKEEP RULE
  // Keep must be contiguous from byte 0, and full unless tlast is set.
  logic [ENTRY_BITS-1:0] head;
  logic [15:0]           keep;
  logic                  contiguous;
  logic [4:0]            ones;

  assign head = entry[read_pointer];
  assign keep = head[143:128];
  assign contiguous = ((keep & (keep + 16'd1)) == 16'd0);

  always_comb begin
    ones = 5'd0;
    for (int position = 0; position < 16; position++)
      ones = ones + {4'd0, keep[position]};
  end

  assign beat_data = head[127:0];
  assign beat_last = head[144];
  assign beat_bad = ~contiguous | (~beat_last & keep != 16'hFFFF);
  assign beat_count = beat_bad ? 5'd0 : ones;

endmodule
