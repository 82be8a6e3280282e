Top sign-off in the third release run
=====================================

``signoff run signoff/dpc_top.toml -j 8 --record`` inside ``make signoff``
on a clean clone of commit be525c2 (release run ``release_03``), right after
the tile's run (``signoff_tile_06``), on the top layout of ``route_top_09``
(DEF checksum 3aa9e679ce84aa01418e6f43b857e075) with that run's tile GDS
placed twelve times. Its slowest check (``drc``) ended at 2,897 s, and the
run ended::

    SIGNOFF PASS dpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The layout differs from that of ``signoff_top_03`` by the clock tree's
non-default rule, now on the upper half of the tree only, and everything
built after the tree on it (``route_top_09``); global routing ends with no
overflow.

=====================================  ====================================  ==========================
Figure                                 Result                                Limit
=====================================  ====================================  ==========================
Setup, func at SS                      +35.4 ps, ``dose_ready`` to           0
                                       ``u_output.dose_data[42]``
Hold, worst mode and corner            +8.3 ps (shift and capture at FF)     0
Hold, func at FF                       +9.0 ps                               0
Setup, shift and capture at SS         +449.2 ps (``core_rst_n`` to          0
                                       ``dose_valid``)
Static IR drop, VDD                    0.87% (6.09 mV at                     1.6%
                                       ``g_tile[2].u_bank_b.u_ram``)
Static IR drop, VSS                    0.95% (6.67 mV at                     1.6%
                                       ``g_tile[1].u_bank_a.u_ram``)
Power at the workload (TT)             445.6 mW                              none
Port registers about their mean, SS    22.8 ps (``core_clk``)                34 ps
Die area                               150,970.4 um2 (474.660 x 318.060)     150,970.4 um2
Band time                              1,536 cycles                          1,536
Cells over both levels                 361,202                               none
Router violations, DRC                 0 and 0 (308 of 1,536 windows)        0
Mutants caught, all / control          27 of 30 / 16 of 20                   85% / 70%
Lines, branches                        99.4%, 98.7%                          90%
Crossings                              916 in the report's items, each       all
                                       synchronized or listed
=====================================  ====================================  ==========================

Excerpts of the report::

    setup/func/SS        0.035398 ns (at least 0), dose_ready to u_output.dose_data[42]$_DFFE_PP_/D
    hold/func/FF         0.008953 ns (at least 0), u_seq.cfg_gain[0]$_DFFE_PP_/QN to u_seq.cfg_gain[1]$_DFFE_PP_/SI
    hold/shift/FF        0.008271 ns (at least 0), u_seq.u_sync_done_ack.stage1$_SDFF_PP0_/QN to u_apb.u_sync_ack.sync_out$_SDFF_PP0_/SI
    output_setup/shift/SS  0.4492 ns (at least 0), core_rst_n to dose_valid
    min_period/func/SS   0.009556 ns (at least 0), g_tile[0].u_tile/core_clk
    drop/VDD             0.86943 % (at most 1.6), 6.09 mV at g_tile[2].u_bank_b.u_ram (136.372, 197.424)
    drop/VSS             0.95271 % (at most 1.6), 6.67 mV at g_tile[1].u_bank_a.u_ram (22.648, 121.08)
    port_skew/func/SS/core_clk  0.022801 ns (at most 0.034), g_tile[6].u_bank_a.ram_write$_SDFF_PP0_/CLK at 0.551, mean 0.5282; 0 of 144 port registers over
    routing opens        0 of 50529 signal nets open
    mutants all          90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    drc note             the deck ran on 308 of the die's 1536 windows; --seed draws others

Notes
-----

- Setup at SS rose from +20.6 ps to +35.4 ps, and the worst hold from
  +5.7 ps to +8.3 ps, still on a synchronizer's scan path in shift mode at
  FF. Test-mode setup fell from +475.3 ps to +449.2 ps on the same reset
  path to ``dose_valid``.
- Timing at the top is read through the tile's Liberty views and the
  typical-only bank view, so it is an estimate. The tile's views are written
  in one session a corner; their clock-to-output at ``wr_valid`` (first
  table entry) is 269.3 ps slow, 192.8 ps typical and 149.7 ps fast, so the
  fast view carries the fast corner's delays. Flat timing of the same layout
  passes in every mode at SS and FF (``release_03``).
- The drop analysis takes each bank at 10.3 mW, its Liberty's power and the
  3 mW that the limits' ``macro_mw`` adds, where the requirements take a
  bank as 3 mW.
- Surviving mutants: 0, 17 and 27 of the whole draw, and 92, 99, 102 and
  104 of the control draw, as in ``signoff_top_03``. Why none of them can
  show at the ports is written in the specification's Test plan and in
  ``bench_03``; 27 is the Booth negate term that ``make equiv-booth``
  proves.
- ``lock`` is not applicable in the clone; ``signoff run --only lock``
  passed at both levels in the project's workspace on commit be525c2.
- The top's figures went to ``runs/signoff.csv``.
