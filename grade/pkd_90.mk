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
			$(PNR) flow/stage_slack.tcl > $(GRADE_DIR)/logs/stage_slack_$$stage.log 2>&1 \
			|| { tail -20 $(GRADE_DIR)/logs/stage_slack_$$stage.log; exit 1; }; \
		cat $$report >> $(GRADE_SLACK) || exit 1; \
	done
	@cat $(GRADE_SLACK)
