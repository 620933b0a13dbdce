# Tools of each step: synthesis, layout and equivalence

THREADS := 4
empty :=
space := $(empty) $(empty)
comma := ,

# layout: OpenROAD's Tcl, run by laypnr
LAYOUT_TOOL = laypnr -threads $(THREADS) -no_init -exit
LAYOUT = BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) ESTIMATE_HOOK=tools/estimates.tcl $(LAYOUT_TOOL)

# synthesis
$(BUILD)/synth/$(TOP).v: $(call sum,$(RTL) $(SDC_FILES) $(DESIGN) tools/synth.tcl)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl $(@D) $(SDC) $(TOP) "$(MACROS)" $(RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells_by_unit.txt

# Equivalence of the placed netlist with the RTL. eqcheck refuses links and inputs in its working
# folder, so it runs in the build folder's real path with its inputs one folder below. The RTL has no
# scan enable port, so the netlist's copy holds the scan flops' enables and the scan-out
# multiplexers' selects at 0 instead, which leaves test_mode free and the functional outputs compared.
# It also holds each band gate's retimed input (A2) at 0, which gives the clock gates the RTL's
# enable, test_mode & spi_cs_n, and leaves the retime flops with no load.
EQCHECK_DIR = $(realpath $(BUILD))/equivalence
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SCAN_HELD = '/^ [A-Za-z]/ { cell = $$1; name = $$2 } \
  cell ~ /^sg13g2_sdf/ && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)") } \
  name ~ /^scan_out_mux_/ && /\.S\(/ { sub(/\.S\([^)]*\)/, ".S(1'"'"'b0)") } \
  name ~ /^scan_enable_gate_/ && /\.A2\(/ { sub(/\.A2\([^)]*\)/, ".A2(1'"'"'b0)") } { print }'

$(BUILD)/equivalence/report.json: $(BUILD)/7_detail_place.v $(BUILD)/synth/$(TOP).v $(call sum,$(RTL) tools/tools.mk)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(BUILD)/synth/stages $(EQCHECK_DIR)/in/stages
	awk $(SCAN_HELD) $(BUILD)/7_detail_place.v > $(EQCHECK_DIR)/in/net.v
	gatesyn ref --top $(TOP) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) -o $(EQCHECK_DIR)/in/ref.v \
	  --findings $(EQCHECK_DIR)/in/ref.findings $(RTL) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -30 $(EQCHECK_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQCHECK_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, rx_clk, jtag_tck]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; rm -f report.json; exit 1; }
	@grep Verdict $(EQCHECK_DIR)/run.log
