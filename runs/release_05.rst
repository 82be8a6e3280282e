Fifth release run
=================

``make signoff`` on a clean clone of commit 68e71ed, with an empty ``HOME``
and an empty build folder, on this machine (15 cores, 47 GB): from 10:32:16
to 12:30:52 UTC, 119 minutes, with a CI run at a lower priority beside it
for 35 of them. It rebuilt release 1.2's levels to GDS, ECO 1 on its top and
the threshold swap at both levels, ran the whole ``signoff run --release``
of ``dpc_tile_vt`` and then ``dpc_top_vt``, the DRC of both levels once more
with ``--seed 11``, and the project's own checks on release 1.4's layouts.
The summary it wrote::

    signoff dpc_tile_vt        SIGNOFF PASS dpc_tile_vt: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    signoff dpc_top_vt         SIGNOFF PASS dpc_top_vt: 30 passed; not applicable: lock, antenna, rebuilt, faults
    drc seed 11 dpc_tile_vt    PASS  drc          3 of 3 items passed, 203 s
    drc seed 11 dpc_top_vt     PASS  drc          3 of 3 items passed, 1893 s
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
``runs/signoff.csv`` from ``signoff_vt_01`` (17 and 20 items, all within
2%), and ``levels`` found the tile's run of the same GDS. ``lock`` is not
applicable in the clone; in the project's workspace it passed in
``signoff_vt_01``.

The clean build gave every DEF of the earlier releases again, so releases
1.2 and 1.3 still build from this checkout, and release 1.4's DEFs equal
those of the workspace's layouts of ``vt_01``:

===================  ================================
DEF                  md5
===================  ================================
tile, release 1.2    e6ea5c0d2449b4a078eb59917e84e2b9
top, release 1.2     3aa9e679ce84aa01418e6f43b857e075
top, ECO 1 (1.3)     097c00d8f611bf647a45899b8818c5b2
tile, release 1.4    5843d6ee0342de397c72c592f02ed497
top, release 1.4     d0cbabbef5032caa200ac6a187ac990d
===================  ================================

===========================================  ================  ================
Figure                                       ``dpc_tile_vt``   ``dpc_top_vt``
===========================================  ================  ================
Verdict with ``--release``                   SIGNOFF PASS      SIGNOFF PASS
Setup, func at SS (ps)                       +14.9             +8.7
Hold, worst mode and corner (ps)             +7.7              +6.0
Power at the workload, TT (mW)               13.597            445.40
Leakage, TT (mW)                             0.0443            3.1078
Mutants, all / control                       26 of 30 /        27 of 30 /
                                             19 of 20          16 of 20
Frozen: cells added, removed, moved          0, 0, 0           0, 0, 0
DRC, default draw and ``--seed 11``          36 and 36 of 70   308 and 308 of
                                                               1,536
===========================================  ================  ================

The release bars count only the top's bench at the tile, so the tile's
line buffer mutants 14, 22 and 30 and the clock gate's reset term 94
survive, as in ``release_04``. The windows that the draws covered, and
their union with release 1.3's, are in ``vt_01``.

Not met in this release: the leakage cut at SS (32.9% against 40%) and the
top's test-mode setup within 1 ps of release 1.3 (+392.6 against
+448.7 ps); ``vt_01`` gives both causes.
