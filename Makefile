# Oyonnax-TCM chip build: synthesis, floorplan, placement and the checks that CI runs

TOP := oyonnax
BUILD ?= build/flow
DESIGN ?= design.json
SDC ?= constraints/func.sdc

.DELETE_ON_ERROR:
.PHONY: all synth floorplan global-place place timing check check-design check-design-bad check-floorplan check-floorplan-bad picture spares-picture pad-drc pad-drc-bad worst-paths worst-paths-bad \
  equivalence early bench ci signoff patterns clean FORCE model model-bad

all: place timing check

# RTL and macros from the design's description
RTL := $(shell python3 -c "import json, os; path = '$(DESIGN)'; \
  print(' '.join(os.path.normpath(os.path.join(os.path.dirname(path), name)) for name in json.load(open(path))['files']))")
MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['macros']))")
SDC_FILES := $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

# A stage reruns when an input's content changes, not its date: each input has a sum file that is
# only rewritten when the sum differs. The new sum goes to a file named after its shell, since two
# makes on one build folder check the same inputs and a shared name let one move the other's file.
SUMS := $(BUILD)/sums
sum = $(patsubst %,$(SUMS)/%.sum,$(1))
$(SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
FORCE:

include tools/tools.mk

# the released layout: its views, and all that is made or judged from them
VIEWS := $(BUILD)
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_NAME := $(TOP)
NETCHECK_NETLIST := $(VIEWS)/final/$(TOP).v
NETCHECK_CHAINS := $(VIEWS)/reports/scan_chains.txt
NETCHECK_LAYOUT := $(VIEWS)/final/$(TOP).def
NETCHECK_IR := build/signoff/$(SIGNOFF_NAME)/ir

# one layout stage: script, log and run time
define layout
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); $(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"
endef

SETTINGS := flow/settings.tcl
TIMED := $(SETTINGS) flow/parasitics.tcl tools/estimates.tcl $(SDC_FILES)

synth: $(BUILD)/synth/$(TOP).v

# Cells and area of the synthesized netlist by unit, kind and register group, held to synthesis's own
# counts. The bad inputs are a netlist with a cell master that no library has and a count by unit
# that is one cell off.
.PHONY: area-study area-study-bad
AREA_STUDY_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
AREA_STUDY = python3 scripts/area_study.py $(foreach lib,$(AREA_STUDY_LIBS),--liberty $(lib))
AREA_STUDY_BAD = $(BUILD)/bad_area_study
area-study: $(BUILD)/synth/$(TOP).v
	$(AREA_STUDY) $< --units $(<D)/cells_by_unit.txt
area-study-bad: $(BUILD)/synth/$(TOP).v
	@rm -rf $(AREA_STUDY_BAD) && mkdir -p $(AREA_STUDY_BAD)
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nand2_7 /' $< > $(AREA_STUDY_BAD)/$(TOP).v
	@if $(AREA_STUDY) $(AREA_STUDY_BAD)/$(TOP).v --units $(<D)/cells_by_unit.txt > $(AREA_STUDY_BAD)/master.out; then \
	  echo "area-study-bad: an unknown cell master passed"; exit 1; fi
	@grep -F 'unknown cell master sg13g2_nand2_7' $(AREA_STUDY_BAD)/master.out
	awk '$$1 == "u_acs" { $$2 += 1 } { print }' $(<D)/cells_by_unit.txt > $(AREA_STUDY_BAD)/cells_by_unit.txt
	@if $(AREA_STUDY) $< --units $(AREA_STUDY_BAD)/cells_by_unit.txt > $(AREA_STUDY_BAD)/units.out; then \
	  echo "area-study-bad: a count by unit one cell off passed"; exit 1; fi
	@grep -F 'u_acs:' $(AREA_STUDY_BAD)/units.out

$(BUILD)/1_floorplan.odb: $(call sum,$(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(SETTINGS) $(SDC_FILES))
	$(call layout,floorplan)

$(BUILD)/2_macros.odb: $(call sum,$(BUILD)/1_floorplan.odb flow/macros.tcl $(SETTINGS))
	$(call layout,macros)

$(BUILD)/3_scan_swap.odb: $(call sum,$(BUILD)/2_macros.odb flow/scan_swap.tcl $(SETTINGS))
	$(call layout,scan_swap)

$(BUILD)/4_power_grid.odb: $(call sum,$(BUILD)/3_scan_swap.odb flow/power_grid.tcl $(SETTINGS))
	$(call layout,power_grid)

$(BUILD)/reports/spare_sites.txt: $(call sum,$(BUILD)/4_power_grid.odb flow/spare_sites.tcl $(SETTINGS))
	$(call layout,spare_sites)

$(BUILD)/4_spares.odb: $(call sum,$(BUILD)/4_power_grid.odb $(BUILD)/reports/spare_sites.txt flow/spares.tcl $(SETTINGS))
	$(call layout,spares)
	@grep "^Spares:\|^Revision" $(BUILD)/logs/spares.log

$(BUILD)/5_global_place.odb: $(call sum,$(BUILD)/4_spares.odb flow/global_place.tcl $(TIMED))
	$(call layout,global_place)

$(BUILD)/6_scan_stitch.odb: $(call sum,$(BUILD)/5_global_place.odb flow/scan_stitch.tcl $(SETTINGS))
	$(call layout,scan_stitch)

$(BUILD)/7_detail_place.odb: $(call sum,$(BUILD)/6_scan_stitch.odb flow/detail_place.tcl $(TIMED))
	$(call layout,detail_place)

$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.odb ;
$(BUILD)/7_detail_place.def $(BUILD)/7_detail_place.v: $(BUILD)/7_detail_place.odb ;
$(BUILD)/reports/scan_chains.txt: $(BUILD)/6_scan_stitch.odb ;

floorplan: $(BUILD)/2_macros.odb
global-place: $(BUILD)/5_global_place.odb
place: $(BUILD)/7_detail_place.odb

# timing at placement
timing: $(BUILD)/reports/timing_placed.rpt
$(BUILD)/reports/timing_placed.rpt: $(call sum,$(BUILD)/7_detail_place.odb flow/report_timing.tcl $(TIMED))
	$(call layout,report_timing)
	@sed -n '1,4p' $@

# CI checks: constraints, macros and supplies of the placed design; floorplan and scan targets
check: check-design check-design-bad check-floorplan check-floorplan-bad

check-design: $(BUILD)/7_detail_place.odb
	$(call layout,check_design)
	@grep "^Design check" $(BUILD)/logs/check_design.log

# The design check on a bad input: a copy of the placed design whose first spare flop has its RESET_B
# on a reset net, so that its clock is tied but it is no longer held, must fail it on that flop.
CHECK_DESIGN_BAD := $(BUILD)/bad_design
check-design-bad: $(BUILD)/7_detail_place.odb
	rm -rf $(CHECK_DESIGN_BAD) && mkdir -p $(CHECK_DESIGN_BAD)
	BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) BAD_DIR=$(CHECK_DESIGN_BAD) $(LAYOUT_TOOL) flow/spare_reset_bad.tcl \
	  > $(CHECK_DESIGN_BAD)/edit.log 2>&1 || { tail -5 $(CHECK_DESIGN_BAD)/edit.log; exit 1; }
	@grep "^Spare reset:" $(CHECK_DESIGN_BAD)/edit.log
	@if BUILD_DIR=$(CHECK_DESIGN_BAD) SDC_FILE=$(SDC) $(LAYOUT_TOOL) flow/check_design.tcl \
	    > $(CHECK_DESIGN_BAD)/check.log 2>&1; then echo "design check passed a spare flop on a reset net"; exit 1; fi
	@grep -q "^Finding: register spare_.* has its CLK on a tie cell but its RESET_B on" $(CHECK_DESIGN_BAD)/check.log \
	  || { echo "design check failed the moved spare flop otherwise"; grep -E '^(Finding|Design check)' $(CHECK_DESIGN_BAD)/check.log | head -5; exit 1; }
	@echo "check-design-bad: fails as it should: $$(grep -m1 '^Finding: register spare_' $(CHECK_DESIGN_BAD)/check.log)"

check-floorplan: $(BUILD)/7_detail_place.odb
	BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) $(LAYOUT_TOOL) scripts/check_floorplan.tcl

