# Ischia-SDL

Ischia-SDL is the spot-detection and cross-round linking subsystem of an in situ sequencing imager, built in IHP SG13G2 at 115 MHz.
Four copies of a hardened detector partition (`sdl_detector`) filter their dye channel's pixel stream with a 5x5 Laplacian-of-Gaussian, find local maxima across three focal planes and pass candidates to the linker in the top level (`sdl_top`).
The linker searches a spatial hash of 8x8-pixel cells in four SRAM banks and records each spot's dye and score for the round, or inserts it as a new spot.
Tables load and drain over 64-bit AXI4-Stream between tiles, and the host configures the block over APB.

![Routed top level with its four partitions](runs/top-07-signoff.png)

A clean `make signoff` at commit 1d71070 (run top-07-signoff) gave SIGNOFF PASS for the partition (29 checks) and for the top (31 checks), each with its recorded figures. In the same run, the scan shift and four-state simulations passed on the routed netlists, and flat timing, the flat clock tree, the floorplan figures and the summed drop passed. Its last step, the idle power, was cut off when the machine stopped, and was run on its own on a repeat of that build (3.1% of full load, at most 15%).
The flow's stages have not changed since that commit. Later commits added `make fill` and `make handoff`, which read the signed-off databases and write beside them.
The open items below are outside the sign-off command.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the SDC's uncertainty, and hold also at the fast corner, on parasitics extracted from the final layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | det-11-utilization; make signoff, commit 1d71070 (top-07-signoff) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `record` 24 of 24 | top-07-signoff; make signoff, commit 1d71070 |
| `clk_core` 115 MHz (8.695 ns), partition | setup and hold >= 0 | setup +0.425 ns, hold +0.053 ns (fast) | det-11-utilization, top-07-signoff |
| `clk_core` 115 MHz, top | setup and hold >= 0 | setup +0.186 ns, hold +0.064 ns (fast) | top-07-signoff |
| APB 50 MHz, scan shift 25 MHz | setup and hold >= 0 | met in both modes at both levels | det-11-utilization, top-07-signoff |
| Flat timing across both levels | setup and hold >= 0 | pass in both modes at both corners: func slow setup +0.010 ns (+0.879 ns across the boundary), hold +0.053 ns at the fast corner | top-07-signoff |
| Clock insertion delay, flat | at most 5.1 ns | 4.098 ns slow, 1.797 ns fast (`clk_core`) | top-07-signoff |
| Clock skew, flat | at most 0.8 ns | 0.553 ns slow, 0.264 ns fast (`clk_core`) | top-07-signoff |
| Partition utilization | 52% | 52.2% routed | top-07-signoff |
| Plain channels | at most 30 um | 29.76 um, both channels | top-07-signoff |
| Idle standard-cell power | at most 15% of full load | 3.1% (5.886 mW idle against 188.127 mW busy, standard cells) | top-07-signoff, on the repeat build at e864127 |
| Static IR drop, summed | 3% per rail (partition 2.0%, top 1.0%) | VDD 0.259% (partition 0.080%, top 0.179%), VSS 0.251% (partition 0.084%, top 0.168%) | top-07-signoff |
| Tile time | at most 205,000 cycles | 200,764 cycles (RTL bench) | bench `test=workload` |
| Linker rate, non-conflicting candidates | one in 3 cycles | 3.000 cycles | bench `test=rate` |
| Coverage, lines and branches | 90% at both levels | partition 100% and 100%, top 100% and 100% | top-07-signoff |
| Mutants caught | 85% overall, 70% control | partition 100% and 90%, top 100% and 100% | top-07-signoff |
| Scan shift, every chain | pass | all four partition chains (802, 802, 802, 799 registers) and all five top chains (3,925, 3,925, 3,925, 3,911, 402) on the routed netlists | top-07-signoff |
| Four-state outputs after reset | none unknown | pass on the RTL, synthesized and routed netlists of both levels | top-07-signoff |

