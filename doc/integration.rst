Integration notes
=================

These notes are for the chip that places ``dpc_top``, one hardened block of
474.660 x 318.060 um with twelve engine tiles and 24 plane banks inside. The
ports, registers and beat formats are in the interface description, the
timing budgets and the floorplan in the specification.

From release 1.4 the block is ECO 1's top with its cells and the tiles'
cells moved to higher threshold flavors where timing allows (run records
``vt_01`` and, for release 1.4.1, ``vt_02``). Ports, pins, placement, wires
and clock tree are release 1.3's, and so are the tile's LEF and the figures
below unless a line says otherwise. The tile's Liberty views are written
anew from the swapped tile, one corner a session. The hand-off model of
release 1.4.1 (``make handoff``) reads less setup on the top's output ports
than release 1.3's, because the swap spent much of their slack: at SS the
worst is ``bm_ready`` at +7.4 ps, and the block's own reading of the view
session gives it +4.7 ps (release 1.3: +37.2 ps at ``dose_data[45]``;
release 1.4: +2.3 ps at ``dose_valid``). At TT the worst is +105.5 ps and
at FF +155.0 ps (release 1.3: +118.1 and +161.6 ps); hold is unchanged.

From release 1.3 the block is the top of ECO 1 (run record ``eco1_01``),
which adds the DOSE_MAX register and keeps every port and pin of release
1.2, and every placed cell but the 302 gates that it removed. Figures named "hand-off run" come from ``make handoff`` on
that layout, built from a clean checkout of commit 734e311 as in the
release run ``release_04``. Every
timing figure of the top rests on the typical-only bank view and on the
tile's views, so all of them are estimates (see Estimates below).

Outline and pins
----------------

The block is a rectangle of 474.660 x 318.060 um. The tiles stand in two rows
along the north and south edges with the spine between them, from 98.010 to
220.050 um above the south edge. Pins on the west and east edges lie within
the spine's span.

==========================  ======  =========  ===========================================
Ports                       Edge    Layers     Span along the edge
==========================  ======  =========  ===========================================
``bm_*``                    west    M4, M6     spine
``dose_*``                  east    M4, M6     spine
``core_clk``, resets,       south   M5, M7     middle 30% (166.131 to 308.529 um)
``apb_*``, ``irq``
``scan_en``, ``scan_mode``  north   M5, M7     middle 10% (213.597 to 261.063 um)
``scan_in[c]``,             north   M5, M7     quarter ``c`` of the edge, west to east
``scan_out[c]``
``scan_tile_*[16t + c]``    west    M4, M6     spine, tiles 0 to 5 (bits 0 to 95)
``scan_tile_*[16t + c]``    east    M4, M6     spine, tiles 6 to 11 (bits 96 to 191)
==========================  ======  =========  ===========================================

Every signal pin is one shape at the die edge. The pin spacing along the
spine edges is set by the router's tracks, so the chip should route to each
pin on its own layer and not assume an order beyond the table.

Layers
------

- The block routes its signals on M1 to M7. M8 and M9 carry supply only.
- The LEF abstract blocks M1 to M9 over the whole outline. The chip can't
  route over the block on any metal, and reaches its signal pins only at the
  edges.
- The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.8 um wide
  and running north to south, the rails alternating every 3.2 um (73 VDD
  and 74 VSS straps). The chip connects to them from above, at its bumps.

Supply and IR drop
------------------

