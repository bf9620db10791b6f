.PHONY: metal metal-rtl metal-synth metal-whirligig metal-picture metal-changes cases-metal-changes cases-metal-wiring metal-slack metal-slack-release13 \
	cases-metal-slack metal-spare-map cases-metal-spare-map metal-masks cases-metal-masks metal-checks metal-views \
	metal-views-compare metal-views-against cases-metal-views-against metal-paths metal-timing-table metal-signoff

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
metal-whirligig: $(WM)/final.gds ;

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

# TOP
# Release 1.3's routed top with the change list's connections, only the changed nets routed again.
METAL_CHANGES = eco/metal_changes.tsv
whirligig_metal_lefs = $(RAM_LEFS) $(CS)/channel.lef
whirligig_metal_env = $(whirligig_env) BUILD=$(WM) START=$(WS)/final.odb CHANGES=$(METAL_CHANGES) \
	MACRO_LEFS="$(whirligig_metal_lefs)" LIB_FILES="$(LAYOUT_LIBS) $(CS)/channel_ss.lib" CORNERS="slow fast" \
	LIB_FILES_SLOW="$(LAYOUT_LIBS) $(CS)/channel_ss.lib" LIB_FILES_FAST="$(FAST_LIBS) $(CS)/channel_ff.lib"

$(WM)/final.odb: $(WS)/final.odb $(METAL_CHANGES) $(CS)/channel.lef $(CS)/channel_ss.lib $(CS)/channel_ff.lib FORCE
	$(call hashed,$(filter-out FORCE,$^) $(WS)/final.def $(whirligig_sdc) $(FLOW_COMMON) flow/whirligig_settings.tcl flow/eco_setup.tcl \
		flow/padding.tcl flow/eco_route.tcl flow/metal.tcl flow/metal_check.tcl flow/metal_finish.tcl scripts/keep_wiring.py flow/extract.tcl,\
		$(whirligig_metal_env) $(call layout,$(WM)/metal.log,flow/metal.tcl) && $(keep_wiring) && \
		$(whirligig_metal_env) DEF=$(WM)/kept.def $(call layout,$(WM)/metal_finish.log,flow/metal_finish.tcl) && \
		$(call extract,$(WM)/final.def,$(WM)/final_extracted.spef,$(whirligig_metal_lefs)))

# Nets off the change list take back their wiring from the start, except those beside a marker of
# the router's check, which keep the wiring that the router gave them. Four rounds at most.
keep_wiring = rm -f $(WM)/markers_*.rpt && markers="" && for round in 1 2 3 4; do \
	python3 scripts/keep_wiring.py $(WS)/final.def $(WM)/routed.def $(WM)/metal_nets.txt --markers $$markers \
		--out $(WM)/kept.def --kept $(WM)/kept_nets.txt || exit 1; \
	$(whirligig_metal_env) DEF=$(WM)/kept.def MARKERS=$(WM)/markers_$$round.rpt \
		$(call layout,$(WM)/metal_check_$$round.log,flow/metal_check.tcl) || exit 1; \
	markers="$$markers $(WM)/markers_$$round.rpt"; \
	grep -q '^violation type' $(WM)/markers_$$round.rpt || break; \
	if [ $$round = 4 ]; then echo "wiring: markers left after four rounds"; exit 1; fi; \
done

$(WM)/final.v $(WM)/final.def $(WM)/final_extracted.spef: $(WM)/final.odb ;

$(WM)/final.gds: $(WM)/final.odb $(channel_gds) $(CS)/final.gds FORCE
	$(call hashed,$(WM)/final.def $(channel_gds) $(CS)/final.gds flow/merge_gds.py,\
		$(call merge_gds,whirligig,$(WM),$(channel_gds) $(CS)/final.gds,$(whirligig_metal_lefs)))

$(WM)/whirligig.lef: $(WM)/final.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/abstract.tcl,\
		$(whirligig_metal_env) $(call layout,$(WM)/abstract.log,flow/abstract.tcl))

# The top with the used clusters boxed, beside one event unit's area with its used spares and the
# wires of its changed nets, drawn from the GDS and DEF.
runs/whirligig_metal_unit.png: $(WM)/final.gds FORCE
	$(call hashed,$(WM)/final.gds $(WM)/final.def $(METAL_CHANGES) scripts/metal_picture.py,\
		$(or $(PYTHON_EXE),python3) scripts/metal_picture.py $(WM)/final.gds $(WM)/final.def $(METAL_CHANGES) $@ --unit 0 \
		> $(WM)/picture.log 2>&1)

metal-picture: runs/whirligig_metal_unit.png ;

