// Oyonnax-TCM core: the datapath, its memories, the register file, the TAP and the memory BIST.
// Symbols pass from the rx FIFO through the DFE, branch metrics, ACS and
// best-state search to the traceback, which keeps its history in nine
// two-port memories and feeds the demapper and the output registers. Each
// clock domain gets its own reset synchronizer, and the datapath reset also
// follows the soft reset and the BIST run.
module oyonnax_core #(
  parameter int N_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        rx_clk,
  input  logic [8:0]  rx_i,
  input  logic [8:0]  rx_q,

  output logic        tx_clk,
  output logic [16:0] tx_data,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_sdio_in,
  output logic        spi_sdio_out,
  output logic        spi_sdio_oe,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_oe
);

  // Resets and scan enable
  logic         rst_clk_n;
  logic         dp_rst_n;
  logic         rx_rst_n;
  logic         tck_rst_n;
  logic         datapath_clear;
  logic         scan_en;

  // Configuration and status
  logic         mode512;
  logic         adapt_en;
  logic         slip_en;
  logic [15:0]  sync_threshold;
  logic         soft_reset;

  // SPI register bus
  logic         reg_we;
  logic         reg_re;
  logic [6:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         spi_oe;

  // TAP and BIST
  logic         tdo_oe;
  logic         bist_run;
  logic         bist_active;
  logic         bist_done;
  logic [8:0]   bist_fail;
  logic [8:0]   collar_fail;
  logic         bist_en;
  logic         bist_clear;
  logic         bist_data;
  logic [7:0]   bist_addr;
  logic         bist_a_men;
  logic         bist_a_wen;
  logic         bist_a_ren;
  logic         bist_a_check;
  logic         bist_a_expect;
  logic         bist_b_men;
  logic         bist_b_wen;
  logic         bist_b_ren;
  logic         bist_b_check;
  logic         bist_b_expect;

  // Datapath
  logic               sym_valid;
  logic               sym_second;
  logic signed [8:0]  sym_i;
  logic signed [8:0]  sym_q;
  logic               y_valid;
  logic               y_second;
  logic signed [9:0]  y_i;
  logic signed [9:0]  y_q;
  logic               bm_valid;
  logic [8*14-1:0]    bm;
  logic [8*12-1:0]    bm_points;
  logic [7:0]         bm_choice;
  logic               unc_valid;
  logic [8*16-1:0]    unc;
  logic               sm_valid;
  logic [16*17-1:0]   sm;
  logic [31:0]        dec;
  logic               dec_valid;
  logic signed [5:0]  dec_i0;
  logic signed [5:0]  dec_q0;
  logic signed [5:0]  dec_i1;
  logic signed [5:0]  dec_q1;
  logic [3:0]         best;
  logic [16:0]        best_metric;
  logic               step_valid;
  logic [2:0]         step_k;
  logic [15:0]        step_unc;
  logic               slip;
  logic               slip_count_inc;
  logic               sync_bad;
  logic               out_valid;
  logic [16:0]        out_data;

  // Memory ports of the traceback
  logic         dec_a_men;
  logic         dec_a_wen;
  logic         dec_a_ren;
  logic [7:0]   dec_a_addr;
  logic [31:0]  dec_a_din;
  logic         dec_b_men;
  logic         dec_b_wen;
  logic         dec_b_ren;
  logic [7:0]   dec_b_addr;
  logic [31:0]  dec_b_din;
  logic [31:0]  dec_a_q;
  logic [31:0]  dec_b_q;
  logic         unc_a_men;
  logic         unc_a_wen;
  logic         unc_a_ren;
  logic [7:0]   unc_a_addr;
  logic [127:0] unc_a_din;
  logic         unc_b_men;
  logic         unc_b_wen;
  logic         unc_b_ren;
  logic [7:0]   unc_b_addr;
  logic [127:0] unc_b_din;
  logic [127:0] unc_a_q;
  logic [127:0] unc_b_q;

  // BIST pins of the memories, from the collars
  logic         dec_bist_en;
  logic         dec_bist_a_men;
  logic         dec_bist_a_wen;
  logic         dec_bist_a_ren;
  logic [7:0]   dec_bist_a_addr;
  logic [31:0]  dec_bist_a_din;
  logic         dec_bist_b_men;
  logic         dec_bist_b_wen;
  logic         dec_bist_b_ren;
  logic [7:0]   dec_bist_b_addr;
  logic [31:0]  dec_bist_b_din;
  logic [7:0]   unc_bist_en;
  logic [7:0]   unc_bist_a_men;
  logic [7:0]   unc_bist_a_wen;
  logic [7:0]   unc_bist_a_ren;
  logic [63:0]  unc_bist_a_addr;
  logic [127:0] unc_bist_a_din;
  logic [7:0]   unc_bist_b_men;
  logic [7:0]   unc_bist_b_wen;
  logic [7:0]   unc_bist_b_ren;
  logic [63:0]  unc_bist_b_addr;
  logic [127:0] unc_bist_b_din;

  // The datapath clear leaves one flop, so that it cannot glitch where a soft
  // reset ends in the cycle a BIST run begins.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      datapath_clear <= 1'b0;
    end else begin
      datapath_clear <= soft_reset | bist_active;
    end
  end

  // Reset synchronizers

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .rst_n_out (rst_clk_n)
  );

  reset_sync u_rst_dp (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (datapath_clear),
    .test_mode (test_mode),
    .rst_n_out (dp_rst_n)
  );

  reset_sync u_rst_rx (
    .clk       (rx_clk),
    .rst_n     (rst_n),
    .clear     (datapath_clear),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

  reset_sync u_rst_tck (
    .clk       (jtag_tck),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .rst_n_out (tck_rst_n)
  );

  // spi_cs_n doubles as scan enable in test mode
  assign scan_en = test_mode & spi_cs_n;

  // Receive datapath
  rx_fifo u_rx_fifo (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_i       (rx_i),
    .rx_q       (rx_q),
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .slip       (slip),
    .sym_valid  (sym_valid),
    .sym_second (sym_second),
    .sym_i      (sym_i),
    .sym_q      (sym_q)
  );

  dfe #(
    .N_TAPS (N_TAPS)
  ) u_dfe (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .mode512    (mode512),
    .adapt_en   (adapt_en),
    .sym_valid  (sym_valid),
    .sym_second (sym_second),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .dec_valid  (dec_valid),
    .dec_i0     (dec_i0),
    .dec_q0     (dec_q0),
    .dec_i1     (dec_i1),
    .dec_q1     (dec_q1),
    .y_valid    (y_valid),
    .y_second   (y_second),
    .y_i        (y_i),
    .y_q        (y_q)
  );

  bmu u_bmu (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .mode512   (mode512),
    .y_valid   (y_valid),
    .y_second  (y_second),
    .y_i       (y_i),
    .y_q       (y_q),
    .bm_valid  (bm_valid),
    .bm        (bm),
    .bm_points (bm_points),
    .bm_choice (bm_choice),
    .unc_valid (unc_valid),
    .unc       (unc)
  );

  acs u_acs (
    .clk      (clk),
    .rst_n    (dp_rst_n),
    .bm_valid (bm_valid),
    .bm       (bm),
    .sm_valid (sm_valid),
    .sm       (sm),
    .dec      (dec)
  );

  best_state u_best_state (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .bm_points   (bm_points),
    .bm_choice   (bm_choice),
    .sm_valid    (sm_valid),
    .sm          (sm),
    .dec         (dec),
    .dec_valid   (dec_valid),
    .dec_i0      (dec_i0),
    .dec_q0      (dec_q0),
    .dec_i1      (dec_i1),
    .dec_q1      (dec_q1),
    .best        (best),
    .best_metric (best_metric)
  );

  traceback u_traceback (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .slip_en        (slip_en),
    .sync_threshold (sync_threshold),
    .sm_valid       (sm_valid),
    .dec            (dec),
    .dec_valid      (dec_valid),
    .best           (best),
    .best_metric    (best_metric),
    .unc_valid      (unc_valid),
    .unc            (unc),
    .dec_a_men      (dec_a_men),
    .dec_a_wen      (dec_a_wen),
    .dec_a_ren      (dec_a_ren),
    .dec_a_addr     (dec_a_addr),
    .dec_a_din      (dec_a_din),
    .dec_b_men      (dec_b_men),
    .dec_b_wen      (dec_b_wen),
    .dec_b_ren      (dec_b_ren),
    .dec_b_addr     (dec_b_addr),
    .dec_b_din      (dec_b_din),
    .dec_b_q        (dec_b_q),
    .unc_a_men      (unc_a_men),
    .unc_a_wen      (unc_a_wen),
    .unc_a_ren      (unc_a_ren),
    .unc_a_addr     (unc_a_addr),
    .unc_a_din      (unc_a_din),
    .unc_b_men      (unc_b_men),
    .unc_b_wen      (unc_b_wen),
    .unc_b_ren      (unc_b_ren),
    .unc_b_addr     (unc_b_addr),
    .unc_b_din      (unc_b_din),
    .unc_b_q        (unc_b_q),
    .step_valid     (step_valid),
    .step_k         (step_k),
    .step_unc       (step_unc),
    .slip           (slip),
    .slip_count_inc (slip_count_inc),
    .sync_bad       (sync_bad)
  );

  demapper u_demapper (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .mode512    (mode512),
    .step_valid (step_valid),
    .step_k     (step_k),
    .step_unc   (step_unc),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  tx_out u_tx_out (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .clear     (datapath_clear),
    .out_valid (out_valid),
    .out_data  (out_data),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data)
  );

  // SPI and registers
  spi_slave u_spi_slave (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .test_mode    (test_mode),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_sdio_in  (spi_sdio_in),
    .spi_sdio_out (spi_sdio_out),
    .spi_sdio_oe  (spi_oe),
    .reg_we       (reg_we),
    .reg_re       (reg_re),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  csr u_csr (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .reg_we         (reg_we),
    .reg_re         (reg_re),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .mode512        (mode512),
    .adapt_en       (adapt_en),
    .slip_en        (slip_en),
    .sync_threshold (sync_threshold),
    .soft_reset     (soft_reset),
    .sym_count_inc  (sym_valid),
    .step_count_inc (out_valid),
    .slip_count_inc (slip_count_inc),
    .sync_bad       (sync_bad),
    .bist_active    (bist_active)
  );

  // Scan cells may hold anything in test mode, so the pad drivers are held off there.
  assign spi_sdio_oe = spi_oe & ~test_mode;
  assign jtag_tdo_oe = tdo_oe & ~test_mode;

  // TAP and memory BIST
  jtag_tap u_jtag_tap (
    .tck       (jtag_tck),
    .rst_n     (tck_rst_n),
    .tms       (jtag_tms),
    .tdi       (jtag_tdi),
    .tdo       (jtag_tdo),
    .tdo_oe    (tdo_oe),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_run      (bist_run),
    .bist_active   (bist_active),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .collar_fail   (collar_fail),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Decision memory
  sram_2p_256x32 u_dec_ram (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .a_men       (dec_a_men),
    .a_wen       (dec_a_wen),
    .a_ren       (dec_a_ren),
    .a_addr      (dec_a_addr),
    .a_din       (dec_a_din),
    .b_men       (dec_b_men),
    .b_wen       (dec_b_wen),
    .b_ren       (dec_b_ren),
    .b_addr      (dec_b_addr),
    .b_din       (dec_b_din),
    .bist_en     (dec_bist_en),
    .bist_a_men  (dec_bist_a_men),
    .bist_a_wen  (dec_bist_a_wen),
    .bist_a_ren  (dec_bist_a_ren),
    .bist_a_addr (dec_bist_a_addr),
    .bist_a_din  (dec_bist_a_din),
    .bist_b_men  (dec_bist_b_men),
    .bist_b_wen  (dec_bist_b_wen),
    .bist_b_ren  (dec_bist_b_ren),
    .bist_b_addr (dec_bist_b_addr),
    .bist_b_din  (dec_bist_b_din),
    .a_q         (dec_a_q),
    .b_q         (dec_b_q)
  );

  mbist_collar #(
    .WIDTH (32)
  ) u_dec_collar (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .mem_bist_en   (dec_bist_en),
    .mem_a_men     (dec_bist_a_men),
    .mem_a_wen     (dec_bist_a_wen),
    .mem_a_ren     (dec_bist_a_ren),
    .mem_a_addr    (dec_bist_a_addr),
    .mem_a_din     (dec_bist_a_din),
    .mem_b_men     (dec_bist_b_men),
    .mem_b_wen     (dec_bist_b_wen),
    .mem_b_ren     (dec_bist_b_ren),
    .mem_b_addr    (dec_bist_b_addr),
    .mem_b_din     (dec_bist_b_din),
    .a_q           (dec_a_q),
    .b_q           (dec_b_q),
    .fail          (collar_fail[0])
  );

  // Uncoded memory 0
  sram_2p_256x16 u_unc_ram_0 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .a_men       (unc_a_men),
    .a_wen       (unc_a_wen),
    .a_ren       (unc_a_ren),
    .a_addr      (unc_a_addr),
    .a_din       (unc_a_din[15:0]),
    .b_men       (unc_b_men),
    .b_wen       (unc_b_wen),
    .b_ren       (unc_b_ren),
    .b_addr      (unc_b_addr),
    .b_din       (unc_b_din[15:0]),
    .bist_en     (unc_bist_en[0]),
    .bist_a_men  (unc_bist_a_men[0]),
    .bist_a_wen  (unc_bist_a_wen[0]),
    .bist_a_ren  (unc_bist_a_ren[0]),
    .bist_a_addr (unc_bist_a_addr[7:0]),
    .bist_a_din  (unc_bist_a_din[15:0]),
    .bist_b_men  (unc_bist_b_men[0]),
    .bist_b_wen  (unc_bist_b_wen[0]),
    .bist_b_ren  (unc_bist_b_ren[0]),
    .bist_b_addr (unc_bist_b_addr[7:0]),
    .bist_b_din  (unc_bist_b_din[15:0]),
    .a_q         (unc_a_q[15:0]),
    .b_q         (unc_b_q[15:0])
  );

  mbist_collar #(
    .WIDTH (16)
  ) u_unc_collar_0 (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .mem_bist_en   (unc_bist_en[0]),
    .mem_a_men     (unc_bist_a_men[0]),
    .mem_a_wen     (unc_bist_a_wen[0]),
    .mem_a_ren     (unc_bist_a_ren[0]),
    .mem_a_addr    (unc_bist_a_addr[7:0]),
    .mem_a_din     (unc_bist_a_din[15:0]),
    .mem_b_men     (unc_bist_b_men[0]),
    .mem_b_wen     (unc_bist_b_wen[0]),
    .mem_b_ren     (unc_bist_b_ren[0]),
    .mem_b_addr    (unc_bist_b_addr[7:0]),
    .mem_b_din     (unc_bist_b_din[15:0]),
    .a_q           (unc_a_q[15:0]),
    .b_q           (unc_b_q[15:0]),
    .fail          (collar_fail[1])
  );

  // Uncoded memory 1
  sram_2p_256x16 u_unc_ram_1 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .a_men       (unc_a_men),
    .a_wen       (unc_a_wen),
    .a_ren       (unc_a_ren),
    .a_addr      (unc_a_addr),
    .a_din       (unc_a_din[31:16]),
    .b_men       (unc_b_men),
    .b_wen       (unc_b_wen),
    .b_ren       (unc_b_ren),
    .b_addr      (unc_b_addr),
    .b_din       (unc_b_din[31:16]),
    .bist_en     (unc_bist_en[1]),
    .bist_a_men  (unc_bist_a_men[1]),
    .bist_a_wen  (unc_bist_a_wen[1]),
    .bist_a_ren  (unc_bist_a_ren[1]),
    .bist_a_addr (unc_bist_a_addr[15:8]),
    .bist_a_din  (unc_bist_a_din[31:16]),
    .bist_b_men  (unc_bist_b_men[1]),
    .bist_b_wen  (unc_bist_b_wen[1]),
    .bist_b_ren  (unc_bist_b_ren[1]),
    .bist_b_addr (unc_bist_b_addr[15:8]),
    .bist_b_din  (unc_bist_b_din[31:16]),
    .a_q         (unc_a_q[31:16]),
    .b_q         (unc_b_q[31:16])
  );

  mbist_collar #(
    .WIDTH (16)
  ) u_unc_collar_1 (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .mem_bist_en   (unc_bist_en[1]),
    .mem_a_men     (unc_bist_a_men[1]),
    .mem_a_wen     (unc_bist_a_wen[1]),
    .mem_a_ren     (unc_bist_a_ren[1]),
    .mem_a_addr    (unc_bist_a_addr[15:8]),
    .mem_a_din     (unc_bist_a_din[31:16]),
    .mem_b_men     (unc_bist_b_men[1]),
    .mem_b_wen     (unc_bist_b_wen[1]),
    .mem_b_ren     (unc_bist_b_ren[1]),
    .mem_b_addr    (unc_bist_b_addr[15:8]),
    .mem_b_din     (unc_bist_b_din[31:16]),
    .a_q           (unc_a_q[31:16]),
    .b_q           (unc_b_q[31:16]),
    .fail          (collar_fail[2])
  );

  // Uncoded memory 2
  sram_2p_256x16 u_unc_ram_2 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .a_men       (unc_a_men),
    .a_wen       (unc_a_wen),
    .a_ren       (unc_a_ren),
    .a_addr      (unc_a_addr),
    .a_din       (unc_a_din[47:32]),
    .b_men       (unc_b_men),
    .b_wen       (unc_b_wen),
    .b_ren       (unc_b_ren),
    .b_addr      (unc_b_addr),
    .b_din       (unc_b_din[47:32]),
    .bist_en     (unc_bist_en[2]),
    .bist_a_men  (unc_bist_a_men[2]),
    .bist_a_wen  (unc_bist_a_wen[2]),
    .bist_a_ren  (unc_bist_a_ren[2]),
    .bist_a_addr (unc_bist_a_addr[23:16]),
    .bist_a_din  (unc_bist_a_din[47:32]),
    .bist_b_men  (unc_bist_b_men[2]),
    .bist_b_wen  (unc_bist_b_wen[2]),
    .bist_b_ren  (unc_bist_b_ren[2]),
    .bist_b_addr (unc_bist_b_addr[23:16]),
    .bist_b_din  (unc_bist_b_din[47:32]),
    .a_q         (unc_a_q[47:32]),
    .b_q         (unc_b_q[47:32])
  );

  mbist_collar #(
    .WIDTH (16)
  ) u_unc_collar_2 (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .mem_bist_en   (unc_bist_en[2]),
    .mem_a_men     (unc_bist_a_men[2]),
    .mem_a_wen     (unc_bist_a_wen[2]),
    .mem_a_ren     (unc_bist_a_ren[2]),
    .mem_a_addr    (unc_bist_a_addr[23:16]),
    .mem_a_din     (unc_bist_a_din[47:32]),
    .mem_b_men     (unc_bist_b_men[2]),
    .mem_b_wen     (unc_bist_b_wen[2]),
    .mem_b_ren     (unc_bist_b_ren[2]),
    .mem_b_addr    (unc_bist_b_addr[23:16]),
    .mem_b_din     (unc_bist_b_din[47:32]),
    .a_q           (unc_a_q[47:32]),
    .b_q           (unc_b_q[47:32]),
    .fail          (collar_fail[3])
  );

  // Uncoded memory 3
  sram_2p_256x16 u_unc_ram_3 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .a_men       (unc_a_men),
    .a_wen       (unc_a_wen),
    .a_ren       (unc_a_ren),
    .a_addr      (unc_a_addr),
    .a_din       (unc_a_din[63:48]),
    .b_men       (unc_b_men),
    .b_wen       (unc_b_wen),
    .b_ren       (unc_b_ren),
    .b_addr      (unc_b_addr),
    .b_din       (unc_b_din[63:48]),
    .bist_en     (unc_bist_en[3]),
    .bist_a_men  (unc_bist_a_men[3]),
    .bist_a_wen  (unc_bist_a_wen[3]),
    .bist_a_ren  (unc_bist_a_ren[3]),
    .bist_a_addr (unc_bist_a_addr[31:24]),
    .bist_a_din  (unc_bist_a_din[63:48]),
    .bist_b_men  (unc_bist_b_men[3]),
    .bist_b_wen  (unc_bist_b_wen[3]),
    .bist_b_ren  (unc_bist_b_ren[3]),
    .bist_b_addr (unc_bist_b_addr[31:24]),
    .bist_b_din  (unc_bist_b_din[63:48]),
    .a_q         (unc_a_q[63:48]),
    .b_q         (unc_b_q[63:48])
  );

  mbist_collar #(
    .WIDTH (16)
  ) u_unc_collar_3 (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .mem_bist_en   (unc_bist_en[3]),
    .mem_a_men     (unc_bist_a_men[3]),
    .mem_a_wen     (unc_bist_a_wen[3]),
    .mem_a_ren     (unc_bist_a_ren[3]),
    .mem_a_addr    (unc_bist_a_addr[31:24]),
    .mem_a_din     (unc_bist_a_din[63:48]),
    .mem_b_men     (unc_bist_b_men[3]),
    .mem_b_wen     (unc_bist_b_wen[3]),
    .mem_b_ren     (unc_bist_b_ren[3]),
    .mem_b_addr    (unc_bist_b_addr[31:24]),
    .mem_b_din     (unc_bist_b_din[63:48]),
    .a_q           (unc_a_q[63:48]),
    .b_q           (unc_b_q[63:48]),
    .fail          (collar_fail[4])
  );

  // Uncoded memory 4
  sram_2p_256x16 u_unc_ram_4 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .a_men       (unc_a_men),
    .a_wen       (unc_a_wen),
    .a_ren       (unc_a_ren),
    .a_addr      (unc_a_addr),
    .a_din       (unc_a_din[79:64]),
    .b_men       (unc_b_men),
    .b_wen       (unc_b_wen),
    .b_ren       (unc_b_ren),
    .b_addr      (unc_b_addr),
    .b_din       (unc_b_din[79:64]),
    .bist_en     (unc_bist_en[4]),
    .bist_a_men  (unc_bist_a_men[4]),
    .bist_a_wen  (unc_bist_a_wen[4]),
    .bist_a_ren  (unc_bist_a_ren[4]),
    .bist_a_addr (unc_bist_a_addr[39:32]),
    .bist_a_din  (unc_bist_a_din[79:64]),
    .bist_b_men  (unc_bist_b_men[4]),
    .bist_b_wen  (unc_bist_b_wen[4]),
    .bist_b_ren  (unc_bist_b_ren[4]),
    .bist_b_addr (unc_bist_b_addr[39:32]),
    .bist_b_din  (unc_bist_b_din[79:64]),
    .a_q         (unc_a_q[79:64]),
    .b_q         (unc_b_q[79:64])
  );

  mbist_collar #(
    .WIDTH (16)
  ) u_unc_collar_4 (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .mem_bist_en   (unc_bist_en[4]),
    .mem_a_men     (unc_bist_a_men[4]),
    .mem_a_wen     (unc_bist_a_wen[4]),
    .mem_a_ren     (unc_bist_a_ren[4]),
    .mem_a_addr    (unc_bist_a_addr[39:32]),
    .mem_a_din     (unc_bist_a_din[79:64]),
    .mem_b_men     (unc_bist_b_men[4]),
    .mem_b_wen     (unc_bist_b_wen[4]),
    .mem_b_ren     (unc_bist_b_ren[4]),
    .mem_b_addr    (unc_bist_b_addr[39:32]),
    .mem_b_din     (unc_bist_b_din[79:64]),
    .a_q           (unc_a_q[79:64]),
    .b_q           (unc_b_q[79:64]),
    .fail          (collar_fail[5])
  );

  // Uncoded memory 5
  sram_2p_256x16 u_unc_ram_5 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .a_men       (unc_a_men),
    .a_wen       (unc_a_wen),
    .a_ren       (unc_a_ren),
    .a_addr      (unc_a_addr),
    .a_din       (unc_a_din[95:80]),
    .b_men       (unc_b_men),
    .b_wen       (unc_b_wen),
    .b_ren       (unc_b_ren),
    .b_addr      (unc_b_addr),
    .b_din       (unc_b_din[95:80]),
    .bist_en     (unc_bist_en[5]),
    .bist_a_men  (unc_bist_a_men[5]),
    .bist_a_wen  (unc_bist_a_wen[5]),
    .bist_a_ren  (unc_bist_a_ren[5]),
    .bist_a_addr (unc_bist_a_addr[47:40]),
    .bist_a_din  (unc_bist_a_din[95:80]),
    .bist_b_men  (unc_bist_b_men[5]),
    .bist_b_wen  (unc_bist_b_wen[5]),
    .bist_b_ren  (unc_bist_b_ren[5]),
    .bist_b_addr (unc_bist_b_addr[47:40]),
    .bist_b_din  (unc_bist_b_din[95:80]),
    .a_q         (unc_a_q[95:80]),
    .b_q         (unc_b_q[95:80])
  );

  mbist_collar #(
    .WIDTH (16)
  ) u_unc_collar_5 (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .mem_bist_en   (unc_bist_en[5]),
    .mem_a_men     (unc_bist_a_men[5]),
    .mem_a_wen     (unc_bist_a_wen[5]),
    .mem_a_ren     (unc_bist_a_ren[5]),
    .mem_a_addr    (unc_bist_a_addr[47:40]),
    .mem_a_din     (unc_bist_a_din[95:80]),
    .mem_b_men     (unc_bist_b_men[5]),
    .mem_b_wen     (unc_bist_b_wen[5]),
    .mem_b_ren     (unc_bist_b_ren[5]),
    .mem_b_addr    (unc_bist_b_addr[47:40]),
    .mem_b_din     (unc_bist_b_din[95:80]),
    .a_q           (unc_a_q[95:80]),
    .b_q           (unc_b_q[95:80]),
    .fail          (collar_fail[6])
  );

  // Uncoded memory 6
  sram_2p_256x16 u_unc_ram_6 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .a_men       (unc_a_men),
    .a_wen       (unc_a_wen),
    .a_ren       (unc_a_ren),
    .a_addr      (unc_a_addr),
    .a_din       (unc_a_din[111:96]),
    .b_men       (unc_b_men),
    .b_wen       (unc_b_wen),
    .b_ren       (unc_b_ren),
    .b_addr      (unc_b_addr),
    .b_din       (unc_b_din[111:96]),
    .bist_en     (unc_bist_en[6]),
    .bist_a_men  (unc_bist_a_men[6]),
    .bist_a_wen  (unc_bist_a_wen[6]),
    .bist_a_ren  (unc_bist_a_ren[6]),
    .bist_a_addr (unc_bist_a_addr[55:48]),
    .bist_a_din  (unc_bist_a_din[111:96]),
    .bist_b_men  (unc_bist_b_men[6]),
    .bist_b_wen  (unc_bist_b_wen[6]),
    .bist_b_ren  (unc_bist_b_ren[6]),
    .bist_b_addr (unc_bist_b_addr[55:48]),
    .bist_b_din  (unc_bist_b_din[111:96]),
    .a_q         (unc_a_q[111:96]),
    .b_q         (unc_b_q[111:96])
  );

  mbist_collar #(
    .WIDTH (16)
  ) u_unc_collar_6 (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .mem_bist_en   (unc_bist_en[6]),
    .mem_a_men     (unc_bist_a_men[6]),
    .mem_a_wen     (unc_bist_a_wen[6]),
    .mem_a_ren     (unc_bist_a_ren[6]),
    .mem_a_addr    (unc_bist_a_addr[55:48]),
    .mem_a_din     (unc_bist_a_din[111:96]),
    .mem_b_men     (unc_bist_b_men[6]),
    .mem_b_wen     (unc_bist_b_wen[6]),
    .mem_b_ren     (unc_bist_b_ren[6]),
    .mem_b_addr    (unc_bist_b_addr[55:48]),
    .mem_b_din     (unc_bist_b_din[111:96]),
    .a_q           (unc_a_q[111:96]),
    .b_q           (unc_b_q[111:96]),
    .fail          (collar_fail[7])
  );

  // Uncoded memory 7
  sram_2p_256x16 u_unc_ram_7 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_mode   (test_mode),
    .a_men       (unc_a_men),
    .a_wen       (unc_a_wen),
    .a_ren       (unc_a_ren),
    .a_addr      (unc_a_addr),
    .a_din       (unc_a_din[127:112]),
    .b_men       (unc_b_men),
    .b_wen       (unc_b_wen),
    .b_ren       (unc_b_ren),
    .b_addr      (unc_b_addr),
    .b_din       (unc_b_din[127:112]),
    .bist_en     (unc_bist_en[7]),
    .bist_a_men  (unc_bist_a_men[7]),
    .bist_a_wen  (unc_bist_a_wen[7]),
    .bist_a_ren  (unc_bist_a_ren[7]),
    .bist_a_addr (unc_bist_a_addr[63:56]),
    .bist_a_din  (unc_bist_a_din[127:112]),
    .bist_b_men  (unc_bist_b_men[7]),
    .bist_b_wen  (unc_bist_b_wen[7]),
    .bist_b_ren  (unc_bist_b_ren[7]),
    .bist_b_addr (unc_bist_b_addr[63:56]),
    .bist_b_din  (unc_bist_b_din[127:112]),
    .a_q         (unc_a_q[127:112]),
    .b_q         (unc_b_q[127:112])
  );

  mbist_collar #(
    .WIDTH (16)
  ) u_unc_collar_7 (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_check  (bist_a_check),
    .bist_a_expect (bist_a_expect),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_check  (bist_b_check),
    .bist_b_expect (bist_b_expect),
    .mem_bist_en   (unc_bist_en[7]),
    .mem_a_men     (unc_bist_a_men[7]),
    .mem_a_wen     (unc_bist_a_wen[7]),
    .mem_a_ren     (unc_bist_a_ren[7]),
    .mem_a_addr    (unc_bist_a_addr[63:56]),
    .mem_a_din     (unc_bist_a_din[127:112]),
    .mem_b_men     (unc_bist_b_men[7]),
    .mem_b_wen     (unc_bist_b_wen[7]),
    .mem_b_ren     (unc_bist_b_ren[7]),
    .mem_b_addr    (unc_bist_b_addr[63:56]),
    .mem_b_din     (unc_bist_b_din[127:112]),
    .a_q           (unc_a_q[127:112]),
    .b_q           (unc_b_q[127:112]),
    .fail          (collar_fail[8])
  );

endmodule
