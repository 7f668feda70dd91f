include tools/tools.mk
include model/model.mk

DESIGN_TOP := pkd_top
BUILD_DIR := build/pkd
REPORT_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

KIT := $(PDK_ROOT)/sky130A/libs.ref
LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# the sky130hd platform's technology and cell views, which the sign-off reads too, so that both
# count antenna ratios from the same pin areas
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF := $(BUILD_DIR)/views/$(SRAM).lef
SRAM_LIB := $(BUILD_DIR)/views/$(SRAM)_TT_1p8V_25C.lib

SDC_FUNC := constraints/pkd_func.sdc
SDC_SHIFT := constraints/pkd_shift.sdc
NETLIST := $(BUILD_DIR)/synth.v

export DESIGN_TOP BUILD_DIR REPORT_DIR RTL_FILES THREADS
export LIB_SLOW LIB_TYPICAL LIB_FAST TECH_LEF CELL_LEF SRAM_LEF SRAM_LIB
export SDC_FUNC SDC_SHIFT NETLIST

# layout stages in order; each loads the database of the one before
STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_pdn 6_scan_swap 7_place_global 8_scan_stitch 9_place_detail

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: synth floorplan place cts cts-trial ci-flow check-floorplan check-floorplan-bad-case clean

# Content stamps: a stamp file is rewritten only when the sha256 of its inputs changes, so a
# stage is redone when what it reads changes, not when a file is touched. Each stage is made by
# its own make call, so its stamp sees the database that the stage before has just written.
stamp = $(shell mkdir -p $(BUILD_DIR)/stamps; \
	sum=$$( (echo '$(2)'; cat $(1) 2>/dev/null) | sha256sum | cut -d' ' -f1); \
	file=$(BUILD_DIR)/stamps/$(notdir $@).sha256; \
	[ "$$(cat $$file 2>/dev/null)" = "$$sum" ] || echo $$sum > $$file; echo $$file)

# a build's own flow settings, sourced by flow/load.tcl; none for release 1.0
FLOW_SETTINGS ?=
export FLOW_SETTINGS

# a build's own folder of stage scripts, each of which takes the place of the one of its name in flow/;
# none for releases 1.0 to 1.2
FLOW_OWN ?=
stage_script = $(firstword $(if $(FLOW_OWN),$(wildcard $(FLOW_OWN)/$(1).tcl)) flow/$(1).tcl)
stage_inputs = flow/load.tcl $(call stage_script,$(1)) $(SDC_FUNC) $(SRAM_LIB) $(SRAM_LEF) $(FLOW_SETTINGS)

run_stages = for target in $(1); do $(MAKE) --no-print-directory $(BUILD_DIR)/$$target.odb || exit 1; done

synth: $(SRAM_LEF) $(SRAM_LIB)
	@$(MAKE) --no-print-directory $(NETLIST)

floorplan: synth
	@$(call run_stages,1_floorplan 2_macros 3_pins 4_taps 5_pdn)

place: synth
	@$(call run_stages,$(STAGES))

# Constraints that name nothing are looked for in the log of every stage that ran. grep passes
# only with its 1 (no such line): a missing or unreadable log gives 2.
CI_STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_pdn 6_scan_swap 7_place_global 8_scan_stitch
CI_LOGS = $(LOG_DIR)/synth.log $(foreach stage,$(CI_STAGES),$(LOG_DIR)/$(stage).log)

ci-flow: synth
	@$(call run_stages,$(CI_STAGES))
	@grep -E '$(UNMATCHED_CONSTRAINT)' $(CI_LOGS); test $$? -eq 1
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(BUILD_DIR)/8_scan_stitch.def

cts: place
	@$(MAKE) --no-print-directory $(BUILD_DIR)/10_cts.odb

cts-trial: place
	@$(MAKE) --no-print-directory $(BUILD_DIR)/10_cts_trial.odb

# run-time SRAM views
$(SRAM_LEF) $(SRAM_LIB) &: flow/sram_views.py
	python3 flow/sram_views.py $(BUILD_DIR)/views

$(NETLIST): $$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF) $(TECH_LEF) $(CELL_LEF),$(SYNTH_VERSION) $(RTL_FILES))
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL in rtl/"; exit 1; }
	$(SYNTH) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|registers) ' $(LOG_DIR)/synth.log

