# Scan enable of every scan flop and clock gate on the final netlist, run by poppy: low while
# test_mode is low, which the cut hold paths to the scan inputs in func and mbist rely on

.PHONY: scan-enable scan-enable-bad

SCAN_ENABLE_BENCH = tests/netlist/scan_enable_tb.sv
# $(call scan_enable_pins,NETLIST,OUT): the bench's SCE list of a netlist
scan_enable_pins = python3 scripts/scan_enable.py checker $(1) $(2) $(NETCHECK_MODELS)
# $(call scan_enable_run,NAME,NETLIST,PINS)
scan_enable_run = $(call netcheck_run,$(1),$(2) $(3) $(SCAN_ENABLE_BENCH),scan_enable_tb,+seed=$(NETCHECK_SEED),scan_enable.py)

scan-enable: netcheck-netlist-exists
	@mkdir -p $(NETCHECK_DIR)
	$(call scan_enable_pins,$(NETCHECK_NETLIST),$(NETCHECK_DIR)/scan_enable_pins.sv)
	@$(call scan_enable_run,scan_enable,$(NETCHECK_NETLIST),$(NETCHECK_DIR)/scan_enable_pins.sv)

# One scan flop's SCE on the spi_cs_n pad's output, then left open, then the flop taken out
SCAN_ENABLE_FLOP = u_core.u_csr.mode512$$_DFFE_PN0P_
SCAN_ENABLE_FOLLOW = $(NETCHECK_BAD)/scan_enable_follow
scan-enable-bad: netcheck-netlist-exists
	@mkdir -p $(NETCHECK_BAD)
	python3 scripts/scan_enable.py follow $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(SCAN_ENABLE_FOLLOW).v
	$(call scan_enable_pins,$(SCAN_ENABLE_FOLLOW).v,$(SCAN_ENABLE_FOLLOW)_pins.sv)
	$(call netcheck_expect,scan_enable_follow,FAIL functional: scan flop $(SCAN_ENABLE_FLOP) SCE 1,$(call scan_enable_run,bad/scan_enable_follow,$(SCAN_ENABLE_FOLLOW).v,$(SCAN_ENABLE_FOLLOW)_pins.sv))
	python3 scripts/scan_enable.py unconnect $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(NETCHECK_BAD)/scan_enable_open.v
	$(call netcheck_expect,scan_enable_open,SCE unconnected: $(SCAN_ENABLE_FLOP),$(call scan_enable_pins,$(NETCHECK_BAD)/scan_enable_open.v,$(NETCHECK_BAD)/scan_enable_open_pins.sv))
	python3 scripts/scan_enable.py drop $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(NETCHECK_BAD)/scan_enable_drop.v
	$(call netcheck_expect,scan_enable_drop,4193 scan flops with an SCE pin,$(call scan_enable_pins,$(NETCHECK_BAD)/scan_enable_drop.v,$(NETCHECK_BAD)/scan_enable_drop_pins.sv))
	python3 scripts/scan_flush.py clocked $(NETCHECK_NETLIST) $(NETCHECK_CHAINS) $(NETCHECK_BAD)/scan_enable_clocked.v
	$(call netcheck_expect,scan_enable_clocked,4195 scan flops with an SCE pin,$(call scan_enable_pins,$(NETCHECK_BAD)/scan_enable_clocked.v,$(NETCHECK_BAD)/scan_enable_clocked_pins.sv))

netcheck: scan-enable
netcheck-bad: scan-enable-bad
