`timescale 1ns/1ps

// Crossbar under saturated uniform random traffic: order per lane and bank, and the rate.
module xbar_tb;

  localparam int CHUNK_BYTES = 8;
  localparam int TOKEN_BITS = 21 + 8 * CHUNK_BYTES;
  localparam int WARMUP = 200;
  localparam int MEASURE = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [7:0]              lane_valid;
  logic [8*TOKEN_BITS-1:0] lane_token;
  logic [7:0]              lane_credit;
  logic [7:0]              bank_valid;
  logic [8*TOKEN_BITS-1:0] bank_token;
  logic [7:0]              bank_credit;
  logic                    empty;

  xbar #(.CHUNK_BYTES(CHUNK_BYTES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .lane_valid  (lane_valid),
    .lane_token  (lane_token),
    .lane_credit (lane_credit),
    .bank_valid  (bank_valid),
    .bank_token  (bank_token),
    .bank_credit (bank_credit),
    .empty       (empty)
  );

  // LANE SENDERS
  // Each lane sends whenever it holds a credit, like the lane's token register.
  int          lane_credits [8];
  logic [7:0]  credit_seen;
  int unsigned sent_sequence [8][8];
  longint      cycle;
  longint      sent_cycle [8][8][$];

  initial begin
    lane_valid = '0;
    lane_token = '0;
    credit_seen = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_credits[lane] = 4;
      for (int bank = 0; bank < 8; bank++)
        sent_sequence[lane][bank] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      credit_seen <= '0;
    end else begin
      credit_seen <= lane_credit;
      for (int lane = 0; lane < 8; lane++) begin
        int available;
        available = lane_credits[lane] + int'(credit_seen[lane]);
        if (available > 0) begin
          int bank;
          bank = $urandom_range(7);
          lane_valid[lane] <= 1'b1;
          lane_token[TOKEN_BITS*lane +: TOKEN_BITS] <= {3'(bank), 5'(bank), 12'd0, 1'b1,
                                                        32'(lane), 32'(sent_sequence[lane][bank])};
          sent_cycle[lane][bank].push_back(cycle);
          sent_sequence[lane][bank]++;
          available--;
        end else begin
          lane_valid[lane] <= 1'b0;
        end
        lane_credits[lane] = available;
      end
    end
  end

  // BANK RECEIVERS
  // A bank returns the credit one cycle after the token, as with an empty bank FIFO.
  int unsigned expected_sequence [8][8];
  longint      delivered;
  longint      delivered_from [8];
  int          errors;
  int          minimum_latency;
  int          maximum_grants;

  initial begin
    bank_credit = '0;
    delivered = 0;
    for (int lane = 0; lane < 8; lane++)
      delivered_from[lane] = 0;
    errors = 0;
    minimum_latency = 1000;
    for (int lane = 0; lane < 8; lane++)
      for (int bank = 0; bank < 8; bank++)
        expected_sequence[lane][bank] = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= '0;
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      bank_credit <= bank_valid;
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_valid[bank]) begin
          logic [TOKEN_BITS-1:0] token;
          int lane;
          int unsigned serial;
          longint sent;
          token = bank_token[TOKEN_BITS*bank +: TOKEN_BITS];
          lane = int'(token[TOKEN_BITS-1 -: 3]);
          serial = token[31:0];
          if (token[63:32] != 32'(lane) || token[TOKEN_BITS-4 -: 5] != 5'(bank)) begin
            $error("bank %0d: token from lane %0d carries the wrong fields", bank, lane);
            errors++;
          end
          if (serial != expected_sequence[lane][bank]) begin
            $error("bank %0d: lane %0d sent %0d, expected %0d", bank, lane, serial,
                   expected_sequence[lane][bank]);
            errors++;
          end
          expected_sequence[lane][bank] = serial + 1;
          sent = sent_cycle[lane][bank].pop_front();
          // The output register was loaded at the edge before this one.
          if (int'(cycle - sent) - 1 < minimum_latency)
            minimum_latency = int'(cycle - sent) - 1;
          if (cycle >= WARMUP && cycle < WARMUP + MEASURE) begin
            delivered++;
            delivered_from[lane]++;
          end
        end
      end
    end
  end

  // RUN
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle == WARMUP + MEASURE + 10);
    $display("RESULT xbar tokens_per_cycle %0.3f over %0d cycles", real'(delivered) / MEASURE, MEASURE);
    // A token sent at edge E0 enters the FIFO at E1 and the output register at E2.
    $display("RESULT xbar minimum_latency %0d", minimum_latency);
    if (minimum_latency != 2) begin
      $error("minimum E0 to E2 latency is %0d cycles, expected 2", minimum_latency);
      errors++;
    end
    if (real'(delivered) / MEASURE < 4.7) begin
      $error("crossbar rate below 4.7 tokens a cycle");
      errors++;
    end
    // Round robin gives every lane an equal share under uniform load.
    for (int lane = 0; lane < 8; lane++) begin
      real share;
      share = real'(delivered_from[lane]) / real'(delivered);
      $display("RESULT xbar lane %0d share %0.3f", lane, share);
      if (share < 0.9 / 8.0 || share > 1.1 / 8.0) begin
        $error("lane %0d got %0.3f of the tokens", lane, share);
        errors++;
      end
    end
    if (errors != 0)
      $fatal(1, "FAIL xbar_tb with %0d errors", errors);
    $display("PASS xbar_tb");
    $finish;
  end

endmodule
