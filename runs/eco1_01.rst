Where the dose ceiling sits
===========================

ECO 1 on the routed top of release 1.2, built with ``make eco1-gds
eco1-route-check`` from the released databases (top DEF checksum
3aa9e679ce84aa01418e6f43b857e075, as in ``release_03``). Slack is the
layout tool's own at SS on extracted wires, from the final stage's report
and the route check, unless a line names sign-off.

The output streamer first
-------------------------

The release's worst top path is ``dose_ready`` to ``u_output.dose_data`` at
+35.4 ps in sign-off (+32.1 ps in the flow's final report). The cap was first
put on the beat as it leaves the row buffers, ahead of the port stage, so
that the ``dose_ready`` paths gain no logic. The release's own paths through
that point had less room than the cap needs::

    dose_ready -> u_output.dose_data[9]/D            +32.1 ps
    beat_select[18] -> u_output.dose_data[9]/D       +72.1 ps
    beat_select[18] -> u_output.skid_data[9]/D       +65.3 ps
    u_output.dose_data[45] -> dose_data[45] (port)   +46.6 ps

The layout missed by 305.5 ps at ``u_output.dose_data[24]``: the compare and
select that synthesis gave for eight doses are seven levels deep after the
beat select (425 ps from the beat to the register).

The east spine
--------------

The east spine carries the output reads from the banks to the streamer, and
only those, so a cap there changes no bank, residue or pass. Its hops keep
far more room at SS in the release layout::

    hop0 to hop1          +292.6 ps     capture[4] into hop4   +278.7 ps
    hop1 to hop2          +300.9 ps     capture[5] into hop5   +232.5 ps
    hop2 to hop3          +377.7 ps     hop5 to row buffers    +145.5 ps
    hop3 to hop4          +411.3 ps     bank read capture,     +442.1 ps
    hop4 to hop5          +417.8 ps     column 5

Three more layouts followed:

- The cap on the way into hop5, against the sequencer's copy of the ceiling.
  The first layout placed each new gate at the mean of all its pins, and the
  ceiling's nets pulled 1,226 of them into one 20 um square: 501 tracks of
  overflow, 46,545 router violations and -2,346.4 ps, so the final stage's
  extraction gave up. Placement now leaves nets of more than eight pins out
  of the mean, and the second layout routed clean at -673.3 ps: each ceiling
  bit reached 96 comparators over 400 um through a chain of twelve slew
  buffers.
- The same with a copy of the ceiling for each column in the spine: -317.6
  ps. The compare and select took 816 ps from the copy, six levels of
  comparator and the select with its buffers.
- The compare by nibbles on the way into hop4 (column 4 from its banks'
  capture, columns 0 to 3 from hop3), in the column 5 banks for column 5,
  and the select on the way into hop5: +5.4 ps setup, +9.3 ps hold. This is
  the ECO.

The compare and the select each take one hop, so each fits where the hop
had room: three flags a dose (high nibble above, high nibble equal, low
nibble above) need about two levels, and the select one level and its
buffer. The output streamer's logic and its row buffers are not touched,
but hold repair later put a buffer on one of its port registers (see
below).

The ECO
-------

=========================================  ================  ================
Figure                                     release 1.2       ECO 1
=========================================  ================  ================
Endpoints whose function changed           n/a               778 (768 hop5
                                                             bits, 8 PRDATA,
                                                             PSLVERR,
                                                             write_ok)
New registers                              n/a               352 (288 flags,
                                                             48 ceiling copies,
                                                             16 DOSE_MAX and
                                                             its copy)
New gates from the patched synthesis       n/a               2,190, and 3
                                                             inverters
Routed nets taken instead of new gates     n/a               1,005
Cells added, in all                        n/a               3,567
Base cells removed (dead gates)            n/a               302
Base cells moved or resized                n/a               0
Scan chain lengths                         2,564 to 2,565    2,621 to 2,690
Func setup / hold, route check (ps)        +32.1 / +9.3      +5.4 / +9.3
Shift setup / hold, route check (ps)       +375.1 / +8.9     +377.4 / +8.4
Router violations, overflow                0, none           0, none
Sign-off setup / hold, ``--only``          +35.4 / +8.3      +8.8 / +6.0
=========================================  ================  ================

The stage found the changed endpoints by simulating the frozen and patched
netlists on 131,072 random values of every register, macro and port in
blocks of densities from 1/128 to 15/16, and proved the other 14,478
endpoints unchanged with the SMT solver; one endpoint, ``u_apb.write_ok``,
changes only when the address decodes to DOSE_MAX and was found by the
proof alone. One net that the random values matched to a routed net was
refused by the proof and built anew.

The first layout of this form missed hold in shift and capture at FF by
1.9 ps in sign-off, on a new scan hop from ``u_seq.cfg_dose_max[7]`` to
``u_apb.dose_max[4]``, which the flow's repair could not mend (RSZ-0064).
New flops now join a chain after a flop of their own clock branch where one
is near, and hold is repaired in shift and capture as well; the route check
then reads +8.4 ps.

Sign-off's reading of the same layout (``signoff_top_eco1_01``) puts the
worst func path elsewhere than the flow's timer: ``dose_ready`` to
``u_output.dose_data[22]`` at +8.8 ps, where the release had +35.4 ps. The
ECO's hold repair put ``eco1_hold24730`` (29 ps at SS) in front of that
register; of its 234 hold buffers, 47 came from the round that times shift
and capture in extra scenes of one session, where port delays read wrong by
up to 12 ps (a note in ``flow/load.tcl``). Which round added
``eco1_hold24730`` was not traced, so it is not known whether confining that
round to the new scan hops would give the margin back; it was not tried, and
the layout passes sign-off as it is.

Not checked here: the whole sign-off run of the ECO and the own checks on
this layout (see the release record).