# The floorplan check on a bad input: the decision RAM turned from MX to R0 must fail it.
BAD := $(BUILD)/bad_floorplan
check-floorplan-bad: $(BUILD)/7_detail_place.odb
	rm -rf $(BAD) && mkdir -p $(BAD)
	mkdir -p $(BAD)/reports
	cp $(BUILD)/1_floorplan.def $(BAD)/
	cp $(BUILD)/reports/scan_chains.txt $(BAD)/reports/
	sed 's/\(u_core.u_dec_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
	  $(BUILD)/7_detail_place.def > $(BAD)/7_detail_place.def
	@if BUILD_DIR=$(BAD) SDC_FILE=$(SDC) $(LAYOUT_TOOL) scripts/check_floorplan.tcl \
	    > $(BAD)/check.log 2>&1; then echo "floorplan check passed a turned decision RAM"; exit 1; fi
	@grep -i "dec_ram" $(BAD)/check.log | head -3

# The stitched chain list against the scan rules. The bad input has a falling-edge flop moved
# behind a rising-edge one.
.PHONY: chain-list chain-list-bad
CHAIN_LIST = python3 scripts/chain_order.py chains
CHAIN_LIST_BAD := $(BUILD)/bad_chain_list
chain-list: $(BUILD)/7_detail_place.odb
	$(CHAIN_LIST) $(BUILD)/reports/scan_chains.txt
