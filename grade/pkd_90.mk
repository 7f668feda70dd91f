# Release 1.2, the 90 MHz grade: release 1.1's sources with clk_acq at 11.111 ns, laid out anew
# inside the outline, pins and supply pins of release 1.0. Every stage runs in a make call of its
# own with BUILD_DIR set to the grade's folder, as the ECO's do.
GRADE_DIR := build/pkd_90
GRADE_PERIOD_NS := 11.111
GRADE_SDC_FUNC := constraints/pkd_90_func.sdc
GRADE_SDC_SHIFT := constraints/pkd_90_shift.sdc
GRADE_SETTINGS := grade/pkd_90_settings.tcl
GRADE_FINAL_STAGE := 18_eco_shift
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) RTL_FILES='$(ECO_RTL)' SDC_FUNC=$(GRADE_SDC_FUNC) \
	SDC_SHIFT=$(GRADE_SDC_SHIFT) FLOW_SETTINGS=$(GRADE_SETTINGS) FINAL_STAGE=$(GRADE_FINAL_STAGE)

.PHONY: grade-source grade-synth grade-place grade-route grade-gds grade-views
# the sources are 1.1's patched copy; the grade adds only its design file with the new period
grade-source: eco-source
	@mkdir -p $(GRADE_DIR)
	python3 flow/grade_design.py --design $(ECO_DIR)/design.json --clock clk_acq --period-ns $(GRADE_PERIOD_NS) \
		--output $(GRADE_DIR)/design.json

grade-synth: grade-source
	@$(GRADE_MAKE) synth

grade-place: grade-source
	@$(GRADE_MAKE) place

grade-route: grade-source
	@$(GRADE_MAKE) route

grade-gds: grade-source
	@$(GRADE_MAKE) gds

grade-views: grade-source
	@$(GRADE_MAKE) views

# functional worst setup slack at ss after every stage from placement to the last ECO, a session
# a stage; routed stages on their own extraction, and detailed routing on that of the fill stage,
# which adds no wire
GRADE_SLACK_STAGES := 9_place_detail:0: 10_cts:1: 10_port_trees:1: 11_hold:1: 12_hold_shift:1: 13_route_global:1: \
	14_route_detail:1:15_fill 15_fill:1:15_fill 16_eco_skew:1:16_eco_skew 17_eco_func:1:17_eco_func 18_eco_shift:1:18_eco_shift
GRADE_SLACK := $(GRADE_DIR)/reports/stage_slack.txt
.PHONY: grade-stage-slack
grade-stage-slack:
	@mkdir -p $(GRADE_DIR)/reports $(GRADE_DIR)/logs
	@rm -f $(GRADE_SLACK)
	@for entry in $(GRADE_SLACK_STAGES); do \
		stage=$${entry%%:*}; rest=$${entry#*:}; propagated=$${rest%%:*}; spef=$${rest#*:}; \
		spef=$${spef:+$(GRADE_DIR)/$${spef}_ss.spef}; report=$(GRADE_DIR)/reports/stage_slack_$$stage.txt; rm -f $$report; \
		BUILD_DIR=$(GRADE_DIR) SDC_FUNC=$(GRADE_SDC_FUNC) SRAM_LIB=$(GRADE_DIR)/views/$(SRAM)_TT_1p8V_25C.lib \
		SLACK_STAGE=$$stage SLACK_PROPAGATED=$$propagated SLACK_SPEF=$$spef SLACK_REPORT=$$report \
		SLACK_PATHS=$$(test $$stage = $(GRADE_FINAL_STAGE) && echo $(GRADE_DIR)/reports/stage_slack_paths.txt) \
			$(PNR) flow/stage_slack.tcl > $(GRADE_DIR)/logs/stage_slack_$$stage.log 2>&1 \
			|| { tail -20 $(GRADE_DIR)/logs/stage_slack_$$stage.log; exit 1; }; \
		cat $$report >> $(GRADE_SLACK) || exit 1; \
	done
	@cat $(GRADE_SLACK) $(GRADE_DIR)/reports/stage_slack_paths.txt

# The grade's LEF abstract against 1.0's. The frozen table of the sign-off skips supply pins, so
# this comparison holds the strap ends too.
GRADE_LEF := $(GRADE_DIR)/handoff/$(DESIGN_TOP).lef
RELEASE_LEF := build/pkd/handoff/$(DESIGN_TOP).lef
.PHONY: grade-lef grade-lef-bad-case
grade-lef:
	@$(call need_file,$(RELEASE_LEF))
	@$(call need_file,$(GRADE_LEF))
	@mkdir -p $(GRADE_DIR)/reports
	@python3 flow/compare_lef.py --reference $(RELEASE_LEF) --candidate $(GRADE_LEF) > $(GRADE_DIR)/reports/lef.txt; \
		status=$$?; cat $(GRADE_DIR)/reports/lef.txt; exit $$status

# a copy with smp_valid one track up and the west end of the top vccd1 strap 1 um lower, then a
# copy cut short inside its pins; each must fail, with its own fault
grade-lef-bad-case:
	@$(call need_file,$(GRADE_LEF))
	@mkdir -p $(GRADE_DIR)/reports
	@sed -e '/^  PIN smp_valid$$/,/^  END smp_valid$$/s/^\( *RECT\)  0 1320.75 0.8 1321.05 ;/\1  0 1323.47 0.8 1323.77 ;/' \
		-e 's/^\( *RECT\)  0 1913.28 1.6 1916.48 ;/\1  0 1912.28 1.6 1915.48 ;/' $(GRADE_LEF) > $(GRADE_DIR)/reports/lef_bad.lef
	@! python3 flow/compare_lef.py --reference $(RELEASE_LEF) --candidate $(GRADE_DIR)/reports/lef_bad.lef \
		> $(GRADE_DIR)/reports/lef_bad_case.txt
	@grep -q '^FAIL pin smp_valid: .RECT 0 1320.75 0.8 1321.05 ;. became .RECT 0 1323.47 0.8 1323.77 ;.$$' $(GRADE_DIR)/reports/lef_bad_case.txt
	@grep -q '^FAIL pin vccd1: .RECT 0 1913.28 1.6 1916.48 ;. became .RECT 0 1912.28 1.6 1915.48 ;.$$' $(GRADE_DIR)/reports/lef_bad_case.txt
	@test $$(grep -c '^FAIL' $(GRADE_DIR)/reports/lef_bad_case.txt) -eq 2
	@tail -n 1 $(GRADE_DIR)/reports/lef_bad_case.txt | grep -q '^LEF FAIL: 2 differences$$'
	@head -n 9000 $(GRADE_LEF) > $(GRADE_DIR)/reports/lef_cut.lef
	@! python3 flow/compare_lef.py --reference $(RELEASE_LEF) --candidate $(GRADE_DIR)/reports/lef_cut.lef \
		> $(GRADE_DIR)/reports/lef_cut_case.txt
	@grep -q '^FAIL .*lef_cut.lef: macro pkd_top has no END (file cut short?)$$' $(GRADE_DIR)/reports/lef_cut_case.txt
	@echo "LEF bad case: a moved signal pin, a moved strap end and a file cut short refused, as they must"

# the four-state check and the white-box count run on the grade's sources at its clock
grade-sim: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) xcheck-sim deposit-sim THREADS=$(THREADS) SIM_PERIOD_NS=$(GRADE_PERIOD_NS) \
		SIM_BUILD=build/tb/sim_90

