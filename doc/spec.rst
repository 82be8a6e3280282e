Whipcord-DPC specification
==========================

Whipcord-DPC is one dose proximity corrector of the imager's data-path ASIC.
It takes the rasterizer's target bitmap, corrects the dose of every pixel in
bands of 64 rows by 192 columns, and sends an 8-bit dose per pixel to the
modulator formatter. It runs on ``core_clk`` at 1.47 GHz (680 ps) in ASAP7.
The block is one top level, ``dpc_top``, which holds 24 plane banks and twelve
copies of one hardened engine tile, ``dpc_tile``.

This document holds the exact rules. Where it differs from the architecture
plan, this document wins. The ports, registers and beat formats are in the
interface description.

Pixel format
------------

Every pixel is a 16-bit word in the plane banks.

========  =========  ==========================================================
Bits      Field      Meaning
========  =========  ==========================================================
7:0       dose       unsigned, 0 to 255
14:8      residue    two's complement, -64 to 63, in units of 2 LSB of dose
15        target     1 selects ``LEVEL`` as the wanted dose, 0 selects zero
========  =========  ==========================================================

Arithmetic
----------

A pass visits every pixel of the swath. For the pixel at row ``r`` and column
``c`` it computes, with integer arithmetic and ``floor`` rounding toward minus
infinity:

1. Update. For each pixel of the 5 by 5 window around ``(r, c)``::

      u = clamp(dose + floor((GAIN * residue + 8) / 16), 0, 255)

   ``GAIN`` is unsigned 6-bit in units of 1/32 and the residue counts 2 LSB,
   so ``GAIN * 2 * residue / 32`` rounded half up reduces to this form. The
   product lies in -4032 to 3969, the correction in -252 to 248.

2. Blur, down columns and then along rows::

      v(c) = K0*u(r-2,c) + K1*u(r-1,c) + K2*u(r,c) + K1*u(r+1,c) + K0*u(r+2,c)
      h    = K0*v(c-2) + K1*v(c-1) + K2*v(c) + K1*v(c+1) + K0*v(c+2)
      blur = floor((h + 32768) / 65536)

   ``v`` is exact in 16 bits and ``h`` in 24 bits. The coefficients are
   unsigned 8-bit with ``2*K0 + 2*K1 + K2 = 256``, which the ``KERNEL``
   register enforces, so ``blur`` lies in 0 to 255.

3. Residue::

      level    = target ? LEVEL : 0
      e        = level - blur                      (-255 to 255)
      residue' = clamp(floor((e + 1) / 2), -64, 63)

4. Write-back. The centre pixel is written in place with dose ``u(r, c)``,
   residue ``residue'`` and its target bit unchanged.

Every pass reads a row once, before it writes it, so a pass is a function of
the whole image as the previous pass left it. The window of every pixel in
pass ``p`` sees the state after pass ``p - 1``.

Swath and band rules
--------------------

A swath is ``BANDS`` bands of 64 rows, corrected as one image of
``N = 64 * BANDS`` rows. Swath row ``R`` is band ``R / 64``, band row
``R mod 64``.

- Rows -2 and -1 above the swath's first row, rows ``N`` and ``N + 1`` below
  its last row, and columns -2, -1, 192 and 193 are outside the swath. An
  outside pixel has dose 0 and residue 0, so its updated dose is 0.
- Inside a swath the window crosses band boundaries. Rows 62 and 63 of band
  ``b`` are the window's rows -2 and -1 for band ``b + 1``.
- A newly loaded row holds ``dose = target ? LEVEL : 0`` and residue 0, so the
  first pass only measures.
- ``PASSES`` (1 to 3) passes run over each row. The dose sent out is the dose
  written by the last pass. With ``PASSES = 1`` the output equals the loaded
  dose.

The reference model in ``tb/dpc_model_pkg.sv`` computes exactly this, pass by
pass over the whole swath image. The testbench takes every expected dose from
it.

Plane banks
-----------

The banks are 24 ``fakeregfile_128x64`` macros, two per 16-column strip.
Strip ``s`` covers swath columns ``16s`` to ``16s + 15``. Bank ``A(s)`` holds
strip columns 0 to 7 and bank ``B(s)`` strip columns 8 to 15.

- Bank row ``b`` holds swath row ``R`` with ``b = R mod 64``, so the banks are
  a ring of 64 rows.
- A bank row is two words. Word address ``2 * b + half`` holds bank columns
  ``4 * half`` to ``4 * half + 3``, pixel ``k`` of the word in bits
  ``16k + 15`` to ``16k``.
- Every bank gets the same read address and the same write address in each
  cycle. ``wmask_in`` is tied high.
- The macro registers both addresses on the rising edge. Read data appears
  218 ps after the edge (typical view, derated by 10%). A read and a write of
  the same word in the same cycle are never issued. The sequencer's
  scoreboard prevents them, and an assertion in the bank wrapper checks it.
- Each bank wrapper registers the read word (read capture), expands refill
  target bits into pixel words, and selects the write word from the tile or
  the refill.

Halo
----

Tile ``s`` needs columns ``16s - 2`` to ``16s + 17`` of each row.

- ``halo_lo`` carries pixels 2 and 3 of word 1 of ``B(s-1)`` (strip columns 14
  and 15 of strip ``s - 1``), bits 63 to 32 of that bank's capture register.
- ``halo_hi`` carries pixels 0 and 1 of word 0 of ``A(s+1)``, bits 31 to 0.
- Tile 0's ``halo_lo`` and tile 11's ``halo_hi`` are tied to zero.

Both are wired from the capture registers, so they carry data in the same
cycle as the tile's own read words. The tile takes ``halo_hi`` with half 0 and
``halo_lo`` with half 1.

Row jobs
--------

Work is cut into row jobs. Pass ``p`` runs jobs ``i = 0`` to ``N + 1`` in
order, and job ``i``

- reads swath row ``i`` when ``i < N`` (two cycles on the read ports, half 0
  then half 1); for ``i >= N`` the row is outside the swath and nothing is
  read;
- takes rows ``i - 4`` to ``i - 1`` from the tile's line buffer of pass ``p``
  (zero for the rows above the swath);
- writes centre row ``i - 2`` when ``i >= 2`` (two cycles on the write ports).

Jobs 0 and 1 only prime the line buffer. Job ``(p, i)`` runs in all twelve
tiles at once, on the same cycles.

Engine tile
-----------

The tile computes ``LANES`` pixels a cycle (``dpc_pkg::LANES``, set to 4 and
accepted from 2 to 4). A job occupies the lanes for ``J = ceil(16 / LANES)``
cycles. In lane cycle ``k`` lane ``l`` handles strip column ``k * LANES + l``.

Each lane has a vertical filter, a horizontal filter and a residue stage.
Eight update units take the eight own pixels of each incoming word pair. A
halo unit with its own update and vertical filter takes the four halo
columns, one a cycle. Lanes pass vertical sums to their neighbours for the
horizontal window, and the halo unit supplies ``v(-2)``, ``v(-1)``,
``v(16)`` and ``v(17)``.

The tile keeps a line buffer for each of the three passes: four rows of 20
updated doses (columns -2 to 17), and the target bits of the 16 own columns
for rows ``i - 2`` and ``i - 1``, the only rows whose target a later job
needs.
Job ``i`` shifts row ``i`` in and drops row ``i - 4``. ``job_first`` clears the
pass's buffer before job 0, and ``job_read = 0`` makes the incoming row zero.

