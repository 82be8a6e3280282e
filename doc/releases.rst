Release notes
=============

Whipcord-DPC has had seven releases of one design, the engine tile
``dpc_tile`` and the top ``dpc_top`` with its 24 plane banks. Each release
has a tag and a release run.

=======  ======  ================  ===============================================
Release  Tag     Release run       Content
=======  ======  ================  ===============================================
1.5      v1.5    ``release_08``    release 1.4.1 with ECO 2 on its top: the APB
                                   block's views of the core survive an APB reset,
                                   and KERNEL sums are compared whole
1.4.1    v1.4.1  ``release_06``    release 1.4's threshold swap again, with a floor
                                   for each mode and corner, so that the top's
                                   test modes keep release 1.3's worst setup
1.4      v1.4    ``release_05``    release 1.3 with leakage recovered by threshold
                                   swaps on its routed tile and top
1.3      v1.3    ``release_04``    release 1.2 with ECO 1, a programmable dose
                                   ceiling, on its routed top
1.2      v1.2    ``release_03``    the tile and top of release 1.3 without the ECO
1.1      v1.1    ``release_02``    a top whose clock tree gave double spacing to
                                   the nets into the tiles' clock pins
1.0      v1.0    ``release_01``    the double spacing of release 1.1 and, besides,
                                   bank clocks set only at the clock tree stage
=======  ======  ================  ===============================================

RTL freeze is declared at commit c738550. From release 1.2 the RTL is
locked, and ECOs 1 and 2 change it only through their patches. The frozen outlines
are the ones that the specification gives in its Floorplan section:

=====  ===================  ============
Level  Outline (um)         Area (um2)
=====  ===================  ============
tile   69.066 x 95.850      6,620.0
top    474.660 x 318.060    150,970.4
=====  ===================  ============

The floorplan stage keeps these outlines, and the floorplan check compares
each die with them.

Release 1.5
-----------

Release 1.5 is release 1.4.1 with ECO 2 on its routed top (specification,
ECO 2; run record ``eco2_01``). The tile, its views and every base cell of
the top stay release 1.4.1's.

- The APB block's synchronizers of the core's ``ack``, ``done`` and reset
  levels have no reset. From the first access after an APB reset the block
  sees the core as it is, so START is refused while the old completion
  handshake is open or the core is in reset, and STATUS.CORE_RESET shows a
  core reset that began before the APB reset released (interface
  description, Registers and Writes that are refused).
- KERNEL compares ``2*K0 + 2*K1 + K2`` at its full width, so every sum other
  than 256 is refused.
- The ECO adds 42 cells and removes 23, moves none, and reroutes 224 nets.
  With ECO 1's stage settings (a slew margin of 25% and the router's noise
  cures) repair would have buffered 213 base nets, so ECO 2's stage keeps
  neither.
- The testbench patch adds the three cases to the ``apb``, ``apb_reset``
  and ``core_reset`` runs. Each fails on release 1.4.1's sources.

In the recorded whole runs (run record ``signoff_eco2_01``) sign-off gives
SIGNOFF PASS at ``dpc_tile_vt`` and ``dpc_top_eco2``. The top's frozen
table holds release 1.4.1's DEF (placement, clock tree, ports, pins, pin
order and outline) with the 23 removed gates excepted, and its goals allow no
moved cell and at most 188 added ones. Every slack at every mode and corner
lies within 0.25 ps of release 1.4.1's, the worst being the shift and capture
hold at FF (+5.8 against +6.1 ps). Every own check passes on ECO 2's top
(own checks, ECO 2), the equivalence proof after a rename of the six
synchronizer flops to their patched synthesis names.

