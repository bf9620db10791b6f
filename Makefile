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
%-forward: $(BUILD)/%/10_forward.odb ;
%-route: $(BUILD)/%/11_route.odb ;
%-eco: $(BUILD)/%/13_eco.odb ;
%-final: $(BUILD)/%/final.odb ;
%-gds: $(BUILD)/%/final.gds ;
%-picture: runs/%_placed.png runs/%_routed.png ;
channel-views channel_1200-views: %-views: $(BUILD)/%/channel.lef $(BUILD)/%/channel_ss.lib $(BUILD)/%/channel_tt.lib \
	$(BUILD)/%/channel_ff.lib ;

# EXTRACTION
# A routed layout is extracted by the open extractor, which sign-off runs too. Arguments: DEF,
# SPEF, macro LEF files.
extract = MACRO_LEFS="$(3)" DEF=$(1) SPEF=$(2) \
	openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(basename $(2))_extract.log 2>&1

# GDS
# KLayout finds LEF files from the DEF's folder, so they are given with full paths. Arguments: top
# cell, folder, GDS files, macro LEF files.
merge_gds = klayout -zz -rd top=$(1) -rd def_file=$(2)/final.def \
	-rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(4))" \
	-rd gds_files="$(3)" -rd allow_empty="fakeram.*" -rd output=$(2)/final.gds -r flow/merge_gds.py > $(2)/gds.log 2>&1

.SECONDEXPANSION:

include layout.mk
include views.mk
include grade_checks.mk clocks_checks.mk spare_checks.mk
include release.mk

# CI
# The channel through global placement and scan stitching, stopped by the checks on constraints, macros and supplies.
ci-flow: channel-stitch
	$(channel_env) SDC_MODES="constraints/channel_func.sdc constraints/channel_shift.sdc" \
		$(call layout,$(C)/checks.log,flow/checks.tcl) || { grep -E "CHECK FAILED|Error" $(C)/checks.log; exit 1; }
	@grep "checks passed" $(C)/checks.log

clean:
	rm -rf $(C) $(W) $(C12) $(W12) $(LAYOUT_FLOW) $(BUILD)/sums
