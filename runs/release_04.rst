Fourth release run
==================

``make signoff`` on a clean clone of commit 734e311, with an empty ``HOME``
and an empty build folder, on this machine (15 cores, 47 GB): from
02:45:25 to 05:50:05 UTC, 185 minutes. It rebuilt both levels of release
1.2 to GDS and ECO 1 on the released top, ran the whole ``signoff run`` with
``--release`` for the tile, the release 1.2 top and the ECO's top, the DRC
of both tops once more with ``--seed 7``, and then the project's own checks
on the tile and the ECO's layout. The tile's DEF has the checksum of
``release_03`` (e6ea5c0d2449b4a078eb59917e84e2b9), and so has the top's
(3aa9e679ce84aa01418e6f43b857e075): the checkout still builds release 1.2.
The ECO's DEF (097c00d8f611bf647a45899b8818c5b2) is the one of
``eco1_01`` and ``signoff_top_eco1_01``. The summary it wrote::

    signoff dpc_tile           SIGNOFF PASS dpc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    signoff dpc_top            SIGNOFF PASS dpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff dpc_top_eco1       SIGNOFF PASS dpc_top_eco1: 31 passed; not applicable: lock, antenna, faults
    drc seed 7 dpc_top         PASS  drc          3 of 3 items passed, 2030 s
    drc seed 7 dpc_top_eco1    PASS  drc          3 of 3 items passed, 2195 s
    dpc_tile_check_floorplan   pass
    dpc_tile_check_slices      pass
    check-scan-tile            pass
    equiv-tile                 pass
    equiv-booth                pass
    eco1-check-floorplan       pass
    eco1-check-scan            pass
    eco1-check-xstate          pass
    eco1-check-xstate-gates    pass
    eco1-check-vt              pass
    eco1-check-idle-power      pass
    eco1-flat-timing           pass
    eco1-check-clock-tree      pass
    eco1-equiv                 pass
    handoff                    pass
    release: pass, 20 of 20

With ``--release`` the ``record`` check held every configuration's figures
to ``runs/signoff.csv`` (17, 20 and 20 items, all within 2%): the tile's and
the top's from ``release_03``, the ECO's from ``signoff_top_eco1_01``.
``lock`` is not applicable in the clone; in the project's workspace
``signoff run --only lock`` passed for all three configurations.

Sign-off
--------

==========================================  ================  ================  ================
Figure                                      ``dpc_tile``      ``dpc_top``       ``dpc_top_eco1``
==========================================  ================  ================  ================
Verdict with ``--release``                  SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Setup, func at SS (ps)                      +14.7             +35.4             +8.8
Hold, worst mode and corner (ps)            +7.7              +8.3              +6.0
IR drop (VDD / VSS for the tops)            0.24%             0.87% / 0.95%     0.87% / 0.95%
Coverage, lines / branches                  100% / 98.4%      99.4% / 98.7%     99.4% / 98.8%
Mutants, all / control                      26 of 30 /        27 of 30 /        27 of 30 /
                                            19 of 20          16 of 20          16 of 20
Frozen: cells added / removed / moved       n/a               n/a               3,567 / 302 / 0
DRC, default draw and ``--seed 7``          36 of 70 windows  308 and 308 of    308 and 308 of
                                                              1,536, pass       1,536, pass
==========================================  ================  ================  ================

The release bars count the top's bench alone at the tile, without the
tile's own bench, which the ordinary runs also count. Four mutants that the
tile's bench kills then survive: line buffer terms 14, 22 and 30
(``dpc_tile_linebuf.sv`` lines 74, 99 and 53) and the tile clock gate's
reset term 94 (``dpc_tile.sv`` line 36). The tile stays above the bars
(86.7% and 95%), where ``signoff_tile_06`` had 29 of 30 and 20 of 20.

The two draws of DRC windows at each top share some windows. Placed on a
48 by 32 grid of the die by the median centre of their small shapes, the
top's default draw and its ``--seed 7`` draw share 146 of their 308 windows,
so the two together covered 470 of 1,536 (31%); the ECO's two draws share 153, so they covered 463 (30%). The ECO's default draw shares 299 of its windows with the top's, so the grid placement can be off by a window where the ECO's cells move the median.

Own checks
----------

==========================  ======  ===================================================
Check                       Result  Figure
==========================  ======  ===================================================
Floorplan, tile             pass    frozen outline, 68% utilization, 16 chains of 274
Slices                      pass    every slice flop within one row of its plan
Scan shift, tile            pass    16 chains of 274 flops
Equivalence, tile           pass    routed tile against the RTL, func and capture
Booth proof                 pass    mutant equal at three shapes, wrong copies refused
Floorplan, ECO top          pass    frozen outline, 62% at scan swap, 4 chains of
                                    2,622 to 2,690 flops, every scan flop on a chain
Scan shift, ECO top         pass    196 chains of 274 to 2,690 flops, after reset,
                                    after 2 us of idle and after a one-band swath
Four-state reset, RTL       pass    patched RTL, control outputs known over 2,941
                                    core cycles
Four-state reset, gates     pass    the same on the routed netlists
SLVT share                  pass    tile 18.0%, top 1.4% (limit 25%)
Idle power                  pass    2.682 of 281.418 mW, 1.0% (limit 15%)
Flat timing                 pass    func SS setup +5.0 ps, hold +26.0 ps; FF hold
                                    +7.9 ps; every mode passes
Clock across hierarchy      pass    insertion 589.8 ps at SS; bank lead 72.6 to
                                    93.2 ps at SS, 38.0 to 59.1 ps at FF; port
                                    registers within 21.3 and 6.2 ps of their means
Equivalence, ECO top        pass    routed top against the patched RTL, func and
                                    capture
Hand-off views              pass    every view of the tile and the ECO's top read
                                    back; model port slack +37.2 ps setup at SS,
                                    +38.7 ps hold at FF
==========================  ======  ===================================================

Against ``release_03``
----------------------

==========================================  ================  ================
Figure (top)                                ``release_03``    this run (ECO)
==========================================  ================  ================
Setup, func at SS (sign-off)                +35.4 ps          +8.8 ps
Hold, worst mode and corner (sign-off)      +8.3 ps           +6.0 ps
Setup, shift and capture at SS              +449.2 ps         +448.7 ps
Port registers about their mean (func SS)   22.8 ps           21.8 ps
IR drop, VDD / VSS                          0.87% / 0.95%     0.87% / 0.95%
Power at the workload, TT                   445.6 mW          446.7 mW
Flat timing, func setup at SS               +9.6 ps           +5.0 ps
Flat timing, worst hold at FF               +7.9 ps           +7.9 ps
Bank lead at SS                             72.2 to 87.0 ps   72.6 to 93.2 ps
Insertion to tile flops at SS               588.9 ps          589.8 ps
Idle power against full load                0.9%              1.0%
SLVT share, top                             1.5%              1.4%
Top chains                                  2,564 to 2,565    2,622 to 2,690
Synthesized top cells                       25,628            28,171
==========================================  ================  ================

The func setup at SS fell by 26.6 ps at ``dose_ready`` to
``u_output.dose_data[22]``, through a hold buffer of the ECO's repair
(``eco1_01``); the ECO's own logic has more slack than that path.
