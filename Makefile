# Oyonnax-TCM chip build: synthesis, floorplan, placement and the checks that CI runs

TOP := oyonnax
BUILD ?= build/flow
DESIGN ?= design.json
SDC ?= constraints/func.sdc

.DELETE_ON_ERROR:
.PHONY: all synth floorplan global-place place timing check check-design check-floorplan check-floorplan-bad picture pad-drc pad-drc-bad worst-paths worst-paths-bad \
  equivalence early bench ci signoff clean FORCE

all: place timing check

# RTL and macros from the design's description
RTL := $(shell python3 -c "import json, os; path = '$(DESIGN)'; \
  print(' '.join(os.path.normpath(os.path.join(os.path.dirname(path), name)) for name in json.load(open(path))['files']))")
MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['macros']))")
SDC_FILES := $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

# A stage reruns when an input's content changes, not its date: each input has a sum file that is
# only rewritten when the sum differs.
SUMS := $(BUILD)/sums
sum = $(patsubst %,$(SUMS)/%.sum,$(1))
$(SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

include tools/tools.mk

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

$(BUILD)/1_floorplan.odb: $(call sum,$(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(SETTINGS) $(SDC_FILES))
	$(call layout,floorplan)

$(BUILD)/2_macros.odb: $(call sum,$(BUILD)/1_floorplan.odb flow/macros.tcl $(SETTINGS))
	$(call layout,macros)

$(BUILD)/3_scan_swap.odb: $(call sum,$(BUILD)/2_macros.odb flow/scan_swap.tcl $(SETTINGS))
	$(call layout,scan_swap)

$(BUILD)/4_power_grid.odb: $(call sum,$(BUILD)/3_scan_swap.odb flow/power_grid.tcl $(SETTINGS))
	$(call layout,power_grid)

$(BUILD)/5_global_place.odb: $(call sum,$(BUILD)/4_power_grid.odb flow/global_place.tcl $(TIMED))
	$(call layout,global_place)

$(BUILD)/6_scan_stitch.odb: $(call sum,$(BUILD)/5_global_place.odb flow/scan_stitch.tcl $(SETTINGS))
	$(call layout,scan_stitch)

$(BUILD)/7_detail_place.odb: $(call sum,$(BUILD)/6_scan_stitch.odb flow/detail_place.tcl $(TIMED))
	$(call layout,detail_place)

$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.odb ;
$(BUILD)/7_detail_place.def $(BUILD)/7_detail_place.v: $(BUILD)/7_detail_place.odb ;

floorplan: $(BUILD)/2_macros.odb
global-place: $(BUILD)/5_global_place.odb
place: $(BUILD)/7_detail_place.odb

# timing at placement
timing: $(BUILD)/reports/timing_placed.rpt
$(BUILD)/reports/timing_placed.rpt: $(call sum,$(BUILD)/7_detail_place.odb flow/report_timing.tcl $(TIMED))
	$(call layout,report_timing)
	@sed -n '1,4p' $@

# CI checks: constraints, macros and supplies of the placed design; floorplan and scan targets
check: check-design check-floorplan check-floorplan-bad

check-design: $(BUILD)/7_detail_place.odb
	$(call layout,check_design)
	@grep "^Design check" $(BUILD)/logs/check_design.log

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

# later stages and the netlist checks
-include flow/backend.mk
-include tools/netcheck.mk
-include flow/docs.mk
-include flow/testdoc.mk

# The bond pads' Pad.fR markers against the kit's deck: a case of each pad cell with its bond pad
# as the DEF places it, and the chip's markers counted by pad. The bad input leaves a 1 um gap.
PAD_DRC = python3 scripts/pad_drc_case.py --threads 4 --def $(BUILD)/final/$(TOP).def
pad-drc: $(BUILD)/gds/$(TOP).gds
	@mkdir -p $(BUILD)/logs
	$(PAD_DRC) --out $(BUILD)/pad_drc --chip $(BUILD)/gds/$(TOP).gds > $(BUILD)/logs/pad_drc.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/pad_drc.log; exit 1; }
	@tail -3 $(BUILD)/logs/pad_drc.log
pad-drc-bad: $(BUILD)/gds/$(TOP).gds
	@mkdir -p $(BUILD)/logs
	@if $(PAD_DRC) --out $(BUILD)/pad_drc_bad --bond-offset 5,-71 > $(BUILD)/logs/pad_drc_bad.log 2>&1; then \
	  echo "pad-drc-bad: a bond pad 1 um off its pad passed"; exit 1; fi
	@tail -2 $(BUILD)/logs/pad_drc_bad.log

# worst setup and hold path of each mode at each corner, for the run record; the bad input has an
# item that cannot be read
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
worst-paths:
	@python3 scripts/worst_paths.py $(SIGNOFF_REPORT)
worst-paths-bad:
	@if python3 scripts/worst_paths.py tests/cases/worst_paths/garbled.json; then \
	  echo "worst-paths-bad: an unread item passed"; exit 1; fi

# picture of the placed layout
picture: doc/layout_placed.png
doc/layout_placed.png: $(BUILD)/7_detail_place.odb flow/save_picture.tcl
	BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/save_picture.tcl > $(BUILD)/logs/save_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/save_picture.log; exit 1; }

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/report.json

# the placed layout's constraints and the bench, in sign-off
early: $(BUILD)/7_detail_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/7_detail_place.def --out $(BUILD)/signoff-early

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-bench

ci: bench place timing check equivalence early read-gate read-gate-bad

# Everything from a clean checkout to the GDS, then the whole sign-off run with its figures
# recorded, the power and drop of BIST alone, and the project's own netlist checks with their bad
# inputs. Current density is checked at the currents of both runs.
LAYOUT_FILES = -D synth_file=$(BUILD)/synth/$(TOP).v -D def_file=$(BUILD)/final/$(TOP).def \
  -D gds_file=$(BUILD)/gds/$(TOP).gds
BIST_POWER = $(BUILD)/signoff-power-bist
signoff: gds
	signoff run signoff/$(TOP).toml -j 8 --record $(LAYOUT_FILES); status=$$?; \
	  signoff run signoff/$(TOP).toml --only power,ir -j 8 -D power_run=test=bist $(LAYOUT_FILES) \
	    --out $(BIST_POWER) || status=1; \
	  $(MAKE) netcheck netcheck-bad || status=1; \
	  $(MAKE) current-density NETCHECK_IR=$(BIST_POWER)/ir || status=1; \
	  $(MAKE) pad-drc pad-drc-bad pinout pinout-bad chain-order chain-order-bad fail-map fail-map-bad \
	    || status=1; exit $$status

clean:
	rm -rf $(BUILD)