$(BUILD_DIR)/1_floorplan.odb: $$(call stamp,$(NETLIST) $$(call stage_inputs,floorplan) $(TECH_LEF) $(CELL_LEF),$(PNR_VERSION))
	$(PNR) $(call stage_script,floorplan) > $(LOG_DIR)/1_floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/1_floorplan.log; exit 1; }

$(BUILD_DIR)/10_cts_trial.odb: $$(call stamp,$(BUILD_DIR)/9_place_detail.odb $$(call stage_inputs,cts_trial) $(LIB_TYPICAL) $(LIB_FAST),$(PNR_VERSION) $(CTS_TRIAL_OPTIONS))
	CTS_TRIAL_OPTIONS='$(CTS_TRIAL_OPTIONS)' $(PNR) $(call stage_script,cts_trial) > $(LOG_DIR)/10_cts_trial.log 2>&1 || { tail -20 $(LOG_DIR)/10_cts_trial.log; exit 1; }

# flow/cts.tcl sources the other parts in this order
CTS_PARTS := flow/cts_leaves.tcl flow/cts_trunk.tcl flow/cts_trees.tcl flow/cts_scan_feed.tcl flow/cts_reports.tcl \
	$(if $(FLOW_OWN),$(wildcard $(FLOW_OWN)/cts_*.tcl))
$(BUILD_DIR)/10_cts.odb: $$(call stamp,$(BUILD_DIR)/9_place_detail.odb $$(call stage_inputs,cts) $(CTS_PARTS) $(SDC_SHIFT) $(LIB_TYPICAL) $(LIB_FAST),$(PNR_VERSION))
	$(PNR) $(call stage_script,cts) > $(LOG_DIR)/10_cts.log 2>&1 || { tail -20 $(LOG_DIR)/10_cts.log; exit 1; }

# the other stages follow one pattern: previous database, stage, script, and any further inputs
define layout_stage
$(BUILD_DIR)/$(2).odb: $$$$(call stamp,$(BUILD_DIR)/$(1).odb $$$$(call stage_inputs,$(3)) $(4),$(PNR_VERSION))
	$$(PNR) $$(call stage_script,$(3)) > $$(LOG_DIR)/$(2).log 2>&1 || { tail -20 $$(LOG_DIR)/$(2).log; exit 1; }
endef
CORNER_LIBS := $(LIB_TYPICAL) $(LIB_FAST)
$(eval $(call layout_stage,1_floorplan,2_macros,macros))
$(eval $(call layout_stage,2_macros,3_pins,pins))
$(eval $(call layout_stage,3_pins,4_taps,taps))
$(eval $(call layout_stage,4_taps,5_pdn,pdn))
$(eval $(call layout_stage,5_pdn,6_scan_swap,scan_swap))
$(eval $(call layout_stage,6_scan_swap,7_place_global,place_global))
$(eval $(call layout_stage,7_place_global,8_scan_stitch,scan_stitch))
$(eval $(call layout_stage,8_scan_stitch,9_place_detail,place_detail))
$(eval $(call layout_stage,10_cts,10_port_trees,port_trees))
$(eval $(call layout_stage,10_port_trees,11_hold,hold,$(CORNER_LIBS)))
$(eval $(call layout_stage,11_hold,12_hold_shift,hold_shift,$(CORNER_LIBS) $(SDC_SHIFT)))
$(eval $(call layout_stage,12_hold_shift,13_route_global,route_global,$(CORNER_LIBS)))
$(eval $(call layout_stage,13_route_global,14_route_detail,route_detail))
$(eval $(call layout_stage,14_route_detail,15_fill,fill))

# parasitics of a routed stage, one session a corner
define extraction
$(BUILD_DIR)/$(1)_ss.spef $(BUILD_DIR)/$(1)_tt.spef $(BUILD_DIR)/$(1)_ff.spef &: $$$$(call stamp,$(BUILD_DIR)/$(1).odb flow/extract.tcl flow/load.tcl $(LIB_SLOW) $(CORNER_LIBS) $(SRAM_LIB),$(PNR_VERSION))
	@for corner in ss tt ff; do \
		EXTRACT_STAGE=$(1) EXTRACT_CORNER=$$$$corner $$(PNR) flow/extract.tcl > $$(LOG_DIR)/$(1)_extract_$$$$corner.log 2>&1 \
			|| { tail -20 $$(LOG_DIR)/$(1)_extract_$$$$corner.log; exit 1; }; \
	done
endef
$(eval $(call extraction,15_fill))
$(eval $(call extraction,16_eco_skew))
$(eval $(call extraction,17_eco_func))
$(eval $(call extraction,18_eco_shift))

