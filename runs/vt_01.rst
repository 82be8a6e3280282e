Leakage recovery by threshold swap
==================================

The threshold swap of release 1.4 on release 1.3's routed tile
(``route_tile_02``, DEF e6ea5c0d2449b4a078eb59917e84e2b9) and ECO 1's routed
top (``eco1_01``, DEF 097c00d8f611bf647a45899b8818c5b2), built with ``make
vt-gds vt-tile-views vt-route-check`` at commit 306b8e6 and checked with ``make
vt-checks check-leakage``. The stage, its bounds and its guard band are
described in the specification (Leakage recovery), and the guard band is
derived in ``vt_guard_01``. Leakage figures come from the own leakage check
on the routed netlists, state-averaged at each corner, with the banks left
out. Sign-off's figures are from the whole runs of ``signoff_vt_01``
(``make signoff-record``).

Before and after
----------------

==============================================  ==================  ==================
Figure                                          Release 1.3         Release 1.4
==============================================  ==================  ==================
Leakage at SS, 100 C, tile                      363.11 uW           243.72 uW (-32.9%)
Leakage at SS, 100 C, top's own cells           199.94 uW           131.38 uW (-34.3%)
Leakage at SS, 100 C, block (12 tiles + top)    4,557.3 uW          3,056.1 uW (-32.9%)
Leakage at TT, 25 C, tile / top's own cells     51.12 / 21.64 uW    31.58 / 12.25 uW
Leakage at TT, block                            635.1 uW            391.3 uW (-38.4%)
Sign-off leakage_power_mw, tile (TT)            0.0728 mW           0.0443 mW
Sign-off power_mw at the workload, tile (TT)    13.700 mW           13.597 mW
Sign-off leakage_power_mw, top (TT)             3.1215 mW           3.1078 mW
Sign-off power_mw at the workload, top (TT)     446.71 mW           445.40 mW
SLVT share, tile / top                          18.0% / 1.4%        6.1% / 0.4%
Setup, func at SS, sign-off, tile / top         +14.7 / +8.8 ps     +14.9 / +8.7 ps
Hold, worst corner, sign-off, tile / top        +7.7 / +6.0 ps      +7.7 / +6.0 ps
Setup, shift at SS, sign-off, tile              +2,263.6 ps         +2,263.6 ps
Setup, shift and capture at SS, sign-off, top   +448.7 ps           +392.6 ps
Flat timing, func setup at SS                   +5.0 ps             +5.1 ps
Flat timing, hold at SS / FF                    +26.0 / +7.9 ps     +25.8 / +7.9 ps
Flat timing, shift and capture setup at SS      +360.7 ps           +305.8 ps
Clock insertion to tile flops, SS               589.8 ps            589.8 ps
Bank lead over registers, SS / FF               72.6 to 93.2 /      72.6 to 93.2 /
                                                38.0 to 59.1 ps     38.0 to 59.1 ps
Port registers about their mean, bm / dose      21.3 / 6.2 ps       21.3 / 6.2 ps
IR drop, tile                                   0.237%              0.236%
IR drop, top, VDD / VSS                         0.87% / 0.95%       0.87% / 0.95%
Idle power against full load                    1.0%                0.8% (2.262 of
                                                                    279.150 mW)
==============================================  ==================  ==================

Release 1.3's sign-off figures are those of ``release_04``, its flat, clock
and idle figures those of the same run's own checks. Sign-off's power is at
TT, where leakage is about a seventh of SS's, and the banks and the tiles'
own runs are in the top's figure.

Cells by flavor
---------------

========  =======  ===============  ===============  ===============
Level     Release  RVT              LVT              SLVT
========  =======  ===============  ===============  ===============
tile      1.3      16,741 (49.5%)   11,015 (32.6%)   6,084 (18.0%)
tile      1.4      21,163 (62.5%)   10,620 (31.4%)   2,057 (6.1%)
top       1.3      42,956 (85.6%)   6,537 (13.0%)    692 (1.4%)
top       1.4      48,790 (97.2%)   1,170 (2.3%)     225 (0.4%)
========  =======  ===============  ===============  ===============

