# The scan pattern set simulated on the final netlist with the tester's timing, run by poppy with the
# settings and models of netcheck.mk. Every log is judged by scripts/pattern_sim.py against the map of
# strobes that scripts/stil_vectors.py writes beside the vectors.

.PHONY: patterns-exist patterns-sim patterns-sim-bad patterns-faults patterns-fault-one patterns-faults-bad \
  patterns-lockup patterns-lockup-bad patterns-strict-model patterns-sim-strict patterns-sim-strict-bad \
  patterns-faults-strict patterns-faults-strict-bad patterns-sdf-strict patterns-sdf-strict-bad

PATTERNS_DIR ?= build/patterns
PATTERNS_STIL = $(PATTERNS_DIR)/oyonnax.stil
PATTERNS_FAULTS = $(PATTERNS_DIR)/faults.txt
PATTERNS_FAULTS_ALL = $(PATTERNS_DIR)/faults_all.txt
PATTERNS_OUT = build/pattern_sim
PATTERNS_BENCH = tests/netlist/pattern_tb.sv
# $(call patterns_enables,NAME,NETLIST): the bench's module of the scan enable nets of NETLIST, in
# NAME.enables.sv; a run without it does not compile
patterns_enables = python3 scripts/pattern_sim.py enables $(2) $(NETCHECK_CHAINS) $(1).enables.sv > $(1).enables.out 2>&1 \
  || cat $(1).enables.out
# the draws of the sampled patterns and faults, printed in the logs
PATTERNS_SEED ?= 1
FAULTS_SEED ?= $(PATTERNS_SEED)
# the fault sample's size
FAULTS_DETECTED ?= 20
FAULTS_UNTESTABLE ?= 10
FAULTS_AU ?= 5
# detected faults on macro pins, read data and cells that only feed SRAM inputs, besides FAULTS_DETECTED
FAULTS_MEMORY ?= 10
# the first memory patterns, which join the drawn sample
PATTERNS_MEMORY = 8
# simulations at once in patterns-faults, each on the four threads of NETCHECK_SIMULATE
PATTERNS_JOBS ?= 4

# The whole set runs when its estimate stays under 30 minutes. It then runs in parts of at most 10
# minutes each, because NETCHECK_SIMULATE ends a run after 15.
PATTERNS_BUDGET = 1800
PATTERNS_PART = 600

# The SRAM model of the runs: the kit's, or with PATTERNS_MODEL=strict the model of
# tests/netlist/sram_strict.sv, which gives unknown wherever the datasheet leaves the result open.
# The judge then requires the strict model in every macro of the netlist.
PATTERNS_MODEL ?= kit
PATTERNS_STRICT_MODEL = tests/netlist/sram_strict.sv
PATTERNS_MODELS_kit = $(NETCHECK_MODELS)
PATTERNS_MODELS_strict = $(filter-out $(NETCHECK_KIT)/sg13g2_sram/%,$(NETCHECK_MODELS)) $(PATTERNS_STRICT_MODEL)
PATTERNS_DEFINE_strict = -DSRAM_STRICT
patterns_macros_strict = --strict $$(grep -c -E '^ *RM_IHPSG13_' $(1))
# AU holds for the capture and the reset capture only, and the kit's model gives a known word in
# memory captures where the generator and the strict model give unknown: a masked bit written
# through, both ports on one word in one cycle, a read of the word that the other port writes, or an
# access beside a change of BIST_EN. Under the kit's model an AU fault's known mismatches in memory
# patterns are therefore listed (c64e0be). On the strict model they fail it.
PATTERNS_AU_kit = --au
# the strict model's sum, so that a changed model runs the vector sets again
PATTERNS_SUM_strict = $$(sha256sum < $(PATTERNS_STRICT_MODEL))

# $(call patterns_run,NAME,VECTORS,NETLIST,JUDGE ARGUMENTS[,BENCH ARGUMENTS]): one simulation of
# VECTORS.vec, its run time in NAME.time, and the judge's verdict on NAME.log with VECTORS.map
patterns_run = start=$$(date +%s.%N); $(call patterns_enables,$(1),$(3)); \
  $(NETCHECK_SIMULATE) $(PATTERNS_DEFINE_$(PATTERNS_MODEL)) $(PATTERNS_MODELS_$(PATTERNS_MODEL)) $(3) \
    $(PATTERNS_BENCH) $(1).enables.sv --top pattern_tb +vectors=$(2).vec $(5) > $(1).log 2>&1; \
  status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  echo "$$seconds" > $(1).time; echo "$(notdir $(1)): $$seconds s"; \
  python3 scripts/pattern_sim.py judge $(1).log $$status $(2).map $(4) $(call patterns_macros_$(PATTERNS_MODEL),$(3)) \
    --scan-flops $(PATTERNS_SCAN_FLOPS)
# the flops of the chain list, each of which the scan enable assertions must reach
PATTERNS_SCAN_FLOPS = $$(grep -c -E ' (rise|fall)$$' $(NETCHECK_CHAINS))

patterns-exist: netcheck-netlist-exists
	@test -f $(PATTERNS_STIL) || { echo "no pattern set $(PATTERNS_STIL)"; exit 1; }

# The first 32 capture patterns, 32 drawn and the first memory patterns, with the chain test, give the
# rate. The plan then says whether the whole set runs. sets.txt keeps the vector sets that were
# simulated, and sets.sum the pattern file and netlist they were made for.
PATTERNS_SAMPLE = $(PATTERNS_OUT)/sample
patterns-sim: patterns-exist
	@mkdir -p $(PATTERNS_OUT) && rm -f $(PATTERNS_OUT)/sets.txt $(PATTERNS_OUT)/sets.sum
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_SAMPLE).vec $(PATTERNS_SAMPLE).map \
	  --first 32 --draw 32 --memory $(PATTERNS_MEMORY) --seed $(PATTERNS_SEED) --chain-test --chains $(NETCHECK_CHAINS)
	@$(call patterns_run,$(PATTERNS_SAMPLE),$(PATTERNS_SAMPLE),$(NETCHECK_NETLIST))
	python3 scripts/stil_vectors.py plan $(PATTERNS_STIL) $(PATTERNS_SAMPLE) --budget $(PATTERNS_BUDGET) \
	  --part $(PATTERNS_PART) > $(PATTERNS_OUT)/plan.txt
	@cat $(PATTERNS_OUT)/plan.txt
	@if grep -q '^all' $(PATTERNS_OUT)/plan.txt; then \
	  grep '^part' $(PATTERNS_OUT)/plan.txt > $(PATTERNS_OUT)/parts.txt; : > $(PATTERNS_OUT)/sets.txt; \
	  while read -r _ name range chain_test; do \
	    python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_OUT)/$$name.vec $(PATTERNS_OUT)/$$name.map \
	      --patterns $$range $${chain_test:+--chain-test} || exit 1; \
	    { $(call patterns_run,$(PATTERNS_OUT)/$$name,$(PATTERNS_OUT)/$$name,$(NETCHECK_NETLIST)); } || exit 1; \
	    echo $$name >> $(PATTERNS_OUT)/sets.txt; \
	  done < $(PATTERNS_OUT)/parts.txt; \
	  echo "patterns-sim: every capture pattern of $(PATTERNS_STIL) simulated in $$(wc -l < $(PATTERNS_OUT)/sets.txt) parts"; \
	else \
	  echo sample > $(PATTERNS_OUT)/sets.txt; \
	  echo "patterns-sim: the whole set is estimated over $(PATTERNS_BUDGET) s, so only the first 32, 32 drawn (seed $(PATTERNS_SEED)) and the first $(PATTERNS_MEMORY) memory patterns were simulated"; \
	fi
	@echo "$$(sha256sum < $(PATTERNS_STIL)) $(strip $(NETCHECK_NETLIST) $(PATTERNS_SUM_$(PATTERNS_MODEL)))" > $(PATTERNS_OUT)/sets.sum

