ECO 2 on release 1.4.1's top
============================

ECO 2 on the routed top of release 1.4.1, built with ``make eco2-gds
eco2-route-check`` in the project's workspace at commit 995e9f6, from an
empty build folder that first rebuilt releases 1.2, 1.3 and 1.4.1 with their
DEF checksums (tile e6ea5c0d…, top 3aa9e679…, ECO 1 top 097c00d8…, swapped
tile 75c2d8d2…, swapped top 1688feb9…). Slack is the layout tool's own at
SS and FF on extracted wires, from the stage's and the final stage's
reports.

The faults
----------

The APB block cleared the synchronizers of the core's ``ack``, ``done`` and
reset levels with ``apb_rst_n``, which does not reset the core. For two
``apb_clk`` edges after an APB reset the block saw no pending ``done`` and no
core reset. The ``ack`` level can't show the fault at the ports, because the
APB reset clears the request at its first edge and the core drops ``ack``
within four core cycles, long before the reset's minimum ends, so its
synchronizer changed for the same rule alone. In RTL simulation of ECO 1's
sources at LANES 4, 3 and 2:

- An APB reset from about 15 ns before to 28 ns after a swath's last dose
  beat, with START as the first access after it, had START accepted. The old
  ``done`` then completed the new swath at once (DONE and ``irq`` before a
  beat, the next LEVEL write accepted while the request was pending, and
  ``configuration_held`` firing).
- A joint reset with the core released from about 11 ns before to 8 ns after
  the START's access edge had START accepted, ABORT read back, the whole swath
  sent and DONE never set. With a later release CORE_RESET read 0 at the
  first access while the core was still in reset.
- KERNEL took every coefficient sum of 768, because the sum was compared in
  9 bits.

The patch gives the three synchronizers no reset and compares the sum in
11 bits. The testbench patch adds a case for each fault to the ``apb``,
``apb_reset`` and ``core_reset`` runs (specification, Test plan). On ECO 1's
sources they fail::

    BENCH FAIL apb: 6 errors        ERROR write of 000081ff to 008 was not refused
    ERROR APB reset at -24: LEVEL written after an accepted START
    ERROR STATUS at completion is 00000004
    ERROR swath completed after 0 of 1536 dose beats

With the patch all 12 runs pass in the simulator and in Verilator, the
longest (``reset_sweep``, ``apb_reset``) in 4.7 s of Verilator's wall time.
The design review of the change (design review, ECO 2 review, F1) showed
that ``apb_reset`` did not hold START to its 8-cycle bound: a block that
refused START three or seven cycles longer after each completion passed all
12 runs. The retry now writes START back to back and holds it to 8 cycles
after the later of the release and 5 edges after the old swath's last beat.
The three-cycle version then fails ``apb_reset`` with 21 errors, and ECO 2's
RTL passes all 12 runs in the simulator.

The patch
---------

``flow/eco_cones.py`` found 8 changed endpoints (six synchronizer flops,
``pslverr`` and ``write_ok``), and the solver proved 15,608 others
unchanged. The
patched synthesis names the six flops ``$_DFF_P_`` where the frozen one
had ``$_SDFF_PP0_``, so the script now takes a patched register for the
frozen register of the same RTL name. The changed cones hold 94 gates in the
patched synthesis, which sets the goal of at most 188 added cells. The patch
needs 21 new gates and 3 inverters, and reuses 32 routed nets and 6 inverted
ones once the solver proved them equal (it refused 4 candidates). ECO 1's
goal counted only the cells that its patch built; by that measure ECO 2's
bound would be 48, which its 42 cells also meet.

Three layouts
-------------

=================================  ============  ============  =======
Stage settings                     Cells added   Removed       Moved
=================================  ============  ============  =======
ECO 1's (slew margin 25%, cures)   255           23            0
no slew margin, cures on           85            23            0
no slew margin, cures off          42            23            0
=================================  ============  ============  =======

With ECO 1's settings, repair buffered 213 base nets in its first round::

    [INFO RSZ-0034] Found 16 slew violations.
    [INFO RSZ-9972] Found 241 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 213 buffers in 213 nets.

The threshold swap slowed the edges of release 1.4.1's base, which meet their
limits in sign-off but not a margin of 25%. With no margin, 43 buffers still
went on 77 block inputs that the router's noise cures want sharper, which
no limit asks for either. With the cures off the stage adds the 24 cells of
the patch, 14 hold buffers and one setup buffer:

- 4 hold buffers on the new paths into ``u_sync_ack.stage1`` and
  ``u_sync_done.stage1``, whose data now come straight from the core's
  registers and need hold in the test modes, where the APB registers run
  on ``core_clk``;
- 10 on base endpoints whose hold met within the router's coupling cushion
  (``RSZ-9495``: spine hops, ``u_output.row_sent``, three ``u_input``
  scan inputs, ``u_seq.cfg_k1[7]``);
- one buffer on the ceiling net into ``u_spine_east.ceiling[3][3]``, for the
  stage's setup margin of 5 ps.

Results of the last layout (``reports/eco_changes.txt``,
``reports/eco_checks.txt``, ``reports/final_timing.txt``)::

    base cells moved or resized 0
    cells added 42, removed 23
    overflow 0.0 edges 0 violations 0
    router violations 0
    slvt cells 193 of 50204 (0.4%)
    u_output.dose_data[22]/D   setup  +7.4 ps (SS, stage's timer)
    u_seq.cfg_gain[1]/SI       hold  +26.9 ps
    u_apb.pslverr/D            setup +3,882 ps (apb_clk)

The four scan chains keep their 2,622 to 2,690 flops. Sign-off's ``frozen``
check passes against release 1.4.1's DEF (placement, clock tree, ports,
pins, outline) with the 23 removed gates excepted, and reads 42 cells added,
23 removed, 0 moved and 224 nets rerouted. ECO 1's DEF keeps its checksum
with the stage's settings made variables (built three times, once after
each change of the stage script). The final DEF of
ECO 2 has checksum b0cf8b17251b55fa797bf4e7e256b188.

Not checked here: sign-off beyond lock, design, crossings, frozen and
rebuilt, which the recorded run ``signoff_eco2_01`` covers.
