Own checks
==========

Sign-off does not measure some of the block's targets, and times the top
against the tile's views only, so the project's own scripts cover these.
Each runs from the project root through make, writes its scratch files under
``build/``, prints its verdict and exits non-zero on a failure. A check that
cannot run fails as well.

==================  ===============================================  =============  ===========================
Check               Measures                                         Limit          Command
==================  ===============================================  =============  ===========================
Four-state reset    control outputs of ``dpc_top`` after both        no X or Z      ``make check-xstate``
                    resets, from an all-X start
SLVT share          SLVT cells among the standard cells of each      25%            ``make check-vt``
                    level's netlist
Idle power          standard-cell power with the bitmap link idle    15%            ``make check-idle-power``
                    and the passes done, against full load
Scan shift          a pattern through every chain of the last        exact, no X    ``make check-scan``
                    netlists, 16 in the tile, 4 + 192 at the top
Equivalence         the last netlist of the flow at each level       proved         ``make equiv``
                    against the RTL
Flat timing         setup, hold, recovery and removal of             0              ``make flat-timing``
                    ``dpc_top`` with the tiles from their own
                    cells, every mode at SS and FF
Clock across the    insertion to the tile registers, the bank        650 ps,        ``make check-clock-tree``
hierarchy           clock lead and the link registers' spread,       60 to 100 ps,
                    at SS and FF                                     30 ps
Floorplan           each level's placed database: die against the    specification  ``make check_floorplan``
                    frozen outline, utilization, aspect, pin edges
                    and layers, scan chain count and balance
==================  ===============================================  =============  ===========================

The third release run (run record ``release_03``) ran every check below
on the layout of commit be525c2, and every one passed; its figures stand in
that record. The results sections below record earlier runs, each naming its
commit.

``make checks`` runs the first three, the reset check on the RTL and on the
netlists. CI runs them with the scan shift and the equivalence proof. The
simulator, the equivalence checker and their options are set in the tool
layer (see ``tools/``), so the scripts take the command lines from make.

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

