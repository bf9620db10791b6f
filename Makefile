include tools/tools.mk
include ci.mk
include checks.mk
include periods.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
THREADS = 4
SCAN_CHAIN_LIMIT = 700
BUILD = build

export FLOW_HOME PLATFORM_DIR
export FLOW_DIR = $(CURDIR)/flow

# LIBRARIES
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,$(2),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
RAM_LIBS = $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x64.lib
RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SYNTH_LIBS = $(call cell_libs,SS,RVT LVT) $(RAM_LIBS)

# Layout may also take SLVT, where repair finds no other way; its share is held to 35%.
LAYOUT_LIBS = $(call cell_libs,SS,RVT LVT SLVT) $(RAM_LIBS)
FAST_LIBS = $(call cell_libs,FF,RVT LVT SLVT) $(RAM_LIBS)
TYPICAL_LIBS = $(call cell_libs,TT,RVT LVT SLVT) $(RAM_LIBS)

# Only DFFHQNx1 is left for flops, the cell that scan swaps for SDFHx1, and
# DFFASRHQNx1 for the reset synchronizers, which stay out of scan.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL*

# LEVELS
C = $(BUILD)/channel
W = $(BUILD)/whirligig
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

channel_rtl = $(call design_files,channel)
channel_sdc = $(wildcard constraints/channel*.sdc) constraints/common.sdc $(SIGNOFF_HOME)/sdc.tcl
channel_boxes =
channel_blocks =
channel_lefs =
channel_env = LEVEL=channel BUILD=$(C) SDC=constraints/channel_func.sdc NETLIST=$(C)/synth.v \
	SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) LIB_FILES="$(LAYOUT_LIBS)" MACRO_LEFS="$(channel_lefs)"
channel_detail_input = 10_forward.odb
channel_gds = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
channel_corners = CORNERS="slow fast" LIB_FILES_SLOW="$(LAYOUT_LIBS)" LIB_FILES_FAST="$(FAST_LIBS)"

whirligig_rtl = $(call design_files,whirligig)
whirligig_sdc = $(wildcard constraints/whirligig*.sdc) constraints/common.sdc $(SIGNOFF_HOME)/sdc.tcl
whirligig_boxes = channel
whirligig_blocks = $(C)/channel.lef $(C)/channel_ss.lib $(C)/channel_ff.lib
whirligig_lefs = $(RAM_LEFS) $(C)/channel.lef
whirligig_env = LEVEL=whirligig BUILD=$(W) SDC=constraints/whirligig_func.sdc NETLIST=$(W)/synth.v \
	SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) LIB_FILES="$(LAYOUT_LIBS) $(C)/channel_ss.lib" MACRO_LEFS="$(whirligig_lefs)"
whirligig_detail_input = 9_groute.odb
whirligig_gds = $(channel_gds) $(C)/final.gds
whirligig_corners = CORNERS="slow fast" LIB_FILES_SLOW="$(LAYOUT_LIBS) $(C)/channel_ss.lib" \
	LIB_FILES_FAST="$(FAST_LIBS) $(C)/channel_ff.lib"

FLOW_COMMON = flow/setup.tcl flow/floorplan_common.tcl flow/reports.tcl

