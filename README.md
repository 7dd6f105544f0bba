# Ischia-SDL

Ischia-SDL is the spot-detection and cross-round linking subsystem of an in situ sequencing imager, built in IHP SG13G2 at 115 MHz.
Four copies of a hardened detector partition (`sdl_detector`) filter their dye channel's pixel stream with a 5x5 Laplacian-of-Gaussian, find local maxima across three focal planes and pass candidates to the linker in the top level (`sdl_top`).
The linker searches a spatial hash of 8x8-pixel cells in four SRAM banks and records each spot's dye and score for the round, or inserts it as a new spot.
Tables load and drain over 64-bit AXI4-Stream between tiles, and the host configures the block over APB.

![Routed top level with its four partitions](runs/top-05-signoff.png)

The design is not signed off. A clean `make signoff` (commit f8aeb70, run top-05-signoff) gave SIGNOFF PASS for the partition and SIGNOFF FAIL for the top on one pin, which drives 303.3 fF against a 300 fF limit, and flat timing missed setup by 45 ps at the slow corner on one path into a partition. Every other check of both levels passed in that run, and so did every other script of the project's own, the cross-level ones in the same clone right after the run, which had stopped its cross-level step at the first failure.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the SDC's uncertainty, and hold also at the fast corner, on parasitics extracted from the final layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | det-11-utilization; make signoff, commit f8aeb70 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 checks passed, `electrical` failed on one pin (303.3 fF, at most 300), and `record` had no row yet (since recorded) | top-05-signoff; make signoff, commit f8aeb70 |
| `clk_core` 115 MHz (8.695 ns), partition | setup and hold >= 0 | setup +0.425 ns, hold +0.053 ns (fast) | det-11-utilization |
| `clk_core` 115 MHz, top | setup and hold >= 0 | setup +0.090 ns, hold +0.046 ns (fast) | top-05-signoff |
| APB 50 MHz, scan shift 25 MHz | setup and hold >= 0 | met in both modes at both levels | det-11-utilization, top-05-signoff |
| Flat timing across both levels | setup and hold >= 0 | fail at the slow corner in `func`: setup -0.045 ns into `u_detector0`'s configuration registers. Pass at the fast corner and in `shift` | top-05-signoff |
| Clock insertion delay, flat | at most 5.1 ns | 4.098 ns slow, 1.795 ns fast (`clk_core`) | top-05-signoff |
| Clock skew, flat | at most 0.8 ns | 0.530 ns slow, 0.263 ns fast (`clk_core`) | top-05-signoff |
| Partition utilization | 52% | 52.2% routed | det-11-utilization |
| Plain channels | at most 30 um | 29.76 um, both channels | top-05-signoff |
| Idle standard-cell power | at most 15% of full load | 3.1% | top-05-signoff |
| Static IR drop, summed | 3% per rail (partition 2.0%, top 1.0%) | VDD 0.226% (partition 0.080%, top 0.146%), VSS 0.250% | det-11-utilization, top-05-signoff |
| Tile time | at most 205,000 cycles | 200,764 cycles (RTL bench) | bench `test=workload` |
| Linker rate, non-conflicting candidates | one in 3 cycles | 3.000 cycles | bench `test=rate` |
| Coverage, lines and branches | 90% at both levels | partition 100% and 100%, top 99.6% and 99.2% | det-11-utilization, top-05-signoff |
| Mutants caught | 85% overall, 70% control | partition 100% and 90%, top 100% and 95% | det-11-utilization, top-05-signoff |
| Scan shift, every chain | pass | all four partition chains (802, 802, 802, 799 registers) and all five top chains (3,925, 3,925, 3,925, 3,911, 402) on the routed netlists | top-05-signoff |
| Four-state outputs after reset | none unknown | pass on the RTL, synthesized and routed netlists of both levels | top-05-signoff |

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
| `doc/` | specification, interface, model checking, design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |

## Tools

The flow needs the `signoff` command of this machine, which is the project's sign-off, and Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT` and rumur (Debian package) for the models.

## Open items

The two misses of the clean run stand in `signoff/pending` with their figures. The next changes are a third repair round on the extracted wires for the capacitance miss, and a top-side constraint that holds paths into the partitions' pins to the partition's 30% budget, so that the top's repair sees them (run top-05-signoff).

Other weaknesses and checks not made:
- The testbench gained two tiles and scan-mode checks after the clean run (verification, Testbench). The function checks (bench, coverage, mutants) passed on them at both levels with `--only`, but the gate-level simulation of the new cases has not been run.
- The top's scan chains pass as simulated, but signoff does not trace chains, so that simulation is the only check of them.
- The stricter antenna deck and the kit's density rules were not run. The top's DRC leaves out the kit's extra rules, as a release over 10,000 cells does.
- The partition's timing views are read at the top, and flat timing showed that the top's own timing misses paths into a partition that flat timing sees (run top-05-signoff).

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
| `make model` | The Murphi models, outside CI. |

`build/` is a link to a cache folder in a working checkout and a plain folder in CI.
