# Whipcord-DPC

Whipcord-DPC is the dose proximity corrector of one exposure head in a laser
direct imager's data-path ASIC. It takes the rasterizer's target bitmap in
bands of 64 rows by 192 columns, corrects every pixel's dose over up to three
passes of a 5 by 5 blur, and streams an 8-bit dose per pixel to the modulator
formatter. It is built in ASAP7 for 1.47 GHz (680 ps) as a top level,
`dpc_top`, with 24 plane banks (`fakeregfile_128x64`) and twelve copies of one
hardened engine tile, `dpc_tile`.

![Routed top of release 1.4.1: tiles and banks outlined over the M9 supply straps, with the top's swapped cells as green dots](doc/img/dpc_top_vt_layout.png)

*The routed top of release 1.4.1 (474.660 x 318.060 um), with the 6,070 cells of the top's own logic that moved to a higher threshold flavor drawn as dots (`make vt-image`).*

## Targets and results

Release 1.4.1 is release 1.3 (the tile and ECO 1's top) with every cell that
timing allows moved to a higher threshold flavor of the same footprint, and
nothing else changed; it replaces release 1.4, whose swap cost the test modes
56 ps of setup. The figures come from the recorded sign-off runs
[`signoff_vt_02`](runs/signoff_vt_02.rst) and the own checks of
[`vt_02`](runs/vt_02.rst), on the layouts of commit e1d18c9. The release run `release_06` rebuilt them with the same DEF checksums, and its sign-off figures lie within the 2% of the record check of these. Top figures
rest on the tile's views and the typical-only bank view, so they are
estimates ([Integration notes](doc/integration.rst), Estimates).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Band time (`bench_band_cycles`) | at most 1,536 cycles | 1,536 | sign-off `bench`, `goals` |
| Every dose against the reference model, ceiling included | all runs | 16 of 16 items of the top's `bench` check | sign-off `bench` |
| Mutants caught, tile / top | 85%, control 70% | 26 of 30, 19 of 20 / 27 of 30, 16 of 20 under the release bars | sign-off `mutants`, `release_06` |
| Coverage, lines and branches | 90% | tile 100% and 98.4%; top 99.4% and 98.8% | sign-off `coverage` |
| Setup and hold, every mode and corner, tile and top | 0 ps, and within 1 ps of release 1.3 | all within 0.4 ps of release 1.3; func setup at SS +14.9 ps / +8.7 ps (1.3: +14.7 / +8.8) | sign-off `slack`, [`signoff_vt_02`](runs/signoff_vt_02.rst) |
| Hold, tile / top, worst mode and corner | 0 ps, and within 1 ps of release 1.3 | +7.7 ps / +6.1 ps (1.3: +7.7 / +6.0) | sign-off `slack` |
| Setup, top, shift and capture at SS | 0 ps, and within 1 ps of release 1.3 | +448.7 ps (1.3: +448.7 ps; 1.4: +392.6 ps) | sign-off `slack` |
| Standard-cell leakage at SS, 100 C, block (banks left out) | at least 40% below release 1.3 | 3,030 uW, 33.5% below 4,557 uW, **missed** | `make check-leakage` |
| Sign-off leakage and power at TT, tile / top | below / not above release 1.3 | 0.0440 / 3.1070 mW leakage (1.3: 0.0728 / 3.1215), 13.59 / 445.34 mW power (1.3: 13.70 / 446.71) | sign-off `goals` |
| Cells added, removed, moved; nets rerouted | 0 | 0, 0, 0; 0 (6,911 and 6,070 cells swapped) | sign-off `frozen`, `goals` |
| Flat timing across the levels | 0 ps, and within 1 ps of release 1.3 | within 0.1 ps of release 1.3 in every mode and corner: func SS setup +5.1 ps, FF hold +7.9 ps; shift SS setup +360.7 ps | `make vt-flat-timing` |
| Clock insertion to tile flops, SS | at most 650 ps | 589.8 ps | `make vt-check-clock-tree` |
| Bank clock lead over registers, SS | 60 to 100 ps | 72.6 to 93.2 ps (38.0 to 59.1 ps at FF) | `make vt-check-clock-tree` |
| Port registers about their mean, SS | within 30 ps | bm 21.3 ps, dose 6.2 ps | `make vt-check-clock-tree` |
| Port skew (sign-off), top | at most 34 ps | 24.2 ps | sign-off `clocks` |
| Static IR drop, tile | 0.4% | 0.24% | sign-off `ir` |
| Static IR drop, top, VDD / VSS | 1.6% | 0.87% / 0.95% at the bump pads | sign-off `ir` |
| Idle power against full load | at most 15% | 0.8% (2.26 of 279.09 mW, routed netlists) | `make vt-check-idle-power` |
| Die area, tile / top | 6,620.0 / 150,970.4 um2 | 6,620.0 / 150,970.4 um2 | sign-off `goals` |
| Router violations, DRC | 0 | 0 and 0 at each level, on the default draw and `--seed 13`; six more tile draws pass, 69 of 70 tile windows in all ([`drc_vt_01`](runs/drc_vt_01.rst)); 454 of 1,536 top windows (30%) | sign-off `routing`, `drc`, `release_06` |
| LVS (metal traced to cell pins), equivalence | clean, proved | pass at each level; swapped tile against the RTL, swapped top against the patched RTL | sign-off `lvs`, `equiv`; `make vt-equiv` |
| Crossings | every one synchronized or listed | all pass | sign-off `crossings` |
| Scan shift through every chain | exact | 16 tile chains, 4 + 192 top chains, also after idle and after a swath | `make vt-check-scan` |
| Utilization, tile / top | 68% / 62% | 68% / 62% | `make vt-check-floorplan` |
| Scan chains of the top within 10% | 10% | 2,622 to 2,690 flops (2.6% apart) | `make vt-check-floorplan` |
| Slice flops within one row of plan | all | all | `make vt-check-slices` |
| SLVT share, tile / top | at most 25% | 6.1% / 0.4% (1.3: 18.0% / 1.4%) | `make vt-check-vt` |

## Status

Release 1.4.1 is signed off: its release run [`release_06`](runs/release_06.rst) (`make signoff` on a clean clone of commit 2ad1095, 128 minutes) gives SIGNOFF PASS with `--release` at `dpc_tile_vt` and `dpc_top_vt`, both extra DRC draws pass and all 12 own checks pass, 16 of 16. The same checkout rebuilds releases 1.2 and 1.3 with their DEF checksums. On a replaced machine, release run [`release_07`](runs/release_07.rst) (a clean clone of commit 862311d) gave the same DEF checksums, the same sign-off figures and 16 of 16 again. One target of the release, the leakage cut, is missed and listed below. The [release notes](doc/releases.rst) describe each
release and explain every open item below.

Closed:
- Full-size RTL, its self-checking testbench, both levels routed to GDS at 680 ps inside the frozen outlines, and ECO 1 on the routed top ([Runs](runs/runs.rst)).
- The threshold swap at both levels as a scripted stage on the routed databases, every wire kept, with a floor for each mode and corner ([`vt_02`](runs/vt_02.rst); specification, Leakage recovery).
- Every mode, corner and level within 1 ps of release 1.3 in sign-off and in flat timing, the top's shift and capture setup included ([`signoff_vt_02`](runs/signoff_vt_02.rst)).
- The tile's Liberty views written anew from the swapped tile, one corner a session, its LEF unchanged (`make vt-tile-lef`).
- SIGNOFF PASS with `--release` at `dpc_tile_vt` and `dpc_top_vt`, and all own checks on release 1.4.1's layouts ([`release_06`](runs/release_06.rst), [Own checks](doc/checks.rst)).
- Specification, interface description, design review and integration notes ([`doc/`](doc/)).

Open:
- Leakage at SS is 33.5% below release 1.3, not 40%: the rest sits on cells within a swap's delay of the guard band and on SLVT registers whose scan input lacks hold; four runs at the tile gave 241.9 to 243.9 uW ([`vt_02`](runs/vt_02.rst)).
- The swap spent the top's output port paths: the hand-off model gives `bm_ready` +7.4 ps at SS, against +37.2 ps worst in release 1.3 ([Integration notes](doc/integration.rst)).
- `dose_ready` to `dose_data` reads +8.7 ps after ECO 1's hold buffer, against +35.4 ps in release 1.2; the buffer came from ECO 1's functional hold repair ([`vt_01`](runs/vt_01.rst)).
- Six mutants survive at the top besides the Booth term and four at the tile under the release bars, all above the bars ([`bench_03`](runs/bench_03.rst)).
- No run reaches bit 14 of the sequencer's row counter, and the sequencer and bank assertions are off until reset.
- One mutant was drawn in the ECO's logic, so the bench's reach there is not measured.
- The ECO adds 336 registers to the spine and banks, repeats the release ECO's router check, and takes a fixed 178 ps tile clock share ([`eco1_01`](runs/eco1_01.rst)).
- The hand-off model's port slack differs from the block's by up to 50 ps.
- DRC read 69 of the tile's 70 windows and 454 of the top's 1,536 (30%; 42% with the earlier releases' draws on their layouts), not the whole die ([`drc_vt_01`](runs/drc_vt_01.rst), [`vt_02`](runs/vt_02.rst)).
- This checkout builds releases 1.2, 1.3 and 1.4.1; release 1.4's layouts come from its own checkout (tag v1.4).

## Building and testing

The test command is `make ci`. It runs lint, the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks at both levels and for
ECO 1 (`lock` and `design` for the swapped levels' configurations, which share
their benches), synthesis and layout at full size through detailed routing,
the release ECO stage and GDS with the route check in every mode, ECO 1 and
the threshold swap at both levels with their route checks, sign-off's early
run on each placed database, the own floorplan, scan, slice, reset, SLVT
and idle-power checks, and the equivalence proofs of the last netlists, of
ECO 1, of the swapped netlists and of the Booth mutant, in three lanes at a
pinned 15 threads. `.ci/run` calls it on a clean clone with an empty `HOME`
on this machine (15 cores). It passed in 70 minutes (4,181 s) on a clean
clone of commit 1c186c5, run beside the release run `release_07` and two
DRC draws, which held most of the cores; on the earlier machine, beside a
release run alone, it took 33 minutes (2,000 s on commit 2ad1095).

`make signoff` rebuilds release 1.2's levels from a clean checkout to GDS,
ECO 1 and the threshold swap at both levels, runs `signoff run --release`
for `dpc_tile_vt` and then `dpc_top_vt`, a second DRC draw (`--seed 13`) at
each level and the own checks on release 1.4.1's layouts, and writes every
verdict to `build/signoff/summary.txt`. It stops on the first failing build
step. A release run can't record, so `make signoff-record` writes
`runs/signoff.csv` from whole runs beforehand. `make signoff-v1.2` and
`make signoff-v1.3` run the earlier releases' sign-off.

`make handoff` writes the views that chip integration takes (GDS, LEF,
Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the
SDC of every mode) of release 1.4.1's tile and top under `build/handoff/`,
and reads them back. `make handoff-v1.3` and `make handoff-v1.2` write the
earlier releases'.

Other targets: `make synth`, `place`, `route`, `gds`, `views`, `images`,
`checks`, `equiv`, `flat-timing`, `model` (the Murphi models, which need the
Debian package rumur), `eco1-layout`, `eco1-gds` and `eco1-checks` for
ECO 1, and `vt-gds`, `vt-route-check`, `vt-checks`, `check-leakage` and
`vt-image` for the threshold swap, `vt-guard`, which rebuilds the
swap's guard band tables and windows on release 1.3's layouts, and
`drc-draws`, which runs more DRC draws on release 1.4.1's layouts.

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
