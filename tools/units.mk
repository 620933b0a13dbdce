# Unit benches of tests/units/ (back end, control and the DFE loop), run by poppy from their own file
# lists. The judge fails on a missing pass line, an unread line, an error, a time-out or a nonzero status.

UNITS_DIR := build/units
UNITS_SEED ?= 1

.PHONY: units units-back units-ctrl units-loop units-bad

units: units-back units-ctrl units-loop

# The longest run takes a few seconds, so one that runs for two minutes has hung.
UNITS_SIMULATE = timeout 120 poppy sim --threads 2 --build-threads 2 --seed $(UNITS_SEED)

# $(call units_run,NAME,BENCH,ARGUMENTS): one run, its time, and the judge's verdict on its log
units_run = mkdir -p $(dir $(UNITS_DIR)/$(1)); start=$$(date +%s); \
  $(UNITS_SIMULATE) $(3) > $(UNITS_DIR)/$(1).log 2>&1; \
  status=$$?; echo "$(1): $$(( $$(date +%s) - start )) s"; \
  python3 scripts/units_judge.py judge $(1) $(2) $(UNITS_DIR)/$(1).log $$status

# The back-end benches and the kit's models have a time unit and the RTL has none, so the RTL is
# given the same 1 ns.
UNITS_BACK = --timescale 1ns/1ps -F $(1)/tests/units/back

# back end, then the reference model on the back-end bench's record
units-back:
	@$(call units_run,back/rx_fifo,rx_fifo,$(call UNITS_BACK,.)/files_rx_fifo.f --top tb)
	@$(call units_run,back/tx_out,tx_out,$(call UNITS_BACK,.)/files_tx_out.f --top tb)
	@rm -f $(UNITS_DIR)/back/back.record
	@$(call units_run,back/back,back,$(call UNITS_BACK,.)/files_back.f --top tb +dump=$(UNITS_DIR)/back/back.record)
	@python3 tests/units/back/check_model.py $(UNITS_DIR)/back/back.record > $(UNITS_DIR)/back/model.log 2>&1; \
	  python3 scripts/units_judge.py judge back/model back_model $(UNITS_DIR)/back/model.log $$?

# control, test logic and the core, with the project's SRAM models and with the kit's
UNITS_CTRL = tests/units/ctrl
units-ctrl:
	@$(call units_run,ctrl/jtag_tap,jtag_tap,-F $(UNITS_CTRL)/jtag_tap.f --top tb_jtag_tap)
	@$(call units_run,ctrl/spi_csr,spi_csr,-F $(UNITS_CTRL)/spi_csr.f --top tb_spi_csr)
	@$(call units_run,ctrl/wrappers,wrappers,-F $(UNITS_CTRL)/wrappers.f --top tb_wrappers)
	@$(call units_run,ctrl/mbist,mbist,-F $(UNITS_CTRL)/mbist.f --top tb_mbist)
	@$(call units_run,ctrl/mbist_kit,mbist,-F $(UNITS_CTRL)/mbist_kit.f --top tb_mbist)
	@$(call units_run,ctrl/core,core,-F $(UNITS_CTRL)/core.f --top tb_core)
	@$(call units_run,ctrl/core_kit,core,-F $(UNITS_CTRL)/core_kit.f --top tb_core)

# DFE loop against the model stage by stage, and the DFE alone up to its taps' limits
UNITS_LOOP_CASES := adapt128 adapt512 burst128 drift128 fixed512 random512 limits128 limits512 points128 points512

# $(call units_loop,ROOT,NAME,CASES): the cases' files from the model, then one run of each. The
# generator prints a line a case: bench, case, N_TAPS and plusargs.
units_loop = mkdir -p $(UNITS_DIR)/$(2) && \
  python3 tests/units/loop/loop_cases.py $(UNITS_DIR)/$(2)/cases $(3) > $(UNITS_DIR)/$(2)/cases.txt && \
  written=$$(wc -l < $(UNITS_DIR)/$(2)/cases.txt) && \
  if [ $$written -ne $(words $(3)) ]; then echo "$(2): $$written cases written, $(words $(3)) asked"; exit 1; fi && \
  while read bench name taps plusargs; do \
    $(call units_run,$(2)/$$name,loop,-F $(1)/tests/units/loop/loop.f $(1)/tests/units/loop/$$bench.sv \
      --top $$bench -GN_TAPS=$$taps $$plusargs) || exit 1; \
  done < $(UNITS_DIR)/$(2)/cases.txt

units-loop:
	@$(call units_loop,.,loop,$(UNITS_LOOP_CASES))

# Bad inputs: a bench on a copy of rtl/ with one unit broken, made under build/units/bad/, must
# fail and print the line given.
UNITS_BAD = $(UNITS_DIR)/bad

# $(call units_expect,NAME,BREAK,RUN,PATTERN): RUN runs the bench on the copy in $(UNITS_BAD)/NAME
define units_expect
	@python3 scripts/units_judge.py break $(2) . $(UNITS_BAD)/$(1)
	@( $(3) ) > $(UNITS_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the broken RTL passed"; tail -3 $(UNITS_BAD)/$(1).out; exit 1; fi; \
	  grep -E -q -- '$(4)' $(UNITS_BAD)/$(1).out \
	  || { echo "$(1): failed without '$(4)'"; tail -3 $(UNITS_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -E -m1 -- '$(4)' $(UNITS_BAD)/$(1).out)"
endef

# In the loop bench: group 1's ties in the best-state search to the higher index, the second
# symbol's subset flipped in the wrong bit in the uncoded words, and one pair choice inverted. In
# the back-end bench: the traceback's previous metric without bit 16.
units-bad:
	rm -rf $(UNITS_BAD)
	$(call units_expect,loop_ties,best_state_ties,$(call units_loop,$(UNITS_BAD)/loop_ties,bad/loop_ties/run,adapt128),MISMATCH best [0-9]+)
	$(call units_expect,loop_unc,bmu_t2,$(call units_loop,$(UNITS_BAD)/loop_unc,bad/loop_unc/run,adapt128),MISMATCH unc [0-9]+)
	$(call units_expect,loop_choice,bmu_choice2,$(call units_loop,$(UNITS_BAD)/loop_choice,bad/loop_choice/run,adapt128),MISMATCH points [0-9]+)
	$(call units_expect,back_previous16,traceback_previous16,$(call units_run,bad/back_previous16/run,back,$(call UNITS_BACK,$(UNITS_BAD)/back_previous16)/files_back.f --top tb),(unexpected slip|sync_bad [01]) after window [0-9]+)
