# A copy of the revision's sources in which port 0's gate of every bank opens on the write enable
# alone, so that the macro holds the last write selected and a later port 1 read of that row is
# unknown. The scan run, the shortest of the bench's runs that fails on it, must pass on an
# unchanged copy and fail on this one with a read of unknown data.
CLOSING_DIR := build/closing_bad
CLOSING_RUN := +test=scan
CLOSING_RUNS := $(CLOSING_DIR)/runs.txt
CLOSING_LOG := $(CLOSING_DIR)/src/build/tb/sim/run1.log

# The run list holds one run, so the bench's check that it lists every run of design.json is
# switched off for these two calls.
closing_sim = $(MAKE) --no-print-directory -C $(CLOSING_DIR)/$(1) bench-sim BENCH_RUNS=$(abspath $(CLOSING_RUNS)) \
	bench_runs_listed=true bench_runs_counted=true > $(CLOSING_DIR)/$(1).txt 2>&1

.PHONY: lp-closing-bad-case
lp-closing-bad-case: lp-source
	@rm -rf $(CLOSING_DIR)/good $(CLOSING_DIR)/src
	@for copy in good src; do \
		mkdir -p $(CLOSING_DIR)/$$copy && cp -r $(addprefix $(LP_SOURCE)/,$(ECO_COPIED)) $(CLOSING_DIR)/$$copy/ || exit 1; \
		for name in $(ECO_LINKED); do ln -sfn $(CURDIR)/$$name $(CLOSING_DIR)/$$copy/$$name || exit 1; done; \
	done
	@sed -i 's/write_enable || write_closing/write_enable/' $(CLOSING_DIR)/src/rtl/pkd_sram.sv
	@! cmp -s $(LP_SOURCE)/rtl/pkd_sram.sv $(CLOSING_DIR)/src/rtl/pkd_sram.sv \
		|| { echo "the closing edge was not found in $(LP_SOURCE)/rtl/pkd_sram.sv"; exit 1; }
	@echo '$(CLOSING_RUN)' > $(CLOSING_RUNS)

	@$(call closing_sim,good) || { cat $(CLOSING_DIR)/good.txt; echo "$(CLOSING_RUN) fails on the revision's sources"; exit 1; }
	@! $(call closing_sim,src) || { cat $(CLOSING_DIR)/src.txt; echo "$(CLOSING_RUN) passes without the closing edge"; exit 1; }
	@grep -q -E 'BENCH FAIL.* read x+, expected' $(CLOSING_LOG) \
		|| { cat $(CLOSING_DIR)/src.txt; echo "$(CLOSING_RUN) did not fail on a read of unknown data ($(CLOSING_LOG))"; exit 1; }
	@echo "closing edge bad case: $(CLOSING_RUN) passes on the revision and fails without the closing edge" \
		"($$(grep -m 1 -E 'BENCH FAIL.* read x+, expected' $(CLOSING_LOG) | sed 's/^BENCH FAIL t=[^ ]* ns //')), so the copy is refused"
