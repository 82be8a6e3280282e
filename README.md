# Whipcord-DPC

Whipcord-DPC is the dose proximity corrector of one exposure head in a laser
direct imager's data-path ASIC. It takes the rasterizer's target bitmap in
bands of 64 rows by 192 columns, corrects every pixel's dose over up to three
passes of a 5 by 5 blur, and streams an 8-bit dose per pixel to the modulator
formatter. It is built in ASAP7 for 1.47 GHz (680 ps) as a top level,
`dpc_top`, with 24 plane banks (`fakeregfile_128x64`) and twelve copies of one
hardened engine tile, `dpc_tile`.

![Top level after placement](doc/img/dpc_top.png)

The design is **not signed off**. Both levels are placed at full size. Clock
trees, routing, GDS and the whole sign-off run are open.

## Targets and results

Figures come from commit de95c29 unless a row says otherwise. Placement
figures are at SS with estimated parasitics and ideal clocks
([runs/place_02.rst](runs/place_02.rst)); figures at the top rest on the
placed tile's views and the typical-only bank view, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Band time (`bench_band_cycles`) | at most 1,536 cycles | 1,536 | sign-off `bench`, workload run |
| Every dose against the reference model | all runs | 12 of 12 runs pass | sign-off `bench` |
| core_clk setup at SS, tile, placed | -34 ps or better at placement, 0 at sign-off | -14.1 ps | `place_02` |
| core_clk setup at SS, top, placed | -34 ps or better at placement, 0 at sign-off | -19.2 ps | `place_02` |
| Tile cells (LANES = 4) | about 26,000; limit plans 52,000 | 27,982 | synthesis, `make synth` |
| Top cells, own logic | about 30,000; limit plans 60,000 | 25,752 | synthesis, `make synth` |
| Tile utilization | 68% | 68% | `dpc_tile_check_floorplan` |
| Top utilization | 62% | 62% | `dpc_top_check_floorplan` |
| Scan chains | 16 a tile, 4 at top, within 10% | 16 x 274; 4 x 2,564 to 2,565 | `check_floorplan` |
| Slice flops within one row of plan | all | 1,208 of 1,208 | `dpc_tile_check_slices` |
| Read-to-write latency | at most 16 cycles | 12 (LANES = 4), by design | tile assertion |
| Hold at SS and FF, clock insertion, IR drop, SLVT share, idle power | see specification | not measured yet | |

## Status

Closed:
- Specification, interface description and review table (`doc/`).
- Model check of the scoreboard protocol (`make model`, outside CI).
- Whole RTL at full size and its self-checking testbench, in CI.
- Lane count set from the first synthesis ([runs/synth_lanes.rst](runs/synth_lanes.rst)).
- Both levels placed at 680 ps within -34 ps, with the floorplan and slice
  checks and sign-off's early run in CI.

Open:
- Clock trees, routing, GDS and hand-off views.
- The whole sign-off run at each level; every open check is listed with its
  reason in `signoff/pending`.
- Capture-mode timing of the scan paths between APB registers and the core.
- RTL freeze has not been declared.

## Building and testing

The test command is:

    make ci

It runs lint, sign-off's `lock`, `design`, `bench` and `mutants` checks at
both levels, synthesis and layout at full size, the floorplan, scan and
slice checks, and sign-off's early run on each placed database. `.ci/run` calls
it on a clean clone.

Other targets: `make synth`, `make place`, `make images`, `make model` (the
Murphi models; needs the Debian package rumur).

The project needs these installed tools:
- `signoff`, the sign-off command; only its SIGNOFF PASS counts as signed off.
- The team's synthesis, layout, simulation and equivalence tools, whose
  versions and steps are in [tools/README.rst](tools/README.rst).
- OpenROAD and KLayout for pictures and the GDS, Verilator, and the ASAP7
  platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural model of the bank macro |
| `tb/` | reference model and testbench |
| `constraints/` | SDC by level and mode |
| `tools/` | synthesis script and the tool layer |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `model/` | Murphi models of the bank protocol |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
