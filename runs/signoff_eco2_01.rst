Sign-off of release 1.5, recorded
=================================

In the project's workspace at commit 697e8bc, on ECO 2's layout of run
record ``eco2_01``: a whole ``signoff run`` of
``signoff/dpc_tile_vt.toml`` into its default folder (release 1.4.1's tile,
whose figures ``signoff_vt_02`` recorded), and then ``make signoff-record
RECORD_LEVELS=dpc_top_eco2``, the whole ``--record`` run of
``signoff/dpc_top_eco2.toml``, which wrote 18 figures to
``runs/signoff.csv``. Both end in SIGNOFF PASS::

    SIGNOFF PASS dpc_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpc_top_eco2: 31 passed; not applicable: antenna, faults, record

The tile took 12 minutes and the top 51, at 8 threads, beside the own checks
of ECO 2 and a CI run at low priority. ``frozen`` held release 1.4.1's DEF
(7 of 7 items, with the 23 removed gates excepted), ``levels`` read the
tile's run of the same GDS, and the goals passed: 42 cells added of at most
188, none moved, band time 1,536 cycles, die area as frozen.

Slack by mode and corner (ps), against release 1.4.1 (``signoff_vt_02``):

=====  ========  ======  ===========  ===========  ==========  ==========
Level  Mode      Corner  Setup 1.4.1  Setup 1.5    Hold 1.4.1  Hold 1.5
=====  ========  ======  ===========  ===========  ==========  ==========
top    func      SS      +8.70        +8.70        +26.07      +26.08
top    func      TT      +91.94       +92.00       +14.10      +14.11
top    func      FF      +139.29      +139.20      +8.95       +8.96
top    shift     SS      +448.73      +448.77      +26.07      +26.08
top    shift     TT      +617.81      +617.83      +14.10      +14.11
top    shift     FF      +710.79      +710.81      +6.09       +5.84
=====  ========  ======  ===========  ===========  ==========  ==========

Capture equals shift. The largest change is the shift and capture hold at
FF, 0.25 ps lower, on the scan paths that ECO 2's hold buffers touched.

=================================  ========================  ========================
Figure                             ``dpc_top_vt`` (1.4.1)    ``dpc_top_eco2`` (1.5)
=================================  ========================  ========================
Cells added, removed, moved        0, 0, 0                   42, 23, 0
Nets rerouted                      0                         224
Power at the workload, TT (mW)     445.34                    444.09
Leakage, TT (mW)                   3.1070                    3.1070
IR drop, VDD and VSS               0.87%, 0.95%              0.87%, 0.95%
Port skew (ps)                     24.2                      24.2
Mutants, all / control             90% / 80%                 90% / 80%
Lines and branches covered         99.4% / 98.8%             99.4% / 98.8%
DRC, default draw                  308 of 1,536              308 of 1,536
=================================  ========================  ========================

The bench's workload window starts 30.6 ns later than release 1.4.1's
(2,579.0 against 2,548.4 ns), and its idle window 30 ns later. The bench's
power-up polls STATUS until CORE_RESET reads 0. The core reset outlasts the
APB reset there, and ECO 2's block shows it from the first read, so the poll
takes one read more (three ``apb_clk`` cycles). The same bench on release
1.4.1's RTL gives 2,548.4 ns in the simulator. The power figure comes from
that window, and the banks (409.7 mW) take most of it.