# One expected bit of the unload after pattern_0's capture inverted: the run must fail there, and so
# must the run of the first memory pattern with a bit of its unload inverted. The expander must refuse
# a parameter of the wrong length, a statement outside the subset, a missing procedure and a memory
# capture with a pulse less, the bench a vector file cut short, and the judge a log without its last
# lines, a map longer than the run and a run without compares. A pattern file without memory patterns
# (release 3.0) skips the memory inputs and says so.
PATTERNS_BAD = $(PATTERNS_OUT)/bad
# $(call patterns_expect,NAME,TEXT,COMMAND): the command must fail and print TEXT
define patterns_expect
	@mkdir -p $(PATTERNS_BAD)
	@{ $(3); } > $(PATTERNS_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; tail -5 $(PATTERNS_BAD)/$(1).out; exit 1; fi; \
	  grep -F -q -- "$(2)" $(PATTERNS_BAD)/$(1).out \
	  || { echo "$(1): failed without '$(2)'"; tail -5 $(PATTERNS_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- "$(2)" $(PATTERNS_BAD)/$(1).out)"
endef
# $(call enable_expect,NAME,STIL,PROCEDURE,late or early,TEXT,PROCEDURE 3.3,TEXT 3.3): the set's
# spi_cs_n moved by one shift cycle in the load before the first call of PROCEDURE, which the scan
# enable assertions must fail with TEXT. A set of release 3.3's form carries no spi_cs_n in its
# loads, so there the fall is taken out of PROCEDURE 3.3 (late), or the pad is held low through the
# loads (early), and the bench must fail with TEXT 3.3.
define enable_expect
	@mkdir -p $(PATTERNS_BAD)
	@if grep -q '^ *Shift { V { .*"spi_cs_n"=#' $(2); then \
	  python3 scripts/stil_vectors.py pad $(2) $(PATTERNS_BAD)/$(1).stil --before $(3) --move $(4) > $(PATTERNS_BAD)/$(1).pad \
	    || { cat $(PATTERNS_BAD)/$(1).pad; exit 1; }; \
	  echo '$(5)' > $(PATTERNS_BAD)/$(1).text; \
	else \
	  echo "$(1): $(2) carries no spi_cs_n in its loads (release 3.3), so the pad is moved in the procedures" \
	    > $(PATTERNS_BAD)/$(1).pad; \
	  if [ $(4) = late ]; then sed '/^  "$(6)" {/,/^  }/ s/ "spi_cs_n"=0;//' $(2) > $(PATTERNS_BAD)/$(1).stil; \
	  else sed '/^  "load_unload" {/,/^  }/ s/\(C { .*"spi_cs_n"=\)1;/\10;/' $(2) > $(PATTERNS_BAD)/$(1).stil; fi; \
	  ! cmp -s $(2) $(PATTERNS_BAD)/$(1).stil || { echo "$(1): the edit changed nothing"; exit 1; }; \
	  awk -v procedure='$(6)' '/^ *"pattern_[0-9]+": Call "load_unload"/ { match($$0, /pattern_[0-9]+/); \
	    label = substr($$0, RSTART + 8, RLENGTH - 8); next } /^ *Call "/ { if (label != "" && index($$0, "Call \"" procedure "\"")) \
	    { print "pattern " label; exit } label = "" }' $(2) >> $(PATTERNS_BAD)/$(1).pad; \
	  echo '$(7)' > $(PATTERNS_BAD)/$(1).text; \
	fi; \
	  grep -q '^pattern [0-9]' $(PATTERNS_BAD)/$(1).pad || { echo "$(1): no pattern calls $(3)"; exit 1; }; \
	  grep -v '^pattern ' $(PATTERNS_BAD)/$(1).pad; \
	  python3 scripts/stil_vectors.py vectors $(PATTERNS_BAD)/$(1).stil $(PATTERNS_BAD)/$(1).vec $(PATTERNS_BAD)/$(1).map \
	    --patterns $$(sed -n 's/^pattern //p' $(PATTERNS_BAD)/$(1).pad) > /dev/null || exit 1
	$(call patterns_expect,$(1),$$(cat $(PATTERNS_BAD)/$(1).text),$(call patterns_run,$(PATTERNS_BAD)/$(1),$(PATTERNS_BAD)/$(1),$(NETCHECK_NETLIST)))
endef

PATTERNS_FLIPPED = $(PATTERNS_BAD)/flipped
patterns-sim-bad: patterns-exist
	@mkdir -p $(PATTERNS_BAD)
	python3 scripts/stil_vectors.py flip $(PATTERNS_STIL) $(PATTERNS_FLIPPED).stil --pattern 0 \
	  --seed $(PATTERNS_SEED) --expect $(PATTERNS_FLIPPED).txt
	python3 scripts/stil_vectors.py vectors $(PATTERNS_FLIPPED).stil $(PATTERNS_FLIPPED).vec $(PATTERNS_FLIPPED).map \
	  --patterns 0
	$(call patterns_expect,flipped,$$(cat $(PATTERNS_FLIPPED).txt),$(call patterns_run,$(PATTERNS_FLIPPED),$(PATTERNS_FLIPPED),$(NETCHECK_NETLIST)))
	sed '0,/"_data"=\([01]*\);/s//"_data"=\10;/' $(PATTERNS_STIL) > $(PATTERNS_BAD)/long_data.stil
	$(call patterns_expect,long_data,23 characters for _data of 22 signals,python3 scripts/stil_vectors.py vectors $(PATTERNS_BAD)/long_data.stil $(PATTERNS_BAD)/unused.vec $(PATTERNS_BAD)/unused.map --patterns 0)
	sed '0,/V { "rst_n"=0; }/s//Loop 2 { V { "rst_n"=0; } }/' $(PATTERNS_STIL) > $(PATTERNS_BAD)/loop.stil
	$(call patterns_expect,loop,statement 'Loop' is not understood,python3 scripts/stil_vectors.py vectors $(PATTERNS_BAD)/loop.stil $(PATTERNS_BAD)/unused.vec $(PATTERNS_BAD)/unused.map --patterns 0)
	sed 's/^\( *\)"test_end" {/\1"test_exit" {/' $(PATTERNS_STIL) > $(PATTERNS_BAD)/no_end.stil
	$(call patterns_expect,no_end,no procedure test_end,python3 scripts/stil_vectors.py vectors $(PATTERNS_BAD)/no_end.stil $(PATTERNS_BAD)/unused.vec $(PATTERNS_BAD)/unused.map --patterns 0)
	grep -v '^PATTERN SIM' $(PATTERNS_FLIPPED).log > $(PATTERNS_BAD)/cut.log
	$(call patterns_expect,cut_log,the log lacks the line,python3 scripts/pattern_sim.py judge $(PATTERNS_BAD)/cut.log 0 $(PATTERNS_FLIPPED).map)
	sed 's/^cycles [0-9]*$$/cycles 999999/' $(PATTERNS_FLIPPED).map > $(PATTERNS_BAD)/long.map
	$(call patterns_expect,long_map,of the map's 999999 cycles ran,python3 scripts/pattern_sim.py judge $(PATTERNS_FLIPPED).log 0 $(PATTERNS_BAD)/long.map)
	sed 's/^compares [0-9]*$$/compares 0/' $(PATTERNS_FLIPPED).log > $(PATTERNS_BAD)/no_compare.log
	$(call patterns_expect,no_compare,no compare was made,python3 scripts/pattern_sim.py judge $(PATTERNS_BAD)/no_compare.log 0 $(PATTERNS_FLIPPED).map)
	$(call enable_expect,enable_late,$(PATTERNS_STIL),capture,late,is 1 at a capture edge,capture,is 1 at a capture edge)
	head -n -100 $(PATTERNS_FLIPPED).vec > $(PATTERNS_BAD)/short.vec
	cp $(PATTERNS_FLIPPED).map $(PATTERNS_BAD)/short.map
	$(call patterns_expect,short_vectors,bench: $(PATTERNS_BAD)/short.vec: the file ends after,$(call patterns_run,$(PATTERNS_BAD)/short,$(PATTERNS_BAD)/short,$(NETCHECK_NETLIST)))
	@if grep -q '^ *Call "memory_capture"' $(PATTERNS_STIL); then $(MAKE) --no-print-directory patterns-sim-bad-memory; \
	  else echo "patterns-sim-bad: $(PATTERNS_STIL) has no memory pattern, so memory_pulses and flipped_memory were not run"; fi

PATTERNS_FLIPPED_MEMORY = $(PATTERNS_BAD)/flipped_memory
.PHONY: patterns-sim-bad-memory
patterns-sim-bad-memory: patterns-exist
	@mkdir -p $(PATTERNS_BAD)
	awk '/^  "memory_capture" \{/ { inside = 1 } inside && !done && /^    V \{ "clocks"=P+; \}$$/ { done = 1; next } \
	  /^  \}/ { inside = 0 } { print } END { if (!done) exit 1 }' $(PATTERNS_STIL) > $(PATTERNS_BAD)/memory_pulses.stil
	$(call patterns_expect,memory_pulses,memory_capture pulses the clocks in 3 of its 4 cycles,python3 scripts/stil_vectors.py vectors $(PATTERNS_BAD)/memory_pulses.stil $(PATTERNS_BAD)/unused.vec $(PATTERNS_BAD)/unused.map --patterns none --memory 1)
	python3 scripts/stil_vectors.py flip $(PATTERNS_STIL) $(PATTERNS_FLIPPED_MEMORY).stil --memory \
	  --seed $(PATTERNS_SEED) --expect $(PATTERNS_FLIPPED_MEMORY).txt
	python3 scripts/stil_vectors.py vectors $(PATTERNS_FLIPPED_MEMORY).stil $(PATTERNS_FLIPPED_MEMORY).vec \
	  $(PATTERNS_FLIPPED_MEMORY).map --patterns none --memory 1
	$(call patterns_expect,flipped_memory,$$(cat $(PATTERNS_FLIPPED_MEMORY).txt),$(call patterns_run,$(PATTERNS_FLIPPED_MEMORY),$(PATTERNS_FLIPPED_MEMORY),$(NETCHECK_NETLIST)))

# The chain test and pattern_0 with every lockup latch held at 0 and then at 1 from the entry reset
# until its clock first opens it. Both runs must match every strobe that the pattern file does not
# mask, and the bench must have held every latch of the chain list.
PATTERNS_LOCKUP = $(PATTERNS_OUT)/lockup
PATTERNS_LATCHES = $$(grep -c ' lockup$$' $(NETCHECK_CHAINS))
patterns-lockup: patterns-exist
	@mkdir -p $(PATTERNS_LOCKUP)
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_LOCKUP)/run.vec $(PATTERNS_LOCKUP)/run.map \
	  --patterns 0 --chain-test --chains $(NETCHECK_CHAINS)
	@latches=$(PATTERNS_LATCHES); test "$$latches" -gt 0 || { echo "no lockup latch in $(NETCHECK_CHAINS)"; exit 1; }; \
	  for level in 0 1; do \
	    { $(call patterns_run,$(PATTERNS_LOCKUP)/level_$$level,$(PATTERNS_LOCKUP)/run,$(NETCHECK_NETLIST),--lockup $$level --latches $$latches,+lockup=$$level); } \
	      || exit 1; \
	  done

# The chain test's masked strobes set to L, as a generator that takes every latch to start at 0
# writes them: with the latches held at 1 the run must mismatch in the chain test.
PATTERNS_UNMASKED = $(PATTERNS_BAD)/unmasked
patterns-lockup-bad: patterns-exist
	@mkdir -p $(PATTERNS_BAD)
	python3 scripts/stil_vectors.py unmask $(PATTERNS_STIL) $(PATTERNS_UNMASKED).stil --label chain_test --level L
	python3 scripts/stil_vectors.py vectors $(PATTERNS_UNMASKED).stil $(PATTERNS_UNMASKED).vec $(PATTERNS_UNMASKED).map \
	  --patterns 0 --chain-test
	$(call patterns_expect,unmasked,mismatches$(comma) the first at pattern chain_test chain,$(call patterns_run,$(PATTERNS_UNMASKED),$(PATTERNS_UNMASKED),$(NETCHECK_NETLIST),--lockup 1 --latches $(PATTERNS_LATCHES),+lockup=1))

# Each sampled fault in a netlist copy of its own: a detected fault over the patterns that strobe its
# label, which must first mismatch exactly at its label, chain and cycle (or output), and an
# untestable one (UT, UU, UR or AU) over the vector sets of patterns-sim, which must not mismatch at
# a known level. AU holds for the capture and the reset capture only, so an AU fault's known
# mismatches in memory patterns are listed and not held against it.
PATTERNS_FAULT_LIST = $(PATTERNS_OUT)/fault_list.txt
patterns-faults: patterns-exist
	@test "$$(sha256sum < $(PATTERNS_STIL)) $(strip $(NETCHECK_NETLIST) $(PATTERNS_SUM_$(PATTERNS_MODEL)))" = "$$(cat $(PATTERNS_OUT)/sets.sum 2>/dev/null)" \
	  || $(MAKE) --no-print-directory patterns-sim
	@test -f $(PATTERNS_FAULTS) || { echo "no fault list $(PATTERNS_FAULTS)"; exit 1; }
	@rm -rf $(PATTERNS_OUT)/faults && mkdir -p $(PATTERNS_OUT)/faults
	python3 scripts/fault_sample.py $(PATTERNS_FAULTS) $(PATTERNS_FAULT_LIST) --detected $(FAULTS_DETECTED) --untestable $(FAULTS_UNTESTABLE) --au $(FAULTS_AU) \
	  --memory $(FAULTS_MEMORY) --netlist $(NETCHECK_NETLIST) --liberty $(PATTERNS_LIBERTY_slow_1p08V_125C) --members $(PATTERNS_FAULTS_ALL) \
	  --seed $(FAULTS_SEED)
	@echo "patterns-faults: vector sets of patterns-sim for the untestable faults: $$(cat $(PATTERNS_OUT)/sets.txt)"
	@count=$$(grep -c -v '^#' $(PATTERNS_FAULT_LIST)); \
	  seq 1 $$count | xargs -P $(PATTERNS_JOBS) -I NUMBER $(MAKE) --no-print-directory -s patterns-fault-one FAULT=NUMBER; \
	  passed=$$(cat $(PATTERNS_OUT)/faults/*/verdict | grep -c '^PASS'); \
	  echo "patterns-faults: $$passed of $$count faults as expected"; \
	  for number in $$(seq 1 $$count); do \
	    printf '%3d %s\n' $$number "$$(cat $(PATTERNS_OUT)/faults/$$number/verdict 2>/dev/null || echo 'FAIL no verdict')"; \
	  done; \
	  test "$$passed" -eq "$$count"

# $(FAULT) is the fault's line number in the sample, counted without comments.
patterns-fault-one:
	@directory=$(PATTERNS_OUT)/faults/$(FAULT); mkdir -p $$directory; \
	  grep -v '^#' $(PATTERNS_FAULT_LIST) | sed -n '$(FAULT)p' > $$directory/fault.txt; \
	  read -r pin stuck class unit detail < $$directory/fault.txt; \
	  name="$$pin $$stuck ($$class, $$unit)"; \
	  python3 scripts/fault_netlist.py $(NETCHECK_NETLIST) "$$pin" $$stuck $$directory/netlist.v \
	    --models $(NETCHECK_MODELS) > $$directory/netlist.out 2>&1 \
	    || { echo "FAIL $$name: $$(tail -1 $$directory/netlist.out)" > $$directory/verdict; exit 1; }; \
	  if [ "$$class" = DT ]; then \
	    python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $$directory/run.vec $$directory/run.map \
	      --detail "$$detail" > $$directory/vectors.out 2>&1 \
	      || { echo "FAIL $$name: $$(tail -1 $$directory/vectors.out)" > $$directory/verdict; exit 1; }; \
	    { $(call patterns_run,$$directory/run,$$directory/run,$$directory/netlist.v,--detail "$$detail" --fault "$$name",+scan_enable_listed); } \
	      > $$directory/judge.out 2>&1 || { grep '^FAIL' $$directory/judge.out | tail -1 > $$directory/verdict; exit 1; }; \
	    echo "PASS $$(grep 'as expected' $$directory/judge.out)" > $$directory/verdict; \
	  else \
	    for set in $$(cat $(PATTERNS_OUT)/sets.txt); do \
	      { $(call patterns_run,$$directory/$$set,$(PATTERNS_OUT)/$$set,$$directory/netlist.v,--untestable $$([ "$$class" = AU ] && echo $(PATTERNS_AU_$(PATTERNS_MODEL))) --fault "$$name",+scan_enable_listed); } \
	        >> $$directory/judge.out 2>&1 || { grep '^FAIL' $$directory/judge.out | tail -1 > $$directory/verdict; exit 1; }; \
	    done; \
	    echo "PASS $$name: no mismatch in $$(tr '\n' ' ' < $(PATTERNS_OUT)/sets.txt)" > $$directory/verdict; \
	  fi

# The first fault of the list that a capture pattern detects, judged as if the chain test had shown
# it in its last cycle, where a fault that changes no shift cycle leaves every strobe as it is, and
# then as untestable: both runs must fail.
PATTERNS_FAULT_BAD = $(PATTERNS_BAD)/fault
# the load length, the last shift cycle of the chain test, from the pattern file's header
PATTERNS_LOAD = $$(sed -n 's/.*; load \([0-9]*\) shift cycles.*/\1/p' $(PATTERNS_STIL))
patterns-faults-bad: patterns-exist
	@test -f $(PATTERNS_FAULTS) || { echo "no fault list $(PATTERNS_FAULTS)"; exit 1; }
	@mkdir -p $(PATTERNS_BAD)
	grep -m1 '^[^#]* DT .* unload=' $(PATTERNS_FAULTS) > $(PATTERNS_FAULT_BAD).txt
	cut -d ' ' -f 5- $(PATTERNS_FAULT_BAD).txt > $(PATTERNS_FAULT_BAD).detail
	load=$(PATTERNS_LOAD); test -n "$$load" || { echo "no load length in $(PATTERNS_STIL)"; exit 1; }; \
	  awk -v load=$$load '{ print "pattern=chain_test", $$2, "cycle=" load }' $(PATTERNS_FAULT_BAD).detail > $(PATTERNS_FAULT_BAD).later
	python3 scripts/fault_netlist.py $(NETCHECK_NETLIST) "$$(cut -d ' ' -f 1 $(PATTERNS_FAULT_BAD).txt)" \
	  $$(cut -d ' ' -f 2 $(PATTERNS_FAULT_BAD).txt) $(PATTERNS_FAULT_BAD).v --models $(NETCHECK_MODELS)
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_FAULT_BAD).vec $(PATTERNS_FAULT_BAD).map \
	  --detail "$$(cat $(PATTERNS_FAULT_BAD).detail)" --chain-test
	@$(call patterns_run,$(PATTERNS_FAULT_BAD),$(PATTERNS_FAULT_BAD),$(PATTERNS_FAULT_BAD).v,--detail "$$(cat $(PATTERNS_FAULT_BAD).detail)")
	$(call patterns_expect,fault_elsewhere,no mismatch at pattern chain_test,python3 scripts/pattern_sim.py judge $(PATTERNS_FAULT_BAD).log 0 $(PATTERNS_FAULT_BAD).map --detail "$$(cat $(PATTERNS_FAULT_BAD).later)")
	$(call patterns_expect,fault_as_untestable,mismatches at a known level,python3 scripts/pattern_sim.py judge $(PATTERNS_FAULT_BAD).log 0 $(PATTERNS_FAULT_BAD).map --untestable)

# Timing simulation of the chain test and the sample of patterns-sim (the first 32 capture patterns,
# 32 drawn and the first memory patterns), with the delays of the final layout at the slow and the
# fast corner. The SDF of a corner comes from the layout's DEF and sign-off's parasitics of that
# corner, written by the layout tool. The simulator then runs the cell models' specify blocks with the
# SDF's delays and checks, the slow corner at its maximum and the fast one at its minimum delays. Its
# timing checks only report, so a run also fails on any reported violation, besides any mismatch.
PATTERNS_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics
PATTERNS_DEF ?= $(NETCHECK_LAYOUT)
PATTERNS_LEFS ?= $(dir $(NETCHECK_LAYOUT))lefs.txt
PATTERNS_SDF = $(PATTERNS_OUT)/sdf
PATTERNS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERNS_CORNERS = slow_1p08V_125C fast_1p32V_m40C
PATTERNS_DELAYS_slow_1p08V_125C = max
PATTERNS_DELAYS_fast_1p32V_m40C = min
# the SRAM views of the fast corner are characterized at -55 C
PATTERNS_LIBERTY_slow_1p08V_125C = $(PATTERNS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PATTERNS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(PATTERNS_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
PATTERNS_LIBERTY_fast_1p32V_m40C = $(PATTERNS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PATTERNS_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(MACROS),$(PATTERNS_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
PATTERNS_TIMED = timeout 1800 poppy sim -DFUNCTIONAL --threads 4 --build-threads 4 --seed $(NETCHECK_SEED)

# $(call patterns_sdf,CORNER,SDF): the corner's SDF, with the layout tool's log beside it
patterns_sdf = SDF_LEFS="$$(cat $(PATTERNS_LEFS))" SDF_LIBERTY="$(PATTERNS_LIBERTY_$(1))" SDF_DEF=$(PATTERNS_DEF) \
  SDF_SPEF=$(PATTERNS_PARASITICS)/$(1).spef SDF_OUT=$(2) $(LAYOUT_TOOL) scripts/pattern_sdf.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# Each corner's SDF is made once for the stuck-at and the at-speed runs, and again when the layout or
# the corner's parasitics are newer.
PATTERNS_SDF_FILES = $(foreach corner,$(PATTERNS_CORNERS),$(PATTERNS_SDF)/$(corner).sdf)
$(PATTERNS_SDF)/%.sdf: $(PATTERNS_DEF) $(PATTERNS_PARASITICS)/%.spef
	@test -f $(PATTERNS_LEFS) || { echo "no layout $(PATTERNS_LEFS)"; exit 1; }
	@mkdir -p $(@D)
	@$(call patterns_sdf,$*,$@)
	@echo "SDF $@ made"

# $(call patterns_timed_run,NAME,VECTORS,SDF,DELAYS[,MODEL]): one timed simulation, judged as
# patterns_run, then its annotation and timing check lines. On the strict model the SDF must also
# have reached every macro's arcs and checks.
patterns_shells_strict = && { grep -E -q 'macro shells: ([0-9]+)/\1 matched \(IOPATH [1-9][0-9]* applied, TIMINGCHECK [1-9]' $(1).log \
  || { echo "FAIL $(notdir $(1)): the SDF did not reach the arcs of every SRAM macro"; grep -o 'macro shells: [^)]*)' $(1).log; false; }; }
patterns_timed_run = start=$$(date +%s.%N); $(call patterns_enables,$(1),$(NETCHECK_NETLIST)); \
  $(PATTERNS_TIMED) $(PATTERNS_DEFINE_$(or $(5),$(PATTERNS_MODEL))) $(PATTERNS_MODELS_$(or $(5),$(PATTERNS_MODEL))) \
    $(NETCHECK_NETLIST) $(PATTERNS_BENCH) $(1).enables.sv --top pattern_tb +vectors=$(2).vec -sdf $(4):pattern_tb.dut=$(3) > $(1).log 2>&1; \
  status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  echo "$$seconds" > $(1).time; echo "$(notdir $(1)): $$seconds s"; \
  python3 scripts/pattern_sim.py judge $(1).log $$status $(2).map --scan-flops $(PATTERNS_SCAN_FLOPS) \
    $(call patterns_macros_$(or $(5),$(PATTERNS_MODEL)),$(NETCHECK_NETLIST)) \
  $(call patterns_shells_$(or $(5),$(PATTERNS_MODEL)),$(1)) \
  && { grep -E -q '^\[sdf\] .* cells ([0-9]+)/\1 matched .* parse errors 0;' $(1).log \
       || { echo "FAIL $(notdir $(1)): the SDF $(3) was not read whole"; grep -E '^\[sdf\]' $(1).log | head -3; false; }; } \
  && { grep -E '^\[tchk\] timing checks' $(1).log | tail -1; \
       grep -E -q '^\[tchk\] timing checks .*: 0 violation' $(1).log \
       || { echo "FAIL $(notdir $(1)): timing check violations"; grep -E '^\[tchk\]' $(1).log | head -5; false; }; }

.PHONY: patterns-sdf patterns-sdf-bad
patterns-sdf: patterns-exist $(PATTERNS_SDF_FILES)
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_SDF)/sample.vec $(PATTERNS_SDF)/sample.map \
	  --first 32 --draw 32 --memory $(PATTERNS_MEMORY) --seed $(PATTERNS_SEED) --chain-test --chains $(NETCHECK_CHAINS) \
	  > $(PATTERNS_SDF)/sample.txt || { cat $(PATTERNS_SDF)/sample.txt; exit 1; }
	@cat $(PATTERNS_SDF)/sample.txt
	@$(foreach corner,$(PATTERNS_CORNERS),{ $(call patterns_timed_run,$(PATTERNS_SDF)/sample_$(corner),$(PATTERNS_SDF)/sample,$(PATTERNS_SDF)/$(corner).sdf,$(PATTERNS_DELAYS_$(corner))); } && ) true
	@echo "patterns-sdf: the chain test and $$(sed -n 's/.*), \([0-9]*\) selected (.*, \([0-9]*\) memory captures).*/\1 capture patterns, \2 of them memory patterns,/p' \
	  $(PATTERNS_SDF)/sample.txt) of $(PATTERNS_STIL) pass at $(PATTERNS_CORNERS)"

# The slow corner's SDF with the scan-out multiplexer of chain 0 made 35 ns slow, so that the scan-out
# changes after the strobe at 30 ns: the run of pattern 0 must mismatch.
PATTERNS_SDF_BAD = $(PATTERNS_BAD)/sdf_slow_mux
patterns-sdf-bad: patterns-exist $(PATTERNS_SDF)/slow_1p08V_125C.sdf
	@mkdir -p $(PATTERNS_BAD)
	awk '/\(INSTANCE scan_out_mux_0\)/ { inside = 1 } inside && /IOPATH/ { gsub(/\([0-9.]+::[0-9.]+\)/, "(35.0::35.0)"); changed++ } \
	  inside && /^ \)$$/ { inside = 0 } { print } END { if (!changed) exit 1 }' $(PATTERNS_SDF)/slow_1p08V_125C.sdf > $(PATTERNS_SDF_BAD).sdf
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_SDF_BAD).vec $(PATTERNS_SDF_BAD).map --patterns 0
	$(call patterns_expect,sdf_slow_mux,mismatches$(comma) the first at,$(call patterns_timed_run,$(PATTERNS_SDF_BAD),$(PATTERNS_SDF_BAD),$(PATTERNS_SDF_BAD).sdf,max))

# The strict SRAM model's bench: each defined operation of the datasheet must give its value and
# each open case unknown, on one macro of each width. It runs the kit's model as its bad input,
# which must fail on the open cases, and every copy of the strict model in
# tests/cases/sram_strict/breaks.txt, with one open case left known, which must fail on that case.
PATTERNS_STRICT_OUT ?= build/pattern_sim_strict
PATTERNS_STRICT_BENCH = tests/netlist/sram_strict_tb.sv
PATTERNS_STRICT_CASES = tests/cases/sram_strict
# $(call patterns_model_run,NAME,MODELS): the bench on MODELS and the judge's verdict on NAME.log
patterns_model_run = $(NETCHECK_SIMULATE) $(2) $(PATTERNS_STRICT_BENCH) --top sram_strict_tb > $(1).log 2>&1; \
  python3 scripts/pattern_sim.py model $(1).log $$? --cases $(PATTERNS_STRICT_CASES)/cases.txt --macros $(MACROS)
patterns-strict-model:
	@mkdir -p $(PATTERNS_STRICT_OUT)
	@$(call patterns_model_run,$(PATTERNS_STRICT_OUT)/model,$(PATTERNS_STRICT_MODEL))

# Every capture pattern on the strict model without a mismatch, so that no strobe of the pattern set
# relies on a result that the datasheet leaves open
patterns-sim-strict: patterns-exist patterns-strict-model
	@$(MAKE) --no-print-directory patterns-sim PATTERNS_MODEL=strict PATTERNS_OUT=$(PATTERNS_STRICT_OUT)
	@grep -q '^all' $(PATTERNS_STRICT_OUT)/plan.txt \
	  || { echo "patterns-sim-strict: the plan left patterns out, and every pattern must run on the strict model"; exit 1; }
	@echo "patterns-sim-strict: every capture pattern of $(PATTERNS_STIL) on the strict SRAM model in" \
	  "$$(for set in $$(cat $(PATTERNS_STRICT_OUT)/sets.txt); do cat $(PATTERNS_STRICT_OUT)/$$set.time; done | awk '{ total += $$1 } END { print total }') s"

# Besides the bench's bad inputs, the first memory pattern with a bit of its unload inverted must
# mismatch on the strict model, and the judge must refuse that run's log without the strict model's
# lines and the log as it is when it was not told of the strict model.
patterns-sim-strict-bad: patterns-exist
	@$(MAKE) --no-print-directory patterns-strict-bad PATTERNS_MODEL=strict PATTERNS_OUT=$(PATTERNS_STRICT_OUT)

.PHONY: patterns-strict-bad
patterns-strict-bad:
	@mkdir -p $(PATTERNS_BAD)
	$(call patterns_expect,kit_model,cases of the SRAM bench fail,$(call patterns_model_run,$(PATTERNS_BAD)/kit_model,$(filter $(NETCHECK_KIT)/sg13g2_sram/%,$(NETCHECK_MODELS))))
	@names=$$(grep -v '^#' $(PATTERNS_STRICT_CASES)/breaks.txt | cut -d '|' -f 1 | grep .); \
	  test -n "$$names" || { echo "no break in $(PATTERNS_STRICT_CASES)/breaks.txt"; exit 1; }; \
	  for name in $$names; do \
	    expected=$$(grep "^$$name|" $(PATTERNS_STRICT_CASES)/breaks.txt | cut -d '|' -f 2); \
	    rm -f $(PATTERNS_BAD)/$$name.log; \
	    { python3 scripts/pattern_sim.py break $(PATTERNS_STRICT_MODEL) $(PATTERNS_STRICT_CASES)/breaks.txt $$name \
	        $(PATTERNS_BAD)/$$name.sv && $(call patterns_model_run,$(PATTERNS_BAD)/$$name,$(PATTERNS_BAD)/$$name.sv); } \
	      > $(PATTERNS_BAD)/$$name.out 2>&1 && { echo "$$name: the broken model passed"; exit 1; }; \
	    grep -q "^  case $$expected of " $(PATTERNS_BAD)/$$name.out \
	      || { echo "$$name: failed without case $$expected"; tail -5 $(PATTERNS_BAD)/$$name.out; exit 1; }; \
	    echo "$$name: fails as it should: $$(grep -m1 "^  case $$expected of " $(PATTERNS_BAD)/$$name.out)"; \
	  done
	python3 scripts/stil_vectors.py flip $(PATTERNS_STIL) $(PATTERNS_FLIPPED_MEMORY).stil --memory \
	  --seed $(PATTERNS_SEED) --expect $(PATTERNS_FLIPPED_MEMORY).txt
	python3 scripts/stil_vectors.py vectors $(PATTERNS_FLIPPED_MEMORY).stil $(PATTERNS_FLIPPED_MEMORY).vec \
	  $(PATTERNS_FLIPPED_MEMORY).map --patterns none --memory 1
	$(call patterns_expect,flipped_memory,$$(cat $(PATTERNS_FLIPPED_MEMORY).txt),$(call patterns_run,$(PATTERNS_FLIPPED_MEMORY),$(PATTERNS_FLIPPED_MEMORY),$(NETCHECK_NETLIST)))
	grep -v '^strict SRAM' $(PATTERNS_FLIPPED_MEMORY).log > $(PATTERNS_BAD)/kit_log.log
	$(call patterns_expect,no_strict_lines,the strict SRAM model started in 0 and ended in 0,python3 scripts/pattern_sim.py judge $(PATTERNS_BAD)/kit_log.log 0 $(PATTERNS_FLIPPED_MEMORY).map $(call patterns_macros_strict,$(NETCHECK_NETLIST)))
	$(call patterns_expect,strict_untold,which the judge was not told,python3 scripts/pattern_sim.py judge $(PATTERNS_FLIPPED_MEMORY).log 0 $(PATTERNS_FLIPPED_MEMORY).map)

# The forced-fault sample of patterns-faults on the strict model, where an AU fault may not mismatch at
# a known level in any pattern, as before c64e0be
patterns-faults-strict: patterns-exist patterns-strict-model
	@$(MAKE) --no-print-directory patterns-faults PATTERNS_MODEL=strict PATTERNS_OUT=$(PATTERNS_STRICT_OUT)

# The first fault of the list on an SRAM pin that a memory pattern detects, run on the strict model
# over the patterns that strobe it and judged as untestable: the run must fail on the memory pattern's
# known mismatch, which the listing rule of the kit's runs would set aside.
PATTERNS_STRICT_FAULT = $(PATTERNS_BAD)/memory_fault
patterns-faults-strict-bad: patterns-exist
	@$(MAKE) --no-print-directory patterns-strict-fault-bad PATTERNS_MODEL=strict PATTERNS_OUT=$(PATTERNS_STRICT_OUT)

.PHONY: patterns-strict-fault-bad
patterns-strict-fault-bad:
	@test -f $(PATTERNS_FAULTS) || { echo "no fault list $(PATTERNS_FAULTS)"; exit 1; }
	@mkdir -p $(PATTERNS_BAD)
	grep -m1 -E '^[^# ]+\.u_macro/[AB]_[A-Z_]+(\[[0-9]+\])? sa[01] DT ' $(PATTERNS_FAULTS) > $(PATTERNS_STRICT_FAULT).txt
	cut -d ' ' -f 5- $(PATTERNS_STRICT_FAULT).txt > $(PATTERNS_STRICT_FAULT).detail
	python3 scripts/fault_netlist.py $(NETCHECK_NETLIST) "$$(cut -d ' ' -f 1 $(PATTERNS_STRICT_FAULT).txt)" \
	  $$(cut -d ' ' -f 2 $(PATTERNS_STRICT_FAULT).txt) $(PATTERNS_STRICT_FAULT).v --models $(NETCHECK_MODELS)
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_STRICT_FAULT).vec $(PATTERNS_STRICT_FAULT).map \
	  --detail "$$(cat $(PATTERNS_STRICT_FAULT).detail)"
	$(call patterns_expect,memory_fault_as_au,mismatches at a known level$(comma) the first at pattern,$(call patterns_run,$(PATTERNS_STRICT_FAULT),$(PATTERNS_STRICT_FAULT),$(PATTERNS_STRICT_FAULT).v,--untestable --fault "$$(cut -d ' ' -f 1-2 $(PATTERNS_STRICT_FAULT).txt)"))
	@python3 scripts/pattern_sim.py judge $(PATTERNS_STRICT_FAULT).log 0 $(PATTERNS_STRICT_FAULT).map --untestable --au \
	  --fault "$$(cut -d ' ' -f 1-2 $(PATTERNS_STRICT_FAULT).txt)" $(call patterns_macros_strict,$(PATTERNS_STRICT_FAULT).v) \
	  > $(PATTERNS_BAD)/memory_fault_listed.out 2>&1; \
	  echo "memory_fault_as_au: under the rule of c64e0be: $$(tail -2 $(PATTERNS_BAD)/memory_fault_listed.out | head -1)"

# The timed sample of patterns-sdf on the strict model at both corners, with the SDF of patterns-sdf.
# The bad input is the slow corner's SDF without the SRAM cells, on pattern 0.
patterns-sdf-strict: patterns-exist patterns-strict-model
	@for corner in $(PATTERNS_CORNERS); do \
	  test -f $(PATTERNS_SDF)/$$corner.sdf || { echo "no SDF $(PATTERNS_SDF)/$$corner.sdf (run patterns-sdf)"; exit 1; }; \
	done
	@test -f $(PATTERNS_SDF)/sample.vec || { echo "no sample $(PATTERNS_SDF)/sample.vec (run patterns-sdf)"; exit 1; }
	@mkdir -p $(PATTERNS_STRICT_OUT)/sdf
	@$(foreach corner,$(PATTERNS_CORNERS),{ $(call patterns_timed_run,$(PATTERNS_STRICT_OUT)/sdf/sample_$(corner),$(PATTERNS_SDF)/sample,$(PATTERNS_SDF)/$(corner).sdf,$(PATTERNS_DELAYS_$(corner)),strict); } && ) true
	@echo "patterns-sdf-strict: the sample of patterns-sdf passes on the strict SRAM model at $(PATTERNS_CORNERS)"

PATTERNS_SDF_STRICT_BAD = $(PATTERNS_STRICT_OUT)/bad/sdf_no_macros
patterns-sdf-strict-bad: patterns-exist
	@test -f $(PATTERNS_SDF)/slow_1p08V_125C.sdf || { echo "no SDF $(PATTERNS_SDF)/slow_1p08V_125C.sdf (run patterns-sdf)"; exit 1; }
	@mkdir -p $(dir $(PATTERNS_SDF_STRICT_BAD))
	awk '/^ \(CELL$$/ { held = $$0; next } \
	  held != "" { if ($$0 ~ /CELLTYPE "RM_IHPSG13_/) { skip = 1; dropped++ } else print held; held = "" } \
	  skip { if ($$0 ~ /^ \)$$/) skip = 0; next } { print } END { if (!dropped) exit 1 }' \
	  $(PATTERNS_SDF)/slow_1p08V_125C.sdf > $(PATTERNS_SDF_STRICT_BAD).sdf
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_SDF_STRICT_BAD).vec $(PATTERNS_SDF_STRICT_BAD).map --patterns 0
	@$(MAKE) --no-print-directory patterns-sdf-strict-expect PATTERNS_OUT=$(PATTERNS_STRICT_OUT)

.PHONY: patterns-sdf-strict-expect
patterns-sdf-strict-expect:
	$(call patterns_expect,sdf_no_macros,the SDF did not reach the arcs of every SRAM macro,$(call patterns_timed_run,$(PATTERNS_SDF_STRICT_BAD),$(PATTERNS_SDF_STRICT_BAD),$(PATTERNS_SDF_STRICT_BAD).sdf,max,strict))

# One pattern under the kit's model on a copy of the netlist with a fault forced, with the accesses
# of one SRAM around the pattern's capture (tests/netlist/sram_trace.sv) and the judge's view of the
# run as an untestable fault's, for example
#   make patterns-trace TRACE_FAULT='u_core.u_dec_ram.u_macro_12119/L_HI sa0' TRACE_PATTERN=1992 \
#     TRACE_MACRO=u_dec_ram TRACE_BIT=10
.PHONY: patterns-trace
TRACE_BIT ?= 0
PATTERNS_TRACE = $(PATTERNS_OUT)/trace
patterns-trace: patterns-exist
	@test -n "$(TRACE_FAULT)" -a -n "$(TRACE_PATTERN)" -a -n "$(TRACE_MACRO)" \
	  || { echo "patterns-trace needs TRACE_FAULT, TRACE_PATTERN and TRACE_MACRO"; exit 1; }
	@mkdir -p $(PATTERNS_TRACE)
	python3 scripts/fault_netlist.py $(NETCHECK_NETLIST) $(TRACE_FAULT) $(PATTERNS_TRACE)/netlist.v --models $(NETCHECK_MODELS)
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_TRACE)/run.vec $(PATTERNS_TRACE)/run.map \
	  --patterns $(TRACE_PATTERN)
	@capture=$$(awk '$$1 == "strobe" && $$4 ~ /capture$$/ { print $$2; exit }' $(PATTERNS_TRACE)/run.map); \
	  test -n "$$capture" || { echo "no capture in $(PATTERNS_TRACE)/run.map"; exit 1; }; \
	  $(call patterns_enables,$(PATTERNS_TRACE)/run,$(PATTERNS_TRACE)/netlist.v); \
	  $(NETCHECK_SIMULATE) $(NETCHECK_MODELS) $(PATTERNS_TRACE)/netlist.v $(PATTERNS_BENCH) $(PATTERNS_TRACE)/run.enables.sv tests/netlist/sram_trace.sv \
	    --top pattern_tb +vectors=$(PATTERNS_TRACE)/run.vec +trace=$(TRACE_MACRO) +trace_bit=$(TRACE_BIT) \
	    +trace_from=$$((capture - 8)) +trace_to=$$((capture + 1)) > $(PATTERNS_TRACE)/run.log 2>&1; \
	  grep -q '^trace .* port [AB]: ' $(PATTERNS_TRACE)/run.log \
	    || { echo "no access of $(TRACE_MACRO) traced"; tail -5 $(PATTERNS_TRACE)/run.log; exit 1; }; \
	  grep '^trace ' $(PATTERNS_TRACE)/run.log; \
	  python3 scripts/pattern_sim.py judge $(PATTERNS_TRACE)/run.log 0 $(PATTERNS_TRACE)/run.map --untestable \
	    --fault "$(TRACE_FAULT)" || true

# The at-speed set (launch on capture), simulated from the pads on the final netlist. Its
# launch_capture gives clk a launch and a capture pulse in one tester cycle, and the bench checks
# each window with its assertions inputs_held and outputs_after_capture.
.PHONY: patterns-atspeed patterns-atspeed-exist patterns-atspeed-sim patterns-atspeed-sim-bad patterns-atspeed-model \
  patterns-atspeed-sdf patterns-atspeed-sdf-bad patterns-atspeed-faults patterns-atspeed-fault-one \
  patterns-atspeed-faults-bad patterns-atspeed-vcd
PATTERNS_ATSPEED_DIR ?= $(PATTERNS_DIR)/atspeed
PATTERNS_ATSPEED_STIL = $(PATTERNS_ATSPEED_DIR)/oyonnax_atspeed.stil
PATTERNS_ATSPEED_FAULTS = $(PATTERNS_ATSPEED_DIR)/faults.txt
PATTERNS_ATSPEED_LIST = $(PATTERNS_ATSPEED_DIR)/patterns.txt
PATTERNS_ATSPEED_OUT ?= $(PATTERNS_OUT)/atspeed
PATTERNS_ATSPEED_STRICT_OUT ?= $(PATTERNS_STRICT_OUT)/atspeed
# Every at-speed pattern runs, in parts of at most PATTERNS_PART seconds.
PATTERNS_ATSPEED_BUDGET = 3600

patterns-atspeed: patterns-atspeed-sim patterns-atspeed-sim-bad patterns-atspeed-sdf patterns-atspeed-sdf-bad \
  patterns-atspeed-faults patterns-atspeed-faults-bad patterns-atspeed-vcd

patterns-atspeed-exist: netcheck-netlist-exists
	@test -f $(PATTERNS_ATSPEED_STIL) || { echo "no at-speed pattern set $(PATTERNS_ATSPEED_STIL)"; exit 1; }

# every pattern on the kit's SRAM model and then on the strict model
patterns-atspeed-sim: patterns-atspeed-exist
	@$(MAKE) --no-print-directory patterns-atspeed-model
	@$(MAKE) --no-print-directory patterns-atspeed-model PATTERNS_MODEL=strict PATTERNS_ATSPEED_OUT=$(PATTERNS_ATSPEED_STRICT_OUT)

# The chain test and the first 16 patterns give the rate, from which the plan cuts the parts.
patterns-atspeed-model: patterns-atspeed-exist
	@mkdir -p $(PATTERNS_ATSPEED_OUT)
	python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_STIL) $(PATTERNS_ATSPEED_OUT)/rate.vec \
	  $(PATTERNS_ATSPEED_OUT)/rate.map --first 16 --seed $(PATTERNS_SEED) --chain-test --chains $(NETCHECK_CHAINS)
	@$(call patterns_run,$(PATTERNS_ATSPEED_OUT)/rate,$(PATTERNS_ATSPEED_OUT)/rate,$(NETCHECK_NETLIST))
	python3 scripts/stil_vectors.py plan $(PATTERNS_ATSPEED_STIL) $(PATTERNS_ATSPEED_OUT)/rate \
	  --budget $(PATTERNS_ATSPEED_BUDGET) --part $(PATTERNS_PART) > $(PATTERNS_ATSPEED_OUT)/plan.txt
	@cat $(PATTERNS_ATSPEED_OUT)/plan.txt
	@grep -q '^all' $(PATTERNS_ATSPEED_OUT)/plan.txt \
	  || { echo "patterns-atspeed-sim: the whole set is estimated over $(PATTERNS_ATSPEED_BUDGET) s, and every pattern must run"; exit 1; }
	@grep '^part' $(PATTERNS_ATSPEED_OUT)/plan.txt > $(PATTERNS_ATSPEED_OUT)/parts.txt; \
	  while read -r _ name range chain_test; do \
	    python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_STIL) $(PATTERNS_ATSPEED_OUT)/$$name.vec \
	      $(PATTERNS_ATSPEED_OUT)/$$name.map --patterns $$range $${chain_test:+--chain-test} || exit 1; \
	    { $(call patterns_run,$(PATTERNS_ATSPEED_OUT)/$$name,$(PATTERNS_ATSPEED_OUT)/$$name,$(NETCHECK_NETLIST)); } || exit 1; \
	  done < $(PATTERNS_ATSPEED_OUT)/parts.txt; \
	  echo "patterns-atspeed-sim: every at-speed pattern of $(PATTERNS_ATSPEED_STIL) on the $(PATTERNS_MODEL) SRAM model in" \
	    "$$(wc -l < $(PATTERNS_ATSPEED_OUT)/parts.txt) parts," \
	    "$$(for name in $$(cut -d ' ' -f 2 $(PATTERNS_ATSPEED_OUT)/parts.txt); do cat $(PATTERNS_ATSPEED_OUT)/$$name.time; done | awk '{ total += $$1 } END { print total }') s"