The check prices the routed netlists of both levels at the typical corner (TT
libraries of all three flavours, the level's ``func`` constraints). The clocks
are propagated through the trees that layout built, and each level reads its
own extracted SPEF:

- the tile netlist and SPEF once for each of the twelve tile instances, with
  the activity of that instance;
- the top netlist and SPEF with the tiles as empty modules of the same ports.

The activity is that of the RTL simulation, mapped by name. Layout keeps the
register names, so each flop output takes the toggle rate and duty of its RTL
register bit, and so do the outputs of the instantiated cells (clock gates,
the clock mux cells, the bank macros), the input ports and, at the top, the
loads of each tile output. Everything that layout added has no RTL name and
takes the activity that the timer propagates from those points. This covers
the clock tree buffers, so a tree below a clock gate follows the gate's
simulated output and the trunk above the gates runs at the clock rate. It
also covers the repair, hold and port buffers, which follow the signal that
they buffer.

Standard-cell power is the total less the macros. The ratio is the summed
idle power of the top and the twelve tiles over the summed full-load power.
The check fails when:

- the ratio is above 15%;
- fewer than 90% of a level's flops match their RTL register, because then
  the netlist and the RTL differ;
- a driver without parasitics has a load, at either level;
- a netlist or SPEF is missing, a bench run does not pass or prints no window,
  or an activity run writes no activity file.

``POWER_TILE_NETLIST``, ``POWER_TOP_NETLIST``, ``POWER_TILE_SPEF`` and
``POWER_TOP_SPEF`` choose the inputs, by default the files that the final
stage of each level writes. ``POWER_DIR`` is the scratch folder
(``build/checks/idle_power/``). The timer is the layout tool of the tool
layer (see ``tools/``), run with four threads, so its sessions run one at a
time (``POWER_JOBS``). ``POWER_TILES`` (for example ``0,5,11``) prices fewer
tile instances and scales them to twelve. The whole check takes about
2 minutes.

Note the limits of the figure:

- Propagated activity has no timing, so glitches are not counted, and the
  combinational logic takes rates from signal probabilities, not from a
  simulation of the gates.
- The tile's input nets are driven by ports in the tile's session, which the
  timer does not price. The top prices each such net up to the tile pin, so
  the part inside the tile is missing at full load and in idle alike.
- The banks are left out as macros, and their model is typical only.
- Only the typical corner is priced.

Seen to fail
~~~~~~~~~~~~

==========================================  ==========================================================
Bad input                                   Result
==========================================  ==========================================================
``IDLE_POWER_MAX_PCT=0.5``                  FAIL: 1.0% against 0.5%
tile SPEF copy without the net of one       FAIL: 1 loaded driver without parasitics in each of the
register output (``u_write.wr_a_q[20]``)    24 tile sessions
activity command without its activity       FAIL before pricing: the workload activity run wrote no
option (``POWER_SIM_ACTIVITY`` set to the   activity file
plain simulator command)
bench copy whose idle window starts         FAIL: 38.0% (synthesized netlists, tiles 0 and 11 priced
before the first swath, so that it holds a  and scaled to twelve)
band of traffic
==========================================  ==========================================================

Results
~~~~~~~

Routed netlists and SPEF of both levels from the flow at commit 85ccdf3, run
record ``flat_timing_03``. Typical corner, standard cells only:

===========  ==========  ==========  ==========
Window       Top (mW)    Tiles (mW)  Total (mW)
===========  ==========  ==========  ==========
Full load    36.77       249.24      286.01
Idle         1.36        1.47        2.83
===========  ==========  ==========  ==========

The check passes at 1.0% against 15%. All 4,384 tile flops and all 10,267 top
flops took RTL activity, and every loaded net of both levels was annotated.

- The twelve tiles range from 20.41 to 21.00 mW at full load and are at
  0.122 mW each in idle, of which 0.110 mW is leakage. Their trees take
  39.1 mW at full load and 0.15 mW in idle, so the root gates stop them.
- The top keeps 3.7% of its full-load power in idle. Its clock tree takes
  1.08 mW of the 1.36 mW, almost all of it the ungated trunk.
- Before layout the same check read 0.8% (101.97 mW and 0.83 mW). The clock
  trees and the wire loads nearly triple full load, and the top's trunk adds
  most of the idle increase.

Scan shift
----------

``make check-scan`` shifts a pseudo-random pattern through every scan chain
of the last netlists of the flow in shift mode (``scan_mode`` and ``scan_en``
high, see the specification, Modes and scan). It has four parts:

- ``make check-scan-tile`` runs the tile netlist alone, with its 16 chains;
- ``make check-scan-top`` runs the top netlist with the tile netlist in all
  twelve tiles, so that one run covers the top's 4 chains and the 192 tile
  chains from ``scan_tile_in[16t + c]`` to ``scan_tile_out[16t + c]``;
- ``make check-scan-top-idle`` runs the same netlists after an idle period
  in func mode, which the design review's DR4 asks for;
- ``make check-scan-top-swath`` runs them after a swath of one band and an
  idle period, so that the gate enables fall at the end of a swath.

Each chain's length comes from the chain report that the stitching step
writes for its level (``reports/scan_chains.txt`` in the level's layout
folder). The tile's report must list exactly 16 chains and the top's 4, and
their lengths must add up to the number of scan flops in the level's
netlist. At the top, tile chain ``16t + c`` takes the length of chain ``c``
of the tile's report. The kit's scan flops have only an inverted output, so
a chain of odd length is expected to return its pattern inverted.

The harness in ``tests/scan/`` drives each chain from its own xorshift
generator at the 5 ns shift period and records what comes out. It shifts for
twice the longest chain plus 32 edges, so every chain is filled and then
flushed at least once. From edge L on, where L is the chain's length, each
sample must equal the bit driven L edges earlier, inverted when L is odd.
An unknown sample counts as wrong.

The run holds the conditions in which the shift must work by itself:

- every register starts unknown, because the netlists run on the kit's cell
  models with timing checks off, with the same LVT and SLVT copies as the
  reset check and the kit's empty modules for fill, tap and decap cells;
- the tile's ``clk_en`` is low, so only ``scan_mode`` opens the root gate;
- ``apb_clk`` is held low, so the APB registers shift only if the clock mux
  gives them ``core_clk``;
- both resets are released and every data input is unknown.

The idle run (``+idle_ns=2000``) first holds ``scan_mode`` and ``scan_en``
low, asserts both resets for 60 ns with ``apb_clk`` running, and then leaves
the design idle for 2 us with the links quiet and no APB access. Every clock
gate's own enable is then low, where in the other runs it is unknown. At the
end of the idle period ``bm_ready``, ``dose_valid`` and ``irq`` must be 0.
The harness then stops ``apb_clk``, makes the data inputs unknown, raises
``scan_mode`` and ``scan_en`` and shifts as above, so only ``scan_mode`` can
open the gates.

The swath run (``+swath_bands=1 +idle_ns=2000``) puts a swath of one band
between the resets and the idle period, so the enables fall through the
sequencer's own logic rather than in a reset. The harness runs the swath as
the integration notes give it (Host sequence), with BANDS = 1 and the other
registers at their reset values, and starts with IRQ_EN set. It offers the band's 192
bitmap beats back to back and holds ``dose_ready`` high. At ``irq`` STATUS
must read DONE alone, and 0 once DONE is written back. By DONE exactly 1,536
dose beats (24 * 64 * BANDS) and 192 bitmap beats must have been taken, and
none after it. The dose values are left to the testbench. Without ``irq``
within four band times of START (3,072 ``apb_clk`` cycles) the run stops
before the shift.

The check fails on a wrong or unknown sample, a chain missing from a report,
a chain count other than 16 or 4, a chain without its pass line in the log,
a simulator error, and a run longer than ``SCAN_TIMEOUT`` (300 s). The swath
run also fails on PSLVERR and on an unknown ``bm_ready`` or ``dose_valid``
after the resets. For the first four failed chains of each group, the harness
also finds the input, length and inversion that the output does follow, so a
swapped or shortened chain is named in the log.

``SCAN_TILE_NETLIST``, ``SCAN_TOP_NETLIST``, ``SCAN_TILE_REPORT`` and
``SCAN_TOP_REPORT`` choose other inputs, and ``SCAN_OUT`` the scratch folder
(``build/scan/``). A netlist and its report must come from the same run of
the flow, because the stitching step orders the chains anew on every run.

Note the limits of the check:

- The simulation has no delays, so it says nothing about setup or hold on
  the chains. Shift timing is left to sign-off's slack check in the
  ``shift`` mode.
- It covers the shift alone. No capture cycle is run.
- Balance and the chains' end flops are held by the floorplan check on the
  placed database, not here.

The check was fed these bad inputs, made by sed in ``build/scan/``:

====================================================  ====================================================
Bad input                                             Result
====================================================  ====================================================
tile netlist with the scan inputs of two flops        FAIL: ``scan_out[1]`` follows input 11 at length
exchanged (one in chain 1, one in chain 11)           371, ``scan_out[11]`` input 1 at length 177, both
                                                      inverted
tile netlist with one flop's scan input tied to       FAIL: ``scan_out[11]``, output follows no input
``1'b0``
top netlist with one flop's scan input tied to        FAIL: 25 of 196 chains, ``scan_out[2]`` and chains
``1'b0``, run with the first bad tile netlist         1 and 11 of every tile
tile report with one flop moved from chain 6 to       FAIL: ``scan_out[5]`` and ``scan_out[6]`` both
chain 5 (lengths 275 and 273)                         follow their inputs at length 274, not inverted
tile report without chain 5                           FAIL before the run: 15 chains, not 16
tile report with chain 5 at 275 flops                 FAIL before the run: 4,385 flops on the chains
                                                      against 4,384 in the netlist
tile netlist without its ``endmodule``                FAIL: simulator exit 1 before any chain was checked
top run with ``SCAN_TIMEOUT=2``                       FAIL: time-out after 2 s
idle run with ``scan_mode`` left low after the idle   FAIL: 196 of 196 chains, every sample unknown
period (copy of the harness)
swath run with ``dose_ready`` never asserted (copy    FAIL: no DONE within 3072 ``apb_clk`` cycles of
of the harness)                                       START, 192 bitmap and 0 dose beats
swath run that takes 1,535 dose beats and then holds  FAIL: no DONE within 3072 ``apb_clk`` cycles of
``dose_ready`` low (copy of the harness)              START, 192 bitmap and 1535 dose beats
swath run that leaves one dose beat uncounted (copy   FAIL: 1535 dose beats (1535 by DONE), expected
of the harness)                                       1536, while all 196 chains pass
swath run that does not clear DONE (copy of the       FAIL: STATUS reads ``00000002`` after DONE was
harness)                                              cleared, ``irq`` 1 before the shift
====================================================  ====================================================

Results on the last netlists of the flow, four simulator threads, at
commit 85ccdf3 but for the swath run (commit 27d27b5, below):

===========  ======  ===============  ========  =====  ======  ======
Run          Chains  Flops            Inverted  Edges  Result  Time
===========  ======  ===============  ========  =====  ======  ======
tile         16      274 each         none      580    pass    1 s
top, own     4       2,564 to 2,565   3 of 4    5,162  pass    3 s
top, tiles   192     274 each         none      5,162  pass    same run
top, swath   4, 192  as above         3 of 4    5,162  pass    4 s
===========  ======  ===============  ========  =====  ======  ======

Every chain returned its pattern exactly from the edge at which it was full,
with no unknown sample after that. The top run compares 4,888 bits on each
tile chain and about 2,600 on each of its own.

The swath run was added after the release run ``release_03`` and ran on the
netlists of commit 27d27b5, whose layout is the release layout. DONE came
9,180 ns after START (1,836 ``core_clk`` cycles of 5 ns), with 1,536 dose
beats by then and 192 bitmap beats. A probe in a copy of the harness saw
tile 0's ``clk_en`` fall at 9,097.5 ns and the enable of strip 0's bank gates at
9,272.5 ns, both before DONE. The run reported::

   SCAN swath of 1 band(s) started at 161.3 ns
   SCAN swath DONE at 9341.3 ns, 9180.0 ns after START, 1536 dose beats by then
   SCAN swath beats: 192 bitmap and 1536 dose, as expected
   scan shift check on dpc_top: pass, 196 chains of 274 to 2565 flops, 5162 edges, 4 s

Equivalence
-----------

The proof shows at each level that the last netlist of the layout flow does what the
RTL does. That netlist comes after scan swap, scan stitching, the clock tree,
timing repair and fill, so the proof covers every change that layout makes to
the logic. The tile is proved whole. At the top the twelve ``dpc_tile``
instances and the 24 bank macros are compared at their pins, since the tile
has its own proof and the macros have no logic in their views.

Each level runs two jobs:

========  ==================================  ==================================
Job       Inputs held                         Covers
========  ==================================  ==================================
func      ``scan_en`` = 0, ``scan_mode`` = 0  the functional mode
capture   ``scan_en`` = 0                     both values of ``scan_mode``, so
                                              the APB clock mux, the forced
                                              clock gates and the reset bypass
                                              as well
========  ==================================  ==================================

Registers are matched by behaviour, not by name, and the netlist may power
up in any state. The claim is that whatever the netlist does from its
power-up state, the RTL does from some power-up state of its own. An unknown
value in the RTL must be matched by the netlist for each value it can take.

Some parts are left out on purpose:

- ``scan_out`` is taken off both sides at each level, because the RTL ties
  it low and the flow stitches the chains to it. ``scan_tile_out`` at the
  top stays in, since it carries the tiles' chain outputs in the RTL too.
- Fill, tap and decap cells are dropped. The netlist copy is refused if one
  of them has a connection.
- The top has two clocks, so the guard against pulses on clocks, clears and
  crossings is off there. Clock domain crossings are left to sign-off. The
  tile has one clock and keeps the guard.
- Scan shift (``scan_en`` = 1) is not proved. The scan shift simulation
  covers it.

How to run it
~~~~~~~~~~~~~

``make equiv`` runs both levels, and ``make equiv-tile`` or
``make equiv-top`` one of them. The netlists default to the final ones of
the flow, and make brings the layout up to date first. Another netlist can
be given as ``EQUIV_TILE_NETLIST`` or ``EQUIV_TOP_NETLIST``, for example a
copy taken while the layout is rerun::

    make equiv-tile EQUIV_TILE_NETLIST=build/equiv/dev/dpc_tile.v

A level reruns when the checksum of its netlist, its RTL, the synthesis
stages, the libraries or the check's own scripts changes. ``EQUIV_MODES``
picks the jobs (``func capture`` by default). The scratch files go to
``build/equiv/LEVEL/``. For each job the check prints the checker's verdict,
its run time and peak memory, and PASS or FAIL. It passes only on a proof.
A difference, no answer within the time budget (1,800 s) and a job that
cannot run all fail. The tool layer holds the commands and the job settings
(see ``tools/``).

Seen to fail
~~~~~~~~~~~~

``make equiv-fault`` turns one AND2 into an OR2 in a copy of the tile
netlist and runs the tile's ``func`` job on it. The gate is the first that
feeds ``g_lane[0].u_lane.hprod_centre_q``. The target passes only if the
checker reports a difference.

=====================================  ================================================
Bad input                              Result
=====================================  ================================================
tile copy, ``_33047_`` (AND2) turned   FAIL: NOT-EQUIVALENT, ``wr_b[14]`` differs after
into OR2, feeding                      22 cycles (49 s)
``hprod_centre_q[0]`` of lane 0
top copy, ``_37857_`` (AND2) turned    FAIL: NOT-EQUIVALENT at ``dose_valid`` (71 s)
into OR2, feeding
``u_output.mark[1]``
good tile netlist with a 2 s budget    FAIL: no answer, exit 2
top netlist laid out before the bank   FAIL: no answer after 821 s, because the new
macros got a clock gate of their own,  stages did not fit the old netlist
against the RTL with that gate
=====================================  ================================================

The last row shows why no answer must fail. The two designs may well agree,
but the check could not show it, and only a new layout settles it.

Results
~~~~~~~

Both levels, with the last netlists of the flow at commit 85ccdf3 and the
RTL as frozen, four threads each:

=========  =======  ==========  ========  ===========  =======================
Level      Job      Verdict     Time (s)  Memory (MB)  Compared
=========  =======  ==========  ========  ===========  =======================
dpc_tile   func     equivalent  15.9      889          129 outputs
dpc_tile   capture  equivalent  17.4      857          129 outputs
dpc_top    func     equivalent  6.5       783          293 outputs, 6,588 pins
                                                       of tiles and macros
dpc_top    capture  equivalent  6.6       759          293 outputs, 6,588 pins
                                                       of tiles and macros
=========  =======  ==========  ========  ===========  =======================

Making the reference and the netlist copy takes a few seconds more for each
level. The tile netlist holds 4,385 register bits against 4,391 in the RTL,
and the checker matched them without a pairing by name.

Booth negate mutant
-------------------

Each coefficient is recoded into five radix-4 Booth digits by
``dpc_tile_booth``, and the digits are registered (``k0_q`` to ``k2_q`` in
every lane and in the halo block). They are read by the ``dpc_tile_product``
instances and by nothing else. A digit is negated by complementing its row and
adding one at the row's weight.

Sign-off's mutant check leaves one survivor in this unit. It drops the term
``~(window[1] & window[0])`` from the negate output, so window ``111`` also
asserts negate. That window's digit is zero, so its row is zero before the
complement and all ones after it. All ones plus the carry-in at weight
``2^(2j)`` is ``2^(OUT+2j)``, which is zero modulo ``2^OUT``. The product is
therefore the same for every coefficient and every value, and no test of the
tile's ports can show the mutant. The digit registers do hold another value
and a scan unload would show it, but the bench runs in the functional mode.
A proof shows instead that the mutant gives the same products as the RTL.

The unit under proof is ``dpc_booth_multiply`` in ``tests/booth/``, which
feeds the digits of ``dpc_tile_booth`` straight into one ``dpc_tile_product``.
It is built at each shape that the tile uses:

=======================  ===============================================
Shape (value x product)  Instances
=======================  ===============================================
16 x 24                  the five ``hprod`` products of each lane
8 x 16                   ``u_vprod_up2``, ``u_vprod_centre`` and
                         ``u_vprod_down2`` of each lane and of the halo
9 x 16                   ``u_vprod_inner`` of each lane and of the halo
=======================  ===============================================

For each shape, synthesis builds the unit from the mutant copy
(``tests/booth/negate/``) and the checker proves that netlist against a
reference written from the RTL of ``dpc_tile_booth`` and ``dpc_tile_product``.
The unit has no registers, so the claim is plain: every product bit of the
netlist equals the RTL's for every input. The same is then done with a copy
whose negate term is wrong (``tests/booth/wrong/``, window ``110`` left
unnegated), and that run must end in a difference.

How to run it
~~~~~~~~~~~~~

``make equiv-booth`` runs the three proofs and the three runs of the wrong
copy, one at a time with four threads, in about 30 s. It passes only if every
proof ends with exit 0 and the verdict ``EQUIVALENT``, and every run of the
wrong copy ends with exit 1, the verdict ``NOT-EQUIVALENT`` and a witness. No
answer within the budget (300 s) fails either way. Before the runs the target
reads the tile's RTL and lists the shape of every product instance, and it
fails on a shape that ``EQUIV_BOOTH_SHAPES`` lacks or on an instance that it
cannot read. ``EQUIV_BOOTH_DIR`` is the scratch folder
(``build/equiv/booth/``), and ``EQUIV_BOOTH_MUTANT`` and ``EQUIV_BOOTH_WRONG``
choose the two copies. The target is not part of CI.

Seen to fail
~~~~~~~~~~~~

============================================  ================================================
Bad input                                     Result
============================================  ================================================
wrong copy (``tests/booth/wrong/``, the       FAIL: NOT-EQUIVALENT at each shape, for example
expected case)                                ``product[10]`` at 16 x 24 for coefficient 203
                                              and value 18829
wrong copy given as the mutant                FAIL: NOT-EQUIVALENT at all three shapes
(``EQUIV_BOOTH_MUTANT``)
mutant given as the wrong copy                FAIL: EQUIVALENT at all three shapes, so the
(``EQUIV_BOOTH_WRONG``)                       wrong-copy runs fail
``EQUIV_BOOTH_WALL_S=1``                      FAIL: no answer, exit 2, in all six runs
``EQUIV_BOOTH_SHAPES="16x24 8x16"``           FAIL: the shape 9 x 16 is not proved
a mutant copy that does not exist             FAIL: synthesis cannot read it
============================================  ================================================

Results
~~~~~~~

``make equiv-booth`` on the frozen RTL at commit f824fb9, four threads:

=======  =======  ============================  ===============  ========  ===========
Shape    Copy     Verdict                       Synthesis cells  Time (s)  Memory (MB)
=======  =======  ============================  ===============  ========  ===========
16 x 24  mutant   equivalent, 24 outputs        475              4.1       374
8 x 16   mutant   equivalent, 16 outputs        257              4.2       429
9 x 16   mutant   equivalent, 16 outputs        269              3.8       379
16 x 24  wrong    different at ``product[10]``  483              1.6       374
8 x 16   wrong    different at ``product[10]``  237              1.6       358
9 x 16   wrong    different at ``product[10]``  250              1.6       357
=======  =======  ============================  ===============  ========  ===========

The whole target took 27 s. Note the limits of the proof:

- The unit is proved alone. A tile netlist built with the mutant was not
  proved against the tile's RTL.
- Both sides are read by the synthesis tool's own front end from the same
  ``dpc_tile_product`` and wrapper text, so a fault in reading that text that
  both sides share would not be seen.
- The RTL product is not proved here against plain multiplication.

Flat timing
-----------

Sign-off times the top against the tile's timing views, so paths that cross
a tile's edge are never timed through the tile's own cells. ``make
flat-timing`` times ``dpc_top`` as one design. Each session reads:

- the ASAP7 NLDM libraries of its corner (the 2021 and 2022 releases) and the
  bank's typical view;
- the top's final netlist and the tile's final netlist, which supplies the
  ``dpc_tile`` module for all twelve instances;
- the top's SDC of the mode, as before the clock tree, so that its port
  delays first count from the ideal clock edge;
- the top's SPEF, and the tile's SPEF once for each instance into its place in
  the hierarchy (``read_spef -path``), with propagated clocks.

The session then sets every port delay again against the port registers, as
the specification counts the port budgets (Port budgets). The SDC's own
reference is the register nearest the mean of every register of the clock,
and in the flat design that mean takes in the tile registers. The ports are
grouped into links:

=======  =================================
Link     Ports
=======  =================================
reset    ``core_rst_n``, ``apb_rst_n``
bm       ``bm_*``
dose     ``dose_*``
apb      ``apb_*``, ``irq``
scan     ``scan_*``
=======  =================================

For each link and clock, the port registers are those that capture the
link's inputs or launch its outputs, found by walking the timing graph from
the ports and again from each tile pin that the walk meets. Bank macros and
clock gates are not counted. Their arrival is the midpoint of the early and
late arrival of the rising edge, as in the clock check. The register nearest
the mean becomes the reference pin of every delay of the link. Each delay is
read from the timer's own SDC output, removed and set again with its value,
clock and edges. The timer's output is then read back to confirm the result.

There is one session for each of the modes ``func``, ``shift`` and
``capture`` at SS and at FF. The netlists and SPEFs are make variables
(``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_TILE_NETLIST``,
``FLAT_TILE_SPEF``), by default the files that the final stage of each level
writes. ``FLAT_SDC_DIR`` holds the SDCs, ``FLAT_MODES`` and ``FLAT_CORNERS``
choose the sessions and ``FLAT_DIR`` is the scratch folder (``build/flat/``).

The report ``build/flat/flat_timing.rpt`` holds, for each session:

- the port reference of each link, with its register count, their mean, the
  mean of every register of the clock and the chosen pin;
- the worst setup, hold, recovery and removal slack, with the total negative
  slack and the count of failing endpoints. Recovery and removal are the
  checks at the asynchronous pins, and setup and hold those at every other
  endpoint;
- the worst setup and hold paths across a tile boundary, into the banks and
  over the whole design, and the worst path of each kind in full.

A session fails when any of these holds:

- a link selects no port register, a port with a delay belongs to no link, a
  delay line cannot be read, a delay already has a reference pin from the
  SDC, or a delay read back has no reference pin;
- a slack is below ``FLAT_SLACK_MIN_PS`` (0 by default);
- a list of setup or hold paths is empty;
- a driver without parasitics has a load, or a driver is only partly
  annotated;
- an endpoint is unconstrained;
- the design has other than twelve tile instances;
- a command fails, which ends the session without a verdict.

Drivers of nets without loads are counted and not failed (unused full adder
outputs, the scan-out port buffers that the chains bypass, spare leaf buffers
of the tree). Input ports that connect to nothing, which the timer lists as
unconstrained, are reported by name and not failed, because they end no
path. Every session runs, so the report is whole, and the target fails if
one of them fails. ``build/flat/flat_timing.txt`` keeps the summary lines.
The six sessions take about 2.5 minutes on four threads.

Note that the timer takes a reference pin's launch at its late arrival for
setup and its early arrival for hold, with the 5% derate, and gives it no
credit for a clock path that it shares with the capture register. Sign-off's
port budgets behave the same way.

Seen to fail
~~~~~~~~~~~~

=========================  ==================================================  ============================================
Check                      Bad input                                           Result
=========================  ==================================================  ============================================
Flat timing                func SDC copy with the ``bm_*`` delays on           FAIL: the ``bm`` link on ``apb_clk``
                           ``apb_clk``                                         selects no register, and 1,084 of 1,216
                                                                               delays are read back with a reference pin
Flat timing                ``FLAT_SLACK_MIN_PS=15``, func at SS                FAIL: setup 10.0 ps and hold 7.5 ps
Flat timing                tile SPEF copy without the net of one write         FAIL: 12 loaded drivers without parasitics,
                           register output                                     one in each tile
Flat timing                func SDC copy without the ``dose_*`` output delays  FAIL: 65 unconstrained endpoints
Flat timing                func SDC copy with a misspelled command             FAIL: the session ends with the error and
                                                                               no verdict
Flat timing                func SDC copy whose ``core_clk`` has no source      FAIL: 126,613 unconstrained endpoints, and
                                                                               the lists across tile boundaries and into
                                                                               the banks are empty
=========================  ==================================================  ============================================

The first row was run with the port reference in place. The others were run
before it, with the SDC's own reference.

Results on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures rest on the last layout of the flow at commit 85ccdf3 and on the
typical-only bank view, so they are estimates. The run record is
``flat_timing_03``.

===========  ======  ========  ========  ========  ========
Mode         Corner  Setup     Hold      Recovery  Removal
===========  ======  ========  ========  ========  ========
func         SS      -2.2      +21.9     +427.9    no path
func         FF      +131.8    +6.6      +547.8    no path
shift        SS      +508.4    +21.9     +2,666.1  +60.0
shift        FF      +726.1    +6.6      +2,807.7  +18.9
capture      SS      +508.4    +21.9     +2,666.1  +60.0
capture      FF      +726.1    +6.6      +2,807.7  +18.9
===========  ======  ========  ========  ========  ========

The check fails in ``func`` at SS on four endpoints (-4.6 ps in total), all
from ``dose_ready`` into the output streamer, the worst to
``u_output.dose_data[59]`` at -2.2 ps. The ``dose`` registers' mean lies
7.1 ps after the mean of every register, so the input budget of
``dose_ready`` is 7.1 ps shorter than before. The core reset synchronizer to
``dose_valid``, which missed by 1.4 ps against the old reference, now keeps
+26.6 ps. Every other mode and corner passes.

Clock across the hierarchy
--------------------------

``make check-clock-tree`` loads the same flat design with the ``func``
constraints at SS and at FF and reads the rising ``core_clk`` arrival at
every register clock pin, at the tiles' clock pins and at the banks' ``rclk``
and ``wclk``. Means, shares and spreads use the midpoint of the early and
late arrival. Insertion uses the late arrival, with the 5% derate.

======================  =================================================  ==================
Figure                  Definition                                         Limit
======================  =================================================  ==================
Insertion               latest arrival at a tile register, at SS           650 ps
Top's share             arrival at each tile's clock pin                   300 ps budget
Tile's share            mean tile register arrival less the tile pin's     250 ps budget
Spread                  of all tile registers, and of each tile            none
Bank lead               mean of the registers that launch into a bank or   60 to 100 ps, for
                        capture its read data, less the mean of its clock  each bank and for
                        pins                                               all together
Link registers          largest distance of a register on the ``bm_*`` or  30 ps
                        ``dose_*`` port paths from the mean of its link
======================  =================================================  ==================

The registers behind a bank or a link are found by walking the timing graph
from its pins. The walk stops at a tile's pins, so it is taken again from
each tile pin that it meets, and the tiles' write registers count for their
banks. The report ``build/flat/clock_tree.rpt`` lists each tile and each
bank, and the offset of each link's mean from the mean of every register,
which is where the port budgets count from. The shares are reported against
their budgets and do not fail the check. The check fails on a missed limit,
on a tile, bank or link without a register or an arrival, on a loaded driver
without parasitics and on a command that fails. The limits are the make
variables ``CLOCK_INSERTION_MAX_PS``, ``BANK_LEAD_MIN_PS``,
``BANK_LEAD_MAX_PS`` and ``PORT_SPREAD_MAX_PS``. Both corners take about a
minute.

Rows for Seen to fail
---------------------

=========================  ==================================================  ============================================
Check                      Bad input                                           Result
=========================  ==================================================  ============================================
Flat timing                ``FLAT_SLACK_MIN_PS=15``, func at SS                FAIL: setup 10.0 ps and hold 7.5 ps
Flat timing                tile SPEF copy without the net of one write         FAIL: 12 loaded drivers without parasitics,
                           register output                                     one in each tile
Flat timing                func SDC copy without the ``dose_*`` output delays  FAIL: 65 unconstrained endpoints
Flat timing                func SDC copy with a misspelled command             FAIL: the session ends with the error and
                                                                               no verdict
Flat timing                func SDC copy whose ``core_clk`` has no source      FAIL: 126,613 unconstrained endpoints, and
                                                                               the lists across tile boundaries and into
                                                                               the banks are empty
Clock across the           limits lowered to 450 ps insertion, a lead of 10    FAIL: insertion 470.9 ps, a bank lead of
hierarchy                  to 40 ps and 5 ps for the link registers            51.5 ps, ``dose`` registers 9.9 ps from
                                                                               their mean. The lead of 35.6 ps overall,
                                                                               20.8 ps at the least and the ``bm``
                                                                               registers (3.8 ps) passed
Clock across the           the same SDC copy whose ``core_clk`` has no source  FAIL: no tile or top register, 24 banks
hierarchy                                                                      without an arrival, both links empty
Clock across the           the same tile SPEF copy                             FAIL: 12 loaded drivers without parasitics
hierarchy
=========================  ==================================================  ============================================

Results on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures rest on the last layout of the flow at commit 85ccdf3 and on the
typical-only bank view, so they are estimates. The run record is
``flat_timing_02``.

==========================  ====================================================
Check                       Result
==========================  ====================================================
Flat timing                 FAIL by 1.4 ps in ``func`` at SS, on the core reset
                            synchronizer to ``dose_valid``, because the flat
                            session counts port budgets from the mean arrival of
                            every register, tile registers included. Every other
                            mode and corner passes: hold +6.6 ps at FF, removal
                            +38.2 ps in the test modes
Clock across the hierarchy  FAIL at SS: the bank lead is 91.0 ps on average
                            and 75.2 to 112.3 ps by bank, and the ``bm_*``
                            registers spread 32.4 ps about their mean. Insertion
                            is 554.3 ps at SS. FF passes
==========================  ====================================================

Route check
-----------

``flow/route_check.tcl`` runs at the end of the layout flow in CI
(``make ci-flow``), once for the functional mode and once for each test mode
with that mode's constraints. It fails on an unrouted net, a router
violation, a macro that is not fixed, lies outside the core or overlaps
another, a supply pin that is not on its supply net or a supply net whose
shapes do not form one grid, a constraint that matches nothing, an
unconstrained endpoint, and negative slack unless ``signoff/pending`` lists
the level's slack. Input ports that reach nothing are printed apart, since
they end no path.

It was seen to fail on two bad inputs. A copy of the tile's functional SDC
with a port name that matches nothing and without the ``scan_out`` output
delays gave 1 constraint that matches nothing and 16 unconstrained
endpoints. A copy of the routed top with bank B of tile 0 moved onto bank A
and one flop's VDD pin cut gave 2 illegal macro placements (overlap, not
fixed), 1 unconnected supply and 1,720 router violations.

