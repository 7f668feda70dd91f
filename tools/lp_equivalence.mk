# The revision's clock gates against release 1.1: the netlist that synthesis makes of the revision's
# sources is proven equal to 1.1's patched RTL, in functional mode, from the resets. A copy of the
# revision's sources whose first trim gate never opens must be refused.
LP_EQUIVALENCE_DIR := build/eq_lp
LP_EQUIVALENCE_INPUTS := $(LP_EQUIVALENCE_DIR)/in
LP_BROKEN_DIR := $(LP_EQUIVALENCE_DIR)/broken
LP_BYPASS_DIR := $(LP_EQUIVALENCE_DIR)/bypass

# eqcheck compares the macros at their pins, where 1.1 has the tree clocks and the revision the outputs
# of its macro clock gates, so it proves a copy of the netlist whose 16 macro clock pins take each gate's
# own clock input. What the gates pass to those pins is proven apart, by make lp-gate-proof.
LP_BYPASS = python3 flow/bypass_macro_gates.py --macro $(SRAM) --pin clk0 --pin clk1 --expect 16

# every path in the job is resolved and eqcheck runs in the real folder with its inputs in in/
lp_equivalence_job = sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@CANDIDATE@|$(2)|' -e 's|@NAME@|$(1)|' \
	-e "s|@LIB_SLOW@|$$(readlink -f $(LIB_SLOW))|" -e "s|@SRAM_LIB@|$$(readlink -f $(SRAM_LIB))|" \
	-e "s|@HINTS@|$$(readlink -f $(3))|" tools/equivalence_job.yaml.in > $(LP_EQUIVALENCE_DIR)/$(1).yaml \
	&& cd "$$(readlink -f $(LP_EQUIVALENCE_DIR))" && { eqcheck --config $(1).yaml > $(1).out 2>&1; \
	status=$$?; grep -h -e 'Found difference for' -e 'Verdict' $(1).out || tail -n 5 $(1).out; exit $$status; }

