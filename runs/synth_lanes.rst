Lane count from the first synthesis
===================================

The plan asks for the lane count that brings the tile nearest 26,000 cells.
The tile was synthesized at LANES = 4 and at LANES = 3 at the SS corner with
LVT and RVT cells, from the same RTL with only the package's lane count
changed.

=======  ===============  ==========  ==========================
LANES    Clock in SDC     Cells       Registers
=======  ===============  ==========  ==========================
4        680 ps           25,832      4,384
3        680 ps           22,711      4,145
=======  ===============  ==========  ==========================

LANES = 4 is nearest, and it keeps the schedule's largest margin (12 engine
cycles of the 24-cycle frame), so the package keeps LANES = 4. The flow's
synthesis, which keeps every register by name for the equivalence checks,
gives 28,038 cells at LANES = 4 (4,352 registers, 3,950 um2, clock met by
7 ps by the layout estimate), and the top's own logic 25,582 cells. With
twelve tiles the design holds about 362,000 cells against the plan's 342,000.

Both counts came from trial runs outside the make flow, so they are not
repeated by ``make synth``. The flow's own count is in ``build/dpc_tile/synth/synth.log``.