chain-list-bad: $(BUILD)/7_detail_place.odb
	@rm -rf $(CHAIN_LIST_BAD) && mkdir -p $(CHAIN_LIST_BAD)
	python3 scripts/chain_order.py late $(BUILD)/reports/scan_chains.txt $(CHAIN_LIST_BAD)/late.txt
	@if $(CHAIN_LIST) $(CHAIN_LIST_BAD)/late.txt > $(CHAIN_LIST_BAD)/late.out; then \
	  echo "chain-list-bad: a falling-edge flop behind a rising-edge one passed"; exit 1; fi
	@grep -F 'feeds falling-edge flop' $(CHAIN_LIST_BAD)/late.out

# later stages and the netlist checks
include atpg/patterns.mk
-include flow/backend.mk
include flow/eco_checks.mk
-include tools/netcheck.mk
include tools/scan_enable.mk
include tools/patterns_sim.mk
include eco/eco.mk
include tools/idcode.mk
include tools/bist_faults.mk
include tools/unit.mk
include tools/units.mk
include tools/atspeed_power.mk

# The undetected faults of the pattern set at the SRAM boundary by group, macro and pin kind, with the
# classes of every fault there. The bad inputs are the fault list cut at a line's end and inside a
# line, each of which must fail.
.PHONY: boundary-faults boundary-faults-bad
BOUNDARY_FAULTS = python3 scripts/boundary_faults.py --netlist $(PATTERN_NETLIST) \
  --report $(PATTERNS_DIR)/coverage.rpt $(foreach lib,$(PATTERN_LIBERTY),--liberty $(lib))
boundary-faults:
	@$(BOUNDARY_FAULTS) $(PATTERNS_DIR)/faults.txt
boundary-faults-bad:
	@for name in truncated garbled; do \
	  if $(BOUNDARY_FAULTS) tests/cases/boundary_faults/$$name.txt > $(PATTERNS_DIR)/boundary_faults_$$name.log; then \
	    echo "boundary-faults-bad: the $$name fault list passed"; exit 1; fi; \
	  cat $(PATTERNS_DIR)/boundary_faults_$$name.log; done
