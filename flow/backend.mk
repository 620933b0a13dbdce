# Clock tree, routing, fill, ECO, final views and the GDS, after detailed placement

include tools/backend.mk

.PHONY: cts test-hold test-setup route fill eco final gds layout-picture handoff

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
CORNERS := flow/corners.tcl

# The picture and the hand-off views are made from the layout in $(VIEWS), the released one, and
# judged by the sign-off configuration $(SIGNOFF_CONFIG). Its layout sessions read that folder.
VIEWS ?= $(BUILD)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
VIEWS_LAYOUT = $(patsubst BUILD_DIR=%,BUILD_DIR=$(VIEWS),$(LAYOUT))
VIEW_FILES = -D synth_file=$(BUILD)/synth/$(TOP).v -D def_file=$(VIEWS)/final/$(TOP).def \
  -D gds_file=$(VIEWS)/gds/$(TOP).gds

cts: $(BUILD)/cts/$(TOP).odb
test-hold: $(BUILD)/test_hold/$(TOP).odb
test-setup: $(BUILD)/test_setup/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
fill: $(BUILD)/fill/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb $(BUILD)/eco_atspeed/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/gds/$(TOP).gds

$(BUILD)/cts/$(TOP).odb: $(call sum,$(BUILD)/7_detail_place.odb flow/cts.tcl $(CORNERS) $(TIMED))
	$(call layout,cts)
	@grep "^Stage" $(BUILD)/logs/cts.log

# setup in the at-speed window, against the at-speed constraints alone
$(BUILD)/test_setup/$(TOP).odb: $(call sum,$(BUILD)/cts/$(TOP).odb flow/test_setup.tcl $(CORNERS) $(TIMED))
	$(call layout,test_setup)
	@grep "^Stage" $(BUILD)/logs/test_setup.log

# hold in the scan modes, against the shift constraints alone, after the at-speed sizing
$(BUILD)/test_hold/$(TOP).odb: $(call sum,$(BUILD)/test_setup/$(TOP).odb flow/test_hold.tcl $(CORNERS) $(TIMED) constraints/shift.sdc)
	$(call layout,test_hold)
	@grep "^Stage" $(BUILD)/logs/test_hold.log

$(BUILD)/route/$(TOP).odb: $(call sum,$(BUILD)/test_hold/$(TOP).odb flow/route.tcl $(CORNERS) $(TIMED))
	$(call layout,route)
	@grep "^Stage\|^Route:" $(BUILD)/logs/route.log

$(BUILD)/fill/$(TOP).odb: $(call sum,$(BUILD)/route/$(TOP).odb flow/fill.tcl $(SETTINGS))
	$(call layout,fill)
	@grep "^Fill:" $(BUILD)/logs/fill.log