# One expected unload bit after pattern_0 inverted must mismatch there. Two copies of the set must
# fail by the bench's assertions: one whose dead cycle drives jtag_tdi (inputs_held) and one that
# strobes the scan-outs in the atspeed cycle (outputs_after_capture). The expander must refuse a T
# with the capture pulse left out and a capture pulse 8 ns after the launch, and the judge a log
# without the bench's line on the windows.
PATTERNS_ATSPEED_BAD = $(PATTERNS_ATSPEED_OUT)/bad
PATTERNS_ATSPEED_FLIPPED = $(PATTERNS_ATSPEED_BAD)/flipped
# $(call atspeed_edit,NAME,SED SCRIPT): a copy of the set that the edit must change
atspeed_edit = sed $(2) $(PATTERNS_ATSPEED_STIL) > $(PATTERNS_ATSPEED_BAD)/$(1).stil && \
  ! cmp -s $(PATTERNS_ATSPEED_STIL) $(PATTERNS_ATSPEED_BAD)/$(1).stil || { echo "$(1): the edit changed nothing"; exit 1; }
patterns-atspeed-sim-bad: patterns-atspeed-exist
	@$(MAKE) --no-print-directory patterns-atspeed-bad PATTERNS_BAD=$(PATTERNS_ATSPEED_BAD)

