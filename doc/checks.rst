Own checks
==========

Sign-off does not measure three of the block's targets, so we cover them with
short scripts of our own. Each runs from the project root through make, writes
its scratch files under ``build/checks/``, prints one verdict line and exits
non-zero on a failure. A check that cannot run fails as well.

==================  ===============================================  =========  ======================
Check               Measures                                         Limit      Command
==================  ===============================================  =========  ======================
Four-state reset    control outputs of ``dpc_top`` after both        no X or Z  ``make check-xstate``
                    resets, from an all-X start
SLVT share          SLVT cells among the standard cells of each      25%        ``make check-vt``
                    level's netlist
Idle power          standard-cell power with the bitmap link idle    15%        ``make check-idle-power``
                    and the passes done, against full load
==================  ===============================================  =========  ======================

``make checks`` runs all three, the reset check on the RTL and on the
netlists. The simulator, its options and its activity output are set in the
tool layer (see ``tools/``), so the scripts take the command lines from make.

Four-state reset
----------------

The harness in ``tests/xcheck/`` instantiates ``dpc_top`` and does nothing but
run both clocks, pulse both resets and hold the links idle (``bm_valid`` low,
``dose_ready`` high, no APB access, scan off). Every register starts unknown.
Both resets assert before the first clock edge and last exactly their
specified minimum (60 ns for ``core_rst_n``, 40 ns for ``apb_rst_n``, see the
specification, Clocks and resets). From the release of both, for 2 us, the
harness samples on the falling edge of their own clock:

- ``bm_ready`` and ``dose_valid`` on ``core_clk``;
- ``apb_pready``, ``apb_pslverr`` and ``irq`` on ``apb_clk``;
- ``wr_valid`` at the pins of all twelve tiles, through a probe that is bound
  to every ``dpc_tile`` instance.

Any unknown sample fails the run. The probe is bound by module name, so the
same harness runs on the netlists. ``make check-xstate-gates`` does that with
the top and tile netlists, the bank model and the kit's cell models, timing
checks off. The kit ships RVT models only, so the script writes LVT and SLVT
copies into its scratch folder.

SLVT share
----------

``scripts/check_vt.tcl`` counts the instances of each netlist by the flavour
that ends the cell name (``_L``, ``_R``, ``_SL``). Fill, tap and decap cells
are left out, and so are the macros and the tile instances at the top, which
are listed as other. Each level must stay at or below 25% SLVT on its own, so
the block stays below it too. ``VT_NETLISTS`` chooses the netlists
(``LEVEL=FILE`` pairs), the synthesized ones by default. The final netlists
replace them once the flow writes them.

Idle power
----------

Both figures come from the bench. The workload run marks one steady band with
``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns``, and the idle run marks
2 us after a finished swath with ``FIGURE idle_start_ns`` and
``FIGURE idle_end_ns``. The script runs each test once to read its window, and
twice more with activity written from the start and from the end of the
window. The window's activity is the difference of the two, so every run ends
by itself and passes.

We price the synthesized netlists with OpenSTA at the typical corner (TT
libraries of all three flavours, the level's ``func`` constraints):

- each tile netlist once for each of the twelve tile instances, with the
  activity of that instance;
- the top netlist with the tiles as empty modules of the same ports.

Synthesis keeps the register names, so each flop output takes the toggle rate
and duty of its RTL register bit, and so do the outputs of the named cells
(clock gates, the clock mux cells, the bank macros), the input ports and, at
the top, the loads of each tile output. The rest is propagated through the
logic. Fewer than 90% of a level's flops matching their RTL register fails the
check, because it means that the netlist and the RTL differ. Standard-cell
power is the total less the macros. The ratio is the summed idle power of the
top and the twelve tiles over the summed full-load power.

This is an estimate before layout. There is no clock tree, so the buffers of
the trunk and of every gated branch are missing, and there is no wire
capacitance, because the kit has no wire-load model. Both add to full load and
to idle, and the ungated trunk in particular will raise the idle figure after
layout. ``POWER_TILES`` (for example ``0,5,11``) prices fewer tile
instances and scales them to twelve, which shortens the run.

Seen to fail
------------

We fed each check at least one bad input, made in ``build/checks/`` and never kept in
the project:

===========================  ==================================================  ============================================
Check                        Bad input                                           Result
===========================  ==================================================  ============================================
Four-state reset             harness copy in which ``core_rst_n`` never asserts  FAIL: ``dose_valid`` unknown in all 2,941
                             (its assertion turned into ``1'b1`` by sed)         samples
Four-state reset             harness copy in which ``apb_rst_n`` never asserts   FAIL: ``apb_pslverr`` and ``irq`` unknown,
                                                                                 400 samples
Four-state reset, netlists   the first harness copy on the synthesized netlists  FAIL: 41,174 unknown samples, the tiles'
                                                                                 ``wr_valid`` among them
SLVT share                   tile netlist with every ``_R`` cell renamed         FAIL: tile at 51.8% SLVT
                             ``_SL``
Idle power                   bench copy whose idle window starts before the      FAIL: 38.0% (tiles 0 and 11 priced and
                             first swath, so that it holds a band of traffic     scaled to twelve)
===========================  ==================================================  ============================================

A harness copy that holds ``apb_rst_n`` asserted to the end passes, as it
should: ``apb_pready`` is gated by the reset and every APB register is held
at its reset value.

Results
-------

The figures rest on the netlists of the current synthesis and the RTL that
they were built from.

==================  ====================================================
Check               Result
==================  ====================================================
Four-state reset    pass on the RTL and on the synthesized netlists,
                    2,941 core cycles and 35,292 tile samples each
SLVT share          pass, 0.0% at both levels (synthesis reads no SLVT)
Idle power          pass, 0.8% (estimate before layout)
==================  ====================================================

Idle power in detail, typical corner, standard cells only:

===========  ==========  ==========  ==========
Window       Top (mW)    Tiles (mW)  Total (mW)
===========  ==========  ==========  ==========
Full load    11.98       89.99       101.97
Idle         0.48        0.35        0.83
===========  ==========  ==========  ==========

All 4,384 tile flops and 10,139 of the 10,267 top flops took RTL activity.
The twelve tiles range from 7.23 to 7.67 mW at full load and are at
0.029 mW each in idle, almost all of it leakage. The top keeps 4.0% of its
full-load power in idle. The run takes about 5 minutes on
four processes, most of it in OpenSTA.
