.PHONY: own-checks own-check-cases receive-hold eco-checks eco-receive-hold check-flat-timing check-clock-skew \
	check-lane-groups check-design-figures check-reset-simulation check-scan-shift check-clock-slew \
	cases-flat-timing cases-clock-skew cases-lane-groups cases-design-figures cases-reset-simulation cases-scan-shift \
	cases-clock-slew

# OWN CHECKS
# What the sign-off command does not measure. Each check prints a table and fails over its limit,
# on a missing input and on a session that ends without its table.
BUILD ?= build
CHECKS ?= $(BUILD)/checks
OWN_CHECKS = flat-timing clock-skew lane-groups design-figures reset-simulation scan-shift clock-slew
STA_THREADS = 2
STA_TIMEOUT = 1800

# A check that finds nothing to measure passes and leaves its reason in CHECK.not-applicable; the
# tally counts it apart from the checks that passed.
own-checks:
	@mkdir -p $(CHECKS); passed=0; failed=0; apart=0; reasons=; \
	for check in $(OWN_CHECKS); do \
		rm -f $(CHECKS)/$$check.not-applicable; \
		if $(MAKE) --no-print-directory check-$$check; then \
			if [ -s $(CHECKS)/$$check.not-applicable ]; then apart=$$((apart + 1)); \
				reasons="$$reasons; $$check: $$(cat $(CHECKS)/$$check.not-applicable)"; \
			else passed=$$((passed + 1)); fi; \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed, $$apart not applicable$$reasons"; \
	test $$failed -eq 0

# LAYOUTS
# Each level's layout folder and sign-off run, release 1.1 unless set otherwise (see RELEASE 1.2).
LAYOUT_channel ?= $(C)
LAYOUT_whirligig ?= $(W)
RUN_channel ?= channel
RUN_whirligig ?= whirligig

# LAYOUT SOURCES
# A level is read from the sign-off command's final netlist and extracted parasitics once a whole
# run has written them. Until then the flow's latest DEF is written out as a netlist, with
# parasitics extracted when it is routed and estimated from placement when it is not.
signoff_netlist = $(BUILD)/signoff/$(RUN_$(1))/layout/final.v
signoff_spef = $(BUILD)/signoff/$(RUN_$(1))/parasitics/$(2).spef
latest_def = $(or $(wildcard $(LAYOUT_$(1))/final.def),$(shell ls $(LAYOUT_$(1))/[0-9]*_*.def 2>/dev/null | sort -V | tail -n 1))
level_netlist = $(or $(wildcard $(call signoff_netlist,$(1))),$(CHECKS)/views/$(1).v)
level_spef = $(or $(wildcard $(call signoff_spef,$(1),$(2))),$(CHECKS)/views/$(1).spef)
level_views = $(foreach level,$(1),$(if $(wildcard $(call signoff_netlist,$(level))),,$(CHECKS)/views/$(level).v))

view_lefs_channel =
view_lefs_whirligig = $(RAM_LEFS) $(LAYOUT_channel)/channel.lef
view_libs_channel = $(LAYOUT_LIBS)
view_libs_whirligig = $(LAYOUT_LIBS) $(LAYOUT_channel)/channel_ss.lib

.SECONDEXPANSION:
$(CHECKS)/views/%.v: $$(call latest_def,$$*) scripts/layout_views.tcl
	@mkdir -p $(@D)
	@test -f "$(call latest_def,$*)" || { echo "$*: no DEF in $(LAYOUT_$*)"; exit 1; }
	env LEVEL=$* OUT=$(@D) DEF=$(call latest_def,$*) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
		MACRO_LEFS="$(view_lefs_$*)" LIB_FILES="$(view_libs_$*)" \
		openroad -no_splash -threads $(THREADS) -exit scripts/layout_views.tcl > $(@D)/$*.log 2>&1

define layout_note
	@$(foreach level,channel whirligig,\
		if [ -f $(call signoff_netlist,$(level)) ]; then echo "$(level): sign-off final netlist and parasitics"; \
		else echo "$(level): $$(cat $(CHECKS)/views/$(level).source 2>/dev/null || echo 'no view')"; fi;) true
