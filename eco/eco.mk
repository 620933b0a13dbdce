# Release 1.1: the scan ECO on the routed layout of release 1.0
#
# The base flow in $(BUILD) rebuilds release 1.0's routed database unchanged. The ECO reads its final
# database and writes the views of release 1.1 into $(ECO), in the layout of the base's folders.

.PHONY: base-check base-check-bad scan-eco eco-gds

# The base's final DEF against the checksum of release 1.0's run in the release notes. The record says
# 'same' or 'differs'; a DEF that differs gets the base's whole sign-off ahead of the ECO's.
BASE_CHECK = python3 scripts/base_check.py --notes doc/release_notes.rst
$(ECO)/base_check.txt: $(call sum,$(BUILD)/final/$(TOP).def doc/release_notes.rst scripts/base_check.py)
	@mkdir -p $(@D)
	@$(BASE_CHECK) $(BUILD)/final/$(TOP).def --out $@; test $$? -le 1
base-check: $(ECO)/base_check.txt
	@cat $<

# a DEF with one coordinate changed, and release notes without the checksum
BASE_CHECK_BAD := $(ECO)/bad_base_check
base-check-bad: $(ECO)/base_check.txt
	@rm -rf $(BASE_CHECK_BAD) && mkdir -p $(BASE_CHECK_BAD)
	sed '0,/^    - scan_head_5 /s/^\(    - scan_head_5 .* ( \)\([0-9]*\) /\1999 /' $(BUILD)/final/$(TOP).def \
	  > $(BASE_CHECK_BAD)/moved.def
	@$(BASE_CHECK) $(BASE_CHECK_BAD)/moved.def > $(BASE_CHECK_BAD)/moved.out; status=$$?; cat $(BASE_CHECK_BAD)/moved.out; \
	  test $$status -eq 1 && grep -q '^base check: differs' $(BASE_CHECK_BAD)/moved.out \
	  || { echo "base-check-bad: a changed DEF was not told apart"; exit 1; }
	grep -v 'the final DEF had the SHA-256 sum' doc/release_notes.rst > $(BASE_CHECK_BAD)/notes.rst
	@python3 scripts/base_check.py --notes $(BASE_CHECK_BAD)/notes.rst $(BUILD)/final/$(TOP).def \
	  > $(BASE_CHECK_BAD)/notes.out; status=$$?; cat $(BASE_CHECK_BAD)/notes.out; \
	  test $$status -eq 2 && grep -q 'sentences give the final DEF' $(BASE_CHECK_BAD)/notes.out \
	  || { echo "base-check-bad: release notes without the checksum passed"; exit 1; }

# the ECO stage: scan pins moved and their nets routed again on the routed database
$(BUILD)/reports/scan_chains.txt: $(BUILD)/6_scan_stitch.odb ;
$(ECO)/final/$(TOP).odb: $(call sum,$(BUILD)/final/$(TOP).odb $(BUILD)/reports/scan_chains.txt eco/scan_eco.tcl \
    $(CORNERS) $(SETTINGS) constraints/shift.sdc $(SDC_FILES))
	@mkdir -p $(ECO)/logs
	@start=$$(date +%s); ECO_DIR=$(ECO) $(LAYOUT) eco/scan_eco.tcl > $(ECO)/logs/scan_eco.log 2>&1 \
	  || { tail -40 $(ECO)/logs/scan_eco.log; exit 1; }; \
	  echo "scan_eco: $$(( $$(date +%s) - start )) s"
	@grep "^Scan ECO: [0-9]\|^Scan ECO: the\|^Stage" $(ECO)/logs/scan_eco.log | cut -c1-160
$(ECO)/final/$(TOP).def $(ECO)/final/$(TOP).v $(ECO)/final/$(TOP).pg.v $(ECO)/final/$(TOP).spef \
  $(ECO)/final/lefs.txt $(ECO)/reports/scan_chains.txt: $(ECO)/final/$(TOP).odb ;
scan-eco: $(ECO)/final/$(TOP).odb

# GDS of the ECO layout, as the base's
$(ECO)/gds/$(TOP).merged.gds: $(call sum,$(ECO)/final/$(TOP).def scripts/gds_merge.py)
	@mkdir -p $(@D) $(ECO)/logs
	$(GDS_MERGE) $(ECO)/final/$(TOP).def $@ --tech $(KIT_KLAYOUT)/sg13g2.lyt --top $(TOP) \
	  $$(sed 's/^/--lef /' $(ECO)/final/lefs.txt) $(addprefix --gds ,$(GDS_CELLS)) \
	  > $(ECO)/logs/gds_merge.log 2>&1 || { tail -20 $(ECO)/logs/gds_merge.log; exit 1; }
$(ECO)/gds/$(TOP).gds: $(call sum,$(ECO)/gds/$(TOP).merged.gds scripts/seal_and_fill)
	@start=$$(date +%s); $(SEAL_AND_FILL) $(ECO)/gds/$(TOP).merged.gds $@ > $(ECO)/logs/seal_and_fill.log 2>&1 \
	  || { tail -20 $(ECO)/logs/seal_and_fill.log; exit 1; }; \
	  echo "seal_and_fill: $$(( $$(date +%s) - start )) s"
eco-gds: $(ECO)/gds/$(TOP).gds