======  ============  ============  ============  ============
Level   Logic SL>L    Logic SL>R    Logic L>R     Flops
======  ============  ============  ============  ============
tile    2,497         1,504         2,908         36 (26 SL>L, 10 L>R)
top     173           289           5,500         50 (5 SL>L, 45 L>R)
======  ============  ============  ============  ============

At the tile 6,945 cells changed flavor, 1,272 swaps were undone after their
batch and 11,256 candidates were held back by slack. At the top 6,012
changed, 871 were undone and 296 held back; 730 clock-network cells and 180
cells on the paths from ``dose_ready`` kept their masters. Every DEF line
but the changed masters is the release's, and so is every wire of the SPEF.
The tile's LEF of release 1.4 equals release 1.3's (``make vt-tile-lef``).

What stopped further swaps
--------------------------

The 40% target for the block's leakage at SS is missed: the cut is 32.9%.
Of the tile's remaining 212 uW in SLVT and LVT cells, 162 uW sits in cells
with less than 25 ps of setup at SS, where the 15 ps guard and a swap's
added delay (5 to 15 ps) leave no room. The cells with most to save that
were held back are SLVT scan flops of the lanes' taps and kernels, 0.33 uW
each::

    g_lane[3].g_tap[3].g_edge.near_q  SDFHx4_ASAP7_75t_SL  saves 334.8 nW
      -> g_lane[3].u_lane.hprod_right2_q[17]   setup +50.1 ps
    g_lane[0].g_tap[0].g_edge.near_q  SDFHx4_ASAP7_75t_SL  saves 334.3 nW
      -> g_lane[0].u_lane.hprod_left2_q[23]    setup +49.5 ps
    g_lane[3].u_lane.k1_q[4]          SDFHx4_ASAP7_75t_SL  saves 328.6 nW
      -> g_lane[3].u_lane.hprod_left1_q[23]    setup +61.7 ps

These registers were held by the hold bound, not by setup: the check took
the worst hold slack of every pin, and the output pin's (13.6 ps at
``near_q``) is that of the paths that the register launches, which a slower
register only lengthens. Their data pins keep 28 to 42 ps of hold. A trial
that swapped all 152 SLVT registers of the tile to LVT at once lost up to
22.8 ps of setup on the products' registers (``vprod_centre_q``,
``hprod_centre_q``), and lowered the hold slack of 94 endpoints by up to
2.2 ps (``job_first_q``).

Three attempts at the tile, each a whole run of the stage with the same
bounds, gave nearly the same figure:

=====  ===========================================================  ==============
Run    Change                                                       Tile at SS
=====  ===========================================================  ==============
1      hold bound on every candidate                                243.9 uW
2      hold bound on registers only, since a slower gate only adds  243.7 uW
       to the hold slack of its paths (the stage as released)
3      as 2, then a second pass over every held cell on its slack   243.6 uW
       alone, judged by the timing after each batch: 13,558 tried,
       7 kept
=====  ===========================================================  ==============

Run 3's second pass also tried the held registers without the hold bound,
and kept 7 cells in all. A smaller setup guard is not taken, because the tile's
worst setup in sign-off may lose at most 1 ps (specification, Leakage
recovery).

The top's port paths
--------------------

The first layout of the top kept no port margin. Flat timing then read
``bm_ready`` at +3.4 ps, below release 1.3's flat worst of +5.0 ps, where the
flow read +19.2 ps (+62.8 ps in release 1.3)::

    u_reset_sync_west.stage2 -> bm_ready (output)        flat  +3.4 ps
      _28724_ AND2x4 SL>L, max_length13332 BUFx6f SL>R, rebuffer9049 BUFx12f L>R,
      load_slew13389 BUFx10 L>R, u_reset_sync_west.u_out_nand L>R

