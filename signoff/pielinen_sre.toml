# ======================================================================
# pielinen_sre.toml  Sign-off configuration of the top level
# ======================================================================

include = "signoff/pielinen_sre.limits.toml"
design = "designs/pielinen_sre.json"

# A die of 7.6 mm^2 with 146,000 instances: every tool gets three times
# its usual time.
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[vars]
engine_views = "build/replay_engine/abstract"

# ----------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------
[files]
synth = "build/pielinen_sre/1_synth.v"
def = "build/pielinen_sre/6_final.def"
gds = "build/pielinen_sre/6_fill.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/pielinen_sre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pielinen_sre_shift.sdc"]

# Scan capture runs every lane domain on core_clk, so the lane crossings
# are timed there as ordinary paths, setup and hold. The limits name only
# func and shift, so capture takes the shift mode's clock and port bars,
# with its port delays counted from the mean clock arrival.
[[mode]]
name = "capture"
sdc = ["constraints/pielinen_sre_capture.sdc"]

[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# The tester holds the lane inputs for 4 ns after the capture edge.
[[timing.port]]
name = "lane*"
modes = ["capture"]
input_ns = [4.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# The tester strobes the outputs in a window from 10 ns to 8 ns before
# the next capture edge (integration datasheet, section 8.3).
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [8.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------
[[macro]]
name = "replay_engine"
lef = "$engine_views/replay_engine.lef"
gds = "build/replay_engine/6_fill.gds"
lib = { slow = "$engine_views/replay_engine_slow_1p08V_125C.lib", typical = "$engine_views/replay_engine_typ_1p20V_25C.lib", fast = "$engine_views/replay_engine_fast_1p32V_m40C.lib" }

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
# The top chains end on lane flops, so each lane's last chain flop
# reaches a scan output in every mode. The port carries data only in
# shift, where the lane domain runs on core_clk.
[[crossing]]
scheme = "other"
from = ["g_lane*.u_capture.*"]
to = ["scan_out"]
reason = "scan_out[8:11] is read only in scan shift, where every lane domain runs on core_clk; in functional mode the tester does not read it"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_capture.write_gray", "g_lane*.u_capture.read_gray", "g_lane*.u_reset_control.reset_request", "g_lane*.u_capture.lane_reset"]
reason = "Gray write and read pointers of each lane FIFO, and the lane reset request and status"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_capture.storage"]
reason = "lane FIFO words, read only at entries that the synchronized write pointer shows written"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's flops become scan flops and its four chains are stitched in layout"

[[allow]]
what = "unread_input"
names = ["cmd_data[27]"]
reason = "no command has a field in bit 27: the opcode is [31:28] and the widest field, the seed index, ends at bit 26"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last core bit of a chain for the lane flops that end it"

# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------
# The extra rules run on one core and take over an hour on a die of
# this size, so the top is checked as at a release. The GDS carries the
# top's fill and the partitions' own, so the kit's density rules apply.
[decks]
extra_rules = false
density = true

# ----------------------------------------------------------------------
# Second bench of the top
# ----------------------------------------------------------------------
# A bench takes at most twelve runs, and the design's bench holds twelve.
# The runs of the first-cycle reset rule and the late lane clock start are
# therefore a second bench of the same testbench, which coverage and the
# mutants run, but not the bench check or a release.
[[extra_bench]]
top = "pielinen_sre_tb"
files = ["tb/pielinen_sre_tb.sv"]
plusargs = ["+test=start_in_reset", "+test=late_lane_clock"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------
[[coverage.exclude]]
module = "engine_track_control"
text = ["default: begin"]
reason = "the state register takes only the five enum codes from reset on, so no input leads to the three unused codes"

[[coverage.exclude]]
module = "equalizer_lms"
text = ["difference > 12'sd1023", "difference < -12'sd1024"]
reason = "the target is at most 96 and the equalizer output at most 512 in magnitude, so the difference stays within -607 to 608 and the 11-bit clamp never acts"

[[coverage.exclude]]
module = "timing_interpolator"
text = ["rounded > 14'sd255", "rounded < -14'sd256"]
reason = "6-bit samples through the cubic weights give at most 160 in magnitude (mu = 113, all samples at a rail), so the 9-bit clamp never acts"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# The 150 MHz grade: release 2.1's 121.08 mW at 120 MHz on the same
# testbench, scaled by 150/120 and allowed 10% for the added stages and
# larger cells: 121.08 x 1.25 x 1.1 = 166.49, rounded down.
[[goal]]
figure = "power_mw"
max = 166.4
