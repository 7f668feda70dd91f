# Release 1.4, the power revision of the 75 MHz block: release 1.1's sources with the revision's
# register clock gates and a gate on each macro clock pin, laid out anew for less power at the same
# workload, inside the outline, pins and supply pins of release 1.0, with spare cells for a later
# metal-only change. The patches change a copy of the sources under build/pkd_lp/src. Every stage
# runs in a make call of its own with BUILD_DIR set to the revision's folder, and the revision's own
# stage scripts in lp/ take the place of those of the same name in flow/.
LP_DIR := build/pkd_lp
LP_SOURCE := $(LP_DIR)/src
LP_PATCH := lp/pkd-1.3.patch lp/pkd-1.4.patch
LP_RTL := $(patsubst rtl/%,$(LP_SOURCE)/rtl/%,$(RTL_FILES))
LP_SDC_FUNC := constraints/pkd_lp_func.sdc
LP_SDC_SHIFT := constraints/pkd_lp_shift.sdc
LP_SETTINGS := lp/pkd_lp_settings.tcl
LP_FINAL_STAGE := 18_eco_shift
LP_CONFIG := signoff/pkd_lp.toml
LP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_DIR) RTL_FILES='$(LP_RTL)' SDC_FUNC=$(LP_SDC_FUNC) \
	SDC_SHIFT=$(LP_SDC_SHIFT) FLOW_SETTINGS=$(LP_SETTINGS) FLOW_OWN=lp FINAL_STAGE=$(LP_FINAL_STAGE)

# 1.1's patch and then the revision's two on a copy, which depends on the patches and the files that
# they change, and on nothing else; the make files are linked, as for release 1.1
.PHONY: lp-source lp-synth lp-place lp-cts lp-route lp-gds lp-views
lp-source:
	@$(LP_MAKE) $(LP_SOURCE)/patched
	@for name in $(ECO_LINKED); do ln -sfn $(CURDIR)/$$name $(LP_SOURCE)/$$name || exit 1; done
	@$(LP_MAKE) $(LP_DIR)/design.json

$(LP_SOURCE)/patched: $$(call stamp,$(ECO_PATCH) $(LP_PATCH) $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort),)
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(ECO_COPIED) $(LP_SOURCE)/
	patch -p1 -s -d $(LP_SOURCE) < $(ECO_PATCH)
	for name in $(LP_PATCH); do patch -p1 -s -d $(LP_SOURCE) < $$name || exit 1; done
	touch $@

$(LP_DIR)/design.json: $$(call stamp,$(LP_SOURCE)/patched $(LP_SOURCE)/design.json flow/eco_design.py,)
	python3 flow/eco_design.py --design $(LP_SOURCE)/design.json --prefix $(LP_SOURCE) --output $@

lp-synth: lp-source
	@$(LP_MAKE) synth

lp-place: lp-source
	@$(LP_MAKE) place

lp-cts: lp-source
	@$(LP_MAKE) cts

lp-route: lp-source
	@$(LP_MAKE) route

lp-gds: lp-source
	@$(LP_MAKE) gds

lp-views: lp-source
	@$(LP_MAKE) views

