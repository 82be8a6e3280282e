# Whipcord-DPC

Whipcord-DPC is the dose proximity corrector of one exposure head in a laser
direct imager's data-path ASIC. It takes the rasterizer's target bitmap in
bands of 64 rows by 192 columns, corrects every pixel's dose over up to three
passes of a 5 by 5 blur, and streams an 8-bit dose per pixel to the modulator
formatter. It is built in ASAP7 for 1.47 GHz (680 ps) as a top level,
`dpc_top`, with 24 plane banks (`fakeregfile_128x64`) and twelve copies of one
hardened engine tile, `dpc_tile`.

![Routed top: tiles and banks outlined over the M9 supply straps](doc/img/dpc_top_layout.png)

The routed top (474.660 x 318.060 um), drawn by `make images` from its GDS:
the twelve tiles in two rows, the 24 banks beside the spine, and the M9
supply straps.

**Both levels are signed off, and every own check passes.** In the release
run `release_03` (`make signoff` on a clean clone of commit be525c2), the
whole sign-off run ends in SIGNOFF PASS at the tile
([runs/signoff_tile_06.rst](runs/signoff_tile_06.rst)) and then at the top
on the same tile GDS ([runs/signoff_top_04.rst](runs/signoff_top_04.rst)),
and all 15 of the project's own checks pass
([runs/release_03.rst](runs/release_03.rst)). The top's global route now
ends with no overflow, since the clock tree keeps its double-spacing rule
off the nets into the tiles' clock pins
([runs/route_top_09.rst](runs/route_top_09.rst)), and the banks lead their
registers by 72.2 to 87.0 ps at SS, inside the specification's 60 to
100 ps.

**RTL freeze** is declared at commit c738550. The frozen outlines are
69.066 x 95.850 um (6,620.0 um2) for the tile and 474.660 x 318.060 um
(150,970.4 um2) for the top, as the specification's Floorplan section gives
them; the floorplan stage keeps them and the floorplan check compares the
die with them.

## Release 1.2

Release 1.2 is the commit that follows the third release run
([runs/release_03.rst](runs/release_03.rst)), tagged `v1.2`. The run was
made from commit be525c2; later commits add its run records, change
documents, and add a fourth scan shift run, after a swath of one band
(`make check-scan-top-swath`, see [doc/checks.rst](doc/checks.rst), Scan
shift), which passed on the release layout's netlists and in CI but not in
the release run. Release 1.1 (tag `v1.1`, run `release_02`) had the same tile
layout and a top whose clock tree gave double spacing to the nets into the
tiles' clock pins, which left 6 tracks of global-route overflow for the
detailed router to clear. Release 1.0 (tag `v1.0`, run `release_01`) had,
besides, the bank clocks set only at the clock tree stage.

- Signed off: `dpc_tile` and `dpc_top`, each by a whole `signoff run` that
  ends in SIGNOFF PASS, the top on the tile GDS of the same run. Nothing
  stands in `signoff/pending`, which is therefore absent.
- Own checks: all 15 pass in the release run, the clock check across the
  hierarchy and the scan shift after an idle period included.
- Estimates: every timing figure of the top, its power and its IR drop rest
  on the bank macro's typical-only Liberty view (10% derate either way) and,
  in sign-off, on the tile's Liberty views. The IR drop takes each bank at
  10.3 mW, its Liberty's power and the 3 mW that the limits add, where the
  requirements take 3 mW. Idle power uses RTL activity without glitches.
- DRC at the top ran on 308 of its 1,536 windows, a fifth, by the sign-off
  command's own rule; at the tile on 36 of 70.
- `lock` is not applicable in a clone without the locked limits beside it;
  in the project's workspace `signoff run --only lock` passes at both
  levels.

## Targets and results