Tile timing
~~~~~~~~~~~

All times are in ``core_clk`` cycles at the tile's pins. Cycle 0 is the cycle
in which ``job_valid`` is high.

============================  ===============================================
Cycle                         At the tile's pins
============================  ===============================================
0                             ``job_*`` valid; ``rd_a``, ``rd_b`` carry word 0
                              (half 0); ``halo_hi`` valid
1                             ``rd_a``, ``rd_b`` carry word 1 (half 1);
                              ``halo_lo`` valid
``W = 6 + J``                 ``wr_valid``; ``wr_a``, ``wr_b`` carry word 0 of
                              centre row ``i - 2``
``W + 1``                     ``wr_valid``; ``wr_a``, ``wr_b`` carry word 1
============================  ===============================================

``wr_valid`` is high only for jobs with ``job_write = 1``. Jobs may start every
``J`` cycles, of any pass, and the tile has no stall. The internal schedule
that meets ``W`` is a tile matter. The one built registers the edge in cycle
1, the updated doses in cycles 1 (half 0) and 2 (half 1), the vertical
products of lane cycle ``k`` in cycle ``2 + k`` and their sum in ``4 + k``, the
horizontal products in ``5 + k`` and the residue in ``6 + k``, and packs the
write words for cycles ``W`` and ``W + 1``. The halo unit updates its columns
in the order 16, -2, -1, 17, as they arrive, and filters them in the order -2,
-1, 16, 17, so ``v(-1)`` is ready just in time for lane cycle 0.

The datapath widths rely on ``2*K0 + 2*K1 + K2 = 256``, so ``K1`` is at most
128. The APB block refuses any other kernel.

Every tile register is behind the root gate, so a cycle at the tile's pins
is an edge that the gate passes, and a stopped clock stretches the current
cycle. A reset drops the jobs in flight and brings ``wr_valid`` low, with
``clk_en`` low too, because the gate opens in reset. It does not clear the
line buffers: the next job of each pass carries ``job_first``. With
``job_read = 0`` the whole incoming row is zero, its halo columns included.
The top never issues two jobs of one pass ``J`` cycles apart, but the tile
takes them.

Read-to-write latency
~~~~~~~~~~~~~~~~~~~~~

The latency from the bank edge that reads the window's last word (half 1 of
row ``i``) to the bank edge that writes the centre row's last word (half 1 of
row ``i - 2``) is ``W + 2 = 8 + J`` cycles.

======  ===  ===  =========
LANES   J    W    latency
======  ===  ===  =========
4       4    10   12
3       6    12   14
2       8    14   16
======  ===  ===  =========

It is at most 16 at every accepted value, which halo tracking assumes. An
assertion in the tile checks ``W`` on every job.

Schedule
--------

The sequencer works in frames of 24 cycles, one swath row a frame in steady
state. All offsets below are of the bank clock edge that performs the access,
counted from the frame's start.

====================  ========================================  ======
Access                Offsets (mod 24)                          Port
====================  ========================================  ======
pass ``k + 1`` read   ``k * J`` and ``k * J + 1``               read
output read           2 and 3                                   read
pass ``k + 1`` write  ``k * J + W + 2`` and ``k * J + W + 3``   write
refill write          4 and 5                                   write
====================  ========================================  ======

Engine writes have fixed slots and never wait. At LANES = 4 the engine writes
fall on offsets 12, 13, 16, 17, 20 and 21, at LANES = 3 on 14, 15, 20, 21, 2
and 3, at LANES = 2 on 16, 17, 0, 1, 8 and 9, so no slot collides with the
output read or the refill write.

A band is 64 frames, 1,536 cycles, and the dose link sends a beat in every
cycle of it, so the link sets the band time.

Scoreboard
~~~~~~~~~~

The sequencer keeps one entry per bank row: ``free``, or occupied by a swath
row of band parity ``(R / 64) mod 2`` with the last pass that wrote it (0 for
the refill, 1 to 3). In each frame each slot issues when its rule holds and is
idle otherwise:

- pass ``p`` job ``i`` with ``i < N`` needs entry ``i mod 64`` to hold row
  ``i`` (parity) written by pass ``p - 1``. Jobs with ``i >= N`` need nothing
  beyond the order of the pass;
- the output read of row ``o`` needs entry ``o mod 64`` to hold row ``o``
  written by pass ``PASSES``, and a free row buffer in the output streamer;
- the refill of row ``f`` needs entry ``f mod 64`` free and row ``f`` complete
  in the input assembler.

An entry changes when the sequencer issues the access that changes it: the
second write word of an engine write sets the pass, the second refill word
sets pass 0 and the parity, and the second output read word frees it. The read
and write address streams have the same depth to every bank, so an access
issued in a later cycle reaches the banks in a later cycle, and a rule that
reads the registered scoreboard never lets a read meet the write that it
waits for. All entries are free at swath start.

The rules form no cycle. Pass 1's job ``i`` waits for the refill of row ``i``,
which waits for the output of row ``i - 64``, which waits for pass ``PASSES``
to write it. That write comes from a job ``i - 62 + 2 (PASSES - 1)`` rows at
most, well before ``i``. The model check in ``model/`` runs these rules on a
ring of seven rows, the smallest ring on which a swath of three passes can
finish.

Model check
^^^^^^^^^^^

The scoreboard rules and the frame were checked with two Murphi models before
the sequencer's RTL. A ring of ``R`` rows lets a swath finish only when
``R >= 2 * PASSES + 1``, because the refill of row ``f`` needs pass 1 to have
read row ``f - R + 2 * PASSES``. Seven rows is therefore the smallest ring for
three passes. At that size every entry is contended by the refill, all three
passes and the output, so each way in which two of them meet on one entry of
the 64-row ring also occurs in the model. With six rows both models report the
deadlock.

- The message model lets the sequencer issue refills, pass reads, pass writes
  and output reads in any order that the rules allow, with up to four accesses
  in flight on the matched streams, up to three jobs in each engine and any
  bitmap and dose timing. Each bank row checks every access against the owner
  that its contents name (refill, pass ``v + 1`` or the output) and rejects an
  access that it does not expect. It runs 16 rows on the ring of seven with
  ``PASSES`` from 1 to 3.
- The pipeline model runs the frame cycle by cycle with the slot offsets of
  the Schedule table, the registered scoreboard with the update points above,
  three register stages on both address streams, the tile's fixed ``W``, two
  output row buffers and ``bm_valid`` and ``dose_ready`` free in every cycle.
  It checks each bank word for ownership, version and order, that no read and
  write meet on one word, that every tile write word meets its own write
  address, and that two frames with both links open always end the swath or
  move it on. It runs 10 rows on the ring of seven at each accepted
  ``LANES``.
- A rate run of the pipeline model at full size (ring of 64, two bands, links
  never stalled) checks that the dose link sends a beat in every cycle from
  the first beat of the swath to its last.

==========================  =======================  =========  ========
Run                         Size                     States     Time
==========================  =======================  =========  ========
messages                    ring 7, 16 rows          487,604    7 s
pipeline, LANES = 4         ring 7, 10 rows          837,757    54 s
pipeline, LANES = 3         ring 7, 10 rows          868,238    53 s
pipeline, LANES = 2         ring 7, 10 rows          901,506    50 s
rate, LANES = 4             ring 64, 128 rows        9,768      below 1 s
==========================  =======================  =========  ========

