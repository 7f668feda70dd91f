# The revision's clock gates against release 1.1: the netlist that synthesis makes of the revision's
# sources is proven equal to 1.1's patched RTL, in functional mode, from the resets. A copy of the
# revision's sources whose first trim gate never opens must be refused.
LP_EQUIVALENCE_DIR := build/eq_lp
LP_EQUIVALENCE_INPUTS := $(LP_EQUIVALENCE_DIR)/in
LP_BROKEN_DIR := $(LP_EQUIVALENCE_DIR)/broken

# every path in the job is resolved and eqcheck runs in the real folder with its inputs in in/
lp_equivalence_job = sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@CANDIDATE@|$(2)|' -e 's|@NAME@|$(1)|' \
	-e "s|@LIB_SLOW@|$$(readlink -f $(LIB_SLOW))|" -e "s|@SRAM_LIB@|$$(readlink -f $(SRAM_LIB))|" \
	-e "s|@HINTS@|$$(readlink -f $(3))|" tools/equivalence_job.yaml.in > $(LP_EQUIVALENCE_DIR)/$(1).yaml \
	&& cd "$$(readlink -f $(LP_EQUIVALENCE_DIR))" && { eqcheck --config $(1).yaml > $(1).out 2>&1; \
	status=$$?; grep -h -e 'Found difference for' -e 'Verdict' $(1).out || tail -n 5 $(1).out; exit $$status; }

.PHONY: lp-equivalence lp-equivalence-bad-case
lp-equivalence: lp-synth
	@mkdir -p $(LP_EQUIVALENCE_INPUTS)
	gatesyn ref --top $(DESIGN_TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out --threads 4 \
		--findings $(LP_EQUIVALENCE_INPUTS)/ref.v.findings -o $(LP_EQUIVALENCE_INPUTS)/ref.v $(ECO_RTL) \
		> $(LP_EQUIVALENCE_DIR)/ref_golden.log 2>&1 || { tail -20 $(LP_EQUIVALENCE_DIR)/ref_golden.log; exit 1; }
	@grep -E '^(z|undriven|full_case|parallel_case|stop) ' $(LP_EQUIVALENCE_INPUTS)/ref.v.findings; test $$? -eq 1
	python3 flow/remove_ports.py --top $(DESIGN_TOP) --port scan_out $(LP_DIR)/synth.v $(LP_EQUIVALENCE_INPUTS)/net.v
	@$(call lp_equivalence_job,revision,in/net.v,$(LP_DIR)/synth_stages)

# the first trim gate of the correction held shut, so that the trims never reach the sums
lp-equivalence-bad-case: lp-equivalence
	@rm -rf $(LP_BROKEN_DIR)
	@mkdir -p $(LP_BROKEN_DIR)/reports
	cp -r $(LP_SOURCE)/rtl $(LP_BROKEN_DIR)/
	sed -i 's/^    \.enable      (offset_change_first),$$/    .enable      (1'"'"'b0),/' $(LP_BROKEN_DIR)/rtl/pkd_correct.sv
	@! cmp -s $(LP_SOURCE)/rtl/pkd_correct.sv $(LP_BROKEN_DIR)/rtl/pkd_correct.sv
	BUILD_DIR=$(LP_BROKEN_DIR) REPORT_DIR=$(LP_BROKEN_DIR)/reports NETLIST=$(LP_BROKEN_DIR)/synth.v SDC_FUNC=$(LP_SDC_FUNC) \
		RTL_FILES='$(patsubst $(LP_SOURCE)/%,$(LP_BROKEN_DIR)/%,$(LP_RTL))' $(SYNTH) > $(LP_BROKEN_DIR)/synth.log 2>&1 \
		|| { tail -20 $(LP_BROKEN_DIR)/synth.log; exit 1; }
	python3 flow/remove_ports.py --top $(DESIGN_TOP) --port scan_out $(LP_BROKEN_DIR)/synth.v $(LP_EQUIVALENCE_INPUTS)/broken.v
	@( $(call lp_equivalence_job,broken,in/broken.v,$(LP_BROKEN_DIR)/synth_stages) ); test $$? -eq 1
	@echo "revision bad case: a trim gate held shut refused, as it must"
