.PHONY: bench-periods cases-bench-periods

# TESTBENCH AT OTHER CORE PERIODS
# Release 1.4's RTL at the ends of the core_clk range that the write sweep is written for and at
# both grades' periods, and release 1.3's RTL with the sweep, which must still fail in it there.
# Each run takes a design file and configuration made from its release's own, with every clock at
# core_clk's period moved to the run's.
PERIODS = $(BUILD)/periods
PERIODS_PASS = whirligig_metal:0.80 whirligig_metal:0.833 whirligig_metal:0.941 whirligig_metal:1.00
PERIODS_SWEEP_FAILS = whirligig_eco:0.833 whirligig_eco:0.941
period_folders = $(foreach run,$(1),$(PERIODS)/$(subst :,_,$(run)))

bench-periods: metal-rtl eco-rtl
	@mkdir -p $(PERIODS)
	@for run in $(PERIODS_PASS) $(PERIODS_SWEEP_FAILS); do \
		name=$$(echo $$run | tr : _); \
		echo "$$name"; \
		python3 scripts/bench_periods.py configure $${run%%:*} $${run#*:} --out $(PERIODS) || exit 1; \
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
