.PHONY: clocks-diagnosis cases-clocks-diagnosis

# SRAM CLOCK DIAGNOSIS
# The clock path at SS and FF to each SRAM's clock pin and to the flops of its nearest leaf, on the
# top alone with the channel's timing view, for each release in CLOCKS_RUNS, and the record that
# sets the releases side by side. Release 2.1 joins with CLOCKS_RUNS="1.2 2.0 2.1" once its
# sign-off run exists.
SRAM_CLOCK_PATHS = $(BUILD)/sram_clock_paths
CLOCKS_RUNS ?= 1.2 2.0
SRAM_CLOCK_RECORD = runs/sram_clock_paths.txt

sram_clock_run_1.2 = whirligig_eco
sram_clock_channel_1.2 = $(BUILD)/channel_eco
sram_clock_sdc_1.2 = constraints/whirligig_func.sdc
sram_clock_run_2.0 = whirligig_1200
sram_clock_channel_2.0 = $(BUILD)/channel_1200
sram_clock_sdc_2.0 = constraints/grade_1200/whirligig_func.sdc
CLOCKS_RUN_2.1 ?= whirligig_1200_clocks
sram_clock_run_2.1 = $(CLOCKS_RUN_2.1)
sram_clock_channel_2.1 = $(BUILD)/channel_1200
sram_clock_sdc_2.1 = constraints/grade_1200/whirligig_func.sdc

sram_clock_view_SS = channel_ss.lib
sram_clock_view_FF = channel_ff.lib
sram_clock_folder = $(SRAM_CLOCK_PATHS)/$(sram_clock_run_$(1))
sram_clock_layout = $(BUILD)/signoff/$(sram_clock_run_$(1))/layout
sram_clock_inputs = $(call sram_clock_layout,$(1))/final.v $(call sram_clock_layout,$(1))/final.def \
	$(foreach corner,SS FF,$(BUILD)/signoff/$(sram_clock_run_$(1))/parasitics/$(corner).spef \
	$(sram_clock_channel_$(1))/$(sram_clock_view_$(corner))) $(sram_clock_sdc_$(1))

# Arguments: release, corner.
sram_clock_session = env CORNER=$(2) OUT=$(call sram_clock_folder,$(1)) \
	LIB_FILES="$(corner_libs_$(2)) $(sram_clock_channel_$(1))/$(sram_clock_view_$(2))" LEFS="$(cell_lefs) $(RAM_LEFS)" \
	NETLIST=$(call sram_clock_layout,$(1))/final.v DEF=$(call sram_clock_layout,$(1))/final.def \
	SPEF=$(BUILD)/signoff/$(sram_clock_run_$(1))/parasitics/$(2).spef SDC=$(sram_clock_sdc_$(1)) \
	timeout $(STA_TIMEOUT) sta -no_splash -threads $(STA_THREADS) -exit scripts/sram_clock_paths.tcl \
	> $(call sram_clock_folder,$(1))/$(2).log 2>&1 || echo "release $(1) $(2): session failed, see $(call sram_clock_folder,$(1))/$(2).log"

sram_clock_summary = python3 scripts/sram_clock_summary.py --out $(1) $(foreach run,$(CLOCKS_RUNS),$(run)=$(2)/$(sram_clock_run_$(run)))

clocks-diagnosis:
	@status=0; for file in $(foreach run,$(CLOCKS_RUNS),$(call sram_clock_inputs,$(run))); do \
		test -s $$file || { echo "$$file is missing"; status=1; }; done; exit $$status
	@mkdir -p $(foreach run,$(CLOCKS_RUNS),$(call sram_clock_folder,$(run)))
	@rm -f $(foreach run,$(CLOCKS_RUNS),$(call sram_clock_folder,$(run))/*.tsv)
	@$(foreach run,$(CLOCKS_RUNS),$(foreach corner,SS FF,$(call sram_clock_session,$(run),$(corner)) &)) wait
	$(call sram_clock_summary,$(SRAM_CLOCK_RECORD),$(SRAM_CLOCK_PATHS))

# BAD INPUTS
# A case edits one file of a copy of the sessions' tables, named in its 'file:' line, and the
# record must then fail with the case's message.
SRAM_CLOCK_CASES = $(SRAM_CLOCK_PATHS)/cases

cases-clocks-diagnosis:
	@for case in tests/cases/clocks_diagnosis_*.sed; do \
		name=$$(basename $$case .sed); copy=$(SRAM_CLOCK_CASES)/$$name; file=$$(sed -n 's/^# file: //p' $$case); \
		rm -rf $$copy && mkdir -p $$copy || exit 1; \
		for run in $(foreach run,$(CLOCKS_RUNS),$(sram_clock_run_$(run))); do \
			ls $(SRAM_CLOCK_PATHS)/$$run/*.tsv > /dev/null 2>&1 || { echo "$$case: no tables in $(SRAM_CLOCK_PATHS)/$$run"; exit 1; }; \
			mkdir -p $$copy/$$run && cp $(SRAM_CLOCK_PATHS)/$$run/*.tsv $$copy/$$run/ || exit 1; \
		done; \
		test -n "$$file" && test -f $$copy/$$file || { echo "$$case: no file $$file among the tables"; exit 1; }; \
		sed -i -f $$case $$copy/$$file || exit 1; \
		if $(call sram_clock_summary,$$copy/record.txt,$$copy) > $$copy.log 2>&1; then echo "$$case: passed on a bad input"; exit 1; fi; \
		expect=$(call case_expect,$$case); test -n "$$expect" || { echo "$$case: no expect line"; exit 1; }; \
		grep -F -- "$$expect" $$copy.log && echo "$$case: failed, as it must" || exit 1; \
	done
