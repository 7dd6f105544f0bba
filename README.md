# Ischia-SDL

Ischia-SDL is the spot-detection and cross-round linking subsystem of an in situ sequencing imager, built in IHP SG13G2 at 115 MHz.
Four copies of a hardened detector partition (`sdl_detector`) filter their dye channel's pixel stream with a 5x5 Laplacian-of-Gaussian, find local maxima across three focal planes and pass candidates to the linker in the top level (`sdl_top`).
The linker searches a spatial hash of 8x8-pixel cells in four SRAM banks and records each spot's dye and score for the round, or inserts it as a new spot.
Tables load and drain over 64-bit AXI4-Stream between tiles, and the host configures the block over APB.

![Routed detector partition](runs/det-10-routed.png)

The design is not signed off. The detector partition gives SIGNOFF PASS on its own (run det-10-routed). The top level is placed with the linker on the routed partition's views, but not yet routed.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | det-10-routed, commit af0abaa |
| `clk_core` at the slow corner with 5% OCV, partition | 8.695 ns, setup and hold >= 0 | setup +0.836 ns, hold +0.021 ns (fast corner), extracted | det-10-routed |
| `clk_core`, top | 8.695 ns | WNS +0.756 ns placed, ideal clocks, no overflow | top-02-linker-placed, commit 945366a |
| Tile time | at most 205,000 cycles | 200,764 cycles (RTL) | bench `test=workload`, commit 08b46f3 |
| Linker rate, non-conflicting candidates | one in 3 cycles | 3.000 cycles (RTL) | bench `test=rate`, commit 08b46f3 |
| Partition utilization | 52% | 50.9% routed | det-10-routed |
| Partition static drop | 2.0% | 0.08% at the workload's 57.6 mW | det-10-routed |
| Top static drop | 1.0% | not yet measured with the partitions' current | |
| Plain channels | at most 30 um | 29.76 um in the floorplan | top-02-linker-placed |
| Clock insertion delay, skew (flat) | 5.1 ns, 0.8 ns | partition alone 1.433 ns and 0.216 ns; flat not yet measured | det-10-routed |
| Idle power | at most 15% of full load | not yet measured | |
| Mutants caught | 85% overall, 70% control | partition 30/30 and 18/20, top 30/30 and 19/20 | `make ci`, commit f57336b |

Every figure names the run in `runs/` that made it. Runs are listed in [runs/README.rst](runs/README.rst).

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

What is not met stands in `signoff/pending`: the top's scan chains 0 to 3 fail the scan shift simulation in the written netlist (net naming in the stitch step). Not yet done: the top's clock tree, routing, GDS and sign-off, flat timing, flat clock insertion and skew, idle power and the summed IR drop. Coverage is not yet in the landing checks, and the RTL is not frozen.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off lock, function checks of both levels, the partition flow to global placement with the floorplan check and its bad-input test, and the early sign-off of both levels. This is the test command. |
| `make place-detector`, `make place-top` | Each level's flow through detailed placement. |
| `make route-detector`, `make views-detector`, `make signoff-detector` | The partition to GDS, its views for the top, and its full sign-off. |
| `make four-state`, `make scan-shift` | The reset and scan simulations of the project's own, with `four-state-bad` and `scan-shift-bad` showing that each can fail. |
| `make model` | The Murphi models, outside CI. |

`build/` is a link to a cache folder in a working checkout and a plain folder in CI.
