// East bay: per-bank egress FIFOs with credits and the AXI4-Stream output registers.
module east_bay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   bank_tvalid,
  input  logic [511:0] bank_tdata,
  input  logic [7:0]   bank_tlast,
  output logic [7:0]   bank_credit,
  output logic [7:0]   egr_tvalid,
  output logic [511:0] egr_tdata,
  output logic [7:0]   egr_tlast,
  input  logic [7:0]   egr_tready,
  output logic         empty
);

  localparam int WORD_BITS = 65;

  logic [7:0] bank_empty;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank

    // EGRESS FIFO
    // A word that finds the FIFO empty and the output register free goes
    // straight to the output register and returns its credit at once. This
    // shortens the credit loop to four cycles, so that four credits carry
    // one word a cycle.
    logic                 output_free;
    logic                 bypass;
    logic                 push;
    logic                 pop;
    logic                 load;
    logic                 fifo_empty;
    logic [WORD_BITS-1:0] head;
    logic [WORD_BITS-1:0] incoming;

    assign incoming = {bank_tlast[bank], bank_tdata[64*bank +: 64]};
    assign output_free = ~egr_tvalid[bank] | egr_tready[bank];
    assign bypass = bank_tvalid[bank] & fifo_empty & output_free;
    assign push = bank_tvalid[bank] & ~bypass;
    assign pop = ~fifo_empty & output_free;
    assign load = bypass | pop;

    gated_fifo #(
      .WIDTH (WORD_BITS),
      .DEPTH (4)
    ) u_egress (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (incoming),
      .pop       (pop),
      .head      (head),
      .empty     (fifo_empty),
      .count     ()
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_credit[bank] <= 1'b0;
      else
        bank_credit[bank] <= load;
    end

    // OUTPUT REGISTER
    logic output_clock;

    cg_gate u_output_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (output_clock)
    );

    logic [WORD_BITS-1:0] next_word;
    logic [63:0]          output_data;
    logic                 output_last;

    assign next_word = fifo_empty ? incoming : head;

    always_ff @(posedge output_clock)
      output_data <= next_word[63:0];

    // tlast is reset apart from the data, so no control output is unknown
    // after reset.
    always_ff @(posedge clk) begin
      if (!rst_n)
        output_last <= 1'b0;
      else if (load)
        output_last <= next_word[64];
    end

    assign egr_tdata[64*bank +: 64] = output_data;
    assign egr_tlast[bank] = output_last;

    always_ff @(posedge clk) begin
      if (!rst_n)
        egr_tvalid[bank] <= 1'b0;
      else
        egr_tvalid[bank] <= load | (egr_tvalid[bank] & ~egr_tready[bank]);
    end

    assign bank_empty[bank] = fifo_empty & ~egr_tvalid[bank];
  end

  assign empty = &bank_empty;

endmodule
