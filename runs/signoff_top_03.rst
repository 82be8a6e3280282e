Top sign-off in the second release run
======================================

``signoff run signoff/dpc_top.toml -j 8 --record`` inside ``make signoff``
on a clean clone of commit abc2bce (release run ``release_02``), right after
the tile's run (``signoff_tile_05``), on the top layout of ``route_top_08``
with that run's tile GDS placed twelve times. Its slowest check (``drc``)
ended at 2,804 s, and the run ended::

    SIGNOFF PASS dpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The layout differs from that of ``signoff_top_02`` only by the ECO's bank
clock edits (``route_top_08``): 16 gates given a new tap, a delay buffer or
another size of their clock buffer.

=====================================  ====================================  ==========================
Figure                                 Result                                Limit
=====================================  ====================================  ==========================
Setup, func at SS                      +20.6 ps, ``dose_ready`` to           0
                                       ``u_output.dose_data[8]``
Hold, worst mode and corner            +5.7 ps (shift at FF)                 0
Hold, func at FF                       +9.9 ps                               0
Setup, shift and capture at SS         +475.3 ps (``core_rst_n`` to          0
                                       ``dose_valid``)
Static IR drop, VDD                    0.87% (6.09 mV at                     1.6%
                                       ``g_tile[2].u_bank_b.u_ram``)
Static IR drop, VSS                    0.95% (6.67 mV at                     1.6%
                                       ``g_tile[1].u_bank_a.u_ram``)
Power at the workload (TT)             445.6 mW                              none
Port registers about their mean, SS    23.8 ps (``core_clk``)                34 ps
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

    setup/func/SS        0.020646 ns (at least 0), dose_ready to u_output.dose_data[8]$_DFFE_PP_/D
    hold/func/FF         0.009855 ns (at least 0), u_apb.start_req$_SDFFE_PP0P_/QN to u_apb.u_sync_done.stage1$_SDFF_PP0_/SI
    hold/shift/FF        0.005692 ns (at least 0), u_seq.u_sync_done_ack.stage1$_SDFF_PP0_/QN to u_apb.u_sync_ack.sync_out$_SDFF_PP0_/SI
    drop/VDD             0.86957 % (at most 1.6), 6.09 mV at g_tile[2].u_bank_b.u_ram (136.372, 197.424)
    drop/VSS             0.95286 % (at most 1.6), 6.67 mV at g_tile[1].u_bank_a.u_ram (22.648, 121.08)
    port_skew/func/SS/core_clk  0.023804 ns (at most 0.034), g_tile[6].u_bank_a.ram_write$_SDFF_PP0_/CLK at 0.5478, mean 0.524; 0 of 144 port registers over
    mutants all          90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    drc note             the deck ran on 308 of the die's 1536 windows; --seed draws others

Notes
-----

- The worst hold moved from +7.8 ps to +5.7 ps, on a synchronizer's scan
  path in shift mode at FF, away from the banks. Hold at the bank pins
  stays at +21.4 ps at FF in flat timing.
- Timing at the top is read through the tile's Liberty views and the
  typical-only bank view, so it is an estimate. Flat timing of the same
  layout passes in every mode at SS and FF (``release_02``).
- The drop analysis takes each bank at 10.3 mW, its Liberty's power and the
  3 mW that the limits' ``macro_mw`` adds, where the requirements take a
  bank as 3 mW.
- Surviving mutants: 0, 17 and 27 of the whole draw, and 92, 99, 102 and
  104 of the control draw, as in ``signoff_top_02``. Why none of them can
  show at the ports is written in the specification's Test plan and in
  ``bench_03``; 27 is the Booth negate term that ``make equiv-booth``
  proves.
- ``lock`` is not applicable in the clone; ``signoff run --only lock``
  passed at both levels in the project's workspace on commit a8a502f.
- The top's figures went to ``runs/signoff.csv``.
