include = "signoff/sdl_detector.limits.toml"
design = "designs/sdl_detector.json"

[files]
synth = "build/sdl_detector/synth.v"
odb = "build/sdl_detector/final.odb"
gds = "build/sdl_detector/final.gds"

# The partition's TopMetal2 is the top's supply straps, which cross it at
# two phases, so its density rules are judged on the filled top.
[decks]
density = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sdl_detector.func.sdc", "constraints/sdl_detector.budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdl_detector.shift.sdc", "constraints/sdl_detector.budgets.sdc"]

[timing]
max_fanout = 8

# port budgets, as shares of the clk_core period from the mean clock arrival
[[timing.port]]
name = ["pix_*", "cfg_*", "cand_ready", "det_rst_n", "scan_en", "scan_mode", "scan_in"]
input_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = ["cand_valid", "cand_data", "det_busy", "det_error", "scan_out"]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 30
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]"]
reason = "no configuration register of the detector is wider than 14 bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis"

[[extra_bench]]
top = "sdl_detector_tb"
files = ["tb/sdl_detector_tb.sv"]
plusargs = ["+test=texture", "+test=errors", "+test=sweep"]
timescale = "1ns/1ps"
