Sign-off of release 1.4.1, recorded
===================================

``make signoff-record`` at commit e1d18c9 on the layouts of ``vt_02``, in
the project's workspace: the whole ``signoff run --record`` of
``signoff/dpc_tile_vt.toml`` and then of ``signoff/dpc_top_vt.toml``, which
wrote their figures to ``runs/signoff.csv``. Both end in SIGNOFF PASS::

    SIGNOFF PASS dpc_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpc_top_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` passed in both, ``frozen`` held release 1.3's DEF (27 of 27 items
at each level), and the goals passed (7 of 7 at the tile, 8 of 8 at the
top). The top's ``levels`` check read the tile's run of the same GDS. An
earlier attempt at this record failed at the tile (``frozen``, ``drc``,
``lvs`` and ``goals`` found no DEF or GDS) because another make in the same
folder was rebuilding the stage at another thread count; it was stopped,
the stage rebuilt at 8 threads with the same DEF checksums, and its figures
were not kept.

Slack by mode and corner (ps), sign-off against release 1.3 (``release_04``)
and release 1.4 (``release_05``):

=====  ========  ======  ============  ============  ============  ============  ============  ============
Level  Mode      Corner  Setup 1.3     Setup 1.4     Setup 1.4.1   Hold 1.3      Hold 1.4      Hold 1.4.1
=====  ========  ======  ============  ============  ============  ============  ============  ============
tile   func      SS      +14.71        +14.89        +14.89        +25.72        +25.64        +25.72
tile   func      TT      +101.28       +101.89       +101.33       +15.08        +15.08        +15.08
tile   func      FF      +142.73       +142.39       +142.36       +7.70         +7.70         +7.70
tile   shift     SS      +2,263.57     +2,263.60     +2,263.57     +25.72        +25.64        +25.72
tile   shift     TT      +2,337.53     +2,336.93     +2,337.49     +15.08        +15.08        +15.08
tile   shift     FF      +2,377.95     +2,378.29     +2,378.33     +7.70         +7.70         +7.70
top    func      SS      +8.80         +8.70         +8.70         +26.07        +26.07        +26.07
top    func      TT      +92.01        +91.73        +91.94        +14.10        +14.10        +14.10
top    func      FF      +139.23       +139.29       +139.29       +8.95         +8.95         +8.95
top    shift     SS      +448.68       +392.62       +448.73       +26.07        +26.07        +26.07
top    shift     TT      +617.77       +585.81       +617.81       +14.10        +14.10        +14.10
top    shift     FF      +710.76       +692.03       +710.79       +6.04         +6.04         +6.09
=====  ========  ======  ============  ============  ============  ============  ============  ============

The top's capture rows equal its shift rows in all three releases. Every
figure of release 1.4.1 lies within 0.4 ps of release 1.3's; the largest
loss is the tile's func setup at FF (-0.37 ps).

===========================================  ================  ================  ================  ================
Figure                                       ``dpc_tile``      ``dpc_tile_vt``   ``dpc_top_eco1``  ``dpc_top_vt``
                                             (release_04)      (1.4.1)           (release_04)      (1.4.1)
===========================================  ================  ================  ================  ================
Cells resized, added, removed, moved         n/a               6,911, 0, 0, 0    0, 3,567, 302, 0  6,070, 0, 0, 0
Nets rerouted                                n/a               0                 6,360             0
Power at the workload, TT (mW)               13.700            13.592            446.71            445.34
Leakage, TT (mW)                             0.0728            0.0440            3.1215            3.1070
IR drop, VDD and VSS at the top              0.237%            0.236%            0.87%, 0.95%      0.87%, 0.95%
Port skew (ps)                               n/a               n/a               24.2              24.2
Mutants, all / control                       86.7% / 95%       96.7% / 100%      90% / 80%         90% / 80%
DRC, default draw                            36 of 70 windows  36 of 70 windows  308 of 1,536      308 of 1,536
===========================================  ================  ================  ================  ================

The tile's mutants count the tile's own bench here, which ``--release``
leaves out. The top's leakage and power hold the banks (410.8 mW of
macro power) and each tile's own run.