# The project's own checks on the grade's final database, as make signoff runs them on release 1.0:
# utilization, clocks on both extractions, scan shift through every chain, the floorplan and scan
# rules, and the LEF against 1.0's. The hold share was judged by make views.
GRADE_SIGNOFF_OUT := build/signoff/pkd_90
.PHONY: grade-checks grade-signoff grade-ci
grade-checks: grade-source
	@status=0; \
	$(GRADE_MAKE) -k check-utilization check-clocks check-scan-shift CHECK_STAGE=$(GRADE_FINAL_STAGE) \
		CHECK_SPEF=$(GRADE_DIR)/$(GRADE_FINAL_STAGE)_%.spef || status=1; \
	$(GRADE_MAKE) check-clocks CHECK_STAGE=$(GRADE_FINAL_STAGE) CHECK_SPEF=$(GRADE_SIGNOFF_OUT)/parasitics/@.spef \
		CLOCKS_NAME=$(GRADE_FINAL_STAGE)_clocks_signoff_parasitics || status=1; \
	python3 flow/check_floorplan.py --floorplan $(GRADE_DIR)/1_floorplan.def --placed $(GRADE_DIR)/$(GRADE_FINAL_STAGE).def \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --flow flow --legal > $(GRADE_DIR)/reports/floorplan.txt 2>&1 || status=1; \
	tail -n 1 $(GRADE_DIR)/reports/floorplan.txt; \
	$(MAKE) --no-print-directory grade-lef grade-lef-bad-case || status=1; \
	$(MAKE) --no-print-directory grade-stage-slack > /dev/null || status=1; \
	exit $$status

grade-signoff:
	@status=0; \
	$(MAKE) --no-print-directory grade-views || status=1; \
	signoff run signoff/pkd_90.toml -j $(THREADS) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(call signoff_verdict,$(GRADE_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory grade-sim || status=1; \
	exit $$status

# for make ci: the locked bench at the grade's clocks, and the grade's constraints held to its limits
# on its own placement, which differs from 1.0's
grade-ci: grade-source
	signoff run signoff/pkd_90.toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci-90
	@$(GRADE_MAKE) ci-flow
	signoff run signoff/pkd_90.toml -j $(THREADS) --early $(GRADE_DIR)/8_scan_stitch.def --out build/signoff-early-90

# layout pictures of the grade, committed as doc/images/placed_90.png and routed_90.png
.PHONY: grade-pictures
grade-pictures: grade-source
	@$(GRADE_MAKE) picture picture-routed

# clock figures of the grade's integration notes, as make clock-table writes those of 1.0
.PHONY: grade-clock-table
grade-clock-table: grade-source
	@$(GRADE_MAKE) clock-table CLOCK_TABLE=doc/generated/clocks_90.rst CLOCK_RUN=$(CLOCK_RUN) CLOCK_COMMIT=$(CLOCK_COMMIT)
