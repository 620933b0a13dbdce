# The memory BIST run of the test procedure graded on the faults that the scan test leaves undetected
# at the SRAM boundary, by poppy with the models of netcheck.mk. One netlist copy holds every fault
# of the set behind a site number, so the simulator compiles once a draw of the memory contents and
# runs each fault as a row.

.PHONY: bist-faults bist-faults-exist bist-faults-bad

BIST_FAULTS_NETLIST ?= $(NETCHECK_NETLIST)
BIST_FAULTS_LIST ?= build/patterns/faults.txt
BIST_FAULTS_COVERAGE ?= $(dir $(BIST_FAULTS_LIST))coverage.rpt
BIST_FAULTS_DIR ?= build/bist_faults
BIST_FAULTS_BENCH = tests/netlist/sram_preset.sv tests/netlist/bist_sequence_tb.sv
BIST_FAULTS_CASES = tests/cases/bist_faults
# 0 runs the whole set; a sample needs its seed, which the set file and the report print
BIST_FAULTS_SAMPLE ?= 0
BIST_FAULTS_SEED ?= 1
# Draws of the memory contents that the scan step leaves, one batch each. The first is the draw
# that the single-draw figures and the bad inputs use.
BIST_FAULTS_MEMORY_SEEDS ?= 1 2
BIST_FAULTS_MEMORY_SEED = $(firstword $(BIST_FAULTS_MEMORY_SEEDS))
# simulations at once, and threads each
BIST_FAULTS_JOBS ?= 4
BIST_FAULTS_THREADS ?= 4

# One compile, then a row a fault. A row that hangs ends after 5 minutes and the whole batch after
# an hour, and either fails the judge.
BIST_FAULTS_OPTIONS = -nospecify -DFUNCTIONAL --threads $(BIST_FAULTS_THREADS) --build-threads $(BIST_FAULTS_THREADS) \
  --seed $(NETCHECK_SEED)
BIST_FAULTS_SIMULATE = timeout 3600 poppy batch --plain $(BIST_FAULTS_OPTIONS) --timeout 300

# $(call bist_faults_batch,NETLIST,FOLDER): the rows of FOLDER/lanes.txt on NETLIST into FOLDER/runs
bist_faults_batch = rm -rf $(2)/runs; start=$$(date +%s); \
  $(BIST_FAULTS_SIMULATE) -j $(BIST_FAULTS_JOBS) $(NETCHECK_MODELS) $(1) $(BIST_FAULTS_BENCH) \
    --top bist_sequence_tb --lanes $(2)/lanes.txt --out $(2)/runs > $(2)/batch.log 2>&1; \
  status=$$?; echo "$(notdir $(2)): $$(wc -l < $(2)/lanes.txt) runs in $$(( $$(date +%s) - start )) s, status $$status"; \
  tail -2 $(2)/batch.log; test $$status -eq 0 || { echo "$(notdir $(2)): the simulator ended with status $$status"; exit 1; }

# $(call bist_faults_prepare,LIST,FOLDER[,SELECT ARGUMENTS]): the fault set of LIST and its netlist copy
bist_faults_prepare = mkdir -p $(2) && \
  python3 scripts/bist_faults.py select $(1) $(2)/set.txt $(3) && \
  python3 scripts/bist_faults.py netlist $(BIST_FAULTS_NETLIST) $(2)/set.txt $(2)/netlist.v --models $(NETCHECK_MODELS)

# $(call bist_faults_draw,FOLDER,SEED[,JUDGE ARGUMENTS]): the set of FOLDER from the memory contents of
# SEED, in FOLDER/seed_SEED
define bist_faults_draw
	@mkdir -p $(1)/seed_$(2) && python3 scripts/bist_faults.py lanes $(1)/set.txt $(1)/seed_$(2)/lanes.txt --seed $(2)
	@$(call bist_faults_batch,$(1)/netlist.v,$(1)/seed_$(2))
	python3 scripts/bist_faults.py judge $(1)/seed_$(2)/runs $(1)/set.txt $(1)/seed_$(2)/results.txt $(3)

endef

bist-faults-exist:
	@for file in $(BIST_FAULTS_NETLIST) $(BIST_FAULTS_LIST) $(BIST_FAULTS_COVERAGE); do \
	  test -f $$file || { echo "bist-faults: no input $$file"; exit 1; }; \
	done

BIST_FAULTS_JUDGED = --faults $(BIST_FAULTS_LIST) --coverage $(BIST_FAULTS_COVERAGE)
bist-faults: bist-faults-exist
	@mkdir -p $(BIST_FAULTS_DIR) && cd $(BIST_FAULTS_DIR) && rm -rf set.txt netlist.v report.txt seed_*
	@$(call bist_faults_prepare,$(BIST_FAULTS_LIST),$(BIST_FAULTS_DIR),--sample $(BIST_FAULTS_SAMPLE) --seed $(BIST_FAULTS_SEED))
	$(foreach seed,$(BIST_FAULTS_MEMORY_SEEDS),$(call bist_faults_draw,$(BIST_FAULTS_DIR),$(seed),$(BIST_FAULTS_JUDGED) \
	  --report $(BIST_FAULTS_DIR)/seed_$(seed)/report.txt))
	python3 scripts/bist_faults.py draws $(BIST_FAULTS_DIR)/set.txt $(addprefix $(BIST_FAULTS_DIR)/seed_,$(BIST_FAULTS_MEMORY_SEEDS)) \
	  $(BIST_FAULTS_JUDGED) --report $(BIST_FAULTS_DIR)/report.txt
	@echo "bist-faults: reports in $(BIST_FAULTS_DIR)/report.txt and $(BIST_FAULTS_DIR)/seed_*/report.txt"

