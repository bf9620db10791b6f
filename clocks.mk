.PHONY: clocks-whirligig clocks-gds clocks-clock-nets clocks-checks clocks-handoff-views clocks-timing clocks-power \
	clocks-records clocks-signoff clocks-release cases-clocks-clock-nets

# RELEASE 2.1: THE GRADE'S SRAM CLOCKS BALANCED, BY ECO
# Release 2.0's RTL, constraints and scripts stay as they are and rebuild its databases. The ECO
# starts from release 2.0's routed top and writes a folder of its own; the channel is release
# 2.0's, and the top reads its views as release 2.0 does.
W12C = $(BUILD)/whirligig_1200_clocks
CLOCKS_FLOW = flow/grade_1200_clocks
clocks_env = $(whirligig_1200_env) BUILD=$(W12C) START=$(W12)/final.odb
clocks_files = $(whirligig_1200_blocks) $(whirligig_1200_sdc) \
	$(call grade_files,whirligig,sram_clock_check.tcl eco_common.tcl) flow/padding.tcl $(CLOCKS_FLOW)/common.tcl

clocks-whirligig: $(W12C)/final.gds ;
clocks-gds: $(W12C)/final.gds ;

# GATE CLOCKS
$(W12C)/14_moved.odb: $(W12)/final.odb $(GRADE_FLOW)/ready FORCE
	$(call hashed,$(W12)/final.odb $(clocks_files) $(CLOCKS_FLOW)/clocks.tcl flow/extract.tcl,\
		$(clocks_env) $(call layout,$(W12C)/clocks.log,$(CLOCKS_FLOW)/clocks.tcl) && \
		$(call extract,$(W12C)/14_moved.def,$(W12C)/14_moved.spef,$(whirligig_1200_lefs)))

# Own buffers resized where an SRAM pin falls outside the top's flip-flops at either corner.
$(W12C)/14_clocks.odb: $(W12C)/14_moved.odb FORCE
	$(call hashed,$< $(W12C)/14_moved.spef $(clocks_files) $(CLOCKS_FLOW)/own_buffers.tcl flow/extract.tcl,\
		$(clocks_env) $(whirligig_1200_corners) $(call layout,$(W12C)/own_buffers.log,$(CLOCKS_FLOW)/own_buffers.tcl) && \
		$(call extract,$(W12C)/14_clocks.def,$(W12C)/14_clocks.spef,$(whirligig_1200_lefs)))

# HOLD SLACK OF THE DELAY CELLS
# One session for each mode and corner, on the moved clocks' extracted wires.
clocks_libs_SS = $(LAYOUT_LIBS) $(C12)/channel_ss.lib
clocks_libs_FF = $(FAST_LIBS) $(C12)/channel_ff.lib
clocks_sdc_func = constraints/grade_1200/whirligig_func.sdc
clocks_sdc_shift = constraints/whirligig_shift.sdc
clocks_slack_session = $(clocks_env) DATABASE=$(W12C)/14_clocks.odb SPEF=$(W12C)/14_clocks.spef \
	SDC=$(clocks_sdc_$(1)) MODE=$(1) CORNER_NAME=$(2) LIB_FILES="$(clocks_libs_$(2))" OUT=$(W12C)/hold_slack_$(1)_$(2).tsv \
	$(call layout,$(W12C)/hold_slack_$(1)_$(2).log,$(CLOCKS_FLOW)/hold_slack.tcl)

$(W12C)/hold_slack.done: $(W12C)/14_clocks.odb FORCE
	$(call hashed,$(W12C)/14_clocks.odb $(W12C)/14_clocks.spef $(clocks_files) $(CLOCKS_FLOW)/hold_slack.tcl,\
		rm -f $(W12C)/hold_slack_*.tsv && \
		$(foreach mode,func shift,$(foreach corner,SS FF,$(call clocks_slack_session,$(mode),$(corner)) &&)) touch $@)

# DELAY CELLS TAKEN OUT
$(W12C)/15_delay.odb: $(W12C)/hold_slack.done FORCE
	$(call hashed,$(W12C)/14_clocks.odb $(wildcard $(W12C)/hold_slack_*.tsv) $(clocks_files) \
		$(CLOCKS_FLOW)/remove_delay.tcl,\
		$(clocks_env) $(call layout,$(W12C)/remove_delay.log,$(CLOCKS_FLOW)/remove_delay.tcl))