METAL_CASES = $(BUILD)/checks_metal/cases

# CHANGE LIST
# Each connection of the list found in the layout, and each touched net's routed length before and
# after.
metal-changes: $(WM)/final.def
	python3 scripts/metal_changes.py $(METAL_CHANGES) $(WS)/final.def $(WM)/final.def --out runs/metal_changes.txt

# Each case edits a copy of the change list, which must then fail against the layout.
cases-metal-changes: $(WM)/final.def
	@mkdir -p $(METAL_CASES)
	@for case in tests/cases/metal_changes_*.sed; do \
		copy=$(METAL_CASES)/$$(basename $$case .sed).tsv; expect="$$(sed -n 's/^# expect: //p' $$case)"; \
		sed -f $$case $(METAL_CHANGES) > $$copy || exit 1; \
		if cmp -s $$copy $(METAL_CHANGES); then echo "$$case: changed nothing"; exit 1; fi; \
		if python3 scripts/metal_changes.py $$copy $(WS)/final.def $(WM)/final.def > $$copy.log; \
		then echo "$$case: the check passed on a bad input"; exit 1; fi; \
		grep -F -- "$$expect" $$copy.log || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
		echo "$$case: failed, as it must"; \
	done

# The wiring step must fail when the list of routed nets leaves one out, and the final check must
# fail on the first round's layout, whose neighbours all took back their old wiring.
cases-metal-wiring: $(WM)/final.odb
	@mkdir -p $(METAL_CASES)
	@for case in tests/cases/keep_wiring_*.sed; do \
		copy=$(METAL_CASES)/$$(basename $$case .sed); expect="$$(sed -n 's/^# expect: //p' $$case)"; \
		sed -f $$case $(WM)/metal_nets.txt > $$copy.txt || exit 1; \
		if python3 scripts/keep_wiring.py $(WS)/final.def $(WM)/routed.def $$copy.txt --out $$copy.def --kept $$copy.kept \
			> $$copy.log 2>&1; then echo "$$case: the step passed on a bad input"; exit 1; fi; \
		grep -F -- "$$expect" $$copy.log || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
		echo "$$case: failed, as it must"; \
	done
	@python3 scripts/keep_wiring.py $(WS)/final.def $(WM)/routed.def $(WM)/metal_nets.txt --out $(METAL_CASES)/first_round.def \
		--kept $(METAL_CASES)/first_round.kept > /dev/null
	@mkdir -p $(METAL_CASES)/first_round
	@if $(whirligig_metal_env) BUILD=$(METAL_CASES)/first_round DEF=$(METAL_CASES)/first_round.def \
		$(call layout,$(METAL_CASES)/first_round.log,flow/metal_finish.tcl); \
	then echo "first round's layout: the check passed"; exit 1; fi
	@grep -o "the metal ECO's layout has [0-9]* markers" $(METAL_CASES)/first_round.log && echo "first round's layout: failed, as it must"

# SLACK OF THE DRIVEN ENDPOINTS
# Release 1.3's sign-off alone, as read before the RTL was written, and beside release 1.4's.
metal-slack-release13:
	python3 scripts/metal_slack.py $(BUILD)/signoff/whirligig_spares --out runs/metal_slack_release13.txt

metal-slack:
	python3 scripts/metal_slack.py $(BUILD)/signoff/whirligig_spares $(BUILD)/signoff/whirligig_metal --out runs/metal_slack.txt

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

# SPARE MAP
# The used spares must have left their tie nets and drive something, and every other spare must
# still be tied and idle.
metal_spare_map = $(call spare_map,whirligig,$(1)) --used $(METAL_CHANGES)

metal-spare-map: $(WM)/final.def $(SPARE_MAP_ABSTRACT)
	$(call metal_spare_map,$(WM)/final.def) --out runs/spare_map_whirligig_metal.txt

cases-metal-spare-map: $(WM)/final.def $(SPARE_MAP_ABSTRACT)
	@mkdir -p $(METAL_CASES)
	@for case in tests/cases/metal_spare_map_*.sed; do \
		copy=$(METAL_CASES)/$$(basename $$case .sed).def; expect="$$(sed -n 's/^# expect: //p' $$case)"; \
		sed -f $$case $(WM)/final.def > $$copy || exit 1; \
		if cmp -s $$copy $(WM)/final.def; then echo "$$case: changed nothing"; exit 1; fi; \
		if $(call metal_spare_map,$$copy) > $$copy.log; then echo "$$case: the map passed on a bad input"; exit 1; fi; \
		grep -F -- "$$expect" $$copy.log | grep '^FAIL' || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
		echo "$$case: failed, as it must"; \
	done

