.PHONY: spare-map cases-spare-map spare-delay cases-spare-delay

# SPARE MAP
# Clusters, their places and cells by kind, utilization with and without the spares, and the
# distance from every register to its nearest cluster, on each level's final layout. SPARE_PART is
# the suffix of a part's builds: empty for release 1.5, _1200 for release 2.2.
SPARE_PART ?=
SPARE_CLUSTERS_channel = 10
SPARE_CLUSTERS_whirligig = 16
spare_map_def = $(BUILD)/$(1)$(SPARE_PART)/final.def
spare_map_abstract = $(BUILD)/channel$(SPARE_PART)/channel.lef
spare_map_lefs_channel = $(cell_lefs)
spare_map_lefs_whirligig = $(cell_lefs) $(RAM_LEFS) $(spare_map_abstract)
spare_map = python3 scripts/spare_map.py $(1) $(2) $(foreach lef,$(spare_map_lefs_$(1)),--lef $(lef)) \
	--clusters $(SPARE_CLUSTERS_$(1))

spare-map: $(call spare_map_def,channel) $(call spare_map_def,whirligig) $(spare_map_abstract)
	@status=0; \
	$(foreach level,channel whirligig,\
		$(call spare_map,$(level),$(call spare_map_def,$(level))) --out runs/spare_map_$(level)$(SPARE_PART).txt || status=1;) \
	exit $$status

# Each case in tests/cases/ edits a copy of the final layout of the level that it names, and must
# fail the map with the line that its 'expect:' comment gives.
SPARE_MAP_CASES = $(BUILD)/checks$(SPARE_PART)/spare_map_cases
cases-spare-map: $(call spare_map_def,channel) $(call spare_map_def,whirligig) $(spare_map_abstract)
	@mkdir -p $(SPARE_MAP_CASES)
	@for case in tests/cases/spare_map_*.sed; do \
		grep -qE '^# level: (channel|whirligig)$$' $$case && grep -q '^# expect: ' $$case \
			|| { echo "$$case: no level or expect line"; exit 1; }; \
	done
	@$(foreach level,channel whirligig,for case in $$(grep -l '^# level: $(level)$$' tests/cases/spare_map_*.sed); do \
		copy=$(SPARE_MAP_CASES)/$$(basename $$case .sed).def; expect="$$(sed -n 's/^# expect: //p' $$case)"; \
		sed -f $$case $(call spare_map_def,$(level)) > $$copy || exit 1; \
		if cmp -s $$copy $(call spare_map_def,$(level)); then echo "$$case: changed nothing"; exit 1; fi; \
		if $(call spare_map,$(level),$$copy) > $$copy.log; then echo "$$case: the map passed on a bad input"; exit 1; fi; \
		grep -F -- "$$expect" $$copy.log | grep '^FAIL' || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
		echo "$$case: failed, as it must"; \
	done &&) true

# SPARE DELAY
# Delay at SS of each spare kind reached over 25 um, beside the worst setup slack of the stages that
# a metal fix is most likely to touch, on a part's sign-off runs (SPARE_CHANNEL and SPARE_TOP).
SPARE_DELAY = $(BUILD)/spare_delay
SPARE_CHANNEL = channel
SPARE_TOP = whirligig
spare_delay_libs_channel = $(LAYOUT_LIBS)
spare_delay_libs_whirligig = $(LAYOUT_LIBS) $(BUILD)/$(SPARE_CHANNEL)/channel_ss.lib
spare_delay_session = env LEVEL=$(1) RUN=$(BUILD)/signoff/$(2) OUT=$(SPARE_DELAY)/$(2) LIB_FILES="$(spare_delay_libs_$(1))" \
	CONSTRAINTS=$(or $(CONSTRAINTS),constraints) timeout 1800 sta -no_splash -threads 2 -exit scripts/spare_delay.tcl \
	> $(SPARE_DELAY)/$(2).log 2>&1 || echo "$(2): see $(SPARE_DELAY)/$(2).log" >> $(SPARE_DELAY)/failed

spare-delay:
	@rm -rf $(SPARE_DELAY) && mkdir -p $(SPARE_DELAY)
	@($(call spare_delay_session,channel,$(SPARE_CHANNEL))) & ($(call spare_delay_session,whirligig,$(SPARE_TOP))) & wait
	@if [ -s $(SPARE_DELAY)/failed ]; then cat $(SPARE_DELAY)/failed; exit 1; fi
	@for run in $(SPARE_CHANNEL) $(SPARE_TOP); do \
		python3 scripts/spare_delay.py $(SPARE_DELAY)/$$run $(BUILD)/signoff/$$run > $(SPARE_DELAY)/$$run.txt || exit 1; \
		cat $(SPARE_DELAY)/$$run.txt; echo; \
	done

# Each case adds a stage group to the channel's run, and the script must fail on it.
cases-spare-delay:
	@mkdir -p $(SPARE_DELAY)/cases
	@for case in tests/cases/spare_delay_*.tsv; do \
		name=$$(basename $$case .tsv); expect=$$(sed -n 's/^# expect: //p' $$case); \
		if env LEVEL=channel RUN=$(BUILD)/signoff/$(SPARE_CHANNEL) OUT=$(SPARE_DELAY)/cases/$$name EXTRA_GROUPS=$$case \
			LIB_FILES="$(LAYOUT_LIBS)" CONSTRAINTS=$(or $(CONSTRAINTS),constraints) timeout 1800 sta -no_splash -threads 2 \
			-exit scripts/spare_delay.tcl > $(SPARE_DELAY)/cases/$$name.log 2>&1; \
		then echo "$$case: the script passed on a bad input"; exit 1; \
		elif ! grep -q "$$expect" $(SPARE_DELAY)/cases/$$name.log; then echo "$$case: failed, but not with '$$expect'"; exit 1; \
		else grep -h "$$expect" $(SPARE_DELAY)/cases/$$name.log; echo "$$case: failed, as it must"; fi; \
	done
