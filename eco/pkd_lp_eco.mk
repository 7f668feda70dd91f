# Release 1.5, closed-state triggers counted, as a metal-only ECO on the routed database of release
# 1.4. The patch changes a copy of the sources under build/pkd_lp_eco/src, after 1.1's patch and the
# revision's two. The ECO stage rewires spare cells of 1.4's base and routes only the nets that it
# touches, so every cell keeps its master and place.
LP_ECO_DIR := build/pkd_lp_eco
LP_ECO_SOURCE := $(LP_ECO_DIR)/src
LP_ECO_PATCH := eco/pkd-1.5.patch
LP_ECO_RTL := $(patsubst rtl/%,$(LP_ECO_SOURCE)/rtl/%,$(RTL_FILES))
LP_ECO_START := $(LP_DIR)/$(LP_FINAL_STAGE)
LP_ECO_FINAL_STAGE := 19_spare_patch
LP_ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_ECO_DIR) RTL_FILES='$(LP_ECO_RTL)' SDC_FUNC=$(LP_SDC_FUNC) \
	SDC_SHIFT=$(LP_SDC_SHIFT) FLOW_SETTINGS=$(LP_SETTINGS) FINAL_STAGE=$(LP_ECO_FINAL_STAGE) FLOORPLAN_STAGE=1_floorplan_start

.PHONY: lp-eco-source lp-eco-synth lp-eco-route lp-eco-gds lp-eco-views
lp-eco-source:
	@$(LP_ECO_MAKE) $(LP_ECO_SOURCE)/patched
	@for name in $(ECO_LINKED); do ln -sfn $(CURDIR)/$$name $(LP_ECO_SOURCE)/$$name || exit 1; done
	@$(LP_ECO_MAKE) $(LP_ECO_DIR)/design.json

$(LP_ECO_SOURCE)/patched: $$(call stamp,$(ECO_PATCH) $(LP_PATCH) $(LP_ECO_PATCH) $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort),)
	rm -rf $(LP_ECO_SOURCE)
	mkdir -p $(LP_ECO_SOURCE)
	cp -r $(ECO_COPIED) $(LP_ECO_SOURCE)/
	patch -p1 -s -d $(LP_ECO_SOURCE) < $(ECO_PATCH)
	for name in $(LP_PATCH) $(LP_ECO_PATCH); do patch -p1 -s -d $(LP_ECO_SOURCE) < $$name || exit 1; done
	touch $@

$(LP_ECO_DIR)/design.json: $$(call stamp,$(LP_ECO_SOURCE)/patched $(LP_ECO_SOURCE)/design.json flow/eco_design.py,)
	python3 flow/eco_design.py --design $(LP_ECO_SOURCE)/design.json --prefix $(LP_ECO_SOURCE) --output $@

# the resynthesized 1.5 RTL, which the spare patch is matched against and the sign-off's equiv reads
lp-eco-synth: lp-eco-source
	@$(LP_ECO_MAKE) synth

# router commands that wire the spare cells, found on the netlist written from 1.4's routed database
LP_ECO_SPARES := eco/pkd-1.5.spares
$(LP_ECO_DIR)/spare_commands.tcl: $$(call stamp,flow/spare_cones.py flow/eco_cones.py $(LP_ECO_SPARES) $(LP_ECO_START).v $(LP_ECO_DIR)/synth.v $(LP_ECO_START).def $(LIB_TYPICAL),)
	@mkdir -p $(LP_ECO_DIR)/reports $(LP_ECO_DIR)/logs
	python3 flow/spare_cones.py --old $(LP_ECO_START).v --new $(LP_ECO_DIR)/synth.v --def $(LP_ECO_START).def \
		--liberty $(LIB_TYPICAL) --logic $(LP_ECO_SPARES) --clusters $(LP_SPARE_CLUSTERS) --output $@ \
		--report $(LP_ECO_DIR)/reports/spare_cones.txt > $(LP_ECO_DIR)/logs/spare_cones.log 2>&1 \
		|| { tail -20 $(LP_ECO_DIR)/logs/spare_cones.log; exit 1; }

