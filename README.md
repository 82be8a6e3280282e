# Whipcord-DPC

Whipcord-DPC is the dose proximity corrector of one exposure head in a laser
direct imager's data-path ASIC. It takes the rasterizer's target bitmap in
bands of 64 rows by 192 columns, corrects every pixel's dose over up to three
passes of a 5 by 5 blur, and streams an 8-bit dose per pixel to the modulator
formatter. It is built in ASAP7 for 1.47 GHz (680 ps) as a top level,
`dpc_top`, with 24 plane banks (`fakeregfile_128x64`) and twelve copies of one
hardened engine tile, `dpc_tile`.

![Routed top of ECO 1: tiles and banks outlined over the M9 supply straps, with the ECO's added cells as green dots](doc/img/dpc_top_eco1_layout.png)

The routed top of release 1.3 (474.660 x 318.060 um), drawn by
`make eco1-image` from its GDS and DEF: the twelve tiles in two rows, the 24
banks beside the spine, the M9 supply straps, and as dots the 3,567 cells
that ECO 1 added, along the east spine, in the column 5 banks and in the APB
block.

**Release 1.3 adds a programmable dose ceiling as a functional ECO on the
released top, and the tile, the top and the ECO's top are signed off.**
Register DOSE_MAX (0x01C) caps every dose on `dose_data` at its CEILING
([doc/interface.rst](doc/interface.rst), Dose ceiling). The ECO is a scripted
stage on the routed top of release 1.2: the RTL change is a patch under
`eco/` that make applies to a copy, the patched copy is synthesized, its
changed cones are brought into the routed database, and the new cells take
free sites without moving any placed cell
([doc/spec.rst](doc/spec.rst), ECO 1). In the release run `release_04`
(`make signoff` on a clean clone of commit 734e311), the whole sign-off run
with the command's release bars (`--release`) ends in SIGNOFF PASS at the
tile, at the release 1.2 top and at the ECO's top, the DRC of both tops
passes on a second draw of windows, and all 15 own checks pass on
the tile and the ECO's layout ([runs/release_04.rst](runs/release_04.rst)).

**RTL freeze** is declared at commit c738550, and the RTL is locked at
release 1.2: ECO 1 changes it only through its patch. The frozen outlines
are 69.066 x 95.850 um (6,620.0 um2) for the tile and 474.660 x 318.060 um
(150,970.4 um2) for the top, as the specification's Floorplan section gives
them; the floorplan stage keeps them and the floorplan check compares the
die with them.

## Release 1.3

Release 1.3 is the commit that follows the fourth release run
([runs/release_04.rst](runs/release_04.rst)), tagged `v1.3`. The run was
made from commit 734e311; later commits add its run records and change
documents only. The same checkout still builds release 1.2's databases
(`make gds views`), with the DEF checksums of `release_03`, and ECO 1
starts from them.

- The cap sits in the east spine, split into a compare by nibbles on the way
  into hop4 (in the banks for column 5) and a select on the way into hop5,
  because the output streamer's beat and port paths had 65 to 72 ps and
  32 ps to spare at SS and a cap there missed by 305 ps
  ([runs/eco1_01.rst](runs/eco1_01.rst)).
- Signed off with `--release`: `dpc_tile`, `dpc_top` (release 1.2) and
  `dpc_top_eco1` (release 1.3), each by a whole `signoff run` that ends in
  SIGNOFF PASS, the tops on the tile GDS of the same run. The ECO's run
  holds its frozen table (ports, pins, pin order, outline, placement and
  clock tree against the released DEF, with each of the 352 new registers
  and 302 removed gates listed) and its goals: 0 base cells moved and 3,567
  cells added of at most 5,090. Nothing stands in `signoff/pending`, which
  is therefore absent.
- The release bars count only the top's bench at the tile, not the tile's
  own bench: the tile's mutants then stand at 26 of 30 and 19 of 20, above
  the bars, where the ordinary run gives 29 of 30 and 20 of 20.
- Estimates: every timing figure of the tops, their power and their IR
  drop rest on the bank macro's typical-only Liberty view (10% derate
  either way) and, in sign-off, on the tile's Liberty views. The IR drop
  takes each bank at 10.3 mW, its Liberty's power and the 3 mW that the
  limits add, where the requirements take 3 mW. Idle power uses RTL
  activity without glitches.
- DRC at each top ran on 308 of its 1,536 windows in each of two draws
  (the default and `--seed 7`), which shared about half their windows, so
  each top was checked on about 470 windows, 31% of the die; at the tile on
  36 of 70.
- `lock` is not applicable in a clone without the locked limits beside it;
  in the project's workspace `signoff run --only lock` passes for all three
  configurations.

