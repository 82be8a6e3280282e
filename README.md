# Whipcord-DPC

Whipcord-DPC is the dose proximity corrector of one exposure head in a laser
direct imager's data-path ASIC. It takes the rasterizer's target bitmap in
bands of 64 rows by 192 columns, corrects every pixel's dose over up to three
passes of a 5 by 5 blur, and streams an 8-bit dose per pixel to the modulator
formatter. It is built in ASAP7 for 1.47 GHz (680 ps) as a top level,
`dpc_top`, with 24 plane banks (`fakeregfile_128x64`) and twelve copies of one
hardened engine tile, `dpc_tile`.

![Top level after placement](doc/img/dpc_top.png)

The design is **not signed off**. Both levels are laid out at full size
through detailed routing and GDS, and CI runs that flow on every landing. The
whole sign-off run has been made once, at the tile level only, and its open
items are listed in `signoff/pending`. RTL freeze has not been declared.

## Targets and results

Layout figures come from the CI run of commit bd819c3 on a clean clone
(36 minutes), and are the layout flow's own timing at SS and FF with
extracted parasitics. Top figures rest on the routed tile's views and the
typical-only bank view, so they are estimates. Sign-off figures name their
run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Band time (`bench_band_cycles`) | at most 1,536 cycles | 1,536 | sign-off `bench`, workload run |
| Every dose against the reference model | all runs | 12 of 12 runs pass | sign-off `bench` |
| Mutants caught, tile / top | 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 / 26 of 30, 16 of 20 | sign-off `mutants` in CI |
| core_clk setup, tile, routed | 0 ps | +10.1 ps (flow), +16.1 ps (sign-off) | `route_tile_01`, `signoff_tile_01` |
| core_clk setup, top, routed | 0 ps | +31.7 ps (func) | `route_top_04` |
| Hold, tile / top, routed | 0 ps | +7.3 ps / +7.1 ps (func) | flow route check |
| Setup and hold, top, shift and capture | 0 ps | -424 ps on reset to `dose_valid`, -21 ps hold on 16 scan paths | `route_top_04`, open |
| Placement slack, tile / top | -34 ps or better | -14.1 ps / -2.9 ps | flow, placement |
| Clock insertion to tile flops | at most 650 ps | about 500 ps (top 318, tile 190) | `route_top_04` |
| Bank clock lead over registers | 60 to 100 ps | about 26 ps | `route_top_04`, open |
| Router violations, unrouted nets | 0 | 0 and 0 at both levels | flow route check |
| Tile cells (LANES = 4) | about 26,000; limit plans 52,000 | 27,982 synthesized | `make synth` |
| Top cells, own logic | about 30,000; limit plans 60,000 | 25,737 synthesized | `make synth` |
| Utilization, tile / top | 68% / 62% | 68% / 62% | `check_floorplan` |
| Outline, tile / top | derived from synthesis | 69.07 x 95.85 um / 474.66 x 318.06 um | floorplan report |
| Scan chains | 16 a tile, 4 at top, within 10% | 16 x 274; 4 x 2,564 to 2,565 | `check_floorplan` |
| Slice flops within one row of plan | all | 1,208 of 1,208 | `check_slices` |
| Read-to-write latency | at most 16 cycles | 12 at LANES = 4 | tile assertion |
| SLVT share, tile / top | at most 25% | 19.4% / 0.8% | `check-vt`, routed netlists |
| Idle power against full load | at most 15% | 0.8% (estimate before layout) | `check-idle-power` |
| Static IR drop, tile | 0.4% | see `signoff_tile_01` | sign-off `ir` |

## Status

Closed:
- Specification, interface description and review table (`doc/`).
- Model check of the scoreboard protocol (`make model`, outside CI).
- Whole RTL at full size, its self-checking testbench and the mutation bars,
  in CI.
- Lane count set from the first synthesis ([runs/synth_lanes.rst](runs/synth_lanes.rst)).
- Both levels placed, routed and streamed to GDS at 680 ps, with the
  floorplan, scan, slice, reset X-state, SLVT and idle-power checks and
  sign-off's early run in CI.

Open (each with its figure in `signoff/pending` or the run records):
- The whole sign-off run at the top, and the tile's open items.
- Test-mode timing at the top (reset paths against the 2.5 ns scan budgets,
  scan hold into the APB block).
- Bank clock lead and the top's share of insertion delay.
- Equivalence proof of the routed netlists, flat timing across the levels,
  the scan shift simulation, coverage, and RTL freeze.

## Building and testing

The test command is:

    make ci

It runs lint, sign-off's `lock`, `design`, `bench` and `mutants` checks at
both levels, synthesis and layout at full size through detailed routing and
GDS with the route check, the floorplan, scan and slice checks, sign-off's
early run on each placed database, and the project's own reset, SLVT and
idle-power checks. `.ci/run` calls it on a clean clone.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views`,
`make images`, `make checks`, `make model` (the Murphi models; needs the
Debian package rumur).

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
