# Documents generated from the final layout: the pinout and the scan chain order, each with its
# check on bad inputs. They read the views of a finished build and never start the flow, so a
# missing view fails them.

.PHONY: pinout pinout-bad chain-order chain-order-bad docs-views

DOCS_DEF = $(BUILD)/final/$(TOP).def
DOCS_NETLIST = $(BUILD)/final/$(TOP).v
DOCS_CHAINS = $(BUILD)/reports/scan_chains.txt
DOCS_LEF_LIST = $(BUILD)/final/lefs.txt
DOCS_BAD = $(BUILD)/bad_docs

docs-views:
	@for file in $(DOCS_DEF) $(DOCS_NETLIST) $(DOCS_CHAINS) $(DOCS_LEF_LIST); do \
	  test -f $$file || { echo "no $$file: the final layout is not built"; exit 1; }; done

# $(call docs_expect,NAME,TEXT,COMMAND): the command must fail and print TEXT
define docs_expect
	@mkdir -p $(DOCS_BAD)
	@{ $(3); } > $(DOCS_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; tail -5 $(DOCS_BAD)/$(1).out; exit 1; fi; \
	  grep -F -q -- '$(2)' $(DOCS_BAD)/$(1).out \
	  || { echo "$(1): failed without '$(2)'"; tail -5 $(DOCS_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- '$(2)' $(DOCS_BAD)/$(1).out)"
endef

# pinout
PINOUT = python3 scripts/pinout.py --interface doc/interface.rst --lefs $(DOCS_LEF_LIST)

pinout: docs-views
	$(PINOUT) --rtl rtl/$(TOP).sv $(DOCS_DEF) --out doc/pinout.rst

# The clock pad and its bond pad moved onto the south side, and a pad ring RTL without its last
# VSS pad.
pinout-bad: docs-views
	@mkdir -p $(DOCS_BAD)
	sed -e 's/^\(    - u_pad_clk sg13g2_IOPadIn + FIXED\) ( [0-9]* [0-9]* ) FS ;/\1 ( 1460000 140000 ) N ;/' \
	  -e 's/^\(    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED\) ( [0-9]* [0-9]* ) FS ;/\1 ( 1465000 70000 ) N ;/' \
	  $(DOCS_DEF) > $(DOCS_BAD)/moved_clk.def
	@test $$(diff $(DOCS_DEF) $(DOCS_BAD)/moved_clk.def | grep -c '^>') -eq 2 \
	  || { echo "pinout-bad: the clock pad was not moved"; exit 1; }
	$(call docs_expect,pinout_moved_clk,the requirements place it north,\
	  $(PINOUT) --rtl rtl/$(TOP).sv $(DOCS_BAD)/moved_clk.def)
	grep -v -F "u_pad_vss_s1 ()" rtl/$(TOP).sv > $(DOCS_BAD)/no_vss_s1.sv
	@! cmp -s rtl/$(TOP).sv $(DOCS_BAD)/no_vss_s1.sv || { echo "pinout-bad: no VSS pad was taken out"; exit 1; }
	$(call docs_expect,pinout_rtl_pad,the layout has pad u_pad_vss_s1,\
	  $(PINOUT) --rtl $(DOCS_BAD)/no_vss_s1.sv $(DOCS_DEF))

# scan chain order
CHAIN_ORDER = python3 scripts/chain_order.py order --lefs $(DOCS_LEF_LIST)

chain-order: docs-views
	$(CHAIN_ORDER) $(DOCS_NETLIST) --chains $(DOCS_CHAINS) --out doc/scan_chains.csv

# The scan input of flop 200 of chain 5 left open, a chain file with flops 10 and 11 of chain 3 in
# each other's place, and a netlist with its chain file in which a chain's scan head feeds the
# falling-edge flop at its scan-in.
chain-order-bad: docs-views
	@mkdir -p $(DOCS_BAD)
	python3 scripts/chain_order.py cut $(DOCS_NETLIST) $(DOCS_BAD)/cut.v --chains $(DOCS_CHAINS) \
	  --chain 5 --position 200
	$(call docs_expect,chain_order_cut,chain 5 does not reach tx_data[5],\
	  $(CHAIN_ORDER) $(DOCS_BAD)/cut.v --chains $(DOCS_CHAINS))
	python3 scripts/scan_flush.py clocked $(DOCS_NETLIST) $(DOCS_CHAINS) $(DOCS_BAD)/clocked.v
	$(call docs_expect,chain_order_clocked,on no chain without a CLK and RESET_B driven by tie cells,\
	  $(CHAIN_ORDER) $(DOCS_BAD)/clocked.v --chains $(DOCS_CHAINS))
	awk '$$1 == "chain" { chain = $$2; count = 0 } \
	  chain == "3" && $$1 != "chain" && !/^#/ { count++; if (count == 10) { held = $$0; next } \
	    if (count == 11) { print; print held; next } } { print }' $(DOCS_CHAINS) > $(DOCS_BAD)/swapped_chains.txt
	$(call docs_expect,chain_order_swapped,chain 3 element 10:,\
	  $(CHAIN_ORDER) $(DOCS_NETLIST) --chains $(DOCS_BAD)/swapped_chains.txt)
	python3 scripts/scan_flush.py ahead $(DOCS_NETLIST) $(DOCS_CHAINS) $(DOCS_BAD)/ahead.v \
	  $(DOCS_BAD)/ahead_chains.txt
	$(call docs_expect,chain_order_ahead,rising-edge flop scan_head_,\
	  $(CHAIN_ORDER) $(DOCS_BAD)/ahead.v --chains $(DOCS_BAD)/ahead_chains.txt)
