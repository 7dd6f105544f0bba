# Ischia-SDL

Ischia-SDL is the spot-detection and cross-round linking subsystem of an in situ sequencing imager, built in IHP SG13G2 at 115 MHz.
Four copies of a hardened detector partition (`sdl_detector`) filter their dye channel's pixel stream with a 5x5 Laplacian-of-Gaussian, find local maxima across three focal planes and pass candidates to the linker in the top level (`sdl_top`).
The linker searches a spatial hash of 8x8-pixel cells in four SRAM banks and records each spot's dye and score for the round, or inserts it as a new spot.
Tables load and drain over 64-bit AXI4-Stream between tiles, and the host configures the block over APB.

![Routed top level with its four partitions](runs/top-07-signoff.png)

Release 1.0 is not yet signed off. Run top-10-closure, a clean `make signoff` at commit 1673297 with dummy fill in the judged GDS, the kit's density rules on at the top and both sign-off runs at the release bars, gave SIGNOFF PASS for the partition (30 checks, `record` 23 of 23). At this commit the run was still in the top's repair rounds, and the top's sign-off, the routed-netlist simulations and the cross-level checks had not yet run, so the top's rows below still come from top-07-signoff (commit 1d71070), the last clean run that signed off both levels, without fill.
The open items below say what is still outside the sign-off.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the SDC's uncertainty, and hold also at the fast corner, on parasitics extracted from the final layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Partition sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `record` 23 of 23, fill in the judged GDS | top-10-closure |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, without fill in the judged GDS; not yet run on the closure build | top-07-signoff, commit 1d71070 |
| `clk_core` 115 MHz (8.695 ns), partition | setup and hold >= 0 | setup +1.316 ns, hold +0.047 ns (fast) | top-10-closure |
| `clk_core` 115 MHz, top | setup and hold >= 0 | setup +0.186 ns, hold +0.064 ns (fast) | top-07-signoff |
| APB 50 MHz, scan shift 25 MHz | setup and hold >= 0 | met in both modes, partition (shift hold +0.095 ns fast) and top | top-10-closure (partition), top-07-signoff (top) |
| Partition die area | at most 1,921,000 um2 | 1,920,905 um2 (1,693.92 x 1,134.00 um) | top-10-closure |
| Top die area | at most 10,085,000 um2 | 10,084,216 um2 (3,757.44 x 2,683.80 um) | top-07-signoff |
| Linker rate, non-conflicting candidates | at most 3.0 cycles | 3.000 cycles (bench `test=rate`) | top-10-closure, bench figure of the partition's run; the top's goal is judged by its sign-off |
| Transition, flow limit at both levels | at most 1.0 ns | partition: no pin over (172 before, at most 1.83 ns); top: 22 pins over, at most 1.61 ns | top-10-closure (partition), top-07-signoff (top) |
| Flat timing across both levels | setup and hold >= 0 | pass in both modes at both corners: func slow setup +0.010 ns (+0.879 ns across the boundary), hold +0.053 ns at the fast corner, with the old port reference | top-07-signoff |
| Clock insertion delay, flat | at most 5.1 ns | 4.098 ns slow, 1.797 ns fast (`clk_core`) | top-07-signoff |
| Clock skew, flat | at most 0.8 ns | 0.553 ns slow, 0.264 ns fast (`clk_core`) | top-07-signoff |
| Partition utilization | 52% | 52.3% routed | top-10-closure |
| Plain channels | at most 30 um | 29.76 um, both channels | top-07-signoff |
| Idle standard-cell power | at most 15% of full load | 3.1% (5.886 mW idle against 188.127 mW busy, standard cells) | top-07-signoff, on the repeat build at e864127 |
| Static IR drop, summed | 3% per rail (partition 2.0%, top 1.0%) | VDD 0.259% (partition 0.080%, top 0.179%), VSS 0.251% (partition 0.084%, top 0.168%) | top-07-signoff |
| Tile time | at most 205,000 cycles | 200,764 cycles (RTL bench) | bench `test=workload`, top-10-closure |
| Coverage, lines and branches | 90% at both levels | partition 100% and 100% (main bench, release), top 100% and 100% | top-10-closure, top-07-signoff |
| Mutants caught | 85% overall, 70% control | partition 96.7% and 90% (main bench, release), top 100% and 100% | top-10-closure, top-07-signoff |
| Scan shift, every chain | pass | all four partition chains and all five top chains on the routed netlists | top-07-signoff |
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
| `flow/` | Yosys, OpenROAD and KLayout stage scripts, shared and by level, driven by make |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes (with tables generated by `make integration-tables`), model checking, design review |
| `runs/` | run table, run records, recorded sign-off figures and layout pictures |
| `scripts/` | the project's own checks and the integration tables' generator |

