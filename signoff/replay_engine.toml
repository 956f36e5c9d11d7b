# ======================================================================
# replay_engine.toml  Sign-off configuration of the replay partition
# ======================================================================

include = "signoff/replay_engine.limits.toml"
design = "designs/replay_engine.json"

# ----------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------
[files]
synth = "build/replay_engine/1_synth.v"
def = "build/replay_engine/6_final.def"
gds = "build/replay_engine/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/replay_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/replay_engine_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Every input lands on a flop by its pin and every output leaves one,
# so the engine keeps a short window at each port and the top the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan and both chains are stitched after global placement"

# the sample banks stand in the top's RTL around this level's bench
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