.PHONY: patterns-atspeed-bad
patterns-atspeed-bad:
	@mkdir -p $(PATTERNS_ATSPEED_BAD)
	python3 scripts/stil_vectors.py flip $(PATTERNS_ATSPEED_STIL) $(PATTERNS_ATSPEED_FLIPPED).stil --pattern 0 \
	  --seed $(PATTERNS_SEED) --expect $(PATTERNS_ATSPEED_FLIPPED).txt
	python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_FLIPPED).stil $(PATTERNS_ATSPEED_FLIPPED).vec \
	  $(PATTERNS_ATSPEED_FLIPPED).map --patterns 0
	$(call patterns_expect,atspeed_flipped,$$(cat $(PATTERNS_ATSPEED_FLIPPED).txt),$(call patterns_run,$(PATTERNS_ATSPEED_FLIPPED),$(PATTERNS_ATSPEED_FLIPPED),$(NETCHECK_NETLIST)))
	@awk '/^  "launch_capture" \{/ { inside = 1 } inside && !done && /^    V \{ *\}/ { print "    V { \"jtag_tdi\"=1; }"; done = 1; next } \
	  /^  \}/ { inside = 0 } { print } END { if (!done) exit 1 }' $(PATTERNS_ATSPEED_STIL) > $(PATTERNS_ATSPEED_BAD)/held.stil \
	  || { echo "atspeed_held: no dead cycle in launch_capture"; exit 1; }
	python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_BAD)/held.stil $(PATTERNS_ATSPEED_BAD)/held.vec \
	  $(PATTERNS_ATSPEED_BAD)/held.map --patterns 0-1
	$(call patterns_expect,atspeed_held,bench: inputs_held: window 1,$(call patterns_run,$(PATTERNS_ATSPEED_BAD)/held,$(PATTERNS_ATSPEED_BAD)/held,$(NETCHECK_NETLIST)))
	@$(call atspeed_edit,strobed,-e "s/\"_po\" { X { '0ns' X; } }/\"_po\" { LHX { '0ns' X; '30ns' L\/H\/X; } }/" \
	  -e 's/\("clk"=T;[^}]*\)}/\1"_so"=LLLLLLLL; }/')
	python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_BAD)/strobed.stil $(PATTERNS_ATSPEED_BAD)/strobed.vec \
	  $(PATTERNS_ATSPEED_BAD)/strobed.map --patterns 0-1
	$(call patterns_expect,atspeed_strobed,bench: outputs_after_capture: window 1,$(call patterns_run,$(PATTERNS_ATSPEED_BAD)/strobed,$(PATTERNS_ATSPEED_BAD)/strobed,$(NETCHECK_NETLIST)))
	@$(call atspeed_edit,one_pulse,"s/ *'17\.272ns' U; *'20\.908ns' D;//")
	$(call patterns_expect,atspeed_one_pulse,clk gives 1 pulse in T,python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_BAD)/one_pulse.stil $(PATTERNS_ATSPEED_BAD)/unused.vec $(PATTERNS_ATSPEED_BAD)/unused.map --patterns 0)
	@$(call atspeed_edit,spacing,"s/'17\.272ns' U; *'20\.908ns' D;/'18ns' U; '21.636ns' D;/")
	$(call patterns_expect,atspeed_spacing,the capture pulse rises 8000 ps after the launch pulse,python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_BAD)/spacing.stil $(PATTERNS_ATSPEED_BAD)/unused.vec $(PATTERNS_ATSPEED_BAD)/unused.map --patterns 0)
	grep -v '^atspeed windows' $(PATTERNS_ATSPEED_FLIPPED).log > $(PATTERNS_ATSPEED_BAD)/no_windows.log
	$(call patterns_expect,atspeed_no_windows,the log lacks the line 'atspeed windows,python3 scripts/pattern_sim.py judge $(PATTERNS_ATSPEED_BAD)/no_windows.log 0 $(PATTERNS_ATSPEED_FLIPPED).map)
	grep -v '^scan enable:' $(PATTERNS_ATSPEED_FLIPPED).log > $(PATTERNS_ATSPEED_BAD)/no_enable.log
	$(call patterns_expect,atspeed_no_enable,the log lacks the line 'scan enable:,python3 scripts/pattern_sim.py judge $(PATTERNS_ATSPEED_BAD)/no_enable.log 0 $(PATTERNS_ATSPEED_FLIPPED).map)
	@for kind in rx tck; do \
	  if grep -q "^  \"launch_capture_$$kind\" {" $(PATTERNS_ATSPEED_STIL); then \
	    awk -v name="launch_capture_$$kind" '$$0 == "  \"" name "\" {" { inside = 1 } \
	      inside && !done && /^    V \{ *\}/ { print "    V { \"jtag_tdi\"=1; }"; done = 1; next } \
	      /^  \}/ { inside = 0 } { print } END { if (!done) exit 1 }' $(PATTERNS_ATSPEED_STIL) > $(PATTERNS_ATSPEED_BAD)/held_$$kind.stil \
	    || { echo "atspeed_held_$$kind: no dead cycle in launch_capture_$$kind"; exit 1; }; \
	    first=$$(awk -v name="launch_capture_$$kind" '$$NF == name { sub("pattern_", "", $$1); print $$1; exit }' $(PATTERNS_ATSPEED_LIST)); \
	    test -n "$$first" || { echo "atspeed_held_$$kind: the set has launch_capture_$$kind but patterns.txt names no such pattern"; exit 1; }; \
	    python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_BAD)/held_$$kind.stil $(PATTERNS_ATSPEED_BAD)/held_$$kind.vec \
	      $(PATTERNS_ATSPEED_BAD)/held_$$kind.map --patterns $$first || exit 1; \
	    $(MAKE) --no-print-directory patterns-atspeed-held PATTERNS_BAD=$(PATTERNS_ATSPEED_BAD) HELD_KIND=$$kind || exit 1; \
	  else echo "atspeed_held_$$kind: not run, the set has no launch_capture_$$kind procedure"; fi; \
	done
	$(call enable_expect,atspeed_enable_late,$(PATTERNS_ATSPEED_STIL),launch_capture,late,is 1 at a capture edge,launch_capture,is 1 at a capture edge)
	$(call enable_expect,atspeed_enable_early,$(PATTERNS_ATSPEED_STIL),launch_shift,early,is 0 at the launch edge of launch_shift,launch_capture,is 0 at a shift edge)

# A copy of the set whose rx_clk or tck window (HELD_KIND rx or tck) drives jtag_tdi in its dead
# cycle must fail inputs_held.
.PHONY: patterns-atspeed-held
patterns-atspeed-held:
	$(call patterns_expect,atspeed_held_$(HELD_KIND),bench: inputs_held: window 1,$(call patterns_run,$(PATTERNS_ATSPEED_BAD)/held_$(HELD_KIND),$(PATTERNS_ATSPEED_BAD)/held_$(HELD_KIND),$(NETCHECK_NETLIST)))

# Timed simulation of the at-speed set with the delays of the final layout, the slow corner at its
# maximum and the fast one at its minimum delays: the chain test, the first patterns, every pattern
# that the generator's table flags (SRAM wrapper, test point, TAP and BIST controls), every
# launch-on-shift pattern that detects a fault first, and drawn ones up to PATTERNS_ATSPEED_SAMPLE. Each corner's SDF is the one patterns-sdf wrote, or is made here
# the same way when there is none. A run fails on a mismatch, an SDF not read whole or a timing
# check violation.
PATTERNS_ATSPEED_SDF = $(PATTERNS_ATSPEED_OUT)/sdf
PATTERNS_ATSPEED_FIRST ?= 32
PATTERNS_ATSPEED_SAMPLE ?= 200
# The table's flags count detections without fault dropping, so they can be set on every pattern,
# and the sample is then the whole set. PATTERNS_ATSPEED_FLAGGED=no leaves them out of the sample.
PATTERNS_ATSPEED_FLAGGED ?= yes
# The timed simulator runs one thread at about 100 cycles/s whatever --threads says, so the sample
# runs in parts of PATTERNS_ATSPEED_PART patterns (about 5 minutes), PATTERNS_ATSPEED_JOBS at once.
# A sample over PATTERNS_ATSPEED_LIMIT patterns, about 1.5 hours at both corners with four jobs,
# fails (design review, DR-55).
PATTERNS_ATSPEED_LIMIT ?= 2000
PATTERNS_ATSPEED_PART ?= 60
PATTERNS_ATSPEED_JOBS ?= 4
PATTERNS_ATSPEED_TIMED = timeout 1800 poppy sim -DFUNCTIONAL --threads 1 --build-threads 1 --seed $(NETCHECK_SEED)
# Every mismatch is printed, so that a faulted run can be judged at its strobe and a fault-free run
# can serve as its baseline.
PATTERNS_ATSPEED_PRINT = +print_limit=10000000

# $(call atspeed_timed_run,NAME,VECTORS,SDF,DELAYS,NETLIST,JUDGE ARGUMENTS,BENCH ARGUMENTS): one timed
# simulation judged as patterns_run, with the SDF read whole
atspeed_timed_run = start=$$(date +%s.%N); $(call patterns_enables,$(1),$(5)); \
  $(PATTERNS_ATSPEED_TIMED) $(PATTERNS_DEFINE_$(PATTERNS_MODEL)) $(PATTERNS_MODELS_$(PATTERNS_MODEL)) $(5) \
    $(PATTERNS_BENCH) $(1).enables.sv --top pattern_tb +vectors=$(2).vec $(PATTERNS_ATSPEED_PRINT) $(7) -sdf $(4):pattern_tb.dut=$(3) > $(1).log 2>&1; \
  status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  echo "$$seconds" > $(1).time; echo "$(notdir $(1)): $$seconds s"; \
  python3 scripts/pattern_sim.py judge $(1).log $$status $(2).map $(6) $(call patterns_macros_$(PATTERNS_MODEL),$(5)) \
    --scan-flops $(PATTERNS_SCAN_FLOPS) \
  && { grep -E -q '^\[sdf\] .* cells ([0-9]+)/\1 matched .* parse errors 0;' $(1).log \
       || { echo "FAIL $(notdir $(1)): the SDF $(3) was not read whole"; grep -E '^\[sdf\]' $(1).log | head -3; false; }; }
# and no timing check violation
atspeed_violations = grep -E '^\[tchk\] timing checks' $(1).log | tail -1; \
  grep -E -q '^\[tchk\] timing checks .*: 0 violation' $(1).log \
  || { echo "FAIL $(notdir $(1)): timing check violations"; grep -E '^\[tchk\]' $(1).log | head -5; false; }

# the SDF of each corner
.PHONY: patterns-atspeed-sdf-files
patterns-atspeed-sdf-files: patterns-atspeed-exist $(PATTERNS_SDF_FILES)
	@for file in $(PATTERNS_SDF_FILES); do echo "SDF $$file"; done

# The sample's parts: parts.txt holds a name and the pattern numbers of each, the first with the
# chain test. A part's vectors are only rewritten when they change, so that its runs stay newer.
.PHONY: patterns-atspeed-sample
patterns-atspeed-sample: patterns-atspeed-exist
	@test -f $(PATTERNS_ATSPEED_LIST) || { echo "no pattern table $(PATTERNS_ATSPEED_LIST)"; exit 1; }
	@mkdir -p $(PATTERNS_ATSPEED_SDF)
	python3 scripts/stil_vectors.py activity $(PATTERNS_ATSPEED_LIST) --stil $(PATTERNS_ATSPEED_STIL) \
	  > $(PATTERNS_ATSPEED_SDF)/activity.txt || { cat $(PATTERNS_ATSPEED_SDF)/activity.txt; exit 1; }
	@head -1 $(PATTERNS_ATSPEED_SDF)/activity.txt
	@grep '^launch_shift ' $(PATTERNS_ATSPEED_SDF)/activity.txt
	@flagged=$$(test $(PATTERNS_ATSPEED_FLAGGED) = no || sed -n 's/^flagged //p' $(PATTERNS_ATSPEED_SDF)/activity.txt); \
	  shifts=$$(sed -n 's/^shift_first //p' $(PATTERNS_ATSPEED_SDF)/activity.txt); \
	  test -n "$$shifts" || { echo "no line shift_first in $(PATTERNS_ATSPEED_SDF)/activity.txt"; exit 1; }; \
	  flagged=$$(echo $$flagged $$shifts | tr ' ' '\n' | grep -v -x -e none -e '' | paste -s -d ,); \
	  python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_STIL) $(PATTERNS_ATSPEED_SDF)/sample.vec \
	    $(PATTERNS_ATSPEED_SDF)/sample.map --first $(PATTERNS_ATSPEED_FIRST) $${flagged:+$$(test "$$flagged" = none || echo --add $$flagged)} \
	    --fill $(PATTERNS_ATSPEED_SAMPLE) --seed $(PATTERNS_SEED) --chain-test --chains $(NETCHECK_CHAINS) \
	    --list $(PATTERNS_ATSPEED_SDF)/sample.txt > $(PATTERNS_ATSPEED_SDF)/sample.out || { cat $(PATTERNS_ATSPEED_SDF)/sample.out; exit 1; }
	@grep -v '^seed' $(PATTERNS_ATSPEED_SDF)/sample.out
	@test $$(wc -l < $(PATTERNS_ATSPEED_SDF)/sample.txt) -le $(PATTERNS_ATSPEED_LIMIT) \
	  || { echo "patterns-atspeed-sample: $$(wc -l < $(PATTERNS_ATSPEED_SDF)/sample.txt) patterns, over the limit of $(PATTERNS_ATSPEED_LIMIT)"; exit 1; }
	@awk -v size=$(PATTERNS_ATSPEED_PART) '{ part = int((NR - 1) / size); list[part] = list[part] (list[part] == "" ? "" : ",") $$1 } \
	  END { for (part = 0; part in list; part++) print "part_" part, list[part] }' $(PATTERNS_ATSPEED_SDF)/sample.txt \
	  > $(PATTERNS_ATSPEED_SDF)/parts.txt
	@while read -r name numbers; do \
	  part=$(PATTERNS_ATSPEED_SDF)/$$name; \
	  python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_STIL) $$part.vec.new $$part.map.new \
	    --patterns $$numbers $$([ $$name = part_0 ] && echo --chain-test) > $$part.out || { cat $$part.out; exit 1; }; \
	  for kind in vec map; do \
	    if cmp -s $$part.$$kind.new $$part.$$kind; then rm $$part.$$kind.new; else mv $$part.$$kind.new $$part.$$kind; fi; \
	  done; \
	done < $(PATTERNS_ATSPEED_SDF)/parts.txt
	@echo "patterns-atspeed-sdf: $$(wc -l < $(PATTERNS_ATSPEED_SDF)/sample.txt) patterns in $$(wc -l < $(PATTERNS_ATSPEED_SDF)/parts.txt) parts"