The block expects the chip's bumps on a 25 um grid centred on its outline,
alternating between the rails in both directions, so that each rail has a
bump every 50 um: 70 VDD and 54 VSS bumps over the block. Each bump lands on
a 16 um pad that joins every M9 strap of its rail under it. Sign-off feeds
the grid at 1,232 VDD and 960 VSS points on those straps (``[power]`` of the
top's sign-off configuration, written by ``scripts/bump_sources.tcl``). A
chip whose bumps stand elsewhere must place its own pads and check the drop
again.

The static drop limit is 2% per rail, counted from the bump pads, and the
block takes all of it: 1.6% in the top's grid and 0.4% inside the tiles,
because the two drops add. The chip's own grid and package must therefore
hold every bump pad at the nominal supply. None of the 2% is left for them.

=================  =======  ==============================  ===================
Level              Limit    Measured                        Run
=================  =======  ==============================  ===================
tile               0.4%     0.24% (VSS; VDD 0.23%)          ``release_04``
top, VDD           1.6%     0.87%                           ``release_04``
top, VSS           1.6%     0.95%                           ``release_04``
=================  =======  ==============================  ===================

The drop analysis takes each bank at 10.3 mW (its Liberty's 7.3 mW at the
workload and 3 mW more, which the limits add to every bank), each tile at
its own run's power and the top's cells at their workload power. The grid
and its derivation are in the specification's Power grid section.

Clocks
------

``core_clk`` (680 ps) and ``apb_clk`` (10 ns) are asynchronous. Both enter on
the south edge. The block's tree takes ``core_clk`` from its pin to the
spine centre and then along the spine to the tiles, the banks and the top's
registers.

Port budgets count from the mean arrival of the clock at the top's own
registers, not from the pin. The chip's clock must therefore reach the
neighbouring blocks' registers at that mean, which is the insertion that
the chip balances to:

==============  ========  ========  ========
Clock           SS (ps)   TT (ps)   FF (ps)
==============  ========  ========  ========
``core_clk``    531.1     376.8     288.1
``apb_clk``     218.1     151.3     113.1
==============  ========  ========  ========

These are the mean arrivals at the port registers in sign-off of the ECO's
top (``release_04``); release 1.2's were 1 to 3 ps earlier. The insertion to
the tile registers is 589.8 ps at SS and 326.9 ps at FF against the 650 ps
limit, and the banks lead the registers by 72.6 to 93.2 ps at SS against the
specification's 60 to 100 ps, and 38.0 to 59.1 ps at FF (``make
eco1-check-clock-tree``).

In test mode (``scan_mode = 1``) the APB block runs on ``core_clk``, and the
tests shift at 5 ns. ``scan_mode`` and ``scan_en`` are static in functional
operation and must be held at 0.

Port budgets
------------

Every input is timed with ``BUFx2_ASAP7_75t_R`` as its driver and every
output with 4 fF of load. Every minimum delay is 0. In ``func`` the scan
chains are idle, and their ports keep a short budget so that no path ends
unconstrained.

=======================  =========  ============  ==========================================
Ports                    Mode       Budget (ps)   Reference edge
=======================  =========  ============  ==========================================
``bm_*``                 func       300           ``core_clk`` rise, at its mean arrival
``dose_*``               func       340           ``core_clk`` rise, at its mean arrival
``apb_*``, ``irq``       func       5,000         ``apb_clk`` rise, at its mean arrival
scan ports               func       100           ``core_clk`` rise, at its mean arrival
scan ports               test       2,500         ``core_clk`` rise, at its mean arrival
other ports, resets      test       2,000         ``core_clk`` rise, at its mean arrival
=======================  =========  ============  ==========================================

The resets assert asynchronously. In ``func`` each assertion must reach the
block within one period of its own domain (680 ps for ``core_rst_n``, 10 ns
for ``apb_rst_n``), because it also gates ``bm_ready``, ``dose_valid`` and
``apb_pready``.

The top's Liberty views keep the budgets with this slack in the hand-off
run (worst port of each corner, setup and hold):

======  ==========  ==========
Corner  Setup (ps)  Hold (ps)
======  ==========  ==========
SS      +37.2       +68.0
TT      +118.1      +49.7
FF      +161.6      +38.7
======  ==========  ==========

The block's own reading is tighter at ``dose_ready``: +7.5 ps of setup at
SS, against +45.6 ps by the model, because a hold buffer that ECO 1 added
sits in front of one of its port registers (``eco1_01``). Sign-off reads
+8.8 ps there.