# MASKS
# Release 1.3's and 1.4's top GDS compared layer by layer. No base layer may differ, and the table
# counts the shapes that differ on each metal and via layer. MASK_BEFORE and MASK_AFTER name other
# files, such as $(WE)/final.gds for release 1.2.
MASK = $(BUILD)/metal/masks
MASK_BEFORE = $(WS)/final.gds
MASK_AFTER = $(WM)/final.gds
mask_compare = $(or $(PYTHON_EXE),python3) scripts/mask_compare.py --platform $(PLATFORM_DIR)

metal-masks: $(MASK_BEFORE) $(MASK_AFTER)
	$(mask_compare) compare $(MASK_BEFORE) $(MASK_AFTER) --threads $(THREADS) --out runs/metal_masks.txt

# Each case edits a copy of release 1.3's GDS. The comparison with the original must end with the
# status of the case's 'exit:' line and print each of its 'expect:' lines. Release 1.3 against
# itself must pass with no difference.
cases-metal-masks: $(MASK_BEFORE)
	@mkdir -p $(MASK)/cases
	@for case in tests/cases/mask_compare_*.txt; do \
		name=$$(basename $$case .txt); copy=$(MASK)/cases/$$name; \
		status=$$(sed -n 's/^# exit: //p' $$case); \
		test -n "$$status" && grep -q '^# expect: ' $$case || { echo "$$case: no exit or expect line"; exit 1; }; \
		$(mask_compare) edit $$case $(MASK_BEFORE) $$copy.gds > $$copy.log || { cat $$copy.log; exit 1; }; \
		$(mask_compare) compare $(MASK_BEFORE) $$copy.gds --threads $(THREADS) --out $$copy.txt > /dev/null; \
		result=$$?; \
		test $$result -eq $$status || { echo "$$case: exit status $$result, not $$status"; exit 1; }; \
		sed -n 's/^# expect: //p' $$case | while IFS= read -r line; do \
			grep -qF -- "$$line" $$copy.txt || { echo "$$case: no line '$$line'"; exit 1; }; \
		done || exit 1; \
		grep '^MASK COMPARE' $$copy.txt; echo "$$case: ended as it must"; \
	done
	@$(mask_compare) compare $(MASK_BEFORE) $(MASK_BEFORE) --threads $(THREADS) --out $(MASK)/cases/same.txt > /dev/null \
		&& grep -qx 'MASK COMPARE PASS: .*: 0 (none)' $(MASK)/cases/same.txt && ! grep -q '^changed: ' $(MASK)/cases/same.txt \
		|| { echo "release 1.3 against itself: a difference, or no verdict"; exit 1; }
	@echo "release 1.3 against itself: passed with no difference"

# OWN CHECKS, VIEWS AND TIMING
# Release 1.4's top beside release 1.3's channel, with the fixed RTL in the reset simulation.
metal_layouts = LAYOUT_channel=$(CS) RUN_channel=channel_spares LAYOUT_whirligig=$(WM) RUN_whirligig=whirligig_metal

metal-checks: metal-rtl
	$(MAKE) --no-print-directory own-checks $(metal_layouts) CHECKS=$(BUILD)/checks_metal RESET_RTL="$(strip $(metal_whirligig_rtl))"

metal-views metal-views-compare: metal-%:
	$(MAKE) --no-print-directory $* $(metal_layouts) VIEWS=$(BUILD)/views_metal

# VIEWS AGAINST RELEASE 1.3
# The metal-only ECO keeps the top's ports, pins and outline, so release 1.4's abstract and timing
# views must match release 1.3's within the comparison's tolerances, the 0.5 ps or 1% that sign-off allows a rebuilt
# view, and 0.05 fF or 1% of a capacitance.
VIEWS_RELEASE13 = $(BUILD)/views_spares
VIEWS_RELEASE14 = $(BUILD)/views_metal
views_against = python3 scripts/views_against.py --jobs $(THREADS)

metal-views-against:
	$(views_against) $(VIEWS_RELEASE13) $(VIEWS_RELEASE14) whirligig --out runs/metal_views_against.txt

