# Scan enable of every scan flop and clock gate on the final netlist, run by poppy: low while
# test_mode is low, which the cut hold paths to the scan inputs in func and mbist rely on, and in
# test mode high with spi_cs_n or with its level at the last clk rising edge. The structure check
# traces the eight retime flops and gates and the band of every SCE pin.

.PHONY: scan-enable scan-enable-bad scan-enable-structure scan-enable-unit scan-enable-unit-bad

SCAN_ENABLE_BENCH = tests/netlist/scan_enable_tb.sv
# $(call scan_enable_pins,NETLIST,OUT): the bench's SCE list of a netlist, with the falling-edge flops
# of the chain file marked
scan_enable_pins = python3 scripts/scan_enable.py checker $(1) $(NETCHECK_CHAINS) $(2) $(NETCHECK_MODELS)
# $(call scan_enable_run,NAME,NETLIST,PINS)
scan_enable_run = $(call netcheck_run,$(1),$(2) $(3) $(SCAN_ENABLE_BENCH),scan_enable_tb,+seed=$(NETCHECK_SEED),scan_enable.py)
# $(call scan_enable_structure,NETLIST[,CHAINS]), with the clock gates' bands by their place in the layout
scan_enable_structure = python3 scripts/scan_enable.py structure $(1) $(or $(2),$(NETCHECK_CHAINS)) --liberty $(FLUSH_LIBERTY) \
  --layout $(NETCHECK_LAYOUT)

# The simulation runs whatever the structure check finds, and either failing fails the target.
scan-enable: netcheck-netlist-exists
	@mkdir -p $(NETCHECK_DIR)
	$(call scan_enable_pins,$(NETCHECK_NETLIST),$(NETCHECK_DIR)/scan_enable_pins.sv)
	@{ $(call scan_enable_run,scan_enable,$(NETCHECK_NETLIST),$(NETCHECK_DIR)/scan_enable_pins.sv); }; simulation=$$?; \
	  $(MAKE) --no-print-directory scan-enable-structure; structure=$$?; \
	  test $$simulation -eq 0 && test $$structure -eq 0

scan-enable-structure: netcheck-netlist-exists
	@start=$$(date +%s); $(call scan_enable_structure,$(NETCHECK_NETLIST)); status=$$?; \
	  echo "scan_enable_structure: $$(( $$(date +%s) - start )) s"; exit $$status

