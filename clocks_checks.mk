.PHONY: check-hold-cells cases-clocks-checks

# HOLD CELLS
# The top's hold cells by master and those in chains on the SRAM pins, against HOLD_CELL_LIMIT.
# HOLD_CELLS_BEFORE names a DEF whose figures are printed beside them.
HOLD_CELL_LIMIT ?= 1000
HOLD_CELLS = $(CHECKS)/hold_cells
hold_cells = python3 scripts/hold_cells.py $(1) --limit $(HOLD_CELL_LIMIT) $(if $(HOLD_CELLS_BEFORE),--before $(HOLD_CELLS_BEFORE))

check-hold-cells:
	@mkdir -p $(HOLD_CELLS)
	@$(call hold_cells,$(LAYOUT_whirligig)/final.def) > $(HOLD_CELLS)/hold_cells.txt; \
	status=$$?; cat $(HOLD_CELLS)/hold_cells.txt; exit $$status

# BAD INPUTS
# The grade's layout, with the settings that a case gives in its 'settings:' line, must fail in the
# rows of its 'expect:' lines, fields apart by '|', every one of them.
CLOCKS_CASES ?= $(BUILD)/checks_1200/clocks_cases
clocks_case_settings = $(filter-out CHECKS=%,$(grade_check_settings)) CHECKS=$(CLOCKS_CASES)
case_settings = $$(sed -n 's/^\# settings: //p' $(1))

# Arguments: case, file of rows.
define expect_failures
	test -n "$$(sed -n 's/^# expect: //p' $(1))" || { echo "$(1): no expect line"; exit 1; }; \
	sed -n 's/^# expect: //p' $(1) | while IFS= read -r expect; do \
		grep -F -- "$$expect" $(2) | grep FAIL || { echo "$(1): no failure in '$$expect'"; exit 1; }; \
	done && echo "$(1): failed in every expected row, as it must"
endef

cases-clocks-checks:
	@mkdir -p $(CLOCKS_CASES)
	@case=tests/cases/clocks_skew_sram_late.txt; rows=$(CLOCKS_CASES)/clock_skew.rows; \
	if $(MAKE) --no-print-directory check-clock-skew $(clocks_case_settings) $(call case_settings,$$case) \
		> $(CLOCKS_CASES)/clock_skew.log 2>&1; then echo "$$case: the check passed on a bad input"; exit 1; fi; \
	cat $(CLOCKS_CASES)/clock_skew/core_clk_SS.tsv $(CLOCKS_CASES)/clock_skew/core_clk_FF.tsv | tr '\t' '|' > $$rows; \
	$(call expect_failures,$$case,$$rows)
	@case=tests/cases/clocks_hold_cells_limit.txt; rows=$(CLOCKS_CASES)/hold_cells/hold_cells.txt; \
	if $(MAKE) --no-print-directory check-hold-cells $(clocks_case_settings) $(call case_settings,$$case) \
		> $(CLOCKS_CASES)/hold_cells.log 2>&1; then echo "$$case: the check passed on a bad input"; exit 1; fi; \
	$(call expect_failures,$$case,$$rows)
	@for case in tests/cases/clocks_hold_cells_*.sed; do \
		copy=$(CLOCKS_CASES)/$$(basename $$case .sed).def; \
		sed -f $$case $(GRADE_LAYOUT_whirligig)/final.def > $$copy || exit 1; \
		if python3 scripts/hold_cells.py $$copy > $$copy.log; then echo "$$case: the check passed on a bad input"; exit 1; fi; \
		$(call expect_failures,$$case,$$copy.log) || exit 1; \
	done
