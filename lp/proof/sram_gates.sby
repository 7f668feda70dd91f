[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 16
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv clock_gate_model.v sram_stand_in.v
read_slang pkd_clock_gate.sv pkd_sram.sv sram_probe.sv --top sram_probe
read_verilog -sv -formal sram_gates.sv
prep -top sram_gates

[files]
lp/proof/clock_gate_model.v
lp/proof/sram_stand_in.v
lp/proof/sram_gates.sv
lp/proof/sram_probe.sv
pkd_clock_gate.sv $PROOF_RTL/pkd_clock_gate.sv
pkd_sram.sv $PROOF_RTL/pkd_sram.sv
