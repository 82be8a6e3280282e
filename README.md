# Whipcord-DPC

Whipcord-DPC is the dose proximity corrector of one exposure head in a laser
direct imager's data-path ASIC. It takes the rasterizer's target bitmap in
bands of 64 rows by 192 columns, corrects every pixel's dose over up to three
passes of a 5 by 5 blur, and streams an 8-bit dose per pixel to the modulator
formatter. It is built in ASAP7 for 1.47 GHz (680 ps) as a top level,
`dpc_top`, with 24 plane banks (`fakeregfile_128x64`) and twelve copies of one
hardened engine tile, `dpc_tile`.

![Routed top of release 1.5: tiles and banks outlined over the M9 supply straps, with the cells that ECO 2 added as green dots](doc/img/dpc_top_eco2_layout.png)

*The routed top of release 1.5 (474.660 x 318.060 um), with the 42 cells that ECO 2 added drawn as dots near the APB block (`make eco2-image`).*

## Targets and results

Release 1.5 is release 1.4.1 (release 1.3's tile and ECO 1's top, each with
every cell that timing allows moved to a higher threshold flavor) with ECO 2
on its routed top. ECO 2 keeps the APB block's views of the core's levels
across an APB reset and compares the KERNEL sum at its full width
([Specification](doc/spec.rst), ECO 2). The tile is release 1.4.1's. Top
figures come from the recorded sign-off run
[`signoff_eco2_01`](runs/signoff_eco2_01.rst) and the own checks of
`make eco2-checks` on the layout of commit 995e9f6 ([Own checks](doc/checks.rst), ECO 2),
tile figures from [`signoff_vt_02`](runs/signoff_vt_02.rst), which a whole run
on this machine repeated. Top figures rest on the tile's views and the
typical-only bank view, so they are estimates
([Integration notes](doc/integration.rst), Estimates).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Band time (`bench_band_cycles`) | at most 1,536 cycles | 1,536 | sign-off `bench`, `goals` |
| Every dose against the reference model, ceiling included | all runs | 16 of 16 items of the top's `bench` check | sign-off `bench` |
| APB views after an APB reset, KERNEL sums | START refused while a handshake is open or the core in reset; every sum other than 256 refused | the `apb`, `apb_reset` and `core_reset` cases of ECO 2 pass, and fail on release 1.4.1's RTL | sign-off `bench`, [`eco2_01`](runs/eco2_01.rst) |
| Mutants caught, tile / top | 85%, control 70% | 26 of 30, 19 of 20 / 27 of 30, 16 of 20 under the release bars | sign-off `mutants`, [`release_08`](runs/release_08.rst) |
| Coverage, lines and branches | 90% | tile 100% and 98.4%; top 99.4% and 98.8% | sign-off `coverage` |
| Setup and hold, every mode and corner, tile and top | 0 ps | func setup at SS +14.9 ps / +8.7 ps; every top figure within 0.25 ps of release 1.4.1 | sign-off `slack`, [`signoff_vt_02`](runs/signoff_vt_02.rst), [`signoff_eco2_01`](runs/signoff_eco2_01.rst) |
| Hold, tile / top, worst mode and corner | 0 ps | +7.7 ps / +5.8 ps (1.4.1: +7.7 / +6.1) | sign-off `slack` |
| Setup, top, shift and capture at SS | 0 ps | +448.8 ps (1.4.1: +448.7 ps) | sign-off `slack` |
| Standard-cell leakage at SS, 100 C, block (banks left out), release 1.4.1 | at least 40% below release 1.3 | 3,030 uW, 33.5% below 4,557 uW, **missed** | `make check-leakage` |
| Sign-off leakage and power at TT, tile / top | none for release 1.5 | 0.0440 / 3.1070 mW leakage, 13.59 / 444.09 mW power (1.4.1: 445.34 mW top) | sign-off `power` |
| ECO 2: base cells moved; cells added | 0; at most 188 | 0; 42 (23 removed, 224 nets rerouted) | sign-off `frozen`, `goals` |
| Flat timing across the levels | 0 ps | func SS setup +8.1 ps, FF hold +7.9 ps; shift SS setup +360.8 ps | `make eco2-flat-timing` |
| Clock insertion to tile flops, SS | at most 650 ps | 589.7 ps | `make eco2-check-clock-tree` |
| Bank clock lead over registers, SS | 60 to 100 ps | 72.6 to 93.2 ps | `make eco2-check-clock-tree` |
| Port registers about their mean, SS | within 30 ps | bm 21.3 ps, dose 6.2 ps | `make eco2-check-clock-tree` |
| Port skew (sign-off), top | at most 34 ps | 24.2 ps | sign-off `clocks` |
| Static IR drop, tile | 0.4% | 0.24% | sign-off `ir` |
| Static IR drop, top, VDD / VSS | 1.6% | 0.87% / 0.95% at the bump pads | sign-off `ir` |
| Idle power against full load | at most 15% | 0.8% (2.26 of 279.09 mW, routed netlists) | `make eco2-check-idle-power` |
| Die area, tile / top | 6,620.0 / 150,970.4 um2 | 6,620.0 / 150,970.4 um2 | sign-off `goals` |
| Router violations, DRC | 0 | 0 and 0 at each level, on the default draw and `--seed 13`; at the tile six more draws pass, 69 of 70 windows in all ([`drc_vt_01`](runs/drc_vt_01.rst)); 454 of ECO 2's 1,536 top windows (30%) | sign-off `routing`, `drc`, `release_08` |
| LVS (metal traced to cell pins), equivalence | clean, proved | pass at each level; the tile against the RTL, ECO 2's top against its patched RTL | sign-off `lvs`, `equiv`; `make eco2-equiv` |
| Crossings | every one synchronized or listed | all pass | sign-off `crossings` |
| Scan shift through every chain | exact | 16 tile chains, 4 + 192 top chains, also after idle and after a swath | `make eco2-check-scan` |
| Utilization, tile / top | 68% / 62% | 68% / 62% | `make eco2-check-floorplan` |
| Scan chains of the top within 10% | 10% | 2,622 to 2,690 flops (2.6% apart) | `make eco2-check-floorplan` |
| Slice flops within one row of plan | all | all | `make eco2-check-slices` |
| SLVT share, tile / top | at most 25% | 6.1% / 0.4% | `make eco2-check-vt` |

