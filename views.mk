.PHONY: views views-compare cases-views eco-views eco-views-compare

# TIMING VIEWS BY MODE
# The channel's func views keep the names that the top and sign-off read (channel_ss.lib and so on).
# Shift views, and the top's views of both modes, are written here, each mode and corner in a
# session of its own. The top links each channel by the channel's view of the same mode and corner,
# so that the top's model carries the paths inside the channels.
VIEW_CORNERS = ss tt ff
corner_libs = $(call cell_libs,$(shell echo $(1) | tr a-z A-Z),RVT LVT SLVT) $(RAM_LIBS)
timing_view = $(LAYOUT_$(1))/$(1)_$(if $(filter shift,$(2)),shift_)$(3).lib

# A level's flow settings name the release folders, which are swapped here for the layouts' own.
layout_env = $(subst $(C),$(LAYOUT_channel),$(subst $(W),$(LAYOUT_whirligig),$($(1)_env)))

# Each mode's constraints folder. A grade names its own for func, and its files join the inputs.
VIEW_CONSTRAINTS_func = constraints
VIEW_CONSTRAINTS_shift = constraints
view_constraint_files = $(if $(filter-out constraints,$(VIEW_CONSTRAINTS_$(1))), $(wildcard $(VIEW_CONSTRAINTS_$(1))/*.sdc))

# Arguments: level, mode, corner, views of the level's blocks.
mode_timing_view = $(call hashed,$(LAYOUT_$(1))/final.odb $(LAYOUT_$(1))/final_extracted.spef $(4) $($(1)_sdc)$(call view_constraint_files,$(2)) \
	$(FLOW_COMMON) flow/mode_timing_view.tcl,\
	$(call layout_env,$(1)) SDC=$(VIEW_CONSTRAINTS_$(2))/$(1)_$(2).sdc CORNER=$(3) VIEW=$(notdir $(basename $@)) VIEW_BLOCKS="$($(1)_boxes)" \
	LIB_FILES="$(call corner_libs,$(3)) $(4)" $(call layout,$(LAYOUT_$(1))/timing_view_$(2)_$(3).log,flow/mode_timing_view.tcl))

channel_shift_views = $(foreach corner,$(VIEW_CORNERS),$(call timing_view,channel,shift,$(corner)))
whirligig_func_views = $(foreach corner,$(VIEW_CORNERS),$(call timing_view,whirligig,func,$(corner)))
whirligig_shift_views = $(foreach corner,$(VIEW_CORNERS),$(call timing_view,whirligig,shift,$(corner)))

$(channel_shift_views): $(LAYOUT_channel)/channel_shift_%.lib: $(LAYOUT_channel)/final.odb FORCE
	$(call mode_timing_view,channel,shift,$*)

$(whirligig_func_views): $(LAYOUT_whirligig)/whirligig_%.lib: $(LAYOUT_whirligig)/final.odb $(LAYOUT_channel)/channel_%.lib FORCE
	$(call mode_timing_view,whirligig,func,$*,$(LAYOUT_channel)/channel_$*.lib)

$(whirligig_shift_views): $(LAYOUT_whirligig)/whirligig_shift_%.lib: $(LAYOUT_whirligig)/final.odb \
	$(LAYOUT_channel)/channel_shift_%.lib FORCE
	$(call mode_timing_view,whirligig,shift,$*,$(LAYOUT_channel)/channel_shift_$*.lib)

# HAND-OFF VIEWS
# Each level's GDS, abstract, netlist and parasitics from its final database, its timing views by
# mode and corner, and both modes' constraints with the files that they source. The kit has one set
# of extraction rules, so the SS and FF parasitics are the same extraction.
VIEWS ?= $(BUILD)/views
VIEW_LEVELS = channel whirligig
level_timing_views = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(call timing_view,$(1),$(mode),$(corner))))
handoff_files = $(addprefix $(LAYOUT_$(1))/,final.gds $(1).lef final.v final_extracted.spef) $(call level_timing_views,$(1))

# The final netlist and parasitics are written with the final database.
$(BUILD)/%/final.v $(BUILD)/%/final_extracted.spef: $(BUILD)/%/final.odb ;

# Each level's func constraints. A grade hands off its own, written out whole.
VIEW_FUNC_SDC_channel = constraints/channel_func.sdc
VIEW_FUNC_SDC_whirligig = constraints/whirligig_func.sdc

# Arguments: level.
copy_views = mkdir -p $(VIEWS)/$(1) && \
	cp $(LAYOUT_$(1))/final.gds $(VIEWS)/$(1)/$(1).gds && \
	cp $(LAYOUT_$(1))/$(1).lef $(call level_timing_views,$(1)) $(VIEWS)/$(1)/ && \
	cp $(LAYOUT_$(1))/final.v $(VIEWS)/$(1)/$(1).v && \
	cp $(LAYOUT_$(1))/final_extracted.spef $(VIEWS)/$(1)/$(1)_ss.spef && \
	cp $(LAYOUT_$(1))/final_extracted.spef $(VIEWS)/$(1)/$(1)_ff.spef && \
	cp $(VIEW_FUNC_SDC_$(1)) constraints/$(1)_shift.sdc constraints/$(1).sdc constraints/common.sdc \
		$(SIGNOFF_HOME)/sdc.tcl $(VIEWS)/$(1)/

views: $(foreach level,$(VIEW_LEVELS),$(call handoff_files,$(level)))
	rm -rf $(VIEWS)
	$(foreach level,$(VIEW_LEVELS),$(call copy_views,$(level)) &&) true
	python3 scripts/views.py manifest $(VIEWS) $(VIEW_LEVELS)

# ABSTRACT AGAINST FLAT
# The top's views of each mode beside flat timing of the hand-off netlists and parasitics in that
# mode, at SS and FF. One receive lane, one host input and one host output stand for their classes.
VIEW_RECEIVE_LANE = tsv_rx_data[0]
VIEW_HOST_INPUT = host_wr_data[0]
VIEW_HOST_OUTPUT = host_rd_data[0]
COMPARISON = $(VIEWS)/comparison
upper = $(subst s,S,$(subst f,F,$(1)))

# Arguments: mode, corner.
view_flat_session = env MODE=$(1) CORNER=$(call upper,$(2)) OUT=$(COMPARISON)/$(1) LIB_FILES="$(corner_libs_$(call upper,$(2)))" \
	CHANNEL_NETLIST=$(VIEWS)/channel/channel.v TOP_NETLIST=$(VIEWS)/whirligig/whirligig.v \
	CHANNEL_SPEF=$(VIEWS)/channel/channel_$(2).spef TOP_SPEF=$(VIEWS)/whirligig/whirligig_$(2).spef \
	RECEIVE_LANE='$(VIEW_RECEIVE_LANE)' HOST_INPUT='$(VIEW_HOST_INPUT)' HOST_OUTPUT='$(VIEW_HOST_OUTPUT)' \
	timeout $(STA_TIMEOUT) sta -no_splash -threads $(STA_THREADS) -exit scripts/view_flat_figures.tcl \
	> $(COMPARISON)/$(1)/flat_$(call upper,$(2)).log 2>&1 \
	|| echo "flat timing in $(1) at $(call upper,$(2)) failed: see $(COMPARISON)/$(1)/flat_$(call upper,$(2)).log"

views-compare: views
	@rm -rf $(COMPARISON) && mkdir -p $(COMPARISON)/func $(COMPARISON)/shift
	@$(foreach mode,func shift,$(foreach corner,ss ff,$(call view_flat_session,$(mode),$(corner)) &)) wait
	@status=0; for mode in func shift; do \
		echo "$$mode:"; python3 scripts/views.py compare $(VIEWS) $(COMPARISON)/$$mode whirligig --mode $$mode || status=1; \
	done; exit $$status

# BAD INPUTS
# Each case is a copy of the views with one view edited by sed (views_*.sed, the view named in a
# 'view:' comment) or left out (views_*.missing, a view a line), and the manifest must fail on it
# with the line named in its 'expect:' comment.
VIEW_CASES = $(wildcard tests/cases/views_*.sed tests/cases/views_*.missing)

cases-views:
	@test -n "$(VIEW_CASES)" || { echo "no view cases"; exit 1; }
	@for case in $(VIEW_CASES); do \
		copy=$(CASES)/$$(basename $$case); rm -rf $$copy && mkdir -p $$copy || exit 1; \
		for level in $(VIEW_LEVELS); do cp -rs $(abspath $(VIEWS))/$$level $$copy/ || exit 1; done; \
		case $$case in \
		*.sed) view=$$(sed -n 's/^# view: //p' $$case); rm -f $$copy/$$view; \
			sed -f $$case $(VIEWS)/$$view > $$copy/$$view || exit 1;; \
		*.missing) for view in $$(grep -v '^#' $$case); do rm -f $$copy/$$view; done;; \
		esac; \
		expect="$$(sed -n 's/^# expect: //p' $$case)"; \
		python3 scripts/views.py manifest $$copy $(VIEW_LEVELS) > $$copy.log 2>&1; status=$$?; \
		grep '^FAIL' $$copy.log; \
		if [ $$status -ne 0 ] && [ -n "$$expect" ] && grep '^FAIL' $$copy.log | grep -qF -- "$$expect"; then \
			echo "$$case: failed in '$$expect', as it must"; \
		else echo "$$case: the manifest passed on a bad input"; exit 1; fi; \
	done

# RELEASE 1.2
# The hand-off views of the ECO layouts, and their comparison with flat timing, in a folder of their own.
ECO_VIEWS = $(BUILD)/views_eco

eco-views eco-views-compare: eco-%:
	$(MAKE) --no-print-directory $* $(eco_layouts) VIEWS=$(ECO_VIEWS)
