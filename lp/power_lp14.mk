# Macro power of the revision by port and by workload phase: the power split with the macros by
# clock pin, and the bank duty of the workload run with the gain that the macro clock gates give.
POWER_LP14_DIR := build/power_lp14

BANK_DUTY_DIR := $(POWER_LP14_DIR)
include tools/bank_duty.mk

# the limits' fixed power a macro, which the sign-off adds to the Liberty's
MACRO_LIMIT_MW = $(shell python3 -c "import tomllib; \
	print(tomllib.load(open('signoff/pkd_lp.limits.toml', 'rb'))['power']['macro_mw']['$(SRAM)'])")

# the release split of lp-power-split reads the figure too
lp-power-split: export POWER_MACRO_MW = $(MACRO_LIMIT_MW)

# which build to split: its folder with the views, the stage, the workload activity of its own
# sign-off, and the name of the report
MACRO_SPLIT_BUILD ?= $(LP_DIR)
MACRO_SPLIT_STAGE ?= $(LP_FINAL_STAGE)
MACRO_SPLIT_ACTIVITY ?= $(LP_ACTIVITY)
MACRO_SPLIT_NAME ?= 1.4

.PHONY: lp-power-split-macros lp-bank-duty lp-bank-duty-bad-case
lp-power-split-macros:
	@$(call need_file,$(MACRO_SPLIT_BUILD)/$(MACRO_SPLIT_STAGE).odb)
	@$(call need_file,$(MACRO_SPLIT_ACTIVITY))
	@mkdir -p $(POWER_LP14_DIR)/logs
	BUILD_DIR=$(MACRO_SPLIT_BUILD) REPORT_DIR=$(POWER_LP14_DIR) SRAM_LIB=$(MACRO_SPLIT_BUILD)/views/$(SRAM)_TT_1p8V_25C.lib \
		SDC_FUNC=$(LP_SDC_FUNC) FLOW_SETTINGS=$(LP_SETTINGS) POWER_STAGE=$(MACRO_SPLIT_STAGE) POWER_PROPAGATED=1 \
		POWER_SPEF=$(MACRO_SPLIT_BUILD)/$(MACRO_SPLIT_STAGE)_tt.spef POWER_ACTIVITY=$(MACRO_SPLIT_ACTIVITY) \
		POWER_CLOCKS=annotated POWER_MACRO_MW=$(MACRO_LIMIT_MW) \
		POWER_REPORT=$(POWER_LP14_DIR)/power_split_$(MACRO_SPLIT_NAME).txt \
		$(PNR) flow/power_split.tcl > $(POWER_LP14_DIR)/logs/power_split_$(MACRO_SPLIT_NAME).log 2>&1 \
		|| { tail -20 $(POWER_LP14_DIR)/logs/power_split_$(MACRO_SPLIT_NAME).log; exit 1; }
	@cat $(POWER_LP14_DIR)/power_split_$(MACRO_SPLIT_NAME).txt

# the workload run of the revision's sources with the monitor bound in, then the gain from the
# SRAM Liberty's clock pin energy over the run's whole time
BANK_DUTY_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
lp-bank-duty: lp-bank-duty-bad-case
	python3 flow/bank_duty_gain.py --duty $(POWER_LP14_DIR)/bank_duty.txt --liberty $(BANK_DUTY_LIB) \
		--output $(POWER_LP14_DIR)/bank_gain.txt
	@cat $(POWER_LP14_DIR)/bank_duty.txt $(POWER_LP14_DIR)/bank_gain.txt

# a table in which bank 3's port 0 took one edge more than its gate was open, which must fail
lp-bank-duty-bad-case: bank-duty-sim
	@mkdir -p $(POWER_LP14_DIR)/bad_case
	@awk '$$1 == "3" && NF == 3 { $$2 = $$2 + 1 } { print }' $(POWER_LP14_DIR)/bank_duty.txt > $(POWER_LP14_DIR)/bad_case/bank_duty.txt
	@! cmp -s $(POWER_LP14_DIR)/bank_duty.txt $(POWER_LP14_DIR)/bad_case/bank_duty.txt
	@! python3 flow/bank_duty_gain.py --duty $(POWER_LP14_DIR)/bad_case/bank_duty.txt --liberty $(BANK_DUTY_LIB) \
		--output $(POWER_LP14_DIR)/bad_case/bank_gain.txt > $(POWER_LP14_DIR)/bad_case/bank_gain.log 2>&1
	@grep -q '^FAIL bank 3 port 0: .* edges at the macro pin' $(POWER_LP14_DIR)/bad_case/bank_gain.log
	@echo "bank duty bad case: an edge at bank 3's port 0 pin with its gate shut refused, as it must"