# Each case edits the view named in its 'view:' line, in a copy of release 1.3's top views, and the
# comparison with release 1.3 must fail with the case's 'expect:' line. Release 1.3 against itself
# must pass.
cases-metal-views-against:
	@mkdir -p $(METAL_CASES)
	@$(views_against) $(VIEWS_RELEASE13) $(VIEWS_RELEASE13) whirligig > $(METAL_CASES)/views_against_same.log \
		|| { grep '^FAIL' $(METAL_CASES)/views_against_same.log; echo "release 1.3 against itself: failed"; exit 1; }
	@echo "release 1.3 against itself: passed"
	@for case in tests/cases/metal_views_*.sed; do \
		copy=$(METAL_CASES)/$$(basename $$case .sed); \
		view=$$(sed -n 's/^# view: //p' $$case); expect="$$(sed -n 's/^# expect: //p' $$case)"; \
		test -n "$$view" && test -n "$$expect" || { echo "$$case: no view or expect line"; exit 1; }; \
		rm -rf $$copy && mkdir -p $$copy/whirligig && \
		cp -s $(abspath $(VIEWS_RELEASE13))/whirligig/* $$copy/whirligig/ && rm -f $$copy/whirligig/$$view && \
		sed -f $$case $(VIEWS_RELEASE13)/whirligig/$$view > $$copy/whirligig/$$view || exit 1; \
		if cmp -s $$copy/whirligig/$$view $(VIEWS_RELEASE13)/whirligig/$$view; then echo "$$case: changed nothing"; exit 1; fi; \
		if $(views_against) $(VIEWS_RELEASE13) $$copy whirligig > $$copy.log; \
		then echo "$$case: the comparison passed on a bad input"; exit 1; fi; \
		grep '^FAIL' $$copy.log | grep -F -- "$$expect" || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
		echo "$$case: failed, as it must"; \
	done

# Worst setup path at SS and hold path at FF through each used spare, on the sign-off run's netlist
# and parasitics.
METAL_PATHS = $(BUILD)/metal/paths
metal_paths_libs_SS = $(LAYOUT_LIBS) $(CS)/channel_ss.lib
metal_paths_libs_FF = $(FAST_LIBS) $(CS)/channel_ff.lib
metal_paths_session = env RUN=$(BUILD)/signoff/whirligig_metal CORNER=$(1) CHANGES=$(METAL_CHANGES) OUT=$(METAL_PATHS)/$(1).tsv \
	LIB_FILES="$(metal_paths_libs_$(1))" timeout 1800 sta -no_splash -threads 2 -exit scripts/metal_paths.tcl \
	> $(METAL_PATHS)/$(1).log 2>&1 || echo "$(1): see $(METAL_PATHS)/$(1).log" >> $(METAL_PATHS)/failed

metal-paths:
	@rm -rf $(METAL_PATHS) && mkdir -p $(METAL_PATHS)
	@($(call metal_paths_session,SS)) & ($(call metal_paths_session,FF)) & wait
	@if [ -s $(METAL_PATHS)/failed ]; then cat $(METAL_PATHS)/failed; exit 1; fi
	@{ echo "Generated by scripts/metal_paths.tcl on the sign-off run whirligig_metal."; \
		echo "Setup at SS, func mode:"; column -t -s "$$(printf '\t')" $(METAL_PATHS)/SS.tsv; echo; \
		echo "Hold at FF, func mode:"; column -t -s "$$(printf '\t')" $(METAL_PATHS)/FF.tsv; } | tee runs/metal_paths.txt

metal-timing-table:
	@python3 scripts/timing_table.py --before $(BUILD)/signoff/channel_spares $(BUILD)/signoff/whirligig_spares $(BUILD)/checks_spares/flat_timing \
		--after $(BUILD)/signoff/channel_spares $(BUILD)/signoff/whirligig_metal $(BUILD)/checks_metal/flat_timing | column -t -s '|'

# SIGN-OFF
# Release 1.3 is built where it is missing, then the metal ECO, which is signed off whole with the
# own checks, the spare map, the change list and the mask comparison.
metal:
	$(MAKE) --no-print-directory spares
	$(MAKE) --no-print-directory metal-synth metal-whirligig metal-picture

metal-signoff: metal
	@rm -f $(BUILD)/metal_signoff.failed
	signoff run signoff/whirligig_metal.toml -j $(THREADS) || echo whirligig_metal >> $(BUILD)/metal_signoff.failed
	$(MAKE) --no-print-directory metal-checks || echo metal-checks >> $(BUILD)/metal_signoff.failed
	$(MAKE) --no-print-directory metal-spare-map || echo metal-spare-map >> $(BUILD)/metal_signoff.failed
	$(MAKE) --no-print-directory metal-changes || echo metal-changes >> $(BUILD)/metal_signoff.failed
	$(MAKE) --no-print-directory metal-masks || echo metal-masks >> $(BUILD)/metal_signoff.failed
	@if [ -s $(BUILD)/metal_signoff.failed ]; then echo "metal sign-off failed: $$(cat $(BUILD)/metal_signoff.failed)"; exit 1; fi