ECO 1
-----

The ECO's top is checked by the same scripts. Each target below runs the
release's target with the ECO's files, and ``make eco1-checks`` runs them one
at a time. The tile keeps the release's layout and views, and the release
run checks it with its own targets (floorplan, slices, scan shift and the
equivalence and Booth proofs).

===========================  ==========================  =========================================
Target                       Runs                        ECO inputs
===========================  ==========================  =========================================
``eco1-check-floorplan``     the floorplan check         final database
``eco1-check-scan``          ``check-scan-top``, its     routed netlist and chain report
                             idle and swath runs
``eco1-check-xstate``        ``check-xstate``            patched RTL and its design description
``eco1-check-xstate-gates``  ``check-xstate-gates``      routed netlist
``eco1-check-vt``            ``check-vt``                routed netlist
``eco1-check-idle-power``    ``check-idle-power``        bench of the patched RTL, routed netlist
                                                         and SPEF
``eco1-flat-timing``         ``flat-timing``             routed netlist and SPEF
``eco1-check-clock-tree``    ``check-clock-tree``        routed netlist and SPEF
``eco1-equiv``               ``equiv-top``               routed netlist, patched RTL and the
                                                         stages of its synthesis
``eco1-handoff``             ``handoff``                 final database and GDS
===========================  ==========================  =========================================