# POST-ROUTE REPAIR
$(W12C)/16_repair.odb: $(W12C)/15_delay.odb FORCE
	$(call hashed,$< $(clocks_files) $(CLOCKS_FLOW)/repair.tcl,\
		$(clocks_env) $(whirligig_1200_corners) HOLD_DELAY_CELLS=1 $(call layout,$(W12C)/repair.log,$(CLOCKS_FLOW)/repair.tcl))

# FILL, FINAL DATABASE AND GDS
$(W12C)/final.odb: $(W12C)/16_repair.odb FORCE
	$(call hashed,$< $(clocks_files) $(CLOCKS_FLOW)/finish.tcl flow/extract.tcl,\
		$(clocks_env) $(whirligig_1200_corners) $(call layout,$(W12C)/finish.log,$(CLOCKS_FLOW)/finish.tcl) && \
		$(call extract,$(W12C)/final.def,$(W12C)/final_extracted.spef,$(whirligig_1200_lefs)))

$(W12C)/final.v $(W12C)/final.def $(W12C)/final_extracted.spef: $(W12C)/final.odb ;

$(W12C)/final.gds: $(W12C)/final.odb $(whirligig_1200_gds) FORCE
	$(call hashed,$(W12C)/final.def $(whirligig_1200_gds) flow/merge_gds.py,\
		$(call merge_gds,whirligig,$(W12C),$(whirligig_1200_gds),$(whirligig_1200_lefs)))

$(W12C)/whirligig.lef: $(W12C)/final.odb FORCE
	$(call hashed,$< $(call grade_files,whirligig,abstract.tcl),\
		$(clocks_env) $(call layout,$(W12C)/abstract.log,$(GRADE_FLOW)/abstract.tcl))

# CLOCK NETS BEFORE AND AFTER
# Each gate's clock net, its load and its sinks' arrival and slew, and the top's flip-flops, on
# release 2.0's final layout and on the moved clocks, one corner a session.
clocks_nets_session = $(clocks_env) DATABASE=$(1) SPEF=$(2) SDC=$(clocks_sdc_func) CORNER_NAME=$(4) \
	LIB_FILES="$(clocks_libs_$(4))" OUT=$(W12C)/clock_nets_$(3)_$(4).tsv \
	$(call layout,$(W12C)/clock_nets_$(3)_$(4).log,$(CLOCKS_FLOW)/clock_nets.tcl)

clocks-clock-nets: $(W12C)/final.odb
	@rm -f $(W12C)/clock_nets_*.tsv
	$(foreach corner,SS FF,$(call clocks_nets_session,$(W12)/final.odb,$(W12)/final_extracted.spef,before,$(corner)) &&) \
	$(foreach corner,SS FF,$(call clocks_nets_session,$(W12C)/final.odb,$(W12C)/final_extracted.spef,after,$(corner)) &&) true
	python3 scripts/clock_nets_table.py $(W12C) --out runs/clocks_clock_nets.txt

# A copy of the tables with one SRAM's row dropped must fail.
cases-clocks-clock-nets:
	@case=tests/cases/clocks_clock_nets_sram_dropped.sed; copy=$(CLOCKS_CHECKS)/clock_nets_case; \
	expect="$$(sed -n 's/^# expect: //p' $$case)"; rm -rf $$copy && mkdir -p $$copy && cp $(W12C)/clock_nets_*.tsv $$copy/ || exit 1; \
	sed -i -f $$case $$copy/clock_nets_after_FF.tsv; \
	if python3 scripts/clock_nets_table.py $$copy --out $$copy/table.txt > $$copy.log 2>&1; \
	then echo "$$case: the table passed on a bad input"; exit 1; fi; \
	grep -F -- "$$expect" $$copy.log || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
	echo "$$case: failed, as it must"

# PICTURE
# The routed top with each SRAM's clock gate and own buffer boxed, and the two clock nets that the
# gates moved to drawn over it.
runs/whirligig_1200_clocks_routed.png: $(W12C)/final.gds FORCE
	$(call hashed,$(W12C)/final.gds $(W12C)/final.def scripts/grade_picture.py,\
		$(or $(PYTHON_EXE),python3) scripts/grade_picture.py $(W12C)/final.gds $(W12C)/final.def $@ \
		--cells 'u_clock_gate\.u_cell$$|u_macro_clock_buffer$$' --count 16 \
		--nets '^clknet_4_[01]_0_core_clk$$' --net-count 2 > $(W12C)/picture_routed.log 2>&1)