The block's own reading of the same ports differs from the model's by less
than 50 ps at every port (the check's tolerance). The model counts the
budgets from the mean arrival, while the block's own timing takes the late or
early arrival of one register near the mean, so the two differ by about the
clock derate (up to 40 ps at SS).

Host sequence
-------------

A swath is run as follows:

- Wait for STATUS.BUSY = 0.
- Write KERNEL, GAIN, LEVEL, PASSES, BANDS and, from release 1.3,
  DOSE_MAX. A refused write returns PSLVERR and changes nothing, so a
  driver should check the response. DOSE_MAX keeps its value across swaths
  and resets to 0xFF, which leaves every dose as release 1.2 sent it.
- Write CTRL with START = 1 (and IRQ_EN as wanted). BUSY reads 1 from the
  next access on.
- Send ``3 * 64 * BANDS`` bitmap beats and take ``24 * 64 * BANDS`` dose beats.
  The corrector holds at most 68 rows of bitmap ahead of the dose stream
  (64 in the banks, two in the input assembler and two in the output
  streamer), and the last two beats of one more in the port stage, so the
  formatter must drain the dose link for the bitmap link to keep moving.
- DONE (or ABORT after a core reset) ends the swath. Write 1 to clear it.
  START is refused for up to 8 ``apb_clk`` cycles after DONE while the
  handshakes close. After an APB reset in mid-swath neither DONE nor ABORT
  is set, and BUSY's fall ends the swath. START is then refused for up to 8
  cycles from BUSY's fall or the reset's release, whichever is later.

Idle
----

The host idles the corrector between swaths, and the block stops its own
clocks. The sequencer holds ``clk_en`` to the tiles high from the swath
start to the cycle after the last engine write. Each tile's clock gate then
stops the tile's whole tree at its root, and the banks and the top's
datapath registers stop on gates with the same enable. The chip needs no
sequence of its own:

- Let the swath end (DONE or ABORT), and keep ``bm_valid`` low.
- Keep ``core_clk`` and ``apb_clk`` running, because the APB block, the
  sequencer's control state and the top's trunk still need them.
- Write the next START when the next swath is due. The gates reopen on it.

A reset also opens every gate while it lasts. Idle power is 2.68 mW, 1.0%
of the 281.4 mW at full load against the 15% limit, measured on the routed
netlists of the ECO's top and the twelve tiles with their clock trees and
extracted parasitics, from the patched RTL runs' activity
(``eco1-check-idle-power``).

Resets
------

- ``core_rst_n`` must stay low for at least 60 ns and 8 ``core_clk``
  cycles, and ``apb_rst_n`` for at least 40 ns and 8 ``core_clk`` cycles.
  Both clocks must run during a reset.
- A core reset alone aborts the swath. It drops ``bm_ready`` and
  ``dose_valid`` at once and clears the sequencer, the assembler, the
  streamer and the tiles. The host sees ABORT and must send the swath again
  from its first beat. START is refused while the core is in reset.
- An APB reset alone clears the APB registers, ``irq`` and any START request
  that the core has not taken. A running swath finishes with its own
  configuration. STATUS.BUSY reads 1 until it ends, and neither its end nor a
  core reset sets DONE, ABORT or ``irq``. The APB block's view of the core is
  not reset, so CORE_RESET reads 1 from the first access if the core was in
  reset before the APB reset released, and START is refused until an open
  handshake has closed.
- No port accepts a transfer on the edge at which its reset asserts.

Scan
----

``scan_in[3:0]`` and ``scan_out[3:0]`` carry the top's four chains, and
``scan_tile_in[16t + c]`` and ``scan_tile_out[16t + c]`` chain ``c`` of tile
``t``.

==========  ======  =================  ========
Chains      Count   Flops each         Inverts
==========  ======  =================  ========
top         4       2,622 to 2,690     1 of 4
tile        192     274                none
==========  ======  =================  ========

Shift runs with ``scan_mode`` and ``scan_en`` high, capture with
``scan_mode`` high and ``scan_en`` low, both at 5 ns. Every scan flop inverts,
because the kit's scan flops have only an inverted output, so a chain of odd
length returns its pattern inverted. The chain lengths come from the
ECO's stitching report (2,669, 2,630, 2,622 and 2,690 flops for chains 0 to
3) and are checked by the scan shift simulation (Own checks). The stitching orders the chains anew on every run
of the flow, so test patterns must come from the hand-off netlist of the
same run.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed databases
into ``build/handoff/LEVEL/``. The top's views are written one corner a
session, from a copy of the ``func`` SDC without ``set_driving_cell``, as the
tile's are. The inputs are the make variables ``HANDOFF_TOP_ODB``,
``HANDOFF_TOP_GDS``, ``HANDOFF_TILE_ODB``, ``HANDOFF_TILE_GDS`` and
``HANDOFF_TILE_VIEWS``, which default to the files of release 1.4, the
swapped tile and top. ``make handoff-v1.3`` and ``make handoff-v1.2`` write
the views of the earlier releases under ``build/handoff_v1.3/`` and
``build/handoff_v1.2/``.