Release 1.2 (tag `v1.2`, run `release_03`) is the same tile and top without
the ECO. Release 1.1 (tag `v1.1`, run `release_02`) had a top whose clock
tree gave double spacing to the nets into the tiles' clock pins, which left
6 tracks of global-route overflow for the detailed router to clear. Release
1.0 (tag `v1.0`, run `release_01`) had, besides, the bank clocks set only at
the clock tree stage.

## Targets and results

Every figure below comes from the release run `release_04`: `make signoff`
on a clean clone of commit 734e311. The tile's layout is that of
`route_tile_02`, the ECO's that of [runs/eco1_01.rst](runs/eco1_01.rst) on
the top of `route_top_09`. "Top" is the ECO's top, the product of release
1.3. Top timing rests on the tile's views and on the typical-only bank view,
so top figures are estimates (see [doc/integration.rst](doc/integration.rst),
Estimates).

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
| Power at the workload, TT | none | 446.7 mW with tiles and banks (estimate) | sign-off `power`, `release_04` |
| Idle power against full load | at most 15% | 1.0% (2.68 of 281.4 mW, routed netlists) | `make eco1-check-idle-power`, `release_04` |
| Die area, tile / top | 6,620.0 / 150,970.4 um2 | 6,620.0 / 150,970.4 um2 | sign-off `goals` |
| Router violations, DRC | 0 | 0 and 0 at each level (each top on two draws of a fifth of its windows) | sign-off `routing`, `drc`, `release_04` |
| LVS (metal traced to cell pins), equivalence | clean, proved | pass at each level; the ECO's top proved against the patched RTL | sign-off `lvs`, `equiv`; `make eco1-equiv` |
| Crossings | every one synchronized or listed | all pass, DOSE_MAX in the qualified configuration | sign-off `crossings`, `release_04` |
| Scan shift through every chain | exact | 16 tile chains, 4 + 192 top chains, also after idle and after a swath | `make eco1-check-scan`, `check-scan-tile` |
| Tile cells (LANES = 4) | about 26,000; limit plans 52,000 | 27,982 synthesized | sign-off `size` |
| Top cells, own logic | about 30,000; limit plans 60,000 | 28,171 synthesized (patched RTL) | sign-off `size` |
| Utilization, tile / top | 68% / 62% | 68% / 62% (cell area at scan swap; the ECO's cells are not counted) | floorplan checks, `release_04` |
| Scan chains of the top within 10% | 10% | 2,622 to 2,690 flops (2.6% apart) | `make eco1-check-floorplan` |
| Slice flops within one row of plan | all | all (`make dpc_tile_check_slices`) | `release_04` |
| SLVT share, tile / top | at most 25% | 18.0% / 1.4% | `make eco1-check-vt`, `release_04` |
| Hand-off views read back | every view | pass for the tile and the ECO's top | `make handoff`, `release_04` |
| Global route overflow | none before detailed routing | none in the release top; none in the ECO's incremental route | `route_top_09`, `eco1_01` |

## Status

Closed:
- Specification, interface description, review table (with the ECO's own
  review, E1 to E7), integration notes and own-check descriptions (`doc/`).
- Whole RTL at full size, its self-checking testbench with the named runs
  of the specification's test plan, coverage and the mutation bars; for
  ECO 1 a patch of each under `eco/`, the testbench's written from the
  interface description.
- Both levels placed, routed, repaired by a scripted ECO stage on the routed
  database and streamed to GDS at 680 ps inside the frozen outlines, with
  every mode timed.
- ECO 1, the dose ceiling, as a scripted stage on the released routed top:
  the changed endpoints proved by an SMT solver, routed nets reused where
  proved equal, no base cell moved, new flops in the top chains, incremental
  routing and repair in every mode, fill and GDS
  ([runs/eco1_01.rst](runs/eco1_01.rst)).
- The whole sign-off run with the release bars at the tile, the release 1.2
  top and the ECO's top (SIGNOFF PASS), from a clean checkout by
  `make signoff`, and a second DRC draw at both tops.
- Own checks on the tile and the ECO's layout: floorplan, slices, scan
  shift (also after an idle period and after a swath), four-state reset,
  SLVT, idle power on the routed netlists, flat timing, the clock plan
  across the hierarchy, equivalence (the ECO's top against the patched
  RTL), the Booth proof and the hand-off views.

Open:
- Known weaknesses of the bench: at the top two mutants of the whole draw
  survive besides the Booth term (a spine write register's reset, mutant 0,
  and the spine column clock enable's reset term, 18 in the ECO's draw),
  and four of the control draw (92, 99, 102, 104), all above the bars, none
  of which changes anything at the ports
  ([runs/bench_03.rst](runs/bench_03.rst)). At the tile, the release bars
  leave out the tile's own bench, and four mutants that it kills then
  survive (line buffer terms 14, 22 and 30 and the tile clock gate's reset
  term 94, above the bars). The sequencer's row counter reaches its band bit
  14 only after 16,384 bands, which no run affords. The RTL assertions of
  the sequencer and the banks fire from an unreset start, so `power_up`
  switches them off until reset.
- The ECO's logic had one mutant drawn (a ceiling bit of the spine's copy
  stuck at 1, caught by `test=passes`); a low-nibble compare term that only
  doses just above the ceiling expose has not been drawn, so how well the
  bench finds such a fault is not measured.