Times are on four threads. No run found a fault in the rules. In the rate run
the model's first dose beat leaves 111, 183 and 255 cycles after swath start
for ``PASSES`` of 1, 2 and 3, and the two bands then take 3,072 cycles, so a
band takes 1,536 cycles. LANES = 3 and 2 give the same band time.

The RTL's first beat comes one frame later than the model's, because row 0 is
ready for its refill (three beats and the settle count) only after the first
frame's refill slot, so the first refill takes the second frame's. The model
lacks that frame. Counted from the cycle in which ``bm_ready`` first rises,
the RTL's first dose beat leaves after these cycles, and a band then takes
1,536 cycles in every case (run ``rtl_timing_01``):

===========  ============  ============  ============
LANES        PASSES = 1    PASSES = 2    PASSES = 3
===========  ============  ============  ============
4            136           208           280
3 and 2      136           208           304
===========  ============  ============  ============

``bm_ready`` rises 6 cycles after the ``apb_clk`` edge that accepts START.

The models fixed these points, which the RTL must follow:

- The sequencer counts an output row buffer as taken from the cycle in which
  it issues the output read, and as free from the cycle after the buffer's
  last beat.
- The pass of an entry is set on the issue of the second engine write word,
  never on the issue of the job. Set on the job, it lets the output read at
  offset 2 meet the write of pass 1 at offsets 12 and 13 when ``PASSES = 1``.
- The band parity is not needed for correctness. With its compare removed
  both models still pass, because the order of a pass already keeps an older
  row out of the entry. It stays as a cheap guard.
- The streamer keeps the dose link full when the first beat of a row follows
  the sequencer's issue of its first output read word by at most 24 cycles,
  stream delay included. With three stream stages the row must reach the
  streamer within 19 cycles of the bank edge of the second word, and 20
  leaves a bubble. The 24 cycles of the Input assembler and output streamer
  section count from that issue, not from the bank edge.
- With ``dose_ready`` held low from swath start, ``bm_ready`` falls after 68
  rows (204 beats): 64 in the ring, two in the output streamer and two in the
  input assembler.

The models leave out pixel values (a word carries its swath row and version),
the halo (every tile reads the same row in the same cycle), the line buffer
contents, resets, the APB side and configuration changes. Twelve tiles are
one tile, because they run in lockstep.

Sequencer control
~~~~~~~~~~~~~~~~~

- The swath starts on the START handshake (see Clocks and resets). The
  sequencer samples ``KERNEL``, ``GAIN``, ``LEVEL``, ``PASSES``, ``BANDS``
  and ``DOSE_MAX`` then, and the copies stay fixed for the swath.
- ``clk_en`` to the tiles is high from the swath start to the cycle after the
  last engine write. The bank and top datapath clock gates follow the same
  enable.
- The swath ends when the output streamer has sent the last beat of row
  ``N - 1``. The sequencer then raises the completion level ``done`` to the
  APB block.

Input assembler and output streamer
-----------------------------------

The input assembler holds two rows of 192 target bits. ``bm_ready`` is high
when the swath is running, a row buffer has room and fewer than ``3 * N``
beats of this swath have been taken. A refill sends the 192 bits along the
spine, and each bank wrapper expands its eight columns to two pixel words.

The output streamer holds two rows. An output read moves a whole row from all
24 banks into a free row buffer, through a register pipeline that runs east
along the spine. A buffer is free when its last beat has moved to the
two-beat port stage. With ``dose_ready`` held high the streamer sends a beat
in every cycle. A frame of 24 cycles makes this hold for any delay of at most
24 cycles from the sequencer's issue of the output read to the first beat:
the read that refills a buffer is issued in the first output slot after the
buffer empties, which is 24 cycles before the other buffer runs dry.

After ``dose_ready`` has been low, the refill read still waits for the
frame's output slot, so the stream can leave a gap before it sends a beat in
every cycle again. With ``bm_valid`` high whenever ``bm_ready`` is, a stall
of any length, at any beat of the swath or with ``dose_ready`` low from
START, leaves at most one gap, of at most 13 cycles, ending within 63 cycles
of ``dose_ready`` rising. The length stops mattering once the ring, both row
buffers and the input assembler are full: no beat, access or load moves
after cycle 1,492 of a stall that starts after the first beat, or after
cycle 1,695 counted from START. From then on only the frame phase advances,
so a longer stall ends in the state of one shorter by a multiple of 24
cycles. Run ``rtl_timing_02`` measured every length from 1 to 2,000 cycles
at every beat of a row and 320 to 2,400 cycles from START, at each ``LANES``
and ``PASSES``.

Dose ceiling (added by ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every dose on the output stream is ``min(dose, CEILING)``, with ``CEILING``
from DOSE_MAX as the sequencer sampled it at START. The banks, residues and
passes see the doses uncapped, and at the reset value 0xFF no dose changes.
The cap sits in the east spine, which carries the output reads to the
streamer, and is split over two of its hops:

- On the way into hop4, each dose of columns 0 to 4 is compared with the
  ceiling by nibbles: high nibble above, high nibble equal, low nibble
  above. The three flags are registered beside the dose. Column 5's doses
  enter hop5 straight from their banks, so their flags are registered in the
  column 5 bank wrappers, from the macro's read data, in the read cycle.
- On the way into hop5, a dose whose high nibble is above, or equal with
  the low nibble above, is replaced by the ceiling.
- Each column's doses select against a copy of the ceiling in the spine,
  loaded one edge after the sequencer's copy. The first output read of a
  swath comes thousands of cycles after START, so every copy holds the
  swath's ceiling before any dose reaches it.

The place follows the slack of the release 1.2 top at SS. The output
streamer's beat select reaches the skid and port registers with 65 to 72 ps
to spare, and its worst path, from ``dose_ready`` to ``dose_data``, with
32 ps; a compare and select of 8 doses there missed by 305 ps. The spine's
hops from hop2 on keep 377 to 418 ps, the entry of column 4 into hop4
278 ps, column 5's entry into hop5 232 ps and the column 5 bank read
capture 442 ps. A full 8-bit compare and select in one hop missed by
317 ps, so the compare and the select take a hop each. The flags add 288
registers, the copies 48.

Clocks and resets
-----------------

=========  ==========  ======================================================
Clock      Period      Logic
=========  ==========  ======================================================
core_clk   680 ps      everything but the APB block
apb_clk    10 ns       APB registers, irq, the APB side of the crossings
=========  ==========  ======================================================

The two clocks are asynchronous. Every crossing uses a two-flop synchronizer
wrapper or data held stable by a synchronized handshake. The APB block's
synchronizers of core levels (``dpc_sync_norst``) have no reset, and the
sequencer's synchronizers of APB levels (``dpc_sync``) take the core reset.

Resets
~~~~~~

``core_rst_n`` and ``apb_rst_n`` assert asynchronously and release through a
two-stage reset synchronizer (``dpc_reset_sync``) in their own domain.
Registers take the synchronized reset synchronously, because the kit's scan
flops have no asynchronous reset. Every clock gate is held open while its
domain is in reset.

``bm_ready``, ``dose_valid`` and ``apb_pready`` are ANDed with the reset
synchronizer's output, which falls asynchronously, so no transfer completes
on the edge at which a reset asserts.

In the APB block the configuration registers take their reset from a
registered copy of the synchronized APB reset, one ``apb_clk`` edge later than
the START request register. A reset that asserts near the edge of a START write
then clears the request before it can clear any configuration bit, so the core
never samples a partly cleared configuration. ``apb_pready`` stays low until
that copy has released.

=============  ================================================  ============
Reset          Effect when asserted alone                        Minimum
=============  ================================================  ============
core_rst_n     aborts the swath; drops ``bm_ready`` and          60 ns and
               ``dose_valid`` at once; clears the sequencer,     8 core_clk
               assembler, streamer, tiles and the core side of   cycles
               the crossings. The APB block sees the reset
               through a synchronizer, sets ``ABORT`` if its
               own busy flag is set, clears that flag and the
               START request, and refuses START while it lasts.
apb_rst_n      clears the APB registers to their reset values,   40 ns and
               ``irq``, and any START request that the core has  8 core_clk
               not taken. A running swath finishes with the      cycles
               configuration sampled at its start. The APB
               block's views of the core (running, ``ack``,
               ``done`` and the core reset) are not cleared.
               From the first access after the reset, BUSY
               shows a running swath and CORE_RESET a core in
               reset, and START is refused while a handshake
               is open.
