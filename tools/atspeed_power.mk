# Power and static supply drop of the final layout at the activity of the most active launch on
# capture and launch on shift windows, run by laypnr on scripts/atspeed_power.tcl.
#
# Sign-off's power and drop checks take their activity from a run of the locked bench, which drives
# the functional pins only and fails on any shift edge, so no scan load and no at-speed window can
# reach them. This check stands in for them on that window. It reads the same slow-corner Liberty
# and parasitics as sign-off's BIST-alone run, leaves the pads' own current out of the drop and
# feeds each supply at its pins on the bond pads. The limit is the specification's 2% at 1.25
# times the window's power, so 1.6% at the power itself.

.PHONY: atspeed-power atspeed-power-bad

# The dumps of each procedure's busiest window from patterns-atspeed-vcd, and one window file for the
# core period after each pulse (lines 'pattern NAME', 'start_ns T', 'end_ns T'). A dump starts at the
# se_fall cycle, so the launch pulse rises 90 ns into it and the capture pulse 97.272 ns. The bad
# inputs take the launch on capture window.
ATSPEED_POWER_DUMPS ?= $(PATTERNS_OUT)/atspeed/vcd
ATSPEED_POWER_PROCEDURES ?= $(PATTERNS_ATSPEED_WINDOWS)
ATSPEED_POWER_VCD ?= $(ATSPEED_POWER_DUMPS)/launch_capture.vcd
ATSPEED_POWER_WINDOW ?= $(ATSPEED_POWER_OUT)/launch_capture_capture.txt
ATSPEED_POWER_SCOPE ?= pattern_tb/dut
ATSPEED_POWER_OUT ?= $(PATTERNS_OUT)/atspeed_power
ATSPEED_POWER_LIMIT ?= 1.6
ATSPEED_POWER_ODB ?= $(VIEWS)/final/$(TOP).odb
ATSPEED_POWER_SPEF ?= build/signoff/$(SIGNOFF_NAME)/parasitics/slow_1p08V_125C.spef
ATSPEED_POWER_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# $(call atspeed_power,VCD,WINDOW,OUT,LIMIT[,SCOPE]): one run with its log in OUT/run.log. It passes
# only with exit 0 and the verdict line, so a crash that exits 0 still fails.
atspeed_power = mkdir -p $(3) && POWER_ODB=$(ATSPEED_POWER_ODB) POWER_LIBERTY="$(strip $(ATSPEED_POWER_LIBERTY))" \
  POWER_SDC=constraints/atspeed.sdc POWER_SPEF=$(ATSPEED_POWER_SPEF) POWER_VCD=$(1) POWER_WINDOW=$(2) \
  POWER_SCOPE=$(or $(5),$(ATSPEED_POWER_SCOPE)) POWER_OUT=$(3) POWER_LIMIT_PCT=$(4) \
  $(LAYOUT_TOOL) scripts/atspeed_power.tcl > $(3)/run.log 2>&1 && grep -q '^ATSPEED POWER PASS$$' $(3)/run.log

ATSPEED_POWER_LINES = '^(Window|Pins|Clock network|group|Sequential|Combinational|Macro|Pad|Total +[0-9]|Total power [0-9]|IR |FAIL|ATSPEED)'

ATSPEED_POWER_PULSES := launch capture
atspeed-power:
	@mkdir -p $(ATSPEED_POWER_OUT)
	@for procedure in $(ATSPEED_POWER_PROCEDURES); do \
	  log=$(ATSPEED_POWER_DUMPS)/$$procedure.log; \
	  test -f $$log || { echo "no window log $$log"; exit 1; }; \
	  from=$$(sed -n 's/^vcd .*, from \([0-9]*\) ps to [0-9]* ps$$/\1/p' $$log); \
	  test -n "$$from" || { echo "atspeed-power: no window times in $$log"; exit 1; }; \
	  pattern=$$(awk -v procedure=$$procedure '$$1 == "busiest" && $$2 == procedure { print "pattern_" $$3 }' $(ATSPEED_POWER_DUMPS)/activity.txt); \
	  test -n "$$pattern" || { echo "atspeed-power: no busiest $$procedure pattern in $(ATSPEED_POWER_DUMPS)/activity.txt"; exit 1; }; \
	  awk -v from=$$from -v pattern=$$pattern -v out=$(ATSPEED_POWER_OUT)/$$procedure 'BEGIN { \
	    printf "pattern %s_launch\nstart_ns %.3f\nend_ns %.3f\n", pattern, from / 1000 + 90, from / 1000 + 97.272 > (out "_launch.txt"); \
	    printf "pattern %s_capture\nstart_ns %.3f\nend_ns %.3f\n", pattern, from / 1000 + 97.272, from / 1000 + 104.544 > (out "_capture.txt") }'; \
	done
	@status=0; for procedure in $(ATSPEED_POWER_PROCEDURES); do for pulse in $(ATSPEED_POWER_PULSES); do \
	  echo "$$procedure window, core period after the $$pulse pulse:"; \
	  $(call atspeed_power,$(ATSPEED_POWER_DUMPS)/$$procedure.vcd,$(ATSPEED_POWER_OUT)/$${procedure}_$$pulse.txt,$(ATSPEED_POWER_OUT)/$${procedure}_$$pulse,$(ATSPEED_POWER_LIMIT)) \
	    || status=1; grep -E $(ATSPEED_POWER_LINES) $(ATSPEED_POWER_OUT)/$${procedure}_$$pulse/run.log; \
	  grep -q '^ATSPEED POWER' $(ATSPEED_POWER_OUT)/$${procedure}_$$pulse/run.log || tail -20 $(ATSPEED_POWER_OUT)/$${procedure}_$$pulse/run.log; \
	done; done; \
	  if [ $$status -ne 0 ]; then echo "atspeed-power: failed, logs in $(ATSPEED_POWER_OUT)"; exit 1; fi

