Test modes, bank clocks and electrical repair at both levels
============================================================

This round took both levels through the flow again with the fixes that the
first whole sign-off of the tile and the top's own sign-off runs of
route_top_04 asked for. The layout is that of commit 85ccdf3. The flow's
route check, which now times each mode in a session of its own, gave::

    dpc_tile func worst setup 9.5 ps, worst hold 8.2 ps
    dpc_tile shift worst setup 2240.5 ps, worst hold 8.2 ps
    dpc_top func worst setup 0.5 ps, worst hold 6.6 ps
    dpc_top shift worst setup 520.4 ps, worst hold 6.6 ps
    dpc_top capture worst setup 520.4 ps, worst hold 6.6 ps
    dpc_top macros 36, illegal 0
    dpc_top unconnected supplies 0
    dpc_top router violations 0

Test modes
----------

The flow had repaired hold with the functional constraints only, so the scan
paths between the sequencer and the APB block (-21 ps) and the APB reset's
removal through the bypassed synchronizer (-35 ps) were never seen. Repair
after the tree and on the global routes now also times shift and capture,
each as a scene of its own. The core reset's path to ``dose_valid`` missed
by 424 ps because the test budgets of 2.5 ns in and 2.5 ns out left it
nothing; the functional ports now have 2 ns each in the test modes. Sign-off
then passed slack in shift and capture at every corner.

The extra scenes read some port paths wrong (a 12 ps hold miss at the tile
that a session of the mode alone does not show), so the route check and the
reports judge one mode a session.

Bank clocks
-----------

Each bank macro now has its own clock gate (commit beb2b7c). The gate waits
off the tree while it is built, then tries the tree buffers within 80 um
above its bank's register gate and keeps the one whose measured arrival
comes nearest to 75 to 95 ps ahead of the top's register mean. A first try
that walked every gate up one buffer a round put all 24 gates on the root
net, whose weak driver then slowed the whole tree to a mean of 1,153 ps, and
was stopped. The gate's own buffer drives the macro's two 25 fF clock pins,
and a BUFx4 there gave 200 ps of slew and 117 ps of delay, so it is a
BUFx16f.

===================  ==============  ==============
Figure at SS         route_top_04    this round
===================  ==============  ==============
Bank lead, mean      26 ps           91.0 ps
Bank lead, range     n/a             75.2 to 112.3 ps
Insertion to tile    about 500 ps    554.3 ps
registers
Top's share          about 318 ps    329.3 ps
===================  ==============  ==============

Figures of this round are from the flat clock check (``flat_timing_02``).

Electrical
----------

- Extraction in the flow took no via resistance, which the technology LEF
  lacks. It now takes the platform's values, and the flow's slews follow
  sign-off's within about 12%.
- The scan enable nets are constant under the functional case analysis, so
  the timer gave them no slew and repair left 114 of the tile's scan enable
  pins at 181 ps. A new ECO stage on the routed database repairs slew,
  setup and hold on extracted parasitics with ``scan_en`` free, and ends
  with threshold swaps, which need no new routing.
- Every switching port gets a buffer. At the top the tile chain pins stood
  behind the tiles, where the channels hold no rows, so the tester's driver
  saw 100 um of wire (23 pins over 160 ps). They now stand on the west and
  east edges within the spine, and each port's buffer is moved to its pin
  and fixed there.

Sign-off's electrical check passed at both levels after this round.

Open
----

- Sign-off reads the top's setup at -0.2 ps on one path (``dose_ready`` to
  ``u_output.row_sent``), which the flow's timer reads at +0.3 ps, so the
  ECO does not take it up.
- Placement slack at the top fell to -82.6 ps (-2.9 ps in route_top_04); the
  tree and repair closed it. Global routing still ends with 4 tracks of
  overflow on 2 gcell edges, which the detailed router clears.
- The top's share of insertion is over its 300 ps budget; the sum stays
  inside the 650 ps limit.