=============  ================================================  ============

The core minimum covers the APB block's two synchronizer stages, the cycle in
which it clears the request, and a full ``apb_clk`` period of margin, so the
request is low before the core's own synchronizer leaves reset. The APB
minimum covers the reset synchronizer and the delayed copy.

START and completion
~~~~~~~~~~~~~~~~~~~~

START crosses as a four-phase handshake, ``req`` from the APB block and
``ack`` from the sequencer.

1. A START write that is accepted sets BUSY, clears DONE and ABORT, and sets
   ``req``.
2. The sequencer, idle and with no completion pending, sees ``req``, samples
   the configuration, sets ``ack`` and starts the swath.
3. The APB block sees ``ack`` and clears ``req``. The sequencer sees ``req``
   low and clears ``ack``.

Completion crosses as a second four-phase handshake. At the swath's end the
sequencer sets ``done``. The APB block sees it, clears BUSY, sets DONE, and
sets ``done_ack``. The sequencer sees ``done_ack`` and clears ``done``, and the
APB block then clears ``done_ack``. A core reset is the other completion: the
APB block's synchronized copy of ``core_rst_n`` sets ABORT and clears BUSY and
``req``. Whichever of the two the APB block sees first is the outcome, and
both are true of the core. A core reset never raises ``done``, so it can't be
taken for a finished swath.

START is accepted only when BUSY is 0, ``req``, ``ack``, ``done`` and
``done_ack`` are all low as the APB block sees them, and the core is out of
reset. Otherwise the write ends with PSLVERR and has no effect. After a core
reset the APB block therefore takes no new START until the core has left reset
with ``req`` low, so an aborted swath never restarts by itself.

Modes and scan
--------------

=======  =============  ===========  =========================================
Mode     scan_mode      scan_en      Clocks
=======  =============  ===========  =========================================
func     0              0            core_clk 680 ps, apb_clk 10 ns
shift    1              1            core_clk 5 ns, APB registers on core_clk
capture  1              0            core_clk 5 ns, APB registers on core_clk
=======  =============  ===========  =========================================

In ``scan_mode`` a clock mux wrapper (``dpc_clock_mux``) gives the APB
registers ``core_clk``, every clock gate is forced open through its test
enable, and the reset synchronizers pass the reset port straight through.

Scan capture (``scan_mode = 1``, ``scan_en = 0``) puts both domains on
``core_clk``. Paths between the APB registers and the core, which are
asynchronous crossings in ``func``, are then single-clock paths. They are timed
as a third analysis, ``capture``, at 5 ns at the slow and fast corners.

Each tile has 16 scan chains and the top 4, balanced within 10% at each level.
The reset synchronizers' own stages are on no chain, and no chain ends on a
synchronizer's first stage. The scan ports stand in the RTL with outputs tied
low. The flow swaps the flops and stitches the chains by location.

Clock gating
------------

Each tile's tree stops at its root. A clock gate wrapper (``dpc_clock_gate``)
sits at the tile's clock pin, with ``clk_en`` on its enable latch and
``scan_mode`` on its test enable. ``clk_en``, ``core_rst_n``, ``scan_en`` and
``scan_mode`` are not registered behind the gate, so the gate can always
reopen. The enable is ``clk_en`` or reset. The banks' clocks and the top's
datapath registers have their own gates with the same enable. In idle only
the APB block, the sequencer's control state and the top trunk toggle.

Floorplan
---------

The outline is derived from the synthesized cell area. It is frozen with
the RTL at these values, which the floorplan stage takes as they stand: it
stops if a later netlist's cells no longer fit them at the utilization, and
the floorplan check fails on any other die.

================  ====================  ============  ============
Level             Outline (um)          Area (um2)    Core (um)
================  ====================  ============  ============
``dpc_tile``      69.066 x 95.850       6,620.0       66.906 x 93.690
``dpc_top``       474.660 x 318.060     150,970.4     470.340 x 313.740
================  ====================  ============  ============

- Tile: 27,982 cells with 4,384 flops take 4,255 um2 once every flop is
  counted at the size of its scan twin. At 68% that needs a core of 6,268 um2.
  The core keeps a height of 1.4 times the spine edge, and a margin of 1.08 um (four
  rows) gives the outline. The 402 ports lie in three groups along the spine
  edge: bank A's words in the west 40%, control and scan in the middle 20%,
  and bank B's words in the east 40%.
- Top: the twelve tile outlines and the 24 banks (86,181 um2) and 5,249 um2
  of cells after scan need a core of 147,565 um2 at 62%. At 1.5 to 1, with a
  2.16 um margin, that gives the outline.
- Six tiles with five channels of 9.88 um fill the core width but about
  3 um at each end. The two tile rows take 191.7 um of the height, so the
  spine is 122.0 um high. Each bank stands 6 um from its tile's spine edge,
  with its centre under a quarter of the tile width.
- Rows are removed beside the tiles, so the channels carry wires only and
  every top cell is placed in the spine.

- Top: a rectangle of about 1.5 to 1, 62% utilization with the tiles counted
  as macros. Two rows of six tiles on the north and south edges, channels of
  at most 10 um between tiles, and the spine between the rows.
- Strip ``2k`` is the north tile of column ``k`` and strip ``2k + 1`` the
  south tile. North tiles are R0 and south tiles MX, so both rows show their
  ports to the spine in the same order.
- Each tile's two banks stand unrotated in the spine half in front of it,
  mirrored so that their pins face the tile's port region, with the bank
  wrapper logic between them.
- Sequencer at the spine centre, input assembler at the west end, output
  streamer at the east end, APB block near the centre of the south edge.
- Pins: ``bm_*`` west, ``dose_*`` east, ``apb_*``, ``irq``, ``core_clk`` and
  the resets south, ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``
  north. The ``scan_tile_*`` bits of the western three columns stand on the
  west edge and those of the others on the east edge, within the spine,
  because the channels hold no rows and a pin behind a tile would leave the
  tester's driver a 100 um wire.
- Tile: a rectangle at 68% utilization, every port on the spine edge (south
  in the R0 view), on M3 and M5. Each lane's window, filter and update
  pipeline registers stand in bit-ordered slices, given in Lane slices below.
- Layers: tile signals and supply pins on M1 to M6. Top signals on M1 to M7,
  M8 and M9 supply only.

Lane slices
~~~~~~~~~~~

