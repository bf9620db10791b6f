.PHONY: metal-slack-release13 cases-metal-slack

# RELEASE 1.4 METAL-ONLY ECO
# Release 1.3 stays as it is. The counter engines' AHB write hold will be made by new connections
# on release 1.3's spare cells.
METAL_CASES = $(BUILD)/checks_metal/cases

# SLACK OF THE DRIVEN ENDPOINTS
# Release 1.3's sign-off, read before the fix is written.
metal-slack-release13:
	python3 scripts/metal_slack.py $(BUILD)/signoff/whirligig_spares --out runs/metal_slack_release13.txt

# Each case edits a copy of release 1.3's SS table, and the script must fail on it.
cases-metal-slack:
	@mkdir -p $(METAL_CASES)
	@for case in tests/cases/metal_slack_*.sed; do \
		copy=$(METAL_CASES)/$$(basename $$case .sed); expect="$$(sed -n 's/^# expect: //p' $$case)"; \
		rm -rf $$copy && mkdir -p $$copy/timing/func/SS $$copy/timing/func/FF && \
		sed -f $$case $(BUILD)/signoff/whirligig_spares/timing/func/SS/sta.tsv > $$copy/timing/func/SS/sta.tsv && \
		cp $(BUILD)/signoff/whirligig_spares/timing/func/FF/sta.tsv $$copy/timing/func/FF/ || exit 1; \
		if python3 scripts/metal_slack.py $$copy > $$copy.log 2>&1; then echo "$$case: the script passed on a bad input"; exit 1; fi; \
		grep -F -- "$$expect" $$copy.log || { echo "$$case: failed, but not with '$$expect'"; exit 1; }; \
		echo "$$case: failed, as it must"; \
	done

