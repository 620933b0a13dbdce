# Clock tree, routing, fill, ECO, final views and the GDS, after detailed placement

include tools/backend.mk

.PHONY: cts test-hold route fill eco final gds layout-picture handoff

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
CORNERS := flow/corners.tcl

cts: $(BUILD)/cts/$(TOP).odb
test-hold: $(BUILD)/test_hold/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
fill: $(BUILD)/fill/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/gds/$(TOP).gds

$(BUILD)/cts/$(TOP).odb: $(call sum,$(BUILD)/7_detail_place.odb flow/cts.tcl $(CORNERS) $(TIMED))
	$(call layout,cts)
	@grep "^Stage" $(BUILD)/logs/cts.log

# hold in the scan modes, against the shift constraints alone
$(BUILD)/test_hold/$(TOP).odb: $(call sum,$(BUILD)/cts/$(TOP).odb flow/test_hold.tcl $(CORNERS) $(TIMED) constraints/shift.sdc)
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

$(BUILD)/final/$(TOP).odb: $(call sum,$(BUILD)/eco/$(TOP).odb flow/final.tcl $(SETTINGS))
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
doc/layout.png: $(BUILD)/final/$(TOP).def flow/layout_picture.tcl
	BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) PICTURE=$@ $(PICTURE) flow/layout_picture.tcl > $(BUILD)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/layout_picture.log; exit 1; }

# hand-off views: GDS, abstract LEF, a timing model for each corner, netlist, SPEF and SDC
HANDOFF_CORNERS := slow typ fast
handoff: gds $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/handoff/$(corner).done)
	cp $(BUILD)/gds/$(TOP).gds $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).spef $(BUILD)/handoff/
	cp constraints/*.sdc $(BUILD)/handoff/
	@ls $(BUILD)/handoff

$(BUILD)/handoff/%.done: $(call sum,$(BUILD)/final/$(TOP).odb flow/handoff.tcl constraints/handoff.sdc)
	@mkdir -p $(@D)
	HANDOFF_CORNER=$* $(LAYOUT) flow/handoff.tcl > $(BUILD)/logs/handoff_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/handoff_$*.log; exit 1; }
	@touch $@