-include flow/docs.mk
-include flow/testdoc.mk

# the documents come from the released layout
DOCS_DEF = $(VIEWS)/final/$(TOP).def
DOCS_NETLIST = $(VIEWS)/final/$(TOP).v
DOCS_CHAINS = $(VIEWS)/reports/scan_chains.txt
DOCS_LEF_LIST = $(VIEWS)/final/lefs.txt
DOCS_BAD = $(VIEWS)/bad_docs
FAIL_MAP_DEF = $(VIEWS)/final/$(TOP).def
FAIL_MAP_LEFS = $(VIEWS)/final/lefs.txt
FAIL_MAP_BAD = $(VIEWS)/bad_fail_map

# The bond pads' Pad.fR markers against the kit's deck: a case of each pad cell with its bond pad
# as the DEF places it, and the chip's markers counted by pad. The bad input leaves a 1 um gap.
PAD_DRC = python3 scripts/pad_drc_case.py --threads 4 --def $(VIEWS)/final/$(TOP).def
pad-drc: $(VIEWS)/gds/$(TOP).gds
	@mkdir -p $(VIEWS)/logs
	$(PAD_DRC) --out $(VIEWS)/pad_drc --chip $(VIEWS)/gds/$(TOP).gds > $(VIEWS)/logs/pad_drc.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/pad_drc.log; exit 1; }
	@tail -3 $(VIEWS)/logs/pad_drc.log
pad-drc-bad: $(VIEWS)/gds/$(TOP).gds
	@mkdir -p $(VIEWS)/logs
	@if $(PAD_DRC) --out $(VIEWS)/pad_drc_bad --bond-offset 5,-71 > $(VIEWS)/logs/pad_drc_bad.log 2>&1; then \
	  echo "pad-drc-bad: a bond pad 1 um off its pad passed"; exit 1; fi
	@tail -2 $(VIEWS)/logs/pad_drc_bad.log

# the test procedure's tables of the chains and their lockup latches, from the generated chain list;
# the bad inputs are a list without its edge column and one with a latch at the end of chain 0
.PHONY: scan-tables scan-tables-bad
SCAN_TABLES_BAD = $(VIEWS)/bad_scan_tables
scan-tables: doc/scan_chains.csv
	python3 scripts/scan_tables.py doc/scan_chains.csv --out doc/scan_tables.rst
scan-tables-bad: doc/scan_chains.csv
	@rm -rf $(SCAN_TABLES_BAD) && mkdir -p $(SCAN_TABLES_BAD)
	sed 's/,edge$$//; s/,\(rise\|fall\|lockup\)$$//' doc/scan_chains.csv > $(SCAN_TABLES_BAD)/no_edge.csv
	@if python3 scripts/scan_tables.py $(SCAN_TABLES_BAD)/no_edge.csv --out $(SCAN_TABLES_BAD)/no_edge.rst \
	    > $(SCAN_TABLES_BAD)/no_edge.out; then echo "scan-tables-bad: a list without edges passed"; exit 1; fi
	@grep -F 'the columns are not' $(SCAN_TABLES_BAD)/no_edge.out
	awk -F, '!/^#/ && $$1 == "0" { last = $$2 } { print } END { printf "0,%d,,scan_lockup_extra,sg13g2_dllrq_1,clk,lockup\n", last + 1 }' \
	  doc/scan_chains.csv > $(SCAN_TABLES_BAD)/end_latch.csv
	@if python3 scripts/scan_tables.py $(SCAN_TABLES_BAD)/end_latch.csv --out $(SCAN_TABLES_BAD)/end_latch.rst \
	    > $(SCAN_TABLES_BAD)/end_latch.out; then echo "scan-tables-bad: a latch at a chain's end passed"; exit 1; fi
	@grep -F 'at an end of the chain' $(SCAN_TABLES_BAD)/end_latch.out

# worst setup and hold path of each mode at each corner, for the run record; the bad input has an
# item that cannot be read
SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
worst-paths:
	@python3 scripts/worst_paths.py $(SIGNOFF_REPORT)