# OWN CHECKS
# The grade's own checks on the ECO layout, with the SRAM pins held inside the top's flip-flops'
# range, the skew limit at SS at 45 ps, and the top's hold cells counted against release 2.0's.
CLOCKS_CHECKS = $(BUILD)/checks_1200_clocks
clocks_layouts = LAYOUT_channel=$(C12) LAYOUT_whirligig=$(W12C) RUN_channel=channel_1200 RUN_whirligig=whirligig_1200_clocks
clocks_check_settings = $(filter-out LAYOUT_% RUN_% CHECKS=%,$(grade_check_settings)) $(clocks_layouts) \
	CHECKS=$(CLOCKS_CHECKS) SRAM_RANGE=1 SKEW_LIMIT_SS=45 HOLD_CELLS_BEFORE=$(W12)/final.def

clocks-checks: grade-rtl
	$(MAKE) --no-print-directory own-checks $(clocks_check_settings) \
		OWN_CHECKS="$(OWN_CHECKS) read-latency clock-period hold-cells"

# HAND-OFF VIEWS
# The grade's views written again from the ECO layout with the grade's own constraints, and the
# top's views against release 2.0's.
clocks_view_settings = GRADE_LAYOUT_whirligig=$(W12C) GRADE_RUN_whirligig=whirligig_1200_clocks \
	GRADE_VIEWS=$(VIEWS_CLOCKS) GRADE_VIEW_SDC=$(BUILD)/views_1200_clocks_sdc

clocks-handoff-views: $(W12C)/whirligig.lef
	@status=0; \
	$(MAKE) --no-print-directory grade-handoff-views $(clocks_view_settings) || status=1; \
	$(MAKE) --no-print-directory clocks-views-against || status=1; \
	echo "release 2.1 hand-off views: $$(test $$status -eq 0 && echo passed || echo FAILED)"; exit $$status

# TIMING AND POWER AGAINST RELEASE 2.0
# Worst setup and hold at the top and flat, by mode and corner, with each figure more than 2 ps
# lower marked; the SRAM paths at SS and FF, flat; power by group. Release 2.0's runs and checks
# must have ended.
CLOCKS_SRAM_TIMING = $(BUILD)/sram_timing_1200
clocks_sram_session = env MODE=func CORNER=$(2) OUT=$(CLOCKS_SRAM_TIMING)/$(1) LIB_FILES="$(corner_libs_$(2))" \
	CONSTRAINTS=$(GRADE_CONSTRAINTS) CHANNEL_NETLIST=$(BUILD)/signoff/channel_1200/layout/final.v \
	TOP_NETLIST=$(BUILD)/signoff/$(1)/layout/final.v CHANNEL_SPEF=$(BUILD)/signoff/channel_1200/parasitics/$(2).spef \
	TOP_SPEF=$(BUILD)/signoff/$(1)/parasitics/$(2).spef \
	timeout $(STA_TIMEOUT) sta -no_splash -threads $(STA_THREADS) -exit scripts/sram_timing.tcl > $(CLOCKS_SRAM_TIMING)/$(1)/$(2).log 2>&1

clocks-timing:
	python3 scripts/timing_table.py --before $(BUILD)/signoff/channel_1200 $(BUILD)/signoff/whirligig_1200 $(GRADE_CHECKS)/flat_timing \
		--after $(BUILD)/signoff/channel_1200 $(BUILD)/signoff/whirligig_1200_clocks $(CLOCKS_CHECKS)/flat_timing > $(BUILD)/clocks_timing.txt
	@rm -rf $(CLOCKS_SRAM_TIMING) && mkdir -p $(CLOCKS_SRAM_TIMING)/whirligig_1200 $(CLOCKS_SRAM_TIMING)/whirligig_1200_clocks
	@$(foreach run,whirligig_1200 whirligig_1200_clocks,$(foreach corner,SS FF,$(call clocks_sram_session,$(run),$(corner)) &)) wait
	@status=0; { echo "release|corner|paths|pins|slack ps|worst path"; for run in whirligig_1200 whirligig_1200_clocks; do \
		for corner in SS FF; do file=$(CLOCKS_SRAM_TIMING)/$$run/sram_$$corner.tsv; \
			if [ -s $$file ]; then sed "s/^/$$run\t/" $$file | tr '\t' '|'; else echo "$$file is missing" >&2; status=1; fi; \
		done; done; } > $(BUILD)/clocks_sram_timing.txt; exit $$status
	@{ echo "Generated by scripts/timing_table.py and scripts/sram_timing.tcl (make clocks-timing) on the sign-off runs"; \
		echo "whirligig_1200 (release 2.0) and whirligig_1200_clocks (release 2.1), both with channel_1200."; echo; \
		column -t -s '|' $(BUILD)/clocks_timing.txt; echo; column -t -s '|' $(BUILD)/clocks_sram_timing.txt; } > runs/clocks_timing.txt
	@cat runs/clocks_timing.txt