Lane ``l`` owns strip columns ``l``, ``l + LANES`` and so on, and its slices
hold the registers of those columns. The update units are combinational, so
a lane's update pipeline is the read capture register in front of its units
and the incoming row behind them. The slice script places the registers
below in bit order and fixes them before global placement. Counts are per
lane at ``LANES = 4``.

==================  ============================================  ==========
Stage               Registers                                     Flops
==================  ============================================  ==========
Read capture        ``rd_a_q``, ``rd_b_q``, the lane's pixels     32
Incoming row        ``u_linebuf.row_dose_q``, ``row_target_q``    36
Window rows         ``vrow_*``                                    34
Vertical filter     ``vprod_*``, ``vsum_*``                       123 or 139
Horizontal filter   ``hprod_*``                                   129
Residue             ``residue_*``                                 16
Line buffer         ``u_linebuf.dose_q``, ``target_q``            408
==================  ============================================  ==========

The larger vertical filter count is that of lanes 2 and 3, which also hold
``vsum_prev2_q``, so the tile has 3,144 slice flops. A bank pixel's capture register serves one column of each half. Both
lie in the same lane at 2 and 4 lanes, and at 3 lanes the register goes with
its half 0 column.

The capture registers and then the filter stages stack inward from the
spine edge, with word columns across the lane and one bit a row. The capture
registers stand next to their ports and in front of the window rows, whose
row ``i`` comes straight from the update units. The incoming row and the line
buffer stand against the far edge, by pass, column and row. Their paths to
the lanes have more slack, and the middle of the tile stays free for the
lanes' products and the halo unit.

These registers are placed freely:

- ``halo_lo_q``, ``halo_hi_q`` and the line buffer's columns -2, -1, 16 and
  17, because they serve the halo unit, which feeds every lane;
- the lanes' coefficient and level copies and their tap selects, which hold
  static or control values;
- the write packing (``u_write``), which takes every lane's results and
  drives the bank ports at the spine edge.

After legalization every register of the table must have a slot, and every
slice flop must lie within one row of its slot.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the south centre, runs to the spine centre and then
along the spine to the twelve tile clock pins, the bank clocks and the top's
registers. The budget is 450 ps in the top and 200 ps in the tile against the
650 ps insertion limit. The tile's tree measures 185 ps at SS and the top's
372 ps (run record ``route_top_06``), so the split follows the measured tile. The bank clock pins run 60 to 100 ps ahead of the
registers at SS, because every bank input needs 50 ps of hold (55 ps
derated) and the read path into the tile has about 196 ps of hold margin. At
FF the same tree gives about 0.6 of that lead, which must stay above the
30 ps that balanced banks lack. Registers on each link's port paths stay
within 30 ps of their mean arrival.

Each bank macro has a clock gate of its own. Layout builds the tree without
these gates and then hangs each on the nearby tree buffer whose arrival
puts its macro 75 to 95 ps ahead of the top's register mean. Routing moves
these leads by up to 16 ps, and the registers of one bank arrive up to 30 ps
apart from those of another, so the ECO stage measures each bank against its
own registers on the extracted wires. A gate outside 70 to 90 ps there takes
a new tap, a delay buffer or another size of its clock buffer, whichever
edit, tried on the routed design, brings it nearest 80 ps.

The flat clock check of the final layout (release run ``release_03``, on
the layout of run record ``route_top_09``) reads 589 ps of insertion at SS,
360 ps of it in the top and 185 ps in the tile. The banks lead their
registers by 72.2 to 87.0 ps at SS and 37.7 to 58.8 ps at FF.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers.

==============  =====================  ======================================
Ports           Input / output delay   Note
==============  =====================  ======================================
bm_*            300 ps                 rasterizer adjacent
dose_*          340 ps                 formatter across the die
apb_*, irq      5 ns                   apb_clk
scan_*          2.5 ns (shift)         half the 5 ns shift period
others (test)   2 ns                   shift and capture, on core_clk
==============  =====================  ======================================

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 4 fF.
Every minimum delay is 0. In ``func`` the chains are idle (scan_en and
scan_mode are held at 0 by case analysis), and the scan data ports get a
budget of 100 ps so that no path ends unconstrained. In ``shift`` and
``capture`` every other port, the resets included, is timed on ``core_clk``
at 2 ns, which leaves 1 ns of the 5 ns period for the core reset's
combinational path to ``bm_ready``, ``dose_valid`` and ``apb_pready``.

Tile ports
~~~~~~~~~~

The tile's budgets split each spine path between the top and the tile. They
assume that the top's registers and the tile's registers are balanced to
the same mean arrival, and take 660 ps a cycle (680 ps less 20 ps of setup
uncertainty). The input delay is the top's share before the tile pin, and the
output delay is the top's share after it.

==============================  ========  ==========  =====================
Ports                           Delay     Tile share  Top share covers
==============================  ========  ==========  =====================
rd_a, rd_b, halo_lo, halo_hi    400 ps    260 ps      capture register,
                                                      spine wire
job_*, cfg_*                    400 ps    260 ps      sequencer register,
                                                      spine wire
clk_en, core_rst_n              200 ps    210 ps      register, spine wire
wr_valid, wr_a, wr_b            400 ps    260 ps      write mux, wire, bank
                                                      setup, early bank
                                                      clock
scan_in, scan_out (func)        100 ps    560 ps      idle
scan_in, scan_out (shift)       2.5 ns    2.48 ns     top scan port wire
==============================  ========  ==========  =====================

The read path runs from a bank wrapper's capture register to a tile edge
register. Its worst case is the halo from the neighbour across the spine, at
about 150 um. The top needs about 60 ps of clock-to-output (SS, derated),
about 150 ps of buffered wire and 30 ps of port register skew, so 240 ps of
its 400 ps. The tile needs an input buffer, a short wire and the register's
setup, about 80 ps of its 260 ps.

The write path runs from a tile output register through the bank wrapper's
write mux to the macro pins. The bank clock runs up to 100 ps ahead of the
registers and the macro's setup is 55 ps with its derate, so the top needs
100 + 55 + about 100 ps of mux and wire + 30 ps of skew, 285 ps of its
400 ps. The tile needs clock-to-output and an output buffer, about 90 ps of
its 260 ps.

``clk_en`` and ``core_rst_n`` are not registered at the tile's edge. Both
reach the root clock gate, which sees the clock at the tile pin, about
250 ps before the tile's registers. The tile's share is therefore
680 - 20 - 200 - 250 = 210 ps for the port buffer, the enable OR and the
gate's setup. The top's 200 ps covers a register and the spine wire to the
tile, which needs a ``clk_en`` and reset register in each spine column.

Minimum delays are 0 at the tile too. The bank's 50 ps hold (55 ps derated)
is covered by the early bank clock, so the write outputs need no hold time
beyond the clock edge.

Asynchronous paths
~~~~~~~~~~~~~~~~~~

Each reset assertion is bounded by one period of its own domain (680 ps for
``core_rst_n``, 10 ns for ``apb_rst_n``), including the gating of
``bm_ready``, ``dose_valid`` and ``apb_pready``. Paths between ``core_clk``
and ``apb_clk`` are bounded by one ``core_clk`` period without clock
latency, so held configuration lands before the synchronized request that
qualifies it. Hold is not checked on either kind.

Power and threshold voltage
---------------------------

