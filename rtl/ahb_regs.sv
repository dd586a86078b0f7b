// AHB-Lite slave with the control, schema and status registers.
module ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         command_start,          // one cycle, with the fields below
  output logic [1:0]   command_op,
  output logic [7:0]   command_addr,
  output logic [62:0]  command_data,
  input  logic         command_done,
  input  logic         command_error,
  input  logic         core_ready,
  input  logic         idle,
  input  logic         ingest_enabled,
  input  logic [7:0]   malformed,
  input  logic [7:0]   deep,
  input  logic [127:0] skipped
);

  localparam logic [31:0] ID_VALUE = 32'h5348_5201;

  // Word addresses
  localparam logic [9:0] ID_ADDRESS         = 10'h000;
  localparam logic [9:0] CONFIG_ADDRESS     = 10'h001;
  localparam logic [9:0] ENTRY_ADDR_ADDRESS = 10'h002;
  localparam logic [9:0] ENTRY_LO_ADDRESS   = 10'h003;
  localparam logic [9:0] ENTRY_HI_ADDRESS   = 10'h004;
  localparam logic [9:0] COMMAND_ADDRESS    = 10'h005;
  localparam logic [9:0] STATUS_ADDRESS     = 10'h006;

  typedef enum logic [2:0] {
    IDLE,
    COMMAND_CHECK,
    COMMAND_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // ADDRESS PHASE
  logic       address_phase;
  logic       word_size;
  logic       listed;                            // the word address is in the register map
  logic [9:0] address;
  logic       write_phase;                       // data phase of an accepted register write

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_size = (ahb_hsize == 3'd2);
  // The map holds words 0 to 6 and the SKIPPED registers, words 8 to 15.
  assign listed = (ahb_haddr[11:2] <= STATUS_ADDRESS) | (ahb_haddr[11:5] == 7'd1);

  always_ff @(posedge hclk) begin
    if (!hresetn)
      write_phase <= 1'b0;
    else
      write_phase <= address_phase & word_size & ahb_hwrite & (ahb_haddr[11:2] != COMMAND_ADDRESS);
  end

  always_ff @(posedge hclk) begin
    if (address_phase)
      address <= ahb_haddr[11:2];
  end

  // RESPONSE
  logic [2:0] code;
  logic       code_valid;

  assign code = ahb_hwdata[2:0];
  assign code_valid = (code >= 3'd1) & (code <= 3'd4);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        COMMAND_CHECK: begin
          state <= code_valid ? COMMAND_WAIT : ERROR_FIRST;
        end
        COMMAND_WAIT: begin
          if (command_done)
            state <= command_error ? ERROR_FIRST : IDLE;
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (address_phase && !(word_size && listed))
            state <= ERROR_FIRST;
          else if (address_phase && ahb_hwrite && ahb_haddr[11:2] == COMMAND_ADDRESS)
            state <= COMMAND_CHECK;
          else
            state <= IDLE;
        end
      endcase
    end
  end

  assign ahb_hreadyout = (state == IDLE) | (state == ERROR_SECOND);
  assign ahb_hresp = (state == ERROR_FIRST) | (state == ERROR_SECOND);

  // REGISTERS
  logic [1:0]  hash_sel;
  logic        ingest_enable;
  logic [7:0]  last_leaf;
  logic [7:0]  entry_addr;
  logic [31:0] entry_lo;
  logic [30:0] entry_hi;
  logic [31:0] config_word;

  assign config_word = {8'd0, last_leaf, 7'd0, ingest_enable, 6'd0, hash_sel};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hash_sel <= 2'd0;
      ingest_enable <= 1'b0;
      last_leaf <= 8'd0;
      entry_addr <= 8'd0;
      entry_lo <= 32'd0;
      entry_hi <= 31'd0;
    end else if (write_phase) begin
      case (address)
        CONFIG_ADDRESS: begin
          hash_sel <= ahb_hwdata[1:0];
          ingest_enable <= ahb_hwdata[8];
          last_leaf <= ahb_hwdata[23:16];
        end
        ENTRY_ADDR_ADDRESS: begin
          entry_addr <= ahb_hwdata[7:0];
        end
        ENTRY_LO_ADDRESS: begin
          entry_lo <= ahb_hwdata;
        end
        ENTRY_HI_ADDRESS: begin
          entry_hi <= ahb_hwdata[30:0];
        end
        default: begin
        end
      endcase
    end
  end

  // COMMAND
  assign command_start = (state == COMMAND_CHECK) & code_valid;
  assign command_op = 2'(code - 3'd1);
  assign command_addr = entry_addr;
  assign command_data = (code == 3'd3) ? {31'd0, config_word} : {entry_hi, entry_lo};

  // READ DATA
  always_comb begin
    ahb_hrdata = 32'd0;
    case (address)
      ID_ADDRESS:         ahb_hrdata = ID_VALUE;
      CONFIG_ADDRESS:     ahb_hrdata = config_word;
      ENTRY_ADDR_ADDRESS: ahb_hrdata = {24'd0, entry_addr};
      ENTRY_LO_ADDRESS:   ahb_hrdata = entry_lo;
      ENTRY_HI_ADDRESS:   ahb_hrdata = {1'b0, entry_hi};
      STATUS_ADDRESS:     ahb_hrdata = {8'd0, deep, malformed, 5'd0, ingest_enabled, idle, core_ready};
      default: begin
        if (address[9:3] == 7'd1)
          ahb_hrdata = {16'd0, skipped[16*address[2:0] +: 16]};
      end
    endcase
  end

endmodule