$(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE).odb: $$(call stamp,$(LP_ECO_DIR)/spare_commands.tcl $(LP_ECO_START).odb $$(call stage_inputs,spare_patch),$(PNR_VERSION))
	ECO_START=$(LP_ECO_START).odb ECO_COMMANDS=$(LP_ECO_DIR)/spare_commands.tcl ECO_STAGE=$(LP_ECO_FINAL_STAGE) \
		$(PNR) flow/spare_patch.tcl > $(LOG_DIR)/$(LP_ECO_FINAL_STAGE).log 2>&1 || { tail -20 $(LOG_DIR)/$(LP_ECO_FINAL_STAGE).log; exit 1; }

$(eval $(call extraction,$(LP_ECO_FINAL_STAGE)))

# the floorplan of release 1.4, which the utilization and floorplan checks hold the change to
$(LP_ECO_DIR)/1_floorplan_start.odb: $(LP_DIR)/1_floorplan.odb
	cp $< $@

LP_ECO_STEPS := 1_floorplan_start.odb spare_commands.tcl $(LP_ECO_FINAL_STAGE).odb $(LP_ECO_FINAL_STAGE)_ss.spef
.PHONY: lp-eco-stages
lp-eco-route: lp-route
	@$(MAKE) --no-print-directory lp-eco-stages

# the change's stages alone, on the revision's database as it stands
lp-eco-stages: lp-eco-synth
	@for target in $(LP_ECO_STEPS); do $(LP_ECO_MAKE) $(LP_ECO_DIR)/$$target || exit 1; done

lp-eco-gds: lp-eco-route
	@$(LP_ECO_MAKE) $(LP_ECO_DIR)/$(DESIGN_TOP).gds

lp-eco-views: lp-eco-gds
	@$(LP_ECO_MAKE) views-write

# The project's own checks on the changed database, as for the revision: utilization, clocks, the
# scan shift, floorplan and scan rules, the LEF against 1.4's, and the paths through the new gates.
LP_ECO_SIGNOFF_OUT := build/signoff/pkd_lp_eco
LP_ECO_REPORTS := $(LP_ECO_DIR)/reports
LP_ECO_LEF := $(LP_ECO_DIR)/handoff/$(DESIGN_TOP).lef
.PHONY: lp-eco-checks lp-eco-clocks lp-eco-lef lp-eco-li1 lp-eco-li1-bad-case lp-eco-paths lp-eco-sim lp-eco-signoff lp-eco-ci
lp-eco-checks: lp-eco-source
	@status=0; \
	$(LP_ECO_MAKE) -k check-utilization check-clocks check-scan-shift CHECK_STAGE=$(LP_ECO_FINAL_STAGE) \
		CHECK_SPEF=$(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE)_%.spef || status=1; \
	python3 flow/check_floorplan.py --floorplan $(LP_DIR)/1_floorplan.def --placed $(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE).def \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --flow flow --legal > $(LP_ECO_REPORTS)/floorplan.txt 2>&1 || status=1; \
	tail -n 1 $(LP_ECO_REPORTS)/floorplan.txt; \
	$(MAKE) --no-print-directory lp-eco-lef || status=1; \
	$(MAKE) --no-print-directory lp-eco-clocks || status=1; \
	$(MAKE) --no-print-directory lp-eco-li1 lp-eco-li1-bad-case || status=1; \
	$(MAKE) --no-print-directory lp-eco-paths || status=1; \
	exit $$status

# 1.5's LEF abstract against 1.4's: the shapes by the comparison of the grade, and then every byte,
# antenna figures included, since the change touches no net of a pin
lp-eco-lef:
	@$(call need_file,$(LP_LEF))
	@$(call need_file,$(LP_ECO_LEF))
	@mkdir -p $(LP_ECO_REPORTS)
	@python3 flow/compare_lef.py --reference $(LP_LEF) --candidate $(LP_ECO_LEF) > $(LP_ECO_REPORTS)/lef.txt; \
		status=$$?; cat $(LP_ECO_REPORTS)/lef.txt; \
		if cmp -s $(LP_LEF) $(LP_ECO_LEF); then echo "LEF PASS: $(LP_ECO_LEF) equals $(LP_LEF) byte for byte"; \
		else echo "LEF FAIL: $(LP_ECO_LEF) differs from $(LP_LEF)"; status=1; fi; exit $$status

