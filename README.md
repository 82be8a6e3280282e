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

**Both levels are signed off.** In the release run `release_01` (`make
signoff` on a clean clone of commit 031aac4), the whole sign-off run ends in
SIGNOFF PASS at the tile ([runs/signoff_tile_04.rst](runs/signoff_tile_04.rst))
and then at the top on the same tile GDS
([runs/signoff_top_02.rst](runs/signoff_top_02.rst)). Of the project's own
15 checks, 14 pass and one fails: five of the 24 banks are clocked outside
the specification's 60 to 100 ps lead over their registers at SS (50.2 to
107.7 ps). That miss stays open (see Status).

**RTL freeze** is declared at commit c738550. The frozen outlines are
69.066 x 95.850 um (6,620.0 um2) for the tile and 474.660 x 318.060 um
(150,970.4 um2) for the top, as the specification's Floorplan section gives
them; the floorplan stage keeps them and the floorplan check compares the
die with them.

## Release 1.0

Release 1.0 is the commit that follows the release run
([runs/release_01.rst](runs/release_01.rst)), tagged `v1.0`. The run was made
from commit 031aac4; later commits change documents and run records, and
move the views' SDC copy into one shared script, after which the tile's views
and the top's hand-off views came out byte for byte the same.

- Signed off: `dpc_tile` and `dpc_top`, each by a whole `signoff run` that
  ends in SIGNOFF PASS, the top on the tile GDS of the same run. Nothing
  stands in `signoff/pending`, which is therefore absent.
- Not met: the project's clock check across the hierarchy fails on the bank
  clock lead at SS (five banks outside 60 to 100 ps). Hold and setup at the
  bank pins pass in flat timing (+21.4 ps of hold at FF, +27.4 ps of setup
  at SS).
- Estimates: every timing figure of the top, its power and its IR drop rest
  on the bank macro's typical-only Liberty view (10% derate either way) and,
  in sign-off, on the tile's Liberty views. The IR drop takes each bank at
  10.3 mW, its Liberty's power and the 3 mW that the limits add, where the
  requirements take 3 mW. Idle power uses RTL activity without glitches.
- DRC at the top ran on 308 of its 1,536 windows, a fifth, by the sign-off
  command's own rule; at the tile on 36 of 70.
- `lock` is not applicable in a clone without the locked limits beside it;
  in the project's workspace `signoff run --only lock` passes at both
  levels on commit 031aac4.

## Targets and results