# clk_acq skew trim on the routed database with its parasitics at ss
$(BUILD_DIR)/16_eco_skew.odb: $$(call stamp,$(BUILD_DIR)/15_fill.odb $(BUILD_DIR)/15_fill_ss.spef $$(call stage_inputs,eco_skew),$(PNR_VERSION))
	ECO_FROM=15_fill ECO_STAGE=16_eco_skew $(PNR) $(call stage_script,eco_skew) > $(LOG_DIR)/16_eco_skew.log 2>&1 || { tail -20 $(LOG_DIR)/16_eco_skew.log; exit 1; }

# hold repair on the routed database with its extracted parasitics, one mode a stage
define eco_stage
$(BUILD_DIR)/$(2).odb: $$$$(call stamp,$(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1)_ss.spef $(BUILD_DIR)/$(1)_tt.spef $(BUILD_DIR)/$(1)_ff.spef $$$$(call stage_inputs,eco) $(CORNER_LIBS) $(SDC_SHIFT),$(PNR_VERSION) $(3))
	ECO_FROM=$(1) ECO_STAGE=$(2) ECO_MODE=$(3) $$(PNR) $$(call stage_script,eco) > $$(LOG_DIR)/$(2).log 2>&1 || { tail -20 $$(LOG_DIR)/$(2).log; exit 1; }
endef
$(eval $(call eco_stage,16_eco_skew,17_eco_func,func))
$(eval $(call eco_stage,17_eco_func,18_eco_shift,shift))

ROUTE_STAGES := 10_port_trees 11_hold 12_hold_shift 13_route_global 14_route_detail 15_fill
FINAL_STAGE := 18_eco_shift
FINAL := $(BUILD_DIR)/$(FINAL_STAGE)
GDS := $(BUILD_DIR)/$(DESIGN_TOP).gds
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
# a Python that has the klayout module, for the GDS merge and the routed picture
PYTHON_EXE ?= python3

.PHONY: route gds picture-routed
route: cts
	@$(call run_stages,$(ROUTE_STAGES))
	@for target in 15_fill_ss.spef 16_eco_skew.odb 16_eco_skew_ss.spef 17_eco_func.odb 17_eco_func_ss.spef 18_eco_shift.odb \
		18_eco_shift_ss.spef; do \
		$(MAKE) --no-print-directory $(BUILD_DIR)/$$target || exit 1; done

# The sign-off's crossings check reads the final DEF, and needs no clock trees or wires. A fault
# planted for that check is built this way in seconds: the scan-stitched placement stands in for it.
.PHONY: crossings-netlist
crossings-netlist: ci-flow
	cp $(BUILD_DIR)/8_scan_stitch.def $(FINAL).def

# hand-off views: GDS, LEF abstract, Liberty per corner and mode, SPEF per corner, hold and scan_clk
# reports, netlists and the SDC of each mode
HANDOFF := $(BUILD_DIR)/handoff
SRAM_NOTE := SRAM figures are estimates from the typical-only Liberty of $(SRAM) (TT 1.8 V 25 C), which every corner uses.
export SRAM_NOTE
.PHONY: views views-write
views: gds
	@$(MAKE) --no-print-directory views-write

# the views of FINAL_STAGE as it is, also for the patched release in its own build folder
views-write:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for mode in func shift; do for corner in ss tt ff; do \
		VIEW_STAGE=$(FINAL_STAGE) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF) $(PNR) flow/views.tcl \
			> $(LOG_DIR)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(GDS) $(HANDOFF)/
	cp $(SDC_FUNC) $(HANDOFF)/pkd_func.sdc
	cp $(SDC_SHIFT) $(HANDOFF)/pkd_shift.sdc
	cp $(FINAL).v $(HANDOFF)/$(DESIGN_TOP).v
	cp $(FINAL)_power.v $(HANDOFF)/$(DESIGN_TOP)_power.v
	cp $(FINAL).def $(HANDOFF)/$(DESIGN_TOP).def
	cp $(FINAL).odb $(HANDOFF)/$(DESIGN_TOP).odb
	@for corner in ss tt ff; do cp $(FINAL)_$$corner.spef $(HANDOFF)/$(DESIGN_TOP)_$$corner.spef; done
	@status=0; \
	$(MAKE) --no-print-directory check-hold-share CHECK_STAGE=$(FINAL_STAGE) CHECK_SPEF=$(FINAL)_%.spef || status=1; \
	if test -f $(REPORT_DIR)/$(FINAL_STAGE)_hold_share.txt; then \
		{ echo "# $(SRAM_NOTE)"; cat $(REPORT_DIR)/$(FINAL_STAGE)_hold_share.txt; } > $(HANDOFF)/$(DESIGN_TOP)_hold_share.txt; \
	else status=1; fi; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	$(MAKE) --no-print-directory check-handoff-bad-case || status=1; \
	ls $(HANDOFF); \
	exit $$status

