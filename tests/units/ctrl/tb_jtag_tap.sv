// Unit bench of the TAP: controller against a reference, IR, IDCODE, BYPASS and the BIST registers
module tb_jtag_tap;

  localparam real TCK_HALF = 50.0;

  logic       tck = 1'b0;
  logic       rst_n = 1'b1;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic       tdo_oe;
  logic       bist_run;
  logic       bist_done = 1'b0;
  logic [8:0] bist_fail = '0;

  int errors = 0;

  jtag_tap u_jtag_tap (
    .tck       (tck),
    .rst_n     (rst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_oe    (tdo_oe),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // Reference controller, named as in IEEE 1149.1
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  state_t reference = TLR;

  function automatic state_t step(input state_t s, input logic m);
    case (s)
      TLR:        return m ? TLR : RTI;
      RTI:        return m ? SELECT_DR : RTI;
      SELECT_DR:  return m ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return m ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return m ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return m ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return m ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return m ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return m ? SELECT_DR : RTI;
      SELECT_IR:  return m ? TLR : CAPTURE_IR;
      CAPTURE_IR: return m ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return m ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return m ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return m ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return m ? UPDATE_IR : SHIFT_IR;
      default:    return m ? SELECT_DR : RTI;
    endcase
  endfunction

  function automatic logic [3:0] encoding(input state_t s);
    case (s)
      TLR:        return 4'hF;
      RTI:        return 4'hC;
      SELECT_DR:  return 4'h7;
      CAPTURE_DR: return 4'h6;
      SHIFT_DR:   return 4'h2;
      EXIT1_DR:   return 4'h1;
      PAUSE_DR:   return 4'h3;
      EXIT2_DR:   return 4'h0;
      UPDATE_DR:  return 4'h5;
      SELECT_IR:  return 4'h4;
      CAPTURE_IR: return 4'hE;
      SHIFT_IR:   return 4'hA;
      EXIT1_IR:   return 4'h9;
      PAUSE_IR:   return 4'hB;
      EXIT2_IR:   return 4'h8;
      default:    return 4'hD;
    endcase
  endfunction

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      reference <= TLR;
    end else begin
      reference <= step(reference, tms);
    end
  end

  // The controller follows the reference, and tdo drives only in the shift states
  always @(negedge tck) begin
    if (rst_n) begin
      if (u_jtag_tap.state !== encoding(reference)) begin
        $error("state %h, reference %s at %0t", u_jtag_tap.state, reference.name(), $time);
        errors++;
      end
      #1;
      if (tdo_oe !== (reference == SHIFT_DR || reference == SHIFT_IR)) begin
        $error("tdo_oe %b in %s at %0t", tdo_oe, reference.name(), $time);
        errors++;
      end
    end
  end

  // tdo and tdo_oe move only on the falling edge
  always @(tdo or tdo_oe) begin
    if (rst_n && tck !== 1'b0) begin
      $error("tdo changed with tck high at %0t", $time);
      errors++;
    end
  end

  int state_visits [16];

  always @(posedge tck) begin
    state_visits[reference]++;
  end

  task automatic clock(input logic m, input logic d = 1'b0);
    tms = m;
    tdi = d;
    #(TCK_HALF);
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  // From Run-Test/Idle: shift n bits through IR or DR and return to Run-Test/Idle.
  // Bits are sampled from tdo before each rising edge of the shift.
  task automatic shift(input logic ir, input int n, input logic [63:0] data, output logic [63:0] result);
    clock(1'b1);
    if (ir) begin
      clock(1'b1);
    end
    clock(1'b0);
    clock(1'b0);
    result = '0;
    for (int i = 0; i < n; i++) begin
      #1;
      result[i] = tdo;
      if (tdo_oe !== 1'b1) begin
        $error("tdo_oe low while shifting bit %0d", i);
        errors++;
      end
      clock(i == n - 1, data[i]);
    end
    clock(1'b1);
    clock(1'b0);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [63:0] captured;
    shift(1'b1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== 4'b0101) begin
      $error("IR captured %b", captured[3:0]);
      errors++;
    end
  endtask

  task automatic data_check(input int n, input logic [63:0] data, input logic [63:0] expected, input string what);
    logic [63:0] result;
    shift(1'b0, n, data, result);
    if (result !== expected) begin
      $error("%s: shifted out %h, expected %h", what, result, expected);
      errors++;
    end
  endtask

  task automatic tap_reset();
    repeat (5) clock(1'b1);
    clock(1'b0);
  endtask

  initial begin
    logic [63:0] result;

    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    clock(1'b0);

    // IDCODE after reset, and the bypass bit behind it
    data_check(32, 64'd0, 64'h10A7C001, "IDCODE after reset");
    data_check(34, 64'h3, 64'h3_10A7_C001, "IDCODE then TDI");

    // BYPASS on 1111 and on every unused code
    for (int code = 0; code < 16; code++) begin
      if (code != 4'b0010 && code != 4'b1000 && code != 4'b1001) begin
        instruction(code);
        data_check(8, 64'hA5, 64'h4A, $sformatf("BYPASS under %b", code[3:0]));
      end
    end
    instruction(4'b0010);
    data_check(32, 64'd0, 64'h10A7C001, "IDCODE");

    // BIST_CTRL
    instruction(4'b1000);
    data_check(1, 64'd1, 64'd0, "BIST_CTRL at reset");
    if (bist_run !== 1'b1) begin
      $error("run bit not set by Update-DR");
      errors++;
    end
    data_check(1, 64'd1, 64'd1, "BIST_CTRL set");
    data_check(1, 64'd0, 64'd1, "BIST_CTRL set");
    if (bist_run !== 1'b0) begin
      $error("run bit not cleared by Update-DR");
      errors++;
    end
    data_check(1, 64'd1, 64'd0, "BIST_CTRL cleared");
    tap_reset();
    if (bist_run !== 1'b0) begin
      $error("TAP reset left the run bit set");
      errors++;
    end
    data_check(32, 64'd0, 64'h10A7C001, "IDCODE after a TAP reset");
    instruction(4'b1000);
    data_check(1, 64'd1, 64'd0, "BIST_CTRL");
    rst_n = 1'b0;
    #10;
    rst_n = 1'b1;
    if (bist_run !== 1'b0) begin
      $error("rst_n left the run bit set");
      errors++;
    end
    clock(1'b0);

    // BIST_STATUS: fail bits show only with done
    instruction(4'b1001);
    bist_fail = 9'h155;
    data_check(10, 64'd0, 64'd0, "BIST_STATUS before done");
    bist_done = 1'b1;
    data_check(10, 64'd0, 64'h2AB, "BIST_STATUS done");
    bist_fail = 9'h0AA;
    data_check(10, 64'h3FF, 64'h155, "BIST_STATUS done");
    bist_done = 1'b0;
    data_check(10, 64'd0, 64'd0, "BIST_STATUS cleared");

    // Random walk of the controller, then TAP reset from every state
    repeat (4000) begin
      clock($urandom_range(1, 0), $urandom_range(1, 0));
    end
    for (int s = 0; s < 16; s++) begin
      if (state_visits[s] == 0) begin
        $error("state %s never visited", state_t'(s).name());
        errors++;
      end
    end
    repeat (200) begin
      repeat ($urandom_range(20, 1)) begin
        clock($urandom_range(1, 0), $urandom_range(1, 0));
      end
      repeat (5) clock(1'b1);
      if (reference != TLR || u_jtag_tap.ir !== 4'b0010 || bist_run !== 1'b0) begin
        $error("five TMS high left %s", reference.name());
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_jtag_tap");
    end else begin
      $error("FAIL tb_jtag_tap, %0d errors", errors);
    end
    $finish;
  end

endmodule
