// One SRAM's accesses under the kit's model, for the pattern bench
module pattern_trace;

  // +trace=MACRO, one data bit (+trace_bit) and the bench cycles +trace_from to +trace_to

  string macro;
  string path;
  int data_bit = 0;
  int from = 0;
  int to = 0;
  bit on = 0;

  function automatic bit inside_path(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    void'($value$plusargs("trace_bit=%d", data_bit));
    void'($value$plusargs("trace_from=%d", from));
    void'($value$plusargs("trace_to=%d", to));
    if ($value$plusargs("trace=%s", macro) && inside_path(path, {".", macro, "."})) begin
      on = 1;
      $display("trace %s: bit %0d from cycle %0d to %0d", macro, data_bit, from, to);
    end
  end

  function automatic bit shown();
    return on && pattern_tb.cycles >= from && pattern_tb.cycles <= to;
  endfunction

  always @(posedge SRAM_2P_behavioral_bm_bist.A_CLK_MUX)
    if (shown())
      $display("trace %s cycle %0d port A: BIST_EN %b, MEN %b WEN %b REN %b, address %h, DIN %b BM %b, word %b, DOUT %b",
               macro, pattern_tb.cycles, SRAM_2P_behavioral_bm_bist.A_BIST_EN, SRAM_2P_behavioral_bm_bist.A_MEN_MUX,
               SRAM_2P_behavioral_bm_bist.A_WEN_MUX, SRAM_2P_behavioral_bm_bist.A_REN_MUX,
               SRAM_2P_behavioral_bm_bist.A_ADDR_MUX, SRAM_2P_behavioral_bm_bist.A_DIN_MUX[data_bit],
               SRAM_2P_behavioral_bm_bist.A_BM_MUX[data_bit],
               SRAM_2P_behavioral_bm_bist.mem_arr[SRAM_2P_behavioral_bm_bist.A_ADDR_MUX][data_bit],
               SRAM_2P_behavioral_bm_bist.A_DOUT[data_bit]);

  always @(posedge SRAM_2P_behavioral_bm_bist.B_CLK_MUX)
    if (shown())
      $display("trace %s cycle %0d port B: BIST_EN %b, MEN %b WEN %b REN %b, address %h, DIN %b BM %b, word %b, DOUT %b",
               macro, pattern_tb.cycles, SRAM_2P_behavioral_bm_bist.B_BIST_EN, SRAM_2P_behavioral_bm_bist.B_MEN_MUX,
               SRAM_2P_behavioral_bm_bist.B_WEN_MUX, SRAM_2P_behavioral_bm_bist.B_REN_MUX,
               SRAM_2P_behavioral_bm_bist.B_ADDR_MUX, SRAM_2P_behavioral_bm_bist.B_DIN_MUX[data_bit],
               SRAM_2P_behavioral_bm_bist.B_BM_MUX[data_bit],
               SRAM_2P_behavioral_bm_bist.mem_arr[SRAM_2P_behavioral_bm_bist.B_ADDR_MUX][data_bit],
               SRAM_2P_behavioral_bm_bist.B_DOUT[data_bit]);

endmodule

bind SRAM_2P_behavioral_bm_bist pattern_trace trace ();
