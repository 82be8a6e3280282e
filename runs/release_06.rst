Sixth release run
=================

``make signoff`` on a clean clone of commit 2ad1095, with an empty ``HOME``
and an empty build folder, on this machine (15 cores, 47 GB): from 16:39:12
to 18:47:09 UTC, 128 minutes, with a CI run at a lower priority beside it
for 33 of them. It rebuilt release 1.2's levels to GDS, ECO 1 on its top and
the threshold swap of release 1.4.1 at both levels, ran the whole ``signoff
run --release`` of ``dpc_tile_vt`` and then ``dpc_top_vt``, the DRC of both
levels once more with ``--seed 13``, never drawn before, and the project's
own checks on release 1.4.1's layouts. The summary it wrote::

    signoff dpc_tile_vt        SIGNOFF PASS dpc_tile_vt: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    signoff dpc_top_vt         SIGNOFF PASS dpc_top_vt: 30 passed; not applicable: lock, antenna, rebuilt, faults
    drc seed 13 dpc_tile_vt    PASS  drc          3 of 3 items passed, 264 s
    drc seed 13 dpc_top_vt     PASS  drc          3 of 3 items passed, 1943 s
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

The ``record`` check held both configurations' figures to
``runs/signoff.csv`` from ``signoff_vt_02`` (17 and 20 items, all within
2%), and ``levels`` found the tile's run of the same GDS. ``lock`` is not
applicable in the clone; in the project's workspace it passed in
``signoff_vt_02``.

The clean build gave every DEF of the earlier releases again, so releases
1.2 and 1.3 still build from this checkout, and release 1.4.1's DEFs equal
those of the workspace's layouts of ``vt_02``:

=====================  ================================
DEF                    md5
=====================  ================================
tile, release 1.2      e6ea5c0d2449b4a078eb59917e84e2b9
top, release 1.2       3aa9e679ce84aa01418e6f43b857e075
top, ECO 1 (1.3)       097c00d8f611bf647a45899b8818c5b2
tile, release 1.4.1    75c2d8d233625d2978b52bee52f65a15
top, release 1.4.1     1688feb98984372a4826fb4bb5b116f5
=====================  ================================

===========================================  ================  ================
Figure                                       ``dpc_tile_vt``   ``dpc_top_vt``
===========================================  ================  ================
Verdict with ``--release``                   SIGNOFF PASS      SIGNOFF PASS
Setup, func at SS (ps)                       +14.9             +8.7
Setup, shift (and capture) at SS (ps)        +2,263.6          +448.7
Hold, worst mode and corner (ps)             +7.7              +6.1
Power at the workload, TT (mW)               13.592            445.34
Leakage, TT (mW)                             0.0440            3.1070
Mutants, all / control                       26 of 30 /        27 of 30 /
                                             19 of 20          16 of 20
Frozen: cells added, removed, moved          0, 0, 0           0, 0, 0
DRC, default draw and ``--seed 13``          36 and 36 of 70   308 and 308 of
                                                               1,536
===========================================  ================  ================

The release bars count only the top's bench at the tile, so the tile's
line buffer mutants 14, 22 and 30 and the clock gate's reset term 94
survive, as in ``release_05``. The windows that the draws covered, and
their union with the earlier releases' draws, are in ``vt_02``.

Not met in this release: the leakage cut at SS (33.5% against 40%);
``vt_02`` gives the cause.
