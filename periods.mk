.PHONY: bench-periods cases-bench-periods bridge-capture

# TESTBENCH AT OTHER CORE PERIODS
# The RTL at the ends of the core_clk range that the write sweep is written for and at both parts'
# periods, and the RTL without the AHB write hold (the bad input of tests/faults), which must fail
# in the sweep there. Each run takes a design file and configuration made from the top's own, with
# every clock at core_clk's period moved to the run's.
PERIODS = $(BUILD)/periods
PERIODS_PASS = whirligig:0.80 whirligig:0.833 whirligig:0.941 whirligig:1.00
PERIODS_SWEEP_FAILS = whirligig_no_hold:0.833 whirligig_no_hold:0.941
PERIODS_NO_HOLD = $(PERIODS)/rtl_no_hold
period_folders = $(foreach run,$(1),$(PERIODS)/$(subst :,_,$(run)))

bench-periods:
	@rm -rf $(PERIODS_NO_HOLD) && mkdir -p $(PERIODS_NO_HOLD) && cp rtl/counter_engine.sv $(PERIODS_NO_HOLD)/ && \
		sed -n '/^--- a\/rtl\//,$$p' tests/faults/ahb_write_hold_removed.patch | patch -s -p2 -d $(PERIODS_NO_HOLD)
	@for run in $(PERIODS_PASS) $(PERIODS_SWEEP_FAILS); do \
		name=$$(echo $$run | tr : _); design=$${run%%:*}; \
		echo "$$name"; \
		if [ $$design = whirligig_no_hold ]; then options="whirligig --rtl $(PERIODS_NO_HOLD) --name whirligig_no_hold"; \
		else options=$$design; fi; \
		python3 scripts/bench_periods.py configure $$options $${run#*:} --out $(PERIODS) || exit 1; \
		signoff run $(PERIODS)/$$name.toml --only design,bench -j $(THREADS) --out $(PERIODS)/$$name > $(PERIODS)/$$name.log 2>&1; \
		tail -n 1 $(PERIODS)/$$name.log; \
	done
	python3 scripts/bench_periods.py summary --passes $(call period_folders,$(PERIODS_PASS)) \
		--sweep-fails $(call period_folders,$(PERIODS_SWEEP_FAILS)) --out $(PERIODS)/summary.txt

# Each case edits a copy of one of the runs above, and the summary must fail on it in the role
# that the case names.
cases-bench-periods:
	@mkdir -p $(PERIODS)/cases
	@for case in tests/cases/bench_periods_*.sed; do \
		run=$$(sed -n 's/^# run: //p' $$case); role=$$(sed -n 's/^# role: //p' $$case); \
		expect="$$(sed -n 's/^# expect: //p' $$case)"; \
		copy=$(PERIODS)/cases/$$(basename $$case .sed); \
		test -f $(PERIODS)/$$run/report.json || { echo "$(PERIODS)/$$run is missing: make bench-periods first"; exit 1; }; \
		rm -rf $$copy && mkdir -p $$copy/bench && \
		sed -f $$case $(PERIODS)/$$run/report.json > $$copy/report.json && \
		for log in $(PERIODS)/$$run/bench/run.*.log; do sed -f $$case $$log > $$copy/bench/$$(basename $$log) || exit 1; done; \
		if python3 scripts/bench_periods.py summary $$role $$copy > $$copy.log 2>&1; then \
			cat $$copy.log; echo "$$case: the summary passed on a bad input"; exit 1; fi; \
		grep -F -- "$$expect" $$copy.log || { cat $$copy.log; echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
		echo "$$case: failed, as it must"; \
	done

# FORCED BRIDGE CAPTURE
# The ahb run with FORCE_BRIDGE_CAPTURE, whose two more trials force the address that the core side
# captures after an hclk reset to a word that selects no register. The sign-off bench may not name
# the design's inside, so this run stands apart, on the top's design file at both parts' periods.
BRIDGE = $(BUILD)/bridge_capture
BRIDGE_PERIODS = 0.941 0.833

bridge-capture:
	@rm -rf $(BRIDGE) && mkdir -p $(BRIDGE); status=0; \
	for period in $(BRIDGE_PERIODS); do \
		python3 scripts/bench_periods.py configure whirligig $$period --out $(BRIDGE) --name bridge_capture \
			--define FORCE_BRIDGE_CAPTURE --test ahb || exit 1; \
		signoff run $(BRIDGE)/bridge_capture_$$period.toml --only bench -j $(THREADS) --out $(BRIDGE)/run_$$period \
			> $(BRIDGE)/run_$$period.log 2>&1; \
		grep -E '^(PASS|FAIL|ERROR) +bench|^ +fail ' $(BRIDGE)/run_$$period.log; \
		grep -qE '^PASS +bench' $(BRIDGE)/run_$$period.log || status=1; \
	done; \
	echo "forced bridge capture: $$(test $$status -eq 0 && echo passed || echo FAILED)"; exit $$status