# pin table of the integration notes, read from the routed DEF
PIN_DEF ?= $(FINAL).def
.PHONY: pin-table pin-table-bad-case
pin-table:
	python3 flow/pin_table.py --def $(PIN_DEF) --output doc/generated/pins.rst

# A pin off the die edge, and a copy with a pin line cut short: neither may give a table.
PINS_BAD := tests/cases/pins_bad.def
pin-table-bad-case:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/pins_bad.rst
	@! python3 flow/pin_table.py --def $(PINS_BAD) --output $(REPORT_DIR)/pins_bad.rst 2> $(REPORT_DIR)/pins_bad_case.txt
	@grep -q '^PIN TABLE FAIL: pin smp_valid: shape on met3 .* touches 0 die edges, not one$$' $(REPORT_DIR)/pins_bad_case.txt
	@sed 's/^\( *+ FIXED\) ( 400 40000 ) N ;/\1 ( 400 ) N ;/' $(PINS_BAD) > $(REPORT_DIR)/pins_bad_cut.def
	@! python3 flow/pin_table.py --def $(REPORT_DIR)/pins_bad_cut.def --output $(REPORT_DIR)/pins_bad.rst \
		2> $(REPORT_DIR)/pins_bad_cut.txt
	@grep -q '^PIN TABLE FAIL: .*pins_bad_cut.def:11: pin line not understood: + FIXED ( 400 ) N ;$$' $(REPORT_DIR)/pins_bad_cut.txt
	@test ! -f $(REPORT_DIR)/pins_bad.rst
	@echo "pin table bad case: a pin off the edge and a cut pin line refused, as they must"

# Clock figures of the integration notes, on the flow's extraction of the final stage: the clock
# check, scan_clk in each tree in shift, and the clock tree paths of the Liberty views of make views.
CLOCK_RUN ?=
CLOCK_COMMIT ?=
CLOCK_TABLE ?= doc/generated/clocks.rst
.PHONY: clock-table clock-table-bad-case
clock-table:
	@test -n "$(CLOCK_RUN)" -a -n "$(CLOCK_COMMIT)" || { echo "name the run and its commit: CLOCK_RUN=N CLOCK_COMMIT=HASH"; exit 1; }
	@$(MAKE) --no-print-directory check-clocks shift-timing CHECK_STAGE=$(FINAL_STAGE) CHECK_SPEF=$(FINAL)_%.spef
	python3 flow/clock_table.py --functional $(foreach corner,ss tt ff,$(REPORT_DIR)/$(FINAL_STAGE)_clocks_$(corner).txt) \
		--shift $(foreach corner,ss tt ff,$(REPORT_DIR)/$(FINAL_STAGE)_shift_timing_$(corner).txt) \
		--liberty $(foreach corner,ss tt ff,$(HANDOFF)/$(DESIGN_TOP)_func_$(corner).lib) \
		--run $(CLOCK_RUN) --commit $(CLOCK_COMMIT) --output $(CLOCK_TABLE)

# clock reports on placement estimates, which the table must refuse
clock-table-bad-case:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/clocks_bad.rst
	@! python3 flow/clock_table.py --functional $(foreach corner,ss tt ff,tests/cases/clocks_bad_$(corner).txt) \
		--shift $(foreach corner,ss tt ff,$(REPORT_DIR)/$(FINAL_STAGE)_shift_timing_$(corner).txt) \
		--liberty $(foreach corner,ss tt ff,$(HANDOFF)/$(DESIGN_TOP)_func_$(corner).lib) \
		--run 0 --commit 0 --output $(REPORT_DIR)/clocks_bad.rst 2> $(REPORT_DIR)/clock_table_bad_case.txt
	@grep -q '^CLOCK TABLE FAIL: tests/cases/clocks_bad_ss.txt: parasitics estimated from placement, not extracted$$' \
		$(REPORT_DIR)/clock_table_bad_case.txt
	@test ! -f $(REPORT_DIR)/clocks_bad.rst
	@echo "clock table bad case: reports on placement estimates refused, as they must"