# Bad inputs on one scan flop: its SCE on the spi_cs_n pad's output, left open, one clk
# edge late behind an extra flop, on its band's retime flop output alone, on the RTL's enable as before the
# retime, and on the next band's enable; the flop taken out; a held flop outside the chains clocked.
# Then band 3's retime flop with its D on test_mode, its reset tied high or on the rx_clk reset, and
# stitched into its chain, and in band 7 a falling-edge flop on the band's enable and the latch of the
# falling-edge flops fed from the RTL's enable. Then band 3's retime flop clocked by rx_clk, its gate
# without test_mode, and a clock gate on the enable of a band it does not lie in. The simulation cannot tell a band or the rx_clk
# reset, which are the same nets' functions in test mode, so those go to the structure check alone.
SCAN_ENABLE_FLOP = u_core.u_csr.mode512$$_DFFE_PN0P_
SCAN_ENABLE_BAND = 3
SCAN_ENABLE_FALL_FLOP = u_core.u_jtag_tap.tdo_oe$$_DFF_NN0_
SCAN_ENABLE_FALL_BAND = 7
SCAN_ENABLE_CLOCK_GATE = u_core.u_traceback.bank[1].u_clock_gate.u_cell
SCAN_ENABLE_FAR_BAND = 0
SCAN_ENABLE_FOLLOW = $(NETCHECK_BAD)/scan_enable_follow
# $(call scan_enable_bad_run,NAME): the pin list and the simulation of the bad netlist NAME.v
scan_enable_bad_run = $(call scan_enable_pins,$(NETCHECK_BAD)/$(1).v,$(NETCHECK_BAD)/$(1)_pins.sv) \
  && $(call scan_enable_run,bad/$(1),$(NETCHECK_BAD)/$(1).v,$(NETCHECK_BAD)/$(1)_pins.sv)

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
	python3 scripts/scan_enable.py late $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(NETCHECK_BAD)/scan_enable_late.v
	$(call netcheck_expect,scan_enable_late_structure,has its SCE from scan_enable_late_flop,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_late.v))
	$(call netcheck_expect,scan_enable_late,scan flop $(SCAN_ENABLE_FLOP) SCE 0$(comma) expected 1,$(call scan_enable_bad_run,scan_enable_late))
	python3 scripts/scan_enable.py retimed $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(NETCHECK_BAD)/scan_enable_retimed.v
	$(call netcheck_expect,scan_enable_retimed_structure,has its SCE from scan_enable_retime_,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_retimed.v))
	$(call netcheck_expect,scan_enable_retimed,scan flop $(SCAN_ENABLE_FLOP) SCE 0$(comma) expected 1,$(call scan_enable_bad_run,scan_enable_retimed))
	python3 scripts/scan_enable.py unretimed $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(NETCHECK_BAD)/scan_enable_unretimed.v
	$(call netcheck_expect,scan_enable_unretimed_structure,scan flop $(SCAN_ENABLE_FLOP) of chain,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_unretimed.v))
	$(call netcheck_expect,scan_enable_unretimed,scan flop $(SCAN_ENABLE_FLOP) SCE 0$(comma) expected 1,$(call scan_enable_bad_run,scan_enable_unretimed))
	python3 scripts/scan_enable.py other-band $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(NETCHECK_BAD)/scan_enable_band.v
	$(call netcheck_expect,scan_enable_band_structure,has its SCE from scan_enable_gate_,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_band.v))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) scan_enable_retime_$(SCAN_ENABLE_BAND) D test_mode $(NETCHECK_BAD)/scan_enable_retime_d.v
	$(call netcheck_expect,scan_enable_retime_d_structure,scan_enable_retime_$(SCAN_ENABLE_BAND): D is not test_mode & spi_cs_n,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_retime_d.v))
	$(call netcheck_expect,scan_enable_retime_d,SCE 1$(comma) expected 0,$(call scan_enable_bad_run,scan_enable_retime_d))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) scan_enable_retime_$(SCAN_ENABLE_BAND) RESET_B "1'b1" $(NETCHECK_BAD)/scan_enable_reset_tied.v
	$(call netcheck_expect,scan_enable_reset_tied_structure,scan_enable_retime_$(SCAN_ENABLE_BAND): RESET_B comes from 1,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_reset_tied.v))
	$(call netcheck_expect,scan_enable_reset_tied,SCE 1$(comma) expected 0,$(call scan_enable_bad_run,scan_enable_reset_tied))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) scan_enable_retime_$(SCAN_ENABLE_BAND) RESET_B u_core.u_rst_rx.u_bypass $(NETCHECK_BAD)/scan_enable_reset_rx.v
	$(call netcheck_expect,scan_enable_reset_rx_structure,scan_enable_retime_$(SCAN_ENABLE_BAND): RESET_B comes from u_core.u_rst_rx.u_bypass,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_reset_rx.v))
	python3 scripts/scan_enable.py stitched $(NETCHECK_NETLIST) $(NETCHECK_CHAINS) $(SCAN_ENABLE_BAND) $(NETCHECK_BAD)/scan_enable_stitched.v \
	  $(NETCHECK_BAD)/scan_enable_stitched_chains.txt
	$(call netcheck_expect,scan_enable_stitched_structure,scan_enable_retime_$(SCAN_ENABLE_BAND) is sg13g2_sdfrbpq_1,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_stitched.v,$(NETCHECK_BAD)/scan_enable_stitched_chains.txt))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FALL_FLOP)' SCE scan_enable_gate_$(SCAN_ENABLE_FALL_BAND) \
	  $(NETCHECK_BAD)/scan_enable_fall_band.v
	$(call netcheck_expect,scan_enable_fall_band_structure,falling-edge scan flop $(SCAN_ENABLE_FALL_FLOP) of chain $(SCAN_ENABLE_FALL_BAND) has its SCE from scan_enable_gate_$(SCAN_ENABLE_FALL_BAND),$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_fall_band.v))
	$(call netcheck_expect,scan_enable_fall_band,falling-edge scan flop $(SCAN_ENABLE_FALL_FLOP) SCE 0$(comma) expected 1,$(call scan_enable_bad_run,scan_enable_fall_band))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) scan_enable_lockup_$(SCAN_ENABLE_FALL_BAND) D scan_enable_retime_$(SCAN_ENABLE_FALL_BAND)/D \
	  $(NETCHECK_BAD)/scan_enable_latch_unretimed.v
	$(call netcheck_expect,scan_enable_latch_unretimed_structure,scan_enable_lockup_$(SCAN_ENABLE_FALL_BAND): D comes from,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_latch_unretimed.v))
	$(call netcheck_expect,scan_enable_latch_unretimed,falling-edge scan flop $(SCAN_ENABLE_FALL_FLOP) SCE,$(call scan_enable_bad_run,scan_enable_latch_unretimed))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) scan_enable_retime_$(SCAN_ENABLE_BAND) CLK rx_clk $(NETCHECK_BAD)/scan_enable_retime_rx.v
	$(call netcheck_expect,scan_enable_retime_rx_structure,scan_enable_retime_$(SCAN_ENABLE_BAND): CLK comes from,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_retime_rx.v))
	$(call netcheck_expect,scan_enable_retime_rx,scan flop scan_head_$(SCAN_ENABLE_BAND) SCE,$(call scan_enable_bad_run,scan_enable_retime_rx))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) scan_enable_gate_$(SCAN_ENABLE_BAND) A1 "1'b1" $(NETCHECK_BAD)/scan_enable_untested.v
	$(call netcheck_expect,scan_enable_untested_structure,scan_enable_gate_$(SCAN_ENABLE_BAND): its output is not test_mode,$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_untested.v))
	$(call netcheck_expect,scan_enable_untested,FAIL mode changes: scan flop,$(call scan_enable_bad_run,scan_enable_untested))
	python3 scripts/scan_enable.py move-pin $(NETCHECK_NETLIST) '$(SCAN_ENABLE_CLOCK_GATE)' SCE scan_enable_gate_$(SCAN_ENABLE_FAR_BAND) \
	  $(NETCHECK_BAD)/scan_enable_gate_band.v
	$(call netcheck_expect,scan_enable_gate_band_structure,but takes the enable of band $(SCAN_ENABLE_FAR_BAND),$(call scan_enable_structure,$(NETCHECK_BAD)/scan_enable_gate_band.v))
	$(call netcheck_expect,scan_enable_stitched_pins,4195 scan flops with an SCE pin,$(call scan_enable_pins,$(NETCHECK_BAD)/scan_enable_stitched.v,$(NETCHECK_BAD)/scan_enable_stitched_pins.sv))