patterns-atspeed-sdf: patterns-atspeed-sdf-files patterns-atspeed-sample
	@rm -f $(PATTERNS_ATSPEED_SDF)/*.verdict
	@for corner in $(PATTERNS_CORNERS); do cut -d ' ' -f 1 $(PATTERNS_ATSPEED_SDF)/parts.txt | sed "s/^/$$corner /"; done \
	  | xargs -P $(PATTERNS_ATSPEED_JOBS) -I LINE $(MAKE) --no-print-directory -s patterns-atspeed-sdf-one ARGUMENTS="LINE" || true
	@passed=$$(cat $(PATTERNS_ATSPEED_SDF)/*.verdict | grep -c '^PASS'); \
	  count=$$(( $$(wc -l < $(PATTERNS_ATSPEED_SDF)/parts.txt) * $(words $(PATTERNS_CORNERS)) )); \
	  for corner in $(PATTERNS_CORNERS); do for name in $$(cut -d ' ' -f 1 $(PATTERNS_ATSPEED_SDF)/parts.txt); do \
	    echo "$$corner $$name: $$(cat $(PATTERNS_ATSPEED_SDF)/$${name}_$$corner.verdict 2>/dev/null || echo 'FAIL no verdict')"; \
	  done; done; \
	  seconds=$$(for corner in $(PATTERNS_CORNERS); do for name in $$(cut -d ' ' -f 1 $(PATTERNS_ATSPEED_SDF)/parts.txt); do \
	    cat $(PATTERNS_ATSPEED_SDF)/$${name}_$$corner.time 2>/dev/null; done; done | awk '{ total += $$1 } END { print total }'); \
	  echo "patterns-atspeed-sdf: $$passed of $$count runs pass, the chain test and $$(wc -l < $(PATTERNS_ATSPEED_SDF)/sample.txt)" \
	    "at-speed patterns at $(PATTERNS_CORNERS), in $$seconds s of simulation"; \
	  test "$$passed" -eq "$$count"

# one part at one corner, with ARGUMENTS 'CORNER PART' or 'CORNER PART SPACING', the last for +atspeed_ps
.PHONY: patterns-atspeed-sdf-one
atspeed_corner = $(word 1,$(ARGUMENTS))
atspeed_part = $(word 2,$(ARGUMENTS))
atspeed_spacing = $(word 3,$(ARGUMENTS))
patterns-atspeed-sdf-one:
	@name=$(PATTERNS_ATSPEED_SDF)/$(atspeed_part)_$(atspeed_corner)$(if $(atspeed_spacing),_$(atspeed_spacing)ps); \
	  { $(call atspeed_timed_run,$$name,$(PATTERNS_ATSPEED_SDF)/$(atspeed_part),$(PATTERNS_SDF)/$(atspeed_corner).sdf,$(PATTERNS_DELAYS_$(atspeed_corner)),$(NETCHECK_NETLIST),,$(if $(atspeed_spacing),+atspeed_ps=$(atspeed_spacing))) \
	    && { $(call atspeed_violations,$$name); }; } > $$name.judge 2>&1 \
	  && echo "PASS $$(grep -E '^fault-free:' $$name.judge | head -1)" > $$name.verdict \
	  || { grep -E '^FAIL' $$name.judge | tail -1 > $$name.verdict; false; }

# The first parts of the sample of patterns-atspeed-sdf at the slow corner with the capture pulse moved to
# PATTERNS_ATSPEED_BAD_PS after the launch: some part must mismatch. On the layout of e842e15 and
# the generator's first full set, the first part of the sample still passed at 6400 ps and
# mismatched from 6300 ps on, first in the SRAM wrappers' capture flops (u_unc_ram_4.b_q, then the
# a_q of u_unc_ram_0 and u_unc_ram_2), so 6000 ps kept a margin below the worst sensitized path.
# Release 4.0's layout closes atspeed with more slack, and on its first routed netlist the first parts
# passed at 6000 ps with a timing violation alone, while 5000 ps gave hundreds of mismatches in each.
# Since those parts hold launch on capture alone, a part of the first launch-on-shift patterns
# that detect a fault first (shift_0) must fail at that spacing as well, by a mismatch or by
# scan_enable_at_capture where the enable trees have not fallen by the capture pulse. A run that
# fails on timing checks alone does not count.
PATTERNS_ATSPEED_BAD_PS ?= 5000
# the first parts of the sample that run with the close pulses (the chain test and 120 patterns)
PATTERNS_ATSPEED_BAD_PARTS ?= 2
patterns-atspeed-sdf-bad: patterns-atspeed-sdf-files patterns-atspeed-sample
	@rm -f $(PATTERNS_ATSPEED_SDF)/*_$(PATTERNS_ATSPEED_BAD_PS)ps.verdict $(PATTERNS_ATSPEED_SDF)/shift_0.*
	@head -$(PATTERNS_ATSPEED_BAD_PARTS) $(PATTERNS_ATSPEED_SDF)/parts.txt | cut -d ' ' -f 1 > $(PATTERNS_ATSPEED_SDF)/bad_parts.txt
	@shifts=$$(sed -n 's/^shift_first //p' $(PATTERNS_ATSPEED_SDF)/activity.txt | tr ',' '\n' | grep -v -x none | head -$(PATTERNS_ATSPEED_PART) | paste -s -d ,); \
	  if [ -n "$$shifts" ]; then \
	    python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_STIL) $(PATTERNS_ATSPEED_SDF)/shift_0.vec $(PATTERNS_ATSPEED_SDF)/shift_0.map \
	      --patterns $$shifts > $(PATTERNS_ATSPEED_SDF)/shift_0.out || { cat $(PATTERNS_ATSPEED_SDF)/shift_0.out; exit 1; }; \
	    echo shift_0 >> $(PATTERNS_ATSPEED_SDF)/bad_parts.txt; \
	  elif echo "$(PATTERNS_ATSPEED_WINDOWS)" | grep -q -w launch_shift; then \
	    echo "atspeed_close_pulses: the set has no launch-on-shift pattern that detects a fault first"; exit 1; \
	  fi
	@sed "s/.*/slow_1p08V_125C & $(PATTERNS_ATSPEED_BAD_PS)/" $(PATTERNS_ATSPEED_SDF)/bad_parts.txt \
	  | xargs -P $(PATTERNS_ATSPEED_JOBS) -I LINE $(MAKE) --no-print-directory -s patterns-atspeed-sdf-one ARGUMENTS="LINE" || true
	@for name in $$(cat $(PATTERNS_ATSPEED_SDF)/bad_parts.txt); do \
	  echo "slow_1p08V_125C $$name at $(PATTERNS_ATSPEED_BAD_PS) ps: $$(cat $(PATTERNS_ATSPEED_SDF)/$${name}_slow_1p08V_125C_$(PATTERNS_ATSPEED_BAD_PS)ps.verdict 2>/dev/null || echo 'FAIL no verdict')"; \
	done
	@failed=$$(for name in $$(grep -v -x shift_0 $(PATTERNS_ATSPEED_SDF)/bad_parts.txt); do \
	    cat $(PATTERNS_ATSPEED_SDF)/$${name}_slow_1p08V_125C_$(PATTERNS_ATSPEED_BAD_PS)ps.verdict 2>/dev/null; done | grep -c 'mismatches, the first at'); \
	  if [ "$$failed" -eq 0 ]; then echo "atspeed_close_pulses: the bad input passed, no part mismatches at $(PATTERNS_ATSPEED_BAD_PS) ps"; exit 1; fi; \
	  if grep -q -x shift_0 $(PATTERNS_ATSPEED_SDF)/bad_parts.txt && ! grep -q -E 'mismatches, the first at|scan_enable_at_capture: ' \
	      $(PATTERNS_ATSPEED_SDF)/shift_0_slow_1p08V_125C_$(PATTERNS_ATSPEED_BAD_PS)ps.judge 2>/dev/null; then \
	    echo "atspeed_close_pulses: the launch-on-shift part shows neither a mismatch nor a late enable at $(PATTERNS_ATSPEED_BAD_PS) ps"; exit 1; fi; \
	  echo "atspeed_close_pulses: fails as it should: $$failed of $(PATTERNS_ATSPEED_BAD_PARTS) parts" \
	    "$$(grep -q -x shift_0 $(PATTERNS_ATSPEED_SDF)/bad_parts.txt && echo 'and the launch-on-shift part ')mismatch" \
	    "with the capture pulse $(PATTERNS_ATSPEED_BAD_PS) ps after the launch"

