include = "signoff/sdl_top.limits.toml"
design = "design.json"

[files]
synth = "build/sdl_top/synth.v"
odb = "build/sdl_top/final.odb"
gds = "build/sdl_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "sdl_detector"
lef = "build/sdl_detector/views/sdl_detector.lef"
gds = "build/sdl_detector/final.gds"
lib = { slow = "build/sdl_detector/views/sdl_detector_slow.lib", typical = "build/sdl_detector/views/sdl_detector_typ.lib", fast = "build/sdl_detector/views/sdl_detector_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sdl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdl_top.shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in clk_core and another in apb_pclk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in apb_pclk and another in clk_core"

# start handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.start_request*"]
reason = "start request toggle, a level that the core samples through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tile_sequencer.start_acknowledge*"]
reason = "start acknowledge toggle, a level that the APB side samples through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tile_sequencer.core_busy*"]
reason = "core busy flag, a level that the APB side samples through a two-stage synchronizer"

# configuration and status words
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_*"]
reason = "configuration registers, copied into the shadow registers when the synchronized start request arrives; every write to them is refused from START until BUSY falls"

[[crossing]]
scheme = "qualified"
from = ["u_detector*.det_error"]
to = ["u_apb_regs.det_error_status"]
reason = "the detectors' sticky errors of the last tile, held until the next tile's first beat and taken over by the APB side when the synchronized busy flag falls"

[[crossing]]
scheme = "qualified"
from = ["u_linker.*"]
to = ["u_apb_regs.matched_value", "u_apb_regs.inserted_value", "u_apb_regs.dropped_value", "u_apb_regs.overflow_value", "u_apb_regs.dma_error_status"]
reason = "the linker's counts and DMA error of the last tile, held while the core is idle and taken over by the APB side when the synchronized busy flag falls"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own registers become scan flops before the power grid and are stitched by location after global placement, between u_detector3 and scan_out[3:0] and from scan_in[4] to scan_out[4]"