# functional worst setup slack at ss after every stage from placement to the last ECO, as for the grade
LP_SLACK := $(LP_DIR)/reports/stage_slack.txt
.PHONY: lp-stage-slack
lp-stage-slack:
	@mkdir -p $(LP_DIR)/reports $(LP_DIR)/logs
	@rm -f $(LP_SLACK)
	@for entry in $(GRADE_SLACK_STAGES); do \
		stage=$${entry%%:*}; rest=$${entry#*:}; propagated=$${rest%%:*}; spef=$${rest#*:}; \
		spef=$${spef:+$(LP_DIR)/$${spef}_ss.spef}; report=$(LP_DIR)/reports/stage_slack_$$stage.txt; rm -f $$report; \
		BUILD_DIR=$(LP_DIR) SDC_FUNC=$(LP_SDC_FUNC) SRAM_LIB=$(LP_DIR)/views/$(SRAM)_TT_1p8V_25C.lib FLOW_SETTINGS=$(LP_SETTINGS) \
		SLACK_STAGE=$$stage SLACK_PROPAGATED=$$propagated SLACK_SPEF=$$spef SLACK_REPORT=$$report \
		SLACK_PATHS=$$(test $$stage = $(LP_FINAL_STAGE) && echo $(LP_DIR)/reports/stage_slack_paths.txt) \
			$(PNR) flow/stage_slack.tcl > $(LP_DIR)/logs/stage_slack_$$stage.log 2>&1 \
			|| { tail -20 $(LP_DIR)/logs/stage_slack_$$stage.log; exit 1; }; \
		cat $$report >> $(LP_SLACK) || exit 1; \
	done
	@cat $(LP_SLACK) $(LP_DIR)/reports/stage_slack_paths.txt

# the revision's LEF abstract against 1.0's, supply pins included, and the same bad cases as the grade's
LP_LEF := $(LP_DIR)/handoff/$(DESIGN_TOP).lef
.PHONY: lp-lef
lp-lef:
	@$(call need_file,$(RELEASE_LEF))
	@$(call need_file,$(LP_LEF))
	@mkdir -p $(LP_DIR)/reports
	@python3 flow/compare_lef.py --reference $(RELEASE_LEF) --candidate $(LP_LEF) > $(LP_DIR)/reports/lef.txt; \
		status=$$?; cat $(LP_DIR)/reports/lef.txt; exit $$status

# Spare clusters of the final layout, each with its cells, ties, open outputs, clock leaf and region.
# The bad cases: a copy without one spare flop, one whose spare nand drives a net of the design, and
# one with a spare flop moved into the channel between two south banks.
LP_RELEASE := 1.4
LP_SPARE_CLUSTERS := 96
LP_SPARES_BAD := $(LP_DIR)/reports/spares_bad
.PHONY: lp-spares lp-spares-bad-case lp-spare-table
lp-spares:
	@mkdir -p $(LP_DIR)/reports
	@python3 flow/spare_list.py --def $(LP_DIR)/$(LP_FINAL_STAGE).def --clusters $(LP_SPARE_CLUSTERS) \
		> $(LP_DIR)/reports/spares.txt; status=$$?; tail -n 5 $(LP_DIR)/reports/spares.txt; exit $$status

lp-spares-bad-case:
	@mkdir -p $(LP_SPARES_BAD)
	@sed '/^    - spare_3_flop /d' $(LP_DIR)/$(LP_FINAL_STAGE).def > $(LP_SPARES_BAD)/no_flop.def
	@! python3 flow/spare_list.py --def $(LP_SPARES_BAD)/no_flop.def --clusters $(LP_SPARE_CLUSTERS) > $(LP_SPARES_BAD)/no_flop.txt
	@grep -q '^FAIL spare cluster 3 has no flop$$' $(LP_SPARES_BAD)/no_flop.txt
	@sed 's/^\(    - spare_5_low ( spare_5_tie LO )\)/\1 ( spare_7_nand Y )/' $(LP_DIR)/$(LP_FINAL_STAGE).def \
		> $(LP_SPARES_BAD)/driven.def
	@! cmp -s $(LP_DIR)/$(LP_FINAL_STAGE).def $(LP_SPARES_BAD)/driven.def
	@! python3 flow/spare_list.py --def $(LP_SPARES_BAD)/driven.def --clusters $(LP_SPARE_CLUSTERS) > $(LP_SPARES_BAD)/driven.txt
	@grep -q '^FAIL spare_7_nand/Y drives net spare_5_low$$' $(LP_SPARES_BAD)/driven.txt
	@sed 's/^\(    - spare_85_flop .* PLACED \)( [0-9]* [0-9]* )/\1( 720060 299200 )/' $(LP_DIR)/$(LP_FINAL_STAGE).def \
		> $(LP_SPARES_BAD)/channel.def
	@! cmp -s $(LP_DIR)/$(LP_FINAL_STAGE).def $(LP_SPARES_BAD)/channel.def
	@! python3 flow/spare_list.py --def $(LP_SPARES_BAD)/channel.def --clusters $(LP_SPARE_CLUSTERS) > $(LP_SPARES_BAD)/channel.txt
	@grep -q '^FAIL spare_85_flop at (720.06, 299.20) um is in neither strip nor the band$$' $(LP_SPARES_BAD)/channel.txt
	@echo "spare bad case: a missing spare flop, a spare output on a net and a spare flop between banks refused, as they must"

# the spare list of the integration notes
lp-spare-table:
	@test -n "$(CLOCK_RUN)" -a -n "$(CLOCK_COMMIT)" || { echo "name the run and its commit: CLOCK_RUN=N CLOCK_COMMIT=HASH"; exit 1; }
	python3 flow/spare_list.py --def $(LP_DIR)/$(LP_FINAL_STAGE).def --clusters $(LP_SPARE_CLUSTERS) \
		--output doc/generated/spares.rst --release $(LP_RELEASE) --run $(CLOCK_RUN) --commit $(CLOCK_COMMIT)

# Power by group and by unit at tt on the routed database, with the sign-off's own workload activity
# of each build: release 1.1 before and the revision after.
LP_ACTIVITY := build/signoff/pkd_lp/activity/activity.tcl
ECO_ACTIVITY := build/signoff/pkd_eco/activity/activity.tcl
.PHONY: lp-power-split
lp-power-split:
	@$(call need_file,$(ECO_ACTIVITY))
	@$(call need_file,$(LP_ACTIVITY))
	@mkdir -p $(LP_DIR)/reports $(LP_DIR)/logs
	BUILD_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports SRAM_LIB=$(ECO_DIR)/views/$(SRAM)_TT_1p8V_25C.lib \
		POWER_STAGE=$(ECO_FINAL_STAGE) POWER_PROPAGATED=1 POWER_SPEF=$(ECO_DIR)/$(ECO_FINAL_STAGE)_tt.spef \
		POWER_ACTIVITY=$(ECO_ACTIVITY) POWER_CLOCKS=annotated POWER_REPORT=$(LP_DIR)/reports/power_split_1.1.txt \
		$(PNR) flow/power_split.tcl > $(LP_DIR)/logs/power_split_1.1.log 2>&1 || { tail -20 $(LP_DIR)/logs/power_split_1.1.log; exit 1; }
	BUILD_DIR=$(LP_DIR) REPORT_DIR=$(LP_DIR)/reports SRAM_LIB=$(LP_DIR)/views/$(SRAM)_TT_1p8V_25C.lib SDC_FUNC=$(LP_SDC_FUNC) \
		FLOW_SETTINGS=$(LP_SETTINGS) POWER_STAGE=$(LP_FINAL_STAGE) POWER_PROPAGATED=1 POWER_SPEF=$(LP_DIR)/$(LP_FINAL_STAGE)_tt.spef \
		POWER_ACTIVITY=$(LP_ACTIVITY) POWER_CLOCKS=annotated POWER_REPORT=$(LP_DIR)/reports/power_split_1.4.txt \
		$(PNR) flow/power_split.tcl > $(LP_DIR)/logs/power_split_1.4.log 2>&1 || { tail -20 $(LP_DIR)/logs/power_split_1.4.log; exit 1; }
	@cat $(LP_DIR)/reports/power_split_1.1.txt $(LP_DIR)/reports/power_split_1.4.txt

# The four-state check and the white-box count run on the revision's sources. The wrap-flag faults
# of the white-box run's bad cases are written again for the revision's router, whose counts and
# wrap flags stand in processes of their own.
LP_DEPOSIT_BAD := deposit_bad_gray:level.3.count.reads lp_deposit_bad_wrap2:level.2.wrap.flag.set \
	lp_deposit_bad_wrap5:level.5.wrap.flag.set
.PHONY: lp-sim
lp-sim: lp-source
	$(MAKE) --no-print-directory -C $(LP_SOURCE) xcheck-sim deposit-sim THREADS=$(THREADS) DEPOSIT_BAD='$(LP_DEPOSIT_BAD)'

# the revision's sign-off passes, with every item listed that did not
lp_verdict = python3 flow/open_items.py $(1)

# an OPEN report with the power goal alone open, which must fail
.PHONY: lp-verdict-bad-case
lp-verdict-bad-case:
	@rm -rf $(LP_DIR)/reports/verdict_power
	@mkdir -p $(LP_DIR)/reports/verdict_power
	@echo '{"verdict": "OPEN", "checks": {"goals": {"items": [{"name": "power_mw", "status": "fail"}]}, "electrical": {"items": [{"name": "slew/func/ss_100C_1v60", "status": "pass"}]}}}' \
		> $(LP_DIR)/reports/verdict_power/report.json
	@! $(call lp_verdict,$(LP_DIR)/reports/verdict_power) > $(LP_DIR)/reports/verdict_power.txt
	@grep -q 'SIGNOFF OPEN; goals:power_mw not passed$$' $(LP_DIR)/reports/verdict_power.txt
	@echo "revision verdict bad case: an open power goal refused, as it must"

# The project's own checks on the revision's final database, as for the grade, with the spares, the
# proof of the revision's RTL against 1.1's, the proofs of the macro clock gates, the bad copy
# without the closing edge, the gate enable slack, the macro pins' latency and the bank duty.
LP_SIGNOFF_OUT := build/signoff/pkd_lp
.PHONY: lp-checks lp-signoff lp-ci
lp-checks: lp-source
	@status=0; \
	$(MAKE) --no-print-directory lp-checks-layout || status=1; \
	$(MAKE) --no-print-directory lp-spares lp-spares-bad-case || status=1; \
	$(MAKE) --no-print-directory lp-stage-slack > $(LP_DIR)/reports/stage_slack.log 2>&1 \
		|| { tail -5 $(LP_DIR)/reports/stage_slack.log; status=1; }; \
	$(MAKE) --no-print-directory lp-power-split > $(LP_DIR)/reports/power_split.log 2>&1 \
		|| { tail -5 $(LP_DIR)/reports/power_split.log; status=1; }; \
	$(MAKE) --no-print-directory lp-equivalence-bad-case || status=1; \
	$(MAKE) --no-print-directory lp-gate-proof-bad-case || status=1; \
	$(MAKE) --no-print-directory lp-closing-bad-case || status=1; \
	$(MAKE) --no-print-directory lp-gate-slack || status=1; \
	$(MAKE) --no-print-directory lp-macro-latency CHECK_STAGE=$(LP_FINAL_STAGE) CHECK_SPEF=$(LP_DIR)/$(LP_FINAL_STAGE)_%.spef \
		|| status=1; \
	$(MAKE) --no-print-directory lp-bank-duty > $(LP_DIR)/reports/bank_duty.log 2>&1 \
		|| { tail -5 $(LP_DIR)/reports/bank_duty.log; status=1; }; \
	exit $$status

# utilization, clocks on both extractions, the scan shift, floorplan and scan rules, and the LEF
.PHONY: lp-checks-layout lp-ci-flow
lp-checks-layout: lp-source
	@status=0; \
	$(LP_MAKE) -k check-utilization check-clocks check-scan-shift CHECK_STAGE=$(LP_FINAL_STAGE) \
		CHECK_SPEF=$(LP_DIR)/$(LP_FINAL_STAGE)_%.spef || status=1; \
	$(LP_MAKE) check-clocks CHECK_STAGE=$(LP_FINAL_STAGE) CHECK_SPEF=$(LP_SIGNOFF_OUT)/parasitics/@.spef \
		CLOCKS_NAME=$(LP_FINAL_STAGE)_clocks_signoff_parasitics || status=1; \
	python3 flow/check_floorplan.py --floorplan $(LP_DIR)/1_floorplan.def --placed $(LP_DIR)/$(LP_FINAL_STAGE).def \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --flow flow --legal > $(LP_DIR)/reports/floorplan.txt 2>&1 || status=1; \
	tail -n 1 $(LP_DIR)/reports/floorplan.txt; \
	$(MAKE) --no-print-directory lp-lef || status=1; \
	$(MAKE) --no-print-directory grade-lef-bad-case GRADE_LEF=$(LP_LEF) GRADE_DIR=$(LP_DIR) || status=1; \
	exit $$status

lp-ci-flow: lp-source
	@$(LP_MAKE) ci-flow

lp-signoff:
	@status=0; \
	$(MAKE) --no-print-directory lp-views || status=1; \
	signoff run $(LP_CONFIG) -j $(THREADS) --out $(LP_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(call lp_verdict,$(LP_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory lp-verdict-bad-case || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	$(MAKE) --no-print-directory lp-sim || status=1; \
	$(MAKE) --no-print-directory lp-pictures || status=1; \
	exit $$status

# for make ci: the proofs of the revision's macro clock gates and the copy without the closing edge,
# its flow through scan stitching and its early check; release 1.5's bench, mutants and coverage
# take the place of the revision's, which run in make signoff
lp-ci: lp-source
	@$(MAKE) --no-print-directory lp-gate-proof-bad-case lp-closing-bad-case
	@$(LP_MAKE) ci-flow
	signoff run $(LP_CONFIG) -j $(THREADS) --early $(LP_DIR)/8_scan_stitch.def --out build/signoff-early-lp

# layout pictures of the revision: placed with its units and spares in colour, and routed
.PHONY: lp-pictures lp-clock-table
lp-pictures:
	python3 flow/picture.py --def $(LP_DIR)/$(LP_FINAL_STAGE).def --lef $(CELL_LEF) $(LP_DIR)/views/$(SRAM).lef --spares --macro-gates \
		--output $(LP_DIR)/placed.png --width 800
	$(PYTHON_EXE) flow/picture_routed.py --gds $(LP_DIR)/$(DESIGN_TOP).gds --output $(LP_DIR)/routed.png --width 800

# clock figures of the revision's integration notes
lp-clock-table: lp-source
	@$(LP_MAKE) clock-table CLOCK_TABLE=doc/generated/clocks_lp.rst CLOCK_RUN=$(CLOCK_RUN) CLOCK_COMMIT=$(CLOCK_COMMIT)

# latest arrival at each macro clock pin and its driver, at ss, tt and ff, for a stage and its
# parasitics (CHECK_STAGE, CHECK_SPEF as for check-clocks)
.PHONY: macro-latency lp-macro-latency
macro-latency:
	@$(call need_file,$(CHECK_DB))
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@$(call corner_loop, \
	  report=$(REPORT_DIR)/$(CHECK_STAGE)_macro_latency_$$corner.txt; rm -f $$report; \
	  CORNER=$$corner CORNER_LIB=$$library CHECK_DB=$(CHECK_DB) CHECK_SPEF=$$spef CHECK_REPORT=$$report \
	    $(call router_session,flow/macro_latency.tcl,$(LOG_DIR)/$(CHECK_STAGE)_macro_latency_$$corner.log); \
	  tail -n 1 $$report | grep -qx end || { echo "$$report is cut short"; exit 1; }; \
	  grep '^domain' $$report | sed "s/^/$$corner /";)

lp-macro-latency: lp-source
	@$(LP_MAKE) macro-latency CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF=$(CHECK_SPEF)

# setup and hold slack at the enable of each macro clock gate at ss, in both modes, on the flow's
# extraction of the final stage
LP_GATE_SLACK := $(LP_DIR)/reports/gate_enable_slack
.PHONY: lp-gate-slack
lp-gate-slack: lp-source
	@mkdir -p $(LP_DIR)/reports $(LP_DIR)/logs
	@for mode in func shift; do \
		sdc=$$(test $$mode = func && echo $(LP_SDC_FUNC) || echo $(LP_SDC_SHIFT)); report=$(LP_GATE_SLACK)_$$mode.txt; rm -f $$report; \
		CORNER=ss CORNER_LIB=$(LIB_SLOW) CHECK_DB=$(LP_DIR)/$(LP_FINAL_STAGE).odb CHECK_SPEF=$(LP_DIR)/$(LP_FINAL_STAGE)_ss.spef \
		CHECK_SDC=$$sdc CHECK_MODE=$$mode CHECK_REPORT=$$report SRAM_LIB=$(LP_DIR)/views/$(SRAM)_TT_1p8V_25C.lib \
			$(PNR) flow/gate_enable_slack.tcl > $(LP_DIR)/logs/gate_enable_slack_$$mode.log 2>&1 \
			|| { tail -20 $(LP_DIR)/logs/gate_enable_slack_$$mode.log; exit 1; }; \
		tail -n 1 $$report | grep -qx end || { echo "$$report is cut short"; exit 1; }; \
		sort -k2 -g $$report | grep -v '^corner\|^gate\|^end' | head -n 1 | sed "s/^/$$mode worst: /"; \
	done