# 1.4's clock reports on the flow's extraction and on the sign-off's, beside 1.5's: the trees are
# not touched, so insertion at every corner and skew by domain stay within 20 ps
lp-eco-clocks: lp-eco-source
	@status=0; \
	for side in flow signoff; do \
		if [ $$side = flow ]; then before=$(LP_DIR)/$(LP_FINAL_STAGE)_%.spef; after=$(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE)_%.spef; \
		else before=$(LP_SIGNOFF_OUT)/parasitics/@.spef; after=$(LP_ECO_SIGNOFF_OUT)/parasitics/@.spef; fi; \
		$(LP_MAKE) check-clocks CHECK_STAGE=$(LP_FINAL_STAGE) CHECK_SPEF=$$before \
			CLOCKS_NAME=$(LP_FINAL_STAGE)_clocks_$$side > /dev/null || status=1; \
		$(LP_ECO_MAKE) check-clocks CHECK_STAGE=$(LP_ECO_FINAL_STAGE) CHECK_SPEF=$$after \
			CLOCKS_NAME=$(LP_ECO_FINAL_STAGE)_clocks_$$side > /dev/null || status=1; \
		python3 flow/check_eco_clocks.py --label $$side --insertion-corners ss tt ff \
			--before $(foreach corner,$(ECO_CORNERS),$(LP_DIR)/reports/$(LP_FINAL_STAGE)_clocks_$${side}_$(corner).txt) \
			--after $(foreach corner,$(ECO_CORNERS),$(LP_ECO_REPORTS)/$(LP_ECO_FINAL_STAGE)_clocks_$${side}_$(corner).txt) \
			> $(LP_ECO_REPORTS)/eco_clocks_$$side.txt || status=1; \
		cat $(LP_ECO_REPORTS)/eco_clocks_$$side.txt; \
	done; \
	exit $$status

# li1 stays as in 1.4: no li1 wire differs, and every new li1 to met1 contact lies on a cell pin's li1
lp-eco-li1:
	@mkdir -p $(LP_ECO_REPORTS)
	@python3 flow/check_li1.py --start $(LP_ECO_START).def --final $(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE).def \
		--lef $(TECH_LEF) $(CELL_LEF) > $(LP_ECO_REPORTS)/li1.txt; status=$$?; tail -n 1 $(LP_ECO_REPORTS)/li1.txt; exit $$status

# a copy of the final DEF with one new contact moved off its pin, and one with a li1 wire added
LP_ECO_LI1_BAD := $(LP_ECO_REPORTS)/li1_bad
lp-eco-li1-bad-case:
	@mkdir -p $(LP_ECO_LI1_BAD)
	@python3 flow/check_li1.py --start $(LP_ECO_START).def --final $(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE).def \
		--lef $(TECH_LEF) $(CELL_LEF) --write-bad $(LP_ECO_LI1_BAD) > $(LP_ECO_LI1_BAD)/written.txt
	@! python3 flow/check_li1.py --start $(LP_ECO_START).def --final $(LP_ECO_LI1_BAD)/contact_off_pin.def \
		--lef $(TECH_LEF) $(CELL_LEF) > $(LP_ECO_LI1_BAD)/contact_off_pin.txt
	@grep -q '^FAIL contact .* of net eco_step at .* lies on no li1 pin' $(LP_ECO_LI1_BAD)/contact_off_pin.txt
	@! python3 flow/check_li1.py --start $(LP_ECO_START).def --final $(LP_ECO_LI1_BAD)/li1_wire.def \
		--lef $(TECH_LEF) $(CELL_LEF) > $(LP_ECO_LI1_BAD)/li1_wire.txt
	@grep -q '^FAIL li1 wire of net eco_step' $(LP_ECO_LI1_BAD)/li1_wire.txt
	@echo "li1 bad case: a contact off its pin and a new li1 wire refused, as they must"

