include = "signoff/pkd_lp.limits.toml"
# release 1.5's sources with the patch of 1.6, written by make lp16-source
design = "build/pkd_lp16/design.json"

# The limits file's cells is the specification's ceiling, twice the planned 36,000, which the size
# check would otherwise allow 1.5 times over; a ratio of 1 holds the netlist to the ceiling itself.
[limits]
size_ratio = 1.0

[files]
synth = "build/pkd_lp16/synth.v"
def = "build/pkd_lp16/18_eco_shift.def"
gds = "build/pkd_lp16/pkd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pkd_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pkd_lp_shift.sdc"]

# run-time copies from flow/sram_views.py: antenna gate area on the inputs, and
# the Liberty without the 0.04 ns pin transition limit
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pkd_lp16/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/pkd_lp16/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/pkd_lp16/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/pkd_lp16/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["build/pkd_lp16/src/tb/sram_model.sv"]

# The kit's Liberty gives the address and mask pins a 0.04 ns transition limit that no cell
# meets; the run-time copy drops it, and the SDC holds them to 0.5 ns, the macro's default.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "0.04 ns transition limit of the SRAM address and mask pins, which no kit cell meets; held to the SDC's 0.5 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the layout flow; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "dlxtn lockup latches where a scan chain passes from one clock tree to another; they are open only in shift"

# resets: each pin is asynchronous in its own domain and reaches every other
# domain only through a synchronizer there
[[crossing]]
scheme = "reset"
from = ["rst_acq_n"]
to = ["u_acq_reset_sync.first_stage", "u_acq_reset_sync.second_stage", "u_receive.u_acq_reset_sync.first_stage"]
reason = "clk_acq reset pin: its own reset synchronizer, and the clk_rd synchronizer that holds the count copies at zero"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["rst_rd_n"]
to = ["u_rd_reset_sync.first_stage", "u_rd_reset_sync.second_stage"]
reason = "clk_rd reset pin: its own reset synchronizer"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage", "u_config.u_ring_reset_sync.first_stage"]
reason = "clk_ring reset pin: its own reset synchronizer, and the clk_acq synchronizer that clears the receiving half of the frame transfer"
modes = ["func"]

# counts, flags and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_publish.level0_gray", "u_publish.level_gray", "u_publish.segment_gray", "u_publish.ignored_gray", "u_publish.drop_gray"]
reason = "Gray-coded counts that step at most once a clk_acq cycle, into two-stage synchronizers in clk_rd"

[[crossing]]
scheme = "synchroniser"
from = ["u_publish.state_code"]
reason = "acquisition state as a three-bit code that changes at most one bit a clk_acq cycle, so under the one-period bound at most one bit is in flight, into two-stage synchronizers in clk_rd and decoded after them"

[[crossing]]
scheme = "synchroniser"
from = ["u_publish.sticky_flags", "u_ring.ring_error"]
reason = "single-bit status flags, each read on its own, into two-stage synchronizers in clk_rd"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.clear_request", "u_receive.clear_acknowledge"]
reason = "four-phase clear handshake between clk_acq and clk_rd, a level each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.frame_request", "u_config.frame_acknowledge", "u_config.settle[4]"]
reason = "frame transfer: toggle request into clk_acq, the seen copy back as acknowledge, and the clk_acq ready level that keeps the ring busy through a clk_acq reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame_gain", "u_ring.frame_offset", "u_ring.frame_control"]
reason = "held frame, loaded into the live configuration only by the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_table.g_entry[*].word0", "u_table.g_entry[*].word1", "u_table.g_entry[*].word2"]
reason = "table entries are written once per acquisition and read only below the synchronized segment count"

# The specification's 0.6 ns of skew, held on the sign-off's own figure too: the widest spread of
# register clock arrivals that it reads for one clock in any mode and corner, so in shift it spans
# all three trees.
[[goal]]
figure = "clock_skew_ns"
max = 0.6

# The revision takes the place of release 1.0 on the chip, so its ports, pins, pin order and outline
# are those of 1.0's final layout. Supply pins are compared with 1.0's LEF by make lp-lef.
[frozen]
start = "build/pkd/18_eco_shift.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision keeps the place, outline and pins of release 1.0, so the chip's floorplan and the LEF abstract stay as they are"
