.PHONY: grade-checks check-read-latency check-clock-period grade-spare-delay grade-handoff-sdc grade-handoff-views \
	grade-views-period grade-abstract-check cases-grade-checks cases-read-latency cases-clock-period \
	cases-grade-spare-delay cases-grade-views-period cases-grade-views-sdc cases-grade-abstract

# THE GRADE'S OWN CHECKS, SPARE DELAY AND HAND-OFF VIEWS
# The own checks, spare delay table and views on the grade's layouts and sign-off runs, at the
# grade's period and with the grade's constraints wherever a script reads constraints.
GRADE_CONSTRAINTS = constraints/grade_1200
GRADE_LAYOUT_channel = $(C12)
GRADE_LAYOUT_whirligig = $(W12)
GRADE_RUN_whirligig = whirligig_1200
grade_layouts = LAYOUT_channel=$(GRADE_LAYOUT_channel) LAYOUT_whirligig=$(GRADE_LAYOUT_whirligig) \
	RUN_channel=channel_1200 RUN_whirligig=$(GRADE_RUN_whirligig)

# The core_clk period in ps, as the grade's design file gives it.
grade_period = $(shell python3 -c 'import json, sys; clocks = json.load(open(sys.argv[1]))["clocks"]; \
	print("%g" % (1000 * [clock["period_ns"] for clock in clocks if clock["port"] == "core_clk"][0]))' designs/whirligig_1200.json)

# The reset simulation takes the top and its channel from the grade's design files.
grade_reset_rtl = $(whirligig_1200_rtl) $(filter-out $(whirligig_1200_rtl),$(channel_1200_rtl))

# OWN CHECKS
# Clock-path slew is looked for in the grade's constraints and in the shared files that they source.
# Release 2.1's targets stand too: every SRAM clock pin inside the top's flip-flops' range, skew at
# most 45 ps at SS, and at most 1,000 hold cells at the top.
grade_check_settings = $(grade_layouts) CHECKS=$(GRADE_CHECKS) CONSTRAINTS=$(GRADE_CONSTRAINTS) \
	RESET_RTL="$(strip $(grade_reset_rtl))" RESET_PERIOD=$(grade_period) CLOCK_PERIOD=$(grade_period) \
	CLOCK_SLEW_SDC="constraints/*.sdc $(GRADE_CONSTRAINTS)/*.sdc" SRAM_RANGE=1 SKEW_LIMIT_SS=45
GRADE_CHECKS = $(BUILD)/checks_1200

grade-checks:
	$(MAKE) --no-print-directory own-checks $(grade_check_settings) \
		OWN_CHECKS="$(OWN_CHECKS) read-latency clock-period hold-cells"

# READ LATENCY
# The bench's worst read latency on RTL, with the training offset of 1. The specification gives it
# (Budgets, Latency), and the grade's bench reports the same at 0.833 ns.
READ_LATENCY_RTL = 5.95
READ_LATENCY = $(CHECKS)/read_latency
read_latency_header = corner|group|pointer bits|strobe at pointer ps|pointer at synchronizer ps|setup ps|core_clk at synchronizer ps|host reference ps|added ps|added cycles|latency cycles (7)|verdict

define read_latency_definition
	@echo "Read latency runs from a strobe edge at the pins to the core_clk edge that launches the beat on host_rd_data,"
	@echo "as the host sees it. The bench gives $(READ_LATENCY_RTL) cycles on RTL with ideal clocks. The layout adds, for the"
	@echo "latest bit of each group's write pointer, its arrival at the synchronizer's first flop from the strobe pin (late)"
	@echo "and that flop's setup, less the flop's own core_clk arrival (early), plus the mean core_clk arrival at the"
	@echo "registers, to which the host's clock is balanced."
endef

check-read-latency: export READ_LATENCY_RTL := $(READ_LATENCY_RTL)
check-read-latency: $(call level_views,channel whirligig)
	$(read_latency_definition)
	$(call flat_sessions,$(READ_LATENCY),scripts/read_latency.tcl,func_SS func_FF)
	$(call judge,$(READ_LATENCY),read_latency_SS.tsv read_latency_FF.tsv,$(read_latency_header),read latency)