# CONTENT HASHES
# A stage runs only when the sum over its inputs' content and its command has changed. The thread
# count is left out of the sum, because the tools give the same layout with any count.
unthreaded = $(subst -threads $(THREADS),,$(subst THREADS=$(THREADS),,$(1)))
define hashed
	@mkdir -p $(@D) $(BUILD)/sums
	@sum=$$( { sha256sum $(1); echo '$(subst ','\'',$(call unthreaded,$(2)))'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD)/sums/$(subst /,_,$@); \
	if [ -f $@ ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$sum" ]; then \
		echo "$@: inputs unchanged"; \
	else \
		rm -f $$stamp; echo "$@"; \
		$(2) && echo $$sum > $$stamp; \
	fi
endef

.PHONY: FORCE synth floorplan place route views pictures ci-flow signoff clean
.SECONDARY:
FORCE:

synth: channel-synth whirligig-synth
floorplan: channel-floorplan whirligig-floorplan
place: channel-place whirligig-place
route: channel-gds whirligig-gds
pictures: channel-picture whirligig-picture

%-synth: $(BUILD)/%/synth.v ;
%-floorplan: $(BUILD)/%/1_floorplan.odb ;
%-grid: $(BUILD)/%/2_grid.odb ;
%-scan: $(BUILD)/%/3_scan.odb ;
%-edge: $(BUILD)/%/4_edge.odb ;
%-global: $(BUILD)/%/5_global.odb ;
%-stitch: $(BUILD)/%/6_stitched.odb ;
%-place: $(BUILD)/%/7_placed.odb ;
%-tree: $(BUILD)/%/8_tree.odb ;
%-groute: $(BUILD)/%/9_groute.odb ;
channel-forward: $(C)/10_forward.odb ;
%-route: $(BUILD)/%/11_route.odb ;
%-eco: $(BUILD)/%/13_eco.odb ;
%-final: $(BUILD)/%/final.odb ;
%-gds: $(BUILD)/%/final.gds ;
%-picture: runs/%_placed.png runs/%_routed.png ;
channel-views: $(C)/channel.lef $(C)/channel_ss.lib $(C)/channel_tt.lib $(C)/channel_ff.lib

# SYNTHESIS
.SECONDEXPANSION:
$(BUILD)/%/synth.v: FORCE
	$(call hashed,$($*_rtl) $($*_sdc) tools/synth.tcl,\
		$(call synthesize,$*,$(@D),$($*_rtl),constraints/$*_func.sdc,$($*_boxes)))

# FLOORPLAN, GRID AND SCAN FLOPS
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $$($$*_blocks) FORCE
	$(call hashed,$(filter-out FORCE,$^) $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/$*_floorplan.tcl,\
		$($*_env) $(call layout,$(@D)/floorplan.log,flow/$*_floorplan.tcl))

$(BUILD)/%/2_grid.odb: $(BUILD)/%/1_floorplan.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/$*_settings.tcl flow/power_grid.tcl,\
		$($*_env) $(call layout,$(@D)/grid.log,flow/power_grid.tcl))

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_grid.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/$*_settings.tcl flow/scan_swap.tcl,\
		$($*_env) $(call layout,$(@D)/scan_swap.log,flow/scan_swap.tcl))

# PLACEMENT
# Port buffers, and in the channel the capture and transmit flops, are set at their pins ahead of
# global placement.
$(BUILD)/%/4_edge.odb: $(BUILD)/%/3_scan.odb FORCE
	$(call hashed,$< $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/edge_common.tcl flow/$*_edge_cells.tcl,\
		$($*_env) $(call layout,$(@D)/edge.log,flow/$*_edge_cells.tcl))

$(BUILD)/%/5_global.odb: $(BUILD)/%/4_edge.odb FORCE
	$(call hashed,$< $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/global_place.tcl,\
		$($*_env) $(call layout,$(@D)/global.log,flow/global_place.tcl))

$(BUILD)/%/6_stitched.odb: $(BUILD)/%/5_global.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/$*_settings.tcl flow/scan_stitch.tcl,\
		$($*_env) $(call layout,$(@D)/stitch.log,flow/scan_stitch.tcl))

$(BUILD)/%/7_placed.odb: $(BUILD)/%/6_stitched.odb FORCE
	$(call hashed,$< $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/place.tcl,\
		$($*_env) $(call layout,$(@D)/place.log,flow/place.tcl))

# CLOCK TREE
# Both corners are loaded from the clock tree on, so that hold is repaired at SS and FF, in func
# and then in shift.
$(BUILD)/%/8_tree.odb: $(BUILD)/%/7_placed.odb FORCE
	$(call hashed,$< $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/$*_clock_tree.tcl flow/shift_hold.tcl,\
		$($*_env) $($*_corners) $(call layout,$(@D)/tree.log,flow/$*_clock_tree.tcl) && \
		$($*_env) $($*_corners) $(call layout,$(@D)/shift_hold.log,flow/shift_hold.tcl))

# ROUTING
$(BUILD)/%/9_groute.odb: $(BUILD)/%/8_tree.odb FORCE
	$(call hashed,$< $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/global_route.tcl,\
		$($*_env) $($*_corners) $(call layout,$(@D)/groute.log,flow/global_route.tcl))

