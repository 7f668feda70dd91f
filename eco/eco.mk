# Release 1.1, the clip flags of the status word, as a functional ECO on the routed database of
# release 1.0. The patch changes a copy of the sources under build/eco/src; every stage after the
# copy runs in a make call of its own with BUILD_DIR set to build/eco, so the stamps, reports and
# logs of the two releases stay apart.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCH := eco/pkd-1.1.patch
ECO_COPIED := rtl tb model tests design.json
# make files that the simulations of the copy run from, linked and not copied, so that an edit to a
# flow script or a make file leaves the copy alone, also while a sign-off of release 1.1 reads it
ECO_LINKED := Makefile tools flow constraints eco grade lp
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_START := build/pkd/18_eco_shift
ECO_FINAL_STAGE := 21_eco_shift
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_FILES='$(ECO_RTL)' FINAL_STAGE=$(ECO_FINAL_STAGE) FLOORPLAN_STAGE=1_floorplan_start

.PHONY: eco-source eco-synth eco-route eco-gds eco-views eco
eco-source:
	@$(ECO_MAKE) $(ECO_SOURCE)/patched
	@for name in $(ECO_LINKED); do ln -sfn $(CURDIR)/$$name $(ECO_SOURCE)/$$name || exit 1; done
	@$(ECO_MAKE) $(ECO_DIR)/design.json

# the copy depends on the patch and the files that it copies, and on nothing else
$(ECO_SOURCE)/patched: $$(call stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort),)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

$(ECO_DIR)/design.json: $$(call stamp,$(ECO_SOURCE)/patched $(ECO_SOURCE)/design.json flow/eco_design.py,)
	python3 flow/eco_design.py --design $(ECO_SOURCE)/design.json --prefix $(ECO_SOURCE) --output $@

eco-synth: eco-source
	@$(ECO_MAKE) $(ECO_DIR)/views/$(SRAM).lef
	@$(ECO_MAKE) synth

# router commands that copy the changed cones into the database of release 1.0
# The cones are matched against the netlist written from the routed database, not the synthesized
# one, because repairs in the layout flow rewired some gates of the synthesized netlist.
$(ECO_DIR)/patch.tcl: $$(call stamp,flow/eco_cones.py $(ECO_START).v $(ECO_DIR)/synth.v $(ECO_START).def $(LIB_SLOW),)
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	python3 flow/eco_cones.py --old $(ECO_START).v --new $(ECO_DIR)/synth.v --def $(ECO_START).def \
		--liberty $(LIB_SLOW) --layout-only 'scan_lockup_*' 'scan_out*' '*.u_gate_leaf*' --output $@ --report $(ECO_DIR)/reports/eco_cones.txt \
		> $(ECO_DIR)/logs/eco_cones.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_cones.log; exit 1; }

$(ECO_DIR)/19_eco_patch.odb: $$(call stamp,$(ECO_DIR)/patch.tcl $(ECO_START).odb flow/eco_patch.tcl $$(call stage_inputs,eco_patch),$(PNR_VERSION))
	ECO_START=$(ECO_START).odb ECO_PATCH=$(ECO_DIR)/patch.tcl $(PNR) flow/eco_patch.tcl > $(LOG_DIR)/19_eco_patch.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/19_eco_patch.log; exit 1; }

$(eval $(call extraction,19_eco_patch))
$(eval $(call extraction,20_eco_func))
$(eval $(call extraction,21_eco_shift))

define eco_hold_stage
$(BUILD_DIR)/$(2).odb: $$$$(call stamp,$(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1)_ss.spef $(BUILD_DIR)/$(1)_tt.spef $(BUILD_DIR)/$(1)_ff.spef $$$$(call stage_inputs,eco_patch_hold) $(CORNER_LIBS) $(SDC_SHIFT),$(PNR_VERSION) $(3))
	ECO_FROM=$(1) ECO_STAGE=$(2) ECO_MODE=$(3) $$(PNR) flow/eco_patch_hold.tcl > $$(LOG_DIR)/$(2).log 2>&1 || { tail -20 $$(LOG_DIR)/$(2).log; exit 1; }
endef
$(eval $(call eco_hold_stage,19_eco_patch,20_eco_func,func))
$(eval $(call eco_hold_stage,20_eco_func,21_eco_shift,shift))

# the floorplan of release 1.0, which the utilization check of the patch is held to
$(ECO_DIR)/1_floorplan_start.odb: build/pkd/1_floorplan.odb
	cp $< $@

ECO_STEPS := 1_floorplan_start.odb patch.tcl 19_eco_patch.odb 19_eco_patch_ss.spef 20_eco_func.odb 20_eco_func_ss.spef 21_eco_shift.odb 21_eco_shift_ss.spef
eco-route: eco-synth
	@for target in $(ECO_STEPS); do $(ECO_MAKE) $(ECO_DIR)/$$target || exit 1; done

eco-gds: eco-route
	@$(ECO_MAKE) $(ECO_DIR)/$(DESIGN_TOP).gds

eco-views: eco-gds
	@$(ECO_MAKE) views-write