============================  ======================================================
File                          Contents
============================  ======================================================
``LEVEL.gds``                 the layout, as streamed by the flow
``LEVEL.lef``                 abstract with pins, supply pins and obstructions
``LEVEL_slow.lib``,           Liberty of the ``func`` mode at SS, TT and FF
``_typical.lib``,
``_fast.lib``
``LEVEL.v``, ``LEVEL.pg.v``   final netlist, without and with supply pins
``LEVEL_CORNER.spef``         routed parasitics. The kit has one set of extraction
                              rules, so the three files hold the same extraction,
                              to rounding in the last digit
``LEVEL_CORNER.sdc``          the ``func`` SDC that the Liberty was written from
``LEVEL.MODE.sdc``            each mode's constraints as the block is timed, with the
                              port budgets' reference register resolved (``func`` and
                              ``shift`` at the tile, ``capture`` too at the top)
``dpc_top_CORNER.ports``      mean clock arrivals and each port's slack at the corner
============================  ======================================================

The tile's LEF, Liberty and parasitics are the views that the top itself is
built from.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` reads every view back and fails if any check fails or ends
without its verdict:

- The top's LEF and each corner's Liberty are read by the router and the
  timer, and a wrapper netlist with one ``dpc_top`` instance is linked. Every
  port of the netlist must have one LEF pin and one Liberty pin. Each signal
  pin must stand on the edge, layer and span of the table above, which the
  pin script follows, and the supply pins must be on M9 alone.
- The top's own ``func`` SDC is read on the wrapper, and each port's slack,
  moved to the mean arrival, must be positive. It must also lie within
  50 ps of the block's own reading (``HANDOFF_TOLERANCE_PS``), and a port
  that the block times against a clock must keep its arc in the model.
- At each level the netlist with supply pins must link with every supply pin
  on ``VDD`` or ``VSS``. The netlist, the SS parasitics and each mode's SDC
  are read as one design, which must have no unconstrained endpoint. In
  ``func`` at the top its worst slack must equal that of the views' own
  session within 0.5 ps. In ``func`` the TT and FF parasitics must give the
  same worst setup slack as the SS ones, within 0.5 ps.
- Each GDS must read in KLayout with one top cell of the level's name, inside
  the LEF outline, and the top's must place the tile's layout.

Results of the hand-off run:

=======================  ==============================================================
Check                    Result
=======================  ==============================================================
top LEF and Liberty      pass at SS, TT and FF, 612 of 612 pins on their edges, 73
                         VDD and 74 VSS straps on M9, 596 ports within their budgets
top design read back     pass, ``func`` setup +32.08 ps and hold +26.86 ps at SS as
                         in the views' session, ``shift`` and ``capture`` +372.6 ps
tile design read back    pass, ``func`` setup +9.56 ps, ``shift`` +2,244.4 ps
supply netlists          pass, 207,970 instances at the top and 52,341 in the tile
GDS                      pass at both levels
=======================  ==============================================================

The 10 APB inputs that the block never reads (``apb_paddr[1:0]`` and
``apb_pwdata[31:24]``) are listed apart and not failed, because they end no
path.

The checks were given these bad inputs, made from copies of the views:

====================================================  =====================================================
Bad input                                             Result
====================================================  =====================================================
LEF without the pin ``dose_data[5]``                  FAIL: the port has no pin in the LEF
LEF with ``bm_valid`` on M5                           FAIL: 1 pin off its planned edge, layer or span
Liberty with ``bm_valid`` renamed                     FAIL: the port has no pin of the Liberty cell
``func`` SDC copy with a 500 ps bitmap budget         FAIL: 65 ports miss their budgets by the model
mode SDC whose reference register does not exist      FAIL: the read ends with an error, no verdict
tile netlist with one filler's ``VDD`` on ``VSS``     FAIL: 1 supply pin off VDD and VSS
tile GDS cut short                                    FAIL: the GDS does not read
tile GDS checked as the top                           FAIL: its top cell is ``dpc_tile``
====================================================  =====================================================

Not checked: the Liberty against paths inside the tiles (flat timing covers
those), a SPEF that lacks some nets (the timer keeps the earlier annotation
for them), the Liberty in the test modes, which has no view of its own, and
antenna data, which neither LEF abstract carries.

Estimates
---------

The bank macros have a typical Liberty view only, which stands for every
corner with a 10% derate either way. These figures rest on it and are
therefore estimates:

- every timing figure of the top, in sign-off, in flat timing and in the
  top's hand-off views (port slacks, clock arrivals, insertion and bank
  lead)
- the top's power, and the IR drop at the top, which counts each bank at
  its Liberty's power and the 3 mW that the limits add

The tile's own figures do not depend on the bank view.