# EXTRACTION
# A routed layout is extracted by the open extractor, which sign-off runs too. Arguments: DEF,
# SPEF, macro LEF files.
extract = MACRO_LEFS="$(3)" DEF=$(1) SPEF=$(2) \
	openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(basename $(2))_extract.log 2>&1

# The matched delay is sized on global routes, in sessions of one corner each, fast and typical
# first, then slow, which chooses. The same step runs again as an ECO on the routed layout, read
# with extracted parasitics. Arguments: input, output, parasitics of a routed input.
forward_libs_fast = $(FAST_LIBS)
forward_libs_typical = $(TYPICAL_LIBS)
forward_libs_slow = $(LAYOUT_LIBS)
forward_session = $(channel_env) FORWARD_INPUT=$(1) FORWARD_OUTPUT=$(2) FORWARD_SPEF=$(3) CORNER=$(4) \
	LIB_FILES="$(forward_libs_$(4))" $(call layout,$(C)/$(basename $(2))_$(4).log,flow/channel_forward.tcl)
match_delay = rm -f $(C)/$(basename $(2))_*.tsv && \
	$(if $(3),$(call extract,$(C)/$(basename $(1)).def,$(3)) &&) \
	$(foreach corner,fast typical slow,$(call forward_session,$(1),$(2),$(3),$(corner)) &&) true

$(C)/10_forward.odb: $(C)/9_groute.odb FORCE
	$(call hashed,$< $(channel_sdc) $(FLOW_COMMON) flow/channel_settings.tcl flow/channel_forward.tcl,\
		$(call match_delay,9_groute.odb,10_forward.odb))

$(BUILD)/%/11_route.odb: $(BUILD)/%/$$($$*_detail_input) FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/$*_settings.tcl flow/detail_route.tcl,\
		$($*_env) DETAIL_INPUT=$($*_detail_input) $(call layout,$(@D)/route.log,flow/detail_route.tcl))

# ECO
# Routing the resized lanes again moves them by a few ps, so the matched-delay ECO runs three times.
$(C)/12_eco.odb: $(C)/11_route.odb FORCE
	$(call hashed,$< $(channel_sdc) $(FLOW_COMMON) flow/channel_settings.tcl flow/channel_forward.tcl flow/extract.tcl,\
		$(call match_delay,11_route.odb,12_eco.odb,$(C)/11_route.spef))

$(C)/12_match.odb: $(C)/12_eco.odb FORCE
	$(call hashed,$< $(channel_sdc) $(FLOW_COMMON) flow/channel_settings.tcl flow/channel_forward.tcl flow/extract.tcl,\
		$(call match_delay,12_eco.odb,12_match.odb,$(C)/12_eco.spef))

$(C)/13_eco.odb: $(C)/12_match.odb FORCE
	$(call hashed,$< $(channel_sdc) $(FLOW_COMMON) flow/channel_settings.tcl flow/channel_forward.tcl flow/extract.tcl,\
		$(call match_delay,12_match.odb,13_eco.odb,$(C)/12_match.spef))

$(W)/13_eco.odb: $(W)/11_route.odb FORCE
	$(call hashed,$< $(whirligig_sdc) $(FLOW_COMMON) flow/whirligig_settings.tcl flow/eco.tcl,\
		$(whirligig_env) $(whirligig_corners) $(call layout,$(W)/eco.log,flow/eco.tcl))

# FILL, FINAL DATABASE AND GDS
# The final parasitics, which the views and the hand-off take, come from the open extractor.
$(BUILD)/%/final.odb: $(BUILD)/%/13_eco.odb FORCE
	$(call hashed,$< $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/finish.tcl flow/extract.tcl,\
		$($*_env) $($*_corners) $(call layout,$(@D)/finish.log,flow/finish.tcl) && \
		$(call extract,$(@D)/final.def,$(@D)/final_extracted.spef,$($*_lefs)))