- Idle power, the standard-cell power with the bitmap link idle and the
  passes done, is at most 15% of full-load power. Full load is the workload
  run's steady window and idle the idle run's window, both of the testbench.
  The host idles the corrector between swaths, so this is its usual state.
- SLVT cells are at most 25% of the cells at each level, because of the head's
  thermal budget. LVT and RVT are unrestricted. Synthesis and placement use
  LVT and RVT only, and SLVT enters through threshold swaps alone after the
  clock tree, where setup needs them.

Power grid
----------

The static drop limit of 2% per rail is shared as 0.4% in the tile and 1.6%
at the top, because the two drops add. The top gets 11.2 mV a rail.

The chip's bumps stand on a 25 um grid centred on the block, alternating
between the rails in both directions, so that each rail has a bump every
50 um and the other rail's bumps sit on the diagonals between them. That
gives 70 VDD and 54 VSS bumps over the block. Each bump lands on a 16 um
pad, which joins every M9 strap of its rail that crosses it.

Sign-off's drop analysis takes each bank at 10.3 mW (7.3 mW from the bank's
Liberty at the workload and the 3 mW a macro that the limits add), each tile
at its own run's 13.9 mW and the top's cells at 34 mW, 449 mW in all or
0.64 A a rail. The banks and the top's cells put 281 mW into the 470 x 122 um
spine, about 4.9 W/mm2, so the spine and the banks set the grid.

The layers share the 11.2 mV as follows:

=============================  ==========  ==========================================
Path                           Share       Grid
=============================  ==========  ==========================================
Bump pads through M9 and M8    5 mV        M8 and M9 straps 1.8 um wide, alternating
                                           rails every 3.2 um, 28% of each layer a
                                           rail (1.43 ohm a square for each)
M7 into the tiles' M6 pins     1 mV        M7 straps 0.544 um, alternating every
                                           2.7 um over the whole top
M7 to the cells' rails         3 mV        M6 0.288 um every 5.4 um a rail, M5 0.12 um
                                           every 1.35 um a rail, so that no cell is
                                           more than 0.7 um of rail from a via stack
Into each bank's M4 pins       2 mV        the bank's own M5 straps every 0.96 um
                                           across its 45 M4 pins a rail, fed by M6
                                           every 2.16 um and M7 every 2.7 um
=============================  ==========  ==========================================

M8 and M9 carry supply alone, so their straps may take half of each layer.
Their width stays under the deck's 2 um, and same-rail straps closer than
about 4 um are dropped by the grid generator, so the rails alternate. The M5
pitch costs the spine about a quarter of its M5 tracks; the bank straps keep
1 um clear of the macro's edges for the signal pins. Run record ``ir_top_01``
gives the drop by layer before and after.

ECO 1
-----

The dose ceiling is a functional ECO on the routed top of release 1.2. The
frozen RTL and flow stay as they are, and make still builds the release's
databases from them. The RTL change is a patch (``eco/dose_ceiling.patch``)
that make applies to a copy, and the ECO stage works on the released final
database. The tile is not touched.

The base has no spare cells, so the ECO is an all-layer change that keeps
the base placement: every cell of the release stays where it is, with its
master, and the new cells take sites that fill held. The stage:

1. synthesizes the patched copy with the top's own script;
2. finds the endpoints (register, clock gate and macro inputs, and ports)
   whose function changed, by simulating the frozen and patched netlists on
   the same random register, macro and port values and proving every other
   endpoint unchanged with an SMT solver;
3. rebuilds the changed cones from the patched netlist, taking every net
   that the routed design already computes, or its inverse, once the solver
   has proved the two equal;
4. rewires the changed endpoints and removes the gates that then drive
   nothing;
5. places the new gates at the mean of their neighbours and each new
   register at the mean of its loads, with the base locked, and clocks each
   new register from the nearest leaf of its own gate's tree;
6. stitches each new register after its nearest flop in a top chain, so
   long as the four chains stay within 10% of each other;
7. routes the changed nets, repairs setup, hold and slew on extracted wires
   with the base untouchable, swaps new cells to SLVT where still short, and
   then fills and streams the GDS as the flow's final stage does.

The ECO's own targets stand as goals in its sign-off configuration: no base
cell moves, and at most 5,090 cells are added, twice the 2,545 gates and
registers of the changed cones in the patched synthesis. The release top grew
2.2 times from its synthesized netlist to its routed cells, taps and clock
tree included, and the ECO adds neither taps nor a tree.

Leakage recovery (release 1.4)
------------------------------

The head's thermal budget caps SLVT at 25% of the cells, and that budget is
spent at SS (0.63 V, 100 C), where the cells leak several times what they
leak at TT. Release 1.4 therefore takes leakage out of release 1.3 without
changing its layout. Cells of the routed tile and of ECO 1's routed top move
to a higher threshold flavor wherever timing allows. The tile is swapped
first, and the top is then timed with the swapped tile's views.

Only cell masters change. A cell moves one flavor up, SLVT to LVT or LVT to
RVT, to the master of the same name and footprint, and it may take both
steps in turn. The size, site and every pin's shapes of the two masters are
compared by query, and a pair that differs is never swapped. No cell moves,
none is added or removed, and no wire changes. The GDS is streamed anew and
the tile's Liberty views are written anew, while its LEF stays that of
release 1.3. These cells keep their masters:

- the clock network, found by walking from each clock source to the register
  clock pins: tree buffers and inverters, clock gates and the gating logic of
  the wrappers (the registers themselves may swap);
- dont-touch cells;
- at the top, the cells on the paths from ``dose_ready`` and every cell that
  loads one of their nets, so that ECO 1's tightest path, ``dose_ready`` to
  ``dose_data`` at +8.8 ps in sign-off, keeps its slack.

