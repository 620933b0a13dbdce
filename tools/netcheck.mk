# Netlist checks of the test logic and the supply current density, run by poppy. Each simulation's
# log is judged by its script in scripts/, which fails on a missing line, a time-out or any error.

NETCHECK_DIR := build/netcheck
# the final netlist and the flow's chain file
NETCHECK_NETLIST ?= $(BUILD)/final/$(TOP).v
NETCHECK_CHAINS ?= $(BUILD)/reports/scan_chains.txt
# the draw of the flush and X benches' random data (the BIST runs draw seeds 1 and 2 each time)
NETCHECK_SEED ?= 1
NETCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETCHECK_BENCH = tests/netlist/sram_preset.sv

.PHONY: netcheck xcheck xcheck-rtl xcheck-netlist bist-netlist scan-flush current-density \
  netcheck-netlist-exists netcheck-bad read-bypass read-bypass-bad xcheck-bad bist-bad scan-flush-bad scan-flush-changed \
  scan-flush-retime-bad scan-capture-bad current-density-bad

netcheck: xcheck read-bypass bist-netlist scan-flush current-density

# Zero-delay models, sources in four states, at most 4 threads. A run that hangs ends after
# 15 minutes with status 124, which the scripts count as a failure.
NETCHECK_SIMULATE = timeout 900 poppy sim -nospecify -DFUNCTIONAL --threads 4 --build-threads 4 \
  --seed $(NETCHECK_SEED)

