# Whipcord-DPC

Whipcord-DPC is the dose proximity corrector of one exposure head in a laser
direct imager's data-path ASIC. It takes the rasterizer's target bitmap in
bands of 64 rows by 192 columns, corrects every pixel's dose over up to three
passes of a 5 by 5 blur, and streams an 8-bit dose per pixel to the modulator
formatter. It is built in ASAP7 for 1.47 GHz (680 ps) as a top level,
`dpc_top`, with 24 plane banks (`fakeregfile_128x64`) and twelve copies of one
hardened engine tile, `dpc_tile`.

![Top level after placement, placement density](doc/img/dpc_top.png)

The design is **not signed off** as a whole. The tile, `dpc_tile`, is signed
off: its whole sign-off run ends in SIGNOFF PASS
([runs/signoff_tile_02.rst](runs/signoff_tile_02.rst), and again on the
frozen RTL in [runs/signoff_tile_03.rst](runs/signoff_tile_03.rst)). The top's first whole
sign-off run is recorded in [runs/signoff_top_01.rst](runs/signoff_top_01.rst),
and its open items are listed in `signoff/pending`.

**RTL freeze** is declared at commit c738550. The frozen outlines are
69.066 x 95.850 um (6,620.0 um2) for the tile and 474.660 x 318.060 um
(150,970.4 um2) for the top, as the specification's Floorplan section gives
them. A later RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Layout figures are from the flow at commit 85ccdf3, run on this machine;
sign-off figures name their run. CI (`make ci`) passed in 43 minutes on a
clean clone of commit 1195a9b, whose flow gives the same layouts; later
commits change only documents and run records. Top timing rests on the tile's views and on
the typical-only bank view, so top figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Band time (`bench_band_cycles`) | at most 1,536 cycles | 1,536 | sign-off `bench`, workload run |
| Every dose against the reference model | all runs | 12 of 12 runs pass | sign-off `bench` |
| Mutants caught, tile / top | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 / 26 of 30 and 16 of 20 | `signoff_tile_02`, `signoff_top_01` |
| Coverage, lines and branches | 90% | tile 100% and 98.4%; top passes | `signoff_tile_02`, `signoff_top_01` |
| core_clk setup, tile, routed | 0 ps | +16.2 ps | `signoff_tile_02` |
| core_clk setup, top, routed | 0 ps | -0.2 ps on 1 of 25,442 endpoints (open) | `signoff_top_01` |
| Hold, tile / top, routed | 0 ps | +8.2 ps / +6.6 ps | `signoff_tile_02`, `signoff_top_01` |
| Setup and hold, top, shift and capture | 0 ps | pass at SS, TT and FF | `signoff_top_01` |
| Flat timing across the levels | 0 ps | -1.4 ps setup in func at SS, rest pass | `flat_timing_02` |
| Clock insertion to tile flops | at most 650 ps | 554 ps (top 329, tile 182) | `flat_timing_02` |
| Bank clock lead over registers | 60 to 100 ps at SS | 75 to 112 ps, 91 ps on average (open) | `flat_timing_02` |
| Port registers about their mean | within 30 ps | bm 32.4 ps (open), dose 24.7 ps | `flat_timing_02` |
| Equivalence, last netlist against RTL | proved | both levels, func and capture | `make equiv` |
| Scan shift through every chain | exact | 16 tile chains, 4 + 192 top chains | `make check-scan` |
| Router violations, unrouted nets | 0 | 0 and 0 at both levels | route check |
| Tile cells (LANES = 4) | about 26,000; limit plans 52,000 | 27,982 synthesized | `make synth` |
| Top cells, own logic | about 30,000; limit plans 60,000 | 25,816 synthesized | `make synth` |
| Utilization, tile / top | 68% / 62% | 68% / 62% | `check_floorplan` |
| Scan chains | 16 a tile, 4 at top, within 10% | 16 x 274; 4 x 2,564 to 2,565 | `check_floorplan` |
| Slice flops within one row of plan | all | 1,208 of 1,208 | `check_slices` |
| Read-to-write latency | at most 16 cycles | 12 at LANES = 4 | tile assertion |
| SLVT share, tile / top | at most 25% | 21.6% / 6.6% | `check-vt`, routed netlists |
| Idle power against full load | at most 15% | 0.8% (estimate before layout) | `check-idle-power` |
| Static IR drop, tile / top | 0.4% / 1.6% | 0.32% / 14.3% at the bump sites (open) | `signoff_tile_02`, `signoff_top_01` |

## Status

Closed:
- Specification, interface description and review table (`doc/`).
- Model check of the scoreboard protocol (`make model`, outside CI).
- Whole RTL at full size, its self-checking testbench and the mutation bars,
  in CI, with coverage from RTL freeze on.
- Lane count set from the first synthesis ([runs/synth_lanes.rst](runs/synth_lanes.rst)).
- Both levels placed, routed, repaired by a scripted ECO stage on the routed
  database and streamed to GDS at 680 ps, with every mode timed.
- The tile's whole sign-off run (SIGNOFF PASS).
- Own checks: floorplan, scan chains, slices, reset X-state, SLVT, idle
  power, the scan shift simulation, the equivalence proof of the last
  netlists, flat timing and the clock across the levels
  ([doc/checks.rst](doc/checks.rst)).

Open (each with its figure in `signoff/pending` or the run records):
- Top setup misses by 0.2 ps on one port path in sign-off, which the flow's
  timer reads as met.
- The APB reset synchronizer's scan bypass, merged by synthesis into a
  complex gate, hides the raw reset from the crossing check's case
  analysis.
- Static IR drop at the top: 14.3% on VDD at the specification's bump sites
  against 1.6%, because the grid below M9 is too sparse over the banks.
- One bank leads its registers by 112 ps, over 100 ps, the `bm_*` port
  registers spread 32.4 ps about their mean, and the top takes 329 ps of
  insertion against its 300 ps share (the 650 ps sum is met).
- Flat timing reads -1.4 ps on the core reset to `dose_valid`, because its
  port budgets count from a mean that takes in the tile registers.

## Building and testing

The test command is:

    make ci

It runs lint, sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks at both levels, synthesis and layout at full size through detailed
routing, the ECO stage and GDS with the route check in every mode, the
floorplan, scan and slice checks, sign-off's early run on each placed
database, the project's own reset, SLVT, idle-power and scan shift checks,
and the equivalence proof of the last netlists. `.ci/run` calls it on a
clean clone.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views`,
`make images`, `make checks`, `make equiv`, `make check-scan`,
`make flat-timing`, `make check-clock-tree`, `make model` (the Murphi
models; needs the Debian package rumur). The whole sign-off runs are
`signoff run signoff/dpc_tile.toml` and `signoff run signoff/dpc_top.toml`.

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
