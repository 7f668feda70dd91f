# Release 1.6: the power revision laid out anew with 1.5's function and the RTL patch of 1.6 after it.
# The revision's targets run on a folder of their own, with the patch list, the sign-off configuration
# and the report folders given on the make command line, so that no file that 1.4's stages read
# changes. Stage scripts, settings and constraints are the revision's.
LP16_DIR := build/pkd_lp16
LP16_PATCH := lp/pkd-1.3.patch lp/pkd-1.4.patch eco/pkd-1.5.patch lp/pkd-1.6.patch
LP16_SIGNOFF_OUT := build/signoff/pkd_lp16
LP16_REPORTS := $(LP16_DIR)/reports
LP16_DEPOSIT_BAD := $(LP_DEPOSIT_BAD)
LP16_MAKE = $(MAKE) --no-print-directory LP_DIR=$(LP16_DIR) LP_PATCH='$(LP16_PATCH)' LP_SETTINGS=lp/pkd_lp16_settings.tcl LP_CONFIG=signoff/pkd_lp16.toml \
	LP_SIGNOFF_OUT=$(LP16_SIGNOFF_OUT) LP_RELEASE=1.6 LP_ACTIVITY=$(LP16_SIGNOFF_OUT)/activity/activity.tcl \
	LP_PROOF_DIR=build/proof_lp16 CLOSING_DIR=build/closing_bad_lp16 POWER_LP14_DIR=build/power_lp16 \
	MACRO_SPLIT_NAME=1.6

.PHONY: lp16-source lp16-synth lp16-place lp16-cts lp16-route lp16-gds lp16-views lp16-stage-slack
lp16-source lp16-synth lp16-place lp16-cts lp16-route lp16-gds lp16-views lp16-stage-slack:
	@$(LP16_MAKE) $(patsubst lp16-%,lp-%,$@)

# The project's own checks on the final database, as for 1.4: utilization, clocks on both
# extractions, the scan shift, floorplan and scan rules, the LEF against 1.0's, the spares, slack by
# stage, the power split by group with the macros by port, the proofs of the macro clock gates and
# their bad copies, the gate enable slack, the macro pins' latency and the bank duty.
.PHONY: lp16-checks lp16-sim lp16-signoff lp16-ci lp16-pictures lp16-clock-table lp16-spare-table
lp16-checks: lp16-source
	@status=0; \
	$(LP16_MAKE) lp-checks-layout || status=1; \
	$(LP16_MAKE) lp-spares lp-spares-bad-case || status=1; \
	$(LP16_MAKE) lp-stage-slack > $(LP16_REPORTS)/stage_slack.log 2>&1 || { tail -5 $(LP16_REPORTS)/stage_slack.log; status=1; }; \
	$(LP16_MAKE) lp-power-split-macros MACRO_SPLIT_BUILD=$(LP16_DIR) > $(LP16_REPORTS)/power_split.log 2>&1 \
		|| { tail -5 $(LP16_REPORTS)/power_split.log; status=1; }; \
	$(LP16_MAKE) lp-gate-proof-bad-case || status=1; \
	$(LP16_MAKE) lp-closing-bad-case || status=1; \
	$(LP16_MAKE) lp-gate-slack || status=1; \
	$(LP16_MAKE) lp-macro-latency CHECK_STAGE=$(LP_FINAL_STAGE) CHECK_SPEF=$(LP16_DIR)/$(LP_FINAL_STAGE)_%.spef || status=1; \
	$(LP16_MAKE) lp-bank-duty > $(LP16_REPORTS)/bank_duty.log 2>&1 || { tail -5 $(LP16_REPORTS)/bank_duty.log; status=1; }; \
	exit $$status

# The four-state check, the white-box count with its bad cases, the scan run in the four-state
# simulator, which evaluates the design's assertions, and the state crossing with unequal arrival times.
lp16-sim: lp16-source
	$(MAKE) --no-print-directory -C $(LP16_DIR)/src xcheck-sim deposit-sim THREADS=$(THREADS) DEPOSIT_BAD='$(LP16_DEPOSIT_BAD)'
	$(MAKE) --no-print-directory -C $(LP16_DIR)/src bench-sim BENCH_RUNS=$(abspath $(LP16_DIR))/scan_run.txt \
		bench_runs_listed=true bench_runs_counted=true
	$(MAKE) --no-print-directory -C $(LP16_DIR)/src state-crossing-sim
	$(MAKE) --no-print-directory lp16-faults-bad-case

$(LP16_DIR)/scan_run.txt:
	@mkdir -p $(LP16_DIR)
	echo '+test=scan' > $@

lp16-sim: $(LP16_DIR)/scan_run.txt