# CLOCK PERIOD
# Each func session of the checks above and both reset simulations name the core_clk period that
# they ran at, which must be CLOCK_PERIOD (ps). Shift runs at the releases' 10 ns.
period_logs = $(foreach folder,$(FLAT) $(SKEW) $(LANES) $(READ_LATENCY),$(folder)/func_SS.log $(folder)/func_FF.log) \
	$(RESET)/rtl.log $(RESET)/netlist.log

check-clock-period:
	@test -n "$(CLOCK_PERIOD)" || { echo "clock period: no CLOCK_PERIOD given: FAILED"; exit 1; }
	@mkdir -p $(CHECKS); rows=$(CHECKS)/clock_period.tsv; rm -f $$rows; \
	for log in $(period_logs); do \
		period=$$(sed -n 's/^core_clk period \([0-9.]*\) ps$$/\1/p' $$log 2>/dev/null | head -n 1); verdict=FAIL; \
		if [ -n "$$period" ] && awk "BEGIN { exit !($$period == $(CLOCK_PERIOD)) }"; then verdict=pass; fi; \
		echo "$$log|$${period:-none}|$$verdict" >> $$rows; \
	done; \
	{ echo "log|core_clk period ps ($(CLOCK_PERIOD))|verdict"; cat $$rows; } | column -t -s '|'; \
	if grep -q 'FAIL$$' $$rows; then echo "clock period: FAILED"; exit 1; fi; echo "clock period: passed"

# SPARE DELAY
# The spare delay table on the grade's sign-off runs, timed with the grade's constraints.
GRADE_SPARE_DELAY = $(BUILD)/spare_delay_1200
grade_spare_settings = SPARE_CHANNEL=channel_1200 SPARE_TOP=whirligig_1200 SPARE_DELAY=$(GRADE_SPARE_DELAY) \
	CONSTRAINTS=$(GRADE_CONSTRAINTS)

grade-spare-delay:
	$(MAKE) --no-print-directory spare-delay $(grade_spare_settings)

# HAND-OFF VIEWS
# The views of the releases, with the grade's own func constraints: each level's are written out
# whole from the grade's files on its hand-off netlist and parasitics, so that they source nothing,
# and the top's func timing views and the comparison of abstract against flat are made with them
# too. Scan shift stays at 100 MHz, so the shift constraints and views are the releases'.
GRADE_VIEWS = $(BUILD)/views_1200
GRADE_VIEW_SDC = $(BUILD)/views_1200_sdc
handoff_sdc_libs_channel = $(LAYOUT_LIBS)
handoff_sdc_libs_whirligig = $(LAYOUT_LIBS) $(GRADE_LAYOUT_channel)/channel_ss.lib

# Arguments: level, constraints folder, output folder.
handoff_sdc = env LEVEL=$(1) NETLIST=$(GRADE_LAYOUT_$(1))/final.v SPEF=$(GRADE_LAYOUT_$(1))/final_extracted.spef \
	SDC=$(2)/$(1)_func.sdc OUT=$(3)/$(1)_func.sdc LIB_FILES="$(handoff_sdc_libs_$(1))" VIEW_BLOCKS="$($(1)_boxes)" \
	timeout $(STA_TIMEOUT) sta -no_splash -threads $(STA_THREADS) -exit scripts/handoff_sdc.tcl > $(3)/$(1)_func.log 2>&1 \
	|| echo "$(1): see $(3)/$(1)_func.log" >> $(3)/failed

grade-handoff-sdc:
	@rm -rf $(GRADE_VIEW_SDC) && mkdir -p $(GRADE_VIEW_SDC)
	@$(foreach level,$(VIEW_LEVELS),($(call handoff_sdc,$(level),$(GRADE_CONSTRAINTS),$(GRADE_VIEW_SDC))) &) wait
	@if [ -s $(GRADE_VIEW_SDC)/failed ]; then cat $(GRADE_VIEW_SDC)/failed; exit 1; fi

grade_view_settings = $(grade_layouts) VIEWS=$(GRADE_VIEWS) VIEW_CONSTRAINTS_func=$(GRADE_CONSTRAINTS) \
	CONSTRAINTS=$(GRADE_CONSTRAINTS) $(foreach level,$(VIEW_LEVELS),VIEW_FUNC_SDC_$(level)=$(GRADE_VIEW_SDC)/$(level)_func.sdc)

