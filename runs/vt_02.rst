Threshold swap with floors by mode and corner (release 1.4.1)
=============================================================

The threshold swap of release 1.4.1 on the same inputs as ``vt_01``:
release 1.3's routed tile (``route_tile_02``, DEF e6ea5c0d) and ECO 1's
routed top (``eco1_01``, DEF 097c00d8). Built with ``make vt-gds
vt-tile-views vt-route-check`` at commit e1d18c9 (8 threads) and checked
with ``make vt-checks check-leakage``. The stage differs from release 1.4's
in three ways (specification, Leakage recovery):

- a floor for each mode and corner whose worst slack lies above the guard:
  endpoints within a window of that worst keep their slack (less 0.1 ps),
  and no other endpoint may fall into the window; the windows come from the
  endpoint tables of ``vt_guard_01``;
- a register's hold bound reads its data, scan and enable pins only, not
  its output, whose hold slack is that of the paths it launches;
- the forward and backward netlist walks are one procedure with a
  direction (no change in what they find: 1,332 port path cells at the
  tile, 3,061 at the top and 180 cells kept on the ``dose_ready`` paths,
  as in release 1.4).

The DEFs written are ``dpc_tile`` 75c2d8d233625d2978b52bee52f65a15 and
``dpc_top`` 1688feb98984372a4826fb4bb5b116f5. A run of both stages at 4
threads, before the recorded one, wrote the same two DEFs.
Leakage figures come from the own leakage check on the routed netlists,
sign-off's from the whole runs of ``signoff_vt_02`` (``make
signoff-record``).

Floors
------

The stage's report lists the floors that it set (worst slack in the flow's
session, window edge, endpoints inside the window):

=====  ===================  ===========  ===========  =========
Level  Scene and check      Worst (ps)   Edge (ps)    Endpoints
=====  ===================  ===========  ===========  =========
tile   func SS hold         +26.0        +30.0        9
tile   func FF setup        +141.2       +147.2       1
tile   shift SS setup       +2,288.8     +2,306.8     12
tile   shift FF setup       +2,389.2     +2,405.2     21
top    func SS hold         +26.9        +36.9        83
top    func FF setup        +137.9       +142.9       4
top    shift SS setup       +606.7       +683.7       1
top    shift FF setup       +798.7       +841.7       2
top    capture SS setup     +603.5       +680.5       1
top    capture FF setup     +797.0       +840.0       2
=====  ===================  ===========  ===========  =========

Every other scene and check had its worst below the guard (setup at SS in
``func``, hold at FF, and hold in the test modes, which the stage's
session of every mode reads down to -13.3 ps at the top), so the guard
rows hold it. The stage's session reads the top's test-mode port paths
higher than a session of one mode does (+606.7 ps against +374.0 ps in
shift at SS), so the route check's sessions of one mode each measure the
result.

Before and after
----------------

==============================================  ==================  ==================  ==================
Figure                                          Release 1.3         Release 1.4         Release 1.4.1
==============================================  ==================  ==================  ==================
Leakage at SS, 100 C, tile                      363.11 uW           243.72 uW           241.88 uW (-33.4%)
Leakage at SS, 100 C, top's own cells           199.94 uW           131.38 uW           127.93 uW (-36.0%)
Leakage at SS, 100 C, block (12 tiles + top)    4,557.3 uW          3,056.1 uW          3,030.4 uW (-33.5%)
Leakage at TT, 25 C, tile / top's own cells     51.12 / 21.64 uW    31.58 / 12.25 uW    31.23 / 11.70 uW
Leakage at TT, block                            635.1 uW            391.3 uW            386.5 uW (-39.1%)
SLVT share, tile / top                          18.0% / 1.4%        6.1% / 0.4%         6.1% / 0.4%
Route check, func setup at SS, tile / top       +9.6 / +5.0 ps      +9.7 / +5.1 ps      +9.7 / +5.1 ps
Route check, shift setup at SS, top             +374.0 ps           +319.1 ps           +374.1 ps
Route check, worst hold, tile / top             +7.9 / +9.3 ps      +7.9 / +9.3 ps      +7.9 / +9.3 ps
Flat timing, func setup at SS / FF              +5.0 / +138.7 ps    +5.1 ps / n/a       +5.1 / +138.7 ps
Flat timing, shift and capture setup, SS / FF   +360.7 / +667.3 ps  +305.8 ps / n/a     +360.7 / +667.4 ps
Flat timing, hold at SS / FF                    +26.0 / +7.9 ps     +25.8 / +7.9 ps     +26.1 / +7.9 ps
Clock insertion to tile flops, SS               589.8 ps            589.8 ps            589.8 ps
Bank lead over registers, SS                    72.6 to 93.2 ps     72.6 to 93.2 ps     72.6 to 93.2 ps
Port registers about their mean, bm / dose      21.3 / 6.2 ps       21.3 / 6.2 ps       21.3 / 6.2 ps
Idle power against full load                    1.0%                0.8%                0.8% (2.256 of
                                                                                        279.087 mW)
