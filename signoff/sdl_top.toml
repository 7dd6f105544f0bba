include = "signoff/sdl_top.limits.toml"
design = "design.json"
# every tool's time-out doubled, for machines slower than the one whose run
# times the README gives
patience = 2

[files]
synth = "build/sdl_top/synth.v"
odb = "build/sdl_top/final.odb"
gds = "build/sdl_top/final.gds"

# The extra rules take the deck past an hour on this die, and a release of
# over 10,000 cells leaves them out as well. The density rules are judged
# here, on the filled layout of the whole die, partitions included.
[decks]
density = true
extra_rules = false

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

# ports without logic
[[allow]]
what = "constant_output"
names = ["apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field in these read-data bits and the ID register reads 0 in them, so they always read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so apb_paddr[1:0] is ignored, and no writable field lies above bit 15"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own registers become scan flops before the power grid and are stitched by location after global placement, between u_detector3 and scan_out[3:0] and from scan_in[4] to scan_out[4]"

# coverage
[[coverage.exclude]]
module = "sdl_tile_sequencer"
text = ["default: offset_selected = '0;"]
reason = "ROUND refuses values above 5 with apb_pslverr, so the copied round is always 0 to 5"

[[coverage.exclude]]
module = "sdl_tile_sequencer"
text = ["default: begin"]
reason = "the seven phases leave one code of the three-bit phase register unused, and no assignment or reset ever gives it"