# The chain checks on the netlist under test, and on band 3's retime flop stitched into its chain, in
# the chain file alone and in the netlist with it, and on one flop with its SCE on the next band's
# enable. The layout's LEF list lies beside its final netlist.
.PHONY: scan-enable-chains scan-enable-chains-bad
CHAIN_ORDER_LEFS ?= $(dir $(NETCHECK_NETLIST))lefs.txt
# $(call chain_order_run,NETLIST,CHAINS)
chain_order_run = python3 scripts/chain_order.py order $(1) --chains $(2) --lefs $(CHAIN_ORDER_LEFS)
CHAINS_STITCHED = $(NETCHECK_BAD)/chains_stitched

scan-enable-chains: netcheck-netlist-exists
	python3 scripts/chain_order.py chains $(NETCHECK_CHAINS)
	$(call chain_order_run,$(NETCHECK_NETLIST),$(NETCHECK_CHAINS))

scan-enable-chains-bad: netcheck-netlist-exists
	@mkdir -p $(NETCHECK_BAD)
	python3 scripts/scan_enable.py stitched $(NETCHECK_NETLIST) $(NETCHECK_CHAINS) $(SCAN_ENABLE_BAND) $(CHAINS_STITCHED).v \
	  $(CHAINS_STITCHED)_chains.txt
	$(call netcheck_expect,chain_list_stitched,chain $(SCAN_ENABLE_BAND): scan_enable_retime_$(SCAN_ENABLE_BAND) stands in the chain,python3 scripts/chain_order.py chains $(CHAINS_STITCHED)_chains.txt)
	$(call netcheck_expect,chain_order_stitched,chain $(SCAN_ENABLE_BAND): scan_enable_retime_$(SCAN_ENABLE_BAND) stands in the chain,$(call chain_order_run,$(CHAINS_STITCHED).v,$(CHAINS_STITCHED)_chains.txt))
	python3 scripts/scan_enable.py other-band $(NETCHECK_NETLIST) '$(SCAN_ENABLE_FLOP)' $(NETCHECK_BAD)/chains_band.v
	$(call netcheck_expect,chain_order_band,the first $(SCAN_ENABLE_FLOP) from scan_enable_gate_,$(call chain_order_run,$(NETCHECK_BAD)/chains_band.v,$(NETCHECK_CHAINS)))

