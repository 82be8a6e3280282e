Seventh release run: release 1.4.1 on a replaced machine
========================================================

``make signoff`` on a clean clone of commit 862311d, with an empty ``HOME``
and an empty build folder, on a machine that had just replaced the one of
``release_06`` (15 cores, 47 GB): from 20:56:19 to 01:09:47 UTC, 253
minutes, beside other runs of the project for most of it (``make vt-guard``,
``make vt-gds``, eight DRC draws at the tile and two CI runs). Since
``release_06`` (commit 2ad1095) only documents and run records changed on
the release's path, so this run repeats release 1.4.1's release run on new
hardware. The summary it wrote::

    signoff dpc_tile_vt        SIGNOFF PASS dpc_tile_vt: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    signoff dpc_top_vt         SIGNOFF PASS dpc_top_vt: 30 passed; not applicable: lock, antenna, rebuilt, faults
    drc seed 13 dpc_tile_vt    PASS  drc          3 of 3 items passed, 521 s
    drc seed 13 dpc_top_vt     PASS  drc          3 of 3 items passed, 4420 s
    vt-check-floorplan         pass
    vt-check-slices            pass
    vt-check-scan              pass
    vt-check-xstate            pass
    vt-check-xstate-gates      pass
    vt-check-vt                pass
    vt-check-idle-power        pass
    vt-flat-timing             pass
    vt-check-clock-tree        pass
    vt-equiv                   pass
    equiv-booth                pass
    handoff                    pass
    release: pass, 16 of 16

Every DEF came out with the checksum of ``release_06``:

=====================  ================================
DEF                    md5
=====================  ================================
tile, release 1.2      e6ea5c0d2449b4a078eb59917e84e2b9
top, release 1.2       3aa9e679ce84aa01418e6f43b857e075
top, ECO 1 (1.3)       097c00d8f611bf647a45899b8818c5b2
tile, release 1.4.1    75c2d8d233625d2978b52bee52f65a15
top, release 1.4.1     1688feb98984372a4826fb4bb5b116f5
=====================  ================================

The sign-off figures equal those of ``release_06`` to the digits that its
report gives, and the ``record`` check held them to ``runs/signoff.csv``
(17 of 17 items at the tile, 20 of 20 at the top):

===========================================  ================  ================
Figure                                       ``dpc_tile_vt``   ``dpc_top_vt``
===========================================  ================  ================
Verdict with ``--release``                   SIGNOFF PASS      SIGNOFF PASS
Setup, func at SS (ps)                       +14.9             +8.7
Setup, shift (and capture) at SS (ps)        +2,263.6          +448.7
Hold, worst mode and corner (ps)             +7.7              +6.1
Power at the workload, TT (mW)               13.592            445.34
Leakage, TT (mW)                             0.0440            3.1070
IR drop                                      0.236%            0.95%
Mutants, all / control                       86.7% / 95%       90% / 80%
Cells resized, added, removed, moved         6,911, 0, 0, 0    6,070, 0, 0, 0
Nets rerouted                                0                 0
===========================================  ================  ================

The DRC draws of seed 13 repeated ``release_06``'s draws on the same
layouts (at the tile the same windows, ``drc_vt_01``); the top's took
4,420 s against 1,943 s there, with the machine shared. The run took twice
as long as ``release_06`` for the same reason. ``lock`` is not applicable
in the clone.