NETCHECK_MODELS = tests/netlist/bondpad_70x70.sv $(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(NETCHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach macro,$(MACROS),$(NETCHECK_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(NETCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call netcheck_run,NAME,SOURCES,TOP,ARGUMENTS,SCRIPT,SCRIPT ARGUMENTS): one simulation, its run
# time, and its script's verdict on the log
netcheck_run = mkdir -p $(dir $(NETCHECK_DIR)/$(1)); start=$$(date +%s); \
  $(NETCHECK_SIMULATE) $(NETCHECK_MODELS) $(2) --top $(3) $(4) > $(NETCHECK_DIR)/$(1).log 2>&1; \
  status=$$?; echo "$(1): $$(( $$(date +%s) - start )) s"; \
  python3 scripts/$(5) judge $(NETCHECK_DIR)/$(1).log $$status $(6)

netcheck-netlist-exists:
	@test -f $(NETCHECK_NETLIST) || { echo "no netlist $(NETCHECK_NETLIST)"; exit 1; }

# four-state control outputs after reset, in functional mode and in test mode
XCHECK_BENCH = tests/netlist/xcheck_tb.sv
# The RTL's assertions describe functional operation, so they are left out where the test-mode
# run shifts random data from an unknown start.
xcheck: xcheck-rtl xcheck-netlist
xcheck-rtl:
	@$(call netcheck_run,xcheck_rtl_func,$(RTL) $(XCHECK_BENCH),xcheck_tb,+mode=func +seed=$(NETCHECK_SEED),xcheck.py,func)
	@$(call netcheck_run,xcheck_rtl_test,$(RTL) $(XCHECK_BENCH),xcheck_tb,--no-assert +mode=test +seed=$(NETCHECK_SEED),xcheck.py,test)
xcheck-netlist: netcheck-netlist-exists
	@$(call netcheck_run,xcheck_netlist_func,$(NETCHECK_NETLIST) $(XCHECK_BENCH),xcheck_tb,+mode=func +seed=$(NETCHECK_SEED),xcheck.py,func)
	@$(call netcheck_run,xcheck_netlist_test,$(NETCHECK_NETLIST) $(XCHECK_BENCH),xcheck_tb,+mode=test +seed=$(NETCHECK_SEED),xcheck.py,test)

# the SRAM capture flops on the RTL: read data in func, the bypass word in shift and capture
READ_BYPASS_BENCH = tests/netlist/read_bypass_tb.sv
read-bypass:
	@$(call netcheck_run,read_bypass,$(RTL) $(READ_BYPASS_BENCH),read_bypass_tb,+seed=$(NETCHECK_SEED),read_bypass.py)

# memory BIST through the TAP, from random memory contents in two draws
BIST_BENCH = $(NETCHECK_BENCH) tests/netlist/bist_tb.sv
bist-netlist: netcheck-netlist-exists
	@$(call netcheck_run,bist_netlist_1,$(NETCHECK_NETLIST) $(BIST_BENCH),bist_tb,+seed=1,bist_netlist.py)
	@$(call netcheck_run,bist_netlist_2,$(NETCHECK_NETLIST) $(BIST_BENCH),bist_tb,+seed=2,bist_netlist.py)

# scan shift through the eight chains with one capture, in the tester's timing, whose unload is
# checked against the netlist's cell functions in the kit's Liberty, with every SCE pin checked at
# its flop's shift and capture edges
FLUSH_BENCH = tests/netlist/scan_flush_tb.sv
FLUSH_LENGTHS = $(NETCHECK_DIR)/scan_lengths.txt
FLUSH_PINS = $(NETCHECK_DIR)/scan_flush_pins.sv
# $(call flush_pins,NETLIST,CHAINS,OUT): the bench's SCE list of the chain file's flops
flush_pins = python3 scripts/scan_enable.py flush-pins $(1) $(2) $(3) $(NETCHECK_MODELS)
# The read selects are loaded 0 as in the capture procedures, since a 1 lets their wrappers' capture
# flops take the unknown read data.
FLUSH_ZEROS = $(NETCHECK_DIR)/scan_zeros.txt
FLUSH_LIBERTY = $(NETCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(NETCHECK_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(NETCHECK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# $(call flush_verdict,LENGTHS,RECORD[,NETLIST,CHAINS]): the judge's arguments beside the log, by
# default on the netlist and chain file under test
flush_verdict = $(1) --record $(2) --netlist $(or $(3),$(NETCHECK_NETLIST)) --chains $(or $(4),$(NETCHECK_CHAINS)) \
  --liberty $(FLUSH_LIBERTY)
scan-flush: netcheck-netlist-exists
	@mkdir -p $(NETCHECK_DIR)
	python3 scripts/scan_flush.py lengths $(NETCHECK_CHAINS) $(FLUSH_LENGTHS)
	python3 scripts/scan_flush.py zeros $(NETCHECK_CHAINS) $(FLUSH_ZEROS)
	$(call flush_pins,$(NETCHECK_NETLIST),$(NETCHECK_CHAINS),$(FLUSH_PINS))
	@$(call netcheck_run,scan_flush,$(NETCHECK_NETLIST) $(FLUSH_PINS) $(FLUSH_BENCH),scan_flush_tb,+seed=$(NETCHECK_SEED) +lengths=$(FLUSH_LENGTHS) +zeros=$(FLUSH_ZEROS) +record=$(NETCHECK_DIR)/scan_flush.record,scan_flush.py,$(call flush_verdict,$(FLUSH_LENGTHS),$(NETCHECK_DIR)/scan_flush.record))

# current density of the supply nets in the sign-off power run, at 1.25 times its currents, on the
# layout that sign-off read
NETCHECK_IR ?= build/signoff/$(TOP)/ir
NETCHECK_LAYOUT ?= $(BUILD)/final/$(TOP).def
# the LEF views that the layout was built on (flow/settings.tcl)
NETCHECK_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
NETCHECK_TECH = $(NETCHECK_VIEWS)/sg13g2_tech.lef
NETCHECK_CELLS = $(NETCHECK_VIEWS)/sg13g2_stdcell.lef $(NETCHECK_VIEWS)/sg13g2_io.lef $(NETCHECK_VIEWS)/bondpad_70x70.lef \
  $(foreach macro,$(MACROS),$(NETCHECK_KIT)/sg13g2_sram/lef/$(macro).lef)
current-density:
	python3 scripts/current_density.py --tech $(NETCHECK_TECH) --cells $(NETCHECK_CELLS) \
	  --layout $(NETCHECK_LAYOUT) $(NETCHECK_IR)/VDD.current.csv $(NETCHECK_IR)/VSS.current.csv

# Bad inputs: each command must fail and name the fault.
# $(call netcheck_expect,NAME,TEXT,COMMAND)
define netcheck_expect
	@mkdir -p $(NETCHECK_BAD)
	@{ $(3); } > $(NETCHECK_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; tail -5 $(NETCHECK_BAD)/$(1).out; exit 1; fi; \
	  grep -F -q -- '$(2)' $(NETCHECK_BAD)/$(1).out \
	  || { echo "$(1): failed without '$(2)'"; tail -5 $(NETCHECK_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- '$(2)' $(NETCHECK_BAD)/$(1).out)"
endef

netcheck-bad: xcheck-bad read-bypass-bad bist-bad scan-flush-bad current-density-bad

NETCHECK_BAD = $(NETCHECK_DIR)/bad

# the core without the test-mode hold on its two drivers, and spi_sdio's pad enable left floating
UNGATED_RTL = $(subst rtl/oyonnax_core.sv,$(NETCHECK_BAD)/oyonnax_core.sv,$(RTL))
xcheck-bad: netcheck-netlist-exists
	@mkdir -p $(NETCHECK_BAD)
	python3 scripts/xcheck.py ungate rtl/oyonnax_core.sv $(NETCHECK_BAD)/oyonnax_core.sv
	$(call netcheck_expect,xcheck_ungated,FAIL test: spi_sdio driver unknown,$(call netcheck_run,bad/xcheck_ungated,$(UNGATED_RTL) $(XCHECK_BENCH),xcheck_tb,--no-assert +mode=test +seed=$(NETCHECK_SEED),xcheck.py,test))
	python3 scripts/xcheck.py float $(NETCHECK_NETLIST) $(NETCHECK_BAD)/floating.v
	$(call netcheck_expect,xcheck_floating,spi_sdio driver unknown,$(call netcheck_run,bad/xcheck_floating,$(NETCHECK_BAD)/floating.v $(XCHECK_BENCH),xcheck_tb,+mode=func +seed=$(NETCHECK_SEED),xcheck.py,func))

# u_unc_ram_1 with its test_mode tied low, and the 256x16 wrappers without their read select
UNSELECTED_RTL = $(subst rtl/sram_2p_256x16.sv,$(NETCHECK_BAD)/sram_2p_256x16.sv,$(RTL))
UNBYPASSED_RTL = $(subst rtl/oyonnax_core.sv,$(NETCHECK_BAD)/unbypassed_core.sv,$(RTL))
read-bypass-bad:
	@mkdir -p $(NETCHECK_BAD)
	python3 scripts/read_bypass.py unbypass rtl/oyonnax_core.sv u_unc_ram_1 $(NETCHECK_BAD)/unbypassed_core.sv
	$(call netcheck_expect,read_bypass_unbypassed,FAIL shift: u_unc_ram_1 capture flops,$(call netcheck_run,bad/read_bypass_unbypassed,$(UNBYPASSED_RTL) $(READ_BYPASS_BENCH),read_bypass_tb,+seed=$(NETCHECK_SEED),read_bypass.py))
	python3 scripts/read_bypass.py unselect rtl/sram_2p_256x16.sv $(NETCHECK_BAD)/sram_2p_256x16.sv
	$(call netcheck_expect,read_bypass_unselected,FAIL capture read selected: u_unc_ram_,$(call netcheck_run,bad/read_bypass_unselected,$(UNSELECTED_RTL) $(READ_BYPASS_BENCH),read_bypass_tb,+seed=$(NETCHECK_SEED),read_bypass.py))

# bit 0 of port A's read data held low in one memory
bist-bad: netcheck-netlist-exists
	$(call netcheck_expect,bist_stuck,FAIL macro u_unc_ram_5: fail bit 1,$(call netcheck_run,bad/bist_stuck,$(NETCHECK_NETLIST) $(BIST_BENCH),bist_tb,+stuck=u_unc_ram_5,bist_netlist.py))

# chain 0 taken one cycle longer than it is, one scan link tied low, every scan enable tied high,
# the scan head moved ahead of the falling-edge flop at the scan-in of the first chain that has one,
# the read selects left to the random load or held at 0 one flop off, the read select positions
# taken from a chain file moved so in the first such chain that holds a read select, no chain file,
# and a spare flop outside the chains clocked by chain 0's clock
LONGER_LENGTHS = $(NETCHECK_BAD)/scan_lengths.txt
AHEAD_LENGTHS = $(NETCHECK_BAD)/ahead_lengths.txt
MISPLACED_ZEROS = $(NETCHECK_BAD)/misplaced_zeros.txt
# $(call flush_bad,NAME,NETLIST,LENGTHS[,CHAINS[,ZEROS[,PINS]]]): the flush of a bad input, judged
# against the netlist's cell functions, with the read selects at 0 unless ZEROS is 'none'
flush_zeros = $(if $(filter none,$(1)),,+zeros=$(or $(1),$(FLUSH_ZEROS)))
flush_bad = $(call netcheck_run,bad/$(1),$(2) $(or $(6),$(FLUSH_PINS)) $(FLUSH_BENCH),scan_flush_tb,+seed=$(NETCHECK_SEED) +lengths=$(3) $(call flush_zeros,$(5)) +record=$(NETCHECK_BAD)/$(1).record,scan_flush.py,$(call flush_verdict,$(3),$(NETCHECK_BAD)/$(1).record,$(if $(4),$(2)),$(4)))
# The two read select cases fail unless the draw loads all nine 0, one load in 512.
scan-flush-bad: netcheck-netlist-exists scan-flush-changed scan-flush-retime-bad scan-capture-bad
	@mkdir -p $(NETCHECK_BAD)
	python3 scripts/scan_flush.py lengths $(NETCHECK_CHAINS) $(FLUSH_LENGTHS)
	python3 scripts/scan_flush.py zeros $(NETCHECK_CHAINS) $(FLUSH_ZEROS)
	$(call flush_pins,$(NETCHECK_NETLIST),$(NETCHECK_CHAINS),$(FLUSH_PINS))
	python3 scripts/scan_flush.py longer $(FLUSH_LENGTHS) $(LONGER_LENGTHS)
	$(call netcheck_expect,scan_flush_longer,FAIL chain 0,$(call flush_bad,scan_flush_longer,$(NETCHECK_NETLIST),$(LONGER_LENGTHS)))
	python3 scripts/scan_flush.py cut $(NETCHECK_NETLIST) $(NETCHECK_BAD)/cut.v
	$(call netcheck_expect,scan_flush_cut,FAIL chain,$(call flush_bad,scan_flush_cut,$(NETCHECK_BAD)/cut.v,$(FLUSH_LENGTHS)))
	python3 scripts/scan_flush.py shifting $(NETCHECK_NETLIST) $(NETCHECK_BAD)/shifting.v
	$(call netcheck_expect,scan_flush_shifting,shifted instead of capturing,$(call flush_bad,scan_flush_shifting,$(NETCHECK_BAD)/shifting.v,$(FLUSH_LENGTHS)))
	python3 scripts/scan_flush.py ahead $(NETCHECK_NETLIST) $(NETCHECK_CHAINS) $(NETCHECK_BAD)/ahead.v $(NETCHECK_BAD)/ahead_chains.txt
	python3 scripts/scan_flush.py lengths $(NETCHECK_BAD)/ahead_chains.txt $(AHEAD_LENGTHS)
	$(call netcheck_expect,scan_flush_ahead,the captured value of scan_head_,$(call flush_bad,scan_flush_ahead,$(NETCHECK_BAD)/ahead.v,$(AHEAD_LENGTHS),$(NETCHECK_BAD)/ahead_chains.txt))
	python3 scripts/scan_flush.py ahead $(NETCHECK_NETLIST) $(NETCHECK_CHAINS) $(NETCHECK_BAD)/ahead_select.v \
	  $(NETCHECK_BAD)/ahead_select_chains.txt --select
	$(call netcheck_expect,scan_flush_zeros_uneven,a falling-edge flop after a rising-edge one,python3 scripts/scan_flush.py zeros $(NETCHECK_BAD)/ahead_select_chains.txt $(NETCHECK_BAD)/ahead_zeros.txt)
	$(call netcheck_expect,scan_flush_unselected,is loaded 1$(comma) so the capture flops of u_core.,$(call flush_bad,scan_flush_unselected,$(NETCHECK_NETLIST),$(FLUSH_LENGTHS),,none))
	python3 scripts/scan_flush.py misplace $(FLUSH_ZEROS) $(MISPLACED_ZEROS)
	$(call netcheck_expect,scan_flush_misplaced,is loaded 1$(comma) so the capture flops of u_core.,$(call flush_bad,scan_flush_misplaced,$(NETCHECK_NETLIST),$(FLUSH_LENGTHS),,$(MISPLACED_ZEROS)))
	$(call netcheck_expect,scan_flush_no_chains,no chain file,python3 scripts/scan_flush.py lengths $(NETCHECK_BAD)/missing.txt $(NETCHECK_BAD)/unused.txt)
	python3 scripts/scan_flush.py clocked $(NETCHECK_NETLIST) $(NETCHECK_CHAINS) $(NETCHECK_BAD)/clocked.v
	$(call netcheck_expect,scan_flush_clocked,is in no scan chain,$(call flush_bad,scan_flush_clocked,$(NETCHECK_BAD)/clocked.v,$(FLUSH_LENGTHS),$(NETCHECK_CHAINS)))

# The retimed scan enable: one flop's SCE one clk edge late or on the RTL's enable as before the
# retime, one band's retime flop with its D on test_mode, that retime flop stitched into its chain, a
# falling-edge flop on its band's enable, and the falling-edge flops' latch fed from the RTL's enable.
FLUSH_STITCHED = $(NETCHECK_BAD)/flush_stitched
scan-flush-retime-bad: netcheck-netlist-exists
	@mkdir -p $(NETCHECK_BAD)
	python3 scripts/scan_flush.py lengths $(NETCHECK_CHAINS) $(FLUSH_LENGTHS)
	python3 scripts/scan_flush.py zeros $(NETCHECK_CHAINS) $(FLUSH_ZEROS)
	$(call flush_pins,$(NETCHECK_NETLIST),$(NETCHECK_CHAINS),$(FLUSH_PINS))
	python3 scripts/scan_enable.py late $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(NETCHECK_BAD)/flush_late.v
	$(call netcheck_expect,scan_flush_late,FAIL scan enable: scan flop $(SCAN_ENABLE_FLOP) SCE 1 at the rising capture edge,$(call flush_bad,scan_flush_late,$(NETCHECK_BAD)/flush_late.v,$(FLUSH_LENGTHS)))
	python3 scripts/scan_enable.py unretimed $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(NETCHECK_BAD)/flush_unretimed.v
	$(call netcheck_expect,scan_flush_unretimed,FAIL scan enable: scan flop $(SCAN_ENABLE_FLOP) SCE 0 at the rising shift edge,$(call flush_bad,scan_flush_unretimed,$(NETCHECK_BAD)/flush_unretimed.v,$(FLUSH_LENGTHS)))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) scan_enable_retime_$(SCAN_ENABLE_BAND) D test_mode $(NETCHECK_BAD)/flush_retime_d.v
	$(call netcheck_expect,scan_flush_retime_d,SCE 1 at the rising capture edge,$(call flush_bad,scan_flush_retime_d,$(NETCHECK_BAD)/flush_retime_d.v,$(FLUSH_LENGTHS)))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FALL_FLOP)' SCE scan_enable_gate_$(SCAN_ENABLE_FALL_BAND) \
	  $(NETCHECK_BAD)/flush_fall_band.v
	$(call netcheck_expect,scan_flush_fall_band,FAIL scan enable: scan flop $(SCAN_ENABLE_FALL_FLOP) SCE 0 at the falling shift edge,$(call flush_bad,scan_flush_fall_band,$(NETCHECK_BAD)/flush_fall_band.v,$(FLUSH_LENGTHS)))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) scan_enable_lockup_$(SCAN_ENABLE_FALL_BAND) D scan_enable_retime_$(SCAN_ENABLE_FALL_BAND)/D \
	  $(NETCHECK_BAD)/flush_latch_unretimed.v
	$(call netcheck_expect,scan_flush_latch_unretimed,FAIL scan enable: scan flop $(SCAN_ENABLE_FALL_FLOP) SCE 0 at the falling shift edge,$(call flush_bad,scan_flush_latch_unretimed,$(NETCHECK_BAD)/flush_latch_unretimed.v,$(FLUSH_LENGTHS)))
	python3 scripts/scan_enable.py stitched $(NETCHECK_NETLIST) $(NETCHECK_CHAINS) $(SCAN_ENABLE_BAND) $(FLUSH_STITCHED).v $(FLUSH_STITCHED)_chains.txt
	python3 scripts/scan_flush.py lengths $(FLUSH_STITCHED)_chains.txt $(FLUSH_STITCHED)_lengths.txt
	python3 scripts/scan_flush.py zeros $(FLUSH_STITCHED)_chains.txt $(FLUSH_STITCHED)_zeros.txt
	$(call flush_pins,$(FLUSH_STITCHED).v,$(FLUSH_STITCHED)_chains.txt,$(FLUSH_STITCHED)_pins.sv)
	$(call netcheck_expect,scan_flush_stitched,scan_enable_retime_$(SCAN_ENABLE_BAND) of chain $(SCAN_ENABLE_BAND) feeds the scan enable,$(call flush_bad,scan_flush_stitched,$(FLUSH_STITCHED).v,$(FLUSH_STITCHED)_lengths.txt,$(FLUSH_STITCHED)_chains.txt,$(FLUSH_STITCHED)_zeros.txt,$(FLUSH_STITCHED)_pins.sv))

# The capture model on a flush record without the pins of the last load edge, and on one with
# spi_cs_n high at that edge, so that the retime flops would hold 1 and the capture edge shift
FLUSH_RECORD = $(NETCHECK_BAD)/flush_record
scan-capture-bad: netcheck-netlist-exists
	@mkdir -p $(NETCHECK_BAD)
	python3 scripts/scan_flush.py lengths $(NETCHECK_CHAINS) $(FLUSH_LENGTHS) > /dev/null
	python3 scripts/scan_flush.py zeros $(NETCHECK_CHAINS) $(FLUSH_ZEROS) > /dev/null
	$(call flush_pins,$(NETCHECK_NETLIST),$(NETCHECK_CHAINS),$(FLUSH_PINS))
	$(NETCHECK_SIMULATE) $(NETCHECK_MODELS) $(NETCHECK_NETLIST) $(FLUSH_PINS) $(FLUSH_BENCH) --top scan_flush_tb \
	  +seed=$(NETCHECK_SEED) +lengths=$(FLUSH_LENGTHS) +zeros=$(FLUSH_ZEROS) +record=$(FLUSH_RECORD).record > $(FLUSH_RECORD).log 2>&1
	grep -v '^last ' $(FLUSH_RECORD).record > $(FLUSH_RECORD)_unlast.record
	sed 's/^last spi_cs_n 0$$/last spi_cs_n 1/' $(FLUSH_RECORD).record > $(FLUSH_RECORD)_high.record
	@grep -q '^last spi_cs_n 1$$' $(FLUSH_RECORD)_high.record || { echo "the record has no spi_cs_n low at the last load edge"; exit 1; }
	$(call netcheck_expect,scan_capture_unlast,the record has no pins of the last load edge,python3 scripts/scan_flush.py judge $(FLUSH_RECORD).log 0 $(call flush_verdict,$(FLUSH_LENGTHS),$(FLUSH_RECORD)_unlast.record))
	$(call netcheck_expect,scan_capture_high,differ from the cell functions,python3 scripts/scan_flush.py judge $(FLUSH_RECORD).log 0 $(call flush_verdict,$(FLUSH_LENGTHS),$(FLUSH_RECORD)_high.record))

# The simulation of a netlist with one inverter before a captured flop turned into a buffer, judged
# against the cell functions of the netlist as it is
scan-flush-changed: netcheck-netlist-exists
	@mkdir -p $(NETCHECK_BAD)
	python3 scripts/scan_flush.py lengths $(NETCHECK_CHAINS) $(FLUSH_LENGTHS)
	python3 scripts/scan_flush.py zeros $(NETCHECK_CHAINS) $(FLUSH_ZEROS)
	$(call flush_pins,$(NETCHECK_NETLIST),$(NETCHECK_CHAINS),$(FLUSH_PINS))
	python3 scripts/scan_flush.py changed $(NETCHECK_NETLIST) $(NETCHECK_CHAINS) $(NETCHECK_BAD)/changed.v
	$(call netcheck_expect,scan_flush_changed,the cell functions give,$(call flush_bad,scan_flush_changed,$(NETCHECK_BAD)/changed.v,$(FLUSH_LENGTHS)))

# The cases' wiring is one 2 um Metal5 stripe over a 3 x 3 Via4 array. The passing case holds
# 68.8% and 69.4% of the limits, and the two over it hold 71.9% and 72.9% only once scaled by 1.25.
CURRENT_CASES = tests/cases/current_density
current_density_case = python3 scripts/current_density.py --tech $(1) --layout $(CURRENT_CASES)/layout.def $(CURRENT_CASES)/$(2)/VDD.current.csv
current-density-bad:
	$(call current_density_case,$(NETCHECK_TECH),pass)
	$(call netcheck_expect,current_wire_over,over 70%: Metal5,$(call current_density_case,$(NETCHECK_TECH),wire_over))
	$(call netcheck_expect,current_via_over,over 70%: Via4 array,$(call current_density_case,$(NETCHECK_TECH),via_over))
	$(call netcheck_expect,current_no_column,no column Current,$(call current_density_case,$(NETCHECK_TECH),no_column))
	$(call netcheck_expect,current_off_wiring,no VDD wire or pin,$(call current_density_case,$(NETCHECK_TECH),off_wiring))
	$(call netcheck_expect,current_unread,unread row,$(call current_density_case,$(NETCHECK_TECH),unread))
	$(call netcheck_expect,current_no_limit,no DCCURRENTDENSITY,$(call current_density_case,$(CURRENT_CASES)/tech_no_limit.lef,pass))
	$(call netcheck_expect,current_no_file,no current file,$(call current_density_case,$(NETCHECK_TECH),missing))