# One band of the structure in the kit's cells, against the test procedure's model: the rise with
# spi_cs_n, the fall one clk edge after it and half a cycle later for the falling-edge flop, test_mode
# low holding the enable low, and the reset. Its bad inputs drop test_mode from the gate, take the
# retime flop's D from the pad or tie its reset high, move one flop's SCE onto the retime flop alone
# or behind an extra flop, put the falling-edge flop on the band's enable, and feed the latch from
# the RTL's enable.
SCAN_ENABLE_UNIT_DIR = $(NETCHECK_DIR)/scan_enable_unit
SCAN_ENABLE_BAND_NETLIST = tests/cases/scan_enable_retime/band.v
SCAN_ENABLE_UNIT_BENCH = tests/unit/scan_enable_retime_tb.sv
SCAN_ENABLE_UNIT_MODELS = $(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
# $(call scan_enable_unit_run,NAME,BAND)
scan_enable_unit_run = mkdir -p $(dir $(SCAN_ENABLE_UNIT_DIR)/$(1)); start=$$(date +%s); \
  timeout 60 poppy sim -nospecify -DFUNCTIONAL --threads 4 --build-threads 4 --seed $(NETCHECK_SEED) \
  $(SCAN_ENABLE_UNIT_MODELS) $(2) $(SCAN_ENABLE_UNIT_BENCH) --top scan_enable_retime_tb +seed=$(NETCHECK_SEED) \
  > $(SCAN_ENABLE_UNIT_DIR)/$(1).log 2>&1; status=$$?; echo "$(1): $$(( $$(date +%s) - start )) s"; \
  python3 scripts/scan_enable.py unit $(SCAN_ENABLE_UNIT_DIR)/$(1).log $$status

scan-enable-unit:
	@$(call scan_enable_unit_run,band,$(SCAN_ENABLE_BAND_NETLIST))

# $(call scan_enable_unit_expect,FAULT,TEXT)
define scan_enable_unit_expect
	@mkdir -p $(SCAN_ENABLE_UNIT_DIR)/bad
	python3 scripts/scan_enable.py band-fault $(1) $(SCAN_ENABLE_BAND_NETLIST) $(SCAN_ENABLE_UNIT_DIR)/bad/$(1).v
	@{ $(call scan_enable_unit_run,bad/$(1)_run,$(SCAN_ENABLE_UNIT_DIR)/bad/$(1).v); } > $(SCAN_ENABLE_UNIT_DIR)/bad/$(1).out 2>&1; \
	  status=$$?; if [ $$status -eq 0 ]; then echo "$(1): the bad band passed"; tail -3 $(SCAN_ENABLE_UNIT_DIR)/bad/$(1).out; exit 1; fi; \
	  grep -F -q -- '$(2)' $(SCAN_ENABLE_UNIT_DIR)/bad/$(1).out \
	  || { echo "$(1): failed without '$(2)'"; tail -3 $(SCAN_ENABLE_UNIT_DIR)/bad/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- '$(2)' $(SCAN_ENABLE_UNIT_DIR)/bad/$(1).out)"
endef

scan-enable-unit-bad:
	$(call scan_enable_unit_expect,no_test_mode,FAIL mbist: flop_1 SCE 1$(comma) expected 0 after a test_mode change)
	$(call scan_enable_unit_expect,d_on_pad,FAIL entry: flop_fall SCE 1$(comma) expected 0 after a test_mode change)
	$(call scan_enable_unit_expect,reset_tied,FAIL reset: flop_1 SCE 1$(comma) expected 0 after a reset change)
	$(call scan_enable_unit_expect,q_only,FAIL rise: flop_2 SCE 0$(comma) expected 1)
	$(call scan_enable_unit_expect,late,FAIL rise: flop_2 SCE 0$(comma) expected 1)
	$(call scan_enable_unit_expect,fall_on_band,FAIL fall: flop_fall SCE 0$(comma) expected 1)
	$(call scan_enable_unit_expect,latch_unretimed,FAIL fall: flop_fall SCE 0$(comma) expected 1)

netcheck: scan-enable scan-enable-chains scan-enable-unit
netcheck-bad: scan-enable-bad scan-enable-chains-bad scan-enable-unit-bad
