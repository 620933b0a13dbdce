`timescale 1ns / 1ps
// Scan pattern vectors at the pads with the tester's timing, scan-out compared at the strobe
module pattern_tb;

  localparam int INPUTS = 28;
  localparam int OUTPUTS = 19;
  localparam int MAX_COLUMNS = 64;

  // Pins, unknown until the first vector drives them
  logic [INPUTS-1:0] drive = 'x;
  wire  [8:0]  rx_i;
  wire  [8:0]  rx_q;
  wire         tx_clk;
  wire  [16:0] tx_data;
  wire         spi_sdio;
  wire         jtag_tdo;
  wire  [OUTPUTS-1:0] sense;

  string input_names [INPUTS] = '{"clk", "rx_clk", "jtag_tck", "rst_n", "test_mode", "spi_cs_n",
    "spi_sclk", "spi_sdio", "jtag_tms", "jtag_tdi",
    "rx_i[0]", "rx_i[1]", "rx_i[2]", "rx_i[3]", "rx_i[4]", "rx_i[5]", "rx_i[6]", "rx_i[7]", "rx_i[8]",
    "rx_q[0]", "rx_q[1]", "rx_q[2]", "rx_q[3]", "rx_q[4]", "rx_q[5]", "rx_q[6]", "rx_q[7]", "rx_q[8]"};
  string output_names [OUTPUTS] = '{"tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_data[3]",
    "tx_data[4]", "tx_data[5]", "tx_data[6]", "tx_data[7]", "tx_data[8]", "tx_data[9]",
    "tx_data[10]", "tx_data[11]", "tx_data[12]", "tx_data[13]", "tx_data[14]", "tx_data[15]",
    "tx_data[16]", "tx_clk", "jtag_tdo"};

  assign rx_i = drive[18:10];
  assign rx_q = drive[27:19];
  // The tester drives spi_sdio, whose pad driver is off in test mode.
  assign spi_sdio = drive[7];
  assign sense = {jtag_tdo, tx_clk, tx_data};

  oyonnax dut (
    .clk       (drive[0]),
    .rx_clk    (drive[1]),
    .jtag_tck  (drive[2]),
    .rst_n     (drive[3]),
    .test_mode (drive[4]),
    .spi_cs_n  (drive[5]),
    .spi_sclk  (drive[6]),
    .spi_sdio  (spi_sdio),
    .jtag_tms  (drive[8]),
    .jtag_tdi  (drive[9]),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .jtag_tdo  (jtag_tdo)
  );

  // Vector file columns: kind 0 clock, 1 input, 2 output, 3 the cycle's edge mode
  int columns = 0;
  int kind [MAX_COLUMNS];
  int pin [MAX_COLUMNS];
  longint first_time [MAX_COLUMNS];
  longint second_time [MAX_COLUMNS];
  longint period = 0;
  longint times [$];
  int vectors = -1;
  bit ready = 0;

  // At-speed cycles: a T on the clock column of the header's 'pulses' line gives a launch and a
  // capture pulse. The capture rises +atspeed_ps=N after the launch (default 7272 ps), with the
  // file's pulse width.
  localparam longint SPACING = 7272;
  int pulse_column = -1;
  longint pulse_times [4];
  longint spacing = SPACING;
  bit spacing_given = 0;
  longint launch_rise, launch_fall, capture_rise, capture_fall;
  // launch_capture_rx: a T on the column of the header's second 'pulses' line gives rx_clk's pair at
  // the file's times, with clk held
  int rx_column = -1;
  longint rx_times [4];
  // launch_capture_tck: two tester cycles in which jtag_tck alone pulses
  int tck_column = -1;

  // Pad changes and strobes of the last four cycles, which the at-speed assertions look back on
  typedef struct {
    longint at;
    int pin;
    logic level;
  } pad_change;
  pad_change changes [$];
  logic [INPUTS-1:0] last_drive = 'x;
  longint starts [$];
  string recent [$];
  longint last_strobe = -1;
  int windows = 0;
  int held = 0;
  int after_capture = 0;
  int waiting = 0;
  longint capture_at = 0;

  // Scan enable at the scan cells. The vector file's mode column says what each cycle's clock edges
  // are: S shift, C capture, L the launch_shift cycle (its launch pulse shifts and its capture pulse
  // captures) and - neither. Every scan flop and clock gate must see SCE at 1 at a shift edge and at
  // 0 at a capture edge of its clock. The module of scripts/pattern_sim.py enables follows the nets
  // at the SCE pins, each in the groups of its cells' clock edges (pad clock and edge), and a group
  // is checked just before its pad clock makes the edge, which is the level the cells take. The
  // capture check is thus stricter than the cells by their clock's insertion delay, and the timed
  // runs' timing checks hold the enable's setup and hold at each cell's own clock pin. With
  // +scan_enable_listed, as on a netlist with a fault forced, a failed check is printed and counted
  // but does not fail the run.
  int mode_column = -1;
  byte edge_mode = "-";
  byte cycle_mode = "-";
  bit scan_enable_listed = 0;
  longint shift_edges = 0;
  longint capture_edges = 0;
  longint shift_checks = 0;
  longint capture_checks = 0;
  longint enable_failures = 0;
  int enable_flops = 0;
  int enable_gates = 0;
  int enable_nets = -1;
  int enable_registered = 0;
  logic enable_value [];
  bit [5:0] enable_groups [];
  string enable_name [];
  typedef string group_names [6];
  group_names enable_cell [];
  int enable_cells [];
  int group_total [6];
  int group_ones [6];
  int group_zeros [6];
  pattern_scan_enables enables ();

  function automatic void enable_size(input int nets, input int flops, input int gates);
    enable_nets = nets;
    enable_flops = flops;
    enable_gates = gates;
    enable_value = new[nets];
    enable_groups = new[nets];
    enable_name = new[nets];
    enable_cell = new[nets];
    enable_cells = new[nets];
  endfunction

  function automatic void enable_count(input int index, input int step);
    for (int g = 0; g < 6; g++)
      if (enable_groups[index][g]) begin
        if (enable_value[index] === 1'b1)
          group_ones[g] += step;
        else if (enable_value[index] === 1'b0)
          group_zeros[g] += step;
      end
  endfunction

  // a net of the SCE pins, the groups of its cells' clock edges, and its first cell in each group
  function automatic void enable_net(input int index, input bit [5:0] groups, input logic value, input string name,
                                     input int cells, input group_names first_cells);
    enable_groups[index] = groups;
    enable_name[index] = name;
    enable_cell[index] = first_cells;
    enable_cells[index] = cells;
    enable_value[index] = value;
    for (int g = 0; g < 6; g++)
      group_total[g] += groups[g];
    enable_count(index, 1);
    enable_registered++;
  endfunction

  function automatic void enable_level(input int index, input logic value);
    if (index >= enable_registered)
      return;
    enable_count(index, -1);
    enable_value[index] = value;
    enable_count(index, 1);
  endfunction

  // +vcd=FILE with +vcd_from=K and +vcd_to=L dumps every net of the netlist over cycles K to L.
  string vcd_file = "";
  int vcd_from = 0;
  int vcd_to = 0;
  longint vcd_start = 0;

  int errors = 0;
  int cycles = 0;
  longint compares = 0;
  longint mismatches = 0;
  longint known_mismatches = 0;
  longint printed = 0;
  int print_limit = 100;

  // Lockup latches' start level: with +lockup=0 or 1 every scan_lockup_* latch is held at it from
  // the rising edge of the entry reset until its clock first falls in the shift.
  int lockup_level = -1;
  int lockup_held = 0;
  bind sg13g2_dllrq_1 pattern_lockup start ();

  // The generator takes every SRAM word and the read data as unknown at the start of a capture,
  // since the shift writes at random. The kit's model keeps what the shift wrote, which could show
  // a fault that the generator does not claim, so they are made unknown at the start of each
  // capture in test mode. With SRAM_STRICT defined the macros are the strict model of sram_strict.sv.
  int memories_forgotten = 0;
  int captures = 0;
`ifdef SRAM_STRICT
  bind sram_strict pattern_memory_strict capture_start ();
  // open cases that the strict model met between the start of a capture and the rise of spi_cs_n
  int strict_open [5];