lp16-signoff:
	@status=0; \
	$(MAKE) --no-print-directory lp16-views || status=1; \
	signoff run signoff/pkd_lp16.toml -j $(THREADS) --out $(LP16_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(call signoff_verdict,$(LP16_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory lp16-checks || status=1; \
	$(MAKE) --no-print-directory lp16-sim || status=1; \
	$(MAKE) --no-print-directory lp16-pictures || status=1; \
	exit $$status

# for make ci: 1.6's bench, mutants and coverage, its flow through scan stitching and its early check
lp16-ci: lp16-source
	signoff run signoff/pkd_lp16.toml -j $(THREADS) --only $(SIGNOFF_CI) --out build/signoff-ci-lp16
	@$(LP16_MAKE) lp-gate-proof-bad-case lp-closing-bad-case
	@$(LP16_MAKE) lp-ci-flow
	signoff run signoff/pkd_lp16.toml -j $(THREADS) --early $(LP16_DIR)/8_scan_stitch.def --out build/signoff-early-lp16

lp16-pictures:
	@$(LP16_MAKE) lp-pictures

# The bench of 1.6 on release 1.5's RTL. Each run that holds a test of a mended fault must fail there
# on that test's own message: the segment records (triggers), the open level 0 group and the counts
# after closed (restart), the first reads after a read reset (resets) and a design assertion after
# the scan shift (scan). The state crossing's bad case is 1.5's publish and receive modules.
LP16_FAULTS_DIR := build/faults_lp16
# run:message, with _ for a space in the message
LP16_FAULT_CASES := triggers:differ_from_running_with_segment_count restart:read_[0-9a-f]*,_expected_word_[0-9]* \
	restart:counts_after_closed resets:first_read_of_[0-9a-f]*_after_a_read_reset scan:concurrent_assertion_failed
.PHONY: lp16-faults-bad-case
lp16-faults-bad-case: lp16-source lp-eco-source
	@rm -rf $(LP16_FAULTS_DIR)
	@mkdir -p $(LP16_FAULTS_DIR)/src
	@cp -r $(addprefix $(LP16_DIR)/src/,$(ECO_COPIED)) $(LP16_FAULTS_DIR)/src/
	@rm -rf $(LP16_FAULTS_DIR)/src/rtl
	@cp -r $(LP_ECO_SOURCE)/rtl $(LP16_FAULTS_DIR)/src/
	@for name in $(ECO_LINKED); do ln -sfn $(CURDIR)/$$name $(LP16_FAULTS_DIR)/src/$$name || exit 1; done
	@for run in $$(printf '%s\n' $(foreach case,$(LP16_FAULT_CASES),$(firstword $(subst :, ,$(case)))) | sort -u); do \
		echo "+test=$$run" > $(abspath $(LP16_FAULTS_DIR))/$$run.txt; \
		! $(MAKE) --no-print-directory -C $(LP16_FAULTS_DIR)/src bench-sim BENCH_RUNS=$(abspath $(LP16_FAULTS_DIR))/$$run.txt \
			SIM_BUILD=build/tb/$$run bench_runs_listed=true bench_runs_counted=true > $(LP16_FAULTS_DIR)/$$run.log 2>&1 \
			|| { cat $(LP16_FAULTS_DIR)/$$run.log; echo "+test=$$run passes on 1.5's RTL"; exit 1; }; \
	done
	@for case in $(LP16_FAULT_CASES); do \
		run=$${case%%:*}; message=$$(echo "$${case#*:}" | tr _ ' '); \
		grep -q -E "$$message" $(LP16_FAULTS_DIR)/src/build/tb/$$run/run1.log \
			|| { echo "+test=$$run did not fail on '$$message' on 1.5's RTL"; exit 1; }; \
		echo "1.5's RTL: +test=$$run fails on $$(grep -m 1 -o -E "$$message" $(LP16_FAULTS_DIR)/src/build/tb/$$run/run1.log)"; \
	done
	@$(MAKE) --no-print-directory -C $(LP16_DIR)/src state-crossing-sim STATE_CROSSING_RTL=$(abspath $(LP_ECO_SOURCE))/rtl \
		SIM_BUILD=build/tb/state_crossing_1.5 > $(LP16_FAULTS_DIR)/state_crossing.log 2>&1 \
		&& { cat $(LP16_FAULTS_DIR)/state_crossing.log; echo "the state crossing passes with 1.5's modules"; exit 1; } || true
	@grep -q '^BENCH FAIL state crossing' $(LP16_FAULTS_DIR)/state_crossing.log \
		|| { cat $(LP16_FAULTS_DIR)/state_crossing.log; echo "the state crossing did not fail on 1.5's modules"; exit 1; }
	@echo "faults bad case: every test of a mended fault fails on 1.5's RTL, as it must"

# the queue occupancy of 1.6, whose level 0 offers a group in the cycle that forms its last word
.PHONY: lp16-occupancy
lp16-occupancy: lp16-source
	python3 $(LP16_DIR)/src/model/occupancy.py --output doc/generated/queue_occupancy_1.6.rst

# clock figures and the spare list of 1.6's integration notes
lp16-clock-table: lp16-source
	@$(MAKE) --no-print-directory BUILD_DIR=$(LP16_DIR) SDC_FUNC=$(LP_SDC_FUNC) SDC_SHIFT=$(LP_SDC_SHIFT) \
		FLOW_SETTINGS=lp/pkd_lp16_settings.tcl FLOW_OWN=lp FINAL_STAGE=$(LP_FINAL_STAGE) \
		clock-table CLOCK_TABLE=doc/generated/clocks_1.6.rst CLOCK_RUN=$(CLOCK_RUN) CLOCK_COMMIT=$(CLOCK_COMMIT)

lp16-spare-table:
	@test -n "$(CLOCK_RUN)" -a -n "$(CLOCK_COMMIT)" || { echo "name the run and its commit: CLOCK_RUN=N CLOCK_COMMIT=HASH"; exit 1; }
	python3 flow/spare_list.py --def $(LP16_DIR)/$(LP_FINAL_STAGE).def --clusters $(LP_SPARE_CLUSTERS) \
		--output doc/generated/spares_1.6.rst --release 1.6 --run $(CLOCK_RUN) --commit $(CLOCK_COMMIT)
