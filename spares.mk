.PHONY: spares spares-channel spares-whirligig spares-abstract-check cases-spares-abstract spares-signoff spares-picture \
	spares-checks spares-views spares-views-compare spares-map cases-spare-map spares-timing-table spare-delay cases-spare-delay

# RELEASE 1.3 SPARE CELLS
# Releases 1.1 and 1.2 stay as they are. The spares go into release 1.2's routed databases, the
# channel first, then the top on the channel's new views.
CS = $(BUILD)/channel_spares
WS = $(BUILD)/whirligig_spares
SPARE_CLUSTERS_channel = 10
SPARE_CLUSTERS_whirligig = 16

spares-channel: $(CS)/final.gds $(CS)/channel.lef $(CS)/channel_ss.lib $(CS)/channel_tt.lib $(CS)/channel_ff.lib spares-abstract-check ;
spares-whirligig: $(WS)/final.gds ;
spares-picture: runs/whirligig_spares_clusters.png ;

# CLUSTER SITES
$(CS)/sites.tsv $(WS)/sites.tsv: $(BUILD)/%_spares/sites.tsv: $(BUILD)/%_eco/final.odb FORCE
	$(call hashed,$(BUILD)/$*_eco/final.def scripts/spare_sites.py,\
		python3 scripts/spare_sites.py $* $(BUILD)/$*_eco/final.def --clusters $(SPARE_CLUSTERS_$*) --out $@ > $(@D)/sites.log)

# CHANNEL
channel_spares_env = $(channel_env) BUILD=$(CS) START=$(CE)/final.odb SITES=$(CS)/sites.tsv $(channel_corners)

$(CS)/final.odb: $(CE)/final.odb $(CS)/sites.tsv FORCE
	$(call hashed,$(filter-out FORCE,$^) $(channel_sdc) $(FLOW_COMMON) flow/channel_settings.tcl flow/eco_setup.tcl flow/padding.tcl \
		flow/eco_route.tcl flow/eco_finish.tcl flow/spares.tcl flow/extract.tcl,\
		$(channel_spares_env) $(call layout,$(CS)/spares.log,flow/spares.tcl) && \
		$(call extract,$(CS)/final.def,$(CS)/final_extracted.spef,))

$(CS)/final.v $(CS)/final.def $(CS)/final_extracted.spef: $(CS)/final.odb ;

$(CS)/final.gds: $(CS)/final.odb $(channel_gds) FORCE
	$(call hashed,$(CS)/final.def $(channel_gds) flow/merge_gds.py,\
		$(call merge_gds,channel,$(CS),$(channel_gds),$(channel_lefs)))

$(CS)/channel.lef: $(CS)/final.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/abstract.tcl,\
		$(channel_env) BUILD=$(CS) $(call layout,$(CS)/abstract.log,flow/abstract.tcl))

$(CS)/channel_%.lib: $(CS)/final.odb FORCE
	$(call hashed,$< $(channel_sdc) $(FLOW_COMMON) flow/channel_timing_view.tcl,\
		$(channel_env) BUILD=$(CS) CORNER=$* LIB_FILES="$(call cell_libs,$(shell echo $* | tr a-z A-Z),RVT LVT SLVT) $(RAM_LIBS)" \
		$(call layout,$(CS)/timing_view_$*.log,flow/channel_timing_view.tcl))

# The spares keep the channel's ports, pins and outline, so its abstract must equal release 1.2's.
SPARES_ABSTRACT = $(CS)/channel.lef
spares-abstract-check: $(SPARES_ABSTRACT) $(CE)/channel.lef
	@if cmp -s $(CE)/channel.lef $(SPARES_ABSTRACT); then echo "channel abstract: unchanged by the spares"; \
	else diff $(CE)/channel.lef $(SPARES_ABSTRACT) | head -n 20; echo "channel abstract: CHANGED by the spares"; exit 1; fi

# Each abstract case must fail the comparison here too.
cases-spares-abstract: $(CS)/channel.lef
	@mkdir -p $(BUILD)/checks_spares/cases
	@for case in tests/cases/eco_abstract_*.sed; do \
		copy=$(BUILD)/checks_spares/cases/$$(basename $$case .sed).lef; \
		sed -f $$case $(CS)/channel.lef > $$copy || exit 1; \
		if cmp -s $$copy $(CS)/channel.lef; then echo "$$case: changed nothing"; exit 1; fi; \
		if $(MAKE) --no-print-directory spares-abstract-check SPARES_ABSTRACT=$$copy > $$copy.log 2>&1; \
		then echo "$$case: the check passed on a bad input"; exit 1; \
		else grep CHANGED $$copy.log; echo "$$case: failed, as it must"; fi; \
	done