# Forced transition faults: each sampled fault of the at-speed list is a delay of
# PATTERNS_ATSPEED_DELAY ns on the rising (STR) or falling (STF) edges of its pin, in a copy of the
# netlist simulated with the slow corner's SDF. A detected fault runs over the patterns that strobe
# its detail, and the fault-free netlist over the same vectors beside it; it must mismatch at a known
# level at its detail, in a strobe where the fault-free run does not. An untestable or undetected
# fault runs over the first part of the timed sample and may show no known mismatch beyond those of
# that part's fault-free run. Timing checks are not held against a faulted netlist, whose delayed
# pin can move a data edge into a flop's setup or hold window, nor the scan enable assertions, which
# a slow SCE pin is meant to break.
FAULTS_ATSPEED_DETECTED ?= 30
FAULTS_ATSPEED_UNTESTABLE ?= 5
FAULTS_ATSPEED_AU ?= 5
FAULTS_ATSPEED_UNDETECTED ?= 0
PATTERNS_ATSPEED_DELAY ?= 10
# Besides the draw: detected slow falls on SCE pins, which only launch on shift tests, and detected
# and undetected slow falls on clock pins (design review, DR-53), and detected faults on scan data
# pins where the generator credits any.
FAULTS_ATSPEED_ENABLE ?= 5
FAULTS_ATSPEED_CLOCK ?= 3
FAULTS_ATSPEED_CLOCK_UNTESTABLE ?= 3
FAULTS_ATSPEED_SCAN_DATA ?= 5
# A slow fall on a clock pin takes 5 ns, more than the at-speed pulse's 3.636 ns low phase and less
# than the shift's 20 ns, so the window loses its capture pulse and the shift still works. A slow
# rise longer than the pulse would break the shift as well, so clock-pin rises keep the common delay.
PATTERNS_ATSPEED_CLOCK_DELAY ?= 5
PATTERNS_ATSPEED_FAULT_LIST = $(PATTERNS_ATSPEED_OUT)/fault_list.txt
PATTERNS_ATSPEED_FAULT_RUNS = $(PATTERNS_ATSPEED_OUT)/faults
PATTERNS_ATSPEED_BASELINE = $(PATTERNS_ATSPEED_SDF)/part_0_slow_1p08V_125C
patterns-atspeed-faults: patterns-atspeed-sdf-files patterns-atspeed-sample
	@test -f $(PATTERNS_ATSPEED_FAULTS) || { echo "no fault list $(PATTERNS_ATSPEED_FAULTS)"; exit 1; }
	@test $(PATTERNS_ATSPEED_BASELINE).log -nt $(PATTERNS_ATSPEED_SDF)/part_0.vec \
	  -a $(PATTERNS_ATSPEED_BASELINE).log -nt $(PATTERNS_SDF)/slow_1p08V_125C.sdf \
	  || $(MAKE) --no-print-directory -s patterns-atspeed-sdf-one ARGUMENTS="slow_1p08V_125C part_0" || true
	@rm -rf $(PATTERNS_ATSPEED_FAULT_RUNS) && mkdir -p $(PATTERNS_ATSPEED_FAULT_RUNS)
	python3 scripts/fault_sample.py $(PATTERNS_ATSPEED_FAULTS) $(PATTERNS_ATSPEED_FAULT_LIST) --detected $(FAULTS_ATSPEED_DETECTED) \
	  --untestable $(FAULTS_ATSPEED_UNTESTABLE) --au $(FAULTS_ATSPEED_AU) --undetected $(FAULTS_ATSPEED_UNDETECTED) \
	  --enable $(FAULTS_ATSPEED_ENABLE) --clock $(FAULTS_ATSPEED_CLOCK) --clock-untestable $(FAULTS_ATSPEED_CLOCK_UNTESTABLE) \
	  --scan-data $(FAULTS_ATSPEED_SCAN_DATA) --seed $(FAULTS_SEED)
	@count=$$(grep -c -v '^#' $(PATTERNS_ATSPEED_FAULT_LIST)); \
	  seq 1 $$count | xargs -P $(PATTERNS_ATSPEED_JOBS) -I NUMBER $(MAKE) --no-print-directory -s patterns-atspeed-fault-one FAULT=NUMBER; \
	  passed=$$(cat $(PATTERNS_ATSPEED_FAULT_RUNS)/*/verdict | grep -c '^PASS'); \
	  for number in $$(seq 1 $$count); do \
	    printf '%3d %s\n' $$number "$$(cat $(PATTERNS_ATSPEED_FAULT_RUNS)/$$number/verdict 2>/dev/null || echo 'FAIL no verdict')"; \
	  done; \
	  echo "patterns-atspeed-faults: $$passed of $$count faults as expected, with $(PATTERNS_ATSPEED_DELAY) ns delays" \
	    "and $(PATTERNS_ATSPEED_CLOCK_DELAY) ns on clock-pin falls"; \
	  test "$$passed" -eq "$$count"

# $(FAULT) is the fault's line number in the sample, counted without comments, and DELAY may replace
# PATTERNS_ATSPEED_DELAY and PATTERNS_ATSPEED_CLOCK_DELAY.
patterns-atspeed-fault-one:
	@directory=$(PATTERNS_ATSPEED_FAULT_RUNS)/$(FAULT); mkdir -p $$directory; \
	  grep -v '^#' $(PATTERNS_ATSPEED_FAULT_LIST) | sed -n '$(FAULT)p' > $$directory/fault.txt; \
	  read -r pin kind class unit detail < $$directory/fault.txt; \
	  delay=$(or $(DELAY),$(PATTERNS_ATSPEED_DELAY)); \
	  case "$$kind $${pin##*/}" in "STF CLK"|"STF GATE_N") delay=$(or $(DELAY),$(PATTERNS_ATSPEED_CLOCK_DELAY));; esac; \
	  name="$$pin $$kind ($$class, $$unit, $$delay ns)"; \
	  python3 scripts/fault_netlist.py $(NETCHECK_NETLIST) "$$pin" $$kind $$directory/netlist.v \
	    --models $(NETCHECK_MODELS) --delay $$delay > $$directory/netlist.out 2>&1 \
	    || { echo "FAIL $$name: $$(tail -1 $$directory/netlist.out)" > $$directory/verdict; exit 1; }; \
	  if [ "$$class" = DT ]; then \
	    python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_STIL) $$directory/run.vec $$directory/run.map \
	      --detail "$$detail" > $$directory/vectors.out 2>&1 \
	      || { echo "FAIL $$name: $$(tail -1 $$directory/vectors.out)" > $$directory/verdict; exit 1; }; \
	    { $(call atspeed_timed_run,$$directory/good,$$directory/run,$(PATTERNS_SDF)/slow_1p08V_125C.sdf,max,$(NETCHECK_NETLIST),,); } \
	      > $$directory/good.out 2>&1; \
	    { $(call atspeed_timed_run,$$directory/run,$$directory/run,$(PATTERNS_SDF)/slow_1p08V_125C.sdf,max,$$directory/netlist.v,--detail "$$detail" --fault "$$name" --baseline $$directory/good.log,+scan_enable_listed); } \
	      > $$directory/judge.out 2>&1 || { grep '^FAIL' $$directory/judge.out | tail -1 > $$directory/verdict; exit 1; }; \
	    echo "PASS $$(grep 'as expected' $$directory/judge.out)" > $$directory/verdict; \
	  else \
	    { $(call atspeed_timed_run,$$directory/run,$(PATTERNS_ATSPEED_SDF)/part_0,$(PATTERNS_SDF)/slow_1p08V_125C.sdf,max,$$directory/netlist.v,--untestable --fault "$$name" --baseline $(PATTERNS_ATSPEED_BASELINE).log,+scan_enable_listed); } \
	      > $$directory/judge.out 2>&1 || { grep '^FAIL' $$directory/judge.out | tail -1 > $$directory/verdict; exit 1; }; \
	    echo "PASS $$name: no known mismatch in part_0 of the timed sample beyond its fault-free run's" > $$directory/verdict; \
	  fi