worst-paths-bad:
	@if python3 scripts/worst_paths.py tests/cases/worst_paths/garbled.json; then \
	  echo "worst-paths-bad: an unread item passed"; exit 1; fi

# The pattern set's coverage report against release 3.1's (run R24) and release 2.0's (R19). The bad
# inputs are copies of R24's report cut in its unit table and in its causes, and one without a unit line.
COVERAGE_COMPARE_REPORT ?= $(PATTERNS_DIR)/coverage.rpt
COVERAGE_COMPARE_BAD = $(BUILD)/coverage_compare_bad
coverage-compare:
	@python3 scripts/coverage_compare.py tests/fixtures/r19_coverage.rpt tests/fixtures/r24_coverage.rpt \
	  $(COVERAGE_COMPARE_REPORT) --names R19 R24 "this run"
coverage-compare-bad:
	@mkdir -p $(COVERAGE_COMPARE_BAD)
	@head -40 tests/fixtures/r24_coverage.rpt > $(COVERAGE_COMPARE_BAD)/cut_units.rpt
	@head -69 tests/fixtures/r24_coverage.rpt > $(COVERAGE_COMPARE_BAD)/cut_causes.rpt
	@grep -v '^u_tx_out ' tests/fixtures/r24_coverage.rpt > $(COVERAGE_COMPARE_BAD)/unit_dropped.rpt
	@for case in "cut_units:the units hold" "cut_causes:the causes hold" "unit_dropped:the units hold"; do \
	  name=$${case%%:*}; \
	  if python3 scripts/coverage_compare.py tests/fixtures/r24_coverage.rpt $(COVERAGE_COMPARE_BAD)/$$name.rpt \
	    > $(COVERAGE_COMPARE_BAD)/$$name.log; then echo "coverage-compare-bad: $$name passed"; exit 1; fi; \
	  grep -q -F "$${case#*:}" $(COVERAGE_COMPARE_BAD)/$$name.log \
	    || { echo "coverage-compare-bad: $$name failed otherwise"; cat $(COVERAGE_COMPARE_BAD)/$$name.log; exit 1; }; \
	  echo "$$name: $$(cat $(COVERAGE_COMPARE_BAD)/$$name.log)"; \
	done

# picture of the placed layout
picture: doc/layout_placed.png
doc/layout_placed.png: $(BUILD)/7_detail_place.odb flow/save_picture.tcl
	BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/save_picture.tcl > $(BUILD)/logs/save_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/save_picture.log; exit 1; }

# map of the spare clusters and revision ties on the placed layout
SPARES_PICTURE_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist=419.95x136.97 RM_IHPSG13_2P_256x32_c2_bm_bist=702.83x136.97
spares-picture: doc/layout_spares.png
doc/layout_spares.png: $(BUILD)/7_detail_place.def scripts/spares_picture.py
	$(PYTHON_EXE) scripts/spares_picture.py $< $(addprefix --macro-size ,$(SPARES_PICTURE_MACROS)) --out $@

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/report.json

# the placed layout's constraints and the bench, in sign-off
early: $(BUILD)/7_detail_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/7_detail_place.def --out $(BUILD)/signoff-early

# the reference model against itself and the vectors, and the same checks on corrupt inputs, each of
# which must fail
model:
	python3 model/check_model.py
model-bad:
	@mkdir -p $(BUILD)
	@if python3 model/check_model.py --corrupt > $(BUILD)/model_corrupt.log 2>&1; then \
	  echo "model-bad: the corrupt inputs passed"; exit 1; fi
	@grep -q '^0 passed' $(BUILD)/model_corrupt.log || { echo "model-bad: a check passed a corrupt input"; \
	  cat $(BUILD)/model_corrupt.log; exit 1; }
	@grep '^FAIL metric_bound' $(BUILD)/model_corrupt.log

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-bench