# TOP
whirligig_spares_lefs = $(RAM_LEFS) $(CS)/channel.lef
whirligig_spares_env = $(whirligig_env) BUILD=$(WS) START=$(WE)/final.odb SITES=$(WS)/sites.tsv \
	MACRO_LEFS="$(whirligig_spares_lefs)" LIB_FILES="$(LAYOUT_LIBS) $(CS)/channel_ss.lib" CORNERS="slow fast" \
	LIB_FILES_SLOW="$(LAYOUT_LIBS) $(CS)/channel_ss.lib" LIB_FILES_FAST="$(FAST_LIBS) $(CS)/channel_ff.lib"

$(WS)/final.odb: $(WE)/final.odb $(WS)/sites.tsv $(CS)/channel.lef $(CS)/channel_ss.lib $(CS)/channel_ff.lib FORCE
	$(call hashed,$(filter-out FORCE,$^) $(whirligig_sdc) $(FLOW_COMMON) flow/whirligig_settings.tcl flow/eco_setup.tcl flow/padding.tcl \
		flow/eco_route.tcl flow/eco_finish.tcl flow/spares.tcl flow/extract.tcl,\
		$(whirligig_spares_env) $(call layout,$(WS)/spares.log,flow/spares.tcl) && \
		$(call extract,$(WS)/final.def,$(WS)/final_extracted.spef,$(whirligig_spares_lefs)))

$(WS)/final.v $(WS)/final.def $(WS)/final_extracted.spef: $(WS)/final.odb ;

$(WS)/final.gds: $(WS)/final.odb $(channel_gds) $(CS)/final.gds FORCE
	$(call hashed,$(WS)/final.def $(channel_gds) $(CS)/final.gds flow/merge_gds.py,\
		$(call merge_gds,whirligig,$(WS),$(channel_gds) $(CS)/final.gds,$(whirligig_spares_lefs)))

$(WS)/whirligig.lef: $(WS)/final.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/abstract.tcl,\
		$(whirligig_spares_env) $(call layout,$(WS)/abstract.log,flow/abstract.tcl))

# The top's layout with each spare cluster boxed, drawn from its GDS.
runs/whirligig_spares_clusters.png: $(WS)/final.gds FORCE
	$(call hashed,$(WS)/final.gds $(WS)/final.def scripts/spare_picture.py,\
		$(or $(PYTHON_EXE),python3) scripts/spare_picture.py $(WS)/final.gds $(WS)/final.def $@ > $(WS)/picture.log 2>&1)

# OWN CHECKS AND VIEWS
# The own checks, with the patched RTL in the reset simulation, and the views on the spare layouts
# and their sign-off runs.
spares_layouts = $(foreach level,channel whirligig,LAYOUT_$(level)=$(BUILD)/$(level)_spares RUN_$(level)=$(level)_spares)

spares-checks: eco-rtl
	$(MAKE) --no-print-directory own-checks $(spares_layouts) CHECKS=$(BUILD)/checks_spares RESET_RTL="$(strip $(eco_whirligig_rtl))"

spares-views spares-views-compare: spares-%:
	$(MAKE) --no-print-directory $* $(spares_layouts) VIEWS=$(BUILD)/views_spares

# TIMING AGAINST RELEASE 1.2
spares-timing-table:
	@python3 scripts/timing_table.py --before $(BUILD)/signoff/channel_eco $(BUILD)/signoff/whirligig_eco $(BUILD)/checks_eco/flat_timing \
		--after $(BUILD)/signoff/channel_spares $(BUILD)/signoff/whirligig_spares $(BUILD)/checks_spares/flat_timing | column -t -s '|'

# SIGN-OFF
# Release 1.2 is built where it is missing, then the spares at both levels, then each level is
# signed off whole, the channel first, and the own checks run on the spare layouts.
spares:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory spares-channel spares-whirligig spares-picture

spares-signoff: spares
	@rm -f $(BUILD)/spares_signoff.failed
	signoff run signoff/channel_spares.toml -j $(THREADS) || echo channel_spares >> $(BUILD)/spares_signoff.failed
	signoff run signoff/whirligig_spares.toml -j $(THREADS) || echo whirligig_spares >> $(BUILD)/spares_signoff.failed
	$(MAKE) --no-print-directory spares-checks || echo spares-checks >> $(BUILD)/spares_signoff.failed
	$(MAKE) --no-print-directory spares-map || echo spares-map >> $(BUILD)/spares_signoff.failed
	@if [ -s $(BUILD)/spares_signoff.failed ]; then echo "spare sign-off failed: $$(cat $(BUILD)/spares_signoff.failed)"; exit 1; fi