## Status

Release 1.5 is signed off: its release run [`release_08`](runs/release_08.rst) (`make signoff` on a clean clone of commit ee4e1e4, 128 minutes) gives SIGNOFF PASS with `--release` at `dpc_tile_vt` and `dpc_top_eco2`, both extra DRC draws pass and all 12 own checks pass, 16 of 16, with every DEF of releases 1.2 to 1.5 at the workspace's checksum (ECO 2's top b0cf8b17…). Its sign-off figures equal those of the recorded runs ([`signoff_eco2_01`](runs/signoff_eco2_01.rst)). After ee4e1e4 only `flow/eco_cones.py` changed on the release's path, with byte-identical patches, and documents. Release 1.4.1 was signed off by its release runs [`release_06`](runs/release_06.rst) and [`release_07`](runs/release_07.rst), 16 of 16 each, and `make signoff-v1.4.1` runs its sign-off again. One target of release 1.4.1, the leakage cut, is missed and listed below. The [release notes](doc/releases.rst) describe each release and explain every open item below.

Closed:
- Full-size RTL, its self-checking testbench, both levels routed to GDS at 680 ps inside the frozen outlines, and ECO 1 on the routed top ([Runs](runs/runs.rst)).
- The threshold swap at both levels as a scripted stage on the routed databases, every wire kept, with a floor for each mode and corner ([`vt_02`](runs/vt_02.rst); specification, Leakage recovery).
- ECO 2 on release 1.4.1's top: the APB block's synchronizers of `ack`, `done` and the core reset keep their state across an APB reset, and KERNEL compares the whole coefficient sum. No base cell moves and 42 cells are added; the testbench cases fail on release 1.4.1's RTL and pass on ECO 2's, and the top is proved equal to the patched RTL ([`eco2_01`](runs/eco2_01.rst); design review, ECO 2 review).
- SIGNOFF PASS at `dpc_tile_vt` and `dpc_top_eco2` in whole runs, every slack within 0.25 ps of release 1.4.1 ([`signoff_eco2_01`](runs/signoff_eco2_01.rst)).
- The documents give the RTL's first-beat latency and the link, APB and reset timing that verification needs, each measured by `make rtl-timing` ([`rtl_timing_01`](runs/rtl_timing_01.rst)); the dose link's gap after a stall is bounded for a stall of any length ([`rtl_timing_02`](runs/rtl_timing_02.rst)).
- Specification, interface description, design review and integration notes ([`doc/`](doc/)).