ci: model model-bad bench place timing check chain-list chain-list-bad equivalence early read-bypass read-bypass-bad atpg-small \
  atpg-small-bad atpg-small-atspeed atpg-small-atspeed-bad unit unit-bad units units-bad stil-case stil-case-bad

# The stuck-at and the at-speed pattern sets, with their simulation on the routed netlist from the pads and with
# extracted delays, the sampled faults forced into copies of the netlist, the at-speed window's power, and the
# generator's own tests, each with its bad input
PATTERNS_STUCK_AT = patterns-sim patterns-sim-bad patterns-strict-model patterns-sim-strict patterns-sim-strict-bad \
  patterns-faults patterns-faults-bad patterns-sdf patterns-sdf-bad patterns-lockup patterns-lockup-bad \
  boundary-faults boundary-faults-bad bist-faults bist-faults-bad
PATTERNS_AT_SPEED = patterns-atspeed-sim patterns-atspeed-sim-bad patterns-atspeed-sdf patterns-atspeed-sdf-bad \
  patterns-atspeed-faults patterns-atspeed-faults-bad patterns-atspeed-vcd atspeed-power atspeed-power-bad
patterns: pattern-set $(PATTERNS_STUCK_AT) atpg-small atpg-small-bad stil-case stil-case-bad \
  pattern-set-atspeed patterns-atspeed $(PATTERNS_AT_SPEED) atpg-small-atspeed atpg-small-atspeed-bad

# Run on their own, the checks take the sets and the runs they read as they find them, and a check
# whose runs are stale makes them again in a make of its own. In make -j patterns (or
# patterns-atspeed) that make would run beside the one the list starts, both writing one sets.sum
# or baseline log, so there each check waits for the set and the runs it reads.
ifneq ($(filter patterns,$(MAKECMDGOALS)),)
$(PATTERNS_STUCK_AT): pattern-set
$(PATTERNS_AT_SPEED) patterns-atspeed-sdf-files patterns-atspeed-sample: pattern-set-atspeed
patterns-faults: patterns-sim
endif
ifneq ($(filter patterns patterns-atspeed,$(MAKECMDGOALS)),)
patterns-atspeed-sdf-bad patterns-atspeed-faults: patterns-atspeed-sdf
patterns-atspeed-faults-bad: patterns-atspeed-faults
atspeed-power: patterns-atspeed-vcd
endif

# The forced-fault sample on the strict SRAM model, with no known mismatch allowed for an AU fault in any
# pattern. It failed on release 3.1's set (R25), where the generator takes a masked write bit as unknown
# that the datasheet keeps, so it runs apart from make patterns and its verdict is recorded as it comes.
.PHONY: patterns-strict
patterns-strict: patterns-faults-strict patterns-faults-strict-bad

# Everything from a clean checkout: the layout to its GDS, the whole sign-off run with its figures
# recorded, the power and drop of BIST alone, and the project's own checks with their bad inputs.
# Current density is checked at the currents of both runs. The sign-off configuration names the
# files in build/flow, so no other build folder is judged.
BIST_POWER = $(VIEWS)/signoff-power-bist
.PHONY: signoff-folder
signoff-folder:
	@test "$(BUILD)" = build/flow || { echo "signoff judges build/flow, not $(BUILD)"; exit 1; }
signoff: signoff-folder gds
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j 8 --record || status=1; \
	  signoff run $(SIGNOFF_CONFIG) --only power,ir -j 8 -D power_run=test=bist --out $(BIST_POWER) || status=1; \
	  $(MAKE) netcheck netcheck-bad || status=1; \
	  $(MAKE) current-density NETCHECK_IR=$(BIST_POWER)/ir || status=1; \
	  $(MAKE) chain-list chain-list-bad pad-drc pad-drc-bad pinout pinout-bad chain-order chain-order-bad \
	    scan-tables scan-tables-bad fail-map fail-map-bad || status=1; \
	  $(MAKE) spares-check spares-check-bad revision-check revision-check-bad || status=1; exit $$status

clean:
	rm -rf $(BUILD)