Candidates are ordered by the leakage that a swap saves at SS per
picosecond that it adds to the cell's slowest arc. The added delay is
estimated from the largest ratio of the flavors' characteristic delays, 1.23
from SLVT to LVT and 1.38 from LVT to RVT. A cell joins a batch only if its
setup slack, less that estimate, stays above its guard. A register also
needs the hold slack of its data, scan and enable pins above the hold guard,
because its hold time changes with its flavor; its output's hold slack is
that of the paths that it launches, which a slower register only lengthens
(release 1.4 read every pin, the output's too). Batches hold 500 cells at the
tile and 1,000 at the top.

Each batch is timed in every mode at SS and FF on the released parasitics.
Where a path falls short of its bound, the batch's swaps on it are undone,
cheapest first, until the estimated deficit is made up. Where the path holds
none, the search widens one stage at a time, up to three stages beside the
path, and takes in the registers on the same clock leaf, because all of
these change the path through load and slew. If no short path has a swap
near it, the cheaper half of the batch is undone. A batch that still leaves
a path short after 20 rounds is undone whole.

=========================================  ====================  ====================
Bound                                      Setup at SS           Hold at SS and FF
=========================================  ====================  ====================
Every path of both levels                  15 ps                 14 ps
Tile paths from or to a port, and the      15 ps                 26 ps
cells from a port to its first register
or from the last register to a port
Top paths from or to a port, and the       22 ps                 14 ps
cells between a port and its registers
Endpoint under its bound before the swap   loses at most 0.1 ps  loses at most 0.1 ps
Mode and corner whose worst lies above     see Floors            see Floors
the guard (from release 1.4.1)
=========================================  ====================  ====================

The results of the swap are in run records ``vt_01`` (release 1.4) and
``vt_02`` (release 1.4.1).

Floors by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~

No mode and corner may lose more than 1 ps of its worst slack. Where the
worst lies below the guard, the guard rows above hold it. Where it lies
above, as in the test modes and in setup at FF, the guard does not, and
release 1.4 lost 56.1 ps of the top's worst setup in shift and capture at SS
there. From release 1.4.1 the stage reads each mode and corner's worst slack
before the swaps, and sets a window above it: endpoints within the window
keep their slack (less 0.1 ps), and no other endpoint may fall into the
window.

The flow's timer and sign-off disagree on which endpoint lies near the
worst, so the window is as wide as that disagreement. For each mode, corner
and check, the window is the largest difference of the flow's timer less
sign-off on any endpoint, less the same difference on the worst endpoints
(flow's worst less sign-off's worst), less the 1 ps that the worst may lose,
rounded up. An endpoint outside the window that falls to its edge then
reads no more than 1 ps below release 1.3's worst in sign-off. The figures
come from the merged endpoint tables of run record ``vt_guard_01``, which
``make vt-guard`` writes with the windows into ``build/guard/guard.txt``
(run record ``vt_guard_02``):

======  ===============  ================  ================  ================  ================
Level   Mode             Setup at SS       Setup at FF       Hold at SS        Hold at FF
======  ===============  ================  ================  ================  ================
tile    func             8 ps              6 ps              4 ps              3 ps
tile    shift            18 ps             16 ps             4 ps              3 ps
top     func             7 ps              5 ps              10 ps             7 ps
top     shift, capture   77 ps             43 ps             12 ps             4 ps
======  ===============  ================  ================  ================  ================

The top's test-mode windows are wide because sign-off and the flow count
the port delays from different reference registers: sign-off reads the
worst shift path, ``core_rst_n`` to ``dose_valid``, 74.7 ps higher than the
flow. The stage's own session holds every mode, and its test-mode scenes
read the port paths higher again (a worst setup of 606.7 ps in shift at SS,
where a session of shift alone reads 374.0 ps), so the route check's
sessions of one mode each measure the result. The TT corner is not timed in
the stage; sign-off's TT figures are compared with release 1.3's in the run
record.

Guard band
~~~~~~~~~~

The guard covers the slack that the flow's timer can read beyond the two
checks that the release must pass, sign-off and flat timing. Run record
``vt_guard_01`` compares the three endpoint by endpoint on release 1.3's
layouts. The largest differences in the flow's favour are these:

- Setup at SS in ``func``: 3.3 ps over sign-off at the tile and 3.6 ps at
  the top. Over flat timing it reads 0.1 ps more inside the tile, but
  14.5 ps more on the top's ``bm`` link, whose flat check counts the budgets
  from the link's own registers, clocked 17.7 ps later than the mean of
  every register.
- Hold at FF: 8.3 ps over sign-off at the top, on scan port paths, because
  sign-off picks a port reference register for each corner and the flow one
  for both. At the tile, 12.0 ps over flat timing on the loops of the
  ``wr_b`` output registers, whose port driver also feeds the register's own
  enable. The tile SDC loads every output with 4 fF, where the real net at
  the top is 0.26 fF.
- Hold at SS: 13.6 ps over sign-off at the top, on ``apb_pwdata`` paths,
  again from the port reference.

Hence 15 ps of setup and 14 ps of hold. The output load is a cause of the
tile's own that can add to the others, so its port paths keep 12 ps more of
hold. They need no more setup, because in ``func`` every tile port path reads
at least 3.0 ps less setup slack in the tile than in flat timing. The test
modes differ more (up to 21.4 ps at the top and 333.5 ps on the tile's
``scan_out``), but at the 5 ns shift period these modes keep hundreds of
picoseconds of setup (+448.7 ps at the top in release 1.3's sign-off).

The top's port paths keep 7 ps of setup more. The flat check counts each
link's budgets from that link's own registers, and the ``bm`` registers are
clocked 17.7 ps after the mean of every register, which the flow counts
from. The comparison of run record ``vt_guard_01`` took only sign-off's worst
endpoints and saw 14.5 ps of this on the ``bm_data`` inputs. A first swap at
the top with no port margin then left ``bm_ready`` at +19.2 ps in the flow
and +3.4 ps in flat timing, 15.8 ps apart, and flat timing's worst setup
below release 1.3's +5.0 ps by more than 1 ps. With 22 ps in the flow, a
``bm`` path keeps 4.3 ps or more in flat timing.

A smaller setup guard at the tile alone is not taken. Sign-off reads the
tile's worst setup at +14.7 ps, and the swap may lower that by at most 1 ps.
Endpoints under the guard before the swap keep their slack, but the others
can be spent down to the guard. At 15 ps in the flow an endpoint stays at
13.7 ps or more in sign-off unless the flow reads it more than 1.3 ps high,
which fewer than 1% of the compared endpoints do (99th percentile 0.3 ps).
The largest difference, 3.3 ps, would still leave 11.7 ps, so the sign-off of
the swapped tile remains the check.

ECO 2 (release 1.5)
-------------------

ECO 2 is a functional ECO on the routed top of release 1.4.1, made by ECO 1's
stage. Its RTL change is a patch (``eco/apb_status.patch``) that make applies
after ECO 1's, and it touches only the APB block:

- The synchronizers that carry ``ack``, ``done`` and the core reset into the
  APB block have no reset (``dpc_sync_norst``), as the running level's
  already had (Clocks and resets, Resets).
- The KERNEL write compares ``2*K0 + 2*K1 + K2`` at its full 11 bits.

The stage's frozen netlist is ECO 1's synthesis, which has the function of
release 1.4.1's top. Synthesis names a register by its RTL name and its
inferred type, so the six synchronizer flops that lose their reset come out
under new names. The stage takes each such register for the frozen register
of the same RTL name, and the routed flops keep their names and places. The
tile and its views are release 1.4.1's.

The swap left some 240 nets of the base inside ECO 1's slew margin of 25%
and some 80 block inputs that the router's noise cures want sharper. Neither
is a limit, and repair would buffer them all, so ECO 2 keeps no slew margin
and turns those cures off. Its repair then adds hold buffers where the ECO's
new paths need them and pads a few base endpoints whose hold lies within
the router's coupling cushion.

No base cell may move, and at most 188 cells may be added, twice the 94
gates of the changed cones in the patched synthesis. Of those the patch
builds 21, with 3 inverters, and takes the rest from routed nets. ECO 1's
5,090 was twice the cells that its patch built (2,190 gates, 352 registers
and 3 inverters), and by that measure ECO 2's bound would be 48.

Test plan
---------

The top-level testbench (``tb/dpc_tb.sv``) drives the bitmap link, the dose
link and the APB port, and compares every dose beat with the reference model.
Each run below is one ``+test=NAME`` entry of the bench list in
``design.json``. A run is self-checking: a dose that differs from the model,
a port that takes a transfer in reset, a write refused or accepted against the
interface description, or a STATUS value other than the outcome that it gives
counts as an error, and the run then ends with ``$error``. The RTL's own
assertions (tile write latency, scoreboard, bank word collision and
configuration hold) are on in every run.

Every reset pulse within a test lasts exactly the minimum of the Resets table
(60 ns for ``core_rst_n``, 40 ns for ``apb_rst_n``). The power-up at the
start of a run holds the core reset for 60 ns and the APB reset for 42 ns,
and ``random_reset`` draws both lengths up to 150 ns and 130 ns. Reset edges
fall 204 ps after a ``core_clk`` edge and never on an ``apb_clk`` edge, so
the order of events in the simulator never decides an outcome.

=============  ==============================================  ===============================================
Run            Stimulus                                        Checks beyond the doses
=============  ==============================================  ===============================================
workload       four bands of a random image at the reset       band time over the second and third bands
               settings, both links always open                (``FIGURE band_cycles``, at most 1,536), steady
                                                               window for power
idle           a swath, 2 us idle with the passes done, two    idle window for power, STATUS after the reset,
               more swaths with a core reset in idle between   no swath without START
stalls         two swaths of two bands at random settings,     dose beats held until taken
               40% gaps on the bitmap link and 40% stalls on
               the dose link
passes         five extreme settings and 30 short swaths of
               random kernels, gains, levels and pass counts
bands          uniform fill and band-edge patterns over two    uniform fill gives 200 away from the edges; the
               bands; a swath of 16,385 bands ended by a core  long swath runs on past its first band (bit 14 of
               reset in its second band                        BANDS) and ends as ABORT
apb            reset values, address decode, refused writes,   read-back of every writable bit, PSLVERR, STATUS
               writes while busy, DONE, ABORT and irq          in the first access after START
core_reset     core reset alone in mid-traffic with both       ports closed at once, START refused while the
               links active and in idle; a bitmap beat held    reset is seen and in the first APB cycle after
               through a reset and a START written in the      it, the held beat taken only by the next swath,
               first APB cycle after it ends                   ABORT, no swath without START
apb_reset      APB reset alone in the access phase of a read   pready low in reset, the first access waits for
               in mid-traffic and twice in idle, each one      the delayed reset and then completes, registers
               followed by an access in the first APB cycle    at reset values, the swath ends with its sampled
               after it                                        configuration and sets neither DONE nor irq
reset_sweep    START handshake: core reset in every core       ABORT exactly when START was accepted, no swath
               cycle from 70 before to 100 after the edge      without an accepted START, a swath after an APB
               that completes the START write; APB reset in    reset uses the configuration written before it,
               every core cycle from 16 before to 6 after,     STATUS 0 after both resets
               then every 7 cycles to 111; both resets in
               every core cycle from 16 before to 100 after
done_sweep     completion handshake: core reset in every core  ABORT before the last beat, DONE or ABORT after
               cycle from one before the last dose beat to     it and, once DONE has won, DONE at every later
               59 after it, then every 7 cycles to 122; APB    offset; STATUS polled from START through each
               reset and both resets every 14 cycles from 14   core reset keeps the first DONE or ABORT that it
               before to 112 after                             shows; after an APB reset all beats are sent
                                                               and neither DONE nor irq is set; the next START
                                                               is always accepted
power_up       from the start state of the simulation: the     the first access after the APB reset waits,
               APB reset alone, then the core reset alone,     registers at reset values, STATUS 0 after the
               then both together in mid-traffic               core reset and after both, a swath after each
random_reset   a power-up with random reset lengths from the   STATUS after each reset, the configuration that
               start state of the simulation, then ten         each reset leaves, no swath without START
               episodes of random settings and stalls, each
               cut by a core, APB or both resets at a random
               time
=============  ==============================================  ===============================================

With ECO 1 the patched testbench keeps the twelve runs, which is as many
as sign-off takes, and adds the ceiling to four of them. ``passes`` ends with
whole swaths at ceilings 0, 254, 1, LEVEL minus 1 (199) and 255, each of an
image with doses above the ceiling. ``apb`` reads DOSE_MAX's reset value and
written values back, moves its unmapped accesses to 0x020 and 0x03C, and
runs a swath at a ceiling of 150 with DOSE_MAX writes refused after START
and at row 32. ``apb_reset`` cuts a swath at a ceiling of 140 with an APB
reset at row 40, after which the swath keeps 140, DOSE_MAX reads 0xFF and a
write to it is refused while the running level holds BUSY. ``reset_sweep``
runs its APB reset sweep a second time with a ceiling of 60, and every
swath that starts must use it. The model caps every expected dose, and the
bench writes DOSE_MAX only when the ceiling changes, so the other runs keep
the release's timing.

With ECO 2 the patched testbench (``eco/apb_status_tb.patch``, after ECO 1's)
adds three cases to existing runs:

- ``apb`` writes KERNEL with sums of 768 (0x0000_81FF, 0x0000_FF81 and
  0x0080_78C8), 1,024 and 1,275, each refused with KERNEL unchanged, and
  two sums of 256, which are taken.
- ``apb_reset`` ends with 35 swaths of ``PASSES`` = 1 at full rate, each cut
  by an APB reset at its minimum, placed from 24 beats before the last dose
  beat to 44 cycles after it in steps of two. The first transfer after the
  release writes CTRL = 0x3 and the next one LEVEL. A START that is taken
  must have the LEVEL write refused, BUSY must read 1 until the swath's own
  last beat, and DONE and ``irq`` must come only then. A refused START is
  written again back to back and must be taken within 8 ``apb_clk`` cycles
  of the later of the release and the old swath's DONE bound (5 edges after
  its last dose beat), by which BUSY has fallen.
- ``core_reset`` ends with 27 joint resets from idle, the APB reset 0.6 ns
  behind the core reset and both at their minimum or longer. START is the
  first transfer after the APB release, and the core release is swept from
  14 ns before its access edge to 12 ns after it in 1 ns steps. A START taken
  while ``core_rst_n`` is low is an error, and every START, at once or
  written again, must end in DONE with every dose correct.

Both handshakes between the clocks close within the 8 ``apb_clk`` cycles
that the interface description gives (118 ``core_clk`` cycles). An APB reset acts on ``apb_clk`` edges, so a step
of at most 14 core cycles meets every APB cycle of a handshake. The core
holds ``done`` for at most four APB cycles and its own synchronizer, and the
completion outcome is decided in that time, so ``done_sweep`` steps the core
reset by one core cycle over it.

``power_up`` and ``random_reset`` start from a random state where the
simulator gives one (``+verilator+rand+reset+2`` in Verilator, or a random
two-state start), and from the simulator's own start state elsewhere. The APB reset alone leaves the core in that state, so
``power_up`` judges the core ports and the RTL assertions only from the core
reset on.

The Booth negate term of window ``111`` gives a digit of zero, whose
complemented row and carry-in add up to zero modulo the product width. A
mutant that drops the term therefore changes no product, and no run can
show it.

Six more mutants of the top's draw change nothing at the ports either:

- A lost reset of the spine write broadcast's first stage (``east_inner``)
  or of the tile's job ages (``age_q``). During a reset both registers
  shift in zeros, because the stream that feeds them is cleared by the
  reset's first edge. They are zero again after two and seven edges of
  the reset, far fewer than its minimum length gives, and the stages after
  them keep their reset.
- A carry of the refill counter that its clear does not clear. It matters
  only when the counter steps from row 63 in a clearing edge and the next
  edge no longer clears. The refill has finished long before a swath ends,
  and a reset clears the step in its first edge, so that never happens.
- The spine column's clock enable held high (two mutants). The tiles'
  clocks then run between swaths, where a tile has no jobs and writes
  nothing. Only idle power changes, which only the idle power check can see.
- The write packing's second load held high. It changes the tile's write
  words only in cycles in which no bank takes them, because a bank writes a
  tile word exactly when ``wr_valid`` is high.
