// Metal-programmable revision field of IDCODE.
// Every bit has a kept tie-high and a kept tie-low cell, placed side by side
// by the layout. The bit reads one of the two, so that a metal revision
// changes it by moving one via and one short wire to the other cell.
module revision #(
  parameter logic [3:0] VALUE = 4'h1
) (
  output logic [3:0] version
);

  for (genvar i = 0; i < 4; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (.L_HI(high));
    (* keep *) sg13g2_tielo u_low (.L_LO(low));

    assign version[i] = VALUE[i] ? high : low;
  end

endmodule