## Tools

The flow needs the `signoff` command of this machine, which is the project's sign-off, and Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT` and rumur (Debian package) for the models.

## Open items

Weaknesses and checks not made:
- The top has not yet been signed off with fill in its GDS and the density rules on. Fill at the top alone passed sign-off's DRC with the density rules and its LVS on the build of top-07-signoff (run top-09-density-fill).
- Timing at both levels was closed on parasitics without the fill, which is drawn in the GDS after extraction. For the partition the fill's coupling is estimated at -0.06 ns of setup beside the wires (-0.12 ns at most) and about -0.25 ns for fill above and below, against +1.316 ns of setup, and fast hold gains slightly (estimate, run top-10-closure, Fill and timing). The top's effect was not estimated.
- Activ clears its 35% minimum by 0.4 point on the partition (35.4%), because Activ fill can only go where no cell is placed. Shapes down to the kit's 1 um minimum gained only 0.1 point, so more margin needs a floorplan change.
- The top's repair rounds add no diode for a port gate that repair created after the global route, since cells added there stopped the incremental route with GRT-0183 (run top-08-port-diodes). That is a defect of the installed OpenROAD's 3D maze router, which aborts where it finds no path for an edge in the incremental route. A test build of the top left 116 of its port gates without a diode of their own (hold and repair buffers behind the input pins). The kit's antenna deck and the flow's `check_antennas` see no violation there.
- A stricter reading of the kit's antenna deck, which counts no diode that only a higher metal joins, found three gates over 200 on the layout of top-07-signoff. The partition's port diodes and its abstract's antenna data remove the cause of the first. The two at SRAM bank 1 inputs were not measured again. The check now rests on the flow's `check_antennas`, which sees the partition's gates through the abstract and the SRAMs' gates through their own LEF, and on the kit's deck through sign-off, since the stricter copy of the deck is no longer run.
- The top's abstract in the hand-off carries no antenna data.
- Flat timing now refers the top's port delays as the top's sign-off does (0.176 ns closer, agreeing to 0.1 ps on the build of top-07-signoff), but has not yet run on the closure build.
- The top's scan chains pass as simulated, but signoff does not trace chains, so that simulation is the only check of them.
- The top's DRC in `make signoff` leaves out the kit's extra rules, as a release over 10,000 cells does. `make drc-extra-top` runs them, and has not yet run on the closure build.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off lock, function checks of both levels with mutants and coverage, the partition flow to global placement with the floorplan check and its bad-input test, and the early sign-off of both levels. This is the test command. |
| `make place-detector`, `make place-top` | Each level's flow through detailed placement. |
| `make route-detector`, `make views-detector`, `make signoff-detector` | The partition to its filled GDS, its views for the top (with antenna data), and its full sign-off. |
| `make route-top`, `make signoff-top` | The top to its filled GDS on the partition's views, and its full sign-off. |
| `make signoff` | Both levels from the sources to GDS, both sign-off runs at the release bars (`SIGNOFF_RELEASE=` for a working run), the scan shift and four-state simulations of the routed netlists beside the top's sign-off, then the cross-level checks (`make crosslevel`: flat timing, flat clock tree, idle power, floorplan figures, summed drop). About four hours on four threads for the flow and six cores for each sign-off run. |
| `make drc-extra-top` | The top's DRC with the kit's extra rules, which `make signoff` leaves out, in `build/signoff/sdl_top_extra`. Over an hour. |
| `make four-state`, `make scan-shift` | The reset and scan simulations of the project's own, with `four-state-bad` and `scan-shift-bad` showing that each can fail. `CHECK_STAGE=final` simulates the routed netlists. |
| `make crosslevel-bad` | Each cross-level script on a deliberately wrong input, where it must fail. |
| `make handoff`, `make handoff-bad` | The checked hand-off views of both levels in `build/handoff/` (integration notes), and each view check on a broken view, where it must fail. |
| `make integration-tables` | The outline, instance and pin tables of the integration notes, from the routed databases. |
| `make model` | The Murphi models, outside CI. |

`build/` is a link to a cache folder in a working checkout and a plain folder in CI.