endef

# Arguments: folder, table files, header with fields apart by '|', name of the check.
define judge
	@status=0; \
	for file in $(2); do \
		test -s $(1)/$$file || { echo "$(1)/$$file is missing: see the session's log in $(1)"; status=1; }; \
	done; \
	{ echo "$(strip $(3))"; cat $(addprefix $(1)/,$(2)) 2>/dev/null | tr '\t' '|'; } | column -t -s '|'; \
	if cat $(addprefix $(1)/,$(2)) 2>/dev/null | grep -q FAIL; then status=1; fi; \
	echo "$(4): $$(test $$status -eq 0 && echo passed || echo FAILED)"; \
	exit $$status
endef

# FLAT TIMING SESSIONS
# Both levels' netlists linked at the top, each channel's parasitics read by its path, one mode
# and corner a session. Arguments: script, mode, corner, folder, optional extra constraints.
corner_libs_SS = $(LAYOUT_LIBS)
corner_libs_FF = $(FAST_LIBS)
flat_session = env MODE=$(2) CORNER=$(3) OUT=$(4) LIB_FILES="$(corner_libs_$(3))" \
	CHANNEL_NETLIST=$(call level_netlist,channel) TOP_NETLIST=$(call level_netlist,whirligig) \
	CHANNEL_SPEF=$(call level_spef,channel,$(3)) TOP_SPEF=$(call level_spef,whirligig,$(3)) EXTRA_SDC=$(or $(5),$(EXTRA_SDC)) \
	timeout $(STA_TIMEOUT) sta -no_splash -threads $(STA_THREADS) -exit $(1) > $(4)/$(2)_$(3).log 2>&1