# Bad inputs, each of which must fail with its message: a window of 1 ns between two edges of clk
# (its first edge and the fall 3.636 ns later), a limit below any drop this grid can have, the dump
# read one level above the netlist, a window file whose end is no number, a dump that does not exist,
# a window of two core periods and a window 1 ms after the dump.
ATSPEED_POWER_BAD = $(ATSPEED_POWER_OUT)/bad
# $(call atspeed_power_expect,NAME,TEXT,VCD,WINDOW,LIMIT[,SCOPE])
define atspeed_power_expect
	@rm -rf $(ATSPEED_POWER_BAD)/$(1)
	@if $(call atspeed_power,$(3),$(4),$(ATSPEED_POWER_BAD)/$(1),$(5),$(6)); then \
	  echo "atspeed-power-bad: $(1) passed"; exit 1; fi; \
	  grep -F -q -- '$(2)' $(ATSPEED_POWER_BAD)/$(1)/run.log \
	  || { echo "$(1): failed without '$(2)'"; tail -5 $(ATSPEED_POWER_BAD)/$(1)/run.log; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- '$(2)' $(ATSPEED_POWER_BAD)/$(1)/run.log)"
endef

atspeed-power-bad: atspeed-power
	@mkdir -p $(ATSPEED_POWER_BAD)
	awk '$$1 == "start_ns" { start = $$2 } END { if (start == "") exit 1; \
	  printf "pattern quiet\nstart_ns %.3f\nend_ns %.3f\n", start + 1, start + 2 }' \
	  $(ATSPEED_POWER_WINDOW) > $(ATSPEED_POWER_BAD)/quiet.txt
	$(call atspeed_power_expect,quiet,no edge of clk in the window,$(ATSPEED_POWER_VCD),$(ATSPEED_POWER_BAD)/quiet.txt,$(ATSPEED_POWER_LIMIT))
	$(call atspeed_power_expect,low_limit,exceeds the limit of 0.10%,$(ATSPEED_POWER_VCD),$(ATSPEED_POWER_WINDOW),0.1)
	$(call atspeed_power_expect,wrong_scope,of the pins have no activity from the dump,$(ATSPEED_POWER_VCD),$(ATSPEED_POWER_WINDOW),$(ATSPEED_POWER_LIMIT),pattern_tb)
	sed 's/^end_ns .*/end_ns soon/' $(ATSPEED_POWER_WINDOW) > $(ATSPEED_POWER_BAD)/garbled.txt
	$(call atspeed_power_expect,garbled,end_ns is not a number: soon,$(ATSPEED_POWER_VCD),$(ATSPEED_POWER_BAD)/garbled.txt,$(ATSPEED_POWER_LIMIT))
	$(call atspeed_power_expect,no_dump,no activity dump,$(ATSPEED_POWER_BAD)/absent.vcd,$(ATSPEED_POWER_WINDOW),$(ATSPEED_POWER_LIMIT))
	awk '$$1 == "end_ns" { $$2 = sprintf("%.3f", $$2 + 7.272) } { print }' $(ATSPEED_POWER_WINDOW) > $(ATSPEED_POWER_BAD)/long.txt
	$(call atspeed_power_expect,long,is longer than one core period,$(ATSPEED_POWER_VCD),$(ATSPEED_POWER_BAD)/long.txt,$(ATSPEED_POWER_LIMIT))
	awk '$$1 ~ /_ns$$/ { $$2 = sprintf("%.3f", $$2 + 1e6) } { print }' $(ATSPEED_POWER_WINDOW) > $(ATSPEED_POWER_BAD)/late.txt
	$(call atspeed_power_expect,late,is not inside the dump,$(ATSPEED_POWER_VCD),$(ATSPEED_POWER_BAD)/late.txt,$(ATSPEED_POWER_LIMIT))
