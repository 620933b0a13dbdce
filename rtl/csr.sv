// Configuration, status and counter registers behind the SPI slave.
// Reads are a multiplexer on the register address, so a read returns the
// value before any update in the same cycle. Reading a LO counter half
// latches the HI half for the next read. The soft reset and the BIST run
// clear the counters and the status synchronously, and keep CTRL and
// SYNC_THRESHOLD.
module csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_we,
  input  logic        reg_re,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  output logic        mode512,
  output logic        adapt_en,
  output logic        slip_en,
  output logic [15:0] sync_threshold,
  output logic        soft_reset,

  input  logic        sym_count_inc,
  input  logic        step_count_inc,
  input  logic        slip_count_inc,
  input  logic        sync_bad,
  input  logic        bist_active
);

  localparam logic [15:0] CHIP_ID = 16'h4F59;
  localparam logic [15:0] SYNC_THRESHOLD_RESET = 16'd48;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_SOFT_RESET = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_SYNC_THRESHOLD = 7'h04;
  localparam logic [6:0] ADDR_SYMBOL_COUNT_LO = 7'h08;
  localparam logic [6:0] ADDR_SYMBOL_COUNT_HI = 7'h09;
  localparam logic [6:0] ADDR_STEP_COUNT_LO = 7'h0A;
  localparam logic [6:0] ADDR_STEP_COUNT_HI = 7'h0B;
  localparam logic [6:0] ADDR_SLIP_COUNT = 7'h0C;
  localparam logic [6:0] ADDR_COUNT_CLEAR = 7'h0E;

  logic [3:0]  soft_count;
  logic        counter_clear;
  logic        sync_bad_status;
  logic [31:0] symbol_count;
  logic [15:0] symbol_count_high;
  logic [31:0] step_count;
  logic [15:0] step_count_high;
  logic [15:0] slip_count;

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode512 <= 1'b0;
      adapt_en <= 1'b0;
      slip_en <= 1'b1;
      sync_threshold <= SYNC_THRESHOLD_RESET;
    end else if (reg_we && reg_addr == ADDR_CTRL) begin
      mode512 <= reg_wdata[0];
      adapt_en <= reg_wdata[1];
      slip_en <= reg_wdata[2];
    end else if (reg_we && reg_addr == ADDR_SYNC_THRESHOLD) begin
      sync_threshold <= reg_wdata;
    end
  end

  // Soft reset, 16 cycles from the last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      soft_count <= '0;
    end else if (reg_we && reg_addr == ADDR_SOFT_RESET && reg_wdata[0]) begin
      soft_reset <= 1'b1;
      soft_count <= 4'd15;
    end else if (soft_count != 4'd0) begin
      soft_count <= soft_count - 4'd1;
    end else begin
      soft_reset <= 1'b0;
    end
  end

  assign counter_clear = soft_reset | bist_active | (reg_we && reg_addr == ADDR_COUNT_CLEAR && reg_wdata[0]);

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_bad_status <= 1'b0;
    end else if (soft_reset || bist_active) begin
      sync_bad_status <= 1'b0;
    end else begin
      sync_bad_status <= sync_bad;
    end
  end

  // Symbol counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (counter_clear) begin
      symbol_count <= '0;
    end else if (sym_count_inc) begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count_high <= '0;
    end else if (counter_clear) begin
      symbol_count_high <= '0;
    end else if (reg_re && reg_addr == ADDR_SYMBOL_COUNT_LO) begin
      symbol_count_high <= symbol_count[31:16];
    end
  end

  // Step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (counter_clear) begin
      step_count <= '0;
    end else if (step_count_inc) begin
      step_count <= step_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count_high <= '0;
    end else if (counter_clear) begin
      step_count_high <= '0;
    end else if (reg_re && reg_addr == ADDR_STEP_COUNT_LO) begin
      step_count_high <= step_count[31:16];
    end
  end

  // Slip counter, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_count <= '0;
    end else if (counter_clear) begin
      slip_count <= '0;
    end else if (slip_count_inc && slip_count != 16'hFFFF) begin
      slip_count <= slip_count + 16'd1;
    end
  end

  // Read multiplexer
  always_comb begin
    case (reg_addr)
      ADDR_ID:              reg_rdata = CHIP_ID;
      ADDR_CTRL:            reg_rdata = {13'd0, slip_en, adapt_en, mode512};
      ADDR_STATUS:          reg_rdata = {13'd0, soft_reset, bist_active, sync_bad_status};
      ADDR_SYNC_THRESHOLD:  reg_rdata = sync_threshold;
      ADDR_SYMBOL_COUNT_LO: reg_rdata = symbol_count[15:0];
      ADDR_SYMBOL_COUNT_HI: reg_rdata = symbol_count_high;
      ADDR_STEP_COUNT_LO:   reg_rdata = step_count[15:0];
      ADDR_STEP_COUNT_HI:   reg_rdata = step_count_high;
      ADDR_SLIP_COUNT:      reg_rdata = slip_count;
      default:              reg_rdata = 16'd0;
    endcase
  end

endmodule
