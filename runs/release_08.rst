Eighth release run: release 1.5
===============================

``make signoff`` on a clean clone of commit ee4e1e4, with an empty build
folder, from 11:45:30 to 13:53:14 UTC, 128 minutes, beside a CI run at low
priority from its 13th to its 50th minute. It rebuilt releases 1.2, 1.3 and 1.4.1
and ECO 2's top, ran the whole sign-off of ``dpc_tile_vt`` and
``dpc_top_eco2`` with ``--release``, the DRC on a draw of seed 13 at both
levels and the 12 own checks on release 1.5's layouts. The summary it
wrote::

    signoff dpc_tile_vt        SIGNOFF PASS dpc_tile_vt: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    signoff dpc_top_eco2       SIGNOFF PASS dpc_top_eco2: 31 passed; not applicable: lock, antenna, faults
    drc seed 13 dpc_tile_vt    PASS  drc          3 of 3 items passed, 227 s
    drc seed 13 dpc_top_eco2   PASS  drc          3 of 3 items passed, 1777 s
    eco2-check-floorplan       pass
    eco2-check-slices          pass
    eco2-check-scan            pass
    eco2-check-xstate          pass
    eco2-check-xstate-gates    pass
    eco2-check-vt              pass
    eco2-check-idle-power      pass
    eco2-flat-timing           pass
    eco2-check-clock-tree      pass
    eco2-equiv                 pass
    equiv-booth                pass
    handoff                    pass
    release: pass, 16 of 16

``lock`` had nothing to judge in a clone without the locked files beside it.
In the workspace it passed at both levels in the recorded runs. The top's DRC
draw of seed 13 covered 308 windows, and with the default draw
454 of the 1,536 (30%, ``scripts/drc_windows.py``). Every DEF came out with
the checksum that the workspace had built:

=====================  ================================
DEF                    md5
=====================  ================================
tile, release 1.2      e6ea5c0d2449b4a078eb59917e84e2b9
top, release 1.2       3aa9e679ce84aa01418e6f43b857e075
top, ECO 1 (1.3)       097c00d8f611bf647a45899b8818c5b2
tile, release 1.4.1    75c2d8d233625d2978b52bee52f65a15
top, release 1.4.1     1688feb98984372a4826fb4bb5b116f5
top, ECO 2 (1.5)       b0cf8b17251b55fa797bf4e7e256b188
=====================  ================================

The sign-off figures equal those of the recorded runs ``signoff_eco2_01``
and ``signoff_vt_02`` (only the simulator's time differs), and the
``record`` check held them to ``runs/signoff.csv`` (20 of 20 items at the
top):

===========================================  ================  ================
Figure                                       ``dpc_tile_vt``   ``dpc_top_eco2``
===========================================  ================  ================
Verdict with ``--release``                   SIGNOFF PASS      SIGNOFF PASS
Setup, func at SS (ps)                       +14.9             +8.7
Setup, shift (and capture) at SS (ps)        +2,263.6          +448.8
Hold, worst mode and corner (ps)             +7.7              +5.8
Power at the workload, TT (mW)               13.592            444.09
Leakage, TT (mW)                             0.0440            3.1070
IR drop                                      0.236%            0.95%
Mutants, all / control                       86.7% / 95%       90% / 80%
Cells added, removed, moved                  0, 0, 0           42, 23, 0
===========================================  ================  ================

After commit ee4e1e4, ``flow/eco_cones.py`` changed once (a register is
renamed only where each netlist has exactly one of its RTL name), and both
ECOs' patches came out byte for byte the same. The rest were documents and
run records.