The scratch files go to ``build/checks/eco1/``, ``build/scan/eco1/``,
``build/flat/eco1/`` and ``build/equiv/eco1/``. Every target depends on the
ECO files that it reads, so a missing one fails it. ``ECO1_CHECK_LAYOUT``
chooses the ECO's layout folder (``build/dpc_top_eco1/layout/`` by default).
A stand-in layout must be given there and never as ``ECO1_LAYOUT``, because
that variable also names the folder that the ECO stage writes, and make would
then take the stand-in's files for the stage's outputs.

The runs differ from the release's in these points:

- The reset check on netlists runs the routed netlists of the ECO's top and
  of the tile, not the synthesized ones, because the ECO changes the routed
  database. Routed netlists hold fill, tap and decap cells, so the run reads
  the kit's empty modules for them, as the scan shift does.
- The floorplan check reads the final database under the placed name,
  because the ECO writes no placed one. Its utilization is the cell area
  that the flow records at scan swap, so it leaves out the cells that the
  ECO adds.
- The floorplan check followed a chain across at most eight buffers. In the
  final database the top's ``scan_in[2]`` passes a port buffer and eight
  hold buffers before its first flop, so the check found chain 2 broken
  (0 sinks), on the release's final database as well, while the scan shift
  showed every chain whole. It now follows up to 32.

