# The scan pattern set simulated on the final netlist with the tester's timing, run by poppy with the
# settings and models of netcheck.mk. Every log is judged by scripts/pattern_sim.py against the map of
# strobes that scripts/stil_vectors.py writes beside the vectors.

.PHONY: patterns-exist patterns-sim patterns-sim-bad patterns-faults patterns-fault-one patterns-faults-bad \
  patterns-lockup patterns-lockup-bad

PATTERNS_DIR ?= build/patterns
PATTERNS_STIL = $(PATTERNS_DIR)/oyonnax.stil
PATTERNS_FAULTS = $(PATTERNS_DIR)/faults.txt
PATTERNS_FAULTS_ALL = $(PATTERNS_DIR)/faults_all.txt
PATTERNS_OUT = build/pattern_sim
PATTERNS_BENCH = tests/netlist/pattern_tb.sv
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

# $(call patterns_run,NAME,VECTORS,NETLIST,JUDGE ARGUMENTS[,BENCH ARGUMENTS]): one simulation of
# VECTORS.vec, its run time in NAME.time, and the judge's verdict on NAME.log with VECTORS.map
patterns_run = start=$$(date +%s.%N); \
  $(NETCHECK_SIMULATE) $(NETCHECK_MODELS) $(3) $(PATTERNS_BENCH) --top pattern_tb +vectors=$(2).vec $(5) \
    > $(1).log 2>&1; \
  status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  echo "$$seconds" > $(1).time; echo "$(notdir $(1)): $$seconds s"; \
  python3 scripts/pattern_sim.py judge $(1).log $$status $(2).map $(4)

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
	@echo "$$(sha256sum < $(PATTERNS_STIL)) $(NETCHECK_NETLIST)" > $(PATTERNS_OUT)/sets.sum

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
	@test "$$(sha256sum < $(PATTERNS_STIL)) $(NETCHECK_NETLIST)" = "$$(cat $(PATTERNS_OUT)/sets.sum 2>/dev/null)" \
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
	    { $(call patterns_run,$$directory/run,$$directory/run,$$directory/netlist.v,--detail "$$detail" --fault "$$name"); } \
	      > $$directory/judge.out 2>&1 || { grep '^FAIL' $$directory/judge.out | tail -1 > $$directory/verdict; exit 1; }; \
	    echo "PASS $$(grep 'as expected' $$directory/judge.out)" > $$directory/verdict; \
	  else \
	    for set in $$(cat $(PATTERNS_OUT)/sets.txt); do \
	      { $(call patterns_run,$$directory/$$set,$(PATTERNS_OUT)/$$set,$$directory/netlist.v,--untestable $$([ "$$class" = AU ] && echo --au) --fault "$$name"); } \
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

# $(call patterns_timed_run,NAME,VECTORS,SDF,DELAYS): one timed simulation, judged as patterns_run,
# then its annotation and timing check lines
patterns_timed_run = start=$$(date +%s.%N); \
  $(PATTERNS_TIMED) $(NETCHECK_MODELS) $(NETCHECK_NETLIST) $(PATTERNS_BENCH) --top pattern_tb +vectors=$(2).vec \
    -sdf $(4):pattern_tb.dut=$(3) > $(1).log 2>&1; \
  status=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  echo "$$seconds" > $(1).time; echo "$(notdir $(1)): $$seconds s"; \
  python3 scripts/pattern_sim.py judge $(1).log $$status $(2).map \
  && { grep -E -q '^\[sdf\] .* cells ([0-9]+)/\1 matched .* parse errors 0;' $(1).log \
       || { echo "FAIL $(notdir $(1)): the SDF $(3) was not read whole"; grep -E '^\[sdf\]' $(1).log | head -3; false; }; } \
  && { grep -E '^\[tchk\] timing checks' $(1).log | tail -1; \
       grep -E -q '^\[tchk\] timing checks .*: 0 violation' $(1).log \
       || { echo "FAIL $(notdir $(1)): timing check violations"; grep -E '^\[tchk\]' $(1).log | head -5; false; }; }

.PHONY: patterns-sdf patterns-sdf-bad
patterns-sdf: patterns-exist
	@for corner in $(PATTERNS_CORNERS); do \
	  test -f $(PATTERNS_PARASITICS)/$$corner.spef || { echo "no parasitics $(PATTERNS_PARASITICS)/$$corner.spef"; exit 1; }; \
	done
	@test -f $(PATTERNS_DEF) -a -f $(PATTERNS_LEFS) || { echo "no layout $(PATTERNS_DEF) or $(PATTERNS_LEFS)"; exit 1; }
	@mkdir -p $(PATTERNS_SDF)
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_SDF)/sample.vec $(PATTERNS_SDF)/sample.map \
	  --first 32 --draw 32 --memory $(PATTERNS_MEMORY) --seed $(PATTERNS_SEED) --chain-test --chains $(NETCHECK_CHAINS) \
	  > $(PATTERNS_SDF)/sample.txt || { cat $(PATTERNS_SDF)/sample.txt; exit 1; }
	@cat $(PATTERNS_SDF)/sample.txt
	@$(foreach corner,$(PATTERNS_CORNERS),$(call patterns_sdf,$(corner),$(PATTERNS_SDF)/$(corner).sdf) && \
	  { $(call patterns_timed_run,$(PATTERNS_SDF)/sample_$(corner),$(PATTERNS_SDF)/sample,$(PATTERNS_SDF)/$(corner).sdf,$(PATTERNS_DELAYS_$(corner))); } && ) true
	@echo "patterns-sdf: the chain test and $$(sed -n 's/.*), \([0-9]*\) selected (.*, \([0-9]*\) memory captures).*/\1 capture patterns, \2 of them memory patterns,/p' \
	  $(PATTERNS_SDF)/sample.txt) of $(PATTERNS_STIL) pass at $(PATTERNS_CORNERS)"

# The slow corner's SDF with the scan-out multiplexer of chain 0 made 35 ns slow, so that the scan-out
# changes after the strobe at 30 ns: the run of pattern 0 must mismatch.
PATTERNS_SDF_BAD = $(PATTERNS_BAD)/sdf_slow_mux
patterns-sdf-bad: patterns-exist
	@test -f $(PATTERNS_SDF)/slow_1p08V_125C.sdf || { echo "no SDF $(PATTERNS_SDF)/slow_1p08V_125C.sdf (run patterns-sdf)"; exit 1; }
	@mkdir -p $(PATTERNS_BAD)
	awk '/\(INSTANCE scan_out_mux_0\)/ { inside = 1 } inside && /IOPATH/ { gsub(/\([0-9.]+::[0-9.]+\)/, "(35.0::35.0)"); changed++ } \
	  inside && /^ \)$$/ { inside = 0 } { print } END { if (!changed) exit 1 }' $(PATTERNS_SDF)/slow_1p08V_125C.sdf > $(PATTERNS_SDF_BAD).sdf
	python3 scripts/stil_vectors.py vectors $(PATTERNS_STIL) $(PATTERNS_SDF_BAD).vec $(PATTERNS_SDF_BAD).map --patterns 0
	$(call patterns_expect,sdf_slow_mux,mismatches$(comma) the first at,$(call patterns_timed_run,$(PATTERNS_SDF_BAD),$(PATTERNS_SDF_BAD),$(PATTERNS_SDF_BAD).sdf,max))
