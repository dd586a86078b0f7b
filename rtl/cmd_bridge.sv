// Command crossing from hclk to clk, broadcast to the lanes and acknowledge back.
module cmd_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        command_start,
  input  logic [1:0]  command_op,
  input  logic [7:0]  command_addr,
  input  logic [62:0] command_data,
  output logic        command_done,
  output logic        command_error,
  input  logic        fabric_core_ready,      // core_ready after its synchronizer
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        sch_valid,
  output logic [1:0]  sch_op,
  output logic [7:0]  sch_addr,
  output logic [62:0] sch_data,
  input  logic [7:0]  sch_ack,
  output logic        status_clear,
  output logic        ingest_enable           // applied configuration
);

  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // HCLK SIDE
  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_RELEASE,                            // waits for the last acknowledge to fall
    FABRIC_REQUEST
  } fabric_state_t;

  fabric_state_t fabric_state;
  logic          request;
  logic          acknowledge;
  logic          acknowledge_error;
  logic          fabric_acknowledge;

  // The held fields have no reset, so that a command the core has already
  // seen keeps its data through hresetn.
  logic [1:0]  held_op;
  logic [7:0]  held_addr;
  logic [62:0] held_data;

  always_ff @(posedge hclk) begin
    if (command_start) begin
      held_op <= command_op;
      held_addr <= command_addr;
      held_data <= command_data;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (fabric_acknowledge)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_state <= FABRIC_IDLE;
      request <= 1'b0;
      command_done <= 1'b0;
      command_error <= 1'b0;
    end else begin
      command_done <= 1'b0;
      command_error <= 1'b0;
      case (fabric_state)
        FABRIC_IDLE: begin
          if (command_start) begin
            if (fabric_core_ready) begin
              fabric_state <= FABRIC_RELEASE;
            end else begin
              command_done <= 1'b1;
              command_error <= 1'b1;
            end
          end
        end
        FABRIC_RELEASE: begin
          if (!fabric_core_ready) begin
            fabric_state <= FABRIC_IDLE;
            command_done <= 1'b1;
            command_error <= 1'b1;
          end else if (!fabric_acknowledge) begin
            fabric_state <= FABRIC_REQUEST;
            request <= 1'b1;
          end
        end
        FABRIC_REQUEST: begin
          // The error flag is stable while the acknowledge is high.
          if (fabric_acknowledge || !fabric_core_ready) begin
            fabric_state <= FABRIC_IDLE;
            request <= 1'b0;
            command_done <= 1'b1;
            command_error <= !fabric_acknowledge | acknowledge_error;
          end
        end
        default: fabric_state <= FABRIC_IDLE;
      endcase
    end
  end

  // CLK SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,                                 // waits for the eight lane acknowledges
    CORE_DONE                                  // acknowledge high until the request falls
  } core_state_t;

  core_state_t core_state;
  logic        core_request;
  logic        armed;                          // request seen low since the last command
  logic [7:0]  ack_in;
  logic [7:0]  acks_seen;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (core_request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_in <= 8'd0;
    else
      ack_in <= sch_ack;
  end

  // A request still high from before rst_n is not taken, because armed
  // resets low. A request that falls while the lanes work (hresetn) leaves
  // armed set, so the late acknowledge is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_error <= 1'b0;
      sch_valid <= 1'b0;
      status_clear <= 1'b0;
      ingest_enable <= 1'b0;
      acks_seen <= 8'd0;
    end else begin
      sch_valid <= 1'b0;
      status_clear <= 1'b0;
      if (!core_request)
        armed <= 1'b1;
      case (core_state)
        CORE_IDLE: begin
          if (core_request && armed) begin
            armed <= 1'b0;
            if (core_ready) begin
              core_state <= CORE_BUSY;
              sch_valid <= 1'b1;
              acks_seen <= 8'd0;
              status_clear <= (held_op == OP_CLEAR);
              if (held_op == OP_CONFIG)
                ingest_enable <= held_data[8];
            end else begin
              core_state <= CORE_DONE;
              acknowledge <= 1'b1;
              acknowledge_error <= 1'b1;
            end
          end
        end
        CORE_BUSY: begin
          acks_seen <= acks_seen | ack_in;
          if ((acks_seen | ack_in) == 8'hFF) begin
            if (armed || !core_request) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_DONE;
              acknowledge <= 1'b1;
              acknowledge_error <= 1'b0;
            end
          end
        end
        CORE_DONE: begin
          if (!core_request) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: core_state <= CORE_IDLE;
      endcase
    end
  end

  // The broadcast fields are sampled from the held hclk registers only in
  // the cycle the synchronized request is taken.
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && core_request && armed) begin
      sch_op <= held_op;
      sch_addr <= held_addr;
      sch_data <= held_data;
    end
  end

endmodule
