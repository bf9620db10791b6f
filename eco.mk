.PHONY: power-breakdown timing-table sram-timing eco eco-rtl eco-synth eco-channel eco-whirligig eco-abstract-check cases-eco-abstract eco-signoff eco-picture

# RELEASE 1.2 ECO
# Release 1.1's RTL, constraints and flow stay as they are and rebuild its databases. The ECO
# starts from those routed databases and writes its own folders, the channel first, then the top
# on the channel's new views.
CE = $(BUILD)/channel_eco
WE = $(BUILD)/whirligig_eco
ECO_RTL = $(BUILD)/eco/rtl
ECO_PATCH = eco/sram_clock_gates.patch
eco_whirligig_rtl = $(call design_files,whirligig_eco)

eco-rtl: $(ECO_RTL)/patched ;
eco-synth: $(WE)/synth.v ;
eco-channel: $(CE)/final.gds $(CE)/channel.lef $(CE)/channel_ss.lib $(CE)/channel_tt.lib $(CE)/channel_ff.lib eco-abstract-check ;
eco-whirligig: $(WE)/final.gds ;
eco-picture: runs/whirligig_eco_routed.png ;

# PATCHED RTL
# A copy of rtl/ with the ECO's patch applied.
$(ECO_RTL)/patched: FORCE
	$(call hashed,$(wildcard rtl/*.sv) $(ECO_PATCH),\
		rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL) && cp rtl/*.sv $(ECO_RTL)/ && \
		patch -s -p1 -d $(ECO_RTL) < $(ECO_PATCH) && touch $@)

# Synthesis of the patched RTL is the reference that equivalence compares the top's ECO netlist with.
$(WE)/synth.v: $(ECO_RTL)/patched FORCE
	$(call hashed,$(ECO_RTL)/patched $(eco_whirligig_rtl) $(whirligig_sdc) tools/synth.tcl,\
		$(call synthesize,whirligig,$(@D),$(eco_whirligig_rtl),constraints/whirligig_func.sdc,$(whirligig_boxes)))

# PADDING SLACK
# Hold slack and delay of each chain of shift padding on the start database, one session for each
# mode and corner. Arguments: level, start database, folder, views of blocks without their suffix.
eco_libs_SS = $(LAYOUT_LIBS)
eco_libs_FF = $(FAST_LIBS)
padding_session = $($(1)_env) BUILD=$(3) START=$(2) SDC=constraints/$(1)_$(5).sdc MODE=$(5) CORNER_NAME=$(6) \
	MACRO_LEFS="$($(1)_eco_lefs)" LIB_FILES="$(eco_libs_$(6)) $(4:%=%_$(if $(filter SS,$(6)),ss,ff).lib)" \
	$(call layout,$(3)/padding_$(5)_$(6).log,flow/padding_slack.tcl)
padding_slack = mkdir -p $(3) && rm -f $(3)/padding_*.tsv && \
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call padding_session,$(1),$(2),$(3),$(4),$(mode),$(corner)) &&)) true

# CHANNEL
# Removes the receive lanes' shift padding, routes the joined nets again and fills the gaps.
channel_eco_lefs =
channel_eco_env = $(channel_env) BUILD=$(CE) START=$(C)/final.odb $(channel_corners)

$(CE)/final.odb: $(C)/final.odb FORCE
	$(call hashed,$< $(channel_sdc) $(FLOW_COMMON) flow/channel_settings.tcl flow/eco_setup.tcl flow/padding.tcl flow/eco_route.tcl flow/eco_finish.tcl \
		flow/padding_slack.tcl flow/channel_eco.tcl flow/extract.tcl,\
		$(call padding_slack,channel,$(C)/final.odb,$(CE)) && \
		$(channel_eco_env) $(call layout,$(CE)/eco.log,flow/channel_eco.tcl) && \
		$(call extract,$(CE)/final.def,$(CE)/final_extracted.spef,))

$(CE)/final.v $(CE)/final.def $(CE)/final_extracted.spef: $(CE)/final.odb ;

$(CE)/final.gds: $(CE)/final.odb $(channel_gds) FORCE
	$(call hashed,$(CE)/final.def $(channel_gds) flow/merge_gds.py,\
		$(call merge_gds,channel,$(CE),$(channel_gds),$(channel_lefs)))

$(CE)/channel.lef: $(CE)/final.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/abstract.tcl,\
		$(channel_env) BUILD=$(CE) $(call layout,$(CE)/abstract.log,flow/abstract.tcl))

$(CE)/channel_%.lib: $(CE)/final.odb FORCE
	$(call hashed,$< $(channel_sdc) $(FLOW_COMMON) flow/channel_timing_view.tcl,\
		$(channel_env) BUILD=$(CE) CORNER=$* LIB_FILES="$(call cell_libs,$(shell echo $* | tr a-z A-Z),RVT LVT SLVT) $(RAM_LIBS)" \
		$(call layout,$(CE)/timing_view_$*.log,flow/channel_timing_view.tcl))

# The ECO keeps the channel's ports, pins and outline, so its abstract must equal release 1.1's.
ECO_ABSTRACT = $(CE)/channel.lef
eco-abstract-check: $(ECO_ABSTRACT) $(C)/channel.lef
	@if cmp -s $(C)/channel.lef $(ECO_ABSTRACT); then echo "channel abstract: unchanged by the ECO"; \
	else diff $(C)/channel.lef $(ECO_ABSTRACT) | head -n 20; echo "channel abstract: CHANGED by the ECO"; exit 1; fi

# Each case in tests/cases/ edits the ECO's abstract and must fail the comparison.
cases-eco-abstract: $(CE)/channel.lef
	@mkdir -p $(BUILD)/checks_eco/cases
	@for case in tests/cases/eco_abstract_*.sed; do \
		copy=$(BUILD)/checks_eco/cases/$$(basename $$case .sed).lef; \
		sed -f $$case $(CE)/channel.lef > $$copy || exit 1; \
		if cmp -s $$copy $(CE)/channel.lef; then echo "$$case: changed nothing"; exit 1; fi; \
		if $(MAKE) --no-print-directory eco-abstract-check ECO_ABSTRACT=$$copy > $$copy.log 2>&1; \
		then echo "$$case: the check passed on a bad input"; exit 1; \
		else grep CHANGED $$copy.log; echo "$$case: failed, as it must"; fi; \
	done

# TOP
# Removes the top's shift padding where hold no longer needs it and puts a clock gate ahead of
# each SRAM's clock buffer, on the channel's ECO views.
whirligig_eco_lefs = $(RAM_LEFS) $(CE)/channel.lef
whirligig_eco_env = $(whirligig_env) BUILD=$(WE) START=$(W)/final.odb MACRO_LEFS="$(whirligig_eco_lefs)" \
	LIB_FILES="$(LAYOUT_LIBS) $(CE)/channel_ss.lib" CORNERS="slow fast" \
	LIB_FILES_SLOW="$(LAYOUT_LIBS) $(CE)/channel_ss.lib" LIB_FILES_FAST="$(FAST_LIBS) $(CE)/channel_ff.lib"

$(WE)/final.odb: $(W)/final.odb $(WE)/synth.v $(CE)/channel.lef $(CE)/channel_ss.lib $(CE)/channel_ff.lib FORCE
	$(call hashed,$(filter-out FORCE,$^) $(whirligig_sdc) $(FLOW_COMMON) flow/whirligig_settings.tcl flow/eco_setup.tcl flow/padding.tcl flow/eco_route.tcl flow/eco_finish.tcl \
		flow/padding_slack.tcl flow/whirligig_eco.tcl flow/extract.tcl,\
		$(call padding_slack,whirligig,$(W)/final.odb,$(WE),$(CE)/channel) && \
		$(whirligig_eco_env) $(call layout,$(WE)/eco.log,flow/whirligig_eco.tcl) && \
		$(call extract,$(WE)/final.def,$(WE)/final_extracted.spef,$(whirligig_eco_lefs)))

$(WE)/final.v $(WE)/final.def $(WE)/final_extracted.spef: $(WE)/final.odb ;

$(WE)/final.gds: $(WE)/final.odb $(channel_gds) $(CE)/final.gds FORCE
	$(call hashed,$(WE)/final.def $(channel_gds) $(CE)/final.gds flow/merge_gds.py,\
		$(call merge_gds,whirligig,$(WE),$(channel_gds) $(CE)/final.gds,$(whirligig_eco_lefs)))

$(WE)/whirligig.lef: $(WE)/final.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/abstract.tcl,\
		$(whirligig_eco_env) $(call layout,$(WE)/abstract.log,flow/abstract.tcl))

runs/whirligig_eco_routed.png: $(WE)/final.odb FORCE
	$(call hashed,$(WE)/final.def $(CE)/channel.lef scripts/picture.tcl,\
		$(whirligig_env) BUILD=$(WE) MACRO_LEFS="$(whirligig_eco_lefs)" STAGE=routed DEF=$(WE)/final.def QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(THREADS) -exit scripts/picture.tcl > $(WE)/picture_routed.log 2>&1 \
		&& cp $(WE)/whirligig_routed.png $@)

# The own checks read the patched RTL in the reset simulation.
eco-checks: eco-rtl

# SIGN-OFF
# Release 1.1's databases are built where they are missing, then both ECOs, then each ECO level
# is signed off whole, the channel first, and the own checks run on the ECO layouts.
eco:
	$(MAKE) --no-print-directory channel-gds channel-views whirligig-gds
	$(MAKE) --no-print-directory eco-channel eco-whirligig eco-picture

eco-signoff: eco
	@rm -f $(BUILD)/eco_signoff.failed
	signoff run signoff/channel_eco.toml -j $(THREADS) || echo channel_eco >> $(BUILD)/eco_signoff.failed
	signoff run signoff/whirligig_eco.toml -j $(THREADS) || echo whirligig_eco >> $(BUILD)/eco_signoff.failed
	$(MAKE) --no-print-directory eco-checks || echo eco-checks >> $(BUILD)/eco_signoff.failed
	@if [ -s $(BUILD)/eco_signoff.failed ]; then echo "ECO sign-off failed: $$(cat $(BUILD)/eco_signoff.failed)"; exit 1; fi

# RECORDS
# Power by group, by SRAM and for the shift padding, and worst setup and hold against release 1.1,
# from the sign-off runs and flat timing of both releases.
power-breakdown:
	@for pair in channel,whirligig channel_eco,whirligig_eco; do \
		channel=$${pair%,*}; top=$${pair#*,}; echo "sign-off runs $$channel and $$top"; \
		python3 scripts/power_breakdown.py --channel $(BUILD)/signoff/$$channel --top $(BUILD)/signoff/$$top \
			--channel-padding $(CE)/padding_func_SS.tsv --top-padding $(WE)/padding_func_SS.tsv > $(BUILD)/power_$$top.txt \
			|| exit 1; column -t -s '|' $(BUILD)/power_$$top.txt; echo; \
	done

timing-table:
	@python3 scripts/timing_table.py --before $(BUILD)/signoff/channel $(BUILD)/signoff/whirligig $(BUILD)/checks/flat_timing \
		--after $(BUILD)/signoff/channel_eco $(BUILD)/signoff/whirligig_eco $(BUILD)/checks_eco/flat_timing | column -t -s '|'

# SRAM paths of both releases in func at SS and FF, flat, on the sign-off netlists and parasitics.
SRAM_TIMING = $(BUILD)/sram_timing
sram_session = env MODE=func CORNER=$(3) OUT=$(SRAM_TIMING)/$(2) LIB_FILES="$(eco_libs_$(3))" \
	CHANNEL_NETLIST=$(BUILD)/signoff/$(1)/layout/final.v TOP_NETLIST=$(BUILD)/signoff/$(2)/layout/final.v \
	CHANNEL_SPEF=$(BUILD)/signoff/$(1)/parasitics/$(3).spef TOP_SPEF=$(BUILD)/signoff/$(2)/parasitics/$(3).spef \
	timeout 1800 sta -no_splash -threads 2 -exit scripts/sram_timing.tcl > $(SRAM_TIMING)/$(2)/$(3).log 2>&1

sram-timing:
	@rm -rf $(SRAM_TIMING) && mkdir -p $(SRAM_TIMING)/whirligig $(SRAM_TIMING)/whirligig_eco
	@$(foreach pair,channel:whirligig channel_eco:whirligig_eco,$(foreach corner,SS FF,\
		$(call sram_session,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))),$(corner)) &)) wait
	@status=0; for run in whirligig whirligig_eco; do for corner in SS FF; do \
		file=$(SRAM_TIMING)/$$run/sram_$$corner.tsv; \
		if [ -s $$file ]; then sed "s/^/$$run\t/" $$file; else echo "$$file is missing" >&2; status=1; fi; \
	done; done | { echo "run|corner|paths|pins|slack ps|worst path"; tr '\t' '|'; } | column -t -s '|'; exit $$status