``eco1-handoff`` (also ``make handoff-v1.3``) writes the views of the
release tile and of the ECO's top under ``build/handoff_v1.3/``, and
``make handoff-v1.2`` writes those of release 1.2 under
``build/handoff_v1.2/``. Both name every input of the hand-off, so that the
defaults of ``make handoff``, which follow the latest release, never mix
into them.

Results on the ECO's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the release run ``release_04`` every ECO target passed on the ECO's
layout (DEF checksum 097c00d8f611bf647a45899b8818c5b2):

===========================  ==============================================================
Target                       Figure
===========================  ==============================================================
``eco1-check-floorplan``     frozen outline, 62% utilization at scan swap, 4 chains of
                             2,622 to 2,690 flops covering all 10,611 scan flops
``eco1-check-scan``          196 chains of 274 to 2,690 flops, after reset, after 2 us of
                             idle and after a one-band swath
``eco1-check-xstate``        control outputs known over 2,941 core cycles (patched RTL)
``eco1-check-xstate-gates``  the same on the routed netlists
``eco1-check-vt``            SLVT 18.0% in the tile, 1.4% at the top (limit 25%)
``eco1-check-idle-power``    2.682 of 281.418 mW, 1.0% (limit 15%)
``eco1-flat-timing``         func SS setup +5.0 ps, hold +26.0 ps; FF hold +7.9 ps; shift
                             and capture setup +360.7 ps at SS