# The first detected fault of the sample with a delay of 0.1 ns, less than the slack of its paths:
# the check must report it not detected. Its 10 ns run of patterns-atspeed-faults must fail when it
# is its own fault-free run, where every mismatch is set aside, when that run's log is cut short,
# and when it is judged as an untestable fault.
PATTERNS_ATSPEED_FIRST_FAULT = $(PATTERNS_ATSPEED_FAULT_RUNS)/1
patterns-atspeed-faults-bad: PATTERNS_BAD = $(PATTERNS_ATSPEED_BAD)
patterns-atspeed-faults-bad: patterns-atspeed-exist
	@test -f $(PATTERNS_ATSPEED_FAULT_LIST) || { echo "no fault sample $(PATTERNS_ATSPEED_FAULT_LIST) (run patterns-atspeed-faults)"; exit 1; }
	@test -f $(PATTERNS_ATSPEED_FIRST_FAULT)/good.log || { echo "no fault-free run $(PATTERNS_ATSPEED_FIRST_FAULT)/good.log (run patterns-atspeed-faults)"; exit 1; }
	@mkdir -p $(PATTERNS_ATSPEED_BAD)
	$(call patterns_expect,atspeed_own_baseline,no mismatch at a known level,python3 scripts/pattern_sim.py judge $(PATTERNS_ATSPEED_FIRST_FAULT)/run.log 0 $(PATTERNS_ATSPEED_FIRST_FAULT)/run.map --detail "$$(cut -d ' ' -f 5- $(PATTERNS_ATSPEED_FIRST_FAULT)/fault.txt)" --fault "$$(cut -d ' ' -f 1-2 $(PATTERNS_ATSPEED_FIRST_FAULT)/fault.txt)" --baseline $(PATTERNS_ATSPEED_FIRST_FAULT)/run.log)
	grep -v '^PATTERN SIM' $(PATTERNS_ATSPEED_FIRST_FAULT)/good.log > $(PATTERNS_ATSPEED_BAD)/cut_baseline.log
	$(call patterns_expect,atspeed_cut_baseline,is incomplete,python3 scripts/pattern_sim.py judge $(PATTERNS_ATSPEED_FIRST_FAULT)/run.log 0 $(PATTERNS_ATSPEED_FIRST_FAULT)/run.map --detail "$$(cut -d ' ' -f 5- $(PATTERNS_ATSPEED_FIRST_FAULT)/fault.txt)" --fault "$$(cut -d ' ' -f 1-2 $(PATTERNS_ATSPEED_FIRST_FAULT)/fault.txt)" --baseline $(PATTERNS_ATSPEED_BAD)/cut_baseline.log)
	$(call patterns_expect,atspeed_detected_as_untestable,mismatches at a known level,python3 scripts/pattern_sim.py judge $(PATTERNS_ATSPEED_FIRST_FAULT)/run.log 0 $(PATTERNS_ATSPEED_FIRST_FAULT)/run.map --untestable --fault "$$(cut -d ' ' -f 1-2 $(PATTERNS_ATSPEED_FIRST_FAULT)/fault.txt)" --baseline $(PATTERNS_ATSPEED_FIRST_FAULT)/good.log)
	@$(MAKE) --no-print-directory -s patterns-atspeed-fault-one FAULT=1 DELAY=0.1 PATTERNS_ATSPEED_FAULT_RUNS=$(PATTERNS_ATSPEED_BAD)/short_delay \
	  > /dev/null 2>&1; status=$$?; verdict=$$(cat $(PATTERNS_ATSPEED_BAD)/short_delay/1/verdict 2>/dev/null); \
	  if [ $$status -eq 0 ]; then echo "atspeed_short_delay: the bad input passed: $$verdict"; exit 1; fi; \
	  echo "$$verdict" | grep -q 'no mismatch' || { echo "atspeed_short_delay: failed otherwise: $$verdict"; exit 1; }; \
	  echo "atspeed_short_delay: fails as it should: $$verdict"

