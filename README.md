# Ischia-SDL

Ischia-SDL is the spot-detection and cross-round linking subsystem of an in situ sequencing imager, built in IHP SG13G2 at 115 MHz.
Four copies of a hardened detector partition (`sdl_detector`) filter their dye channel's pixel stream with a 5x5 Laplacian-of-Gaussian, find local maxima across three focal planes and pass candidates to the linker in the top level (`sdl_top`).
The linker searches a spatial hash of 8x8-pixel cells in four SRAM banks and records each spot's dye and score for the round, or inserts it as a new spot.
Tables load and drain over 64-bit AXI4-Stream between tiles, and the host configures the block over APB.

![Routed top level with its four partitions](runs/top-17-release.png)

## Releases

| Version | Commit | Signed off by | What it brought |
|---|---|---|---|
| 1.0 | ce6487f | run top-12-release, one clean `make signoff` at commit 4008a8d | first release: both levels signed off on the filled GDS, checked hand-off views and integration notes |
| 1.1 | ca93c94 | run top-17-release, one clean `make signoff` at commit ca93c94 | setup margin for the fill's coupling, no pin over the flow's transition limit, antenna data in the top's abstract, exceptions listed by class |

A release is rebuilt by checking out its commit (`git checkout ca93c94`) in a fresh clone and running `make signoff` with an empty build folder. The commit is on the main line, so every clone of it holds the release. Each release also has an annotated tag (`v1.0`, `v1.1`) on the commit that adds its records and documents, which a clone carries only where tags are fetched. The records and documents change no input of the flow, so both commits give the same layout.

## After release 1.1: not signed off

Releases 1.0 and 1.1 ignore the pixel beats sampled in the two cycles after the last load beat, so a tile whose streams start when the load ends loses its `tuser` beat and never ends.
Commit e27a8e6 mends this in the RTL. The tile sequencer enters the pixel phase one cycle after the port takes load beat 2,047, so the beat sampled at the next edge is the first one taken. The top bench's workload run now starts its streams at that edge, and its tile takes 200,731 cycles.
The main line is not yet signed off by one clean run. One clean `make signoff` at e27a8e6 (run top-18-load-end) gave SIGNOFF PASS for the partition, whose GDS is that of release 1.1, and SIGNOFF FAIL for the top on `slack` (setup -0.405 ns), `electrical` (slew up to 4.16 ns) and `record`. The top's repair rounds sent 22 and then 15 partition input nets around the linker strip. The netlist simulations of that run passed (`gatesim`, scan shift and four-state), and so did the other 28 checks of the top. Its cross-level step was stopped after flat timing failed.
The rounds now route with no global-route adjustment. From the same detailed route they sent 4 and then 3 nets round, and the top's sign-off failed only `electrical` (two pins at 2.794 ns against 2.507 ns) and `record` (setup +0.220 ns against the recorded 0.414 ns).
The global route stage now also buffers macro pins from 0.22 ns on its estimate, which reads about 0.56 of the extracted slew. From the same clock tree, the rounds then detoured no net, and the final stage had setup +0.246 ns and no pin over 1.0 ns (run top-19-pin-estimate).
That layout, joined with the partition of run top-18-load-end, gave SIGNOFF PASS for the top at the release bars (31 checks, `record` 24 of 24 without renewal), and flat timing with and without the fill, the flat clock tree, the floorplan figures, the summed drop and idle power passed (func slow setup +0.246 ns flat, +0.083 ns with the fill joined to ground, idle power 3.0%). It is not one clean `make signoff`: that run, with the scan shift and four-state simulations of the new routed netlists, is the open item in `tb/pending`.
The figures below are those of release 1.1.

## Release 1.1