# The ECO times the layout on the parasitics of a sign-off run when PARASITICS_DIR names its folder.
PARASITICS_DIR ?=
export PARASITICS_DIR
$(BUILD)/eco/$(TOP).odb: $(call sum,$(BUILD)/fill/$(TOP).odb flow/eco.tcl $(CORNERS) $(TIMED) \
    $(if $(PARASITICS_DIR),$(wildcard $(PARASITICS_DIR)/*.spef)))
	$(call layout,eco)
	@grep "^Stage\|^ECO:" $(BUILD)/logs/eco.log

# The same ECO in the at-speed mode, on func's result and always on our own extraction, since the
# func ECO may have changed the layout that a sign-off run's parasitics describe. It keeps a margin
# for the gap between that extraction and sign-off's.
ATSPEED_ECO_MARGIN := 0.45
ATSPEED_LAYOUT = ECO_FROM=eco ECO_STAGE=eco_atspeed ECO_SETUP_MARGIN=$(ATSPEED_ECO_MARGIN) PARASITICS_DIR= \
  $(subst SDC_FILE=$(SDC),SDC_FILE=constraints/atspeed.sdc,$(LAYOUT))
$(BUILD)/eco_atspeed/$(TOP).odb: $(call sum,$(BUILD)/eco/$(TOP).odb flow/eco.tcl $(CORNERS) $(TIMED))
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); $(ATSPEED_LAYOUT) flow/eco.tcl > $(BUILD)/logs/eco_atspeed.log 2>&1 \
	  || { tail -40 $(BUILD)/logs/eco_atspeed.log; exit 1; }; \
	  echo "eco_atspeed: $$(( $$(date +%s) - start )) s"
	@grep "^Stage\|^ECO:" $(BUILD)/logs/eco_atspeed.log

$(BUILD)/final/$(TOP).odb: $(call sum,$(BUILD)/eco_atspeed/$(TOP).odb flow/final.tcl $(SETTINGS))
	$(call layout,final)
	@grep "^Final:" $(BUILD)/logs/final.log
$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).spef: $(BUILD)/final/$(TOP).odb ;

# GDS: the routed DEF on the LEF views of the layout, with the layouts of the cells, pads, bond pads
# and SRAMs, then the seal ring and fill
PLATFORM_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds
GDS_CELLS := $(PLATFORM_GDS)/sg13g2_stdcell.gds $(PLATFORM_GDS)/sg13g2_io.gds $(PLATFORM_GDS)/bondpad_70x70.gds \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

$(BUILD)/gds/$(TOP).merged.gds: $(call sum,$(BUILD)/final/$(TOP).def scripts/gds_merge.py)
	@mkdir -p $(@D)
	$(GDS_MERGE) $(BUILD)/final/$(TOP).def $@ --tech $(KIT_KLAYOUT)/sg13g2.lyt --top $(TOP) \
	  $$(sed 's/^/--lef /' $(BUILD)/final/lefs.txt) $(addprefix --gds ,$(GDS_CELLS)) \
	  > $(BUILD)/logs/gds_merge.log 2>&1 || { tail -20 $(BUILD)/logs/gds_merge.log; exit 1; }

$(BUILD)/gds/$(TOP).gds: $(call sum,$(BUILD)/gds/$(TOP).merged.gds scripts/seal_and_fill)
	@start=$$(date +%s); $(SEAL_AND_FILL) $(BUILD)/gds/$(TOP).merged.gds $@ > $(BUILD)/logs/seal_and_fill.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/seal_and_fill.log; exit 1; }; \
	  echo "seal_and_fill: $$(( $$(date +%s) - start )) s"

# picture of the routed layout, for the README
layout-picture: doc/layout.png
doc/layout.png: $(VIEWS)/final/$(TOP).def flow/layout_picture.tcl
	BUILD_DIR=$(VIEWS) SDC_FILE=$(SDC) PICTURE=$@ $(PICTURE) flow/layout_picture.tcl > $(VIEWS)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/layout_picture.log; exit 1; }

# Hand-off views: the GDS, both netlists, the abstract LEF, a timing model and SPEF for each corner,
# and the constraints of each mode in one file
HANDOFF := $(VIEWS)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_LIBERTY := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_RUNS := $(VIEWS)/handoff_runs
HANDOFF_SIGNOFF := $(VIEWS)/handoff_signoff
HANDOFF_PARASITICS := $(HANDOFF_SIGNOFF)/timing/parasitics
handoff: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v $(HANDOFF)/scan_chains.txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUNS)/$(corner).done) $(HANDOFF)/patterns/checksums.txt \
    $(HANDOFF)/patterns_atspeed/checksums.txt
	@ls $(HANDOFF) $(HANDOFF)/patterns $(HANDOFF)/patterns_atspeed

# the scan pattern set with its fault list, coverage report and checksums
HANDOFF_PATTERN_FILES := $(TOP).stil faults.txt faults_all.txt coverage.rpt checksums.txt
$(HANDOFF)/patterns/checksums.txt: $(PATTERNS_DIR)/$(TOP).stil
	@mkdir -p $(@D)
	cd $(PATTERNS_DIR) && cp $(HANDOFF_PATTERN_FILES) $(abspath $(@D))/

# the at-speed pattern set, with its fault list, coverage report, pattern table and checksums
HANDOFF_ATSPEED_FILES := $(TOP)_atspeed.stil faults.txt faults_all.txt coverage.rpt patterns.txt checksums.txt
$(HANDOFF)/patterns_atspeed/checksums.txt: $(PATTERNS_DIR)/atspeed/$(TOP)_atspeed.stil
	@mkdir -p $(@D)
	cd $(PATTERNS_DIR)/atspeed && cp $(HANDOFF_ATSPEED_FILES) $(abspath $(@D))/

$(BUILD)/final/$(TOP).pg.v: $(BUILD)/final/$(TOP).odb ;
$(HANDOFF)/$(TOP).gds: $(VIEWS)/gds/$(TOP).gds
$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v: $(HANDOFF)/%: $(VIEWS)/final/%
$(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v:
	@mkdir -p $(@D)
	cp $< $@

# the scan chains as the layout stitched them, which the interface specification hands off with the netlist
$(HANDOFF)/scan_chains.txt: $(VIEWS)/final/$(TOP).odb
	@mkdir -p $(@D)
	cp $(VIEWS)/reports/scan_chains.txt $@

# Each corner's model is timed on sign-off's extraction of that corner, from its timing run on the same
# layout below, and the hand-off passes that SPEF on as it is.
HANDOFF_SPEF_SOURCES := $(foreach corner,$(HANDOFF_LIBERTY),$(HANDOFF_PARASITICS)/$(corner).spef)
$(HANDOFF_RUNS)/%.done: $(call sum,$(VIEWS)/final/$(TOP).odb flow/handoff.tcl $(SDC_FILES) $(HANDOFF_SPEF_SOURCES))
	@mkdir -p $(@D) $(HANDOFF) $(VIEWS)/logs
	@start=$$(date +%s); HANDOFF_CORNER=$* HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) $(VIEWS_LAYOUT) flow/handoff.tcl \
	  > $(VIEWS)/logs/handoff_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/handoff_$*.log; exit 1; }; \
	  echo "handoff $*: $$(( $$(date +%s) - start )) s"
	@touch $@

# Read-backs of the hand-off views, against sign-off's timing and lvs of the same layout. On the board a
# model's port times must lie within HANDOFF_TIMES_NS of sign-off's, and its slacks at most the first of
# HANDOFF_SLACK_NS below and the second above. On the same extraction the layout tool's timer still reads
# port paths a little more pessimistically than sign-off, while a model without derates reads over 0.1 ns
# more setup slack. Each corner's SPEF must be sign-off's extraction of that corner, byte for byte.
.PHONY: handoff-check handoff-check-bad
HANDOFF_CHECK := $(VIEWS)/handoff_check
HANDOFF_RC := max nom min
HANDOFF_MODES := func mbist shift capture atspeed handoff
HANDOFF_TIMES_NS := 0.1
HANDOFF_SLACK_NS := 0.15 0.03
HANDOFF_READ = python3 scripts/handoff_check.py

# A sign-off run exits 1 on any failed check of its own, while the hand-off needs only its reports and
# parasitics. So its status is ignored, and its report and each corner's SPEF must exist.
HANDOFF_LIMITS := $(SIGNOFF_CONFIG) signoff/$(TOP).limits.toml
$(HANDOFF_SIGNOFF)/timing/report.json: $(call sum,$(VIEWS)/final/$(TOP).def $(BUILD)/synth/$(TOP).v $(SDC_FILES) $(HANDOFF_LIMITS))
	@mkdir -p $(HANDOFF_SIGNOFF)
	-signoff run $(SIGNOFF_CONFIG) --only timing -j 4 --out $(@D) $(VIEW_FILES) > $(@D).log 2>&1
	@tail -1 $(@D).log; test -f $@
	@for spef in $(HANDOFF_SPEF_SOURCES); do test -s $$spef || { echo "sign-off left no $$spef"; exit 1; }; done
$(HANDOFF_SPEF_SOURCES): $(HANDOFF_SIGNOFF)/timing/report.json ;
$(HANDOFF_SIGNOFF)/lvs/report.json: $(call sum,$(HANDOFF)/$(TOP).gds $(VIEWS)/final/$(TOP).def $(HANDOFF_LIMITS))
	@mkdir -p $(HANDOFF_SIGNOFF)
	-signoff run $(SIGNOFF_CONFIG) --only lvs -j 4 --out $(@D) -D synth_file=$(BUILD)/synth/$(TOP).v \
	  -D def_file=$(VIEWS)/final/$(TOP).def -D gds_file=$(HANDOFF)/$(TOP).gds > $(@D).log 2>&1
	sha256sum $(HANDOFF)/$(TOP).gds > $(@D).gds.sha256
	@tail -1 $(@D).log; test -f $@

# $(call handoff_board,CORNER,MODEL,REPORT): a model's port paths on the board
handoff_board = HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(2) HANDOFF_REPORT=$(3) \
  $(VIEWS_LAYOUT) scripts/handoff_timing.tcl > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
# $(call handoff_sdc,SDC,FOLDER,WRITTEN): an SDC read from FOLDER on the routed chip and written back
handoff_sdc = HANDOFF_SDC=$(1) HANDOFF_FROM=$(2) HANDOFF_WRITTEN=$(3) $(VIEWS_LAYOUT) scripts/handoff_sdc.tcl \
  > $(basename $(3)).log 2>&1 || { tail -5 $(basename $(3)).log; exit 1; }

# one corner's model on the board against sign-off, and one mode's SDC as its source reads
define handoff_timing_check
@$(call handoff_board,$(1),$(HANDOFF)/$(TOP)_$(1).lib,$(HANDOFF_CHECK)/$(1).rpt)
$(HANDOFF_READ) timing $(HANDOFF_CHECK)/$(1).rpt --signoff $(HANDOFF_SIGNOFF)/timing --corner $(1) \
  --times $(HANDOFF_TIMES_NS) --slack $(HANDOFF_SLACK_NS)

endef
define handoff_sdc_check
@$(call handoff_sdc,constraints/$(1).sdc,.,$(HANDOFF_CHECK)/sdc/$(1).source.sdc)
@$(call handoff_sdc,$(HANDOFF)/$(1).sdc,$(HANDOFF_CHECK)/sdc/empty,$(HANDOFF_CHECK)/sdc/$(1).flat.sdc)
$(HANDOFF_READ) sdc $(HANDOFF)/$(1).sdc --source constraints/$(1).sdc \
  --original-written $(HANDOFF_CHECK)/sdc/$(1).source.sdc --flat-written $(HANDOFF_CHECK)/sdc/$(1).flat.sdc

endef

handoff-check: handoff $(HANDOFF_SIGNOFF)/timing/report.json $(HANDOFF_SIGNOFF)/lvs/report.json
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)/sdc/empty
	$(HANDOFF_READ) pins $(HANDOFF)/$(TOP).lef --rtl rtl/$(TOP).sv --interface doc/interface.rst --gds $(HANDOFF)/$(TOP).gds
	$(HANDOFF_READ) netlist --def $(VIEWS)/final/$(TOP).def --pg $(HANDOFF)/$(TOP).pg.v --sim $(HANDOFF)/$(TOP).v
	$(HANDOFF_READ) lvs $(HANDOFF_SIGNOFF)/lvs --gds $(HANDOFF)/$(TOP).gds --built $(VIEWS)/gds/$(TOP).gds \
	  --read $(HANDOFF_SIGNOFF)/lvs.gds.sha256
	$(foreach corner,$(HANDOFF_LIBERTY),$(call handoff_timing_check,$(corner)))
	$(HANDOFF_READ) spef --spef $(foreach rc,$(HANDOFF_RC),$(HANDOFF)/$(TOP)_$(rc).spef) --corner $(HANDOFF_LIBERTY) \
	  --nominal $(HANDOFF)/$(TOP)_nom.spef --signoff $(HANDOFF_SIGNOFF)/timing
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_check,$(mode)))
	python3 atpg/readback.py $(HANDOFF)/patterns --chains $(HANDOFF)/scan_chains.txt
	python3 atpg/readback.py $(HANDOFF)/patterns_atspeed --stil $(TOP)_atspeed.stil --chains $(HANDOFF)/scan_chains.txt

# Bad inputs: each read-back must fail on its own and name the fault.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
HANDOFF_CASES := tests/cases/handoff
# $(call handoff_expect,NAME,TEXT,COMMAND)
define handoff_expect
	@{ $(3); } > $(HANDOFF_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; tail -5 $(HANDOFF_BAD)/$(1).out; exit 1; fi; \
	  grep -F -q -- '$(2)' $(HANDOFF_BAD)/$(1).out \
	  || { echo "$(1): failed without '$(2)'"; tail -5 $(HANDOFF_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- '$(2)' $(HANDOFF_BAD)/$(1).out)"
endef

# the abstract without one signal pin and without one VDD pad's port, a netlist with a bond pad on the
# wrong pin, the typical model taken for the slow one, a slow model written without derates, a slow model
# timed on the min RC extraction, the nominal parasitics for max RC, the layout tool's own extraction for
# nominal, an SDC without the output bus's hold multicycle, one that still sources a file, and a failed lvs
handoff-check-bad: handoff-check
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/empty
	awk '/^  PIN rx_q\[4\]$$/ { skip = 1 } !skip { print } /^  END rx_q\[4\]$$/ { skip = 0 }' \
	  $(HANDOFF)/$(TOP).lef > $(HANDOFF_BAD)/no_pin.lef
	$(call handoff_expect,lef_no_pin,LEF has no pin rx_q[4],$(HANDOFF_READ) pins $(HANDOFF_BAD)/no_pin.lef --rtl rtl/$(TOP).sv --interface doc/interface.rst --gds $(HANDOFF)/$(TOP).gds)
	awk '/^  PIN VDD$$/ { inside = 1 } inside && !done && /^    PORT$$/ { skip = 1 } !skip { print } \
	  skip && /^    END$$/ { skip = 0; done = 1 } /^  END VDD$$/ { inside = 0 }' $(HANDOFF)/$(TOP).lef > $(HANDOFF_BAD)/no_port.lef
	$(call handoff_expect,lef_no_port,LEF pin VDD has 4 ports for 5 pads,$(HANDOFF_READ) pins $(HANDOFF_BAD)/no_port.lef --rtl rtl/$(TOP).sv --interface doc/interface.rst --gds $(HANDOFF)/$(TOP).gds)
	sed 's/IO_BOND_u_pad_tx_data_0 (.pad(tx_data\[0\]))/IO_BOND_u_pad_tx_data_0 (.pad(tx_data[1]))/' \
	  $(HANDOFF)/$(TOP).pg.v > $(HANDOFF_BAD)/swapped.pg.v
	$(call handoff_expect,netlist_swapped,IO_BOND_u_pad_tx_data_0/pad is on tx_data[1],$(HANDOFF_READ) netlist --def $(VIEWS)/final/$(TOP).def --pg $(HANDOFF_BAD)/swapped.pg.v --sim $(HANDOFF)/$(TOP).v)
	$(call handoff_expect,timing_corner,max arrival: model,$(HANDOFF_READ) timing $(HANDOFF_CHECK)/typ_1p20V_25C.rpt \
	  --signoff $(HANDOFF_SIGNOFF)/timing --corner slow_1p08V_125C --times $(HANDOFF_TIMES_NS) --slack $(HANDOFF_SLACK_NS))
	@HANDOFF_CORNER=slow HANDOFF_FOLDER=$(HANDOFF_BAD)/no_derate HANDOFF_SDC=$(HANDOFF_CASES)/no_derate.sdc \
	  HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) $(VIEWS_LAYOUT) flow/handoff.tcl > $(HANDOFF_BAD)/no_derate.model.log 2>&1 \
	  || { tail -20 $(HANDOFF_BAD)/no_derate.model.log; exit 1; }
	@$(call handoff_board,slow_1p08V_125C,$(HANDOFF_BAD)/no_derate/$(TOP)_slow_1p08V_125C.lib,$(HANDOFF_BAD)/no_derate.rpt)
	$(call handoff_expect,timing_no_derate,max slack$(comma) bound: model,$(HANDOFF_READ) timing $(HANDOFF_BAD)/no_derate.rpt \
	  --signoff $(HANDOFF_SIGNOFF)/timing --corner slow_1p08V_125C --times $(HANDOFF_TIMES_NS) --slack $(HANDOFF_SLACK_NS))
	mkdir -p $(HANDOFF_BAD)/min_rc/parasitics
	cp $(HANDOFF_PARASITICS)/fast_1p32V_m40C.spef $(HANDOFF_BAD)/min_rc/parasitics/slow_1p08V_125C.spef
	@HANDOFF_CORNER=slow HANDOFF_FOLDER=$(HANDOFF_BAD)/min_rc HANDOFF_PARASITICS=$(HANDOFF_BAD)/min_rc/parasitics \
	  $(VIEWS_LAYOUT) flow/handoff.tcl > $(HANDOFF_BAD)/min_rc.model.log 2>&1 || { tail -20 $(HANDOFF_BAD)/min_rc.model.log; exit 1; }
	@$(call handoff_board,slow_1p08V_125C,$(HANDOFF_BAD)/min_rc/$(TOP)_slow_1p08V_125C.lib,$(HANDOFF_BAD)/min_rc.rpt)
	$(call handoff_expect,timing_min_rc,max arrival: model,$(HANDOFF_READ) timing $(HANDOFF_BAD)/min_rc.rpt \
	  --signoff $(HANDOFF_SIGNOFF)/timing --corner slow_1p08V_125C --times $(HANDOFF_TIMES_NS) --slack $(HANDOFF_SLACK_NS))
	$(call handoff_expect,spef_corner,nets differ from the sign-off extraction at slow_1p08V_125C,$(HANDOFF_READ) spef --spef $(HANDOFF)/$(TOP)_nom.spef --corner slow_1p08V_125C --nominal $(HANDOFF)/$(TOP)_nom.spef --signoff $(HANDOFF_SIGNOFF)/timing)
	$(call handoff_expect,spef_layout,nets differ from the sign-off extraction at typ_1p20V_25C,$(HANDOFF_READ) spef --spef $(VIEWS)/final/$(TOP).spef --corner typ_1p20V_25C --nominal $(VIEWS)/final/$(TOP).spef --signoff $(HANDOFF_SIGNOFF)/timing)
	grep -v '^set_multicycle_path -hold' $(HANDOFF)/func.sdc > $(HANDOFF_BAD)/func.sdc
	@$(call handoff_sdc,$(HANDOFF_BAD)/func.sdc,$(HANDOFF_BAD)/empty,$(HANDOFF_BAD)/func.flat.sdc)
	$(call handoff_expect,sdc_line,constraints differ from constraints/func.sdc,$(HANDOFF_READ) sdc $(HANDOFF_BAD)/func.sdc --source constraints/func.sdc --original-written $(HANDOFF_CHECK)/sdc/func.source.sdc --flat-written $(HANDOFF_BAD)/func.flat.sdc)
	@HANDOFF_SDC=$(HANDOFF_CASES)/sourcing.sdc HANDOFF_FROM=$(HANDOFF_BAD)/empty HANDOFF_WRITTEN=$(HANDOFF_BAD)/sourcing.flat.sdc \
	  $(VIEWS_LAYOUT) scripts/handoff_sdc.tcl > $(HANDOFF_BAD)/sourcing.flat.log 2>&1 || echo "sourcing.sdc: not read from an empty folder"
	$(call handoff_expect,sdc_source,still sources a file,$(HANDOFF_READ) sdc $(HANDOFF_CASES)/sourcing.sdc --source constraints/func.sdc --original-written $(HANDOFF_CHECK)/sdc/func.source.sdc --flat-written $(HANDOFF_BAD)/sourcing.flat.sdc)
	rm -rf $(HANDOFF_BAD)/patterns && cp -r $(HANDOFF)/patterns $(HANDOFF_BAD)/patterns
	sed -i '0,/ DT /s// ND /' $(HANDOFF_BAD)/patterns/faults.txt
	cd $(HANDOFF_BAD)/patterns && sha256sum $(TOP).stil faults.txt faults_all.txt coverage.rpt > checksums.txt
	$(call handoff_expect,pattern_class,faults of class DT$(comma) the coverage report gives,python3 atpg/readback.py $(HANDOFF_BAD)/patterns --chains $(HANDOFF)/scan_chains.txt)
	sed -i '0,/ ND /s// DT /' $(HANDOFF_BAD)/patterns/faults.txt
	$(call handoff_expect,pattern_checksum,checksum,python3 atpg/readback.py $(HANDOFF_BAD)/patterns --chains $(HANDOFF)/scan_chains.txt)
	awk '/^      "[^"]*"$$/ && !done { sub(/"$$/, "_x\""); done = 1 } { print }' $(HANDOFF)/patterns/$(TOP).stil > $(HANDOFF_BAD)/patterns/$(TOP).stil
	cd $(HANDOFF_BAD)/patterns && sha256sum $(TOP).stil faults.txt faults_all.txt coverage.rpt > checksums.txt
	$(call handoff_expect,pattern_chain,they part at flop 1,python3 atpg/readback.py $(HANDOFF_BAD)/patterns --chains $(HANDOFF)/scan_chains.txt)
	rm -rf $(HANDOFF_BAD)/patterns_atspeed && cp -r $(HANDOFF)/patterns_atspeed $(HANDOFF_BAD)/patterns_atspeed
	sed -i '0,/ STR /s// sa0 /' $(HANDOFF_BAD)/patterns_atspeed/faults.txt
	cd $(HANDOFF_BAD)/patterns_atspeed && sha256sum $(TOP)_atspeed.stil faults.txt faults_all.txt coverage.rpt patterns.txt > checksums.txt
	$(call handoff_expect,pattern_atspeed_fault,unread line,python3 atpg/readback.py $(HANDOFF_BAD)/patterns_atspeed --stil $(TOP)_atspeed.stil --chains $(HANDOFF)/scan_chains.txt)
	cp $(HANDOFF)/patterns_atspeed/faults.txt $(HANDOFF_BAD)/patterns_atspeed/faults.txt
	sed -i '0,/Call "launch_shift"/s//Call "launch_capture"/' $(HANDOFF_BAD)/patterns_atspeed/$(TOP)_atspeed.stil
	cd $(HANDOFF_BAD)/patterns_atspeed && sha256sum $(TOP)_atspeed.stil faults.txt faults_all.txt coverage.rpt patterns.txt > checksums.txt
	$(call handoff_expect,pattern_atspeed_procedure,calls by procedure,python3 atpg/readback.py $(HANDOFF_BAD)/patterns_atspeed --stil $(TOP)_atspeed.stil --chains $(HANDOFF)/scan_chains.txt)
	$(call handoff_expect,lvs_failed,sign-off lvs is fail,$(HANDOFF_READ) lvs $(HANDOFF_CASES)/lvs_failed --gds $(HANDOFF)/$(TOP).gds --built $(VIEWS)/gds/$(TOP).gds --read $(HANDOFF_SIGNOFF)/lvs.gds.sha256)