.PHONY: lp-equivalence lp-equivalence-bad-case lp-bypass-bad-case
lp-equivalence: lp-synth
	@mkdir -p $(LP_EQUIVALENCE_INPUTS)
	gatesyn ref --top $(DESIGN_TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out --threads 4 \
		--findings $(LP_EQUIVALENCE_INPUTS)/ref.v.findings -o $(LP_EQUIVALENCE_INPUTS)/ref.v $(ECO_RTL) \
		> $(LP_EQUIVALENCE_DIR)/ref_golden.log 2>&1 || { tail -20 $(LP_EQUIVALENCE_DIR)/ref_golden.log; exit 1; }
	@grep -E '^(z|undriven|full_case|parallel_case|stop) ' $(LP_EQUIVALENCE_INPUTS)/ref.v.findings; test $$? -eq 1
	@mkdir -p $(LP_BYPASS_DIR)
	$(LP_BYPASS) $(LP_DIR)/synth.v $(LP_BYPASS_DIR)/net.v
	python3 flow/remove_ports.py --top $(DESIGN_TOP) --port scan_out $(LP_BYPASS_DIR)/net.v $(LP_EQUIVALENCE_INPUTS)/net.v
	@$(call lp_equivalence_job,revision,in/net.v,$(LP_DIR)/synth_stages)

# the first trim gate of the correction held shut, so that the trims never reach the sums, which
# must show at the correction's outputs and not at a macro pin
lp-equivalence-bad-case: lp-equivalence lp-bypass-bad-case
	@rm -rf $(LP_BROKEN_DIR)
	@mkdir -p $(LP_BROKEN_DIR)/reports
	cp -r $(LP_SOURCE)/rtl $(LP_BROKEN_DIR)/
	sed -i 's/^    \.enable      (offset_change_first),$$/    .enable      (1'"'"'b0),/' $(LP_BROKEN_DIR)/rtl/pkd_correct.sv
	@! cmp -s $(LP_SOURCE)/rtl/pkd_correct.sv $(LP_BROKEN_DIR)/rtl/pkd_correct.sv
	BUILD_DIR=$(LP_BROKEN_DIR) REPORT_DIR=$(LP_BROKEN_DIR)/reports NETLIST=$(LP_BROKEN_DIR)/synth.v SDC_FUNC=$(LP_SDC_FUNC) \
		RTL_FILES='$(patsubst $(LP_SOURCE)/%,$(LP_BROKEN_DIR)/%,$(LP_RTL))' $(SYNTH) > $(LP_BROKEN_DIR)/synth.log 2>&1 \
		|| { tail -20 $(LP_BROKEN_DIR)/synth.log; exit 1; }
	$(LP_BYPASS) $(LP_BROKEN_DIR)/synth.v $(LP_BYPASS_DIR)/broken.v
	python3 flow/remove_ports.py --top $(DESIGN_TOP) --port scan_out $(LP_BYPASS_DIR)/broken.v $(LP_EQUIVALENCE_INPUTS)/broken.v
	@( $(call lp_equivalence_job,broken,in/broken.v,$(LP_BROKEN_DIR)/synth_stages) ); test $$? -eq 1
	@grep -q 'Found difference for PO: cor_data' $(LP_EQUIVALENCE_DIR)/broken.out \
		|| { echo "the bad case was refused, but not at the correction's outputs"; exit 1; }
	@echo "revision bad case: a trim gate held shut refused, as it must"

# Copies of the netlist that the bypass must refuse: one without bank 3's write gate, and one in which
# bank 0's write gate drives bank 1's clk0 as well as its own. The second takes the gate's net from
# the netlist, since synthesis numbers the nets anew on each run.
lp-bypass-bad-case:
	@mkdir -p $(LP_BYPASS_DIR)
	sed '/^  sky130_fd_sc_hd__sdlclkp_[0-9]* \\g_bank\[3\]\.u_bank\.u_write_gate\.u_gate  (/,/^  );/d' \
		$(LP_DIR)/synth.v > $(LP_BYPASS_DIR)/no_gate.v
	@! cmp -s $(LP_DIR)/synth.v $(LP_BYPASS_DIR)/no_gate.v
	@! $(LP_BYPASS) $(LP_BYPASS_DIR)/no_gate.v $(LP_BYPASS_DIR)/no_gate_out.v > $(LP_BYPASS_DIR)/no_gate.txt
	@grep -q '^BYPASS FAIL: .*: g_bank\[3\]\.u_bank\.u_macro/clk0 is driven by no clock gate$$' $(LP_BYPASS_DIR)/no_gate.txt \
		|| { cat $(LP_BYPASS_DIR)/no_gate.txt; exit 1; }
	gate=$$(sed -n '/ \\g_bank\[0\]\.u_bank\.u_write_gate\.u_gate  (/,/^  );/s/^ *\.GCLK(\([^)]*\)),*$$/\1/p' $(LP_DIR)/synth.v); \
		test -n "$$gate" && sed '/ \\g_bank\[1\]\.u_bank\.u_macro  (/,/^  );/s/\.clk0([^)]*)/.clk0('"$$gate"')/' \
		$(LP_DIR)/synth.v > $(LP_BYPASS_DIR)/shared_gate.v
	@! cmp -s $(LP_DIR)/synth.v $(LP_BYPASS_DIR)/shared_gate.v
	@! $(LP_BYPASS) $(LP_BYPASS_DIR)/shared_gate.v $(LP_BYPASS_DIR)/shared_gate_out.v > $(LP_BYPASS_DIR)/shared_gate.txt
	@grep -q '^BYPASS FAIL: .*: net on g_bank\[0\]\.u_bank\.u_macro/clk0 also reaches g_bank\[1\]\.u_bank\.u_macro/clk0$$' $(LP_BYPASS_DIR)/shared_gate.txt \
		|| { cat $(LP_BYPASS_DIR)/shared_gate.txt; exit 1; }
	@rm -f $(LP_BYPASS_DIR)/no_gate.v $(LP_BYPASS_DIR)/shared_gate.v
	@echo "bypass bad case: a macro clock pin without its gate and a gate on two pins refused, as they must"