clocks-power:
	python3 scripts/grade_power.py --release $(BUILD)/signoff/channel_1200 $(BUILD)/signoff/whirligig_1200 \
		--grade $(BUILD)/signoff/channel_1200 $(BUILD)/signoff/whirligig_1200_clocks --names "release 2.0" "release 2.1" \
		> $(BUILD)/clocks_power.txt
	@{ echo "Generated by scripts/grade_power.py (make clocks-power) on the sign-off runs whirligig_1200 (release 2.0)"; \
		echo "and whirligig_1200_clocks (release 2.1), each with channel_1200, at TT on the workload."; echo; \
		column -t -s '|' $(BUILD)/clocks_power.txt; } | tee runs/clocks_power.txt

# Hold cells of the top against release 2.0's, and the SRAM clock paths of releases 1.2, 2.0 and 2.1.
clocks-records: runs/whirligig_1200_clocks_routed.png clocks-clock-nets $(W12C)/figures_final.tsv $(W12)/figures_final.tsv
	@{ echo "Generated by scripts/hold_cells.py (make clocks-records) on release 2.0's and release 2.1's final DEF."; echo; \
		python3 scripts/hold_cells.py $(W12C)/final.def --before $(W12)/final.def --limit 1000; } > runs/clocks_hold_cells.txt \
		|| { cat runs/clocks_hold_cells.txt; exit 1; }
	@{ echo "Generated by scripts/grade_figures.tcl (make clocks-records) on release 2.0's and release 2.1's final top database."; echo; \
		echo "figure|release 2.0|release 2.1"; tail -n +2 $(W12)/figures_final.tsv | while IFS='	' read -r figure value; do \
			echo "$$figure|$$value|$$(awk -F '	' -v figure="$$figure" '$$1 == figure { print $$2 }' $(W12C)/figures_final.tsv)"; \
		done | column -t -s '|'; } > runs/clocks_figures.txt
	$(MAKE) --no-print-directory clocks-diagnosis CLOCKS_RUNS="1.2 2.0 2.1"

# SIGN-OFF
# The ECO to GDS, then its sign-off run, the own checks, the hand-off views and the records. Every
# step runs even after a failure, and any failure fails the target. Release 2.0's sign-off runs
# and checks must have ended.
clocks-signoff:
	$(MAKE) --no-print-directory clocks-gds $(W12C)/whirligig.lef
	@rm -f $(BUILD)/clocks_signoff.failed
	signoff run signoff/whirligig_1200_clocks.toml -j $(THREADS) || echo whirligig_1200_clocks >> $(BUILD)/clocks_signoff.failed
	$(MAKE) --no-print-directory clocks-checks || echo clocks-checks >> $(BUILD)/clocks_signoff.failed
	$(MAKE) --no-print-directory clocks-handoff-views || echo clocks-handoff-views >> $(BUILD)/clocks_signoff.failed
	$(MAKE) --no-print-directory clocks-timing clocks-power clocks-records || echo clocks-records >> $(BUILD)/clocks_signoff.failed
	@if [ -s $(BUILD)/clocks_signoff.failed ]; then echo "release 2.1 sign-off failed: $$(cat $(BUILD)/clocks_signoff.failed)"; exit 1; fi

clocks-release:
	signoff run signoff/whirligig_1200_clocks.toml --release -j $(THREADS) --out $(GRADE_RELEASE)/whirligig_1200_clocks


# DESIGN FIGURES
# Cells, area by kind, utilization and threshold shares of the ECO layout, as the grade gives them.
$(W12C)/figures_final.tsv: $(W12C)/final.odb FORCE
	$(call hashed,$< scripts/grade_figures.tcl $(call grade_files,whirligig,),\
		$(clocks_env) DATABASE=final.odb OUT=$@ $(call layout,$(@D)/figures_final.log,scripts/grade_figures.tcl))