Open:
- Leakage at SS is 33.5% below release 1.3, not 40% (a target of release 1.4.1): the rest sits on cells within a swap's delay of the guard band and on SLVT registers whose scan input lacks hold; four runs at the tile gave 241.9 to 243.9 uW ([`vt_02`](runs/vt_02.rst)).
- The swap spent the top's output port paths: the hand-off model gives `bm_ready` +7.4 ps at SS, against +37.2 ps worst in release 1.3 ([Integration notes](doc/integration.rst)).
- `dose_ready` to `dose_data` reads +8.7 ps after ECO 1's hold buffer, against +35.4 ps in release 1.2; the buffer came from ECO 1's functional hold repair ([`vt_01`](runs/vt_01.rst)).
- ECO 2's repair also padded 10 base endpoints within the router's hold cushion and buffered one ceiling net, and its incremental route moved 224 nets ([`eco2_01`](runs/eco2_01.rst)).
- ECO 2's tests: with the mend the joint-reset sweep's branch for a taken first START never runs, and a mend without the `ack` synchronizer can't be told apart at the ports.
- Six mutants survive at the top besides the Booth term and four at the tile under the release bars, all above the bars ([`bench_03`](runs/bench_03.rst)).
- No run reaches bit 14 of the sequencer's row counter, and the sequencer and bank assertions are off until reset.
- One mutant was drawn in ECO 1's logic, so the bench's reach there is not measured.
- ECO 1 adds 336 registers to the spine and banks, repeats the release ECO's router check, and takes a fixed 178 ps tile clock share ([`eco1_01`](runs/eco1_01.rst)).
- The hand-off model's port slack differs from the block's by up to 50 ps.
- DRC read 69 of the tile's 70 windows and 454 of ECO 2's 1,536 top windows (30%, two draws), not the whole die ([`drc_vt_01`](runs/drc_vt_01.rst), [`release_08`](runs/release_08.rst)).
- The timing figures of `make rtl-timing` other than the first beat, the band time and the dose link's gap after a stall are measured at LANES = 4 only, and all on the RTL. The gap's sweep took one start beat for each stall length near the swath's end and no second stall within 400 cycles of a first, and its extension to any length is an argument from the RTL, not a proof ([`rtl_timing_02`](runs/rtl_timing_02.rst)).
- This checkout builds releases 1.2, 1.3, 1.4.1 and 1.5; release 1.4's layouts come from its own checkout (tag v1.4).

## Building and testing

The test command is `make ci`. It runs lint, the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks at both levels and for
ECO 2, whose bench holds ECO 1's (`lock` and `design` for the configurations
of ECO 1 and of the swapped levels, which share their benches), synthesis
and layout at full size through detailed routing, the release ECO stage and
GDS with the route check in every mode, ECO 1, the threshold swap at both
levels and ECO 2 with their route checks, sign-off's early run on each
placed database, the own floorplan, scan, slice, reset, SLVT and idle-power
checks, and the equivalence proofs of the last netlists, of ECO 1, of the
swapped netlists, of ECO 2 and of the Booth mutant, in three lanes at a
pinned 15 threads. `.ci/run` calls it on a clean clone with an empty `HOME`
on this machine (15 cores). It passed in 32 minutes (1,900 s) on a clean
clone of commit 051c154; after that commit only this sentence, the RTL
timing harness (`make rtl-timing`, outside CI) and its run record changed.

`make signoff` rebuilds release 1.2's levels from a clean checkout to GDS,
ECO 1, the threshold swap at both levels and ECO 2, runs `signoff run
--release` for `dpc_tile_vt` and then `dpc_top_eco2`, a second DRC draw
(`--seed 13`) at each level and the own checks on release 1.5's layouts, and
writes every verdict to `build/signoff/summary.txt`. It stops on the first
failing build step. A release run can't record, so `make signoff-record`
writes `runs/signoff.csv` from whole runs beforehand. `make signoff-v1.2`,
`make signoff-v1.3` and `make signoff-v1.4.1` run the earlier releases'
sign-off.

`make handoff` writes the views that chip integration takes (GDS, LEF,
Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the
SDC of every mode) of release 1.5's tile and top under `build/handoff/`,
and reads them back. `make handoff-v1.4.1`, `make handoff-v1.3` and
`make handoff-v1.2` write the earlier releases'.

Other targets: `make synth`, `place`, `route`, `gds`, `views`, `images`,
`checks`, `equiv`, `flat-timing`, `model` (the Murphi models, which need the
Debian package rumur), `eco1-layout`, `eco1-gds` and `eco1-checks` for
ECO 1, `vt-gds`, `vt-route-check`, `vt-checks`, `check-leakage` and
`vt-image` for the threshold swap, `eco2-layout`, `eco2-gds`,
`eco2-route-check`, `eco2-checks` and `eco2-image` for ECO 2, `vt-guard`,
which rebuilds the swap's guard band tables and windows on release 1.3's
layouts, `drc-draws`, which runs more DRC draws on release 1.4.1's layouts,
and `rtl-timing`, which measures the link, APB and reset timing that the
documents state in RTL simulation.

## Tools

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- The team's synthesis, layout, simulation and equivalence tools ([Team tools](tools/README.rst)).
- OpenROAD and KLayout for pictures and the GDS, Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- For ECOs 1 and 2, the SMT solver Z3 and `patch` (Debian packages `z3` and `patch`, which `.ci/run` installs where missing).

## Repository layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural model of the bank macro |
| `tb/` | reference model and testbench |
| `tests/` | harnesses of the own checks, the Booth proof and the RTL timing runs |
| `constraints/` | SDC by level and mode |
| `tools/` | synthesis script and the tool layer |
| `flow/` | layout and hand-off scripts, one per stage |
| `scripts/` | own checks, hand-off and release makefiles |
| `signoff/` | sign-off configurations and locked limits |
| `eco/` | ECOs 1 and 2: patches, stages and their checks |
| `model/` | Murphi models of the bank protocol |
| `doc/` | specification, interface, review, checks, integration, releases |
| `runs/` | table of runs and a record of each deciding run |
| `build/` | every generated file, never committed |
