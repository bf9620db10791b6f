.PHONY: ci ci-grade-bench ci-equivalence ci-early-channel ci-early-whirligig ci-early-channel-1200 \
	ci-early-whirligig-1200 ci-floorplan check-floorplan-selftest

# CONTINUOUS INTEGRATION
# Every step runs, even after a failure, and the last line counts them. The top's function checks
# build nothing and take longest, so they run beside the other steps, which run in turn.
CI = $(BUILD)/ci
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = function-channel function-whirligig grade-bench flow equivalence early-channel early-whirligig \
	early-channel-1200 early-whirligig-1200 floorplan
CI_BESIDE = function-whirligig

ci:
	@mkdir -p $(CI) && rm -f $(CI)/*.verdict; \
	for lane in "$(CI_BESIDE)" "$(filter-out $(CI_BESIDE),$(CI_STEPS))"; do \
		for step in $$lane; do \
			start=$$(date +%s); \
			if $(MAKE) --no-print-directory ci-$$step > $(CI)/$$step.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
			echo "$$verdict $$(($$(date +%s) - start))" > $(CI)/$$step.verdict; \
		done & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		verdict=FAILED; seconds=0; \
		test -s $(CI)/$$step.verdict && read verdict seconds < $(CI)/$$step.verdict; \
		if [ "$$verdict" = passed ]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); verdict=FAILED; \
			tail -n 25 $(CI)/$$step.log | sed 's/^/    /'; \
		fi; \
		echo "$$step: $$verdict in $$seconds s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FUNCTION
ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/$*_function

# THE 1.2 GHZ GRADE
# The RTL at 0.833 ns, and the testbench on it with the AHB write sweep.
ci-grade-bench:
	signoff run signoff/whirligig_1200.toml --only lock,design,bench -j $(THREADS) --out $(CI)/whirligig_1200_bench

# EQUIVALENCE
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

ci-equivalence: channel-stitch
	$(call prove_equivalent,channel,$(C)/6_stitched.v,$(CI)/equivalence,$(call design_clocks,channel))

# EARLY SIGN-OFF
ci-early-channel: channel-stitch
	signoff run signoff/channel.toml --early $(C)/6_stitched.def -j $(THREADS) --out $(CI)/channel_early

ci-early-whirligig: whirligig-synth
	signoff run signoff/whirligig.toml --early $(W)/synth.v -j $(THREADS) --out $(CI)/whirligig_early

ci-early-channel-1200: channel_1200-stitch
	signoff run signoff/channel_1200.toml --early $(C12)/6_stitched.def -j $(THREADS) --out $(CI)/channel_1200_early

ci-early-whirligig-1200: whirligig_1200-synth
	signoff run signoff/whirligig_1200.toml --early $(W12)/synth.v -j $(THREADS) --out $(CI)/whirligig_1200_early

# FLOORPLAN AND SCAN
cell_lefs = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
check_floorplan = python3 scripts/check_floorplan.py $(1) $(2) $(foreach lef,$(cell_lefs) $(3),--lef $(lef))

ci-floorplan: channel-stitch
	$(call check_floorplan,channel,$(C)/6_stitched.def) --cases tests/cases
	$(call check_floorplan,channel,$(C)/6_stitched.def)

check-floorplan-selftest: channel-stitch whirligig-place
	$(call check_floorplan,channel,$(C)/6_stitched.def) --cases tests/cases
	$(call check_floorplan,whirligig,$(W)/7_placed.def,$(RAM_LEFS) $(C)/channel.lef) --cases tests/cases
