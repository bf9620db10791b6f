.PHONY: grade-gds grade-power cases-grade-power grade-signoff-table cases-grade-signoff-table grade-signoff grade-release grade-flat grade-rtl grade-flow grade-channel grade-whirligig grade-views grade-channel-stitch grade-whirligig-synth grade-reference grade-pictures grade-table cases-grade cases-sram-clock release-inputs-check release-inputs-log cases-release-inputs

# RELEASE 2.0: THE 1.2 GHZ GRADE
# A new implementation of release 1.4's RTL at 0.833 ns, in release 1.4's outlines, pins and
# floorplan. It builds in folders of its own from its own constraints and settings, so that no
# stage of releases 1.1 to 1.4 sees a changed input.
C12 = $(BUILD)/channel_1200
W12 = $(BUILD)/whirligig_1200
GRADE_RTL = $(BUILD)/rtl_1200
GRADE_PATCHES = $(METAL_PATCHES)
GRADE_FLOW = $(BUILD)/flow_1200

grade-rtl: $(GRADE_RTL)/patched ;
grade-flow: $(GRADE_FLOW)/ready ;
grade-channel: $(C12)/final.gds $(C12)/channel_tt.lib grade-views ;
grade-whirligig: $(W12)/final.gds ;
grade-views: $(C12)/channel.lef $(C12)/channel_ss.lib $(C12)/channel_tt.lib $(C12)/channel_ff.lib ;
grade-channel-stitch: $(C12)/6_stitched.odb ;
grade-whirligig-synth: $(W12)/synth.v ;