``eco1-check-clock-tree``    insertion 589.8 ps at SS; bank lead 72.6 to 93.2 ps at SS,
                             38.0 to 59.1 ps at FF; port registers within 21.3 and 6.2 ps
``eco1-equiv``               the routed top equal to the patched RTL in func and capture
``handoff``                  every view of the tile and the ECO's top read back
===========================  ==============================================================

Seen to fail
~~~~~~~~~~~~

These ran with the release's layout as the stand-in
(``ECO1_CHECK_LAYOUT=build/dpc_top/layout``) and the patched RTL:

==========================  ==============================================  ==============================================
Target                      Bad input                                       Result
==========================  ==============================================  ==============================================
``eco1-check-xstate``       patched RTL copy without the reset of ``irq``   FAIL: ``irq`` unknown at 61.3 ns
``eco1-check-scan-top``     top chain report without chain 3                FAIL before the run: 3 chains, not 4
``eco1-check-vt``           ``SLVT_MAX_PCT=1``                              FAIL: top at 1.5%, tile at 18.0%
``eco1-check-idle-power``   ``IDLE_POWER_MAX_PCT=0.5``                      FAIL: 0.9% against 0.5%
``eco1-flat-timing``        ``FLAT_SLACK_MIN_PS=15``, func at SS            FAIL: setup 9.6 ps
``eco1-check-clock-tree``   limits of 450 ps insertion, a lead of 10 to     FAIL: insertion 588.9 ps, lead 87.0 ps at
                            40 ps and 5 ps for the link registers, at SS    most, link registers 20.5 and 5.8 ps