# Every net of the netlist over the launch and capture window of the busiest pattern of each
# at-speed procedure in the generator's table (the most clk flop toggles at the two pulses), from its
# se_fall cycle to its unload_start cycle, with the slow corner's SDF, for the power run. A launch on
# shift window also switches the scan enable trees at its launch pulse. Each dump ends at the time
# stamp of the bench's $dumpoff, whose unknown values are cut off. A set without a pattern of a
# procedure in PATTERNS_ATSPEED_WINDOWS fails.
PATTERNS_ATSPEED_VCD = $(PATTERNS_ATSPEED_OUT)/vcd
PATTERNS_ATSPEED_WINDOWS ?= launch_capture launch_shift
patterns-atspeed-vcd: patterns-atspeed-sdf-files
	@test -f $(PATTERNS_ATSPEED_LIST) || { echo "no pattern table $(PATTERNS_ATSPEED_LIST)"; exit 1; }
	@mkdir -p $(PATTERNS_ATSPEED_VCD)
	python3 scripts/stil_vectors.py activity $(PATTERNS_ATSPEED_LIST) --stil $(PATTERNS_ATSPEED_STIL) \
	  > $(PATTERNS_ATSPEED_VCD)/activity.txt || { cat $(PATTERNS_ATSPEED_VCD)/activity.txt; exit 1; }
	@grep '^busiest' $(PATTERNS_ATSPEED_VCD)/activity.txt
	@for procedure in $(PATTERNS_ATSPEED_WINDOWS); do \
	  window=$(PATTERNS_ATSPEED_VCD)/$$procedure; \
	  pattern=$$(awk -v procedure=$$procedure '$$1 == "busiest" && $$2 == procedure { print $$3 }' $(PATTERNS_ATSPEED_VCD)/activity.txt); \
	  test -n "$$pattern" || { echo "FAIL patterns-atspeed-vcd: the set has no $$procedure pattern"; exit 1; }; \
	  python3 scripts/stil_vectors.py vectors $(PATTERNS_ATSPEED_STIL) $$window.vec $$window.map --patterns $$pattern \
	    > $$window.out || { cat $$window.out; exit 1; }; \
	  atspeed=$$(awk '/^(clock|input|output) / { column++; if ($$2 == "clk") clk = column } /^vectors / { body = 1; next } \
	    body { row++; if (substr($$0, clk, 1) == "T") print row }' $$window.vec); \
	  test "$$(echo $$atspeed | wc -w)" -eq 1 || { echo "patterns-atspeed-vcd: the window's vectors hold atspeed cycles '$$atspeed'"; exit 1; }; \
	  rm -f $$window.vcd; \
	  { $(call atspeed_timed_run,$$window,$$window,$(PATTERNS_SDF)/slow_1p08V_125C.sdf,max,$(NETCHECK_NETLIST),,+vcd=$$window.vcd +vcd_from=$$((atspeed - 2)) +vcd_to=$$((atspeed + 1))); } \
	    > $$window.judge 2>&1; status=$$?; cat $$window.judge; \
	  grep -q '^vcd .*: cycles ' $$window.log && grep -q '^\$$enddefinitions' $$window.vcd \
	    || { echo "FAIL patterns-atspeed-vcd: no dump of the $$procedure window"; exit 1; }; \
	  grep '^vcd ' $$window.log; \
	  awk '/^\$$dumpoff/ { exit } { print }' $$window.vcd > $$window.vcd.cut && mv $$window.vcd.cut $$window.vcd; \
	  echo "patterns-atspeed-vcd: $$window.vcd, $$(grep -c '^\$$var' $$window.vcd) signals," \
	    "$$(du -h $$window.vcd | cut -f 1)B, from the se_fall cycle $$((atspeed - 2)) to the unload_start cycle" \
	    "$$((atspeed + 1)) of pattern_$$pattern ($$procedure)," \
	    "$$(sed -n 's/^vcd .*, from \([0-9]*\) ps to \([0-9]*\) ps$$/\1 ps to \2 ps/p' $$window.log)" \
	    "$$([ $$status -eq 0 ] || echo '(the run mismatched, see above)')"; \
	done

# The expander on a hand-written case of five loads: the chain test, a capture, a launch on capture,
# a launch on shift and the final unload. Each cycle's clk, spi_cs_n and edge mode must be those of
# tests/cases/stil_vectors/expected.txt, and the map must count its windows and clock edges. The bad
# inputs are the case with a spi_cs_n string one cycle short, with a character other than 0 or 1 in
# one, with launch_shift's dead cycle left out and with the atspeed table used in the capture.
.PHONY: stil-case stil-case-bad
STIL_CASE = tests/cases/stil_vectors
STIL_CASE_OUT = $(PATTERNS_OUT)/stil_case
stil-case:
	@mkdir -p $(STIL_CASE_OUT)
	python3 scripts/stil_vectors.py vectors $(STIL_CASE)/launch.stil $(STIL_CASE_OUT)/case.vec $(STIL_CASE_OUT)/case.map \
	  --patterns all --chain-test
	@awk '/^(clock|input|output) / { column++; if ($$2 == "clk") clk = column; if ($$2 == "spi_cs_n") pad = column } \
	  /^vectors / { body = 1; next } /^end$$/ { body = 0 } \
	  body { print "cycle", substr($$0, clk, 1), substr($$0, pad, 1), substr($$0, length($$0), 1) }' $(STIL_CASE_OUT)/case.vec \
	  > $(STIL_CASE_OUT)/seen.txt
	@sed -n 's/^map //p' $(STIL_CASE)/expected.txt | while read -r line; do \
	  grep -q -x "$$line" $(STIL_CASE_OUT)/case.map || { echo "stil-case: the map lacks '$$line'"; exit 1; }; \
	  echo "map $$line" >> $(STIL_CASE_OUT)/seen.txt; done
	@grep -v '^#' $(STIL_CASE)/expected.txt | diff - $(STIL_CASE_OUT)/seen.txt > $(STIL_CASE_OUT)/seen.diff \
	  || { echo "stil-case: the cycles differ from $(STIL_CASE)/expected.txt (expected <, seen >)"; head -20 $(STIL_CASE_OUT)/seen.diff; exit 1; }
	@echo "stil-case: $$(grep -c '^cycle' $(STIL_CASE_OUT)/seen.txt) cycles and the map's counts as expected"
	python3 scripts/stil_vectors.py vectors $(STIL_CASE)/domains.stil $(STIL_CASE_OUT)/domains.vec $(STIL_CASE_OUT)/domains.map \
	  --patterns all --chain-test
	@awk '/^(clock|input|output|mode) / { column++; if ($$2 == "clk") clk = column; if ($$2 == "rx_clk") rx = column; \
	  if ($$2 == "jtag_tck") tck = column; if ($$2 == "spi_cs_n") pad = column } /^vectors / { body = 1; next } /^end$$/ { body = 0 } \
	  body { print "cycle", substr($$0, clk, 1) substr($$0, rx, 1) substr($$0, tck, 1), substr($$0, pad, 1), substr($$0, length($$0), 1) }' \
	  $(STIL_CASE_OUT)/domains.vec > $(STIL_CASE_OUT)/domains_seen.txt
	@sed -n 's/^map //p' $(STIL_CASE)/domains_expected.txt | while read -r line; do \
	  grep -q -x "$$line" $(STIL_CASE_OUT)/domains.map || { echo "stil-case: the domains map lacks '$$line'"; exit 1; }; \
	  echo "map $$line" >> $(STIL_CASE_OUT)/domains_seen.txt; done
	@grep -v '^#' $(STIL_CASE)/domains_expected.txt | diff - $(STIL_CASE_OUT)/domains_seen.txt > $(STIL_CASE_OUT)/domains_seen.diff \
	  || { echo "stil-case: the cycles differ from $(STIL_CASE)/domains_expected.txt (expected <, seen >)"; head -20 $(STIL_CASE_OUT)/domains_seen.diff; exit 1; }
	@echo "stil-case: $$(grep -c '^cycle' $(STIL_CASE_OUT)/domains_seen.txt) cycles of the rx_clk and tck windows as expected"

# $(call stil_case_expect,NAME,SED SCRIPT,TEXT): the case edited by SED SCRIPT must be refused with TEXT
define stil_case_expect
	@sed $(2) $(STIL_CASE)/launch.stil > $(STIL_CASE_OUT)/$(1).stil
	@! cmp -s $(STIL_CASE)/launch.stil $(STIL_CASE_OUT)/$(1).stil || { echo "$(1): the edit changed nothing"; exit 1; }
	@if python3 scripts/stil_vectors.py vectors $(STIL_CASE_OUT)/$(1).stil $(STIL_CASE_OUT)/unused.vec $(STIL_CASE_OUT)/unused.map \
	    --patterns all --chain-test > $(STIL_CASE_OUT)/$(1).out 2>&1; then echo "$(1): the bad input passed"; exit 1; fi; \
	  grep -F -q -- "$(3)" $(STIL_CASE_OUT)/$(1).out || { echo "$(1): failed without '$(3)'"; tail -2 $(STIL_CASE_OUT)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- "$(3)" $(STIL_CASE_OUT)/$(1).out)"
endef

# $(call stil_domains_expect,NAME,SED SCRIPT,TEXT): the same on the case of the rx_clk and tck windows
define stil_domains_expect
	@sed $(2) $(STIL_CASE)/domains.stil > $(STIL_CASE_OUT)/$(1).stil
	@! cmp -s $(STIL_CASE)/domains.stil $(STIL_CASE_OUT)/$(1).stil || { echo "$(1): the edit changed nothing"; exit 1; }
	@if python3 scripts/stil_vectors.py vectors $(STIL_CASE_OUT)/$(1).stil $(STIL_CASE_OUT)/unused.vec $(STIL_CASE_OUT)/unused.map \
	    --patterns all --chain-test > $(STIL_CASE_OUT)/$(1).out 2>&1; then echo "$(1): the bad input passed"; exit 1; fi; \
	  grep -F -q -- "$(3)" $(STIL_CASE_OUT)/$(1).out || { echo "$(1): failed without '$(3)'"; tail -2 $(STIL_CASE_OUT)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- "$(3)" $(STIL_CASE_OUT)/$(1).out)"
endef

stil-case-bad:
	@mkdir -p $(STIL_CASE_OUT)
	$(call stil_domains_expect,rx_close,"s/'20ns' U; '25ns' D; } } *$$/'19ns' U; '24ns' D; } }/",the capture pulse rises 9000 ps after the launch pulse)
	$(call stil_domains_expect,rx_with_clk,'/^  WaveformTable "atspeed_rx" {/$(comma)/^  }/ s/"clk" { 0 { .0ns. D; } }/"clk" { 0 { '"'"'0ns'"'"' D; } T { '"'"'0ns'"'"' D; '"'"'10ns'"'"' U; '"'"'15ns'"'"' D; } }/',pulse trains on rx_clk$(comma) clk$(comma) expected on rx_clk alone)
	$(call stil_domains_expect,tck_with_clk,'/^  "launch_capture_tck" {/$(comma)/^  }/ s/"clocks"=0P0;/"clocks"=PP0;/',launch_capture_tck gives clk/rx_clk/jtag_tck the levels)
	$(call stil_case_expect,pad_short,'s/"spi_cs_n"=1110;/"spi_cs_n"=110;/',Shift parameters of lengths 3$(comma) 4)
	$(call stil_case_expect,pad_character,'0$(comma)/"spi_cs_n"=1100;/s//"spi_cs_n"=11z0;/',character z for spi_cs_n)
	$(call stil_case_expect,shift_dead,'/^  "launch_shift" {/$(comma)/^  }/ { /^    V { }$$/d }',launch_shift gives clk/jtag_tck/rx_clk the levels)
	$(call stil_case_expect,atspeed_in_capture,'/^  "capture" {/$(comma)/^  }/ s/^    W "tester";/    W "atspeed";/',WaveformTable atspeed used in capture)
