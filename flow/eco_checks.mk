# Spare clusters and revision ties of a finished build against the ECO plan, with their bad inputs

.PHONY: eco-views spares-check spares-check-bad revision-check revision-check-bad

ECO_DEF ?= $(BUILD)/final/$(TOP).def
ECO_LEFS ?= $(BUILD)/final/lefs.txt
ECO_CHAINS ?= $(BUILD)/reports/scan_chains.txt
ECO_CLUSTERS ?= $(BUILD)/reports/spares.txt
ECO_NETLISTS ?= $(BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).v
ECO_LIB ?= $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_BAD ?= $(BUILD)/bad_eco

eco-views:
	@for file in $(ECO_DEF) $(ECO_LEFS) $(ECO_CHAINS) $(ECO_CLUSTERS) $(ECO_NETLISTS) $(ECO_LIB); do \
	  test -f $$file || { echo "no $$file: the final layout is not built"; exit 1; }; done

# $(call eco_expect,NAME,TEXT,COMMAND): the command must fail and print TEXT
define eco_expect
	@{ $(3); } > $(ECO_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; tail -5 $(ECO_BAD)/$(1).out; exit 1; fi; \
	  grep -F -q -- "$(2)" $(ECO_BAD)/$(1).out \
	  || { echo "$(1): failed without '$(2)'"; tail -5 $(ECO_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- "$(2)" $(ECO_BAD)/$(1).out)"
endef

# spare clusters
SPARES_CHECK = python3 scripts/check_spares.py --lefs $(ECO_LEFS)

# the logic cells of a sign-off run of this layout, which the spares join under the cap
ECO_SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json

spares-check: eco-views
	$(SPARES_CHECK) $(ECO_DEF) --chains $(ECO_CHAINS) --clusters $(ECO_CLUSTERS) --report $(ECO_SIGNOFF_REPORT)

# The bad layouts are edits of the final DEF on the first cluster of the list: its diode or its delay
# cell taken out, a cell left PLACED, an output on a net of its own, a logic pin on a tie net, a cell
# moved into the first macro halo, and the whole cluster taken out of both the DEF and the list, which
# leaves the rows it sat on out of reach. The revision bits get the tie-low of bit 2 moved 4.8 um off
# its reading cell, bit 1's pair moved 48 um away from its register, their placement blockages or
# their tracks' obstructions taken out, and a logic cell moved onto bit 0's tie-high. Besides these, the first cluster's register is put into chain 0, the
# DEF is cut before its nets, and the settings ask for another reach.
SPARES_BAD_RUN = $(SPARES_CHECK) --chains $(ECO_CHAINS) --clusters $(ECO_CLUSTERS)
ECO_CLUSTER = $(shell awk '!/^#/ { print $$1; exit }' $(ECO_CLUSTERS))
# the lower row of the first cluster, one row height (3.78 um) below its centre
ECO_CLUSTER_ROW = $(shell awk -v name=$(ECO_CLUSTER) '$$1 == name { printf "%.2f", $$3 - 3.78 }' $(ECO_CLUSTERS))

spares-check-bad: eco-views
	@rm -rf $(ECO_BAD)/spares && mkdir -p $(ECO_BAD)/spares
	sed 's/"logic_cells": [0-9][0-9]*/"logic_cells": 34800/' $(ECO_SIGNOFF_REPORT) > $(ECO_BAD)/spares/report.json
	$(call eco_expect,spares/cap,logic cells with the spares$(comma) more than 35200,\
	  $(SPARES_CHECK) $(ECO_DEF) --chains $(ECO_CHAINS) --clusters $(ECO_CLUSTERS) --report $(ECO_BAD)/spares/report.json)
	@test -n "$(ECO_CLUSTER)" -a -n "$(ECO_CLUSTER_ROW)" || { echo "spares-check-bad: no cluster in $(ECO_CLUSTERS)"; exit 1; }
	awk -v cell=$(ECO_CLUSTER)_ant0 '$$1 == "-" && $$2 == cell { next } /^COMPONENTS [0-9]+ ;$$/ { $$2 -= 1 } { print }' \
	  $(ECO_DEF) > $(ECO_BAD)/spares/missing_diode.def
	$(call eco_expect,spares/missing_diode,cluster $(ECO_CLUSTER) has 12 cells$(comma) without ant0,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/missing_diode.def)
	awk -v cell=$(ECO_CLUSTER)_dly0 '$$1 == "-" && $$2 == cell { next } /^COMPONENTS [0-9]+ ;$$/ { $$2 -= 1 } { print }' \
	  $(ECO_DEF) > $(ECO_BAD)/spares/missing_delay.def
	$(call eco_expect,spares/missing_delay,cluster $(ECO_CLUSTER) has 12 cells$(comma) without dly0,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/missing_delay.def)
	sed 's/^\(    - $(ECO_CLUSTER)_inv0 sg13g2_inv_1 + \)FIXED/\1PLACED/' $(ECO_DEF) > $(ECO_BAD)/spares/placed.def
	$(call eco_expect,spares/placed,$(ECO_CLUSTER)_inv0 is PLACED$(comma) not FIXED,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/placed.def)
	awk -v cell=$(ECO_CLUSTER)_nand0 '/^NETS [0-9]+ ;$$/ { $$2 += 1 } \
	  /^END NETS$$/ { print "    - eco_probe ( " cell " Y ) + USE SIGNAL ;" } { print }' \
	  $(ECO_DEF) > $(ECO_BAD)/spares/output_net.def
	$(call eco_expect,spares/output_net,output Y of $(ECO_CLUSTER)_nand0 is on net eco_probe,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/output_net.def)
	sed 's/^\(    - $(ECO_CLUSTER)_low1 ( $(ECO_CLUSTER)_tielo1 L_LO )\)/\1 ( u_core.u_jtag_tap.u_revision.g_bit\\[0\\].u_high L_HI )/' \
	  $(ECO_DEF) > $(ECO_BAD)/spares/extra_load.def
	$(call eco_expect,spares/extra_load,tie net $(ECO_CLUSTER)_low1 also connects u_core.u_jtag_tap.u_revision.g_bit[0].u_high L_HI,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/extra_load.def)
	awk '$$1 == "-" && $$2 == "u_core.u_jtag_tap.u_revision.g_bit\\[2\\].u_low" && $$5 == "FIXED" { $$7 += 4800 } { print }' \
	  $(ECO_DEF) > $(ECO_BAD)/spares/revision_apart.def
	$(call eco_expect,spares/revision_apart,from the tie-low$(comma) more than 6.0 um,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/revision_apart.def)
	awk '$$1 == "-" && $$2 ~ /^u_core\.u_jtag_tap\.u_revision\.g_bit\\\[1\\\]\.u_(high|low)$$/ && $$5 == "FIXED" { $$7 += 48000 } { print }' \
	  $(ECO_DEF) > $(ECO_BAD)/spares/revision_away.def
	$(call eco_expect,spares/revision_away,revision bit 1: the tie pair lies,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/revision_away.def)
	awk '$$1 == "-" && $$2 == "PLACEMENT" && !/COMPONENT/ { taken += 1; next } \
	  /^BLOCKAGES [0-9]+ ;$$/ { header = NR } { line[NR] = $$0 } \
	  END { for (n = 1; n <= NR; n++) if (n in line) { if (n == header) { split(line[n], words, " "); \
	    print "BLOCKAGES " words[2] - taken " ;" } else print line[n] } }' $(ECO_DEF) > $(ECO_BAD)/spares/revision_open.def
	$(call eco_expect,spares/revision_open,revision bit 0: the tie-high,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/revision_open.def)
	awk '$$1 == "-" && $$2 == "LAYER" && $$3 == "Metal2" { taken += 1; next } \
	  /^BLOCKAGES [0-9]+ ;$$/ { header = NR } { line[NR] = $$0 } \
	  END { for (n = 1; n <= NR; n++) if (n in line) { if (n == header) { split(line[n], words, " "); \
	    print "BLOCKAGES " words[2] - taken " ;" } else print line[n] } }' $(ECO_DEF) > $(ECO_BAD)/spares/revision_track.def
	$(call eco_expect,spares/revision_track,revision bit 0: the open tie-,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/revision_track.def)
	corner=$$(awk '$$1 == "-" && $$2 ~ /^u_core\.u_jtag_tap\.u_revision\.g_bit\\\[0\\\]\.u_high$$/ { print $$7, $$8; exit }' $(ECO_DEF)); \
	  test -n "$$corner" || { echo "spares-check-bad: no revision tie of bit 0 in $(ECO_DEF)"; exit 1; }; \
	  awk -v corner="$$corner" '!moved && $$1 == "-" && $$3 == "sg13g2_nand2_1" && $$2 !~ /^spare_/ && $$5 == "PLACED" { \
	    split(corner, xy, " "); $$7 = xy[1]; $$8 = xy[2]; moved = $$2 } { print } \
	    END { print moved > "$(ECO_BAD)/spares/revision_intruder.txt" }' $(ECO_DEF) > $(ECO_BAD)/spares/revision_intruder.def
	$(call eco_expect,spares/revision_intruder,$$(cat $(ECO_BAD)/spares/revision_intruder.txt) lies under the placement blockage of the tie-high,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/revision_intruder.def)
	corner=$$(awk '$$1 == "-" && $$2 == "PLACEMENT" && /COMPONENT/ && /RECT/ { print $$(NF - 7) + 9600, $$(NF - 6) + 9600; exit }' $(ECO_DEF)); \
	  test -n "$$corner" || { echo "spares-check-bad: no placement blockage in $(ECO_DEF)"; exit 1; }; \
	  awk -v cell=$(ECO_CLUSTER)_xor0 -v corner="$$corner" '$$1 == "-" && $$2 == cell && $$5 == "FIXED" { \
	    split(corner, xy, " "); $$7 = xy[1]; $$8 = xy[2] } { print }' $(ECO_DEF) > $(ECO_BAD)/spares/in_halo.def
	$(call eco_expect,spares/in_halo,$(ECO_CLUSTER)_xor0 lies in the placement blockage,\
	  $(SPARES_BAD_RUN) $(ECO_BAD)/spares/in_halo.def)
	awk -v prefix=$(ECO_CLUSTER)_ '$$1 == "-" && $$2 ~ ("^" prefix "[a-z]+[01]$$") { skip = 1 } \
	  skip { if ($$NF == ";") skip = 0; next } \
	  /^(COMPONENTS|NETS) [0-9]+ ;$$/ { $$2 -= ($$1 == "COMPONENTS" ? 13 : 3) } { print }' \
	  $(ECO_DEF) > $(ECO_BAD)/spares/cluster_gone.def
	grep -v "^$(ECO_CLUSTER) " $(ECO_CLUSTERS) > $(ECO_BAD)/spares/cluster_gone.txt
	$(call eco_expect,spares/cluster_gone,of the row at $(ECO_CLUSTER_ROW) um lie farther than,\
	  $(SPARES_CHECK) $(ECO_BAD)/spares/cluster_gone.def --chains $(ECO_CHAINS) \
	  --clusters $(ECO_BAD)/spares/cluster_gone.txt)
	awk -v cell=$(ECO_CLUSTER)_dff0 '{ print } /^chain 0 / { print cell " clk rise" }' $(ECO_CHAINS) \
	  > $(ECO_BAD)/spares/chained.txt
	$(call eco_expect,spares/chained,$(ECO_CLUSTER)_dff0 is in a scan chain,\
	  $(SPARES_CHECK) $(ECO_DEF) --chains $(ECO_BAD)/spares/chained.txt --clusters $(ECO_CLUSTERS))
	sed '/^NETS /,$$d' $(ECO_DEF) > $(ECO_BAD)/spares/no_nets.def
	$(call eco_expect,spares/no_nets,has no NETS,$(SPARES_BAD_RUN) $(ECO_BAD)/spares/no_nets.def)
	sed 's/^set spare_reach .*/set spare_reach 175.0/' flow/settings.tcl > $(ECO_BAD)/spares/settings.tcl
	$(call eco_expect,spares/settings,sets a reach of 175.0 um$(comma) the specification 150.0 um,\
	  $(SPARES_BAD_RUN) --settings $(ECO_BAD)/spares/settings.tcl $(ECO_DEF))

# revision ties
REVISION_CHECK = python3 scripts/check_revision.py --lib $(ECO_LIB)
REVISION_EDIT = python3 tests/cases/spares/revision_edit.py

revision-check: eco-views
	@for netlist in $(ECO_NETLISTS); do echo "$(REVISION_CHECK) $$netlist"; $(REVISION_CHECK) $$netlist || exit 1; done

# Bit 0 folded to 1'b1 in the synthesized netlist and bit 2 to 1'b0 in the final one, each with its
# tie left open, and the D pin of bit 3's register tied low. Bit 1 moved to its tie-high, as a metal
# revision to 0x3 would do it, must fail for 0x1 and pass for 0x3.
revision-check-bad: eco-views
	@rm -rf $(ECO_BAD)/revision && mkdir -p $(ECO_BAD)/revision
	$(REVISION_EDIT) fold $(word 1,$(ECO_NETLISTS)) $(ECO_BAD)/revision/fold0.v --bit 0
	$(call eco_expect,revision/fold0,bit 0: u_core.u_jtag_tap.u_revision.g_bit[0].u_high$(comma) which gives the value 1$(comma) drives no load,\
	  $(REVISION_CHECK) $(ECO_BAD)/revision/fold0.v)
	$(REVISION_EDIT) fold $(word 2,$(ECO_NETLISTS)) $(ECO_BAD)/revision/fold2.v --bit 2
	$(call eco_expect,revision/fold2,bit 2: u_core.u_jtag_tap.u_revision.g_bit[2].u_low$(comma) which gives the value 0$(comma) drives no load,\
	  $(REVISION_CHECK) $(ECO_BAD)/revision/fold2.v)
	$(REVISION_EDIT) cut $(word 1,$(ECO_NETLISTS)) $(ECO_BAD)/revision/cut3.v --bit 3
	$(call eco_expect,revision/cut3,bit 3: u_core.u_jtag_tap.u_revision.g_bit[3].u_low does not reach D,\
	  $(REVISION_CHECK) $(ECO_BAD)/revision/cut3.v)
	$(REVISION_EDIT) swap $(word 2,$(ECO_NETLISTS)) $(ECO_BAD)/revision/swap1.v --bit 1
	$(call eco_expect,revision/swap1,bit 1: u_core.u_jtag_tap.u_revision.g_bit[1].u_high should be open,\
	  $(REVISION_CHECK) $(ECO_BAD)/revision/swap1.v)
	$(REVISION_CHECK) $(ECO_BAD)/revision/swap1.v --value 0x3 > $(ECO_BAD)/revision/swap1_0x3.out \
	  || { echo "revision-check-bad: the netlist revised to 0x3 failed for 0x3"; cat $(ECO_BAD)/revision/swap1_0x3.out; exit 1; }
	@tail -1 $(ECO_BAD)/revision/swap1_0x3.out