`else
  bind SRAM_2P_behavioral_bm_bist pattern_memory forget ();
`endif

  // The capture starts at the first cycle after a load with every clock at 0 and spi_cs_n low, at
  // the cycle's start or at the pad's fall within it. That is after the last shift edge, both when
  // the load lowers the pad (launch on capture at its second-last cycle, launch on shift at its
  // last) and when the capture procedure does.
  event capture_begins;
  bit loaded = 0;
  bit clocks_quiet = 0;

  task automatic start_capture();
    if (loaded && clocks_quiet && drive[5] === 1'b0 && drive[4] === 1'b1) begin
      loaded = 0;
      captures++;
      ->capture_begins;
    end
  endtask

  always @(negedge drive[5])
    start_capture();

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint into_cycle();
    return starts.size() > 0 ? now_ps() - starts[starts.size() - 1] : now_ps();
  endfunction

  // A failed check does not end the run, so that every cycle with a wrong enable is seen. The
  // first three failures of a cycle are printed, up to 100 in all.
  int failed_cycle = -1;
  int failed_in_cycle = 0;
  int failures_printed = 0;
  function automatic void scan_enable_failed(input string message);
    enable_failures++;
    if (cycles != failed_cycle) begin
      failed_cycle = cycles;
      failed_in_cycle = 0;
    end
    failed_in_cycle++;
    if (failed_in_cycle <= 3 && failures_printed < 100) begin
      failures_printed++;
      $display("%s %s", scan_enable_listed ? "listed" : "FAIL", message);
    end
  endfunction

  // The nets of one group just before its pad clock's edge: all at 1 at a shift edge, all at 0 at a
  // capture edge
  function automatic void check_enables(input int clock, input bit fall);
    int g;
    logic wanted;
    string edge_text;
    g = clock * 2 + fall;
    if (group_total[g] == 0 || !(edge_mode inside {"S", "C"}))
      return;
    wanted = edge_mode == "S";
    if (wanted)
      shift_checks++;
    else
      capture_checks++;
    if ((wanted ? group_ones[g] : group_zeros[g]) == group_total[g])
      return;
    edge_text = cycle_mode == "L" ? (wanted ? "the launch edge of launch_shift" : "the capture edge of launch_shift")
           : (wanted ? "a shift edge" : "a capture edge");
    for (int i = 0; i < enable_registered; i++)
      if (enable_groups[i][g] && enable_value[i] !== wanted)
        scan_enable_failed($sformatf("%s: cycle %0d: SCE of %s (net %s of %0d cells) is %b at %s of %s (%s) %0d ps into the cycle",
                                     wanted ? "scan_enable_at_shift" : "scan_enable_at_capture", cycles, enable_cell[i][g],
                                     enable_name[i], enable_cells[i], enable_value[i], edge_text, input_names[clock],
                                     fall ? "fall" : "rise", into_cycle()));
  endfunction

  always @(drive) begin
    longint at;
    at = now_ps();
    for (int i = 0; i < INPUTS; i++)
      if (drive[i] !== last_drive[i])
        changes.push_back('{at, i, drive[i]});
    last_drive = drive;
  end

  function automatic string strip(input string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " "))
      last--;
    return text.substr(0, last);
  endfunction

  function automatic void add_time(input longint value);
    foreach (times[i])
      if (times[i] == value)
        return;
    times.push_back(value);
  endfunction

  function automatic int find(input string name, input bit output_pin);
    if (output_pin) begin
      foreach (output_names[i])
        if (output_names[i] == name)
          return i;
    end else begin
      foreach (input_names[i])
        if (input_names[i] == name)
          return i;
    end
    return -1;
  endfunction

  // Header: period, one line per column in vector order, then the vector count
  task automatic read_header(input int file, input string file_name);
    string line;
    string word;
    string name;
    longint first;
    longint second;
    int number;
    bit seen_in [INPUTS];
    bit seen_out [OUTPUTS];
    number = 0;
    while (vectors < 0 && errors == 0) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        fail($sformatf("%s:%0d: the header ends before 'vectors'", file_name, number));
        return;
      end
      number++;
      line = strip(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      word = "";
      void'($sscanf(line, "%s", word));
      if (word == "period") begin
        if ($sscanf(line, "period %d", period) != 1 || period <= 0)
          fail($sformatf("%s:%0d: bad period line '%s'", file_name, number, line));
      end else if (word == "clock" || word == "input" || word == "output") begin
        if (columns == MAX_COLUMNS) begin
          fail($sformatf("%s:%0d: more than %0d columns", file_name, number, MAX_COLUMNS));
          return;
        end
        if (word == "clock") begin
          if ($sscanf(line, "clock %s %d %d", name, first, second) != 3 || first >= second) begin
            fail($sformatf("%s:%0d: bad clock line '%s'", file_name, number, line));
            return;
          end
        end else begin
          second = -1;
          if ($sscanf(line, "%s %s %d", word, name, first) != 3) begin
            fail($sformatf("%s:%0d: bad %s line '%s'", file_name, number, word, line));
            return;
          end
        end
        kind[columns] = word == "clock" ? 0 : word == "input" ? 1 : 2;
        pin[columns] = find(name, kind[columns] == 2);
        if (pin[columns] < 0) begin
          fail($sformatf("%s:%0d: %s %s is not a pin of the bench", file_name, number, word, name));
          return;
        end
        if (kind[columns] == 2 ? seen_out[pin[columns]] : seen_in[pin[columns]]) begin
          fail($sformatf("%s:%0d: %s appears twice", file_name, number, name));
          return;
        end
        if (kind[columns] == 2)
          seen_out[pin[columns]] = 1;
        else
          seen_in[pin[columns]] = 1;
        first_time[columns] = first;
        second_time[columns] = second;
        if (kind[columns] == 0 && name == "jtag_tck")
          tck_column = columns;
        columns++;
      end else if (word == "mode") begin
        if (line != "mode" || mode_column >= 0 || columns == MAX_COLUMNS) begin
          fail($sformatf("%s:%0d: bad mode line '%s'", file_name, number, line));
          return;
        end
        mode_column = columns;
        kind[columns] = 3;
        pin[columns] = -1;
        first_time[columns] = 0;
        second_time[columns] = -1;
        columns++;
      end else if (word == "pulses") begin
        longint found_times [4];
        int found;
        found = -1;
        if ($sscanf(line, "pulses %s %d %d %d %d", name, found_times[0], found_times[1], found_times[2],
                    found_times[3]) != 5 || rx_column >= 0) begin
          fail($sformatf("%s:%0d: bad pulses line '%s'", file_name, number, line));
          return;
        end
        for (int c = 0; c < columns; c++)
          if (kind[c] == 0 && input_names[pin[c]] == name)
            found = c;
        if (found < 0 || found == pulse_column) begin
          fail($sformatf("%s:%0d: pulses of %s, which is no clock column before it", file_name, number, name));
          return;
        end
        if (pulse_column < 0) begin
          pulse_column = found;
          pulse_times = found_times;
        end else begin
          rx_column = found;
          rx_times = found_times;
        end
      end else if (word == "vectors") begin
        if ($sscanf(line, "vectors %d", vectors) != 1 || vectors <= 0) begin
          fail($sformatf("%s:%0d: bad vector count '%s'", file_name, number, line));
          vectors = 0;
        end
      end else begin
        fail($sformatf("%s:%0d: unknown header line '%s'", file_name, number, line));
      end
    end
    if (period <= 0)
      fail($sformatf("%s: no period", file_name));
    if (mode_column < 0)
      fail($sformatf("%s: no mode column", file_name));
    foreach (seen_in[i])
      if (!seen_in[i])
        fail($sformatf("%s: no column for input %s", file_name, input_names[i]));
    foreach (seen_out[i])
      if (!seen_out[i])
        fail($sformatf("%s: no column for output %s", file_name, output_names[i]));
    for (int c = 0; c < columns; c++) begin
      if (first_time[c] < 0 || first_time[c] >= period || second_time[c] >= period)
        fail($sformatf("%s: an event of column %0d lies outside the period", file_name, c + 1));
      add_time(first_time[c]);
      if (kind[c] == 0)
        add_time(second_time[c]);
    end
    if (pulse_column >= 0) begin
      if (!spacing_given && pulse_times[2] - pulse_times[0] != SPACING)
        fail($sformatf("%s: the capture pulse rises %0d ps after the launch, the bench's spacing is %0d ps",
                       file_name, pulse_times[2] - pulse_times[0], SPACING));
      launch_rise = pulse_times[0];
      launch_fall = pulse_times[1];
      capture_rise = launch_rise + spacing;
      capture_fall = capture_rise + pulse_times[3] - pulse_times[2];
      if (!(0 < launch_rise && launch_rise < launch_fall && launch_fall < capture_rise
            && capture_rise < capture_fall && capture_fall < period))
        fail($sformatf("%s: pulses at %0d-%0d and %0d-%0d ps do not fit a period of %0d ps", file_name,
                       launch_rise, launch_fall, capture_rise, capture_fall, period));
      foreach (pulse_times[i])
        add_time(i == 0 ? launch_rise : i == 1 ? launch_fall : i == 2 ? capture_rise : capture_fall);
    end
    if (rx_column >= 0) begin
      if (!(0 < rx_times[0] && rx_times[0] < rx_times[1] && rx_times[1] < rx_times[2] && rx_times[2] < rx_times[3]
            && rx_times[3] < period))
        fail($sformatf("%s: %s pulses at %0d-%0d and %0d-%0d ps do not fit a period of %0d ps", file_name,
                       input_names[pin[rx_column]], rx_times[0], rx_times[1], rx_times[2], rx_times[3], period));
      foreach (rx_times[i])
        add_time(rx_times[i]);
    end
    times.sort();
  endtask

  task automatic strobe(input int c, input byte want);
    logic level;
    level = sense[pin[c]];
    compares++;
    last_strobe = now_ps();
    if (waiting > 0) begin
      outputs_after_capture: assert (last_strobe - capture_at >= period)
        after_capture++;
      else
        fail($sformatf("outputs_after_capture: window %0d: %s is strobed %0d ps after the capture pulse, under %0d ps",
                       waiting, output_names[pin[c]], last_strobe - capture_at, period));
      waiting = 0;
    end
    // Known levels get a print limit of their own, so that unknown strobes cannot hide them.
    if (level !== (want == "H")) begin
      mismatches++;
      if (level === 1'b0 || level === 1'b1)
        known_mismatches++;
      if ((level === 1'b0 || level === 1'b1) ? known_mismatches <= print_limit
                                               : mismatches - known_mismatches <= print_limit) begin
        printed++;
        $display("mismatch cycle %0d %s expected %s seen %b", cycles, output_names[pin[c]],
                 want == "H" ? "H" : "L", level);
      end
    end
  endtask

  // The level a clock column takes at this time, and the check of its edge's scan enables before
  // the pad moves
  function automatic void check_clock(input int c, input byte value, input longint now);
    logic level;
    level = drive[pin[c]];
    if (value == "T" && c == rx_column) begin
      if (now == rx_times[0] || now == rx_times[2])
        level = 1'b1;
      else if (now == rx_times[1] || now == rx_times[3] || now == first_time[c])
        level = 1'b0;
    end else if (value == "T") begin
      if (now == launch_rise || now == capture_rise)
        level = 1'b1;
      else if (now == launch_fall || now == capture_fall || now == first_time[c])
        level = 1'b0;
    end else if (first_time[c] == now)
      level = value == "P" || value == "1";
    else if (second_time[c] == now)
      level = value == "1";
    if (drive[pin[c]] === 1'b0 && level === 1'b1)
      check_enables(pin[c], 0);
    else if (drive[pin[c]] === 1'b1 && level === 1'b0)
      check_enables(pin[c], 1);
  endfunction

  // One vector: every column's event at its time within the period
  task automatic apply(input string vector);
    longint now;
    byte mode;
    now = 0;
    mode = vector[mode_column];
    cycle_mode = mode;
    edge_mode = mode == "L" ? "S" : mode;
    foreach (times[t]) begin
      if (times[t] > now)
        #((times[t] - now) * 1ps);
      now = times[t];
      if (mode == "L" && pulse_column >= 0 && now == capture_rise)
        edge_mode = "C";
      for (int c = 0; c < columns; c++) begin
        byte value;
        logic earlier;
        value = vector[c];
        if (kind[c] == 0)
          earlier = drive[pin[c]];
        if (kind[c] == 0 && pin[c] <= 2)
          check_clock(c, value, now);
        case (kind[c])
          0: if (value == "T" && c == rx_column) begin
               if (now == rx_times[0] || now == rx_times[2])
                 drive[pin[c]] = 1'b1;
               else if (now == rx_times[1] || now == rx_times[3] || now == first_time[c])
                 drive[pin[c]] = 1'b0;
             end else if (value == "T") begin
               if (now == launch_rise || now == capture_rise)
                 drive[pin[c]] = 1'b1;
               else if (now == launch_fall || now == capture_fall || now == first_time[c])
                 drive[pin[c]] = 1'b0;
             end else if (first_time[c] == now)
               drive[pin[c]] = value == "P" || value == "1";
             else if (second_time[c] == now)
               drive[pin[c]] = value == "1";
          1: if (first_time[c] == now)
               drive[pin[c]] = value == "1";
          2: if (first_time[c] == now && (value == "L" || value == "H"))
               strobe(c, value);
          default: ;
        endcase
        if (kind[c] == 0 && pin[c] == 0 && earlier === 1'b0 && drive[0] === 1'b1) begin
          if (edge_mode == "S")
            shift_edges++;
          else if (edge_mode == "C")
            capture_edges++;
        end
      end
    end
    if (period > now)
      #((period - now) * 1ps);
  endtask

  function automatic bit valid(input string vector, input int number);
    for (int c = 0; c < columns; c++) begin
      byte value;
      value = vector[c];
      if (kind[c] == 0 && !(value inside {"0", "1", "P"} || value == "T" && (c == pulse_column || c == rx_column))
          || kind[c] == 1 && !(value inside {"0", "1"})
          || kind[c] == 2 && !(value inside {"L", "H", "X"})
          || kind[c] == 3 && !(value inside {"S", "C", "L", "-"})
          || kind[c] == 3 && value == "L" && pulse_column < 0) begin
        fail($sformatf("vector %0d: character '%s' in column %0d", number, value, c + 1));
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string window_cycle(input longint at, input int gap);
    int k;
    k = starts.size() - 1;
    if (gap == 1)
      return cycle_name(at);
    return at >= starts[k] ? "second tck" : at >= starts[k - 1] ? "first tck" : at >= starts[k - 2] ? "dead"
           : at >= starts[k - 3] ? "se_fall" : "shift";
  endfunction

  // Whether a vector is a capture cycle in which jtag_tck alone pulses
  function automatic bit tck_alone(input string vector);
    if (tck_column < 0 || vector[mode_column] != "C" || vector[tck_column] != "P")
      return 0;
    for (int c = 0; c < columns; c++)
      if (kind[c] == 0 && c != tck_column && vector[c] != "0")
        return 0;
    return 1;
  endfunction

  function automatic string cycle_name(input longint at);
    int k;
    k = starts.size() - 1;
    return at >= starts[k] ? "atspeed" : at >= starts[k - 1] ? "dead" : at >= starts[k - 2] ? "se_fall"
           : "shift";
  endfunction

  // One at-speed window, checked after its atspeed cycle. inputs_held: from the end of the last shift
  // cycle through the capture pulse no input pad changes, but for the two pulses of the clock and
  // the fall of spi_cs_n in the se_fall cycle where the load has not lowered it already.
  // outputs_after_capture: no strobe in the se_fall, dead and atspeed cycles, and the first strobe
  // after them a period or more after the capture pulse.
  task automatic check_window(input int column, input int gap = 1);
    int k;
    longint edge_at [4];
    int edges;
    bit fell;
    bit lowered;
    bit early;
    longint window_end;
    string problem;
    k = starts.size() - 1;
    windows++;
    problem = "";
    edges = 0;
    fell = 0;
    lowered = 0;
    // edge times from the start of the last cycle; tck's first pulse lies a period before it
    if (column == rx_column)
      edge_at = rx_times;
    else if (column == tck_column)
      edge_at = '{first_time[column] - period, second_time[column] - period, first_time[column], second_time[column]};
    else
      edge_at = '{launch_rise, launch_fall, capture_rise, capture_fall};
    window_end = starts[k] + edge_at[3];
    if (k < 2 + gap) begin
      problem = "it has no shift cycle before it";
    end else begin
      for (int c = 0; c < columns; c++) begin
        if (kind[c] == 0 && recent[k - 2 - gap][c] != "P" || kind[c] == 3 && recent[k - 2 - gap][c] != "S")
          problem = "the cycle before se_fall is not a shift cycle";
        if (kind[c] == 1 && pin[c] == 5 && recent[k - 2 - gap][c] == "0")
          lowered = 1;
      end
      foreach (changes[i]) begin
        pad_change change;
        change = changes[i];
        if (change.at < starts[k - 1 - gap] || change.at > window_end || problem != "")
          continue;
        if (change.pin == 5 && change.level === 1'b0 && change.at < starts[k - gap] && !fell && !lowered)
          fell = 1;
        else if (change.pin == pin[column] && edges < 4 && change.at - starts[k] == edge_at[edges]
                 && change.level === (edges % 2 == 0))
          edges++;
        else
          problem = $sformatf("%s changes to %b in the %s cycle, %0d ps after the se_fall cycle began",
                              input_names[change.pin], change.level, window_cycle(change.at, gap),
                              change.at - starts[k - 1 - gap]);
      end
      if (problem == "" && !fell && !lowered)
        problem = "spi_cs_n does not fall in the se_fall cycle";
      if (problem == "" && edges != 4)
        problem = $sformatf("%s gives %0d of the 4 edges of its two pulses", input_names[pin[column]], edges);
    end
    inputs_held: assert (problem == "")
      held++;
    else
      fail($sformatf("inputs_held: window %0d (atspeed cycle %0d): %s", windows, cycles, problem));
    early = k >= 1 + gap && last_strobe >= starts[k - 1 - gap];
    outputs_after_capture: assert (!early)
    else
      fail($sformatf("outputs_after_capture: window %0d (atspeed cycle %0d): a strobe in the %s cycle, %0d ps after the se_fall cycle began",
                     windows, cycles, window_cycle(last_strobe, gap), last_strobe - starts[k - 1 - gap]));
    // A falling-edge flop of tck captures at the second pulse's fall, so the strobe counts from there.
    if (!early) begin
      waiting = windows;
      capture_at = starts[k] + (column == tck_column ? edge_at[3] : edge_at[2]);
    end
  endtask

  initial begin
    string file_name;
    string line;
    int file;
    void'($value$plusargs("print_limit=%d", print_limit));
    scan_enable_listed = $test$plusargs("scan_enable_listed");
    if ($value$plusargs("atspeed_ps=%d", spacing))
      spacing_given = 1;
    if ($value$plusargs("vcd=%s", vcd_file)
        && !($value$plusargs("vcd_from=%d", vcd_from) && $value$plusargs("vcd_to=%d", vcd_to) && 0 < vcd_from
             && vcd_from <= vcd_to))
      fail("+vcd needs +vcd_from=K and +vcd_to=L with 0 < K <= L");
    if ($value$plusargs("lockup=%d", lockup_level) && !(lockup_level inside {0, 1}))
      fail($sformatf("+lockup=%0d is neither 0 nor 1", lockup_level));
    if (!$value$plusargs("vectors=%s", file_name)) begin
      fail("no vector file (+vectors=FILE)");
    end else begin
      file = $fopen(file_name, "r");
      if (file == 0)
        fail({"cannot open ", file_name});
      else
        read_header(file, file_name);
    end
    if (errors == 0) begin
      $display("%s: %0d vectors of %0d ps, %0d columns", file_name, vectors, period, columns);
      if (pulse_column >= 0)
        $display("atspeed pulses of %s: launch %0d-%0d ps, capture %0d-%0d ps, %0d ps apart%s",
                 input_names[pin[pulse_column]], launch_rise, launch_fall, capture_rise, capture_fall, spacing,
                 spacing_given ? " (+atspeed_ps)" : "");
      ready = 1;
      while (cycles < vectors && errors == 0) begin
        line = "";
        if ($fgets(line, file) == 0) begin
          fail($sformatf("%s: the file ends after %0d of %0d vectors", file_name, cycles, vectors));
          break;
        end
        line = strip(line);
        if (line.len() != columns) begin
          fail($sformatf("%s: vector %0d has %0d characters for %0d columns", file_name, cycles + 1,
                         line.len(), columns));
          break;
        end
        if (!valid(line, cycles + 1))
          break;
        cycles++;
        starts.push_back(now_ps());
        recent.push_back(line);
        if (starts.size() > 5) begin
          void'(starts.pop_front());
          void'(recent.pop_front());
        end
        while (changes.size() > 0 && changes[0].at < starts[0])
          void'(changes.pop_front());
        clocks_quiet = 1;
        for (int c = 0; c < columns; c++)
          if (kind[c] == 0 && line[c] != "0")
            clocks_quiet = 0;
        start_capture();
        if (line[mode_column] == "S")
          loaded = 1;
        if (cycles == vcd_from && vcd_file != "") begin
          $dumpfile(vcd_file);
          $dumpvars(0, dut);
          vcd_start = now_ps();
        end
        apply(line);
        if (pulse_column >= 0 && line[pulse_column] == "T")
          check_window(pulse_column);
        else if (rx_column >= 0 && line[rx_column] == "T")
          check_window(rx_column);
        else if (tck_alone(line) && recent.size() >= 2 && tck_alone(recent[recent.size() - 2]))
          check_window(tck_column, 2);
        if (cycles == vcd_to && vcd_file != "") begin
          $dumpflush;
          $dumpoff;
          $display("vcd %s: cycles %0d to %0d, from %0d ps to %0d ps", vcd_file, vcd_from, vcd_to, vcd_start,
                   now_ps());
        end
      end
      if (errors == 0) begin
        line = "";
        void'($fgets(line, file));
        if (strip(line) != "end")
          fail($sformatf("%s: '%s' after the last vector, expected 'end'", file_name, strip(line)));
      end
    end
    if (lockup_level >= 0) begin
      $display("lockup start level %0d held on %0d latches", lockup_level, lockup_held);
      if (lockup_held == 0)
        fail("+lockup is given, but no scan_lockup_* latch was held");
    end
    if (memories_forgotten != 9 * captures)
      fail($sformatf("SRAM contents made unknown %0d times in %0d captures, expected 9 each", memories_forgotten,
                     captures));
`ifdef SRAM_STRICT
    $display("strict SRAM open cases in captures: %0d writes of both ports to one word, %0d reads of a word being written, %0d accesses with unknown controls, %0d accesses next to a BIST_EN change, %0d masked bits written through",
             strict_open[0], strict_open[1], strict_open[2], strict_open[3], strict_open[4]);
`endif
    if (waiting > 0 && cycles == vectors)
      fail($sformatf("outputs_after_capture: window %0d has no strobe after its capture pulse", waiting));
    if (pulse_column >= 0)
      $display("atspeed windows %0d: inputs_held %0d, outputs_after_capture %0d passed", windows, held,
               after_capture);
    if (enable_registered != enable_nets)
      fail($sformatf("scan enable: %0d of %0d nets registered", enable_registered, enable_nets));
    if (enable_failures > 0 && !scan_enable_listed)
      fail($sformatf("scan enable: %0d checks failed, %0d of them printed", enable_failures, failures_printed));
    $display("scan enable: %0d shift and %0d capture edges of clk, scan_enable_at_shift %0d and scan_enable_at_capture %0d checks at %0d scan flops and %0d clock gates, %0d failed%s",
             shift_edges, capture_edges, shift_checks, capture_checks, enable_flops, enable_gates, enable_failures,
             scan_enable_listed ? " (listed)" : "");
    if (vcd_file != "" && cycles < vcd_to)
      fail($sformatf("+vcd: the run ended in cycle %0d, before cycle %0d", cycles, vcd_to));
    if (mismatches > printed)
      $display("%0d further mismatches not printed", mismatches - printed);
    $display("cycles %0d of %0d", cycles, vectors);
    $display("compares %0d", compares);
    $display("mismatches %0d", mismatches);
    $display("known mismatches %0d", known_mismatches);
    if (errors == 0 && mismatches == 0 && compares > 0 && cycles == vectors)
      $display("PATTERN SIM PASS");
    else
      $display("PATTERN SIM FAIL");
    $finish;
  end

  // A run that stalls ends ten periods after its last vector.
  initial begin
    wait (ready);
    #((vectors + 10) * period * 1ps);
    fail($sformatf("watchdog: %0d of %0d vectors after %0d periods", cycles, vectors, vectors + 10));
    $display("cycles %0d of %0d", cycles, vectors);
    $display("PATTERN SIM FAIL");
    $finish;
  end

endmodule


// Bound into every sg13g2_dllrq_1: a scan_lockup_* latch is held at the start level of +lockup. The
// latch is open through the setup and would follow D, so the force on the kit model's latch output
// lasts until the clock first falls, after the first shift edge has taken the level.
module pattern_lockup;

  int level;
  string path;

  function automatic bit scan_lockup(input string name);
    for (int i = 0; i + 13 <= name.len(); i++)
      if (name.substr(i, i + 12) == ".scan_lockup_")
        return 1;
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 7);
    if ($value$plusargs("lockup=%d", level) && level inside {0, 1} && scan_lockup(path)) begin
      @(negedge pattern_tb.drive[3]);
      @(posedge pattern_tb.drive[3]);
      force sg13g2_dllrq_1.int_fwire_IQ = level[0];
      pattern_tb.lockup_held++;
      $display("lockup %s held at %0d", path, level);
      @(negedge sg13g2_dllrq_1.GATE_N);
      release sg13g2_dllrq_1.int_fwire_IQ;
    end
  end

endmodule

// Unknown contents and read data in one SRAM, from the start of each capture on
module pattern_memory;

  always @(pattern_tb.capture_begins) begin
    for (int i = 0; i < 256; i++)
      SRAM_2P_behavioral_bm_bist.mem_arr[i] = 'x;
    SRAM_2P_behavioral_bm_bist.dr_a_r = 'x;
    SRAM_2P_behavioral_bm_bist.dr_b_r = 'x;
    pattern_tb.memories_forgotten++;
  end

endmodule

// The same for the strict model, which also counts the open cases that it meets in the capture
module pattern_memory_strict;

  int start [5];
  bit capturing = 0;

  function automatic void counts(output int values [5]);
    values = '{sram_strict.both_written, sram_strict.read_written, sram_strict.unknown_control,
               sram_strict.bist_window, sram_strict.masked_through};
  endfunction

  always @(pattern_tb.capture_begins) begin
    sram_strict.forget();
    pattern_tb.memories_forgotten++;
    counts(start);
    capturing = 1;
  end

  always @(posedge pattern_tb.drive[5]) begin
    int now [5];
    if (capturing) begin
      counts(now);
      foreach (now[i])
        pattern_tb.strict_open[i] += now[i] - start[i];
      capturing = 0;
    end
  end

endmodule
