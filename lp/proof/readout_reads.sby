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
read_verilog -sv clock_gate_model.v
read_slang pkd_clock_gate.sv pkd_readout.sv readout_probe.sv --top readout_probe
read_verilog -sv -formal readout_reads.sv
prep -top readout_reads

[files]
lp/proof/clock_gate_model.v
lp/proof/readout_reads.sv
lp/proof/readout_probe.sv
pkd_clock_gate.sv $PROOF_RTL/pkd_clock_gate.sv
pkd_readout.sv $PROOF_RTL/pkd_readout.sv
