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

# The generator on a small circuit whose answers an exhaustive search gave. The bad inputs are the
# circuit with one answer turned round in a copy of the expected list, a report whose spare cell row
# moves a fault from UT to UU, a copy of the circuit with a flop that has a set pin, and copies in
# which the spare flop outside the chains takes the clock or the reset of chain 0, each of which the
# model must refuse.
ATPG_SMALL := tests/cases/atpg_small
ATPG_SMALL_OUT := $(PATTERNS_DIR)/small
ATPG_SMALL_LIBERTY = $(PATTERN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PATTERN_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
atpg-small: $(ATPG_ENGINE)
	@rm -rf $(ATPG_SMALL_OUT) && mkdir -p $(ATPG_SMALL_OUT)
	$(call atpg_run,$(ATPG_SMALL)/small.v,$(ATPG_SMALL)/small_chains.txt,$(ATPG_SMALL_OUT),$(ATPG_SMALL_LIBERTY)) \
	  > $(ATPG_SMALL_OUT)/run.log 2>&1 || { tail -20 $(ATPG_SMALL_OUT)/run.log; exit 1; }
	python3 $(ATPG_SMALL)/compare.py $(ATPG_SMALL_OUT) --expected $(ATPG_SMALL)/expected.txt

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
	@for pin in CLK RESET_B; do \
	  python3 scripts/scan_flush.py clocked $(ATPG_SMALL)/small.v $(ATPG_SMALL)/small_chains.txt \
	    $(ATPG_SMALL_OUT)/unheld_$$pin.v --pin $$pin > /dev/null || exit 1; \
	  if $(call atpg_run,$(ATPG_SMALL_OUT)/unheld_$$pin.v,$(ATPG_SMALL)/small_chains.txt,$(ATPG_SMALL_OUT)/unheld_$$pin,$(ATPG_SMALL_LIBERTY)) \
	      > $(ATPG_SMALL_OUT)/unheld_$$pin.log 2>&1; then \
	    echo "atpg-small-bad: a flop in no chain with its $$pin on chain 0's was taken"; exit 1; fi; \
	  grep -q "is in no scan chain" $(ATPG_SMALL_OUT)/unheld_$$pin.log \
	    || { echo "atpg-small-bad: the flop with its $$pin on chain 0's failed otherwise"; \
	      tail -3 $(ATPG_SMALL_OUT)/unheld_$$pin.log; exit 1; }; \
	  echo "atpg-small-bad: fails as it should: $$(tail -1 $(ATPG_SMALL_OUT)/unheld_$$pin.log)"; done
