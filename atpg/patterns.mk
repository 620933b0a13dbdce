# The stuck-at pattern set of the final netlist, its fault list and coverage against run R17, and
# the generator's own test on a small circuit with known answers

.PHONY: patterns pattern-set atpg-small atpg-small-bad

PATTERNS_DIR ?= build/patterns
PATTERN_NETLIST = $(VIEWS)/final/$(TOP).v
PATTERN_CHAINS = $(VIEWS)/reports/scan_chains.txt
# The draw and the solvers' rounds depend on both, so a set rebuilds byte for byte only at the same two.
PATTERN_SEED := 1
PATTERN_THREADS := 8
PATTERN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERN_LIBERTY = $(PATTERN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PATTERN_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(PATTERN_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# R22's coverage report (release 3.0), which the report sets its figures against
PATTERN_REFERENCE = tests/fixtures/r22_coverage.rpt
ATPG_SOURCES = atpg/atpg.py atpg/memory.py atpg/model.py atpg/faults.py atpg/sat.py atpg/simulate.py atpg/stil.py \
  scripts/scan_capture.py $(PATTERN_REFERENCE)

# The engine is compiled for the machine it runs on, without -march so that any x86-64 host gives the
# same arithmetic.
ATPG_ENGINE = $(PATTERNS_DIR)/engine.so
$(ATPG_ENGINE): $(call sum,atpg/engine.c)
	@mkdir -p $(@D)
	gcc -O2 -std=c11 -Wall -shared -fPIC -pthread -o $@ atpg/engine.c

# $(call atpg_run,NETLIST,CHAINS,FOLDER,LIBERTY)
atpg_run = python3 atpg/atpg.py --netlist $(1) --chains $(2) --liberty $(4) --engine $(ATPG_ENGINE) \
  --seed $(PATTERN_SEED) --threads $(PATTERN_THREADS) --out $(3)

$(PATTERNS_DIR)/$(TOP).stil: $(call sum,$(PATTERN_NETLIST) $(PATTERN_CHAINS) $(ATPG_SOURCES)) $(ATPG_ENGINE)
	@mkdir -p $(@D)
	@start=$$(date +%s); $(call atpg_run,$(PATTERN_NETLIST),$(PATTERN_CHAINS),$(@D),$(PATTERN_LIBERTY)) \
	  --reference $(PATTERN_REFERENCE) \
	  > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }; \
	  echo "pattern generation: $$(( $$(date +%s) - start )) s"
	@cd $(@D) && sha256sum $(TOP).stil faults.txt faults_all.txt coverage.rpt > checksums.txt
	@grep -E '^(faults|class|fault coverage|test coverage|patterns|test cycles)' $(@D)/coverage.rpt
$(PATTERNS_DIR)/faults.txt $(PATTERNS_DIR)/faults_all.txt $(PATTERNS_DIR)/coverage.rpt: $(PATTERNS_DIR)/$(TOP).stil ;

pattern-set: $(PATTERNS_DIR)/$(TOP).stil

# The generator on a small circuit whose answers an exhaustive search gave, and on its copy in
# tests/cases/atpg_small_nonscan whose spare flop a fix has clocked outside the chains. The bad inputs
# are the circuit with one answer turned round in a copy of the expected list, a report whose spare
# cell row moves a fault from UT to UU, a copy of the circuit with a flop that has a set pin, and the
# copy's expected list with a fault credited that only the flop outside the chains sees. The copies
# in which the spare flop takes the clock or the reset of chain 0 must be taken, each with the
# answers of its own expected list.
ATPG_SMALL := tests/cases/atpg_small
ATPG_NONSCAN := tests/cases/atpg_small_nonscan
ATPG_SMALL_OUT := $(PATTERNS_DIR)/small
ATPG_SMALL_LIBERTY = $(PATTERN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PATTERN_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
atpg-small: $(ATPG_ENGINE)
	@rm -rf $(ATPG_SMALL_OUT) && mkdir -p $(ATPG_SMALL_OUT)
	$(call atpg_run,$(ATPG_SMALL)/small.v,$(ATPG_SMALL)/small_chains.txt,$(ATPG_SMALL_OUT),$(ATPG_SMALL_LIBERTY)) \
	  > $(ATPG_SMALL_OUT)/run.log 2>&1 || { tail -20 $(ATPG_SMALL_OUT)/run.log; exit 1; }
	python3 $(ATPG_SMALL)/compare.py $(ATPG_SMALL_OUT) --expected $(ATPG_SMALL)/expected.txt
	$(call atpg_run,$(ATPG_NONSCAN)/nonscan.v,$(ATPG_SMALL)/small_chains.txt,$(ATPG_SMALL_OUT)/nonscan,$(ATPG_SMALL_LIBERTY)) \
	  > $(ATPG_SMALL_OUT)/nonscan.log 2>&1 || { tail -20 $(ATPG_SMALL_OUT)/nonscan.log; exit 1; }
	@grep -q '^flops outside the chains: 1 clocked' $(ATPG_SMALL_OUT)/nonscan.log \
	  || { echo "atpg-small: the generator did not take status_q_reg as a flop outside the chains"; exit 1; }
	python3 $(ATPG_SMALL)/compare.py $(ATPG_SMALL_OUT)/nonscan --expected $(ATPG_NONSCAN)/expected.txt

atpg-small-bad: atpg-small
	@awk '!done && !/^#/ && / testable / { sub(/ testable /, " untestable unused "); done = 1 } { print }' $(ATPG_SMALL)/expected.txt \
	  > $(ATPG_SMALL_OUT)/expected_bad.txt
	@if python3 $(ATPG_SMALL)/compare.py $(ATPG_SMALL_OUT) --expected $(ATPG_SMALL_OUT)/expected_bad.txt \
	    > $(ATPG_SMALL_OUT)/bad.log 2>&1; then \
	  echo "atpg-small-bad: a turned answer passed"; exit 1; fi
	@echo "atpg-small-bad: fails as it should: $$(tail -1 $(ATPG_SMALL_OUT)/bad.log)"
	@rm -rf $(ATPG_SMALL_OUT)/moved && mkdir -p $(ATPG_SMALL_OUT)/moved
	@cp $(ATPG_SMALL_OUT)/faults.txt $(ATPG_SMALL_OUT)/faults_all.txt $(ATPG_SMALL_OUT)/moved/
	@awk '$$1 == "spare_cells" { $$6++; $$7-- } { print }' $(ATPG_SMALL_OUT)/coverage.rpt > $(ATPG_SMALL_OUT)/moved/coverage.rpt
	@if python3 $(ATPG_SMALL)/compare.py $(ATPG_SMALL_OUT)/moved > $(ATPG_SMALL_OUT)/moved.log 2>&1; then \
	  echo "atpg-small-bad: a moved spare cell count passed"; exit 1; fi
	@grep -q "spare cell row gives" $(ATPG_SMALL_OUT)/moved.log \
	  || { echo "atpg-small-bad: the moved spare cell count failed otherwise"; tail -3 $(ATPG_SMALL_OUT)/moved.log; exit 1; }
	@echo "atpg-small-bad: fails as it should: $$(grep -m1 'spare cell row gives' $(ATPG_SMALL_OUT)/moved.log)"
	@sed '0,/sg13g2_sdfrbpq_1 /s//sg13g2_sdfbbp_1 /' $(ATPG_SMALL)/small.v > $(ATPG_SMALL_OUT)/set_flop.v
	@if $(call atpg_run,$(ATPG_SMALL_OUT)/set_flop.v,$(ATPG_SMALL)/small_chains.txt,$(ATPG_SMALL_OUT)/set_flop,$(ATPG_SMALL_LIBERTY)) \
	    > $(ATPG_SMALL_OUT)/set_flop.log 2>&1; then echo "atpg-small-bad: a flop with a set pin was taken"; exit 1; fi
	@grep -q "which the model does not take" $(ATPG_SMALL_OUT)/set_flop.log \
	  || { echo "atpg-small-bad: the flop with a set pin failed otherwise"; tail -3 $(ATPG_SMALL_OUT)/set_flop.log; exit 1; }
	@echo "atpg-small-bad: fails as it should: $$(tail -1 $(ATPG_SMALL_OUT)/set_flop.log)"
	@awk '!done && /^u_status_xor\// && / untestable procedure / { sub(/ untestable procedure .*$$/, " testable capture"); done = 1 } \
	  { print } END { if (!done) exit 1 }' $(ATPG_NONSCAN)/expected.txt > $(ATPG_SMALL_OUT)/nonscan_credited.txt
	@if python3 $(ATPG_SMALL)/compare.py $(ATPG_SMALL_OUT)/nonscan --expected $(ATPG_SMALL_OUT)/nonscan_credited.txt \
	    > $(ATPG_SMALL_OUT)/nonscan_credited.log 2>&1; then \
	  echo "atpg-small-bad: a fault seen only at the flop outside the chains was credited and passed"; exit 1; fi
	@grep -q "is testable (capture) but AU" $(ATPG_SMALL_OUT)/nonscan_credited.log \
	  || { echo "atpg-small-bad: the credited fault failed otherwise"; tail -3 $(ATPG_SMALL_OUT)/nonscan_credited.log; exit 1; }
	@echo "atpg-small-bad: fails as it should: $$(grep -m1 'is testable (capture) but AU' $(ATPG_SMALL_OUT)/nonscan_credited.log)"
	@for pin in CLK RESET_B; do \
	  python3 scripts/scan_flush.py clocked $(ATPG_SMALL)/small.v $(ATPG_SMALL)/small_chains.txt \
	    $(ATPG_SMALL_OUT)/unheld_$$pin.v --pin $$pin > /dev/null || exit 1; \
	  $(call atpg_run,$(ATPG_SMALL_OUT)/unheld_$$pin.v,$(ATPG_SMALL)/small_chains.txt,$(ATPG_SMALL_OUT)/unheld_$$pin,$(ATPG_SMALL_LIBERTY)) \
	    > $(ATPG_SMALL_OUT)/unheld_$$pin.log 2>&1 || { echo "atpg-small-bad: the flop in no chain with its $$pin on chain 0's was refused"; \
	      tail -3 $(ATPG_SMALL_OUT)/unheld_$$pin.log; exit 1; }; \
	  python3 $(ATPG_SMALL)/compare.py $(ATPG_SMALL_OUT)/unheld_$$pin --expected $(ATPG_NONSCAN)/unheld_$$pin.txt \
	    > $(ATPG_SMALL_OUT)/unheld_$$pin.compare 2>&1 || { tail -5 $(ATPG_SMALL_OUT)/unheld_$$pin.compare; exit 1; }; \
	  echo "atpg-small-bad: the spare flop with its $$pin on chain 0's is taken outside the chains: $$(tail -1 $(ATPG_SMALL_OUT)/unheld_$$pin.compare)"; \
	done

# The at-speed set: launch on capture with clk's two pulses, then launch on shift on the faults left,
# against transition faults, beside the stuck-at set. It rebuilds byte for byte at the same seed and
# thread count.
.PHONY: pattern-set-atspeed atpg-small-atspeed atpg-small-atspeed-bad
ATSPEED_DIR = $(PATTERNS_DIR)/atspeed
# R29's at-speed report (release 3.3), which the report sets its figures and causes against
ATSPEED_REFERENCE = tests/fixtures/r29_atspeed_coverage.rpt
ATSPEED_SOURCES = atpg/atspeed.py atpg/transition.py $(ATSPEED_REFERENCE) $(ATPG_SOURCES)

# $(call atspeed_run,NETLIST,CHAINS,FOLDER,LIBERTY)
atspeed_run = python3 atpg/atspeed.py --netlist $(1) --chains $(2) --liberty $(4) --engine $(ATPG_ENGINE) \
  --seed $(PATTERN_SEED) --threads $(PATTERN_THREADS) --out $(3)

$(ATSPEED_DIR)/$(TOP)_atspeed.stil: $(call sum,$(PATTERN_NETLIST) $(PATTERN_CHAINS) $(ATSPEED_SOURCES)) $(ATPG_ENGINE)
	@mkdir -p $(@D)
	@start=$$(date +%s); $(call atspeed_run,$(PATTERN_NETLIST),$(PATTERN_CHAINS),$(@D),$(PATTERN_LIBERTY)) \
	  --reference $(ATSPEED_REFERENCE) > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }; \
	  echo "at-speed pattern generation: $$(( $$(date +%s) - start )) s"
	@cd $(@D) && sha256sum $(TOP)_atspeed.stil faults.txt faults_all.txt coverage.rpt patterns.txt > checksums.txt
	@grep -E '^(faults|class|fault coverage|transition test coverage|patterns|procedures|test cycles)' $(@D)/coverage.rpt
$(ATSPEED_DIR)/faults.txt $(ATSPEED_DIR)/faults_all.txt $(ATSPEED_DIR)/coverage.rpt $(ATSPEED_DIR)/patterns.txt: \
  $(ATSPEED_DIR)/$(TOP)_atspeed.stil ;

pattern-set-atspeed: $(ATSPEED_DIR)/$(TOP)_atspeed.stil

# The at-speed generator on three small circuits whose answers an exhaustive two-frame search gave.
# The first has an rx_clk head, a lockup latch, a crossing, a gated clk flop and a tck flop, and the
# enable of release 3.3, so only launch on capture runs. Its copy in tests/cases/atpg_small_shift
# retimes the enable on clk for each chain, with a buffered band, and starts a chain on a
# falling-edge tck flop; there launch on shift must find the slow falls of the enable that launch on
# capture cannot. The bad inputs are a copy of the expected list with one answer turned round, a
# chain list that puts the tck flop on clk, which the generator must refuse, a copy of the circuit in
# which that flop does take clk, whose answers must then differ from the list, a copy of the second
# list with a slow fall on a scan enable turned untestable, a run that takes the retime flops' start
# level as unknown, which must miss those falls, and a copy of the second circuit whose retime flop
# samples test_mode alone, which the generator must refuse. The third circuit, in
# tests/cases/atpg_small_domains, adds an rx_clk pair behind the head, one of them fed by a clk flop;
# its faults need rx_clk's own window. Its bad inputs are a copy of its list with an rx_clk-window
# answer turned round, and a run that compares the crossings, which must credit faults that only the
# masked rx_clk flop sees.
ATPG_SMALL_ATSPEED := tests/cases/atpg_small_atspeed
ATPG_SMALL_SHIFT := tests/cases/atpg_small_shift
ATPG_SMALL_DOMAINS := tests/cases/atpg_small_domains
ATPG_SMALL_ATSPEED_OUT := $(PATTERNS_DIR)/small_atspeed
atpg-small-atspeed: $(ATPG_ENGINE)
	@rm -rf $(ATPG_SMALL_ATSPEED_OUT) && mkdir -p $(ATPG_SMALL_ATSPEED_OUT)
	$(call atspeed_run,$(ATPG_SMALL_ATSPEED)/small.v,$(ATPG_SMALL_ATSPEED)/small_chains.txt,$(ATPG_SMALL_ATSPEED_OUT),$(ATPG_SMALL_LIBERTY)) \
	  > $(ATPG_SMALL_ATSPEED_OUT)/run.log 2>&1 || { tail -20 $(ATPG_SMALL_ATSPEED_OUT)/run.log; exit 1; }
	python3 $(ATPG_SMALL_ATSPEED)/compare.py $(ATPG_SMALL_ATSPEED_OUT) --expected $(ATPG_SMALL_ATSPEED)/expected.txt
	$(call atspeed_run,$(ATPG_SMALL_SHIFT)/shift.v,$(ATPG_SMALL_SHIFT)/shift_chains.txt,$(ATPG_SMALL_ATSPEED_OUT)/shift,$(ATPG_SMALL_LIBERTY)) \
	  > $(ATPG_SMALL_ATSPEED_OUT)/shift.log 2>&1 || { tail -20 $(ATPG_SMALL_ATSPEED_OUT)/shift.log; exit 1; }
	@grep -q '^scan enable: 2 retime flops' $(ATPG_SMALL_ATSPEED_OUT)/shift.log \
	  || { echo "atpg-small-atspeed: the generator did not take the two retime flops"; exit 1; }
	@grep -q '^procedures [1-9][0-9]* launch_capture, [1-9][0-9]* launch_shift' $(ATPG_SMALL_ATSPEED_OUT)/shift/coverage.rpt \
	  || { echo "atpg-small-atspeed: the set of the retimed circuit lacks a procedure"; exit 1; }
	python3 $(ATPG_SMALL_ATSPEED)/compare.py $(ATPG_SMALL_ATSPEED_OUT)/shift --expected $(ATPG_SMALL_SHIFT)/expected.txt
	$(call atspeed_run,$(ATPG_SMALL_DOMAINS)/domains.v,$(ATPG_SMALL_DOMAINS)/domains_chains.txt,$(ATPG_SMALL_ATSPEED_OUT)/domains,$(ATPG_SMALL_LIBERTY)) \
	  > $(ATPG_SMALL_ATSPEED_OUT)/domains.log 2>&1 || { tail -20 $(ATPG_SMALL_ATSPEED_OUT)/domains.log; exit 1; }
	@grep -q '^procedures [1-9][0-9]* launch_capture, [1-9][0-9]* launch_shift, [1-9][0-9]* launch_capture_rx, [0-9]* launch_capture_tck' \
	  $(ATPG_SMALL_ATSPEED_OUT)/domains/coverage.rpt \
	  || { echo "atpg-small-atspeed: the set of the circuit with the rx_clk pair has no rx_clk window"; exit 1; }
	python3 $(ATPG_SMALL_ATSPEED)/compare.py $(ATPG_SMALL_ATSPEED_OUT)/domains --expected $(ATPG_SMALL_DOMAINS)/expected.txt

atpg-small-atspeed-bad: atpg-small-atspeed
	@awk '!done && !/^#/ && / testable / { sub(/ testable .*/, " untestable procedure"); done = 1 } { print }' \
	  $(ATPG_SMALL_ATSPEED)/expected.txt > $(ATPG_SMALL_ATSPEED_OUT)/expected_bad.txt
	@if python3 $(ATPG_SMALL_ATSPEED)/compare.py $(ATPG_SMALL_ATSPEED_OUT) --expected $(ATPG_SMALL_ATSPEED_OUT)/expected_bad.txt \
	    > $(ATPG_SMALL_ATSPEED_OUT)/bad.log 2>&1; then \
	  echo "atpg-small-atspeed-bad: a turned answer passed"; exit 1; fi
	@grep -q "is untestable (procedure) but DT" $(ATPG_SMALL_ATSPEED_OUT)/bad.log \
	  || { echo "atpg-small-atspeed-bad: the turned answer failed otherwise"; tail -3 $(ATPG_SMALL_ATSPEED_OUT)/bad.log; exit 1; }
	@echo "atpg-small-atspeed-bad: fails as it should: $$(grep -m1 'but DT' $(ATPG_SMALL_ATSPEED_OUT)/bad.log)"
	@sed 's/^t0_reg jtag_tck rise$$/t0_reg clk rise/' $(ATPG_SMALL_ATSPEED)/small_chains.txt > $(ATPG_SMALL_ATSPEED_OUT)/t0_on_clk.txt
	@if $(call atspeed_run,$(ATPG_SMALL_ATSPEED)/small.v,$(ATPG_SMALL_ATSPEED_OUT)/t0_on_clk.txt,$(ATPG_SMALL_ATSPEED_OUT)/listed,$(ATPG_SMALL_LIBERTY)) \
	    > $(ATPG_SMALL_ATSPEED_OUT)/listed.log 2>&1; then \
	  echo "atpg-small-atspeed-bad: a tck flop listed on clk was taken as launching"; exit 1; fi
	@grep -q "t0_reg is on clk in the chain file, but its clock pin stays low" $(ATPG_SMALL_ATSPEED_OUT)/listed.log \
	  || { echo "atpg-small-atspeed-bad: the tck flop listed on clk failed otherwise"; tail -3 $(ATPG_SMALL_ATSPEED_OUT)/listed.log; exit 1; }
	@echo "atpg-small-atspeed-bad: fails as it should: $$(tail -1 $(ATPG_SMALL_ATSPEED_OUT)/listed.log)"
	@sed '/^ sg13g2_sdfrbpq_1 t0_reg /,/;/ s/\.CLK(tck_core)/.CLK(clk_leaf)/' $(ATPG_SMALL_ATSPEED)/small.v \
	  > $(ATPG_SMALL_ATSPEED_OUT)/t0_on_clk.v
	@grep -q "CLK(clk_leaf)" $(ATPG_SMALL_ATSPEED_OUT)/t0_on_clk.v && ! grep -A1 "t0_reg" $(ATPG_SMALL_ATSPEED_OUT)/t0_on_clk.v | grep -q tck_core
	@$(call atspeed_run,$(ATPG_SMALL_ATSPEED_OUT)/t0_on_clk.v,$(ATPG_SMALL_ATSPEED_OUT)/t0_on_clk.txt,$(ATPG_SMALL_ATSPEED_OUT)/moved,$(ATPG_SMALL_LIBERTY)) \
	  > $(ATPG_SMALL_ATSPEED_OUT)/moved.log 2>&1 || { tail -3 $(ATPG_SMALL_ATSPEED_OUT)/moved.log; exit 1; }
	@if python3 $(ATPG_SMALL_ATSPEED)/compare.py $(ATPG_SMALL_ATSPEED_OUT)/moved --expected $(ATPG_SMALL_ATSPEED)/expected.txt \
	    > $(ATPG_SMALL_ATSPEED_OUT)/moved_compare.log 2>&1; then \
	  echo "atpg-small-atspeed-bad: the tck flop moved onto clk kept the answers"; exit 1; fi
	@grep -q "^atpg small atspeed: FAIL: .*t0_reg.* but DT" $(ATPG_SMALL_ATSPEED_OUT)/moved_compare.log \
	  || { echo "atpg-small-atspeed-bad: the tck flop moved onto clk failed otherwise"; tail -3 $(ATPG_SMALL_ATSPEED_OUT)/moved_compare.log; exit 1; }
	@echo "atpg-small-atspeed-bad: fails as it should: $$(grep -m1 't0_reg.* but DT' $(ATPG_SMALL_ATSPEED_OUT)/moved_compare.log)"
	@awk '!done && /\/SCE STF testable launch_shift / { sub(/ testable .*/, " untestable procedure"); done = 1 } \
	  { print } END { if (!done) exit 1 }' $(ATPG_SMALL_SHIFT)/expected.txt > $(ATPG_SMALL_ATSPEED_OUT)/shift_turned.txt
	@if python3 $(ATPG_SMALL_ATSPEED)/compare.py $(ATPG_SMALL_ATSPEED_OUT)/shift --expected $(ATPG_SMALL_ATSPEED_OUT)/shift_turned.txt \
	    > $(ATPG_SMALL_ATSPEED_OUT)/shift_turned.log 2>&1; then \
	  echo "atpg-small-atspeed-bad: a slow fall on a scan enable turned untestable passed"; exit 1; fi
	@grep -q "SCE STF is untestable (procedure) but DT" $(ATPG_SMALL_ATSPEED_OUT)/shift_turned.log \
	  || { echo "atpg-small-atspeed-bad: the turned slow fall failed otherwise"; tail -3 $(ATPG_SMALL_ATSPEED_OUT)/shift_turned.log; exit 1; }
	@echo "atpg-small-atspeed-bad: fails as it should: $$(grep -m1 'but DT' $(ATPG_SMALL_ATSPEED_OUT)/shift_turned.log)"
	@$(call atspeed_run,$(ATPG_SMALL_SHIFT)/shift.v,$(ATPG_SMALL_SHIFT)/shift_chains.txt,$(ATPG_SMALL_ATSPEED_OUT)/unknown_start,$(ATPG_SMALL_LIBERTY)) \
	  --retime-start unknown > $(ATPG_SMALL_ATSPEED_OUT)/unknown_start.log 2>&1 || { tail -3 $(ATPG_SMALL_ATSPEED_OUT)/unknown_start.log; exit 1; }
	@if python3 $(ATPG_SMALL_ATSPEED)/compare.py $(ATPG_SMALL_ATSPEED_OUT)/unknown_start --expected $(ATPG_SMALL_SHIFT)/expected.txt \
	    > $(ATPG_SMALL_ATSPEED_OUT)/unknown_start_compare.log 2>&1; then \
	  echo "atpg-small-atspeed-bad: the retime flops at an unknown start level kept the answers"; exit 1; fi
	@grep -q "SCE STF is testable (launch_shift .*) but \(AU\|ND\)" $(ATPG_SMALL_ATSPEED_OUT)/unknown_start_compare.log \
	  || { echo "atpg-small-atspeed-bad: the unknown start level failed otherwise"; tail -3 $(ATPG_SMALL_ATSPEED_OUT)/unknown_start_compare.log; exit 1; }
	@echo "atpg-small-atspeed-bad: fails as it should: $$(grep -m1 'SCE STF is testable' $(ATPG_SMALL_ATSPEED_OUT)/unknown_start_compare.log)"
	@sed '/^ sg13g2_dfrbpq_1 scan_enable_retime_0 /,/;/ s/\.D(scan_en)/.D(test_mode_core)/' $(ATPG_SMALL_SHIFT)/shift.v \
	  > $(ATPG_SMALL_ATSPEED_OUT)/retime_data.v
	@grep -q "D(test_mode_core)" $(ATPG_SMALL_ATSPEED_OUT)/retime_data.v
	@if $(call atspeed_run,$(ATPG_SMALL_ATSPEED_OUT)/retime_data.v,$(ATPG_SMALL_SHIFT)/shift_chains.txt,$(ATPG_SMALL_ATSPEED_OUT)/retime_data,$(ATPG_SMALL_LIBERTY)) \
	    > $(ATPG_SMALL_ATSPEED_OUT)/retime_data.log 2>&1; then \
	  echo "atpg-small-atspeed-bad: a retime flop on test_mode alone was taken"; exit 1; fi
	@grep -q "scan_enable_retime_0: D is not test_mode & spi_cs_n" $(ATPG_SMALL_ATSPEED_OUT)/retime_data.log \
	  || { echo "atpg-small-atspeed-bad: the retime flop on test_mode failed otherwise"; tail -3 $(ATPG_SMALL_ATSPEED_OUT)/retime_data.log; exit 1; }
	@echo "atpg-small-atspeed-bad: fails as it should: $$(tail -1 $(ATPG_SMALL_ATSPEED_OUT)/retime_data.log)"
	@awk '!done && /^u_r0_nand\/.* testable launch_capture_rx / { sub(/ testable .*/, " untestable procedure"); done = 1 } \
	  { print } END { if (!done) exit 1 }' $(ATPG_SMALL_DOMAINS)/expected.txt > $(ATPG_SMALL_ATSPEED_OUT)/domains_turned.txt
	@if python3 $(ATPG_SMALL_ATSPEED)/compare.py $(ATPG_SMALL_ATSPEED_OUT)/domains --expected $(ATPG_SMALL_ATSPEED_OUT)/domains_turned.txt \
	    > $(ATPG_SMALL_ATSPEED_OUT)/domains_turned.log 2>&1; then \
	  echo "atpg-small-atspeed-bad: an rx_clk-window answer turned untestable passed"; exit 1; fi
	@grep -q "u_r0_nand/.* is untestable (procedure) but DT" $(ATPG_SMALL_ATSPEED_OUT)/domains_turned.log \
	  || { echo "atpg-small-atspeed-bad: the turned rx_clk-window answer failed otherwise"; tail -3 $(ATPG_SMALL_ATSPEED_OUT)/domains_turned.log; exit 1; }
	@echo "atpg-small-atspeed-bad: fails as it should: $$(grep -m1 'but DT' $(ATPG_SMALL_ATSPEED_OUT)/domains_turned.log)"
	@$(call atspeed_run,$(ATPG_SMALL_DOMAINS)/domains.v,$(ATPG_SMALL_DOMAINS)/domains_chains.txt,$(ATPG_SMALL_ATSPEED_OUT)/domains_compared,$(ATPG_SMALL_LIBERTY)) \
	  --compare-crossings > $(ATPG_SMALL_ATSPEED_OUT)/domains_compared.log 2>&1 || { tail -3 $(ATPG_SMALL_ATSPEED_OUT)/domains_compared.log; exit 1; }
	@if python3 $(ATPG_SMALL_ATSPEED)/compare.py $(ATPG_SMALL_ATSPEED_OUT)/domains_compared --expected $(ATPG_SMALL_DOMAINS)/expected.txt \
	    > $(ATPG_SMALL_ATSPEED_OUT)/domains_compared_check.log 2>&1; then \
	  echo "atpg-small-atspeed-bad: the compared crossings kept the answers"; exit 1; fi
	@grep -q "u_r1_xor/A STR is untestable (procedure) but DT" $(ATPG_SMALL_ATSPEED_OUT)/domains_compared_check.log \
	  || { echo "atpg-small-atspeed-bad: the compared rx_clk crossing failed otherwise"; tail -3 $(ATPG_SMALL_ATSPEED_OUT)/domains_compared_check.log; exit 1; }
	@echo "atpg-small-atspeed-bad: fails as it should: $$(grep -m1 'u_r1_xor/A STR' $(ATPG_SMALL_ATSPEED_OUT)/domains_compared_check.log)"