grade-handoff-views: grade-handoff-sdc
	@status=0; \
	$(MAKE) --no-print-directory views-compare $(grade_view_settings) || status=1; \
	$(MAKE) --no-print-directory grade-views-period || status=1; \
	$(MAKE) --no-print-directory grade-abstract-check || status=1; \
	echo "grade hand-off views: $$(test $$status -eq 0 && echo passed || echo FAILED)"; exit $$status

grade-views-period:
	python3 scripts/handoff_checks.py period $(GRADE_VIEWS) $(VIEW_LEVELS) --clock core_clk --period $(grade_period)

# The grade keeps release 1.5's outlines and pins at both levels.
GRADE_ABSTRACT = $(GRADE_LAYOUT_channel)/channel.lef
GRADE_TOP_ABSTRACT = $(GRADE_LAYOUT_whirligig)/whirligig.lef
grade-abstract-check: $(C)/channel.lef $(W)/whirligig.lef $(GRADE_ABSTRACT) $(GRADE_TOP_ABSTRACT)
	@status=0; \
	python3 scripts/handoff_checks.py abstract $(C)/channel.lef $(GRADE_ABSTRACT) || status=1; \
	python3 scripts/handoff_checks.py abstract $(W)/whirligig.lef $(GRADE_TOP_ABSTRACT) --macro whirligig || status=1; \
	exit $$status

# BAD INPUTS
# Each new check fails on its case, and the reset simulation's cases still fail on the grade's RTL.
GRADE_CHECK_CASES = $(GRADE_CHECKS)/grade_cases

cases-grade-checks:
	@status=0; \
	for target in cases-read-latency cases-clock-period cases-reset-simulation; do \
		$(MAKE) --no-print-directory $$target $(grade_check_settings) CASES=$(GRADE_CHECK_CASES) || status=1; \
	done; \
	for target in cases-grade-spare-delay cases-grade-views-period cases-grade-views-sdc cases-grade-abstract; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	echo "grade check cases: $$(test $$status -eq 0 && echo passed || echo FAILED)"; exit $$status

cases-read-latency: EXTRA_SDC = tests/cases/read_latency_late_strobe.sdc
cases-read-latency: export READ_LATENCY_RTL := $(READ_LATENCY_RTL)
cases-read-latency: $(call level_views,channel whirligig)
	$(call flat_sessions,$(CASES)/read_latency,scripts/read_latency.tcl,func_SS)
	@$(call judge_case,$(CASES)/read_latency,read_latency_SS.tsv,$(EXTRA_SDC))

# The case edits a copy of the log that it names, among copies of the others.
cases-clock-period:
	@case=tests/cases/clock_period_release.sed; copy=$(CASES)/clock_period; \
	log=$$(sed -n 's/^# log: //p' $$case); expect="$$(sed -n 's/^# expect: //p' $$case)"; \
	test -n "$$log" && test -n "$$expect" || { echo "$$case: no log or expect line"; exit 1; }; \
	rm -rf $$copy && for file in $(patsubst $(CHECKS)/%,%,$(period_logs)); do \
		mkdir -p $$(dirname $$copy/$$file) && cp $(CHECKS)/$$file $$copy/$$file || exit 1; done; \
	sed -i -f $$case $$copy/$$log; \
	if $(MAKE) --no-print-directory check-clock-period CHECKS=$$copy > $$copy.log 2>&1; \
	then echo "$$case: the check passed on a bad input"; exit 1; fi; \
	grep -F -- "$$expect" $$copy/clock_period.tsv || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
	echo "$$case: failed, as it must"