# layout of the routed design, from its DEF, with the kit's cell and SRAM layouts
gds: route
	@$(MAKE) --no-print-directory $(GDS)

$(GDS): $$(call stamp,$(FINAL).odb flow/gds.py $(CELL_GDS) $(SRAM_GDS) $(SRAM_LEF),)
	$(PYTHON_EXE) flow/gds.py --def $(FINAL).def --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --top $(DESIGN_TOP) --output $@ \
		> $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

# rows are checked against the keep-outs at any stage, and the cells too once they are legal
PLACED_DEF ?= $(BUILD_DIR)/9_place_detail.def
check-floorplan:
	python3 flow/check_floorplan.py --floorplan $(BUILD_DIR)/1_floorplan.def --placed $(PLACED_DEF) \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --flow flow $(if $(findstring 9_place_detail,$(PLACED_DEF)),--legal)

# The floorplan check must reject a hand-written layout that breaks its rules, with exactly the
# faults listed beside it, and two copies of it: one without its PINS section, and one with a
# component line and a pin line cut short. A crash of the check is no pass: it must end with its verdict.
FLOORPLAN_BAD := tests/cases/floorplan_bad.def
floorplan_bad_run = python3 flow/check_floorplan.py --floorplan $(FLOORPLAN_BAD) --placed $(1) \
	--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --flow flow --legal > $(2) 2>&1; test $$? -eq 1

check-floorplan-bad-case: $(SRAM_LEF)
	@mkdir -p $(REPORT_DIR)
	@$(call floorplan_bad_run,$(FLOORPLAN_BAD),$(REPORT_DIR)/floorplan_bad_case.txt)
	@grep '^FAIL' $(REPORT_DIR)/floorplan_bad_case.txt | diff - tests/cases/floorplan_bad_faults.txt
	@tail -n 1 $(REPORT_DIR)/floorplan_bad_case.txt | grep -q '^FLOORPLAN FAIL: 16 faults$$'
	@echo "floorplan bad case: $$(tail -n 1 $(REPORT_DIR)/floorplan_bad_case.txt), the listed ones, as it must"

	@sed '/^PINS /,/^END PINS/d' $(FLOORPLAN_BAD) > $(REPORT_DIR)/floorplan_bad_no_pins.def
	@$(call floorplan_bad_run,$(REPORT_DIR)/floorplan_bad_no_pins.def,$(REPORT_DIR)/floorplan_bad_no_pins.txt)
	@grep -q '^FAIL .*/floorplan_bad_no_pins.def: no PINS section$$' $(REPORT_DIR)/floorplan_bad_no_pins.txt
	@grep -q '^FAIL 6 ports of the floorplan are missing from the placed design: clk_acq, ' $(REPORT_DIR)/floorplan_bad_no_pins.txt
	@tail -n 1 $(REPORT_DIR)/floorplan_bad_no_pins.txt | grep -q '^FLOORPLAN FAIL'
	@echo "floorplan bad case without PINS: no PINS section and 6 ports missing, as it must"

	@sed -e 's/^\( *- flop0 .*\) ( 400000 1000000 )/\1 ( 400000 )/' -e 's/^\( *+ FIXED\) ( 400 700000 )/\1 ( 400 )/' \
		$(FLOORPLAN_BAD) > $(REPORT_DIR)/floorplan_bad_cut.def
	@$(call floorplan_bad_run,$(REPORT_DIR)/floorplan_bad_cut.def,$(REPORT_DIR)/floorplan_bad_cut.txt)
	@grep -q '^FAIL .*: component line not understood: - flop0 ' $(REPORT_DIR)/floorplan_bad_cut.txt
	@grep -q '^FAIL .*: pin line not understood: - clk_acq ' $(REPORT_DIR)/floorplan_bad_cut.txt
	@tail -n 1 $(REPORT_DIR)/floorplan_bad_cut.txt | grep -q '^FLOORPLAN FAIL'
	@echo "floorplan bad case with cut lines: a component and a pin line not understood, as it must"

clean:
	rm -rf $(BUILD_DIR)

# layout picture, committed as doc/images/placed.png
PICTURE_DEF ?= $(BUILD_DIR)/9_place_detail.def
picture: place
	python3 flow/picture.py --def $(PICTURE_DEF) --lef $(CELL_LEF) $(SRAM_LEF) --output $(BUILD_DIR)/placed.png --width 640
