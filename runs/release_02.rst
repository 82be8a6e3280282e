Second release run
==================

``make signoff`` on a clean clone of commit abc2bce, with an empty ``HOME``
and an empty build folder, on this machine (15 cores, 47 GB): from
15:09:48 to 16:26:45 UTC, 77 minutes. It rebuilt both levels to GDS (both
DEFs have the checksums of the layout of ``route_top_08``), ran the whole
``signoff run`` at each level with ``--record``, tile first, and then the
project's own checks. The summary it wrote::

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

Both levels are signed off (``signoff_tile_05``, ``signoff_top_03``) on the
same tile GDS, and every own check passes. The clock check across the
hierarchy, which failed in ``release_01``, now reads::

    clock SS  bank_lead_least                      69.7  >= 60            pass
    clock SS  bank_lead_most                       87.7  <= 100           pass
    clock FF  bank_lead_least                      38.0  >= 30            pass
    clock FF  bank_lead_most                       56.6  <= 100           pass

The run took 19 minutes longer than ``release_01``. The ECO's bank clock
trials take about 9 minutes, and the bench runs of ``bench_03`` shared the
machine until 15:38.

``lock`` is not applicable in the clone, which has no locked limits beside
it; ``signoff run --only lock`` passed at both levels in the project's
workspace.

Own checks
----------

=========================  ======  ===================================================
Check                      Result  Figure
=========================  ======  ===================================================
Floorplan, tile and top    pass    frozen outlines, 68% and 62% utilization
Slices                     pass    every slice flop within one row of its plan
Scan shift                 pass    16 tile chains of 274; 196 chains at the top
Four-state reset, RTL      pass    control outputs known over 2,941 core cycles
Four-state reset, gates    pass    the same on the synthesized netlists
SLVT share                 pass    tile 18.0%, top 1.7% (limit 25%)
Idle power                 pass    2.639 of 280.227 mW, 0.9% (limit 15%)
Flat timing                pass    func SS setup +8.4 ps, hold +26.0 ps; FF hold +7.9 ps
Clock across hierarchy     pass    insertion 589.5 ps at SS; bank lead 69.7 to
                                   87.7 ps at SS, 38.0 to 56.6 ps at FF; port
                                   registers within 15.2 and 6.1 ps of their means
Equivalence                pass    last netlists against RTL, both levels, func and
                                   capture
Booth proof                pass    mutant equal at three shapes, wrong copies refused
Hand-off views             pass    every view of both levels read back
=========================  ======  ===================================================

The run was made before the bench additions of ``bench_03`` were merged, so
its scan check has no idle run and its bench has the earlier ``done_sweep``.
Those additions were checked by their own runs (``bench_03``) and by the
continuous integration run on the merged commit.
