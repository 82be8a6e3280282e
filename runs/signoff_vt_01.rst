Sign-off of release 1.4, recorded
=================================

``make signoff-record`` at commit 306b8e6 on the layouts of ``vt_01``, in
the project's workspace: the whole ``signoff run --record`` of
``signoff/dpc_tile_vt.toml`` and then of ``signoff/dpc_top_vt.toml``, which
wrote their figures to ``runs/signoff.csv``. Both end in SIGNOFF PASS::

    SIGNOFF PASS dpc_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpc_top_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` passed in both, ``frozen`` held release 1.3's DEF (27 of 27 items
at each level), and the goals passed (7 of 7 at the tile, 8 of 8 at the
top). The top's ``levels`` check read the tile's run of the same GDS.

===========================================  ================  ================  ================  ================
Figure                                       ``dpc_tile``      ``dpc_tile_vt``   ``dpc_top_eco1``  ``dpc_top_vt``
                                             (release_04)                        (release_04)
===========================================  ================  ================  ================  ================
Setup, func at SS / FF (ps)                  +14.7 / +142.7    +14.9 / +142.4    +8.8 / +139.2     +8.7 / +139.3
Setup, shift (and capture) at SS (ps)        +2,263.6          +2,263.6          +448.7            +392.6
Hold, worst mode and corner (ps)             +7.7              +7.7              +6.0              +6.0
Cells resized, added, removed, moved         n/a               6,945, 0, 0, 0    0, 3,567, 302, 0  6,012, 0, 0, 0
Nets rerouted                                n/a               0                 6,360             0
Power at the workload, TT (mW)               13.700            13.597            446.71            445.40
Leakage, TT (mW)                             0.0728            0.0443            3.1215            3.1078
IR drop, VDD and VSS at the top              0.237%            0.236%            0.87%, 0.95%      0.87%, 0.95%
Port skew (ps)                               n/a               n/a               24.2              24.2
Mutants, all / control                       86.7% / 95%       96.7% / 100%      90% / 80%         90% / 80%
DRC, default draw                            36 of 70 windows  36 of 70 windows  308 of 1,536      308 of 1,536
===========================================  ================  ================  ================  ================

The tile's mutants count the tile's own bench here, which ``--release``
leaves out. The top's leakage and power hold the banks (410.8 mW of
macro power) and each tile's own run.

The top's setup in shift and capture fell by 56.1 ps, on the test-mode path
from ``core_rst_n`` through the east reset synchronizer's bypass to
``dose_valid``, whose cells the swap took to slower flavors under the 22 ps
port bound. That path keeps 392.6 ps at the 5 ns test period, but the
mode's worst slack lost more than the 1 ps that release 1.4 allows; the
swap bounds each path by the guard band, not by its mode's worst slack.
Flat timing reads the same loss (+360.7 to +305.8 ps in shift at SS).