# RTL
# Release 1.4's RTL: a copy of rtl/ with both patches applied in turn.
$(GRADE_RTL)/patched: FORCE
	$(call hashed,$(wildcard rtl/*.sv) $(GRADE_PATCHES),\
		rm -rf $(GRADE_RTL) && mkdir -p $(GRADE_RTL) && cp rtl/*.sv $(GRADE_RTL)/ && \
		$(foreach patch,$(GRADE_PATCHES),patch -s -p1 -d $(GRADE_RTL) < $(patch) &&) touch $@)

# FLOW
# The release flow with the grade's own scripts and settings laid over it. The grade's setup and
# settings source the release's and then change what the grade needs.
$(GRADE_FLOW)/ready: FORCE
	$(call hashed,$(wildcard flow/*.tcl flow/grade_1200/*.tcl),\
		rm -rf $(GRADE_FLOW) && mkdir -p $(GRADE_FLOW) && cp flow/*.tcl $(GRADE_FLOW)/ && \
		cp flow/grade_1200/*.tcl $(GRADE_FLOW)/ && touch $@)

grade_targets = $(foreach level,channel whirligig,$(BUILD)/$(level)_1200/$(1))
grade_files = $(addprefix $(GRADE_FLOW)/,setup.tcl floorplan_common.tcl reports.tcl $(1)_settings.tcl $(2)) flow/setup.tcl flow/$(1)_settings.tcl

# LEVELS
channel_1200_rtl = $(call design_files,channel_1200)
channel_1200_sdc = constraints/grade_1200/channel_func.sdc constraints/channel_shift.sdc constraints/channel.sdc \
	constraints/common.sdc $(SIGNOFF_HOME)/sdc.tcl
channel_1200_blocks =
channel_1200_env = $(channel_env) BUILD=$(C12) SDC=constraints/grade_1200/channel_func.sdc NETLIST=$(C12)/synth.v \
	FLOW_DIR=$(GRADE_FLOW) RELEASE_FLOW_DIR=flow SHIFT_SDC=constraints/channel_shift.sdc \
	FLOORPLAN_DEF=$(C12)/release_floorplan.def SPARES_DEF=$(CS)/final.def
channel_1200_corners = $(channel_corners)

whirligig_1200_rtl = $(call design_files,whirligig_1200)
whirligig_1200_sdc = constraints/grade_1200/whirligig_func.sdc constraints/whirligig_shift.sdc constraints/whirligig.sdc \
	constraints/common.sdc $(SIGNOFF_HOME)/sdc.tcl
whirligig_1200_blocks = $(C12)/channel.lef $(C12)/channel_ss.lib $(C12)/channel_ff.lib
channel_1200_lefs =
whirligig_1200_lefs = $(RAM_LEFS) $(C12)/channel.lef
whirligig_1200_env = $(whirligig_env) BUILD=$(W12) SDC=constraints/grade_1200/whirligig_func.sdc NETLIST=$(W12)/synth.v \
	LIB_FILES="$(LAYOUT_LIBS) $(C12)/channel_ss.lib" MACRO_LEFS="$(whirligig_1200_lefs)" \
	FLOW_DIR=$(GRADE_FLOW) RELEASE_FLOW_DIR=flow SHIFT_SDC=constraints/whirligig_shift.sdc \
	FLOORPLAN_DEF=$(W12)/release_floorplan.def SPARES_DEF=$(WS)/final.def
whirligig_1200_corners = CORNERS="slow fast" LIB_FILES_SLOW="$(LAYOUT_LIBS) $(C12)/channel_ss.lib" \
	LIB_FILES_FAST="$(FAST_LIBS) $(C12)/channel_ff.lib"

# SYNTHESIS
$(call grade_targets,synth.v): $(BUILD)/%_1200/synth.v: $(GRADE_RTL)/patched FORCE
	$(call hashed,$(GRADE_RTL)/patched $($*_1200_rtl) $($*_1200_sdc) tools/synth.tcl,\
		$(call synthesize,$*,$(@D),$($*_1200_rtl),constraints/grade_1200/$*_func.sdc,$($*_boxes)))

# FLOORPLAN, GRID AND SCAN FLOPS
# Outline, rows, tracks, pins and macro places are release 1.1's, which every later release kept.
$(call grade_targets,release_floorplan.def): $(BUILD)/%_1200/release_floorplan.def: $(BUILD)/%/1_floorplan.odb FORCE
	$(call hashed,$(BUILD)/$*/1_floorplan.def scripts/floorplan_def.py,\
		python3 scripts/floorplan_def.py $(BUILD)/$*/1_floorplan.def --macros 'channel|fakeram.*' --out $@ > $(@D)/release_floorplan.log)

$(call grade_targets,1_floorplan.odb): $(BUILD)/%_1200/1_floorplan.odb: $(BUILD)/%_1200/synth.v $(BUILD)/%_1200/release_floorplan.def $$($$*_1200_blocks) $(GRADE_FLOW)/ready FORCE
	$(call hashed,$(BUILD)/$*_1200/synth.v $(BUILD)/$*_1200/release_floorplan.def $($*_1200_blocks) $($*_1200_sdc) \
		$(call grade_files,$*,floorplan.tcl),\
		$($*_1200_env) $(call layout,$(@D)/floorplan.log,$(GRADE_FLOW)/floorplan.tcl))

$(call grade_targets,2_grid.odb): $(BUILD)/%_1200/2_grid.odb: $(BUILD)/%_1200/1_floorplan.odb FORCE
	$(call hashed,$< $(call grade_files,$*,power_grid.tcl),\
		$($*_1200_env) $(call layout,$(@D)/grid.log,$(GRADE_FLOW)/power_grid.tcl))

$(call grade_targets,3_scan.odb): $(BUILD)/%_1200/3_scan.odb: $(BUILD)/%_1200/2_grid.odb FORCE
	$(call hashed,$< $(call grade_files,$*,scan_swap.tcl),\
		$($*_1200_env) $(call layout,$(@D)/scan_swap.log,$(GRADE_FLOW)/scan_swap.tcl))

# PLACEMENT
$(call grade_targets,4_edge.odb): $(BUILD)/%_1200/4_edge.odb: $(BUILD)/%_1200/3_scan.odb FORCE
	$(call hashed,$< $($*_1200_blocks) $($*_1200_sdc) $(call grade_files,$*,edge_common.tcl $*_edge_cells.tcl),\
		$($*_1200_env) $(call layout,$(@D)/edge.log,$(GRADE_FLOW)/$*_edge_cells.tcl))

$(call grade_targets,5_global.odb): $(BUILD)/%_1200/5_global.odb: $(BUILD)/%_1200/4_edge.odb FORCE
	$(call hashed,$< $($*_1200_blocks) $($*_1200_sdc) $(call grade_files,$*,global_place.tcl),\
		$($*_1200_env) $(call layout,$(@D)/global.log,$(GRADE_FLOW)/global_place.tcl))

$(call grade_targets,6_stitched.odb): $(BUILD)/%_1200/6_stitched.odb: $(BUILD)/%_1200/5_global.odb FORCE
	$(call hashed,$< $($*_1200_blocks) $(call grade_files,$*,scan_stitch.tcl),\
		$($*_1200_env) $(call layout,$(@D)/stitch.log,$(GRADE_FLOW)/scan_stitch.tcl))

# Release 1.3's spare clusters join on their own sites once the logic is placed, and cells whose
# paths keep a margin go back to a higher threshold.
$(call grade_targets,7_placed.odb): $(BUILD)/%_1200/7_placed.odb: $(BUILD)/%_1200/6_stitched.odb $$($$*_spares_def) FORCE
	$(call hashed,$< $($*_1200_blocks) $($*_spares_def) $($*_1200_sdc) $(call grade_files,$*,place.tcl place_spares.tcl threshold.tcl),\
		$($*_1200_env) $(call layout,$(@D)/place.log,$(GRADE_FLOW)/place.tcl) && \
		$($*_1200_env) $(call layout,$(@D)/spares.log,$(GRADE_FLOW)/place_spares.tcl) && \
		$($*_1200_env) $(call layout,$(@D)/threshold.log,$(GRADE_FLOW)/threshold.tcl))

channel_spares_def = $(CS)/final.def
whirligig_spares_def = $(WS)/final.def

# CLOCK TREE
# Shift hold is padded against the shift constraints themselves (see shift_hold.tcl of the grade).
# From here on hold repair may take the kit's delay cells (see setup.tcl of the grade).
$(call grade_targets,8_tree.odb): $(BUILD)/%_1200/8_tree.odb: $(BUILD)/%_1200/7_placed.odb FORCE
	$(call hashed,$< $($*_1200_blocks) $($*_1200_sdc) $(call grade_files,$*,$*_clock_tree.tcl shift_hold.tcl),\
		$($*_1200_env) $($*_1200_corners) HOLD_DELAY_CELLS=1 $(call layout,$(@D)/tree.log,$(GRADE_FLOW)/$*_clock_tree.tcl) && \
		$($*_1200_env) $($*_1200_corners) HOLD_DELAY_CELLS=1 $(call layout,$(@D)/shift_hold.log,$(GRADE_FLOW)/shift_hold.tcl))

# GLOBAL ROUTE
$(call grade_targets,9_groute.odb): $(BUILD)/%_1200/9_groute.odb: $(BUILD)/%_1200/8_tree.odb FORCE
	$(call hashed,$< $($*_1200_blocks) $($*_1200_sdc) $(call grade_files,$*,global_route.tcl),\
		$($*_1200_env) $($*_1200_corners) HOLD_DELAY_CELLS=1 $(call layout,$(@D)/groute.log,$(GRADE_FLOW)/global_route.tcl))

# MATCHED DELAY
# Sized on global routes, one corner a session, as in the release flow.
grade_forward_session = $(channel_1200_env) FORWARD_INPUT=9_groute.odb FORWARD_OUTPUT=10_forward.odb FORWARD_SPEF= \
	CORNER=$(1) LIB_FILES="$(forward_libs_$(1))" $(call layout,$(C12)/10_forward_$(1).log,$(GRADE_FLOW)/channel_forward.tcl)

$(C12)/10_forward.odb: $(C12)/9_groute.odb FORCE
	$(call hashed,$< $(channel_1200_sdc) $(call grade_files,channel,channel_forward.tcl eco_common.tcl),\
		rm -f $(C12)/10_forward_*.tsv && $(foreach corner,fast typical slow,$(call grade_forward_session,$(corner)) &&) true)

# DETAILED ROUTE
$(call grade_targets,11_route.odb): $(BUILD)/%_1200/11_route.odb: $(BUILD)/%_1200/$$($$*_groute_database) FORCE
	$(call hashed,$< $(call grade_files,$*,detail_route.tcl),\
		$($*_1200_env) DETAIL_INPUT=$($*_groute_database) $(call layout,$(@D)/route.log,$(GRADE_FLOW)/detail_route.tcl))

# POST-ROUTE REPAIR
# On the open extractor's parasitics at both corners, hold to each level's margin with the kit's
# delay cells, on the branches that need it. In the channel it comes before the matched delay, so
# that the matched delay is the last change to the routing; at the top it is the last stage.
channel_repair_output = 12_repair.odb
whirligig_repair_output = 13_eco.odb
grade_repair = $($(1)_1200_env) $($(1)_1200_corners) HOLD_DELAY_CELLS=1 REPAIR_INPUT=11_route.odb \
	REPAIR_OUTPUT=$($(1)_repair_output) $(call layout,$(BUILD)/$(1)_1200/route_repair.log,$(GRADE_FLOW)/route_repair.tcl)

grade_repair_files = $(BUILD)/$(1)_1200/11_route.odb $($(1)_1200_blocks) $($(1)_1200_sdc) \
	$(call grade_files,$(1),route_repair.tcl eco_common.tcl)

$(C12)/12_repair.odb: $(C12)/11_route.odb FORCE
	$(call hashed,$(call grade_repair_files,channel),$(call grade_repair,channel))

$(W12)/13_eco.odb: $(W12)/11_route.odb FORCE
	$(call hashed,$(call grade_repair_files,whirligig),$(call grade_repair,whirligig))

# MATCHED DELAY ON THE ROUTED CHANNEL
# As in the release flow, three rounds on the extracted layout, since routing the resized lanes
# again moves them by a few ps; the last is the last change to the channel's routing.
grade_match_session = $(channel_1200_env) FORWARD_INPUT=$(1) FORWARD_OUTPUT=$(2) FORWARD_SPEF=$(3) CORNER=$(4) \
	LIB_FILES="$(forward_libs_$(4))" $(call layout,$(C12)/$(basename $(2))_$(4).log,$(GRADE_FLOW)/channel_forward.tcl)
grade_match = rm -f $(C12)/$(basename $(2))_*.tsv && $(call extract,$(C12)/$(basename $(1)).def,$(3)) && \
	$(foreach corner,fast typical slow,$(call grade_match_session,$(1),$(2),$(3),$(corner)) &&) true
grade_match_files = $(channel_1200_sdc) $(call grade_files,channel,channel_forward.tcl eco_common.tcl) flow/extract.tcl

$(C12)/12_eco.odb: $(C12)/12_repair.odb FORCE
	$(call hashed,$< $(grade_match_files),$(call grade_match,12_repair.odb,12_eco.odb,$(C12)/12_repair_extracted.spef))

$(C12)/12_match.odb: $(C12)/12_eco.odb FORCE
	$(call hashed,$< $(grade_match_files),$(call grade_match,12_eco.odb,12_match.odb,$(C12)/12_eco.spef))

$(C12)/13_eco.odb: $(C12)/12_match.odb FORCE
	$(call hashed,$< $(grade_match_files),$(call grade_match,12_match.odb,13_eco.odb,$(C12)/12_match.spef))

# FILL, FINAL DATABASE AND GDS
$(call grade_targets,final.odb): $(BUILD)/%_1200/final.odb: $(BUILD)/%_1200/13_eco.odb FORCE
	$(call hashed,$< $($*_1200_blocks) $($*_1200_sdc) $(call grade_files,$*,finish.tcl) flow/extract.tcl,\
		$($*_1200_env) $($*_1200_corners) $(call layout,$(@D)/finish.log,$(GRADE_FLOW)/finish.tcl) && \
		$(call extract,$(@D)/final.def,$(@D)/final_extracted.spef,$($*_1200_lefs)))

channel_1200_gds = $(channel_gds)
whirligig_1200_gds = $(channel_gds) $(C12)/final.gds
grade-gds: $(C12)/final.gds $(W12)/final.gds ;

$(call grade_targets,final.gds): $(BUILD)/%_1200/final.gds: $(BUILD)/%_1200/final.odb $$($$*_1200_gds) FORCE
	$(call hashed,$(BUILD)/$*_1200/final.def $($*_1200_gds) flow/merge_gds.py,\
		$(call merge_gds,$*,$(BUILD)/$*_1200,$($*_1200_gds),$($*_1200_lefs)))

# CHANNEL VIEWS
# The top reads the routed channel: its abstract, and its timing views on the open extractor's
# parasitics, each corner in a session of its own.
$(C12)/channel.lef: $(C12)/final.odb FORCE
	$(call hashed,$< $(call grade_files,channel,abstract.tcl),\
		$(channel_1200_env) $(call layout,$(C12)/abstract.log,$(GRADE_FLOW)/abstract.tcl))

$(C12)/channel_%.lib: $(C12)/final.odb FORCE
	$(call hashed,$< $(C12)/final_extracted.spef $(channel_1200_sdc) $(call grade_files,channel,channel_timing_view.tcl),\
		$(channel_1200_env) CORNER=$* LIB_FILES="$(call cell_libs,$(shell echo $* | tr a-z A-Z),RVT LVT SLVT) $(RAM_LIBS)" \
		$(call layout,$(C12)/timing_view_$*.log,$(GRADE_FLOW)/channel_timing_view.tcl))

# STAGE TABLES
# Worst setup slack, failing endpoints and TNS of each stage at SS in func, at placement on a trial
# tree and at global route, the channel's after its matched delay. Arguments: level, stage, database.
stage_table = $($(1)_1200_env) STAGE=$(2) DATABASE=$(3) OUT=$(BUILD)/$(1)_1200 $(4) \
	$(call layout,$(BUILD)/$(1)_1200/stages_$(2).log,scripts/grade_stages.tcl)

channel_groute_database = 10_forward.odb
whirligig_groute_database = 9_groute.odb

$(call grade_targets,stages_placed.tsv): $(BUILD)/%_1200/stages_placed.tsv: $(BUILD)/%_1200/7_placed.odb FORCE
	$(call hashed,$< $($*_1200_blocks) $($*_1200_sdc) scripts/grade_stages.tcl $(call grade_files,$*,),\
		$(call stage_table,$*,placed,7_placed.odb))

$(call grade_targets,stages_groute.tsv): $(BUILD)/%_1200/stages_groute.tsv: $(BUILD)/%_1200/$$($$*_groute_database) FORCE
	$(call hashed,$< $($*_1200_blocks) $($*_1200_sdc) scripts/grade_stages.tcl $(call grade_files,$*,),\
		$(call stage_table,$*,groute,$($*_groute_database)))

$(call grade_targets,stages_final.tsv): $(BUILD)/%_1200/stages_final.tsv: $(BUILD)/%_1200/final.odb FORCE
	$(call hashed,$< $(BUILD)/$*_1200/final_extracted.spef $($*_1200_blocks) $($*_1200_sdc) scripts/grade_stages.tcl \
		$(call grade_files,$*,),$(call stage_table,$*,final,final.odb))

# The same at FF, for the transmit window on the final extraction.
channel_1200_fast_libs = $(FAST_LIBS)
whirligig_1200_fast_libs = $(FAST_LIBS) $(C12)/channel_ff.lib

$(call grade_targets,stages_final_ff.tsv): $(BUILD)/%_1200/stages_final_ff.tsv: $(BUILD)/%_1200/final.odb FORCE
	$(call hashed,$< $(BUILD)/$*_1200/final_extracted.spef $($*_1200_blocks) $($*_1200_sdc) scripts/grade_stages.tcl \
		$(call grade_files,$*,),$(call stage_table,$*,final_ff,final.odb,LIB_FILES="$($*_1200_fast_libs)"))

$(call grade_targets,figures_final.tsv): $(BUILD)/%_1200/figures_final.tsv: $(BUILD)/%_1200/final.odb FORCE
	$(call hashed,$< scripts/grade_figures.tcl $(call grade_files,$*,),\
		$($*_1200_env) DATABASE=final.odb OUT=$@ $(call layout,$(@D)/figures_final.log,scripts/grade_figures.tcl))

# Release 1.1's layouts at 0.941 ns, read by the same script, show what the flow's estimates give
# against the sign-off figures of the plan's prediction.
GRADE_REFERENCE = $(BUILD)/grade_reference
reference_table = mkdir -p $(GRADE_REFERENCE)/$(1) && $($(1)_env) STAGE=$(2) DATABASE=$(3) OUT=$(GRADE_REFERENCE)/$(1) \
	MISSING_STAGES="{SRAM clock gate enables}" \
	$(call layout,$(GRADE_REFERENCE)/$(1)/stages_$(2).log,scripts/grade_stages.tcl)
reference_targets = $(foreach level,channel whirligig,$(GRADE_REFERENCE)/$(level)/stages_$(1).tsv)

grade-reference: $(call reference_targets,placed) $(call reference_targets,groute) $(call reference_targets,figures) ;

$(call reference_targets,placed): $(GRADE_REFERENCE)/%/stages_placed.tsv: $(BUILD)/%/7_placed.odb FORCE
	$(call hashed,$< $($*_sdc) scripts/grade_stages.tcl $(FLOW_COMMON) flow/$*_settings.tcl,\
		$(call reference_table,$*,placed,7_placed.odb))

$(call reference_targets,groute): $(GRADE_REFERENCE)/%/stages_groute.tsv: $(BUILD)/%/$$($$*_groute_database) FORCE
	$(call hashed,$< $($*_sdc) scripts/grade_stages.tcl $(FLOW_COMMON) flow/$*_settings.tcl,\
		$(call reference_table,$*,groute,$($*_groute_database)))

# PICTURES
grade_pictures = $(foreach level,channel whirligig,runs/$(level)_1200_placed.png)
grade-pictures: $(grade_pictures) ;

$(grade_pictures): runs/%_1200_placed.png: $(BUILD)/%_1200/7_placed.odb FORCE
	$(call hashed,$(BUILD)/$*_1200/7_placed.def $($*_1200_blocks) scripts/picture.tcl,\
		$($*_1200_env) STAGE=placed DEF=$(BUILD)/$*_1200/7_placed.def QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(THREADS) -exit scripts/picture.tcl > $(BUILD)/$*_1200/picture_placed.log 2>&1 \
		&& cp $(BUILD)/$*_1200/$*_placed.png $@)

# The routed channel as the releases draw it, and the routed top with each SRAM's clock gate and
# own clock buffer marked.
runs/channel_1200_routed.png: $(C12)/final.odb FORCE
	$(call hashed,$(C12)/final.def scripts/picture.tcl,\
		$(channel_1200_env) STAGE=routed DEF=$(C12)/final.def QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(THREADS) -exit scripts/picture.tcl > $(C12)/picture_routed.log 2>&1 \
		&& cp $(C12)/channel_routed.png $@)

runs/whirligig_1200_routed.png: $(W12)/final.gds FORCE
	$(call hashed,$(W12)/final.gds $(W12)/final.def scripts/grade_picture.py,\
		$(or $(PYTHON_EXE),python3) scripts/grade_picture.py $(W12)/final.gds $(W12)/final.def $@ \
		--cells 'u_clock_gate\.u_cell$$|u_macro_clock_buffer$$' --count 16 > $(W12)/picture_routed.log 2>&1)

grade-pictures: runs/channel_1200_routed.png runs/whirligig_1200_routed.png

# DESIGN FIGURES
# Cells, area by kind, utilization and threshold voltage shares at global route.
$(call grade_targets,figures_groute.tsv): $(BUILD)/%_1200/figures_groute.tsv: $(BUILD)/%_1200/$$($$*_groute_database) FORCE
	$(call hashed,$< scripts/grade_figures.tcl $(call grade_files,$*,),\
		$($*_1200_env) DATABASE=$($*_groute_database) OUT=$@ $(call layout,$(@D)/figures_groute.log,scripts/grade_figures.tcl))

$(call reference_targets,figures): $(GRADE_REFERENCE)/%/stages_figures.tsv: $(BUILD)/%/$$($$*_groute_database) FORCE
	$(call hashed,$< scripts/grade_figures.tcl $(FLOW_COMMON) flow/$*_settings.tcl,\
		mkdir -p $(@D) && $($*_env) DATABASE=$($*_groute_database) OUT=$@ $(call layout,$(@D)/figures_groute.log,scripts/grade_figures.tcl))

# TRIAL TABLE
GRADE_TRIAL = 2
grade_tables = $(foreach level,channel whirligig,$(foreach table,stages_placed.tsv stages_groute.tsv figures_groute.tsv,$(BUILD)/$(level)_1200/$(table)))

grade-table: $(grade_tables) grade-reference
	python3 scripts/grade_table.py --trial $(GRADE_TRIAL) --build $(BUILD) --out runs/grade_trial$(GRADE_TRIAL).txt
	@for level in channel whirligig; do \
		printf '\n%s WORST PATHS AT GLOBAL ROUTE (scripts/path_summary.py)\n' $$(echo $$level | tr a-z A-Z); \
		python3 scripts/path_summary.py $(BUILD)/$${level}_1200/stages_groute_paths.rpt || exit 1; \
	done >> runs/grade_trial$(GRADE_TRIAL).txt

# BAD INPUTS
# Each script of the grade's tables must fail on its case, with the case's message.
GRADE_CASES = $(BUILD)/checks_1200/cases
case_expect = "$$(sed -n 's/^\# expect: //p' $(1))"

cases-grade: $(grade_tables) grade-reference
	@rm -rf $(GRADE_CASES) && mkdir -p $(GRADE_CASES)
	@case=tests/cases/grade_paths_no_slack.sed; copy=$(GRADE_CASES)/paths.rpt; \
	sed -f $$case $(W12)/stages_groute_paths.rpt > $$copy; \
	if python3 scripts/path_summary.py $$copy > $$copy.log 2>&1; then echo "$$case: passed on a bad input"; exit 1; fi; \
	grep -F -- $(call case_expect,$$case) $$copy.log && echo "$$case: failed, as it must"
	@case=tests/cases/grade_floorplan_no_pins.sed; copy=$(GRADE_CASES)/floorplan.def; \
	sed -f $$case $(C)/1_floorplan.def > $$copy; \
	if python3 scripts/floorplan_def.py $$copy --macros 'channel|fakeram.*' --out $$copy.out > $$copy.log 2>&1; \
	then echo "$$case: passed on a bad input"; exit 1; fi; \
	grep -F -- $(call case_expect,$$case) $$copy.log && echo "$$case: failed, as it must"
	@case=tests/cases/grade_table_no_congestion.sed; copy=$(GRADE_CASES)/table; \
	for level in channel whirligig; do mkdir -p $$copy/$${level}_1200 $$copy/$$level $$copy/grade_reference/$$level && \
		cp $(BUILD)/$${level}_1200/*.tsv $(BUILD)/$${level}_1200/*.rpt $(BUILD)/$${level}_1200/*.log $$copy/$${level}_1200/ && \
		cp $(BUILD)/$$level/shift_hold.log $(BUILD)/$$level/groute.log $$copy/$$level/ && \
		cp $(GRADE_REFERENCE)/$$level/*.tsv $$copy/grade_reference/$$level/ || exit 1; done; \
	sed -i -f $$case $$copy/channel_1200/groute.log; \
	if python3 scripts/grade_table.py --trial 0 --build $$copy --out $$copy/table.txt > $$copy.log 2>&1; \
	then echo "$$case: passed on a bad input"; exit 1; fi; \
	grep -F -- $(call case_expect,$$case) $$copy.log && echo "$$case: failed, as it must"
	@case=tests/cases/grade_stages_unmatched.txt; copy=$(GRADE_CASES)/stages; mkdir -p $$copy; \
	if $(channel_1200_env) STAGE=placed DATABASE=7_placed.odb OUT=$$copy EXTRA_STAGES="$$(grep -v '^#' $$case)" \
		$(call layout,$$copy/stages.log,scripts/grade_stages.tcl); then echo "$$case: passed on a bad input"; exit 1; fi; \
	grep -F -- $(call case_expect,$$case) $$copy/stages.log && echo "$$case: failed, as it must"

# The top's tree stage, run on a copy of its placement with the script that a case names, must
# fail the SRAM clock check.
cases-sram-clock: $(W12)/7_placed.odb $(GRADE_FLOW)/ready
	@case=tests/cases/grade_sram_clock_release_tree.txt; copy=$(GRADE_CASES)/sram_clock; \
	rm -rf $$copy && mkdir -p $$copy && cp $(W12)/7_placed.odb $$copy/ || exit 1; \
	$(whirligig_1200_env) $(whirligig_1200_corners) BUILD=$$copy HOLD_DELAY_CELLS=1 \
		$(call layout,$$copy/tree.log,$$(grep -v '^#' $$case)) || { echo "$$case: the tree stage did not run"; exit 1; }; \
	if $(whirligig_1200_env) CHECK_DATABASE=$$copy/8_tree.odb $(call layout,$$copy/check.log,$(GRADE_FLOW)/sram_clock_check.tcl); \
	then echo "$$case: the check passed on a bad input"; exit 1; fi; \
	grep -F -- $(call case_expect,$$case) $$copy/check.log | head -n 2 && echo "$$case: failed, as it must"

# RELEASES UNCHANGED
# Later files must leave every stage of releases 1.1 to 2.0 with its inputs unchanged, so that none
# is redone. The releases must have been built.
RELEASE_TARGETS = channel-gds channel-views whirligig-gds eco-channel eco-whirligig spares-channel spares-whirligig metal-whirligig \
	grade-gds grade-views $(W12)/whirligig.lef
RELEASE_INPUTS_LOG = $(BUILD)/release_inputs.log

release-inputs-check:
	@$(MAKE) --no-print-directory $(RELEASE_TARGETS) > $(RELEASE_INPUTS_LOG) 2>&1 || { tail -n 20 $(RELEASE_INPUTS_LOG); exit 1; }
	@$(MAKE) --no-print-directory release-inputs-log

release-inputs-log:
	@if grep '^$(BUILD)/' $(RELEASE_INPUTS_LOG) | grep -v ': inputs unchanged$$'; then \
		echo "release stages redone: the lines above"; exit 1; fi
	@echo "$$(grep -c ': inputs unchanged$$' $(RELEASE_INPUTS_LOG)) stages of releases 1.1 to 2.0: inputs unchanged"

cases-release-inputs: $(RELEASE_INPUTS_LOG)
	@mkdir -p $(GRADE_CASES)
	@case=tests/cases/release_inputs_redone.sed; copy=$(GRADE_CASES)/release_inputs.log; \
	sed -f $$case $(RELEASE_INPUTS_LOG) > $$copy; \
	if $(MAKE) --no-print-directory release-inputs-log RELEASE_INPUTS_LOG=$$copy > $$copy.out 2>&1; \
	then echo "$$case: passed on a bad input"; exit 1; fi; \
	grep -F -- $(call case_expect,$$case) $$copy.out && echo "$$case: failed, as it must"

# FLAT TIMING
# The own flat timing check on the grade's layouts as they stand, each level written out from its
# latest DEF with parasitics estimated from placement. Its shift constraints are the releases'.
GRADE_CHECKS = $(BUILD)/checks_1200
grade-flat:
	$(MAKE) --no-print-directory check-flat-timing LAYOUT_channel=$(C12) LAYOUT_whirligig=$(W12) \
		RUN_channel=channel_1200 RUN_whirligig=whirligig_1200 CHECKS=$(GRADE_CHECKS) CONSTRAINTS=constraints/grade_1200

# SIGN-OFF TABLE
# Both levels at sign-off beside trial 2's committed table. The sign-off runs must have ended.
grade_final_tables = $(foreach level,channel whirligig,$(foreach table,stages_final.tsv figures_final.tsv,$(BUILD)/$(level)_1200/$(table)))

grade-signoff-table: $(grade_final_tables)
	python3 scripts/grade_signoff_table.py --build $(BUILD) --out runs/grade_signoff.txt

cases-grade-signoff-table: $(grade_final_tables)
	@case=tests/cases/grade_signoff_table_header.sed; copy=$(GRADE_CASES)/signoff_table; mkdir -p $$copy; \
	sed -f $$case runs/grade_trial2.txt > $$copy/trial.txt; \
	if python3 scripts/grade_signoff_table.py --build $(BUILD) --trial $$copy/trial.txt --out $$copy/table.txt > $$copy/log 2>&1; \
	then echo "$$case: passed on a bad input"; exit 1; fi; \
	grep -F -- $(call case_expect,$$case) $$copy/log && echo "$$case: failed, as it must"

# POWER
# The grade's sign-off runs by group against release 1.4's (the channel of release 1.3 and the top
# of release 1.4), whose runs must have ended.
grade_power_runs = --release $(BUILD)/signoff/channel_spares $(BUILD)/signoff/whirligig_metal \
	--grade $(BUILD)/signoff/channel_1200 $(BUILD)/signoff/whirligig_1200

grade-power:
	python3 scripts/grade_power.py $(grade_power_runs) > $(BUILD)/grade_power.txt
	@column -t -s '|' $(BUILD)/grade_power.txt | tee runs/grade_power.txt

cases-grade-power:
	@case=tests/cases/grade_power_rows_dropped.sed; copy=$(GRADE_CASES)/power/channel_1200; rm -rf $$copy; \
	mkdir -p $$copy/power && cp $(BUILD)/signoff/channel_1200/report.json $$copy/ && \
	sed -f $$case $(BUILD)/signoff/channel_1200/power/instances.tsv > $$copy/power/instances.tsv || exit 1; \
	if python3 scripts/grade_power.py --release $(BUILD)/signoff/channel_spares $(BUILD)/signoff/whirligig_metal \
		--grade $$copy $(BUILD)/signoff/whirligig_1200 > $$copy.log 2>&1; then echo "$$case: passed on a bad input"; exit 1; fi; \
	grep -F -- $(call case_expect,$$case) $$copy.log && echo "$$case: failed, as it must"

# SIGN-OFF
# Both levels to GDS, the channel's routed views first, then each level signed off whole, the
# channel first because the top reads its report, then the grade's own checks, spare delay table,
# hand-off views and records. Every step runs even after a failure, and any failure fails the
# target.
grade-signoff:
	$(MAKE) --no-print-directory grade-gds grade-views
	@rm -f $(BUILD)/grade_signoff.failed
	signoff run signoff/channel_1200.toml -j $(THREADS) || echo channel_1200 >> $(BUILD)/grade_signoff.failed
	signoff run signoff/whirligig_1200.toml -j $(THREADS) || echo whirligig_1200 >> $(BUILD)/grade_signoff.failed
	$(MAKE) --no-print-directory grade-checks || echo grade-checks >> $(BUILD)/grade_signoff.failed
	$(MAKE) --no-print-directory grade-spare-delay || echo grade-spare-delay >> $(BUILD)/grade_signoff.failed
	$(MAKE) --no-print-directory grade-handoff-views || echo grade-handoff-views >> $(BUILD)/grade_signoff.failed
	$(MAKE) --no-print-directory grade-signoff-table grade-power grade-pictures || echo grade-records >> $(BUILD)/grade_signoff.failed
	@if [ -s $(BUILD)/grade_signoff.failed ]; then echo "grade sign-off failed: $$(cat $(BUILD)/grade_signoff.failed)"; exit 1; fi

# Both configurations again under the release bars, each in a folder of its own.
GRADE_RELEASE = $(BUILD)/signoff_release
grade-release:
	@rm -f $(BUILD)/grade_release.failed
	$(foreach level,channel whirligig,signoff run signoff/$(level)_1200.toml --release -j $(THREADS) \
		--out $(GRADE_RELEASE)/$(level)_1200 || echo $(level)_1200 >> $(BUILD)/grade_release.failed;)
	@if [ -s $(BUILD)/grade_release.failed ]; then echo "grade release failed: $$(cat $(BUILD)/grade_release.failed)"; exit 1; fi

include grade_checks.mk
