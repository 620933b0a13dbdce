# Unit tests of best_state, bmu, acs and traceback against release 2.0's units, of the SRAM
# wrappers against release 3.0's and of rx_fifo against the interface specification, run by poppy.
# The judge fails on a missing PASS line, an error, a time-out or a nonzero status.

UNIT_DIR ?= build/unit
UNIT_SEED ?= 1
UNIT_TWINS = tests/fixtures/release20

.PHONY: unit unit-bad

# A bench takes under a second, so one that runs for a minute has hung.
UNIT_SIMULATE = timeout 60 poppy sim --threads 2 --build-threads 2 --seed $(UNIT_SEED)

# The traceback's banks run on clock_gate, the kit's gating cell. The kit's model has a time unit,
# so the sources without one are given 1 ns.
UNIT_KIT_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog
UNIT_EXTRA_traceback = --timescale 1ns/1ps rtl/clock_gate.sv $(UNIT_KIT_MODELS)/sg13g2_stdcell.v \
  $(UNIT_KIT_MODELS)/sg13g2_udp.v

# $(call unit_run,NAME,RTL,UNIT): one bench on the unit's RTL beside its twin, its run time, and the
# judge's verdict on the log
unit_run = mkdir -p $(dir $(UNIT_DIR)/$(1)); start=$$(date +%s); \
  $(UNIT_SIMULATE) $(UNIT_EXTRA_$(3)) $(2) $(UNIT_TWINS)/$(3)_r20.sv tests/unit/$(3)_tb.sv --top $(3)_tb > $(UNIT_DIR)/$(1).log 2>&1; \
  status=$$?; echo "$(1): $$(( $$(date +%s) - start )) s"; \
  python3 scripts/unit_judge.py judge $(UNIT_DIR)/$(1).log $$status $(3)