The flat check counts the ``bm`` budgets from the link's own registers,
clocked 17.7 ps after the mean of every register, from which the flow
counts. The top's port paths now keep 7 ps over the guard, 22 ps in the
flow, and flat timing reads +5.1 ps at SS.

The test modes
--------------

The top's worst setup in shift and capture fell from +448.7 to +392.6 ps in
sign-off, and from +360.7 to +305.8 ps in flat timing, on the test-mode path
from ``core_rst_n`` through the east reset synchronizer's bypass to
``dose_valid`` (2 ns in and 2 ns out of the 5 ns test period). The path
kept far more than its 22 ps port bound, so its cells swapped
(``u_reset_sync_east.u_out_nand`` SLVT to RVT among them). Release 1.4 asks
that no mode's worst slack fall by more than 1 ps, and the stage bounds a
path only by the guard band. This stays open: the fix is a floor for each
mode and corner at its worst slack before the swap, which would keep this
path's cells as they are. It was not tried.

ECO 1's hold buffer
-------------------

The hold buffer in front of ``u_output.dose_data[22]`` (``eco1_hold24730``,
29 ps at SS), which took ``dose_ready`` to ``dose_data`` from +35.4 to
+8.8 ps in sign-off, comes from ECO 1's functional repair round, not from
the round that times shift and capture. Its number falls in the first block
of hold buffers (24624 to 24813, 187 buffers, ``10_eco.log`` line 169), and
a rerun of the ECO stage, which matched the original, inserted it in the
13th pass of that round's hold repair. At that point the pin met hold in
``func`` by 25.6 ps at FF and 42.1 ps at SS, against a 3 ps margin. The pass
padded ends that already met hold, and at this pin it cut setup at SS from
38.3 to 7.3 ps in the flow's timer. Confining the test-mode round would
therefore not restore the margin. Limiting the functional round's hold
repair to failing ends might, but it was not tried, and release 1.4 keeps
ECO 1's layout. The swap keeps every cell on the paths from ``dose_ready``
and every load of their nets; the flow's timer reads
``u_output.dose_data[22]`` at +6.17 ps before and +6.08 ps after, the
0.09 ps coming from the clock arrival of the register that the SDC takes as
the port reference.

DRC windows
-----------

Each layout is new where the flavors' implant shapes changed, which is
nearly everywhere, so DRC ran on each level's default draw in the recorded
sign-off runs (``signoff_vt_01``) and on a draw of seed 11, never used
before, in the release run. ``scripts/drc_windows.py`` places each window
of a draw on the die's grid (7 by 10 at the tile, 48 by 32 at the top) by
the median centre of its small shapes:

==================================  =============  =====================
Draw                                Windows        Union with the above
==================================  =============  =====================
tile, release 1.3, default          36 of 70       36
tile, release 1.4, default          36 of 70       36 (the same windows)
tile, release 1.4, seed 11          36 of 70       54 (77%)
top, release 1.3, default           308 of 1,536   308
top, release 1.3, seed 7            308 of 1,536   463
top, release 1.4, default           308 of 1,536   463 (the same windows)
top, release 1.4, seed 11           308 of 1,536   576 (38%)
==================================  =============  =====================

Every draw passed, the seed 11 draws in ``release_05``. The seed 11 draw
added 18 windows at the tile and 113 at the top to those that release 1.3
had checked. At the tile release 1.4's two draws covered 54 of 70 windows;
at the top the union of release 1.4's own two draws was not counted.

Not checked
-----------

- Leakage is Liberty's, weighted by default state probabilities, and the
  banks' is left out.
- The guard band covers the flow's timer against sign-off and flat timing
  on sign-off's worst endpoints only (``vt_guard_01``). ``bm_ready`` was
  outside them, and only the flat check showed its larger difference.
- The register hold check of the stage reads every pin, and so holds back
  registers whose launched paths are short; run 3 shows that the figure
  does not move when it is lifted.
