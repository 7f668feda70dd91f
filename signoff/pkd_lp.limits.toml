# Haifal-PKD, the power revision of the 75 MHz block (pkd_lp): the specification's limits
# The same flat block, clocks, ports and outline as pkd, with one goal more on power at the workload.
kind = "block"
kit = "sky130hd"

# planned size about 36,000 cells; ceiling at twice that
cells = 72000

[limits]
ir_drop_pct = 3

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
# every crossing and asynchronous input, one clk_acq period
max_delay_ns = 13.333

# functional clocks
[[timing.clock]]
name = "clk_acq"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_rd"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# scan shift drives all three trees
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 6.7]

# east edge
[[timing.port]]
name = "cor_*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 6.7]

# north edge
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 17.5]
output_ns = [0.0, 17.5]

# every port that has a delay in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# sustained workload of the testbench
[[goal]]
figure = "bench_acq_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_rd_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rd_latency_cycles"
max = 4

[[goal]]
figure = "bench_lost_words"
max = 0

# outline fixed at RTL freeze: die 3,066.36 x 1,925.76 um from 46% utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 5905100

# power at the testbench's sustained workload: about a tenth off the standard cells' part of
# release 1.1's 109.7 mW, whose macros' 51.8 mW rests on their Liberty
[[goal]]
figure = "power_mw"
max = 104.0