# The project's own checks on the patched database, as make signoff runs them on release 1.0, and
# the clock insertion and skew of both extractions against those of release 1.0.
ECO_SIGNOFF_OUT := build/signoff/pkd_eco
ECO_REPORTS := $(ECO_DIR)/reports
ECO_CORNERS := ss tt ff
.PHONY: eco-checks eco-clocks eco-clocks-bad-case eco-sim eco-signoff eco-ci
eco-checks:
	@status=0; \
	$(ECO_MAKE) -k check-utilization check-clocks check-scan-shift CHECK_STAGE=$(ECO_FINAL_STAGE) \
		CHECK_SPEF=$(ECO_DIR)/$(ECO_FINAL_STAGE)_%.spef || status=1; \
	python3 flow/check_floorplan.py --floorplan build/pkd/1_floorplan.def --placed $(ECO_DIR)/$(ECO_FINAL_STAGE).def \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --flow flow --legal > $(ECO_REPORTS)/floorplan.txt 2>&1 || status=1; \
	tail -n 1 $(ECO_REPORTS)/floorplan.txt; \
	exit $$status

# release 1.0's clock reports on the flow's extraction and on the sign-off's, beside the patch's
eco-clocks:
	@status=0; \
	for side in flow signoff; do \
		if [ $$side = flow ]; then before=build/pkd/18_eco_shift_%.spef; after=$(ECO_DIR)/$(ECO_FINAL_STAGE)_%.spef; \
		else before=$(SIGNOFF_OUT)/parasitics/@.spef; after=$(ECO_SIGNOFF_OUT)/parasitics/@.spef; fi; \
		$(MAKE) --no-print-directory check-clocks CHECK_STAGE=18_eco_shift CHECK_SPEF=$$before \
			CLOCKS_NAME=18_eco_shift_clocks_$$side > /dev/null || status=1; \
		$(ECO_MAKE) check-clocks CHECK_STAGE=$(ECO_FINAL_STAGE) CHECK_SPEF=$$after \
			CLOCKS_NAME=$(ECO_FINAL_STAGE)_clocks_$$side > /dev/null || status=1; \
		python3 flow/check_eco_clocks.py --label $$side \
			--before $(foreach corner,$(ECO_CORNERS),build/pkd/reports/18_eco_shift_clocks_$${side}_$(corner).txt) \
			--after $(foreach corner,$(ECO_CORNERS),$(ECO_REPORTS)/$(ECO_FINAL_STAGE)_clocks_$${side}_$(corner).txt) \
			> $(ECO_REPORTS)/eco_clocks_$$side.txt || status=1; \
		cat $(ECO_REPORTS)/eco_clocks_$$side.txt; \
	done; \
	exit $$status

# a patched clock report whose clk_acq insertion moved by 30 ps, which the comparison must refuse
eco-clocks-bad-case:
	@mkdir -p $(ECO_REPORTS)
	@awk '$$1 == "clock" && $$2 == "clk_acq" { $$8 = sprintf("%.3f", $$8 + 0.030) } { print }' \
		build/pkd/reports/18_eco_shift_clocks_flow_ss.txt > $(ECO_REPORTS)/eco_clocks_bad_ss.txt
	@! python3 flow/check_eco_clocks.py --label bad --before build/pkd/reports/18_eco_shift_clocks_flow_ss.txt \
		--after $(ECO_REPORTS)/eco_clocks_bad_ss.txt > $(ECO_REPORTS)/eco_clocks_bad_case.txt
	@grep -q '^FAIL bad ss clk_acq insertion .* (+30 ps)$$' $(ECO_REPORTS)/eco_clocks_bad_case.txt
	@echo "eco clocks bad case: a 30 ps insertion move refused, as it must"

# the four-state check and the white-box count run on the patched sources
eco-sim: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) xcheck-sim deposit-sim THREADS=$(THREADS)

eco-signoff:
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run signoff/pkd_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(call signoff_verdict,$(ECO_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-clocks || status=1; \
	$(MAKE) --no-print-directory eco-clocks-bad-case || status=1; \
	$(MAKE) --no-print-directory eco-sim || status=1; \
	$(MAKE) --no-print-directory eco-pictures || status=1; \
	exit $$status

# layout pictures of release 1.1 from its final database, committed as doc/images/placed_1.1.png and
# routed_1.1.png
.PHONY: eco-pictures
eco-pictures:
	python3 flow/picture.py --def $(ECO_DIR)/$(ECO_FINAL_STAGE).def --lef $(CELL_LEF) $(ECO_DIR)/views/$(SRAM).lef \
		--output $(ECO_DIR)/placed.png --width 640
	$(PYTHON_EXE) flow/picture_routed.py --gds $(ECO_DIR)/$(DESIGN_TOP).gds --output $(ECO_DIR)/routed.png --width 800

# bench, mutants and coverage of the patched sources, for make ci
eco-ci: eco-source
	signoff run signoff/pkd_eco.toml -j $(THREADS) --only $(SIGNOFF_CI) --out build/signoff-ci-eco