# Bad inputs. The DOUT fault must be detected in every draw and must fail when judged as
# undetected. The unchanged netlist must pass the sequence and read as the copy's fault-free row,
# and that row must fail with one strobe of step 7 inverted or its result line cut. A coverage
# report whose DT count does not give its own test coverage, and a malformed fault line, must stop
# the judge and the selection. One draw given twice, or again under another seed, must stop the
# comparison of draws.
BIST_FAULTS_BAD = $(BIST_FAULTS_DIR)/bad
BIST_FAULTS_STUCK = $(BIST_FAULTS_BAD)/dout_stuck
BIST_FAULTS_FIRST = $(BIST_FAULTS_STUCK)/seed_$(BIST_FAULTS_MEMORY_SEED)
define bist_faults_expect
	@{ $(3); } > $(BIST_FAULTS_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; tail -5 $(BIST_FAULTS_BAD)/$(1).out; exit 1; fi; \
	  grep -F -q -- "$(2)" $(BIST_FAULTS_BAD)/$(1).out \
	  || { echo "$(1): failed without '$(2)'"; tail -5 $(BIST_FAULTS_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- "$(2)" $(BIST_FAULTS_BAD)/$(1).out)"
endef

bist-faults-bad: bist-faults-exist
	@rm -rf $(BIST_FAULTS_BAD) && mkdir -p $(BIST_FAULTS_BAD)

	@$(call bist_faults_prepare,$(BIST_FAULTS_CASES)/dout_stuck.txt,$(BIST_FAULTS_STUCK))
	$(foreach seed,$(BIST_FAULTS_MEMORY_SEEDS),$(call bist_faults_draw,$(BIST_FAULTS_STUCK),$(seed),--expect 1 detected))
	python3 scripts/bist_faults.py draws $(BIST_FAULTS_STUCK)/set.txt $(addprefix $(BIST_FAULTS_STUCK)/seed_,$(BIST_FAULTS_MEMORY_SEEDS))
	@grep -v '^#' $(BIST_FAULTS_FIRST)/results.txt
	$(call bist_faults_expect,dout_as_undetected,fault 1 is detected$(comma) it must be undetected,python3 scripts/bist_faults.py judge \
	  $(BIST_FAULTS_FIRST)/runs $(BIST_FAULTS_STUCK)/set.txt $(BIST_FAULTS_BAD)/unused.txt --expect 1 undetected)
	$(call bist_faults_expect,same_draw_twice,both ran memory seed,python3 scripts/bist_faults.py draws \
	  $(BIST_FAULTS_STUCK)/set.txt $(BIST_FAULTS_FIRST) $(BIST_FAULTS_FIRST))
	cp -r $(BIST_FAULTS_FIRST) $(BIST_FAULTS_BAD)/relabelled
	sed -i 's/^BIST MEMORY SEED .*/BIST MEMORY SEED 999999/' $(BIST_FAULTS_BAD)/relabelled/runs/rows/*/stdout
	$(call bist_faults_expect,same_contents,start from the same memory contents,python3 scripts/bist_faults.py draws \
	  $(BIST_FAULTS_STUCK)/set.txt $(BIST_FAULTS_FIRST) $(BIST_FAULTS_BAD)/relabelled)

	@start=$$(date +%s); $(NETCHECK_SIMULATE) $(NETCHECK_MODELS) $(BIST_FAULTS_NETLIST) $(BIST_FAULTS_BENCH) \
	  --top bist_sequence_tb +seed=$(BIST_FAULTS_MEMORY_SEED) > $(BIST_FAULTS_BAD)/fault_free.log 2>&1; status=$$?; \
	  echo "fault_free: $$(( $$(date +%s) - start )) s"; \
	  python3 scripts/bist_faults.py good $(BIST_FAULTS_BAD)/fault_free.log $$status --against $(BIST_FAULTS_FIRST)/runs
	sed '/^BIST TDO READ/s/---1000000000--/---1000000001--/' $(BIST_FAULTS_FIRST)/runs/rows/0/stdout > $(BIST_FAULTS_BAD)/flipped.log
	$(call bist_faults_expect,fault_free_flipped,the fault-free run does not pass,python3 scripts/bist_faults.py good $(BIST_FAULTS_BAD)/flipped.log 0)
	grep -v '^BIST RESULT' $(BIST_FAULTS_FIRST)/runs/rows/0/stdout > $(BIST_FAULTS_BAD)/cut.log
	$(call bist_faults_expect,fault_free_cut,lacks the bench's result lines,python3 scripts/bist_faults.py good $(BIST_FAULTS_BAD)/cut.log 0)

	sed 's/^class DT \([0-9]*\)$$/class DT 1\1/' $(BIST_FAULTS_COVERAGE) > $(BIST_FAULTS_BAD)/coverage.rpt
	$(call bist_faults_expect,coverage_changed,the report says,python3 scripts/bist_faults.py judge $(BIST_FAULTS_FIRST)/runs \
	  $(BIST_FAULTS_STUCK)/set.txt $(BIST_FAULTS_BAD)/unused.txt --faults $(BIST_FAULTS_LIST) --coverage $(BIST_FAULTS_BAD)/coverage.rpt \
	  --report $(BIST_FAULTS_BAD)/unused_report.txt)

	$(call bist_faults_expect,malformed,unread fault line,python3 scripts/bist_faults.py select $(BIST_FAULTS_CASES)/malformed.txt \
	  $(BIST_FAULTS_BAD)/malformed_set.txt)