The release run ``release_08`` (``make signoff`` on a clean clone of commit
ee4e1e4, 128 minutes) rebuilt releases 1.2, 1.3 and 1.4.1 and ECO 2's top
with the workspace's DEF checksums, gave SIGNOFF PASS with ``--release`` at
both levels with the recorded figures, passed DRC on a draw of seed 13 at
both levels (454 of the top's 1,536 windows with the default draw) and all
12 own checks, 16 of 16. After ee4e1e4 ``flow/eco_cones.py`` changed once,
with both ECOs' patches byte for byte the same, and the rest were documents.
Release 1.5 is the commit that records this run.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4's threshold swap on the same release 1.3
databases, with the stage changed in two ways (specification, Leakage
recovery; run record ``vt_02``):

- Each mode and corner whose worst slack lies above the guard band gets a
  floor: the endpoints within a window of that worst keep their slack, and
  no other endpoint enters the window. The windows come from the endpoint
  tables of the guard-band comparison. Release 1.4 bounded every path by
  the guard band alone and lost 56.1 ps of the top's worst setup in shift
  and capture; release 1.4.1 keeps release 1.3's +448.7 ps in sign-off and
  +360.7 ps in flat timing.
- A register's hold bound reads its data, scan and enable pins, not its
  output.

Every sign-off figure of slack, in every mode and corner at both levels,
lies within 0.4 ps of release 1.3's (run record ``signoff_vt_02``). At the
tile 6,911 cells changed flavor and at the top 6,070. Standard-cell leakage
at SS of the whole block fell 33.5% from release 1.3's (4,557 to 3,030 uW),
where the target is 40%. The release run ``release_06`` (``make signoff``
on a clean clone of commit 2ad1095) gives SIGNOFF PASS with ``--release``
at ``dpc_tile_vt`` and ``dpc_top_vt``, passes DRC on a draw of the unused
seed 13 at both levels and all 12 own checks, and rebuilds releases 1.2 and
1.3 with their DEF checksums. On a replaced machine, release run
``release_07`` (a clean clone of commit 862311d, where only documents had
changed) gave the same DEF checksums, sign-off figures and verdicts again.
Release 1.4's layouts come from its own checkout (``make signoff`` there,
as in ``release_05``); this checkout builds release 1.4.1 and releases 1.2
and 1.3.

Release 1.4
-----------

Release 1.4 takes leakage out of release 1.3 without changing its layout.
A scripted stage on each level's routed database moves cells to a higher
threshold flavor of the same footprint (SLVT to LVT to RVT) where every
path through them keeps its guard band in every mode at SS and FF
(specification, Leakage recovery). The clock network and the cells on the
paths from ``dose_ready`` keep their masters. No cell moves, none is added
or removed and no wire changes. The GDS of both levels is streamed anew, and
the tile's Liberty views are written anew from the swapped tile while its
LEF stays release 1.3's. The function is ECO 1's.

- At the tile 6,945 cells changed flavor and at the top 6,012. SLVT fell
  from 18.0% to 6.1% of the tile's cells and from 1.4% to 0.4% of the
  top's.
- Standard-cell leakage at SS, 0.63 V, 100 C, of the whole block (twelve
  tiles and the top's own cells, the banks left out) fell from 4,557 to
  3,056 uW, 32.9%. The target was 40%. At TT it fell 38.4%, and sign-off's
  leakage at TT fell from 0.0728 to 0.0443 mW at the tile.
- Sign-off gives SIGNOFF PASS at ``dpc_tile_vt`` and ``dpc_top_vt`` in the
  recorded whole runs (run record ``signoff_vt_01``), and again with
  ``--release`` in the release run ``release_05``, on a clean clone that
  also rebuilt releases 1.2 and 1.3 with their DEF checksums. Their ``[frozen]``
  tables hold release 1.3's DEF with every routing and via layer, and their
  goals allow no cell added, removed or moved, no net rerouted, no more
  power and less leakage than release 1.3.
- Setup and hold of ``func`` keep release 1.3's figures within 0.2 ps at
  both levels, in sign-off and in flat timing. The top's shift and capture
  setup fell from +448.7 to +392.6 ps, which the release's own rule of 1 ps
  does not allow.
- ECO 1's hold buffer in front of ``u_output.dose_data[22]`` comes from the
  ECO's functional hold repair, which padded ends that already met hold
  (run record ``vt_01``).
- The top's port paths keep 7 ps more than the guard band, because flat
  timing counts the ``bm`` link from its own registers, 17.7 ps after the
  mean. The first layout of the top had no such margin and read
  ``bm_ready`` at +3.4 ps in flat timing.
- DRC ran on each level's default draw and on a draw of seed 11 (run
  record ``vt_01``, DRC windows).

