Third release run
=================

``make signoff`` on a clean clone of commit be525c2, with an empty ``HOME``
and an empty build folder, on this machine (15 cores, 47 GB): from
19:10:47 to 20:29:13 UTC, 78 minutes. It rebuilt both levels to GDS, ran the
whole ``signoff run`` at each level with ``--record``, tile first, and then
the project's own checks. The tile's DEF has the checksum of
``signoff_tile_05`` (e6ea5c0d2449b4a078eb59917e84e2b9) and the top's that of
``route_top_09`` (3aa9e679ce84aa01418e6f43b857e075), the layout whose clock
tree carries its non-default rule on the upper half only. The top's global
route in this run ended with no overflow (``GRT-0096`` final congestion
report: 0 on every layer). The summary it wrote::

    signoff dpc_tile           SIGNOFF PASS dpc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    signoff dpc_top            SIGNOFF PASS dpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    dpc_tile_check_floorplan   pass
    dpc_top_check_floorplan    pass
    dpc_tile_check_slices      pass
    check-scan                 pass
    check-xstate               pass
    check-xstate-gates         pass
    check-vt                   pass
    check-idle-power           pass
    flat-timing                pass
    check-clock-tree           pass
    equiv                      pass
    equiv-booth                pass
    handoff                    pass
    release: pass, 15 of 15

Both levels are signed off (``signoff_tile_06``, ``signoff_top_04``) on the
same tile GDS, and every own check passes.

``lock`` is not applicable in the clone, which has no locked limits beside
it; ``signoff run --only lock`` passed at both levels in the project's
workspace on commit be525c2, each with its own ``--out``.

Own checks
----------

=========================  ======  ===================================================
Check                      Result  Figure
=========================  ======  ===================================================
Floorplan, tile and top    pass    frozen outlines, 68% and 62% utilization; top
                                   chains 2,564 to 2,565 flops
Slices                     pass    every slice flop within one row of its plan
Scan shift                 pass    16 tile chains of 274; 196 chains at the top, also
                                   after an idle period
Four-state reset, RTL      pass    control outputs known over 2,941 core cycles
Four-state reset, gates    pass    the same on the synthesized netlists
SLVT share                 pass    tile 18.0%, top 1.5% (limit 25%)
Idle power                 pass    2.648 of 280.170 mW, 0.9% (limit 15%)
Flat timing                pass    func SS setup +9.6 ps, hold +26.0 ps; FF hold +7.9 ps;
                                   bank pin hold +21.8 ps at FF
Clock across hierarchy     pass    insertion 588.9 ps at SS (top 359.7, tile 185.0);
                                   bank lead 72.2 to 87.0 ps at SS, 37.7 to 58.8 ps
                                   at FF; port registers within 20.5 and 5.8 ps of
                                   their means
Equivalence                pass    last netlists against RTL, both levels, func and
                                   capture
Booth proof                pass    mutant equal at three shapes, wrong copies refused
Hand-off views             pass    every view of both levels read back; port slack
                                   by the model +36.7 ps setup at SS, +33.1 ps hold
                                   at FF
=========================  ======  ===================================================

Against ``release_02``
----------------------

==========================================  ================  ================
Figure                                      ``release_02``    this run
==========================================  ================  ================
Top global route overflow                   6 tracks on 4     none
                                            edges
Top setup, func at SS (sign-off)            +20.6 ps          +35.4 ps
Top hold, worst mode and corner (sign-off)  +5.7 ps           +8.3 ps
Top setup, shift and capture at SS          +475.3 ps         +449.2 ps
Top IR drop, VDD / VSS                      0.87% / 0.95%     0.87% / 0.95%
Port registers about their mean (sign-off)  23.8 ps           22.8 ps
Flat timing, func setup at SS               +8.4 ps           +9.6 ps
Bank lead at SS                             69.7 to 87.7 ps   72.2 to 87.0 ps
SLVT share, top                             1.7%              1.5%
==========================================  ================  ================

The tile's timing views, which the top's sign-off reads, are written in a
session of their own for each corner. Their clock-to-output at
``wr_valid`` (first table entry) reads 269.3 ps in the slow view, 192.8 ps
in the typical and 149.7 ps in the fast one, so the fast view carries the
fast corner's delays and not the slow corner's.