# The SRAM wrappers run on the kit's functional macro model. Their twins are written by
# python3 scripts/release30_fixtures.py, and its --check option compares them with commit 0600e99.
UNIT_SRAM_RTL = rtl/sram_2p_256x16.sv rtl/sram_2p_256x32.sv
UNIT_SRAM_TWINS = tests/fixtures/release30/sram_2p_256x16_r30.sv tests/fixtures/release30/sram_2p_256x32_r30.sv
UNIT_SRAM_KIT = $(KIT_LIBS)/sg13g2_sram/verilog
UNIT_SRAM_MODELS = -DFUNCTIONAL $(UNIT_SRAM_KIT)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(UNIT_SRAM_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(UNIT_SRAM_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call unit_sram_run,NAME,RTL): the wrappers' bench on RTL beside both twins
unit_sram_run = mkdir -p $(dir $(UNIT_DIR)/$(1)); start=$$(date +%s); \
  $(UNIT_SIMULATE) $(UNIT_SRAM_MODELS) $(2) $(UNIT_SRAM_TWINS) tests/unit/sram_2p_tb.sv --top sram_2p_tb \
  > $(UNIT_DIR)/$(1).log 2>&1; \
  status=$$?; echo "$(1): $$(( $$(date +%s) - start )) s"; \
  python3 scripts/unit_judge.py judge $(UNIT_DIR)/$(1).log $$status sram_2p

# rx_fifo runs behind the core's two reset_syncs, whose test bypass is the kit's multiplexer, with the
# clk side's reset into the FIFO up to 7.0 ns late. It has no twin: the bench checks the Input bus
# rule of the interface specification itself.
UNIT_FIFO_RTL = rtl/sync_2ff.sv rtl/reset_sync.sv
UNIT_FIFO_MODELS = --timescale 1ns/1ps $(UNIT_KIT_MODELS)/sg13g2_stdcell.v $(UNIT_KIT_MODELS)/sg13g2_udp.v

# $(call unit_fifo_run,NAME,RTL)
unit_fifo_run = mkdir -p $(dir $(UNIT_DIR)/$(1)); start=$$(date +%s); \
  $(UNIT_SIMULATE) $(UNIT_FIFO_MODELS) $(UNIT_FIFO_RTL) $(2) tests/unit/rx_fifo_tb.sv --top rx_fifo_tb \
  > $(UNIT_DIR)/$(1).log 2>&1; \
  status=$$?; echo "$(1): $$(( $$(date +%s) - start )) s"; \
  python3 scripts/unit_judge.py judge $(UNIT_DIR)/$(1).log $$status rx_fifo

unit:
	@$(call unit_run,best_state,rtl/best_state.sv,best_state)
	@$(call unit_run,bmu,rtl/bmu.sv,bmu)
	@$(call unit_run,acs,rtl/acs.sv,acs)
	@$(call unit_run,traceback,rtl/traceback.sv,traceback)
	@$(call unit_sram_run,sram_2p,$(UNIT_SRAM_RTL))
	@$(call unit_fifo_run,rx_fifo,rtl/rx_fifo.sv)

# Bad inputs: each bench on a broken copy of its unit must fail and print the line given.
UNIT_BAD = $(UNIT_DIR)/bad

# $(call unit_expect,NAME,UNIT,PATTERN)
define unit_expect
	@mkdir -p $(UNIT_BAD)
	@python3 scripts/unit_judge.py break $(1) rtl/$(2).sv $(UNIT_BAD)/$(1)/$(2).sv
	@{ $(call unit_run,bad/$(1)/run,$(UNIT_BAD)/$(1)/$(2).sv,$(2)); } > $(UNIT_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the broken $(2) passed"; tail -3 $(UNIT_BAD)/$(1).out; exit 1; fi; \
	  grep -E -q -- '$(3)' $(UNIT_BAD)/$(1)/run.log \
	  || { echo "$(1): failed without '$(3)'"; tail -3 $(UNIT_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -E -m1 -- '$(3)' $(UNIT_BAD)/$(1)/run.log)"
endef

# $(call unit_sram_expect,NAME,WRAPPER,PATTERN): the broken wrapper beside the other, good one
define unit_sram_expect
	@mkdir -p $(UNIT_BAD)
	@python3 scripts/unit_judge.py break $(1) rtl/$(2).sv $(UNIT_BAD)/$(1)/$(2).sv
	@{ $(call unit_sram_run,bad/$(1)/run,$(subst rtl/$(2).sv,$(UNIT_BAD)/$(1)/$(2).sv,$(UNIT_SRAM_RTL))); } \
	  > $(UNIT_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the broken $(2) passed"; tail -3 $(UNIT_BAD)/$(1).out; exit 1; fi; \
	  grep -E -q -- '$(3)' $(UNIT_BAD)/$(1)/run.log \
	  || { echo "$(1): failed without '$(3)'"; tail -3 $(UNIT_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -E -m1 -- '$(3)' $(UNIT_BAD)/$(1)/run.log)"
endef

# $(call unit_fifo_expect,NAME,PATTERN)
define unit_fifo_expect
	@mkdir -p $(UNIT_BAD)
	@python3 scripts/unit_judge.py break $(1) rtl/rx_fifo.sv $(UNIT_BAD)/$(1)/rx_fifo.sv
	@{ $(call unit_fifo_run,bad/$(1)/run,$(UNIT_BAD)/$(1)/rx_fifo.sv); } > $(UNIT_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the broken rx_fifo passed"; tail -3 $(UNIT_BAD)/$(1).out; exit 1; fi; \
	  grep -E -q -- '$(2)' $(UNIT_BAD)/$(1)/run.log \
	  || { echo "$(1): failed without '$(2)'"; tail -3 $(UNIT_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -E -m1 -- '$(2)' $(UNIT_BAD)/$(1)/run.log)"
endef

# group 1's ties to the higher index, the second symbol's subset flipped in the wrong bit by the
# pair choice in best_state and bmu, metrics ordered by bit 15 in best_state and acs, the
# traceback's previous metric without bit 16, in each SRAM wrapper a read select that the capture
# flops ignore, that is not held or that resets to 1, and the FIFO's write side on the reset of both
# sides, which loses symbol 0 once the clk side's reset comes 6.5 ns late
unit-bad:
	rm -rf $(UNIT_BAD)
	$(call unit_expect,best_state_ties,best_state,best_state: FAIL step [0-9]+: best [0-9]+)
	$(call unit_expect,best_state_t2,best_state,best_state: FAIL step [0-9]+: points)
	$(call unit_expect,best_state_bit15,best_state,best_state: FAIL step [0-9]+: best)
	$(call unit_expect,bmu_t2,bmu,bmu: FAIL step [0-9]+ mode [01]: unc of subset)
	$(call unit_expect,acs_bit15,acs,acs: FAIL step [0-9]+: (dec|metric of state))
	$(call unit_expect,traceback_previous16,traceback,traceback: FAIL cycle [0-9]+ \(window [0-9]+\): sync_bad)
	$(call unit_expect,traceback_entry_reset,traceback,traceback: FAIL LIFO entry [0-9]+ is)
	$(call unit_sram_expect,sram_2p_256x16_ignored,sram_2p_256x16,sram_2p: FAIL cycle [0-9]+: 256x16 [ab]_q [0-9a-f]+, read data [0-9a-f]+ of the cycle before)
	$(call unit_sram_expect,sram_2p_256x16_unheld,sram_2p_256x16,sram_2p: FAIL cycle [0-9]+: 256x16 read_select 0, loaded 1, edges since the load 1)
	$(call unit_sram_expect,sram_2p_256x16_reset1,sram_2p_256x16,sram_2p: FAIL cycle [0-9]+: 256x16 read_select 1 after reset)
	$(call unit_sram_expect,sram_2p_256x32_ignored,sram_2p_256x32,sram_2p: FAIL cycle [0-9]+: 256x32 [ab]_q [0-9a-f]+, read data [0-9a-f]+ of the cycle before)
	$(call unit_sram_expect,sram_2p_256x32_unheld,sram_2p_256x32,sram_2p: FAIL cycle [0-9]+: 256x32 read_select 0, loaded 1, edges since the load 1)
	$(call unit_sram_expect,sram_2p_256x32_reset1,sram_2p_256x32,sram_2p: FAIL cycle [0-9]+: 256x32 read_select 1 after reset)
	$(call unit_sram_expect,sram_2p_256x16_bypass7,sram_2p_256x16,sram_2p: FAIL cycle [0-9]+: 256x16 b_q)
	$(call unit_sram_expect,sram_2p_256x32_din17,sram_2p_256x32,sram_2p: FAIL cycle [0-9]+: 256x32 a_q)
	$(call unit_fifo_expect,rx_fifo_pointer_reset,rx_fifo: FAIL run [0-9]+ [(]rx_clk 10.000 ns from 0.3 ns.* reset 6.5 ns late[)]: symbol 0 after the release is rx_clk edge 4)