Release 1.3
-----------

Release 1.3 adds a programmable dose ceiling as a functional ECO on the
released top. Register DOSE_MAX (0x01C) caps every dose on ``dose_data`` at
its CEILING (interface description, section Dose ceiling). The ECO is a
scripted stage on the routed top of release 1.2. The RTL change is a patch
under ``eco/`` that make applies to a copy. The patched copy is synthesized,
its changed cones are brought into the routed database, and the new cells
take free sites without moving any placed cell (specification, section
ECO 1).

The release is the commit that follows the fourth release run (run record
``release_04``). That run was made from commit 734e311, and later commits
add its run records and change documents only. The same checkout still
builds the databases of release 1.2 (``make gds views``) with the DEF
checksums of ``release_03``, and ECO 1 starts from them. The tile's layout
is that of ``route_tile_02``, and the ECO's is that of ``eco1_01`` on the
top of ``route_top_09``.

In ``release_04`` the whole sign-off run with the command's release bars
(``--release``) ends in SIGNOFF PASS at the tile, at the release 1.2 top and
at the ECO's top. The DRC of both tops passes on a second draw of windows,
and all 15 own checks pass on the tile and the ECO's layout.

- The cap sits in the east spine. It is split into a compare by nibbles on
  the way into hop4 (in the banks for column 5) and a select on the way into
  hop5. It is not at the output because the output streamer's beat and port
  paths had 65 to 72 ps and 32 ps to spare at SS, and a cap there missed by
  305 ps (run record ``eco1_01``).
- The 3,567 cells that ECO 1 added lie along the east spine, in the banks of
  column 5 and in the APB block. The picture of the routed top is drawn by
  ``make eco1-image`` from its GDS and DEF, with the twelve tiles in two
  rows, the 24 banks beside the spine, the M9 supply straps and these cells
  as dots.
- ``dpc_tile``, ``dpc_top`` (release 1.2) and ``dpc_top_eco1`` (release 1.3)
  are signed off with ``--release``, each by a whole ``signoff run`` that
  ends in SIGNOFF PASS. The tops are run on the tile GDS of the same run.
- The ECO's sign-off run holds its frozen table (ports, pins, pin order,
  outline, placement and clock tree against the released DEF, with each of
  the 352 new registers and 302 removed gates listed) and its goals: 0 base
  cells moved, and 3,567 cells added of at most 5,090.
- Nothing stands in ``signoff/pending``, which is therefore absent.
- The release bars count only the top's bench at the tile, not the tile's
  own bench. The tile's mutants then stand at 26 of 30 and 19 of 20, above
  the bars, where the ordinary run gives 29 of 30 and 20 of 20.
- ``lock`` is not applicable in a clone without the locked limits beside it.
  In the project's workspace ``signoff run --only lock`` passes for all
  three configurations.

Contents
~~~~~~~~

