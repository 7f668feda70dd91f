# The revision's macro clock gates, proven on its sources with SymbiYosys. The equivalence checker
# sees each macro as a box compared at its pins, and reports a difference at every gated clk0 and
# clk1, so it proves a copy of the netlist with the gates bypassed (make lp-equivalence), and the
# pulses that the gates pass and the readout's use of them are proven here: each macro clock pulse
# is a whole pulse of its tree clock, it comes at every edge with the chip select low and, on port 0,
# at the closing edge after each run of writes and during a reset, and at no other edge; and the
# readout takes a bank's read data only in the cycle after that bank's read enable.
LP_PROOF_DIR := build/proof_lp
LP_PROOF_RTL := $(LP_SOURCE)/rtl

# $(1) run name, $(2) folder of the RTL under proof, $(3) proof, $(4) task, prove or cover; the log
# is kept whatever the verdict. Each task runs in an sby call of its own, and the time limit stands
# outside sby, because a single-process sby was seen to wait on after one of its tasks had failed.
LP_PROOF_SECONDS := 300
lp_proof = PROOF_RTL=$(CURDIR)/$(2) timeout -k 10 $(LP_PROOF_SECONDS) sby -f -j 1 --prefix $(LP_PROOF_DIR)/$(1) \
	lp/proof/$(3).sby $(4) > $(LP_PROOF_DIR)/$(1)_$(4).log 2>&1

# $(1) run name, $(2) the assertion that must fail; a proof that passes, stops on an error or fails
# on another assertion is not taken
lp_proof_refused = grep -q 'failed assertion $(2) ' $(LP_PROOF_DIR)/$(1)_prove.log \
	|| { echo "$(1): no failure of $(2)"; tail -n 20 $(LP_PROOF_DIR)/$(1)_prove.log; exit 1; }

.PHONY: lp-gate-proof lp-gate-proof-bad-case
lp-gate-proof:
	@$(call need_file,$(LP_PROOF_RTL)/pkd_sram.sv)
	@$(call need_file,$(LP_PROOF_RTL)/pkd_readout.sv)
	@mkdir -p $(LP_PROOF_DIR)
	@for proof in sram_gates readout_reads; do for task in prove cover; do \
		$(call lp_proof,$${proof},$(LP_PROOF_RTL),$$proof,$$task) \
			|| { tail -n 20 $(LP_PROOF_DIR)/$${proof}_$$task.log; exit 1; }; \
		grep -h -e 'DONE' -e 'successful proof' -e 'Elapsed clock time' $(LP_PROOF_DIR)/$${proof}_$$task.log; \
	done; done

# Copies of the sources under proof, each changed by one line: the read gate of pkd_sram held shut,
# its write gate without the closing edge, and the readout's north capture gate opened in the
# cycle of the read enable instead of the cycle after.
lp-gate-proof-bad-case: lp-gate-proof
	@rm -rf $(LP_PROOF_DIR)/shut $(LP_PROOF_DIR)/open $(LP_PROOF_DIR)/early
	@mkdir -p $(LP_PROOF_DIR)/shut $(LP_PROOF_DIR)/open $(LP_PROOF_DIR)/early
	cp $(LP_PROOF_RTL)/pkd_clock_gate.sv $(LP_PROOF_RTL)/pkd_sram.sv $(LP_PROOF_DIR)/shut/
	sed -i 's/^    \.enable      (read_enable),$$/    .enable      (1'"'"'b0),/' $(LP_PROOF_DIR)/shut/pkd_sram.sv
	@! cmp -s $(LP_PROOF_RTL)/pkd_sram.sv $(LP_PROOF_DIR)/shut/pkd_sram.sv
	@! $(call lp_proof,sram_gates_shut,$(LP_PROOF_DIR)/shut,sram_gates,prove)
	@$(call lp_proof_refused,sram_gates_shut,sram_gates.read_select_edge)
	cp $(LP_PROOF_RTL)/pkd_clock_gate.sv $(LP_PROOF_RTL)/pkd_sram.sv $(LP_PROOF_DIR)/open/
	sed -i 's/^    \.enable      (write_enable || write_closing),$$/    .enable      (write_enable),/' $(LP_PROOF_DIR)/open/pkd_sram.sv
	@! cmp -s $(LP_PROOF_RTL)/pkd_sram.sv $(LP_PROOF_DIR)/open/pkd_sram.sv
	@! $(call lp_proof,sram_gates_open,$(LP_PROOF_DIR)/open,sram_gates,prove)
	@$(call lp_proof_refused,sram_gates_open,sram_gates.write_closing_edge)
	cp $(LP_PROOF_RTL)/pkd_clock_gate.sv $(LP_PROOF_RTL)/pkd_readout.sv $(LP_PROOF_DIR)/early/
	sed -i 's/^    \.enable      (access_valid && access_bank && !access_select\[2\]),$$/    .enable      (request_valid \&\& request_bank \&\& !request_address[2]),/' \
		$(LP_PROOF_DIR)/early/pkd_readout.sv
	@! cmp -s $(LP_PROOF_RTL)/pkd_readout.sv $(LP_PROOF_DIR)/early/pkd_readout.sv
	@! $(call lp_proof,readout_reads_early,$(LP_PROOF_DIR)/early,readout_reads,prove)
	@$(call lp_proof_refused,readout_reads_early,readout_reads.north_read)
	@echo "gate proof bad case: a read gate held shut, a write gate without its closing edge and an early capture refused, as they must"