Release 1.1 is signed off from run top-17-release, one clean `make signoff` in a fresh clone at commit ca93c94 with an empty build folder.
Both levels gave SIGNOFF PASS at the release bars, the partition with 30 checks and the top with 31, on the filled GDS with the kit's density rules on at the top, and both records passed unchanged.
The scan shift and four-state simulations, flat timing in both modes at both corners with and without the fill, the flat clock tree, the floorplan figures, the summed drop and idle power passed in the same run, and `make` ended with every step passed.
`make handoff` on that build passed all 21 view checks, with antenna areas on every connected signal pin of both abstracts (286 of the top's 304 pins, the other 18 unconnected).

What changed against 1.0, with the RTL and the partition's layout unchanged:
- The top's repair rounds keep 0.25 ns of setup for the fill's coupling (commit 67b93e7). With the fill joined to ground in the extraction, flat func slow setup is +0.279 ns, against -0.016 ns in 1.0.
- Each repair round of the top puts a `sg13g2_buf_4` beside every driver that is the largest cell of its kind and over the slew target, so no pin of either level is over the flow's 1.0 ns transition limit (three at 1.02 to 1.03 ns in 1.0, run top-15-port-gates).
- `make handoff` writes the top's abstract with gate, diffusion and partial metal and cut areas on every connected signal pin, and its view check fails on a pin without them (`handoff-bad-top-antenna`).
- `make antenna-diode-case` shows on a constructed case that `check_antennas` counts a diode only from the layer where it joins, so the flow's antenna check is the strict reading of the SRAM inputs, where no input was over 200 on the routed top of 970929f (worst 170.3).
- The specification lists the top's exceptions by class with their endpoint counts, and the four endpoints that the closure build added are the diodes on the two reset port nets (run top-14-excepted-endpoints).
- The 95 top port gates without a diode of their own stay, with their reason: diodes given to them after the global route led the repair rounds to detour long partition input nets, with slews up to 2.55 ns (run top-16-port-gate-detours).

## Release 1.0

Release 1.0 (tag `v1.0`, commit ce6487f) is signed off from run top-12-release, one clean `make signoff` in a fresh clone at commit 4008a8d with an empty build folder.
Both levels gave SIGNOFF PASS at the release bars on the filled GDS. `make handoff` on that build passed all 21 view checks. Its open items were the fill's coupling (flat func slow setup -0.016 ns with the fill joined to ground), the 95 port gates without a diode, three pins at 1.02 to 1.03 ns, and no antenna data in the top's abstract.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the SDC's uncertainty, and hold also at the fast corner, on parasitics extracted from the final layout.
Run top-17-release is `make signoff` in a fresh clone at commit ca93c94, the run that signs off release 1.1.

| Target | Required | Measured | Run |
|---|---|---|---|
| Partition sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `record` 23 of 23, filled GDS | top-17-release |
| Top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `record` 24 of 24, filled GDS, density rules on | top-17-release |
| One clean `make signoff` | every step passes | every step passed, exit status 0 | top-17-release |
| Hand-off views | every view checked | 21 of 21 checks passed, antenna areas on every connected pin of both abstracts | top-17-release |
| `clk_core` 115 MHz (8.695 ns), partition | setup and hold >= 0 | setup +1.316 ns, hold +0.047 ns (fast) | top-17-release |
| `clk_core` 115 MHz, top | setup and hold >= 0 | setup +0.411 ns, hold +0.065 ns (fast) | top-17-release |
| APB 50 MHz, scan shift 25 MHz | setup and hold >= 0 | met in both modes at both levels (shift hold +0.095 ns partition, +0.065 ns top, fast) | top-17-release |
| Partition die area | at most 1,921,000 um2 | 1,920,905 um2 (1,693.92 x 1,134.00 um) | top-17-release |
| Top die area | at most 10,085,000 um2 | 10,084,217 um2 (3,757.44 x 2,683.80 um) | top-17-release |
| Linker rate, non-conflicting candidates | at most 3.0 cycles | 3.000 cycles (bench `test=rate`) | top-17-release |
| DRC with the kit's density rules, filled top | no marker | pass (Activ 35.4% after fill, at least 35%) | top-17-release |
| DRC with the kit's extra rules, filled top | no marker | pass (862 rules, density included, 1,819 s, `make drc-extra-top` on the same build) | top-17-release |
| Flat timing with the fill joined to ground | setup and hold >= 0 | pass in both modes at both corners, func slow setup +0.279 ns | top-17-release |
| Transition, flow limit at both levels | at most 1.0 ns | no pin over at either level (three at 1.02 to 1.03 ns in 1.0) | top-17-release |
| Flat timing across both levels | setup and hold >= 0 | pass in both modes at both corners: func slow setup +0.411 ns (+1.159 ns across the boundary), hold +0.047 ns at the fast corner | top-17-release |
| Clock insertion delay, flat | at most 5.1 ns | 3.906 ns slow, 1.687 ns fast (`clk_core`) | top-17-release |
| Clock skew, flat | at most 0.8 ns | 0.533 ns slow, 0.276 ns fast (`clk_core`) | top-17-release |
| Partition utilization | 52% | 52.3% routed | top-17-release |
| Plain channels | at most 30 um | 29.76 um, both channels | top-17-release |
| Idle standard-cell power | at most 15% of full load | 3.1% (5.872 mW idle against 187.972 mW busy, standard cells) | top-17-release |
| Static IR drop, summed | 3% per rail (partition 2.0%, top 1.0%) | VDD 0.218% (partition 0.073%, top 0.145%), VSS 0.266% (partition 0.086%, top 0.181%) | top-17-release |
| Tile time | at most 205,000 cycles | 200,764 cycles (RTL bench) | bench `test=workload`, top-17-release |
| Coverage, lines and branches | 90% at both levels | 100% and 100% at both levels (main benches, release bars) | top-17-release |
| Mutants caught | 85% overall, 70% control | partition 96.7% and 90%, top 100% and 100% | top-17-release |
| Scan shift, every chain | pass | all four partition chains (802, 802, 802, 799 registers) and all five top chains (3,925, 3,925, 3,925, 3,911, 402) on the routed netlists | top-17-release |
| Four-state outputs after reset | none unknown | pass on the RTL, synthesized and routed netlists of both levels | top-17-release |

The die is 3,757.44 x 2,683.80 um (10.08 mm2) and each partition 1,693.92 x 1,134.00 um. The outline is derived in the specification (Floorplan).
Every figure names the run in `runs/` that made it. Runs are listed in [runs/README.rst](runs/README.rst).

## RTL freeze

The RTL was frozen at commit d92e2fa. Its one change since, at e27a8e6, mends the ignored pixel beats after the last load beat, which a failing bench run showed. It is laid out by a new run of the whole flow rather than by an ECO, and no ECO script or patch exists. Any further RTL change needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench and the list of open sign-off items (`tb/pending`), Python reference model, generated test inputs and expected results |
| `formal/` | Murphi models of the start handshake and the linker bucket loop (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the partition's port budgets |
| `flow/` | Yosys, OpenROAD and KLayout stage scripts, shared and by level, driven by make |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, integration notes (with tables generated by `make integration-tables`), model checking, design review |
| `runs/` | run table, run records, recorded sign-off figures and layout pictures |
| `scripts/` | the project's own checks and the integration tables' generator |

## Tools

The flow needs the `signoff` command of this machine, which is the project's sign-off, and Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT` and rumur (Debian package) for the models.

## Open items

Weaknesses and checks not made:
- The main line (e27a8e6 on) has no clean `make signoff` yet. Its top passed sign-off and the cross-level checks on a build that joined the stages of two runs (runs top-18-load-end and top-19-pin-estimate). The repair rounds had detoured partition input nets around the linker strip, because the first round buffered about 200 macro pins that the global route's estimate had put under 0.40 ns. The flow now buffers them at the global route and routes the rounds with no adjustment.
- Timing at both levels is closed on parasitics without the fill, which is drawn in the GDS after extraction, and the top's repair rounds keep 0.25 ns of setup for it. `make crosslevel` extracts both levels again with the judged GDS's fill joined to ground and times them flat: in release 1.1 func slow setup is +0.279 ns there (run top-17-release), against -0.016 ns in release 1.0. Floating fill couples less than grounded fill, so +0.279 ns is a lower bound of the setup slack, and the true value was not measured, because the extractor has no model of floating metal.
- Activ clears its 35% minimum by only 0.4 point (35.4% at both levels), because Activ fill can only go where no cell is placed. Shapes down to the kit's 1 um minimum gained 0.1 point, so more margin needs a floorplan change.
- 95 of the top's port gates have no diode of their own, and 76 of them none within 10 um of their outline (the nearest 10.08 to 58.08 um away, run top-17-release). They are hold buffers at the DMA inputs and input buffers at the APB pins, which repair after the global route put on the port nets after the diodes were placed, in rows that it fills. Diodes given to them after the global route, with room opened by padding, led the repair rounds to detour five partition input nets with slews up to 2.55 ns, so that change was taken out (run top-16-port-gate-detours). `check_antennas`, which counts a diode only from the layer where it joins, and the kit's deck through sign-off see no violation on them.
- The cause of GRT-0183 in run top-08-port-diodes was not found, because its databases were not kept, and the same change routed through on the three builds that exist (run top-15-port-gates).
- The two SRAM bank 1 inputs that a reading without diodes joined through a higher metal put at 208.7 and 206.9 on the layout of top-07-signoff were not named in that run, so they were not measured again as such. On the routed top of 970929f `check_antennas`, which is that reading, puts every SRAM input under 200 (worst 170.3 at bank 2 `A_DIN[8]`), and adding the SRAM's own partial metal areas, which it leaves out, keeps every input under 200 (worst 180.1). Release 1.1 has the same detailed route before its repair rounds (equal extracted parasitics), but the per-pin reading was not repeated on its final layout, where the flow's `check_antennas` and sign-off's antenna check pass.
- The top's scan chains pass as simulated, but signoff does not trace chains, so that simulation is the only check of them.
- The top's DRC in `make signoff` leaves out the kit's extra rules, as a release over 10,000 cells does. `make drc-extra-top` runs them, and they passed on release 1.1's layout (run top-17-release).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off lock, function checks of both levels with mutants and coverage, the partition flow to global placement with the floorplan check and its bad-input test, the antenna diode case, and the early sign-off of both levels. This is the test command. |
| `make place-detector`, `make place-top` | Each level's flow through detailed placement. |
| `make route-detector`, `make views-detector`, `make signoff-detector` | The partition to its filled GDS, its views for the top (with antenna data), and its full sign-off. |
| `make route-top`, `make signoff-top` | The top to its filled GDS on the partition's views, and its full sign-off. |
| `make signoff` | Both levels from the sources to GDS, both sign-off runs at the release bars (`SIGNOFF_RELEASE=` for a working run), the scan shift and four-state simulations of the routed netlists beside the top's sign-off, then the cross-level checks (`make crosslevel`: flat timing with and without the fill, flat clock tree, idle power, floorplan figures, summed drop). About four hours on four threads for the flow and six cores for each sign-off run. |
| `make fill-timing` | Each level's routed database extracted again with its GDS fill joined to ground, and flat timing on those parasitics in both modes at both corners (part of `make crosslevel`, `crosslevel-bad-fill` shows the fill reader failing). |
| `make drc-extra-top` | The top's DRC with the kit's extra rules, which `make signoff` leaves out, in `build/signoff/sdl_top_extra`. Over an hour. |
| `make four-state`, `make scan-shift` | The reset and scan simulations of the project's own, with `four-state-bad` and `scan-shift-bad` showing that each can fail. `CHECK_STAGE=final` simulates the routed netlists. |
| `make antenna-diode-case`, `make antenna-diode-case-bad` | OpenROAD's antenna check on a constructed case of diodes joined on different layers, which shows that a diode counts only from the layer where it joins (`tests/antenna_diode`), and the same case with a short wire, where it must fail. Both are in `make ci`. |
| `make crosslevel-bad` | Each cross-level script on a deliberately wrong input, where it must fail. |
| `make handoff`, `make handoff-bad` | The checked hand-off views of both levels in `build/handoff/` (integration notes), and each view check on a broken view, where it must fail. |
| `make integration-tables` | The outline, instance and pin tables of the integration notes, from the routed databases. |
| `make model` | The Murphi models, outside CI. |

`build/` is a link to a cache folder in a working checkout and a plain folder in CI.