Every figure below comes from the release run `release_03`: `make signoff` on
a clean clone of commit be525c2, whose layouts are those of run record
[runs/route_top_09.rst](runs/route_top_09.rst). Later commits change no
layout (see Release 1.2). Top timing rests on the tile's views and on the
typical-only bank view, so top figures are estimates (see
[doc/integration.rst](doc/integration.rst), Estimates).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Band time (`bench_band_cycles`) | at most 1,536 cycles | 1,536 | sign-off `bench`, `goals` (top) |
| Every dose against the reference model | all runs | every named run passes (16 of 16 items of the top's `bench` check) | sign-off `bench` |
| Mutants caught, tile / top | 85%, control 70% | 29 of 30, 20 of 20 / 27 of 30, 16 of 20 | `signoff_tile_06`, `signoff_top_04` |
| Coverage, lines and branches | 90% | tile 100% and 98.4%; top 99.4% and 98.7% | `signoff_tile_06`, `signoff_top_04` |
| core_clk setup, tile / top, routed, SS | 0 ps | +14.7 ps / +35.4 ps | `signoff_tile_06`, `signoff_top_04` |
| Hold, tile / top, routed, worst corner | 0 ps | +7.7 ps / +8.3 ps | `signoff_tile_06`, `signoff_top_04` |
| Setup, top, shift and capture at SS | 0 ps | +449.2 ps | `signoff_top_04` |
| Flat timing across the levels | 0 ps | func SS setup +9.6 ps, FF hold +7.9 ps; every mode passes | `make flat-timing`, `release_03` |
| Clock insertion to tile flops, SS | at most 650 ps | 588.9 ps (top 359.7, tile 185.0) | `make check-clock-tree`, `release_03` |
| Bank clock lead over registers, SS | 60 to 100 ps | 72.2 to 87.0 ps (37.7 to 58.8 ps at FF) | `make check-clock-tree`, `release_03` |
| Port registers about their mean, SS | within 30 ps | bm 20.5 ps, dose 5.8 ps | `make check-clock-tree`, `release_03` |
| Port skew (sign-off), top | at most 34 ps | 22.8 ps | `signoff_top_04` |
| Static IR drop, tile | 0.4% | 0.24% | `signoff_tile_06` |
| Static IR drop, top, VDD / VSS | 1.6% | 0.87% / 0.95% at the bump pads | `signoff_top_04` |
| Power at the workload, TT | none | 445.6 mW with tiles and banks (estimate) | `signoff_top_04` |
| Idle power against full load | at most 15% | 0.9% (2.65 of 280.2 mW, routed netlists) | `make check-idle-power`, `release_03` |
| Die area, tile / top | 6,620.0 / 150,970.4 um2 | 6,620.0 / 150,970.4 um2 | sign-off `goals` |
| Router violations, DRC | 0 | 0 and 0 at both levels (top DRC on a fifth of its windows) | `signoff_tile_06`, `signoff_top_04` |
| LVS (metal traced to cell pins), equivalence | clean, proved | pass at both levels | sign-off `lvs`, `equiv`; `make equiv` |
| Crossings | every one synchronized or listed | 916 in the top's items, all pass | `signoff_top_04` |
| Scan shift through every chain | exact | 16 tile chains, 4 + 192 top chains, also after idle | `make check-scan`, `release_03` |
| Tile cells (LANES = 4) | about 26,000; limit plans 52,000 | 27,982 synthesized | `signoff_tile_06` |
| Top cells, own logic | about 30,000; limit plans 60,000 | 25,628 synthesized; 361,202 over both levels | `signoff_top_04` |
| Utilization, tile / top | 68% / 62% | 68% / 62% | `make check_floorplan`, `release_03` |
| Slice flops within one row of plan | all | all (`make dpc_tile_check_slices`) | `release_03` |
| SLVT share, tile / top | at most 25% | 18.0% / 1.5% | `make check-vt`, `release_03` |
| Hand-off views read back | every view | pass at both levels | `make handoff`, `release_03` |
| Global route overflow, top | none before detailed routing | none | `route_top_09`, `release_03` |

## Status

Closed:
- Specification, interface description, review table, integration notes
  and own-check descriptions (`doc/`).
- Whole RTL at full size, its self-checking testbench with the named runs
  of the specification's test plan, coverage and the mutation bars.
- Both levels placed, routed, repaired by a scripted ECO stage on the routed
  database and streamed to GDS at 680 ps inside the frozen outlines, with
  every mode timed.
- The whole sign-off run at both levels (SIGNOFF PASS), from a clean
  checkout by `make signoff`.
- The top's power grid (specification, Power grid; `runs/ir_top_01.rst`).
- Global routing of the top with no overflow before detailed routing
  (`runs/route_top_09.rst`).
- Own checks: floorplan, slices, scan shift (also after an idle period
  and after a swath),
  four-state reset, SLVT, idle power on the routed netlists, flat timing,
  the clock plan across the hierarchy (insertion, bank lead, port
  registers), equivalence, the Booth proof and the hand-off views.

Open:
- Known weaknesses of the bench: at the top two mutants of the whole draw
  survive besides the Booth term (a spine write register's reset, mutant 0,
  and the spine column clock enable's reset term, 17), and four of the
  control draw (the column clock enable held on, 92; the tile's `age_q`
  reset, 99; the refill counter's clear, 102; the write packing's
  `load_word1`, 104), all above the bars. None of the six changes anything
  at the ports ([runs/bench_03.rst](runs/bench_03.rst)). The sequencer's row
  counter reaches its band bit 14 only after 16,384 bands, which no run
  affords. The RTL assertions of the sequencer and the banks fire from an
  unreset start, so `power_up` switches them off until reset.
- The ECO stage reads a tile register that drives a bank at its tile's
  clock pin plus a fixed 178 ps (the mean tile share of the flat clock
  check), since the top sees the tiles through their timing views. On the
  release layout it agreed with the flat check within 2.5 ps by bank, but
  the figure must be measured again if the tile's clock tree changes.
- The hand-off model's port slack differs from the block's own reading by
  up to 50 ps (the check's tolerance), because the model counts from the
  mean arrival and the block from one register near it.

## Building and testing

The test command is:

    make ci

It runs lint, sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks at both levels, synthesis and layout at full size through detailed
routing, the ECO stage and GDS with the route check in every mode, the
floorplan, scan and slice checks, sign-off's early run on each placed
database, the project's own reset, SLVT, idle-power and scan shift checks,
and the equivalence proofs of the last netlists and of the Booth mutant.
It also runs the scan shift after an idle period and after a swath. It runs in three lanes
side by side at a pinned 15 threads. `.ci/run` calls it on a clean clone; it
passed in 18 minutes (1,106 s) on a clean clone of commit 6524396 with an
empty `HOME` on this machine (15 cores), with the DEF checksums of the
release run `release_03` at both levels. The ECO's bank clock trials add about 9 minutes
to the layout lane.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole `signoff run` at each level (the tile first, recording each level's
figures in `runs/signoff.csv`), then the project's own checks, and writes
`build/signoff/summary.txt` with each verdict and each check by name. It
stops on the first failing build step. `make handoff` writes the views that
chip integration takes (GDS, LEF, Liberty at SS, TT and FF, netlists with and
without supply pins, SPEF, the SDC of every mode) under `build/handoff/` and
reads them back ([doc/integration.rst](doc/integration.rst)).

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make views`, `make images`, `make checks`, `make check_floorplan`,
`make equiv`, `make equiv-booth`, `make check-scan`, `make flat-timing`,
`make check-clock-tree`, `make model` (the Murphi models; needs the Debian
package rumur). The project's own checks are described in
[doc/checks.rst](doc/checks.rst).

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
| `tests/` | harnesses of the own checks and the Booth proof |
| `constraints/` | SDC by level and mode |
| `tools/` | synthesis script and the tool layer |
| `flow/` | layout and hand-off scripts, one per stage |
| `scripts/` | the project's own checks, the hand-off and release makefiles |
| `signoff/` | sign-off configuration and locked limits |
| `model/` | Murphi models of the bank protocol |
| `doc/` | specification, interface, design review, own checks, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
