// Start state of the kit's memory model for the netlist benches, bound into every instance

package sram_presets;

  localparam int MACROS = 9;

  string names [MACROS] = '{"u_dec_ram", "u_unc_ram_0", "u_unc_ram_1", "u_unc_ram_2", "u_unc_ram_3",
                            "u_unc_ram_4", "u_unc_ram_5", "u_unc_ram_6", "u_unc_ram_7"};
  int preset_count = 0;
  string strays [$];
  int concurrent [string];

  // The macro whose name stands in the path as a whole level
  function automatic string macro_of(input string path);
    for (int k = 0; k < MACROS; k++)
      for (int i = 0; i + names[k].len() <= path.len(); i++)
        if (path.substr(i, i + names[k].len() - 1) == names[k]
            && (i == 0 || path[i - 1] == ".")
            && (i + names[k].len() == path.len() || path[i + names[k].len()] == "."))
          return names[k];
    return "";
  endfunction

endpackage

// Fills the array and both read registers from +contents (random, zero or ones) and +seed, with
// another sequence in each instance, and counts the cycles in which BIST keeps both ports busy.
// +stuck=NAME holds bit 0 of port A's read data low in that macro.
module sram_preset #(
  parameter int WIDTH = 16,
  parameter int WORDS = 256
);

  string path;
  string macro;
  string contents = "random";
  string stuck = "";
  int seed = 1;
  int state;

  function automatic logic [WIDTH-1:0] fill();
    logic [WIDTH-1:0] word;
    int value;
    if (contents == "zero")
      return '0;
    if (contents == "ones")
      return '1;
    for (int i = 0; i < WIDTH; i += 16) begin
      value = $random(state);
      word = {word, value[15:0]};
    end
    return word;
  endfunction

  initial begin
    path = $sformatf("%m");
    macro = sram_presets::macro_of(path);
    void'($value$plusargs("contents=%s", contents));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stuck=%s", stuck));
    state = seed;
    foreach (path[i])
      state = state * 31 + path[i];
    for (int word = 0; word < WORDS; word++)
      SRAM_2P_behavioral_bm_bist.mem_arr[word] = fill();
    SRAM_2P_behavioral_bm_bist.dr_a_r = fill();
    SRAM_2P_behavioral_bm_bist.dr_b_r = fill();
    sram_presets::preset_count++;
    $display("memory %s: %s contents, word 0 %h", macro == "" ? path : macro, contents,
             SRAM_2P_behavioral_bm_bist.mem_arr[0]);
    if (macro == "")
      sram_presets::strays.push_back(path);
    else
      sram_presets::concurrent[macro] = 0;
    if (stuck != "" && macro == stuck) begin
      $display("bit 0 of port A's read data held low in %s", macro);
      force SRAM_2P_behavioral_bm_bist.dr_a_r[0] = 1'b0;
    end
  end

  always @(posedge SRAM_2P_behavioral_bm_bist.A_CLK_MUX)
    if (macro != "" && SRAM_2P_behavioral_bm_bist.A_BIST_EN === 1'b1 && SRAM_2P_behavioral_bm_bist.B_BIST_EN === 1'b1
        && SRAM_2P_behavioral_bm_bist.A_MEN_MUX === 1'b1 && SRAM_2P_behavioral_bm_bist.B_MEN_MUX === 1'b1)
      sram_presets::concurrent[macro]++;

endmodule
