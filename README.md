# Whipcord-DPC

Whipcord-DPC is the dose proximity corrector of one exposure head in a laser
direct imager's data-path ASIC. It takes the rasterizer's target bitmap in
bands of 64 rows by 192 columns, corrects every pixel's dose over up to three
passes of a 5 by 5 blur, and streams an 8-bit dose per pixel to the modulator
formatter. It is built in ASAP7 for 1.47 GHz (680 ps) as a top level,
`dpc_top`, with 24 plane banks (`fakeregfile_128x64`) and twelve copies of one
hardened engine tile, `dpc_tile`.

![Routed top of ECO 1: tiles and banks outlined over the M9 supply straps, with the ECO's added cells as green dots](doc/img/dpc_top_eco1_layout.png)

*The routed top of release 1.3 (474.660 x 318.060 um), with the 3,567 cells that ECO 1 added drawn as dots.*

## Targets and results

"Top" is the ECO's top of release 1.3. Top figures rest on the tile's views and
the typical-only bank view, so they are estimates ([Integration notes](doc/integration.rst), Estimates).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Band time (`bench_band_cycles`) | at most 1,536 cycles | 1,536 | sign-off `bench`, `goals` |
| Every dose against the reference model, ceiling included | all runs | every named run passes (16 of 16 items of the top's `bench` check) | sign-off `bench` |
| Mutants caught, tile / top | 85%, control 70% | 26 of 30, 19 of 20 / 27 of 30, 16 of 20 | sign-off `mutants`, `release_04` |
| Coverage, lines and branches | 90% | tile 100% and 98.4%; top 99.4% and 98.8% | sign-off `coverage`, `release_04` |
| core_clk setup, tile / top, routed, SS | 0 ps | +14.7 ps / +8.8 ps | sign-off `slack`, `release_04` |
| Hold, tile / top, routed, worst corner | 0 ps | +7.7 ps / +6.0 ps | sign-off `slack`, `release_04` |
| Setup, top, shift and capture at SS | 0 ps | +448.7 ps | sign-off `slack`, `release_04` |
| No cell of the release moved, ECO | 0 | 0 (and 0 resized) | sign-off `frozen`, `goals` |
| Cells added by the ECO | at most 5,090 | 3,567 (302 removed, 6,360 nets rerouted) | sign-off `frozen`, `goals` |
| Flat timing across the levels | 0 ps | func SS setup +5.0 ps, FF hold +7.9 ps; every mode passes | `make eco1-flat-timing`, `release_04` |
| Clock insertion to tile flops, SS | at most 650 ps | 589.8 ps | `make eco1-check-clock-tree`, `release_04` |
| Bank clock lead over registers, SS | 60 to 100 ps | 72.6 to 93.2 ps (38.0 to 59.1 ps at FF) | `make eco1-check-clock-tree`, `release_04` |
| Port registers about their mean, SS | within 30 ps | bm 21.3 ps, dose 6.2 ps | `make eco1-check-clock-tree`, `release_04` |
| Port skew (sign-off), top | at most 34 ps | 21.8 ps | sign-off `clocks`, `release_04` |
| Static IR drop, tile | 0.4% | 0.24% | sign-off `ir`, `release_04` |
| Static IR drop, top, VDD / VSS | 1.6% | 0.87% / 0.95% at the bump pads | sign-off `ir`, `release_04` |
| Idle power against full load | at most 15% | 1.0% (2.68 of 281.4 mW, routed netlists) | `make eco1-check-idle-power`, `release_04` |
| Die area, tile / top | 6,620.0 / 150,970.4 um2 | 6,620.0 / 150,970.4 um2 | sign-off `goals` |
| Router violations, DRC | 0 | 0 and 0 at each level (each top on two draws of a fifth of its windows) | sign-off `routing`, `drc`, `release_04` |
| LVS (metal traced to cell pins), equivalence | clean, proved | pass at each level; the ECO's top proved against the patched RTL | sign-off `lvs`, `equiv`; `make eco1-equiv` |
| Crossings | every one synchronized or listed | all pass, DOSE_MAX in the qualified configuration | sign-off `crossings`, `release_04` |
| Scan shift through every chain | exact | 16 tile chains, 4 + 192 top chains, also after idle and after a swath | `make eco1-check-scan`, `check-scan-tile` |
| Utilization, tile / top | 68% / 62% | 68% / 62% (cell area at scan swap; the ECO's cells are not counted) | floorplan checks, `release_04` |
| Scan chains of the top within 10% | 10% | 2,622 to 2,690 flops (2.6% apart) | `make eco1-check-floorplan` |
| Slice flops within one row of plan | all | all (`make dpc_tile_check_slices`) | `release_04` |
| SLVT share, tile / top | at most 25% | 18.0% / 1.4% | `make eco1-check-vt`, `release_04` |

## Status

Release 1.3 is signed off. The figures above come from the release run
[`release_04`](runs/release_04.rst) (`make signoff` on a clean clone of
commit 734e311), on the tile of `route_tile_02` and the ECO's top of
[`eco1_01`](runs/eco1_01.rst). The [release notes](doc/releases.rst)
describe each release and explain every open item below.

Closed:
- Full-size RTL, its self-checking testbench, and both levels routed to GDS at 680 ps inside the frozen outlines ([Runs](runs/runs.rst)).
- ECO 1, the dose ceiling, on the released routed top with no base cell moved ([`eco1_01`](runs/eco1_01.rst)).
- SIGNOFF PASS with `--release` at the tile, the release 1.2 top and the ECO's top ([`release_04`](runs/release_04.rst)).
- All 15 own checks on the tile and the ECO's layout ([Own checks](doc/checks.rst)).
- Specification, interface description, design review and integration notes ([`doc/`](doc/)).

Open:
- Six mutants survive at the top besides the Booth term and four at the tile under the release bars, all above the bars ([`bench_03`](runs/bench_03.rst)).
- No run reaches bit 14 of the sequencer's row counter, and the sequencer and bank assertions are off until reset.
- One mutant was drawn in the ECO's logic, so the bench's reach there is not measured.
- `dose_ready` to `dose_data` reads +8.8 ps after an ECO hold buffer, against +35.4 ps in release 1.2 ([`eco1_01`](runs/eco1_01.rst)).
- The ECO adds 336 registers to the spine and banks ([`eco1_01`](runs/eco1_01.rst)).
- The ECO stage repeats the release ECO's router check and clock tree walk, and takes a fixed 178 ps tile clock share.
- The hand-off model's port slack differs from the block's by up to 50 ps.
- DRC covered about 31% of each top's die and 36 of 70 windows at the tile.

## Building and testing

The test command is `make ci`. It runs lint, the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks at both levels and for
ECO 1, synthesis and layout at full size through detailed routing, the
release ECO stage and GDS with the route check in every mode, ECO 1 with its
route check, sign-off's early run on each placed database, the own
floorplan, scan, slice, reset, SLVT and idle-power checks, and the
equivalence proofs of the last netlists, of ECO 1 and of the Booth mutant,
in three lanes at a pinned 15 threads. `.ci/run` calls it on a clean clone,
where it last passed in 33 minutes (1,964 s) at commit 3e513b8, with an
empty `HOME` on this machine (15 cores).

`make signoff` rebuilds both levels from a clean checkout to GDS and ECO 1,
runs `signoff run --release` for the tile first and then the top and the
ECO, a second DRC draw (`--seed 7`) at both tops and the own checks, and
writes every verdict to `build/signoff/summary.txt`. It stops on the first
failing build step. A release run can't record, so `make signoff-record`
writes `runs/signoff.csv` from whole runs beforehand.

`make handoff` writes the views that chip integration takes (GDS, LEF,
Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the
SDC of every mode) for the tile and the ECO's top under `build/handoff/`,
and reads them back. `make handoff-v1.2` writes release 1.2's.

Other targets: `make synth`, `place`, `route`, `gds`, `views`, `images`,
`checks`, `equiv`, `flat-timing`, `model` (the Murphi models, which need the
Debian package rumur), and `eco1-layout`, `eco1-gds` and `eco1-checks` for
ECO 1.

## Tools

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- The team's synthesis, layout, simulation and equivalence tools ([Team tools](tools/README.rst)).
- OpenROAD and KLayout for pictures and the GDS, Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- For ECO 1, the SMT solver Z3 and `patch` (Debian packages `z3` and `patch`, which `.ci/run` installs where missing).

## Repository layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural model of the bank macro |
| `tb/` | reference model and testbench |
| `tests/` | harnesses of the own checks and the Booth proof |
| `constraints/` | SDC by level and mode |
| `tools/` | synthesis script and the tool layer |
| `flow/` | layout and hand-off scripts, one per stage |
| `scripts/` | own checks, hand-off and release makefiles |
| `signoff/` | sign-off configurations and locked limits |
| `eco/` | ECO 1: patches, stage and its checks |
| `model/` | Murphi models of the bank protocol |
| `doc/` | specification, interface, review, checks, integration, releases |
| `runs/` | table of runs and a record of each deciding run |
| `build/` | every generated file, never committed |