``eco1-equiv``              the release's routed top against the patched    FAIL: NOT-EQUIVALENT at ``apb_prdata[0]``
                            RTL                                             (38 s)
``eco1-handoff``            a GDS that does not exist                       FAIL: no rule to make it
==========================  ==============================================  ==============================================

Release 1.4
-----------

Release 1.4 swaps cells of the routed tile and of the ECO's top to a higher
threshold flavour of the same footprint, and changes nothing else. Both
levels are therefore checked again by the same scripts, each target below
running the release's target with the swapped files, and ``make vt-checks``
runs them one at a time. The function is still that of ECO 1, so the RTL runs
and the top's proof take the patched RTL.

===========================  ==========================  =========================================
Target                       Runs                        Release 1.4 inputs
===========================  ==========================  =========================================
``vt-check-floorplan``       the floorplan check, at     final database of each level
                             both levels
``vt-check-slices``          the slice check             the tile's final database and the
                                                         release tile's slice plan
``vt-check-scan``            ``check-scan-tile``,        routed netlists and chain reports
                             ``check-scan-top`` and its
                             idle and swath runs
``vt-check-xstate``          ``check-xstate``            patched RTL and its design description
``vt-check-xstate-gates``    ``check-xstate-gates``      routed netlists
``vt-check-vt``              ``check-vt``                routed netlists
``vt-check-idle-power``      ``check-idle-power``        bench of the patched RTL, routed netlists
                                                         and SPEF
``vt-flat-timing``           ``flat-timing``             routed netlists and SPEF
``vt-check-clock-tree``      ``check-clock-tree``        routed netlists and SPEF
``vt-equiv``                 ``equiv-tile`` and          the tile against the frozen RTL, the top
                             ``equiv-top``               against the patched RTL
``equiv-booth``              itself                      none, since it reads no layout
``vt-handoff``               ``handoff``                 final databases, GDS and the tile's views
===========================  ==========================  =========================================

The scratch files go to ``build/checks/vt/``, ``build/scan/vt/``,
``build/flat/vt/`` and ``build/equiv/vt/``. The floorplan and slice checks
read the placed database of their folder, so each level's final database is
linked under the placed name into a folder of its own, with the release
tile's ``slices.txt`` beside the tile's (``VT_SLICES_PLAN``).

``VT_CHECK_TILE_LAYOUT``, ``VT_CHECK_TILE_VIEWS`` and
``VT_CHECK_TOP_LAYOUT`` choose the files that the checks read, and default
to the swap's folders. A stand-in must be given there and never as
``VT_TILE_LAYOUT``, ``VT_TILE_VIEWS`` or ``VT_TOP_LAYOUT``. Those also name
the folders that the swap writes, and the swap empties its folder first.
Make stops with an error when one of them names a released layout folder.

The swapped layouts are now the product. ``make handoff`` writes the views
of both swapped levels under ``build/handoff/``. ``scripts/vt_checks.mk``
sets these defaults and must be read before ``scripts/handoff.mk``, or
``make handoff`` stops with an error.

