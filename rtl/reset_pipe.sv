// Core reset: one synchronizer at the spine centre, then two register stages to each destination.
module reset_pipe (
  input  logic       clk,
  input  logic       rst_n,                    // raw pin
  input  logic       scan_mode,
  output logic [7:0] lane_rst_n,
  output logic       west_rst_n,
  output logic       xbar_rst_n,
  output logic       east_rst_n,
  output logic       control_rst_n
);

  localparam int DESTINATIONS = 12;

  // SYNCHRONIZER AND FIRST STAGE
  logic synchronized;
  logic first_stage;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synchronized)
  );

  always_ff @(posedge clk)
    first_stage <= synchronized;

  // SECOND STAGE
  // One register a destination, placed near it, so the tree after the
  // pipeline stays short.
  logic [DESTINATIONS-1:0] second_stage;
  logic [DESTINATIONS-1:0] applied;

  always_ff @(posedge clk)
    second_stage <= {DESTINATIONS{first_stage}};

  // In scan mode the tester drives the core reset from the pin.
  assign applied = scan_mode ? {DESTINATIONS{rst_n}} : second_stage;
  assign {control_rst_n, east_rst_n, xbar_rst_n, west_rst_n, lane_rst_n} = applied;

endmodule