Hand-off model, worst port setup at SS          +37.2 ps            +2.3 ps             +7.4 ps
                                                (``dose_data[45]``) (``dose_valid``)    (``bm_ready``)
==============================================  ==================  ==================  ==================

Release 1.3's route check and flat figures are those of ``vt_guard_01`` and
of ``release_04``'s own checks; release 1.4's are those of ``vt_01`` (its
flat figures at FF were not recorded there). The route check's figures are
the flow's timer on the final database, one mode a session.

==========  ============  ============  ============  ===================
Level       Logic SL>L    Logic SL>R    Logic L>R     Flops
==========  ============  ============  ============  ===================
tile 1.4    2,497         1,504         2,908         36 (26 SL>L, 10 L>R)
tile 1.4.1  2,481         1,512         2,870         48 (35 SL>L, 13 L>R)
top 1.4     173           289           5,500         50 (5 SL>L, 45 L>R)
top 1.4.1   200           289           5,512         69 (7 SL>L, 3 SL>R,
                                                      59 L>R)
==========  ============  ============  ============  ===================

At the tile 6,911 cells changed flavor (release 1.4: 6,945), 1,341 swaps
were undone after their batch and 11,214 candidates were held back by
slack. At the top 6,070 changed (6,012), 836 were undone and 302 held back.
The flops counted here are every sequential cell, tie cells excluded.

The test modes
--------------

The top's worst setup in shift and capture is release 1.3's again in the
route check and in flat timing. The floor kept the cells of the path from
``core_rst_n`` through the east reset synchronizer's bypass to
``dose_valid``: ``u_reset_sync_east.u_out_nand`` stays SLVT, where release
1.4 took it to RVT. The route check's shift report at SS::

    dose_valid (output)                  3473.7 3099.6  374.1 (MET)
    bm_ready (output)                    3473.7 2979.1  494.6 (MET)
    apb_pready (output)                  3473.7 2971.3  502.4 (MET)

A first run with windows as wide as the guard band (15 and 14 ps) in every
scene held 11 endpoints at FF setup and 100 in hold at SS, and left the
tile at 260.8 uW. With the derived windows the tile ends at 241.9 uW, below
release 1.4's 243.7 uW; the floors and the new register hold bound were not
run apart, so their shares of that are not known.

Leakage
-------

The 40% target is still missed: the block's leakage at SS is 33.5% below
release 1.3's. This is the fourth run of the stage at the tile, and the
first with the register hold bound on the data, scan and enable pins:

=====  ===========================================================  ==============
Run    Change                                                       Tile at SS
=====  ===========================================================  ==============
1-3    release 1.4's attempts (``vt_01``)                           243.9 to
                                                                    243.6 uW
4      hold bound on the registers' data, scan and enable pins,     241.9 uW
       floors by mode and corner (release 1.4.1)
=====  ===========================================================  ==============

The registers with most to save are still held. A session on the final
tile shows why, pin by pin (hold and setup slack over every mode and
corner)::

    g_lane[3].g_tap[2].g_edge.near_q  SDFHx4 SL  D hold +36.9, SI hold +12.2, QN setup +66.9 ps
    g_lane[0].u_lane.k0_q[2]          SDFHx4 SL  D hold +42.9, SI hold +18.3, QN setup +22.5 ps
    cfg_gain_q[4]                     SDFHx4 SL  D hold +6.6 (port path), QN setup +19.2 ps

The lanes' edge registers are held by the hold of their scan input, whose
chain neighbour is close; the others by setup on the paths they launch, or
by the port path's hold bound. Release 1.4's record read the output pin's
hold (+13.6 ps at ``near_q``) as the cause; it was the scan input's as
well. A swap that leaves the scan input short of hold would need a hold
buffer, and the stage adds no cells.

DRC windows
-----------

DRC ran on each level's default draw in the recorded sign-off runs
(``signoff_vt_02``) and on a draw of seed 13, never used before, in the
release run ``release_06``. ``scripts/drc_windows.py`` placed each window
on the die's grid (7 by 10 at the tile, 48 by 32 at the top):

=======================================  =============  =====================
Draw                                     Windows        Union with the above
=======================================  =============  =====================
tile, release 1.3, default               36 of 70       36
tile, release 1.4, seed 11               36 of 70       54
tile, release 1.4.1, default             36 of 70       54 (the same windows)
tile, release 1.4.1, seed 13             36 of 70       61 (87%)
top, release 1.3, default                308 of 1,536   308
top, release 1.3, seed 7                 308 of 1,536   463
top, release 1.4, seed 11                308 of 1,536   576
top, release 1.4.1, default              308 of 1,536   576 (the same windows)
top, release 1.4.1, seed 13              308 of 1,536   647 (42%)
=======================================  =============  =====================

Every draw passed. Release 1.4.1's own two draws covered 51 of 70 tile
windows (73%) and 454 of 1,536 top windows (30%).