# worst setup and hold path through each new gate at ss, in both modes, on the flow's extraction
LP_ECO_PATHS := $(LP_ECO_REPORTS)/spare_paths
lp-eco-paths:
	@mkdir -p $(LP_ECO_REPORTS) $(LP_ECO_DIR)/logs
	@for mode in func shift; do \
		sdc=$$(test $$mode = func && echo $(LP_SDC_FUNC) || echo $(LP_SDC_SHIFT)); report=$(LP_ECO_PATHS)_$$mode.txt; rm -f $$report; \
		CORNER=ss CORNER_LIB=$(LIB_SLOW) CHECK_DB=$(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE).odb CHECK_SPEF=$(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE)_ss.spef \
		CHECK_SDC=$$sdc CHECK_MODE=$$mode CHECK_REPORT=$$report CHECK_COMMANDS=$(LP_ECO_DIR)/spare_commands.tcl \
		SRAM_LIB=$(LP_ECO_DIR)/views/$(SRAM)_TT_1p8V_25C.lib \
			$(PNR) flow/spare_paths.tcl > $(LP_ECO_DIR)/logs/spare_paths_$$mode.log 2>&1 \
			|| { tail -20 $(LP_ECO_DIR)/logs/spare_paths_$$mode.log; exit 1; }; \
		tail -n 1 $$report | grep -qx end || { echo "$$report is cut short"; exit 1; }; \
		grep '^worst' $$report | sed "s/^/$$mode /"; \
	done

# the four-state check and the white-box count on 1.5's sources, with the revision's bad cases
lp-eco-sim: lp-eco-source
	$(MAKE) --no-print-directory -C $(LP_ECO_SOURCE) xcheck-sim deposit-sim THREADS=$(THREADS) DEPOSIT_BAD='$(LP_DEPOSIT_BAD)'

lp-eco-signoff:
	@status=0; \
	$(MAKE) --no-print-directory lp-eco-views || status=1; \
	signoff run signoff/pkd_lp_eco.toml -j $(THREADS) --out $(LP_ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(call lp_verdict,$(LP_ECO_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory lp-eco-checks || status=1; \
	$(MAKE) --no-print-directory lp-eco-spares lp-eco-spares-bad-case || status=1; \
	$(MAKE) --no-print-directory lp-eco-sim || status=1; \
	$(MAKE) --no-print-directory lp-eco-pictures || status=1; \
	exit $$status

# for make ci: 1.5's bench, mutants and coverage in place of 1.4's
lp-eco-ci: lp-eco-source
	signoff run signoff/pkd_lp_eco.toml -j $(THREADS) --only $(SIGNOFF_CI) --out build/signoff-ci-lp-eco

# spare clusters left after the change, with those taken listed apart
.PHONY: lp-eco-spares lp-eco-spares-bad-case lp-eco-spare-table lp-eco-pictures
lp-eco-spares:
	@mkdir -p $(LP_ECO_REPORTS)
	@python3 flow/spare_list.py --def $(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE).def --clusters $(LP_SPARE_CLUSTERS) \
		--taken $(LP_ECO_DIR)/spare_commands.tcl > $(LP_ECO_REPORTS)/spares.txt; status=$$?; tail -n 3 $(LP_ECO_REPORTS)/spares.txt; exit $$status

# the change's DEF read as an untouched base, which must fail on the cells that it took
lp-eco-spares-bad-case:
	@mkdir -p $(LP_ECO_REPORTS)
	@! python3 flow/spare_list.py --def $(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE).def --clusters $(LP_SPARE_CLUSTERS) \
		> $(LP_ECO_REPORTS)/spares_bad_case.txt
	@grep -q '^FAIL spare_[0-9]*_[a-z]*/[A-Z0-9]* is not tied low by spare_[0-9]*_tie$$' $(LP_ECO_REPORTS)/spares_bad_case.txt
	@echo "spare bad case: the taken cells refused when the change is not named, as they must"

lp-eco-spare-table:
	@test -n "$(CLOCK_RUN)" -a -n "$(CLOCK_COMMIT)" || { echo "name the run and its commit: CLOCK_RUN=N CLOCK_COMMIT=HASH"; exit 1; }
	python3 flow/spare_list.py --def $(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE).def --clusters $(LP_SPARE_CLUSTERS) \
		--taken $(LP_ECO_DIR)/spare_commands.tcl --release 1.5 --output doc/generated/spares_1.5.rst --run $(CLOCK_RUN) --commit $(CLOCK_COMMIT)

# routed picture with the nets that the change routed again marked
lp-eco-pictures:
	$(PYTHON_EXE) flow/picture_routed.py --gds $(LP_ECO_DIR)/$(DESIGN_TOP).gds --output $(LP_ECO_DIR)/routed.png --width 800 \
		--def $(LP_ECO_DIR)/$(LP_ECO_FINAL_STAGE).def --mark-nets $(LP_ECO_REPORTS)/$(LP_ECO_FINAL_STAGE).txt \
		--zoom-output $(LP_ECO_DIR)/routed_zoom.png --zoom-width 640
