# Trial metal-only ECO on the routed layout: IDCODE version 2 and one spare inverter pair
#
# The stage reads the base's final database in $(BUILD) and writes its views into $(METAL_ECO), in
# the base's folder layout. No release is made from it.

.PHONY: metal-eco metal-eco-gds metal-eco-signoff metal-eco-decks metal-eco-base-slack metal-eco-pair-slack \
  metal-eco-bad metal-eco-routes metal-eco-routes-bad

METAL_ECO ?= build/metal_eco

# The GDS rules below run the base's own rules with $(METAL_ECO) as the build folder, where the ECO's
# database stands in for the base's stages. The stage itself is only defined in the outer run.
ifneq ($(BUILD),$(METAL_ECO))

# Input sums of the ECO's own, kept in its folder
METAL_ECO_SUMS = $(METAL_ECO)/sums
metal_eco_sum = $(patsubst %,$(METAL_ECO_SUMS)/%.sum,$(1))
$(METAL_ECO_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the ECO stage on the base's final database
$(METAL_ECO)/final/$(TOP).odb: $(call metal_eco_sum,$(BUILD)/final/$(TOP).odb eco/metal_eco.tcl flow/corners.tcl $(TIMED))
	@mkdir -p $(METAL_ECO)/logs
	@start=$$(date +%s); ECO_DIR=$(METAL_ECO) $(LAYOUT) eco/metal_eco.tcl > $(METAL_ECO)/logs/metal_eco.log 2>&1 \
	  || { tail -40 $(METAL_ECO)/logs/metal_eco.log; exit 1; }; \
	  echo "metal_eco: $$(( $$(date +%s) - start )) s"
	@grep "^Metal ECO:\|^Stage" $(METAL_ECO)/logs/metal_eco.log | cut -c1-240
$(METAL_ECO)/final/$(TOP).def $(METAL_ECO)/final/$(TOP).v $(METAL_ECO)/final/$(TOP).pg.v $(METAL_ECO)/final/$(TOP).spef \
  $(METAL_ECO)/final/lefs.txt $(METAL_ECO)/reports/pair.txt: $(METAL_ECO)/final/$(TOP).odb ;
metal-eco: $(METAL_ECO)/final/$(TOP).odb

# The stage on its own result must stop: that layout's revision field already reads 0x2.
METAL_ECO_BAD = $(METAL_ECO)/bad
metal-eco-bad: $(METAL_ECO)/final/$(TOP).odb
	@rm -rf $(METAL_ECO_BAD) && mkdir -p $(METAL_ECO_BAD)
	@if ECO_DIR=$(METAL_ECO_BAD) $(patsubst BUILD_DIR=%,BUILD_DIR=$(METAL_ECO),$(LAYOUT)) eco/metal_eco.tcl \
	    > $(METAL_ECO_BAD)/again.log 2>&1; then echo "metal-eco-bad: a second ECO on the ECO's layout passed"; exit 1; fi
	@grep -F "revision field reads 0x2, expected 0x1" $(METAL_ECO_BAD)/again.log

endif

# GDS: the base's merge and seal-and-fill rules in the ECO's folder
metal-eco-gds: $(METAL_ECO)/final/$(TOP).odb
	@$(MAKE) --no-print-directory BUILD=$(METAL_ECO) -o $(METAL_ECO)/final/$(TOP).odb $(METAL_ECO)/gds/$(TOP).gds

# Sign-off of the ECO layout against the base's final DEF, in two runs of their own: the checks of
# the database and timing, then the decks on the GDS
METAL_ECO_SIGNOFF = signoff run signoff/$(TOP)_eco.toml -D def_file=$(METAL_ECO)/final/$(TOP).def \
  -D gds_file=$(METAL_ECO)/gds/$(TOP).gds -D start_file=$(BUILD)/final/$(TOP).def -j 4
metal-eco-signoff: metal-eco
	$(METAL_ECO_SIGNOFF) --only frozen,placement,routing,antenna,slack,electrical,bench,goals --out $(METAL_ECO)/signoff
metal-eco-decks: metal-eco-gds
	$(METAL_ECO_SIGNOFF) --only drc,lvs --out $(METAL_ECO)/signoff_decks

# The nets whose wires differ from the base's, with their length before and after and the layers of
# the shapes that changed. The revision bits' tie nets are marked, and each of their changed shapes
# must be a Metal2 wire or a Via1 whose Metal1 pad lies inside the pin it lands on.
METAL_ECO_ROUTES = python3 eco/route_diff.py $(BUILD)/final/$(TOP).def \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --allow Via1 --allow Metal2 \
  $$(grep -o '^    - [^ ]* ( u_core.u_jtag_tap.u_revision[^)]*)' $(BUILD)/final/$(TOP).def | awk '{ print "--mark", $$2 }')
metal-eco-routes: $(METAL_ECO)/final/$(TOP).def
	@mkdir -p $(METAL_ECO)/reports
	$(METAL_ECO_ROUTES) $(METAL_ECO)/final/$(TOP).def > $(METAL_ECO)/reports/routes.txt \
	  || { cat $(METAL_ECO)/reports/routes.txt; exit 1; }
	@cat $(METAL_ECO)/reports/routes.txt

# Bad inputs: the ECO's DEF with a Metal3 wire added to the first rerouted revision net, and with
# that net's first Via1 moved one track off its pin
METAL_ECO_ROUTES_BAD = $(METAL_ECO)/bad_routes
# $(call metal_eco_routes_expect,NAME,TEXT): the check on NAME.def must fail and print TEXT
metal_eco_routes_expect = if $(METAL_ECO_ROUTES) $(METAL_ECO_ROUTES_BAD)/$(1).def > $(METAL_ECO_ROUTES_BAD)/$(1).out 2>&1; then \
    echo "$(1): the bad input passed"; exit 1; fi; \
  grep -F -q -- "$(2)" $(METAL_ECO_ROUTES_BAD)/$(1).out \
    || { echo "$(1): failed without '$(2)'"; tail -3 $(METAL_ECO_ROUTES_BAD)/$(1).out; exit 1; }; \
  echo "$(1): fails as it should: $$(grep -F -m1 -- "$(2)" $(METAL_ECO_ROUTES_BAD)/$(1).out)"
metal-eco-routes-bad: $(METAL_ECO)/final/$(TOP).def
	@rm -rf $(METAL_ECO_ROUTES_BAD) && mkdir -p $(METAL_ECO_ROUTES_BAD)
	awk '/^    - / { net = /u_revision/ } \
	  net && !done && match($$0, /\+ ROUTED Metal2 \( [0-9]+ [0-9]+ \)/) { split(substr($$0, RSTART, RLENGTH), word, " "); \
	    print; print "      NEW Metal3 ( " word[5] " " word[6] " ) ( " word[5] + 960 " * )"; done = 1; next } { print }' \
	  $(METAL_ECO)/final/$(TOP).def > $(METAL_ECO_ROUTES_BAD)/metal3.def
	@$(call metal_eco_routes_expect,metal3,on Metal3)
	awk '/^    - / { net = /u_revision/ } \
	  net && !done && /^      NEW Metal1 \( [0-9]+ [0-9]+ \) Via1_/ { $$4 += 480; done = 1 } { print }' \
	  $(METAL_ECO)/final/$(TOP).def > $(METAL_ECO_ROUTES_BAD)/via_off_pin.def
	@$(call metal_eco_routes_expect,via_off_pin,changes Metal1 outside the pins)

# The base's timing on the same sign-off, for the comparison
metal-eco-base-slack:
	signoff run signoff/$(TOP).toml --only slack,electrical -j 4 -D def_file=$(BUILD)/final/$(TOP).def \
	  --out $(METAL_ECO)/signoff_base

# Slack from the pair's driver in each mode, on the base and on the ECO layout, each on its own
# sign-off run's parasitics
METAL_ECO_MODES := func mbist shift capture atspeed
metal_eco_pair = PAIR_NAME=$(1) PAIR_LAYOUT=$(2) PARASITICS_DIR=$(3) PAIR_MODE=$(4) PAIR_FILE=$(METAL_ECO)/reports/pair.txt \
  $(LAYOUT) eco/pair_slack.tcl > $(METAL_ECO)/logs/pair_slack_$(1)_$(4).log 2>&1 \
  || { tail -20 $(METAL_ECO)/logs/pair_slack_$(1)_$(4).log; exit 1; }; \
  grep "^Pair slack:" $(METAL_ECO)/logs/pair_slack_$(1)_$(4).log;
metal-eco-pair-slack: $(METAL_ECO)/reports/pair.txt
	@for run in signoff_base signoff; do test -s $(METAL_ECO)/$$run/parasitics/slow_1p08V_125C.spef \
	  || { echo "no parasitics in $(METAL_ECO)/$$run: run metal-eco-base-slack and metal-eco-signoff first"; exit 1; }; done
	@{ $(foreach mode,$(METAL_ECO_MODES),$(call metal_eco_pair,base,$(BUILD)/final/$(TOP).odb,$(METAL_ECO)/signoff_base/parasitics,$(mode)) \
	  $(call metal_eco_pair,eco,$(METAL_ECO)/final/$(TOP).odb,$(METAL_ECO)/signoff/parasitics,$(mode))) } \
	  > $(METAL_ECO)/reports/pair_slack.txt
	@cat $(METAL_ECO)/reports/pair_slack.txt

