`timescale 1ns/1ps

// Four-state check that no control output of shr_top is unknown after reset.
module xcheck_tb;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;

  wire  [7:0]    ing_tready;
  wire  [7:0]    egr_tvalid;
  wire  [511:0]  egr_tdata;
  wire  [7:0]    egr_tlast;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire  [74:0]   scan_out;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  shr_top dut (
    .ing_tvalid    (8'd0),
    .ing_tready    (ing_tready),
    .ing_tdata     (1024'd0),
    .ing_tkeep     (128'd0),
    .ing_tlast     (8'd0),
    .egr_tvalid    (egr_tvalid),
    .egr_tready    (8'hFF),
    .egr_tdata     (egr_tdata),
    .egr_tlast     (egr_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (75'd0),
    .scan_out      (scan_out)
  );

  // RESETS AT THEIR MINIMUM LENGTH
  // +no_reset keeps both resets released from the start, to show that the
  // check fails on a design that was never reset.
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      hresetn = 1'b1;
    end
    else begin
      repeat (8) @(posedge clk);
      rst_n = 1'b1;
    end
  end

  initial begin
    if (!$test$plusargs("no_reset")) begin
      repeat (2) @(posedge hclk);
      hresetn = 1'b1;
    end
  end

  // CHECK
  // Outputs are judged from 20 clk cycles after the pins, which covers the
  // synchronizer and the reset pipeline, for 400 cycles through the clear.
  int errors = 0;

  initial begin
    repeat (20) @(posedge clk);
    repeat (400) begin
      @(negedge clk);
      if ($isunknown({ing_tready, egr_tvalid, egr_tlast, ahb_hreadyout, ahb_hresp})) begin
        if (errors < 5)
          $display("unknown control output at %0t: ing_tready %b egr_tvalid %b egr_tlast %b hreadyout %b hresp %b",
                   $time, ing_tready, egr_tvalid, egr_tlast, ahb_hreadyout, ahb_hresp);
        errors++;
      end
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