Results
~~~~~~~

The targets ran on release 1.4.1's layouts at commit e1d18c9 (run record
``vt_02``), and every one passed but the leakage check. Release 1.4's
results (run record ``vt_01``, commit 306b8e6) differ where the column
says so:

==========================  ======  ===================================================
Check                       Result  Figure (release 1.4 in brackets where it differs)
==========================  ======  ===================================================
Floorplan, tile and top     pass    frozen outlines, 68% and 62%, chains as release 1.3
Slices                      pass    every slice flop within one row of its plan
Scan shift                  pass    16 tile chains of 274; 196 top chains of 274 to
                                    2,690 flops, after reset, idle and a swath
Four-state reset, RTL       pass    control outputs known over 2,941 core cycles
Four-state reset, gates     pass    the same on the swapped netlists
SLVT share                  pass    tile 6.1%, top 0.4% (limit 25%)
Idle power                  pass    2.256 of 279.087 mW, 0.8% (2.262 of 279.150 mW)
Flat timing                 pass    func SS setup +5.1 ps, hold +26.1 ps (+25.8); FF
                                    setup +138.7 ps, hold +7.9 ps; shift and capture
                                    SS setup +360.7 ps (+305.8), FF +667.4 ps
Clock across hierarchy      pass    insertion 589.8 ps; bank lead 72.6 to 93.2 ps
                                    at SS; port registers within 21.3 and 6.2 ps
Equivalence                 pass    swapped tile against the RTL, swapped top
                                    against the patched RTL, func and capture
Booth proof                 pass    as before
Hand-off views              pass    every view read back; model port slack +7.4 ps
                                    setup at SS at ``bm_ready`` (+2.3 ps at
                                    ``dose_valid``), +38.7 ps hold at FF
Leakage                     FAIL    33.5% below release 1.3 at SS (32.9%), limit 40%
==========================  ======  ===================================================

ECO 2
-----

ECO 2 changes only the top, and release 1.4.1's checks run on its layout
with its sources. Each ``eco2-`` target runs the ``vt-`` target of the same
name with ``VT_CHECK_TOP_LAYOUT`` set to ECO 2's layout, the patched RTL
and design description of ECO 2 for the RTL runs and the idle power bench,
and scratch folders of its own (``build/checks/eco2/``, ``build/scan/eco2/``,
``build/flat/eco2/``, ``build/equiv/eco2/``). ``make eco2-checks`` runs
them one at a time, with ``equiv-booth`` and ``eco2-handoff``. The tile's
targets read release 1.4.1's tile again.

The top's proof differs in one point. Synthesis names a register by its RTL
name and its inferred type, so the six synchronizer flops that lost their
reset are named ``$_DFF_P_`` in the patched synthesis, whose stages are the
proof's hints, and keep their ``$_SDFF_PP0_`` names in the routed netlist.
With those names apart the checker paired no registers and ended
INCONCLUSIVE. The ECO stage lists the six (``renamed_registers.txt``), and
the proof's copy of the netlist takes the patched names. The copy stops when
a listed instance is not found exactly once, which was seen once on a
pattern that missed the netlist's spacing.

``make handoff`` now writes release 1.5's views (ECO 2's top and release
1.4.1's tile), and ``make handoff-v1.4.1`` writes release 1.4.1's under
``build/handoff_v1.4.1/``.

Results on ECO 2's layout
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-checks`` in the project's workspace on ECO 2's layout of commit
995e9f6 (DEF checksum b0cf8b17…), with the proof's rename of commit 00bde29,
passed every target:

==========================  ======  ===================================================
Check                       Result  Figure
==========================  ======  ===================================================
Floorplan, tile and top     pass    frozen outlines, 68% and 62%, top chains 2,622 to
                                    2,690 flops, 10,611 scan flops on chains
Slices                      pass    every slice flop within one row of its plan
Scan shift                  pass    16 tile chains of 274; 196 top chains of 274 to
                                    2,690 flops, after reset, idle and a swath
Four-state reset, RTL       pass    control outputs known over 2,941 core cycles
Four-state reset, gates     pass    ECO 2's top and release 1.4.1's tile
SLVT share                  pass    tile 6.1%, top 0.4% (limit 25%)
Idle power                  pass    2.257 of 279.089 mW, 0.8%
Flat timing                 pass    func SS setup +8.1 ps, hold +26.1 ps; FF setup
                                    +138.7 ps, hold +7.9 ps; shift and capture SS
                                    setup +360.8 ps, FF +667.4 ps
Clock across hierarchy      pass    insertion 589.7 ps; bank lead 72.6 to 93.2 ps
                                    at SS; port registers within 21.3 and 6.2 ps
Equivalence                 pass    release 1.4.1's tile against the RTL, ECO 2's
                                    top against its patched RTL, func and capture
Booth proof                 pass    as before
Hand-off views              pass    every view read back; model port slack +7.4 ps
                                    setup at SS, +39.3 ps hold at FF
==========================  ======  ===================================================

Standard-cell leakage
~~~~~~~~~~~~~~~~~~~~~

``make check-leakage`` measures the standard-cell leakage of the swapped
routed netlists against release 1.3's, in the same run. Each level's netlist
is linked from the kit's Liberty of every flavor at one corner, with the
functional SDC for its clocks and case analysis. At the top the tile is an
empty box and the banks' Liberty is read but left out, so neither is
counted. Each cell's leakage is the timer's own per-instance figure, the
Liberty leakage weighted by state probabilities from default activity, and
the sum must match the timer's total. Fill, tap and decap cells have no
Liberty view and are counted apart. The block is the tile times its twelve
instances plus the top's own cells. The check fails when the cut at SS is
below ``LEAKAGE_MIN_CUT_PCT`` (40), and also on a missing netlist or
library, a cell with no Liberty view, a level with no cells or a figure it
can't read. It was seen to fail on each such input: release 1.3's netlists
as the new ones (0.0% cut), a limit of 99%, a netlist path that does not
exist, a netlist with one master renamed, a tile of only fill, tap and
decap cells, no libraries, and a limit that is not a number.

``scripts/drc_windows.py`` counts the windows that each sign-off DRC draw
covered and their union. It stops on a folder with no window.
