# The test procedure's map from BIST fail bits to the placed macros, and its check on bad inputs.
# Both read the views of a finished build and never start the flow.

.PHONY: fail-map fail-map-bad fail-map-views

FAIL_MAP_DEF = $(BUILD)/final/$(TOP).def
FAIL_MAP_LEFS = $(BUILD)/final/lefs.txt
FAIL_MAP_BAD = $(BUILD)/bad_fail_map
FAIL_MAP = python3 scripts/macro_map.py map --lefs $(FAIL_MAP_LEFS)

fail-map-views:
	@for file in $(FAIL_MAP_DEF) $(FAIL_MAP_LEFS); do \
	  test -f $$file || { echo "no $$file: the final layout is not built"; exit 1; }; done

fail-map: fail-map-views
	$(FAIL_MAP) $(FAIL_MAP_DEF) --out doc/bist_fail_map.rst

# $(call fail_map_expect,NAME,TEXT,COMMAND): the command must fail and print TEXT
define fail_map_expect
	@mkdir -p $(FAIL_MAP_BAD)
	@{ $(3); } > $(FAIL_MAP_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; tail -5 $(FAIL_MAP_BAD)/$(1).out; exit 1; fi; \
	  grep -F -q -- '$(2)' $(FAIL_MAP_BAD)/$(1).out \
	  || { echo "$(1): failed without '$(2)'"; tail -5 $(FAIL_MAP_BAD)/$(1).out; exit 1; }; \
	  echo "$(1): fails as it should: $$(grep -F -m1 -- '$(2)' $(FAIL_MAP_BAD)/$(1).out)"
endef

# The final DEF without the macro of u_unc_ram_3, and a core RTL whose last collar drives no fail
# bit, so that the macro of u_unc_ram_7 has none.
fail-map-bad: fail-map-views
	@mkdir -p $(FAIL_MAP_BAD)
	python3 scripts/macro_map.py drop $(FAIL_MAP_DEF) u_core.u_unc_ram_3.u_macro $(FAIL_MAP_BAD)/no_unc_ram_3.def
	$(call fail_map_expect,fail_map_no_macro,fail bit 5 (u_unc_ram_3) has no placed macro,$(FAIL_MAP) $(FAIL_MAP_BAD)/no_unc_ram_3.def --out $(FAIL_MAP_BAD)/no_macro.rst)
	sed -e '/^  \/\/ Uncoded memory 7$$/,$$d' rtl/oyonnax_core.sv > $(FAIL_MAP_BAD)/oyonnax_core.sv
	@! cmp -s rtl/oyonnax_core.sv $(FAIL_MAP_BAD)/oyonnax_core.sv || { echo "fail-map-bad: no collar was taken out"; exit 1; }
	$(call fail_map_expect,fail_map_no_bit,u_unc_ram_7.u_macro (RM_IHPSG13_2P_256x16_c2_bm_bist) has no fail bit,$(FAIL_MAP) $(FAIL_MAP_DEF) --core $(FAIL_MAP_BAD)/oyonnax_core.sv --out $(FAIL_MAP_BAD)/no_bit.rst)
