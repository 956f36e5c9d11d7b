# ======================================================================
# pielinen_sre.toml  Sign-off configuration of the top level
# ======================================================================

include = "signoff/pielinen_sre.limits.toml"
design = "designs/pielinen_sre.json"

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
gds = "build/pielinen_sre/6_final.gds"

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

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------
[[macro]]
name = "replay_engine"
lef = "$engine_views/replay_engine.lef"
gds = "build/replay_engine/6_final.gds"
lib = { slow = "$engine_views/replay_engine_slow_1p08V_125C.lib", typical = "$engine_views/replay_engine_typ_1p20V_25C.lib", fast = "$engine_views/replay_engine_fast_1p32V_m40C.lib" }

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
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
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last core bit of a chain for the lane flops that end it"