# The release's case of a stage group that matches nothing, and a copy of the channel's table whose
# period is not the run's.
cases-grade-spare-delay:
	$(MAKE) --no-print-directory cases-spare-delay $(grade_spare_settings)
	@case=tests/cases/spare_delay_release_period.sed; copy=$(GRADE_SPARE_DELAY)/cases/period; \
	expect="$$(sed -n 's/^# expect: //p' $$case)"; \
	rm -rf $$copy && mkdir -p $$copy && cp $(GRADE_SPARE_DELAY)/channel_1200/*.tsv $$copy/ || exit 1; \
	sed -i -f $$case $$copy/level.tsv; \
	if python3 scripts/spare_delay.py $$copy $(BUILD)/signoff/channel_1200 > $$copy.log 2>&1; \
	then echo "$$case: the script passed on a bad input"; exit 1; fi; \
	grep -F -- "$$expect" $$copy.log || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
	echo "$$case: failed, as it must"

# The channel's func constraints written out as the hand-off writes them, from the folder that the
# case names.
cases-grade-views-period:
	@case=tests/cases/grade_views_release_constraints.txt; copy=$(GRADE_CHECK_CASES)/views_period; \
	constraints=$$(sed -n 's/^# constraints: //p' $$case); expect="$$(sed -n 's/^# expect: //p' $$case)"; \
	test -n "$$constraints" && test -n "$$expect" || { echo "$$case: no constraints or expect line"; exit 1; }; \
	rm -rf $$copy && mkdir -p $$copy/channel || exit 1; \
	$(call handoff_sdc,channel,$$constraints,$$copy/channel); test ! -s $$copy/channel/failed || exit 1; \
	if python3 scripts/handoff_checks.py period $$copy channel --clock core_clk --period $(grade_period) > $$copy.log; \
	then echo "$$case: the check passed on a bad input"; exit 1; fi; \
	grep '^FAIL' $$copy.log | grep -F -- "$$expect" || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
	echo "$$case: failed, as it must"

# A copy of the top's written constraints, edited by the case, must fail the comparison with the
# sources' figures that the hand-off logged.
cases-grade-views-sdc:
	@case=tests/cases/grade_views_sdc_block_derate.sed; copy=$(GRADE_CHECK_CASES)/views_sdc; \
	expect="$$(sed -n 's/^# expect: //p' $$case)"; log=$(GRADE_VIEW_SDC)/whirligig_func.log; \
	figures="$$(sed -n 's/.* sources *\([-0-9.]*\) ps,.*/\1/p' $$log 2>/dev/null)"; \
	test $$(echo $$figures | wc -w) -eq 4 || { echo "$$case: no figures of the sources in $$log"; exit 1; }; \
	rm -rf $$copy && mkdir -p $$copy && sed -f $$case $(GRADE_VIEW_SDC)/whirligig_func.sdc > $$copy/whirligig_func.sdc || exit 1; \
	if cmp -s $$copy/whirligig_func.sdc $(GRADE_VIEW_SDC)/whirligig_func.sdc; then echo "$$case: changed nothing"; exit 1; fi; \
	if env STEP=check FIGURES="$$figures" LEVEL=whirligig NETLIST=$(GRADE_LAYOUT_whirligig)/final.v \
		SPEF=$(GRADE_LAYOUT_whirligig)/final_extracted.spef OUT=$$copy/whirligig_func.sdc LIB_FILES="$(handoff_sdc_libs_whirligig)" \
		timeout $(STA_TIMEOUT) sta -no_splash -threads $(STA_THREADS) -exit scripts/handoff_sdc.tcl > $$copy.log 2>&1; \
	then echo "$$case: the check passed on a bad input"; exit 1; fi; \
	grep DIFFERENT $$copy.log; grep -F -- "$$expect" $$copy.log > /dev/null || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
	echo "$$case: failed, as it must"

cases-grade-abstract: $(C)/channel.lef $(GRADE_ABSTRACT)
	@case=tests/cases/grade_abstract_pin_moved.sed; copy=$(GRADE_CHECK_CASES)/abstract.lef; \
	expect="$$(sed -n 's/^# expect: //p' $$case)"; mkdir -p $$(dirname $$copy); \
	sed -f $$case $(GRADE_ABSTRACT) > $$copy || exit 1; \
	if cmp -s $$copy $(GRADE_ABSTRACT); then echo "$$case: changed nothing"; exit 1; fi; \
	if python3 scripts/handoff_checks.py abstract $(C)/channel.lef $$copy > $$copy.log; \
	then echo "$$case: the check passed on a bad input"; exit 1; fi; \
	grep '^FAIL' $$copy.log | grep -F -- "$$expect" || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
	echo "$$case: failed, as it must"
