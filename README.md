# Ischia-SDL

Ischia-SDL is the spot-detection and cross-round linking subsystem of an in situ sequencing imager, built in IHP SG13G2 at 115 MHz.
Four copies of a hardened detector partition (`sdl_detector`) filter their dye channel's pixel stream with a 5x5 Laplacian-of-Gaussian, find local maxima across three focal planes and pass candidates to the linker in the top level (`sdl_top`).
The linker searches a spatial hash of 8x8-pixel cells in four SRAM banks and records each spot's dye and score for the round, or inserts it as a new spot.
Tables load and drain over 64-bit AXI4-Stream between tiles, and the host configures the block over APB.

![Placed detector partition](runs/det-06-band-edge-north.png)

The design is not signed off. The layout figures below are from placement. The top's placed figures predate the linker RTL and are estimates.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| `clk_core` at the slow corner with 5% OCV, partition | 8.695 ns, WNS >= 0 | WNS +1.017 ns placed, ideal clocks | det-06-band-edge-north |
| `clk_core`, top | 8.695 ns | WNS +0.297 ns placed without the linker (estimate) | top-01-placed-trial |
| Tile time | at most 205,000 cycles | 200,764 cycles (RTL) | bench `test=workload`, commit 08b46f3 |
| Linker rate, non-conflicting candidates | one in 3 cycles | 3.000 cycles (RTL) | bench `test=rate`, commit 08b46f3 |
| Partition utilization | 52% | 50.8% placed | det-06-band-edge-north |
| Partition static drop | 2.0% | VDD 1.65%, VSS 0.87% at placement (estimate, default activity) | det-06-band-edge-north |
| Top static drop | 1.0% | not yet measured with the partitions' current | |
| Plain channels | at most 30 um | 29.76 um in the floorplan | top-01-placed-trial |
| Clock insertion delay, skew | 5.1 ns, 0.8 ns | no tree yet | |
| Idle power | at most 15% of full load | not yet measured | |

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

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off lock, function checks of both levels, the partition flow to global placement with the floorplan check and its bad-input test, and the early sign-off of both levels. This is the test command. |
| `make place-detector`, `make place-top` | Each level's flow through detailed placement. |
| `make model` | The Murphi models, outside CI. |

`build/` is a link to a cache folder in a working checkout and a plain folder in CI.