# Arguments: folder, script, runs as MODE_CORNER.
define flat_sessions
	@mkdir -p $(1) && rm -f $(1)/*.tsv
	$(layout_note)
	@$(foreach run,$(3),$(call flat_session,$(2),$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))),$(1)) &) wait
endef

# 1. FLAT TIMING
FLAT = $(CHECKS)/flat_timing
check-flat-timing: $(call level_views,channel whirligig)
	$(call flat_sessions,$(FLAT),scripts/flat_timing.tcl,func_SS func_FF shift_SS shift_FF)
	$(call judge,$(FLAT),func_SS.tsv func_FF.tsv shift_SS.tsv shift_FF.tsv,\
		mode|corner|class|ports|unused|unconstrained|setup ps|hold ps|verdict,flat timing)

# 2. CORE_CLK SKEW AND INSERTION
# SKEW_LIMIT_SS and SRAM_RANGE=1 (the SRAM clock pins against the top's flip-flops) reach the
# sessions only when they are given.
SKEW = $(CHECKS)/clock_skew
skew_limits = $(if $(SKEW_LIMIT_SS),skew $(SKEW_LIMIT_SS) ps at SS and 100 ps at FF,skew 100 ps)
sram_range_verdict = , SRAM pins inside the top flip-flops' range
skew_header = corner|level|registers|earliest ps|mean ps|latest ps|spread ps|verdict \
	($(skew_limits) and insertion 595 ps$(if $(filter 1,$(SRAM_RANGE)),$(sram_range_verdict)))

ifdef SKEW_LIMIT_SS
check-clock-skew: export SKEW_LIMIT_SS := $(SKEW_LIMIT_SS)
endif
ifdef SRAM_RANGE
check-clock-skew: export SRAM_RANGE := $(SRAM_RANGE)
endif
check-clock-skew: $(call level_views,channel whirligig)
	$(call flat_sessions,$(SKEW),scripts/clock_report.tcl,func_SS func_FF)
	$(call judge,$(SKEW),core_clk_SS.tsv core_clk_FF.tsv,$(skew_header),core_clk skew and insertion)

# 3. LANE GROUPS
LANES = $(CHECKS)/lane_groups
check-lane-groups: $(call level_views,channel whirligig)
	$(call flat_sessions,$(LANES),scripts/lane_groups.tcl,func_SS func_FF)
	$(call judge,$(LANES),lane_groups_SS.tsv lane_groups_FF.tsv,\
		corner|group|capture flops|strobe insertion ps (200)|receive spread ps (50)|transmit skew low ps|high ps (45)|verdict,lane groups)

# 4. DESIGN FIGURES
figure_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(RAM_LEFS) $(LAYOUT_channel)/channel.lef
design_figures = python3 scripts/design_figures.py $(foreach lef,$(figure_lefs),--lef $(lef)) $(1)

check-design-figures:
	$(call design_figures,channel=$(call latest_def,channel) whirligig=$(call latest_def,whirligig))

# 5. RESET SIMULATION
# The RTL runs with the SRAMs' replace-on-write models and the kit's cell models for the cells
# that the RTL instantiates, the netlist with every cell's model.
RESET = $(CHECKS)/reset
RESET_RTL ?= $(whirligig_rtl)
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
rtl_cell_models = -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
empty_models = $(foreach vt,L SL,$(CHECKS)/cells/$(vt)_empty.v)
RAM_MODELS = model/fakeram7_256x32.sv model/fakeram_256x64.sv

# The testbench's core period in ps is 940 unless RESET_PERIOD names another.
reset_period = $(if $(RESET_PERIOD), -D CORE_PERIOD_PS=$(RESET_PERIOD))

check-reset-simulation: $(call level_views,channel whirligig) $(CHECKS)/cells/done $(empty_models)
	@mkdir -p $(RESET)
	@test -n "$(strip $(RESET_RTL))" || { echo "reset simulation: no RTL files: FAILED"; exit 1; }
	@echo "RTL"; status=0; \
	$(call simulate,$(RESET_RTL) $(RAM_MODELS) scripts/reset_check_tb.sv,reset_check_tb,$(RESET)/rtl.log,$(rtl_cell_models)$(reset_period)) \
		|| status=1; \
	sed -n '/^output /,/RESET CHECK/p' $(RESET)/rtl.log; \
	echo "netlist"; \
	$(call simulate_netlist,$(call level_netlist,whirligig) $(call level_netlist,channel) $(RAM_MODELS) \
		scripts/reset_check_tb.sv,reset_check_tb,$(RESET)/netlist.log,$(netlist_cell_models)$(reset_period)) || status=1; \
	sed -n '/^output /,/RESET CHECK/p' $(RESET)/netlist.log; \
	grep -q "RESET CHECK PASS" $(RESET)/rtl.log && grep -q "RESET CHECK PASS" $(RESET)/netlist.log || status=1; \
	echo "reset simulation: $$(test $$status -eq 0 && echo passed || echo FAILED)"; exit $$status

# CELL MODELS
# The kit models RVT cells alone. LVT and SLVT cells behave alike, so each gets a renamed copy,
# made at run time outside the project, with its primitives and their include guards renamed to
# keep them apart.
CELL_FILES = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
netlist_cell_models = $(foreach vt,R L SL,$(foreach file,$(CELL_FILES),$(CHECKS)/cells/$(vt)_$(file).v)) \
	$(CELL_MODELS)/empty.v $(empty_models)

# A netlist written from a filled DEF keeps its fill and tap cells, of every threshold.
$(empty_models): $(CHECKS)/cells/%_empty.v:
	@mkdir -p $(@D)
	sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g" $(CELL_MODELS)/empty.v > $@

$(CHECKS)/cells/done:
	@mkdir -p $(@D)
	for vt in R L SL; do for file in $(CELL_FILES); do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/\baltos_/altos_$${vt}_/g" -e "s/_udp_def_altos_/_udp_def_altos_$${vt}_/g" \
			$(CELL_MODELS)/asap7sc7p5t_$$file.v > $(@D)/$${vt}_$$file.v || exit 1; \
	done; done
	touch $@

# 6. SCAN SHIFT
# Every chain of each level shifts a pattern at 10 ns with scan_en at 1. At the top the channels'
# chains are shifted through the top's scan ports.
SCAN = $(CHECKS)/scan
SCAN_CHANNEL_NETLIST = $(call level_netlist,channel)
SCAN_TOP_NETLIST = $(call level_netlist,whirligig)

check-scan-shift: $(call level_views,channel whirligig) $(CHECKS)/cells/done $(empty_models)
	@mkdir -p $(SCAN)
	@status=0; \
	echo "channel: $(SCAN_CHANNEL_NETLIST)"; \
	$(call simulate_netlist,$(SCAN_CHANNEL_NETLIST) scripts/scan_shift_tb.sv,scan_shift_tb,$(SCAN)/channel.log,\
		$(netlist_cell_models)) || status=1; \
	sed -n '/^chain /,/SCAN SHIFT/p' $(SCAN)/channel.log; \
	echo "whirligig: $(SCAN_TOP_NETLIST) with $(SCAN_CHANNEL_NETLIST)"; \
	$(call simulate_netlist,$(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST) $(RAM_MODELS) scripts/scan_shift_tb.sv,\
		scan_shift_tb,$(SCAN)/whirligig.log,-D TOP_LEVEL $(netlist_cell_models)) || status=1; \
	sed -n '/^chain /,/SCAN SHIFT/p' $(SCAN)/whirligig.log; \
	grep -q "SCAN SHIFT PASS" $(SCAN)/channel.log && grep -q "SCAN SHIFT PASS" $(SCAN)/whirligig.log || status=1; \
	echo "scan shift: $$(test $$status -eq 0 && echo passed || echo FAILED)"; exit $$status

# 7. CLOCK-PATH SLEW
# Measured only where a mode's constraints limit the slew on clock paths. None does yet, and a
# limit that appears fails here until its measurement is written.
CLOCK_SLEW_SDC = constraints/*.sdc
check-clock-slew:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/clock-slew.not-applicable; \
	if grep -l -E 'set_max_transition.*-clock_path' $(CLOCK_SLEW_SDC); then \
		echo "clock-path slew: limited in the files above, but not measured here: FAILED"; exit 1; \
	else \
		reason="no constraint limits the slew on clock paths, so nothing is measured"; \
		echo "clock-path slew: not applicable: $$reason"; echo "$$reason" > $(CHECKS)/clock-slew.not-applicable; \
	fi

# BAD INPUTS
# Each case in tests/cases/ must make its check fail. A layout case is judged on the level that it
# changes alone.
CASES = $(CHECKS)/cases
own-check-cases: cases-design-figures cases-reset-simulation cases-scan-shift cases-lane-groups cases-flat-timing \
	cases-clock-skew cases-clock-slew

# A case names the row that it must fail in an 'expect:' comment, fields apart by '|', because a
# layout that already fails elsewhere would let any case pass. Arguments: folder, table files, case.
define judge_case
	for file in $(2); do test -s $(1)/$$file || { echo "$(1)/$$file is missing"; exit 1; }; done; \
	expect="$$(sed -n 's/^# expect: //p' $(3))"; \
	rows="$$(cat $(addprefix $(1)/,$(2)) | tr '\t' '|' | grep -F -- "$$expect" | grep FAIL)"; \
	test -n "$$rows" && echo "$$rows"; \
	if [ -n "$$expect" ] && [ -n "$$rows" ]; then echo "$(3): failed in '$$expect', as it must"; \
	else echo "$(3): the check passed on a bad input"; exit 1; fi
endef

cases-design-figures:
	@mkdir -p $(CASES)
	@for case in tests/cases/design_figures_*.sed; do \
		sed -f $$case $(call latest_def,whirligig) > $(CASES)/$$(basename $$case .sed).def || exit 1; \
		if $(call design_figures,whirligig=$(CASES)/$$(basename $$case .sed).def); then \
			echo "$$case: the check passed on a bad input"; exit 1; \
		else echo "$$case: failed, as it must"; fi; \
	done

# A case edits the RTL file of the name in its 'file:' line, wherever RESET_RTL takes it from.
cases-reset-simulation:
	@mkdir -p $(CASES)
	@for case in tests/cases/reset_simulation_*.sed; do \
		module=$$(basename "$$(sed -n 's/^# file: //p' $$case)"); name=$$(basename $$case .sed); \
		file=$$(for rtl in $(RESET_RTL); do test "$$(basename $$rtl)" = "$$module" && echo $$rtl; done | head -n 1); \
		test -n "$$file" || { echo "$$case: no $$module in the RTL"; exit 1; }; \
		mkdir -p $(CASES)/$$name && sed -f $$case $$file > $(CASES)/$$name/$$module || exit 1; \
		files=$$(for rtl in $(RESET_RTL); do if [ $$rtl = $$file ]; then echo $(CASES)/$$name/$$module; else echo $$rtl; fi; done); \
		if $(call simulate,$$files $(RAM_MODELS) scripts/reset_check_tb.sv,reset_check_tb,$(CASES)/$$name.log,$(rtl_cell_models)$(reset_period)); \
		then echo "$$case: the check passed on a bad input"; exit 1; \
		else grep FAIL $(CASES)/$$name.log; echo "$$case: failed, as it must"; fi; \
	done

cases-scan-shift: $(call level_views,channel) $(CHECKS)/cells/done $(empty_models)
	@mkdir -p $(CASES)
	@for case in tests/cases/scan_shift_*.sed; do \
		name=$$(basename $$case .sed); \
		sed -f $$case $(SCAN_CHANNEL_NETLIST) > $(CASES)/$$name.v || exit 1; \
		if $(call simulate_netlist,$(CASES)/$$name.v scripts/scan_shift_tb.sv,scan_shift_tb,$(CASES)/$$name.log,\
			$(netlist_cell_models)); \
		then echo "$$case: the check passed on a bad input"; exit 1; \
		else sed -n '/^chain /,/SCAN SHIFT/p' $(CASES)/$$name.log; echo "$$case: failed, as it must"; fi; \
	done

# Constraint cases add their lines after the modes' own constraints.
FLAT_CASES = $(wildcard tests/cases/flat_timing_*.sdc)

cases-lane-groups: EXTRA_SDC = tests/cases/lane_groups_late_lane.sdc
cases-lane-groups: $(call level_views,channel whirligig)
	$(call flat_sessions,$(CASES)/lane_groups,scripts/lane_groups.tcl,func_SS func_FF)
	@$(call judge_case,$(CASES)/lane_groups,lane_groups_SS.tsv lane_groups_FF.tsv,$(EXTRA_SDC))

cases-flat-timing: $(call level_views,channel whirligig)
	@mkdir -p $(foreach case,$(FLAT_CASES),$(CASES)/$(basename $(notdir $(case))))
	@$(foreach case,$(FLAT_CASES),$(call flat_session,scripts/flat_timing.tcl,func,SS,$(CASES)/$(basename $(notdir $(case))),$(case)) &) wait
	@$(foreach case,$(FLAT_CASES),$(call judge_case,$(CASES)/$(basename $(notdir $(case))),func_SS.tsv,$(case));) true

cases-clock-skew: EXTRA_SDC = tests/cases/clock_skew_source_latency.sdc
cases-clock-skew: $(call level_views,channel whirligig)
	$(call flat_sessions,$(CASES)/clock_skew,scripts/clock_report.tcl,func_SS)
	@$(call judge_case,$(CASES)/clock_skew,core_clk_SS.tsv,$(EXTRA_SDC))

# A constraint file that limits clock-path slew must fail the check until its measurement is written.
cases-clock-slew:
	@case=tests/cases/clock_slew_limit.sdc; \
	if $(MAKE) --no-print-directory check-clock-slew CLOCK_SLEW_SDC="constraints/*.sdc $$case"; \
	then echo "$$case: the check passed on a bad input"; exit 1; \
	else echo "$$case: failed, as it must"; fi

# RECEIVE LANES' HOLD
# A record, not a check: the receive lanes' hold in MODE at SS and FF, at the channel alone, at the
# top with the channel's timing view and flat, with the full path of one lane at each. RECEIVE_SDC
# names the constraints folder, so that an earlier release's constraints (git archive) can be timed
# on the same layout.
RECEIVE = $(CHECKS)/receive_hold
RECEIVE_SDC = constraints
RECEIVE_MODE = shift
RECEIVE_LANE = tsv_rx_data[522]
RECEIVE_CHANNEL_LANE = tsv_rx_data[78]
view_lib_SS = $(LAYOUT_channel)/channel_ss.lib
view_lib_FF = $(LAYOUT_channel)/channel_ff.lib
receive_session = env LEVEL=$(1) MODE=$(RECEIVE_MODE) CORNER=$(2) OUT=$(RECEIVE) CONSTRAINTS=$(RECEIVE_SDC) \
	LIB_FILES="$(corner_libs_$(2)) $(if $(filter top,$(1)),$(view_lib_$(2)))" \
	DESIGN=$(if $(filter channel,$(1)),channel,whirligig) \
	LANE='$(if $(filter channel,$(1)),$(RECEIVE_CHANNEL_LANE),$(RECEIVE_LANE))' \
	NETLIST=$(call level_netlist,$(if $(filter channel,$(1)),channel,whirligig)) \
	SPEF=$(call level_spef,$(if $(filter channel,$(1)),channel,whirligig),$(2)) \
	CHANNEL_NETLIST=$(call level_netlist,channel) TOP_NETLIST=$(call level_netlist,whirligig) \
	CHANNEL_SPEF=$(call level_spef,channel,$(2)) TOP_SPEF=$(call level_spef,whirligig,$(2)) \
	LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(if $(filter top,$(1)),$(view_lefs_whirligig))" \
	timeout $(STA_TIMEOUT) $(if $(filter flat,$(1)),sta,openroad) -no_splash -threads $(STA_THREADS) -exit \
	scripts/receive_hold.tcl > $(RECEIVE)/$(1)_$(RECEIVE_MODE)_$(2).log 2>&1 || echo "$(1) $(2): session failed, see $(RECEIVE)"

receive-hold: $(call level_views,channel whirligig)
	@mkdir -p $(RECEIVE) && rm -f $(RECEIVE)/*_$(RECEIVE_MODE)_*.tsv
	$(layout_note)
	@$(foreach level,channel top flat,$(foreach corner,SS FF,$(call receive_session,$(level),$(corner)) &)) wait
	@status=0; for level in channel top flat; do for corner in SS FF; do \
		file=$(RECEIVE)/$${level}_$(RECEIVE_MODE)_$$corner.tsv; \
		if [ -s $$file ]; then cat $$file; else echo "$$file is missing"; status=1; fi; \
	done; done | { echo "level|mode|corner|worst lane|hold ps|lane|hold ps"; tr '\t' '|'; } | column -t -s '|'; \
	for level in channel top flat; do for corner in SS FF; do \
		test -s $(RECEIVE)/$${level}_$(RECEIVE_MODE)_$$corner.tsv || status=1; done; done; exit $$status

# RELEASE 1.2
# The own checks and the receive record again on the ECO layouts and their sign-off runs, with the
# ECO's patched RTL in the reset simulation, in a folder of their own.
ECO_LAYOUT_channel = $(BUILD)/channel_eco
ECO_LAYOUT_whirligig = $(BUILD)/whirligig_eco
eco_layouts = $(foreach level,channel whirligig,LAYOUT_$(level)=$(ECO_LAYOUT_$(level)) RUN_$(level)=$(level)_eco)
ECO_CHECKS = $(BUILD)/checks_eco

eco-checks:
	$(MAKE) --no-print-directory own-checks $(eco_layouts) CHECKS=$(ECO_CHECKS) RESET_RTL="$(strip $(eco_whirligig_rtl))"

eco-receive-hold:
	$(MAKE) --no-print-directory receive-hold $(eco_layouts) CHECKS=$(ECO_CHECKS)
