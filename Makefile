include tools/tools.mk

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
channel_global_input = 4_edge.odb
channel_env = LEVEL=channel BUILD=$(C) SDC=constraints/channel_func.sdc NETLIST=$(C)/synth.v \
	SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) LIB_FILES="$(LAYOUT_LIBS)" MACRO_LEFS=""

whirligig_rtl = $(call design_files,whirligig)
whirligig_sdc = $(wildcard constraints/whirligig*.sdc) constraints/common.sdc $(SIGNOFF_HOME)/sdc.tcl
whirligig_boxes = channel
whirligig_blocks = $(C)/channel.lef $(C)/channel_ss.lib
whirligig_global_input = 3_scan.odb
whirligig_env = LEVEL=whirligig BUILD=$(W) SDC=constraints/whirligig_func.sdc NETLIST=$(W)/synth.v \
	SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) LIB_FILES="$(LAYOUT_LIBS) $(C)/channel_ss.lib" \
	MACRO_LEFS="$(RAM_LEFS) $(C)/channel.lef"

FLOW_COMMON = flow/setup.tcl flow/floorplan_common.tcl

# CONTENT HASHES
# A stage runs only when the sum over its inputs' content and its command has changed.
define hashed
	@mkdir -p $(@D) $(BUILD)/sums
	@sum=$$( { sha256sum $(1); echo '$(subst ','\'',$(2))'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD)/sums/$(subst /,_,$@); \
	if [ -f $@ ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$sum" ]; then \
		echo "$@: inputs unchanged"; \
	else \
		rm -f $$stamp; echo "$@"; \
		$(2) && echo $$sum > $$stamp; \
	fi
endef

.PHONY: FORCE synth floorplan place views pictures ci-flow clean
.SECONDARY:
FORCE:

synth: channel-synth whirligig-synth
floorplan: channel-floorplan whirligig-floorplan
place: channel-place whirligig-place
views: channel-views
pictures: channel-picture whirligig-picture

%-synth: $(BUILD)/%/synth.v ;
%-floorplan: $(BUILD)/%/1_floorplan.odb ;
%-grid: $(BUILD)/%/2_grid.odb ;
%-scan: $(BUILD)/%/3_scan.odb ;
%-edge: $(BUILD)/%/4_edge.odb ;
%-global: $(BUILD)/%/5_global.odb ;
%-stitch: $(BUILD)/%/6_stitched.odb ;
%-place: $(BUILD)/%/7_placed.odb ;
%-picture: runs/%_placed.png ;
channel-views: $(C)/channel.lef $(C)/channel_ss.lib $(C)/channel_tt.lib $(C)/channel_ff.lib

# SYNTHESIS
.SECONDEXPANSION:
$(BUILD)/%/synth.v: FORCE
	$(call hashed,$($*_rtl) $($*_sdc) tools/synth.tcl,\
		$(call synthesize,$*,$(@D),$($*_rtl),constraints/$*_func.sdc,$($*_boxes)))

# LAYOUT STAGES
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $$($$*_blocks) FORCE
	$(call hashed,$(filter-out FORCE,$^) $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/$*_floorplan.tcl,\
		$($*_env) $(call layout,$(@D)/floorplan.log,flow/$*_floorplan.tcl))

$(BUILD)/%/2_grid.odb: $(BUILD)/%/1_floorplan.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/$*_settings.tcl flow/power_grid.tcl,\
		$($*_env) $(call layout,$(@D)/grid.log,flow/power_grid.tcl))

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_grid.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/$*_settings.tcl flow/scan_swap.tcl,\
		$($*_env) $(call layout,$(@D)/scan_swap.log,flow/scan_swap.tcl))

# Capture and transmit flops of the channel are set behind their pins ahead of global placement.
$(C)/4_edge.odb: $(C)/3_scan.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/channel_settings.tcl flow/channel_edge_cells.tcl,\
		$(channel_env) $(call layout,$(C)/edge.log,flow/channel_edge_cells.tcl))

$(BUILD)/%/5_global.odb: $(BUILD)/%/$$($$*_global_input) FORCE
	$(call hashed,$< $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/global_place.tcl,\
		$($*_env) GLOBAL_INPUT=$($*_global_input) $(call layout,$(@D)/global.log,flow/global_place.tcl))

$(BUILD)/%/6_stitched.odb: $(BUILD)/%/5_global.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/$*_settings.tcl flow/scan_stitch.tcl,\
		$($*_env) $(call layout,$(@D)/stitch.log,flow/scan_stitch.tcl))

$(BUILD)/%/7_placed.odb: $(BUILD)/%/6_stitched.odb FORCE
	$(call hashed,$< $($*_sdc) $(FLOW_COMMON) flow/$*_settings.tcl flow/place.tcl,\
		$($*_env) $(call layout,$(@D)/place.log,flow/place.tcl))

# CHANNEL VIEWS
# Each corner's view is written in a session of its own, since a session with several
# corners gives every view the slow clock-to-output.
$(C)/channel.lef: $(C)/7_placed.odb FORCE
	$(call hashed,$< $(FLOW_COMMON) flow/channel_abstract.tcl,\
		$(channel_env) $(call layout,$(C)/abstract.log,flow/channel_abstract.tcl))

$(C)/channel_%.lib: $(C)/7_placed.odb FORCE
	$(call hashed,$< $(channel_sdc) $(FLOW_COMMON) flow/channel_timing_view.tcl,\
		$(channel_env) CORNER=$* LIB_FILES="$(call cell_libs,$(shell echo $* | tr a-z A-Z),RVT LVT SLVT) $(RAM_LIBS)" \
		$(call layout,$(C)/timing_view_$*.log,flow/channel_timing_view.tcl))

# PICTURES
runs/%_placed.png: $(BUILD)/%/7_placed.odb FORCE
	$(call hashed,$(BUILD)/$*/7_placed.def $($*_blocks) scripts/picture.tcl,\
		$($*_env) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit scripts/picture.tcl \
		> $(BUILD)/$*/picture.log 2>&1 && cp $(BUILD)/$*/$*_placed.png $@)

# CI
# The channel through global placement and scan stitching, stopped by the checks on constraints, macros and supplies.
ci-flow: channel-stitch
	$(channel_env) SDC_MODES="constraints/channel_func.sdc constraints/channel_shift.sdc" \
		$(call layout,$(C)/checks.log,flow/checks.tcl) || { grep -E "CHECK FAILED|Error" $(C)/checks.log; exit 1; }
	@grep "checks passed" $(C)/checks.log

clean:
	rm -rf $(C) $(W) $(BUILD)/sums
