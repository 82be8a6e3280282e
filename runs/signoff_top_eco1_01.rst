Sign-off of ECO 1, recorded
===========================

The whole ``signoff run signoff/dpc_top_eco1.toml -j 8 --record`` in the
workspace at commit a6f804f, on the ECO's layout of run record ``eco1_01``
and the tile GDS of the release build, after a whole ``--release`` run of
the tile in its default folder (SIGNOFF PASS). It wrote the ECO's 18 figures
to ``runs/signoff.csv``, which the release run is held to.

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 302 changes
            note: clock_tree: frozen.except allows 352 changes
    PASS  slack        69 of 69 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 308 of the die's 1536 windows; --seed draws others
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS dpc_top_eco1: 31 passed; not applicable: antenna, faults, record

=========================================  ====================  ================
Figure                                     ``signoff_top_04``    this run
                                           (release 1.2)
=========================================  ====================  ================
Setup, func at SS (ps)                     +35.4                 +8.8
Hold, worst (ps)                           +8.3 (shift FF)       +6.0 (shift and
                                                                 capture, FF)
Setup, shift and capture at SS (ps)        +449.2                +448.7
Port registers about mean, func SS (ps)    22.8                  21.8
IR drop, VDD / VSS                         0.87% / 0.95%         0.87% / 0.95%
Power at the workload, TT (mW)             445.6                 446.7
Coverage, lines / branches                 99.4% / 98.7%         99.4% / 98.8%
Mutants, all / control                     27 of 30 /            27 of 30 /
                                           16 of 20              16 of 20
Synthesized top cells                      25,628                28,171
Cells added / removed / moved / resized    n/a                   3,567 / 302 / 0
                                                                 / 0
Nets rerouted                              n/a                   6,360
DRC windows                                308 of 1,536          308 of 1,536
=========================================  ====================  ================

The worst func path at SS is ``dose_ready`` to ``u_output.dose_data[22]``,
27 ps worse than in the release, through a hold buffer that the ECO's repair
put in front of that register (``eco1_hold24730``, 29 ps; see ``eco1_01``). The survivors of the mutant
draw are the release's known ones (spine reset terms 0 and 18, the Booth
negate term 27, which ``make equiv-booth`` proves harmless, and control
mutants 92, 99, 102 and 104); the one mutant drawn in the ceiling's logic,
a ceiling bit stuck at 1 in the spine, was caught by ``test=passes``.

Not run here: the own checks on this layout, which the release run makes,
and the DRC in another draw of its windows.
