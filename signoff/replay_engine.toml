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
gds = "build/replay_engine/6_fill.gds"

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
# so the engine keeps a short window at each port and the top the rest:
# 2.33 ns at an input and 2.83 ns at an output of the 6.667 ns period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.333]
output_ns = [0.0, 3.833]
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
# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["job_data[28]", "job_data[29]", "job_data[30]", "job_data[31]"]
reason = "the engine takes a job word's meaning from its place in the ten-word job, so the type code in bits 31 to 28 serves only observers of the link"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# The top feeds the Metal5 straps from TopMetal1 straps at a pitch of
# 50.4 um. Only one crossing in four is given here, so the drop is read
# on Metal5 segments four times longer than at the top.
[power]
sources.VDD = [
  ["Metal5",   25.2,  32.13], ["Metal5",  226.8,  32.13], ["Metal5",  428.4,  32.13], ["Metal5",  630.0,  32.13], ["Metal5",  831.6,  32.13],
  ["Metal5",   25.2,  69.93], ["Metal5",  226.8,  69.93], ["Metal5",  428.4,  69.93], ["Metal5",  630.0,  69.93], ["Metal5",  831.6,  69.93],
  ["Metal5",   25.2, 107.73], ["Metal5",  226.8, 107.73], ["Metal5",  428.4, 107.73], ["Metal5",  630.0, 107.73], ["Metal5",  831.6, 107.73],
  ["Metal5",   25.2, 145.53], ["Metal5",  226.8, 145.53], ["Metal5",  428.4, 145.53], ["Metal5",  630.0, 145.53], ["Metal5",  831.6, 145.53],
  ["Metal5",   25.2, 183.33], ["Metal5",  226.8, 183.33], ["Metal5",  428.4, 183.33], ["Metal5",  630.0, 183.33], ["Metal5",  831.6, 183.33],
  ["Metal5",   25.2, 221.13], ["Metal5",  226.8, 221.13], ["Metal5",  428.4, 221.13], ["Metal5",  630.0, 221.13], ["Metal5",  831.6, 221.13],
  ["Metal5",   25.2, 258.93], ["Metal5",  226.8, 258.93], ["Metal5",  428.4, 258.93], ["Metal5",  630.0, 258.93], ["Metal5",  831.6, 258.93],
  ["Metal5",   25.2, 296.73], ["Metal5",  226.8, 296.73], ["Metal5",  428.4, 296.73], ["Metal5",  630.0, 296.73], ["Metal5",  831.6, 296.73],
  ["Metal5",   25.2, 334.53], ["Metal5",  226.8, 334.53], ["Metal5",  428.4, 334.53], ["Metal5",  630.0, 334.53], ["Metal5",  831.6, 334.53],
  ["Metal5",   25.2, 372.33], ["Metal5",  226.8, 372.33], ["Metal5",  428.4, 372.33], ["Metal5",  630.0, 372.33], ["Metal5",  831.6, 372.33],
  ["Metal5",   25.2, 410.13], ["Metal5",  226.8, 410.13], ["Metal5",  428.4, 410.13], ["Metal5",  630.0, 410.13], ["Metal5",  831.6, 410.13],
  ["Metal5",   25.2, 447.93], ["Metal5",  226.8, 447.93], ["Metal5",  428.4, 447.93], ["Metal5",  630.0, 447.93], ["Metal5",  831.6, 447.93],
  ["Metal5",   25.2, 485.73], ["Metal5",  226.8, 485.73], ["Metal5",  428.4, 485.73], ["Metal5",  630.0, 485.73], ["Metal5",  831.6, 485.73],
  ["Metal5",   25.2, 523.53], ["Metal5",  226.8, 523.53], ["Metal5",  428.4, 523.53], ["Metal5",  630.0, 523.53], ["Metal5",  831.6, 523.53],
  ["Metal5",   25.2, 561.33], ["Metal5",  226.8, 561.33], ["Metal5",  428.4, 561.33], ["Metal5",  630.0, 561.33], ["Metal5",  831.6, 561.33],
  ["Metal5",   25.2, 599.13], ["Metal5",  226.8, 599.13], ["Metal5",  428.4, 599.13], ["Metal5",  630.0, 599.13], ["Metal5",  831.6, 599.13],
  ["Metal5",   25.2, 636.93], ["Metal5",  226.8, 636.93], ["Metal5",  428.4, 636.93], ["Metal5",  630.0, 636.93], ["Metal5",  831.6, 636.93],
  ["Metal5",   25.2, 674.73], ["Metal5",  226.8, 674.73], ["Metal5",  428.4, 674.73], ["Metal5",  630.0, 674.73], ["Metal5",  831.6, 674.73],
]
sources.VSS = [
  ["Metal5",   25.2,  13.23], ["Metal5",  226.8,  13.23], ["Metal5",  428.4,  13.23], ["Metal5",  630.0,  13.23], ["Metal5",  831.6,  13.23],
  ["Metal5",   25.2,  51.03], ["Metal5",  226.8,  51.03], ["Metal5",  428.4,  51.03], ["Metal5",  630.0,  51.03], ["Metal5",  831.6,  51.03],
  ["Metal5",   25.2,  88.83], ["Metal5",  226.8,  88.83], ["Metal5",  428.4,  88.83], ["Metal5",  630.0,  88.83], ["Metal5",  831.6,  88.83],
  ["Metal5",   25.2, 126.63], ["Metal5",  226.8, 126.63], ["Metal5",  428.4, 126.63], ["Metal5",  630.0, 126.63], ["Metal5",  831.6, 126.63],
  ["Metal5",   25.2, 164.43], ["Metal5",  226.8, 164.43], ["Metal5",  428.4, 164.43], ["Metal5",  630.0, 164.43], ["Metal5",  831.6, 164.43],
  ["Metal5",   25.2, 202.23], ["Metal5",  226.8, 202.23], ["Metal5",  428.4, 202.23], ["Metal5",  630.0, 202.23], ["Metal5",  831.6, 202.23],
  ["Metal5",   25.2, 240.03], ["Metal5",  226.8, 240.03], ["Metal5",  428.4, 240.03], ["Metal5",  630.0, 240.03], ["Metal5",  831.6, 240.03],
  ["Metal5",   25.2, 277.83], ["Metal5",  226.8, 277.83], ["Metal5",  428.4, 277.83], ["Metal5",  630.0, 277.83], ["Metal5",  831.6, 277.83],
  ["Metal5",   25.2, 315.63], ["Metal5",  226.8, 315.63], ["Metal5",  428.4, 315.63], ["Metal5",  630.0, 315.63], ["Metal5",  831.6, 315.63],
  ["Metal5",   25.2, 353.43], ["Metal5",  226.8, 353.43], ["Metal5",  428.4, 353.43], ["Metal5",  630.0, 353.43], ["Metal5",  831.6, 353.43],
  ["Metal5",   25.2, 391.23], ["Metal5",  226.8, 391.23], ["Metal5",  428.4, 391.23], ["Metal5",  630.0, 391.23], ["Metal5",  831.6, 391.23],
  ["Metal5",   25.2, 429.03], ["Metal5",  226.8, 429.03], ["Metal5",  428.4, 429.03], ["Metal5",  630.0, 429.03], ["Metal5",  831.6, 429.03],
  ["Metal5",   25.2, 466.83], ["Metal5",  226.8, 466.83], ["Metal5",  428.4, 466.83], ["Metal5",  630.0, 466.83], ["Metal5",  831.6, 466.83],
  ["Metal5",   25.2, 504.63], ["Metal5",  226.8, 504.63], ["Metal5",  428.4, 504.63], ["Metal5",  630.0, 504.63], ["Metal5",  831.6, 504.63],
  ["Metal5",   25.2, 542.43], ["Metal5",  226.8, 542.43], ["Metal5",  428.4, 542.43], ["Metal5",  630.0, 542.43], ["Metal5",  831.6, 542.43],
  ["Metal5",   25.2, 580.23], ["Metal5",  226.8, 580.23], ["Metal5",  428.4, 580.23], ["Metal5",  630.0, 580.23], ["Metal5",  831.6, 580.23],
  ["Metal5",   25.2, 618.03], ["Metal5",  226.8, 618.03], ["Metal5",  428.4, 618.03], ["Metal5",  630.0, 618.03], ["Metal5",  831.6, 618.03],
  ["Metal5",   25.2, 655.83], ["Metal5",  226.8, 655.83], ["Metal5",  428.4, 655.83], ["Metal5",  630.0, 655.83], ["Metal5",  831.6, 655.83],
  ["Metal5",   25.2, 693.63], ["Metal5",  226.8, 693.63], ["Metal5",  428.4, 693.63], ["Metal5",  630.0, 693.63], ["Metal5",  831.6, 693.63],
]

# ----------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------
# The top's bench drives the engines only as the scheduler does. This
# bench adds the engine's own link rules, exact aborts, a core reset in
# mid-track and noise on the data inputs between valid words.
[[extra_bench]]
top = "replay_engine_tb"
files = ["tb/replay_engine_tb.sv"]
plusargs = ["+cases=tests/cases/engine"]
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
# The 150 MHz grade: release 2.1's 22.35 mW at 120 MHz, scaled by
# 150/120 and allowed 10% for the added stages and larger cells:
# 22.35 x 1.25 x 1.1 = 30.73, rounded down.
[[goal]]
figure = "power_mw"
max = 30.7