- The ECO's hold repair put a 29 ps buffer in front of the port register
  `u_output.dose_data[22]`, so the top's worst func path, `dose_ready` to
  `dose_data`, reads +8.8 ps in sign-off against +35.4 ps in release 1.2. Of
  its 234 hold buffers, 47 came from the round that times shift and capture
  in extra scenes of one session, where port delays read wrong. Which round
  added this buffer was not traced, so confining that round to the new scan
  hops may or may not give the margin back; it was not tried
  ([runs/eco1_01.rst](runs/eco1_01.rst)).
- The ECO's compare flags and ceiling copies add 336 registers to the spine
  and banks, where a cap at the output would have needed none, because no
  register stage there had room for the compare and select at SS
  ([runs/eco1_01.rst](runs/eco1_01.rst)).
- The ECO stage repeats the release ECO's router check and reports and its
  clock tree walk, which stay in the frozen flow's scripts so that make
  rebuilds release 1.2's databases unchanged.
- The ECO stage of the release reads a tile register that drives a bank at
  its tile's clock pin plus a fixed 178 ps (the mean tile share of the flat
  clock check), since the top sees the tiles through their timing views; the
  figure must be measured again if the tile's clock tree changes.
- The hand-off model's port slack differs from the block's own reading by
  up to 50 ps (the check's tolerance), because the model counts from the
  mean arrival and the block from one register near it.

## Building and testing

The test command is:

    make ci

It runs lint, sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks at both levels and for ECO 1 on its patched sources, synthesis and
layout at full size through detailed routing, the release ECO stage and GDS
with the route check in every mode, ECO 1 on the routed top with its route
check and equivalence proof, the floorplan, scan and slice checks, sign-off's
early run on each placed database, the project's own reset, SLVT,
idle-power and scan shift checks, and the equivalence proofs of the last
netlists and of the Booth mutant. It runs in three lanes side by side at a
pinned 15 threads. `.ci/run` calls it on a clean clone; it passed in
33 minutes (1,964 s) on a clean clone of commit 3e513b8, the release 1.3
records included, with an empty `HOME` on this machine (15 cores).

`make signoff` rebuilds both levels from a clean checkout to GDS and ECO 1 on
the released top, runs the whole `signoff run --release` for the tile, the
top and the ECO (the tile first), a second DRC draw (`--seed 7`) at both
tops, then the project's own checks on the tile and the ECO's layout, and
writes `build/signoff/summary.txt` with each verdict and each check by name.
It stops on the first failing build step. A release run can't record, so
`make signoff-record` writes `runs/signoff.csv` from whole runs beforehand.
`make handoff` writes the views that chip integration takes (GDS, LEF,
Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the
SDC of every mode) of the tile and the ECO's top under `build/handoff/` and
reads them back ([doc/integration.rst](doc/integration.rst));
`make handoff-v1.2` writes release 1.2's.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make views`, `make images`, `make checks`, `make check_floorplan`,
`make equiv`, `make equiv-booth`, `make check-scan`, `make flat-timing`,
`make check-clock-tree`, `make model` (the Murphi models; needs the Debian
package rumur), and for ECO 1 `make eco1-src`, `eco1-synth`, `eco1-layout`,
`eco1-gds`, `eco1-route-check`, `eco1-frozen`, `eco1-image` and
`eco1-checks`. The project's own checks are described in
[doc/checks.rst](doc/checks.rst).

The project needs these installed tools:
- `signoff`, the sign-off command; only its SIGNOFF PASS counts as signed off.
- The team's synthesis, layout, simulation and equivalence tools, whose
  versions and steps are in [tools/README.rst](tools/README.rst).
- OpenROAD and KLayout for pictures and the GDS, Verilator, the ASAP7
  platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and for ECO 1 the SMT
  solver Z3 and `patch` (Debian packages `z3` and `patch`, which `.ci/run`
  installs where they are missing).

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
| `signoff/` | sign-off configuration and locked limits, the ECO's with its frozen table |
| `eco/` | ECO 1: the RTL and testbench patches, the patched design description, the stage's make include and the own checks on its layout |
| `model/` | Murphi models of the bank protocol |
| `doc/` | specification, interface, design review, own checks, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