Every figure below comes from the release run `release_01`: `make signoff` on
a clean clone of commit 031aac4, whose layouts are those of run record
[runs/route_top_07.rst](runs/route_top_07.rst). Later commits change no
layout (see Release 1.0). Top timing rests on the tile's views and on the
typical-only bank view, so top figures are estimates (see
[doc/integration.rst](doc/integration.rst), Estimates).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Band time (`bench_band_cycles`) | at most 1,536 cycles | 1,536 | sign-off `bench`, `goals` (top) |
| Every dose against the reference model | all runs | every named run passes (16 of 16 items of the top's `bench` check) | sign-off `bench` |
| Mutants caught, tile / top | 85%, control 70% | 29 of 30, 20 of 20 / 27 of 30, 16 of 20 | `signoff_tile_04`, `signoff_top_02` |
| Coverage, lines and branches | 90% | tile 100% and 98.4%; top 99.4% and 98.7% | `signoff_tile_04`, `signoff_top_02` |
| core_clk setup, tile / top, routed, SS | 0 ps | +14.7 ps / +19.0 ps | `signoff_tile_04`, `signoff_top_02` |
| Hold, tile / top, routed, worst corner | 0 ps | +7.7 ps / +7.8 ps | `signoff_tile_04`, `signoff_top_02` |
| Setup, top, shift and capture at SS | 0 ps | +475.3 ps | `signoff_top_02` |
| Flat timing across the levels | 0 ps | func SS setup +8.5 ps, FF hold +7.9 ps; every mode passes | `make flat-timing`, `release_01` |
| Clock insertion to tile flops, SS | at most 650 ps | 589.5 ps (top 360, tile 185) | `make check-clock-tree`, `release_01` |
| Bank clock lead over registers, SS | 60 to 100 ps | 50.2 to 107.7 ps, 5 of 24 outside (**open**) | `make check-clock-tree`, `release_01` |
| Port registers about their mean, SS | within 30 ps | bm 18.5 ps, dose 7.9 ps | `make check-clock-tree`, `release_01` |
| Port skew (sign-off), top | at most 34 ps | 23.5 ps | `signoff_top_02` |
| Static IR drop, tile | 0.4% | 0.24% | `signoff_tile_04` |
| Static IR drop, top, VDD / VSS | 1.6% | 0.87% / 0.95% at the bump pads | `signoff_top_02` |
| Power at the workload, TT | none | 445.7 mW with tiles and banks (estimate) | `signoff_top_02` |
| Idle power against full load | at most 15% | 0.9% (2.65 of 280.3 mW, routed netlists) | `make check-idle-power`, `release_01` |
| Die area, tile / top | 6,620.0 / 150,970.4 um2 | 6,620.0 / 150,970.4 um2 | sign-off `goals` |
| Router violations, DRC | 0 | 0 and 0 at both levels (top DRC on a fifth of its windows) | `signoff_tile_04`, `signoff_top_02` |
| LVS (metal traced to cell pins), equivalence | clean, proved | pass at both levels | sign-off `lvs`, `equiv`; `make equiv` |
| Crossings | every one synchronized or listed | 908 at the top, all pass | `signoff_top_02` |
| Scan shift through every chain | exact | 16 tile chains, 4 + 192 top chains | `make check-scan`, `release_01` |
| Tile cells (LANES = 4) | about 26,000; limit plans 52,000 | 27,982 synthesized | `signoff_tile_04` |
| Top cells, own logic | about 30,000; limit plans 60,000 | 25,628 synthesized; 361,202 over both levels | `signoff_top_02` |
| Utilization, tile / top | 68% / 62% | 68% / 62% | `make check_floorplan`, `release_01` |
| Slice flops within one row of plan | all | all (`make dpc_tile_check_slices`) | `release_01` |
| SLVT share, tile / top | at most 25% | 18.0% / 1.7% | `make check-vt`, `release_01` |
| Hand-off views read back | every view | pass at both levels | `make handoff`, `release_01` |
| Global route overflow, top | none before detailed routing | 6 tracks on 4 edges (**open**) | `route_top_07` |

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
- Own checks: floorplan, slices, scan shift, four-state reset, SLVT, idle
  power on the routed netlists, flat timing, equivalence, the Booth proof
  and the hand-off views.

Open:
- Bank clock lead: five banks at 50.2, 102.7, 103.4, 106.2 and 107.7 ps
  against 60 to 100 ps at SS. The gates are tapped at the clock tree stage,
  and routing moves the leads by up to 16 ps; a cure needs the taps set
  again on the routed clock nets ([runs/route_top_07.rst](runs/route_top_07.rst)).
- Global routing ends with 6 tracks over on 4 gcell edges, two at the clock
  pins of tiles 6 and 7 under an M7 supply strap; detailed routing clears
  them, and the one trial of a keep-out made it worse
  ([runs/route_top_06.rst](runs/route_top_06.rst)).
- Known weaknesses of the bench: at the top two mutants of the whole draw
  survive besides the Booth term (a spine write register's reset, mutant 0,
  and the spine column clock enable's reset term, 17), and four of the
  control draw (the column clock enable held on, 92; the tile's `age_q`
  reset, 99; the refill counter's clear, 102; the write packing's
  `load_word1`, 104), all above the bars. None of the six changes anything
  at the ports ([runs/bench_03.rst](runs/bench_03.rst)). The sequencer's row
  counter reaches its band bit 14 only after 16,384 bands, which no run
  affords. The RTL
  assertions of the sequencer and the banks fire from an unreset start, so
  `power_up` switches them off until reset.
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
It runs in three lanes side by side at a pinned 15 threads. `.ci/run` calls
it on a clean clone; it passed in 15 minutes (908 s) on a clean clone of
commit c68dd3a with an empty `HOME` on this machine (15 cores).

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