The die is 3,757.44 x 2,683.80 um (10.08 mm2) and each partition 1,693.92 x 1,134.00 um. The outline is derived in the specification (Floorplan).
Every figure names the run in `runs/` that made it. Runs are listed in [runs/README.rst](runs/README.rst).

## RTL freeze

The RTL is frozen at commit d92e2fa, its last change. From here an RTL change needs a reason from a report, a review or a failing test, and its own ECO sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated test inputs and expected results |
| `formal/` | Murphi models of the start handshake and the linker bucket loop (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the partition's port budgets |
| `flow/` | Yosys and OpenROAD stage scripts, shared and by level, driven by make |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, model checking, design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |

## Tools

The flow needs the `signoff` command of this machine, which is the project's sign-off, and Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT` and rumur (Debian package) for the models.

## Open items

Weaknesses and checks not made:
- Dummy fill is a step of its own (`make fill`), and the GDS that sign-off judges has none. The filled top has no marker in the kit's density deck, and the filled partition passes sign-off's DRC and LVS (run top-09-density-fill). The filled top passes sign-off's DRC with the density rules and its LVS, in runs of those checks alone. The partition alone cannot meet TopMetal2 density, which the top's straps give it, so density is judged on the top. Timing at both levels was closed without the fill's coupling, and Activ clears its minimum by only 0.2 to 0.3%.
- A stricter copy of the kit's antenna deck, which counts no diode that only a higher metal joins, finds three gates over the ratio of 200 on the signed-off top: 360.5 (Metal1 to Metal4) at a hold buffer on the partition port `cfg_wdata[7]` of `u_detector1`, and 208.7 and 206.9 at two input gates of the linker's SRAM bank 1. The kit's own deck, which sign-off runs, passes them. Diodes beside the gates of the partitions' input ports cleared the first (partition SIGNOFF PASS, worst gate 208.7), but the same step on the top's own ports stopped the top's repair round with GRT-0183, so the change was taken out (run top-08-port-diodes). It is the next change, with the top's ports left out.
- The flow holds top nets to 1.0 ns of transition, and 22 pins stay over it after the repair rounds (at most 1.61 ns, beside the partitions' pins). The partition keeps the kit's 2.5 ns limit, and 172 of its pins are over 1.0 ns (at most 1.83 ns). Sign-off's limits are met at both levels.
- Flat timing refers the top's port delays to the mean clock arrival over the partitions' registers as well, so its worst port path reads 0.176 ns worse than the top's own sign-off (run top-06-slew-limit).
- The top's scan chains pass as simulated, but signoff does not trace chains, so that simulation is the only check of them.
- The top's DRC leaves out the kit's extra rules, as a release over 10,000 cells does.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off lock, function checks of both levels with mutants and coverage, the partition flow to global placement with the floorplan check and its bad-input test, and the early sign-off of both levels. This is the test command. |
| `make place-detector`, `make place-top` | Each level's flow through detailed placement. |
| `make route-detector`, `make views-detector`, `make signoff-detector` | The partition to GDS, its views for the top, and its full sign-off. |
| `make route-top`, `make signoff-top` | The top to GDS on the partition's views, and its full sign-off. |
| `make signoff` | Both levels from the sources to GDS, both sign-off runs, then the scan shift and four-state simulations of the routed netlists and the cross-level checks (`make crosslevel`: flat timing, flat clock tree, idle power, floorplan figures, summed drop). About three hours on four threads for the flow and six cores for each sign-off run. |
| `make four-state`, `make scan-shift` | The reset and scan simulations of the project's own, with `four-state-bad` and `scan-shift-bad` showing that each can fail. `CHECK_STAGE=final` simulates the routed netlists. |
| `make crosslevel-bad` | Each cross-level script on a deliberately wrong input, where it must fail. |
| `make fill` | Each level's GDS with dummy fill (`build/LEVEL/filled.gds`), beside the GDS that sign-off judges. |
| `make handoff` | The hand-off views of both levels in `build/handoff/` (integration notes). |
| `make model` | The Murphi models, outside CI. |

`build/` is a link to a cache folder in a working checkout and a plain folder in CI.
