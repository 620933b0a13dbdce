# IDCODE read through the TAP pins on a netlist, for the trial metal ECO of eco/eco.mk

.PHONY: idcode idcode-bad

# IDCODE through the TAP on a netlist, with the kit's cell models. The ECO netlist must read version 2
# and the base's version 1.
IDCODE_BENCH = tests/netlist/idcode_tb.sv
IDCODE_OUT = $(METAL_ECO)/idcode
# $(call idcode_read,NAME,NETLIST,IDCODE): the bench's run and its verdict, which needs exit status 0,
# no failure and the bench's pass line for that value
idcode_read = mkdir -p $(IDCODE_OUT); \
  test -f $(2) || { echo "$(1): no netlist $(2)"; exit 1; }; \
  start=$$(date +%s); $(NETCHECK_SIMULATE) $(NETCHECK_MODELS) $(2) $(IDCODE_BENCH) --top idcode_tb +idcode=$(3) \
    > $(IDCODE_OUT)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && ! grep -q -i 'fail\|error' $(IDCODE_OUT)/$(1).log \
      && grep -q -i -x 'IDCODE PASS 0x$(3)' $(IDCODE_OUT)/$(1).log; then \
    echo "$(1): PASS in $$(( $$(date +%s) - start )) s, $$(grep -c '^IDCODE .* reads 0x$(3)$$' $(IDCODE_OUT)/$(1).log) reads of 0x$(3)"; \
  else echo "$(1): FAIL, status $$status: $$(grep -i -m1 'error\|fail\|fatal' $(IDCODE_OUT)/$(1).log)"; false; fi
idcode:
	@$(call idcode_read,idcode_eco,$(METAL_ECO)/final/$(TOP).v,20a7c001)
	@$(call idcode_read,idcode_base,$(BUILD)/final/$(TOP).v,10a7c001)

# Bad inputs: the base's netlist held to version 2, and the ECO netlist with the tie-low of bit 28
# left without its net, which must read unknown
# $(call idcode_expect,NAME,NETLIST,IDCODE,TEXT): the bench must fail and its log match TEXT
idcode_expect = if { $(call idcode_read,$(1),$(2),$(3)); } > $(IDCODE_OUT)/$(1).verdict; then \
    cat $(IDCODE_OUT)/$(1).verdict; echo "$(1): the bad input passed"; exit 1; fi; \
  grep -q -E '$(4)' $(IDCODE_OUT)/$(1).log || { echo "$(1): failed without '$(4)'"; cat $(IDCODE_OUT)/$(1).verdict; exit 1; }; \
  echo "$(1): fails as it should: $$(grep -m1 -E '$(4)' $(IDCODE_OUT)/$(1).log)"
idcode-bad:
	@$(call idcode_expect,idcode_bad_version,$(BUILD)/final/$(TOP).v,20a7c001,reads 0x10a7c001$(comma) expected 0x20a7c001)
	@mkdir -p $(IDCODE_OUT)
	sed 's/\(u_revision\.g_bit\[0\]\.u_low  *(\.L_LO(\)[^)]*/\1/' $(METAL_ECO)/final/$(TOP).v > $(IDCODE_OUT)/floating.v
	@! cmp -s $(METAL_ECO)/final/$(TOP).v $(IDCODE_OUT)/floating.v || { echo "idcode-bad: no tie-low of bit 28 in the netlist"; exit 1; }
	@$(call idcode_expect,idcode_bad_floating,$(IDCODE_OUT)/floating.v,20a7c001,reads 0x[0-9a-fA-F]*[xXzZ])
