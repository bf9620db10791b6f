.PHONY: metal-rtl metal-synth metal-slack-release13 cases-metal-slack

# RELEASE 1.4 METAL-ONLY ECO
# Release 1.3 stays as it is. The counter engines' AHB write hold is added to the RTL by a second
# patch, and to release 1.3's routed top by new connections on its spare cells. The channel is
# release 1.3's.
WM = $(BUILD)/whirligig_metal
METAL_RTL = $(BUILD)/metal/rtl
METAL_PATCHES = eco/sram_clock_gates.patch eco/ahb_write_hold.patch
metal_whirligig_rtl = $(call design_files,whirligig_metal)

metal-rtl: $(METAL_RTL)/patched ;
metal-synth: $(WM)/synth.v ;

# PATCHED RTL
# A copy of rtl/ with release 1.2's patch and the hold applied in turn.
$(METAL_RTL)/patched: FORCE
	$(call hashed,$(wildcard rtl/*.sv) $(METAL_PATCHES),\
		rm -rf $(METAL_RTL) && mkdir -p $(METAL_RTL) && cp rtl/*.sv $(METAL_RTL)/ && \
		$(foreach patch,$(METAL_PATCHES),patch -s -p1 -d $(METAL_RTL) < $(patch) &&) touch $@)

# Synthesis of the fixed RTL is the reference that equivalence compares the top's ECO netlist with.
$(WM)/synth.v: $(METAL_RTL)/patched FORCE
	$(call hashed,$(METAL_RTL)/patched $(metal_whirligig_rtl) $(whirligig_sdc) tools/synth.tcl,\
		$(call synthesize,whirligig,$(@D),$(metal_whirligig_rtl),constraints/whirligig_func.sdc,$(whirligig_boxes)))

METAL_CASES = $(BUILD)/checks_metal/cases

# SLACK OF THE DRIVEN ENDPOINTS
# Release 1.3's sign-off, read before the fix was written.
metal-slack-release13:
	python3 scripts/metal_slack.py $(BUILD)/signoff/whirligig_spares --out runs/metal_slack_release13.txt

# Each case edits a copy of release 1.3's SS table, and the script must fail on it.
cases-metal-slack:
	@mkdir -p $(METAL_CASES)
	@for case in tests/cases/metal_slack_*.sed; do \
		copy=$(METAL_CASES)/$$(basename $$case .sed); expect="$$(sed -n 's/^# expect: //p' $$case)"; \
		rm -rf $$copy && mkdir -p $$copy/timing/func/SS $$copy/timing/func/FF && \
		sed -f $$case $(BUILD)/signoff/whirligig_spares/timing/func/SS/sta.tsv > $$copy/timing/func/SS/sta.tsv && \
		cp $(BUILD)/signoff/whirligig_spares/timing/func/FF/sta.tsv $$copy/timing/func/FF/ || exit 1; \
		if python3 scripts/metal_slack.py $$copy > $$copy.log 2>&1; then echo "$$case: the script passed on a bad input"; exit 1; fi; \
		grep -F -- "$$expect" $$copy.log || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
		echo "$$case: failed, as it must"; \
	done