include tools/equivalence.mk
include tb/bench.mk
include tools/sim.mk

# checks of every landing: the README's test command
SIGNOFF_CI := lock,design,bench,mutants,coverage
.PHONY: ci
ci:
	signoff run signoff/pkd.toml -j $(THREADS) --only $(SIGNOFF_CI) --out build/signoff-ci
	@$(MAKE) --no-print-directory model-test
	@$(MAKE) --no-print-directory check-floorplan-bad-case
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory equivalence
	@$(MAKE) --no-print-directory equivalence-bad-case
	signoff run signoff/pkd.toml -j $(THREADS) --early $(BUILD_DIR)/8_scan_stitch.def --out build/signoff-early
	@$(MAKE) --no-print-directory unit-sim
	@$(MAKE) --no-print-directory xcheck-sim
	@$(MAKE) --no-print-directory deposit-sim
	@$(MAKE) --no-print-directory lp16-ci
	@$(MAKE) --no-print-directory lp16-sim
include flow/checks.mk

# The whole layout from a clean checkout to GDS and the hand-off views, then the sign-off and the
# project's own checks on the routed database with its extracted parasitics. The hold share was
# judged by make views on the same database. Skew and insertion delay are read a second time on
# the sign-off's own extraction. Every step runs even when one before it failed, and the target
# fails if any did. The sign-off's reports stay in its own folder, so the hand-off is what make
# views wrote. The 90 MHz grade is built and signed off after 1.0, and release 1.6, the power
# revision laid out with 1.6's RTL, last. The ECOs of releases 1.1 and 1.5 and the layout of 1.4 keep
# their targets (eco-signoff, lp-signoff, lp-eco-signoff) and are left out.
SIGNOFF_OUT := build/signoff/pkd

# Only SIGNOFF PASS is signed off. An open item on the pending list also exits 0, so the verdict of
# the run's report is read, and a missing or unreadable report fails.
signoff_verdict = python3 -c 'import json, sys; verdict = json.load(open("$(1)/report.json"))["verdict"]; \
	print("$(1): SIGNOFF " + verdict); sys.exit(verdict != "PASS")'

# a report whose verdict is OPEN, written here, and a folder without a report
.PHONY: signoff-verdict-bad-case
signoff-verdict-bad-case:
	@rm -rf $(REPORT_DIR)/signoff_open $(REPORT_DIR)/signoff_missing
	@mkdir -p $(REPORT_DIR)/signoff_open $(REPORT_DIR)/signoff_missing
	@echo '{"name": "pkd", "verdict": "OPEN"}' > $(REPORT_DIR)/signoff_open/report.json
	@! $(call signoff_verdict,$(REPORT_DIR)/signoff_open) > /dev/null
	@! $(call signoff_verdict,$(REPORT_DIR)/signoff_missing) > /dev/null 2>&1
	@echo "sign-off verdict bad case: an OPEN verdict and a missing report refused, as they must"
# --record after a change that moves the recorded figures
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/pkd.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(call signoff_verdict,$(SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory -k check-utilization check-clocks check-scan-shift CHECK_STAGE=$(FINAL_STAGE) \
		CHECK_SPEF=$(BUILD_DIR)/$(FINAL_STAGE)_%.spef || status=1; \
	$(MAKE) --no-print-directory check-clocks CHECK_STAGE=$(FINAL_STAGE) CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/@.spef \
		CLOCKS_NAME=$(FINAL_STAGE)_clocks_signoff_parasitics || status=1; \
	$(MAKE) --no-print-directory checks-bad-cases || status=1; \
	$(MAKE) --no-print-directory signoff-verdict-bad-case || status=1; \
	$(MAKE) --no-print-directory xcheck-sim || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory lp16-signoff || status=1; \
	exit $$status

# layout picture of the routed design, committed as doc/images/routed.png
picture-routed: gds
	$(PYTHON_EXE) flow/picture_routed.py --gds $(GDS) --output $(BUILD_DIR)/routed.png --width 800

include tools/check_tools.mk
include eco/eco.mk
include grade/pkd_90.mk
include lp/pkd_lp.mk
include eco/pkd_lp_eco.mk
include lp/pkd_lp16.mk
include lp/power_lp14.mk
include lp/closing_edge.mk
include lp/macro_gates.mk
include tools/lp_equivalence.mk