# KLayout finds LEF files from the DEF's folder, so they are given with full paths. Arguments: top
# cell, folder, GDS files, macro LEF files.
merge_gds = klayout -zz -rd top=$(1) -rd def_file=$(2)/final.def \
	-rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(4))" \
	-rd gds_files="$(3)" -rd allow_empty="fakeram.*" -rd output=$(2)/final.gds -r flow/merge_gds.py > $(2)/gds.log 2>&1

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $$($$*_gds) FORCE
	$(call hashed,$(BUILD)/$*/final.def $($*_gds) flow/merge_gds.py,\
		$(call merge_gds,$*,$(BUILD)/$*,$($*_gds),$($*_lefs)))

# ABSTRACTS AND TIMING VIEWS
# Each corner's view is written in a session of its own, since a session with several corners
# gives every view the slow clock-to-output.
$(C)/channel.lef $(W)/whirligig.lef: %.lef: $$(@D)/final.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/abstract.tcl,\
		$($(notdir $*)_env) $(call layout,$(@D)/abstract.log,flow/abstract.tcl))

$(C)/channel_%.lib: $(C)/final.odb FORCE
	$(call hashed,$< $(channel_sdc) $(FLOW_COMMON) flow/channel_timing_view.tcl,\
		$(channel_env) CORNER=$* LIB_FILES="$(call cell_libs,$(shell echo $* | tr a-z A-Z),RVT LVT SLVT) $(RAM_LIBS)" \
		$(call layout,$(C)/timing_view_$*.log,flow/channel_timing_view.tcl))

# PICTURES
runs/%_placed.png: $(BUILD)/%/7_placed.odb FORCE
	$(call hashed,$(BUILD)/$*/7_placed.def $($*_blocks) scripts/picture.tcl,\
		$($*_env) STAGE=placed DEF=$(BUILD)/$*/7_placed.def QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(THREADS) -exit scripts/picture.tcl > $(BUILD)/$*/picture_placed.log 2>&1 \
		&& cp $(BUILD)/$*/$*_placed.png $@)

runs/%_routed.png: $(BUILD)/%/final.odb FORCE
	$(call hashed,$(BUILD)/$*/final.def $($*_blocks) scripts/picture.tcl,\
		$($*_env) STAGE=routed DEF=$(BUILD)/$*/final.def QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(THREADS) -exit scripts/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1 \
		&& cp $(BUILD)/$*/$*_routed.png $@)

include views.mk
include eco.mk
include spares.mk
include metal.mk
include grade.mk
include clocks.mk clocks_checks.mk clocks_views.mk clocks_diagnosis.mk

# SIGN-OFF
# Both levels are built to GDS, ECOs included, then each is signed off whole, one at a time, and
# the project's own checks run. Release 1.2's ECO and its sign-off follow, then release 1.3's
# spares and theirs, then release 1.4's metal-only fix and its, then release 2.0, the 1.2 GHz
# grade. Every step runs even after a failure, and any failure fails the target.
signoff:
	$(MAKE) --no-print-directory channel-gds channel-views whirligig-gds
	@rm -f $(BUILD)/signoff.failed
	signoff run signoff/channel.toml -j $(THREADS) || echo channel >> $(BUILD)/signoff.failed
	signoff run signoff/whirligig.toml -j $(THREADS) || echo whirligig >> $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory own-checks || echo own-checks >> $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory eco-signoff || echo eco-signoff >> $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory spares-signoff || echo spares-signoff >> $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory metal-signoff || echo metal-signoff >> $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory grade-signoff || echo grade-signoff >> $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory clocks-signoff || echo clocks-signoff >> $(BUILD)/signoff.failed
	@if [ -s $(BUILD)/signoff.failed ]; then echo "sign-off failed: $$(cat $(BUILD)/signoff.failed)"; exit 1; fi

# CI
# The channel through global placement and scan stitching, stopped by the checks on constraints, macros and supplies.
ci-flow: channel-stitch
	$(channel_env) SDC_MODES="constraints/channel_func.sdc constraints/channel_shift.sdc" \
		$(call layout,$(C)/checks.log,flow/checks.tcl) || { grep -E "CHECK FAILED|Error" $(C)/checks.log; exit 1; }
	@grep "checks passed" $(C)/checks.log

clean:
	rm -rf $(C) $(W) $(BUILD)/sums