- The specification, the interface description, the design review table
  (with the ECO's own review, E1 to E7), the integration notes and the
  description of the own checks.
- The whole RTL at full size and its self-checking testbench, with the named
  runs of the specification's test plan, coverage and the mutation bars. For
  ECO 1 there is a patch of each under ``eco/``, and the testbench's patch
  is written from the interface description.
- Both levels placed, routed, repaired by a scripted ECO stage on the routed
  database and streamed to GDS at 680 ps inside the frozen outlines, with
  every mode timed.
- ECO 1, the dose ceiling, as a scripted stage on the released routed top.
  The changed endpoints are proved by an SMT solver, routed nets are reused
  where proved equal, and no base cell moves. The new flops are in the top
  chains, and the stage does incremental routing, repair in every mode, fill
  and GDS (run record ``eco1_01``).
- The whole sign-off run with the release bars at the tile, the release 1.2
  top and the ECO's top (SIGNOFF PASS), from a clean checkout by
  ``make signoff``, and a second DRC draw at both tops.
- The own checks on the tile and the ECO's layout: floorplan, slices, scan
  shift (also after an idle period and after a swath), four-state reset,
  SLVT, idle power on the routed netlists, flat timing, the clock plan
  across the hierarchy, equivalence (the ECO's top against the patched RTL),
  the Booth proof and the hand-off views.

Further results
~~~~~~~~~~~~~~~

These results of release 1.3 are not targets of the specification, so the
README's targets table leaves them out.

============================  ==================  =====================================  ============================
Result                        Limit               Measured                               Source
============================  ==================  =====================================  ============================
Power at the workload, TT     none                446.7 mW with tiles and banks          sign-off ``power``,
                                                  (estimate)                             ``release_04``
Tile cells (LANES = 4)        about 26,000,       27,982 synthesized                     sign-off ``size``
                              limit plans 52,000
Top cells, own logic          about 30,000,       28,171 synthesized (patched RTL)       sign-off ``size``
                              limit plans 60,000
Hand-off views read back      every view          pass for the tile and the ECO's top    ``make handoff``,
                                                                                         ``release_04``
Global route overflow         none before         none in the release top, none in the   ``route_top_09``,
                              detailed routing    ECO's incremental route                ``eco1_01``
============================  ==================  =====================================  ============================

Estimates
~~~~~~~~~

Every timing figure of the tops, their power and their IR drop rest on the
bank macro's typical-only Liberty view (10% derate either way). In sign-off
they also rest on the tile's Liberty views. The IR drop takes each bank at
10.3 mW, which is its Liberty's power and the 3 mW that the limits add,
where the requirements take 3 mW. Idle power uses RTL activity without
glitches.

DRC coverage
~~~~~~~~~~~~

DRC at each top ran on 308 of its 1,536 windows in each of two draws (the
default and ``--seed 7``). The two draws shared about half their windows, so
each top was checked on about 470 windows, 31% of the die. At the tile DRC
ran on 36 of 70 windows. With the draws of releases 1.4 (seed 11) and 1.4.1
(seed 13), the union is 61 of 70 tile windows and 647 of 1,536 top windows
(42%), every draw passing (run record ``vt_02``). Six more draws on release
1.4.1's tile (``make drc-draws``) all pass and bring its own union to 69 of
70 windows; its upper right window was never drawn (run record
``drc_vt_01``). The top was not drawn again.

Release 1.2
-----------

Release 1.2 (run record ``release_03``) is the same tile and top as release
1.3 without the ECO. The RTL is locked from this release on. Its top's worst
func path, ``dose_ready`` to ``dose_data``, reads +35.4 ps in sign-off. The
checkout of release 1.3 still builds its databases, and
``make handoff-v1.2`` writes its hand-off views.

Release 1.1
-----------

Release 1.1 (run record ``release_02``) had a top whose clock tree gave
double spacing to the nets into the tiles' clock pins. That left 6 tracks
of global-route overflow for the detailed router to clear.

Release 1.0
-----------

Release 1.0 (run record ``release_01``) had the double spacing of release
1.1 and, besides, the bank clocks set only at the clock tree stage.

Known weaknesses
----------------

These stand open in release 1.5.

- **ECO 2 beyond its cones.** Besides the 24 cells of its patch, ECO 2's
  repair padded 10 base endpoints whose hold met within the router's
  coupling cushion and put one buffer on a ceiling net for the stage's setup
  margin, and the incremental route moved 224 nets (run record
  ``eco2_01``). With the noise cures off, the base's block inputs keep
  release 1.4.1's edges, which meet every limit.
- **ECO 2's tests.** With the mend the joint-reset sweep of ``core_reset``
  never has its first START taken, so its branch for a taken START ran only
  on release 1.4.1's RTL. The ``ack`` synchronizer's reset can't be seen at
  the ports (design review, ECO 2 review), so no run tells a mend without
  that part from the whole one. The APB reset sweep of ``apb_reset`` starts
  15.5 ns before the last beat, where release 1.4.1 already failed, so the
  lower edge of the faulty window was not found.
- **RTL timing figures.** ``make rtl-timing`` measures the first beat and
  the band time at LANES 4, 3 and 2, and the other figures at LANES 4
  only, on the RTL alone (run record ``rtl_timing_01``).

- **Leakage target.** Standard-cell leakage at SS is 33.5% below release
  1.3's, where the target is 40%. Four runs of the stage at the tile gave
  241.9 to 243.9 uW. What is left sits on cells whose paths lie within a
  swap's delay of the guard band, and on SLVT registers whose scan input
  has too little hold to let them slow down (run records ``vt_01`` and
  ``vt_02``). Moving other cells of the same paths to a faster flavor, to
  pay for slower ones, was not tried; the stage only raises thresholds.
- **Output port margin in the hand-off model.** The swap spent much of the
  slack of the top's output port paths. The hand-off model gives the chip
  +7.4 ps at SS on ``bm_ready`` (+37.2 ps worst in release 1.3, +2.3 ps at
  ``dose_valid`` in release 1.4), and the block's own reading in the view
  session +4.7 ps (integration notes). The top's port paths keep 22 ps in
  the flow's timer, and the view session reads them lower, as it did in
  release 1.3.
- **Floor windows from one comparison.** The floors' windows come from the
  guard-band comparison of release 1.3's layouts. The top's test-mode
  windows (77 and 43 ps) rest on sign-off and the flow counting port
  delays from different registers; a change of port reference or clock
  tree needs the comparison again (``make vt-guard`` makes it on release
  1.3's layouts, ``vt_guard_02``). The TT corner is not timed in the stage
  (sign-off's TT figures held within 0.1 ps).
- **Release 1.4 not rebuilt here.** The stage script of release 1.4.1
  replaces release 1.4's, so this checkout no longer builds release 1.4's
  layouts; the checkout of its release commit built them in ``release_05``.

- **Top bench survivors.** At the top, two mutants of the whole draw survive
  besides the Booth term: the reset of a spine write register (mutant 0)
  and the reset term of the spine column clock enable (mutant 18 in the
  ECO's draw). Four mutants of the control draw survive as well (92, 99, 102
  and 104). All of these are above the bars, and none of them changes
  anything at the ports (run record ``bench_03``).
- **Tile bench under the release bars.** The release bars leave out the
  tile's own bench. Four mutants that it kills then survive: the line buffer
  terms 14, 22 and 30 and the reset term of the tile clock gate (94). The
  tile stays above the bars.
- **Row counter.** The sequencer's row counter reaches its band bit 14 only
  after 16,384 bands, which no run affords.
- **Assertions before reset.** The RTL assertions of the sequencer and the
  banks fire from an unreset start, so ``power_up`` switches them off until
  reset.
- **ECO mutants.** The ECO's logic had one mutant drawn, a ceiling bit of
  the spine's copy stuck at 1, which ``test=passes`` caught. A low-nibble
  compare term, which only doses just above the ceiling expose, has not
  been drawn, so how well the bench finds such a fault is not measured.
- **Hold buffer on the dose port.** The ECO's hold repair put a 29 ps buffer
  in front of the port register ``u_output.dose_data[22]``. The top's worst
  func path, ``dose_ready`` to ``dose_data``, therefore reads +8.8 ps in
  sign-off (+8.7 ps in releases 1.4 and 1.4.1) against +35.4 ps in release 1.2. The
  buffer came from the 13th pass of the ECO's functional hold repair, which
  padded ends that already met hold, not from the round that times shift
  and capture (run record ``vt_01``). Limiting that repair to failing ends
  might give the margin back. It was not tried.
- **ECO registers.** The ECO's compare flags and ceiling copies add 336
  registers to the spine and banks, where a cap at the output would have
  needed none. No register stage at the output had room for the compare and
  select at SS (run record ``eco1_01``).
- **Repeated ECO steps.** The ECO stage repeats the release ECO's router
  check and reports and its clock tree walk. These stay in the frozen flow's
  scripts so that make rebuilds the databases of release 1.2 unchanged.
- **Fixed tile clock share.** The ECO stage of the release reads a tile
  register that drives a bank at its tile's clock pin plus a fixed 178 ps,
  the mean tile share of the flat clock check, because the top sees the
  tiles through their timing views. The figure must be measured again if
  the tile's clock tree changes.
- **Hand-off model port slack.** The hand-off model's port slack differs from
  the block's own reading by up to 50 ps (the check's tolerance), because
  the model counts from the mean arrival and the block from one register
  near it.
