// Core status: ready and idle flags, per-lane error bits and skip counters, and their crossing to hclk.
module status_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   sts_ready,
  input  logic [7:0]   sts_idle,
  input  logic [7:0]   sts_malformed,
  input  logic [7:0]   sts_deep,
  input  logic [7:0]   sts_skip,
  input  logic         bays_empty,             // west bay, crossbar and east bay
  input  logic         status_clear,
  input  logic         ingest_enable,
  output logic         core_ready,
  input  logic         hclk,
  input  logic         hresetn,
  output logic         fabric_core_ready,
  output logic         fabric_idle,
  output logic         fabric_ingest_enabled,
  output logic [7:0]   fabric_malformed,
  output logic [7:0]   fabric_deep,
  output logic [127:0] fabric_skipped
);

  // LANE INPUT REGISTERS
  logic [7:0] ready_in;
  logic [7:0] idle_in;
  logic [7:0] malformed_in;
  logic [7:0] deep_in;
  logic [7:0] skip_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_in <= 8'd0;
      idle_in <= 8'd0;
      malformed_in <= 8'd0;
      deep_in <= 8'd0;
      skip_in <= 8'd0;
    end else begin
      ready_in <= sts_ready;
      idle_in <= sts_idle;
      malformed_in <= sts_malformed;
      deep_in <= sts_deep;
      skip_in <= sts_skip;
    end
  end

  // READY AND IDLE
  // A token between two units can be missed by both for up to three cycles,
  // because the lanes report a cycle or two later than the bays. Idle is
  // therefore only raised after four empty cycles in a row.
  logic [1:0] empty_cycles;
  logic       idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      empty_cycles <= 2'd0;
      idle <= 1'b0;
    end else begin
      core_ready <= &ready_in;
      if (!(&idle_in) || !bays_empty) begin
        empty_cycles <= 2'd0;
        idle <= 1'b0;
      end else if (empty_cycles != 2'd3) begin
        empty_cycles <= empty_cycles + 2'd1;
      end else begin
        idle <= 1'b1;
      end
    end
  end

  // ERROR BITS AND SKIP COUNTERS
  // An event in the cycle of a clear counts after the clear.
  logic [7:0]  malformed;
  logic [7:0]  deep;
  logic [15:0] skipped [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed <= 8'd0;
      deep <= 8'd0;
    end else begin
      malformed <= (status_clear ? 8'd0 : malformed) | malformed_in;
      deep <= (status_clear ? 8'd0 : deep) | deep_in;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_counter
    logic        saturated;
    logic [15:0] incremented;

    // The carry out of the increment marks a full counter.
    assign {saturated, incremented} = {1'b0, skipped[lane]} + 17'd1;

    always_ff @(posedge clk) begin
      if (!rst_n)
        skipped[lane] <= 16'd0;
      else if (status_clear)
        skipped[lane] <= {15'd0, skip_in[lane]};
      else if (skip_in[lane] && !saturated)
        skipped[lane] <= incremented;
    end
  end

  // SNAPSHOT, CLK SIDE
  // Two-phase handshake: a new snapshot is taken whenever the hclk side has
  // acknowledged the last one, and it is held until then.
  logic         snapshot_request;
  logic         core_acknowledge;
  logic [7:0]   snapshot_malformed;
  logic [7:0]   snapshot_deep;
  logic [127:0] snapshot_skipped;
  logic         snapshot_acknowledge;

  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (core_acknowledge)
  );

  // rst_n holds an open snapshot, because the hclk side may be capturing
  // it, and clears it once it is acknowledged, so that the reset never
  // changes the data or the request's phase under a capture. An unknown
  // acknowledge after power-up takes the clearing branch.
  always_ff @(posedge clk) begin
    if (snapshot_request != core_acknowledge) begin
      // open, held for the hclk side
    end else if (!rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_malformed <= 8'd0;
      snapshot_deep <= 8'd0;
      snapshot_skipped <= 128'd0;
    end else begin
      snapshot_request <= ~snapshot_request;
      snapshot_malformed <= malformed;
      snapshot_deep <= deep;
      for (int lane = 0; lane < 8; lane++)
        snapshot_skipped[16*lane +: 16] <= skipped[lane];
    end
  end

  // SNAPSHOT, HCLK SIDE
  // The acknowledge follows the synchronized request in every cycle, and
  // has no reset, so that hresetn leaves the handshake's phase alone. A
  // request that arrives during hresetn is acknowledged without a capture,
  // and the next snapshot follows it.
  logic fabric_request;

  sync_cell u_request_sync (
    .clk (hclk),
    .d   (snapshot_request),
    .q   (fabric_request)
  );

  always_ff @(posedge hclk)
    snapshot_acknowledge <= fabric_request;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_malformed <= 8'd0;
      fabric_deep <= 8'd0;
      fabric_skipped <= 128'd0;
    end else if (fabric_request != snapshot_acknowledge) begin
      fabric_malformed <= snapshot_malformed;
      fabric_deep <= snapshot_deep;
      fabric_skipped <= snapshot_skipped;
    end
  end

  // LEVEL FLAGS
  sync_cell u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (fabric_core_ready)
  );

  sync_cell u_idle_sync (
    .clk (hclk),
    .d   (idle),
    .q   (fabric_idle)
  );

  sync_cell u_ingest_sync (
    .clk (hclk),
    .d   (ingest_enable),
    .q   (fabric_ingest_enabled)
  );

endmodule
