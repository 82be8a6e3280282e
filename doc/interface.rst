Whipcord-DPC interface
======================

This is what is seen at the ports and registers of ``dpc_top`` and
``dpc_tile``. The rules of the computation and the schedule are in the
specification.

Top ports
---------

===========================  ====  ========  ====  ==================================================
Port                         Dir   Clock     Edge  Meaning
===========================  ====  ========  ====  ==================================================
core_clk                     in              S     core clock, 680 ps
core_rst_n                   in    async     S     core reset, active low
bm_valid                     in    core_clk  W     bitmap beat valid
bm_data[63:0]                in    core_clk  W     64 target bits of one row
bm_ready                     out   core_clk  W     bitmap beat taken when valid and ready are high
dose_valid                   out   core_clk  E     dose beat valid
dose_data[63:0]              out   core_clk  E     8 doses
dose_ready                   in    core_clk  E     formatter takes the beat
apb_clk                      in              S     APB clock, 10 ns
apb_rst_n                    in    async     S     APB reset, active low
apb_psel                     in    apb_clk   S     APB select
apb_penable                  in    apb_clk   S     APB access phase
apb_pwrite                   in    apb_clk   S     1 for a write
apb_paddr[11:0]              in    apb_clk   S     byte address, bits 1:0 ignored
apb_pwdata[31:0]             in    apb_clk   S     write data
apb_prdata[31:0]             out   apb_clk   S     read data
apb_pready                   out   apb_clk   S     transfer completes
apb_pslverr                  out   apb_clk   S     error response, with pready
irq                          out   apb_clk   S     interrupt, high while enabled and pending
scan_en                      in    static    N     scan shift enable
scan_mode                    in    static    N     test mode
scan_in[3:0]                 in    core_clk  N     top chains in
scan_out[3:0]                out   core_clk  N     top chains out
scan_tile_in[191:0]          in    core_clk  W, E  tile chains in; bit ``16t + c`` is chain c of tile t
scan_tile_out[191:0]         out   core_clk  W, E  tile chains out
===========================  ====  ========  ====  ==================================================

Link beats
----------

A transfer happens on a rising ``core_clk`` edge at which valid and ready are
both high. Data must be held while valid is high and ready is low, and valid,
once high, stays high until the transfer. While ``core_rst_n`` is low, the
source may withdraw or change a beat that was not taken. The first beat taken
after the next START is that swath's first.

- Bitmap beat: beat ``j`` of a row (``j = 0, 1, 2``) carries columns ``64j``
  to ``64j + 63``, bit ``i`` for column ``64j + i``. Rows come in order, three
  beats a row, ``64 * BANDS`` rows a swath. ``bm_ready`` stays low outside a
  swath and after the swath's last beat.
- Dose beat: beat ``j`` of a row (``j = 0`` to 23) carries columns ``8j`` to
  ``8j + 7``, byte ``i`` (bits ``8i + 7`` to ``8i``) for column ``8j + i``.
  Rows come in order, 24 beats a row. Each byte is the pixel's dose after the
  last pass, capped at DOSE_MAX (see Dose ceiling).

APB
---

APB access is in the usual two phases. The block answers in the access phase
with ``apb_pready`` high and no wait state, once both the APB reset and its
delayed copy have released. Read data, PSLVERR and whether a write is
accepted are decided at the edge that ends the setup phase, on the registers
as they stand then, and an accepted write lands at the access edge. A read of
an unmapped address returns 0 and a write to it is ignored, both with
PSLVERR.

Registers
~~~~~~~~~

=======  ========  ======  ===========  ====================================================
Offset   Name      Access  Reset        Fields
=======  ========  ======  ===========  ====================================================
0x000    CTRL      W, R    0x0000_0000  bit 0 START (write 1 starts, reads 0); bit 1 IRQ_EN
0x004    STATUS    R, W1C  0x0000_0000  bit 0 BUSY; bit 1 DONE (W1C); bit 2 ABORT (W1C);
                                        bit 3 CORE_RESET (core in reset, synchronized)
0x008    KERNEL    RW      0x0060_4010  bits 7:0 K0, 15:8 K1, 23:16 K2
0x00C    GAIN      RW      0x0000_0020  bits 5:0 GAIN, in 1/32
0x010    LEVEL     RW      0x0000_00C8  bits 7:0 LEVEL
0x014    PASSES    RW      0x0000_0003  bits 1:0 PASSES, 1 to 3
0x018    BANDS     RW      0x0000_0001  bits 15:0 BANDS, 1 to 65535
0x01C    DOSE_MAX  RW      0x0000_00FF  bits 7:0 CEILING (added by ECO 1)
=======  ========  ======  ===========  ====================================================

Unused bits read 0. STATUS.BUSY is the APB block's busy flag ORed with the
synchronized swath-running level of the sequencer. ``apb_rst_n`` clears none
of the synchronizers that carry the core's levels (running, ``ack``, ``done``
and the core reset), so from the first access after an APB reset BUSY,
CORE_RESET and the acceptance of START follow the core as it is. ``irq`` is
``IRQ_EN and (DONE or ABORT)``, registered on ``apb_clk``.

Status follows the core within these bounds, counted in ``apb_clk`` edges
after the event:

==============================================  ==============================
Event                                           Seen
==============================================  ==============================
last dose beat of a swath                       DONE within 5 edges
``core_rst_n`` asserts                          CORE_RESET within 4 edges, and
                                                ABORT within 4 if the block's
                                                own busy flag is set
``core_rst_n`` releases                         CORE_RESET falls within 4
                                                edges
``apb_rst_n`` releases                          ``apb_pready`` rises at the
                                                third edge, so the first
                                                transfer completes at the
                                                fourth
==============================================  ==============================

Writes that are refused
~~~~~~~~~~~~~~~~~~~~~~~

Each of these ends with PSLVERR and changes nothing.

- A write to KERNEL, GAIN, LEVEL, PASSES, BANDS or DOSE_MAX while
  STATUS.BUSY is 1.
- A write to KERNEL with ``2*K0 + 2*K1 + K2`` not equal to 256.
- A write to PASSES or BANDS whose field is 0 (bits 1:0 or 15:0), whatever
  the other bits hold.
- A write of CTRL with START = 1 when START can't be accepted (BUSY, a
  handshake still open, or the core in reset). IRQ_EN is then not written
  either.

A write of CTRL with START = 0 sets IRQ_EN and is always accepted.

After DONE or ABORT is set, START is refused until both handshakes have
closed, which takes at most 8 ``apb_clk`` cycles. After an APB reset, the
same holds from BUSY's fall or the reset's release, whichever is later. A
START accepted between ``core_rst_n`` asserting and STATUS.CORE_RESET rising
ends as ABORT.

An APB reset during a swath clears BUSY's own flag, so neither the swath's
end nor a core reset sets DONE, ABORT or ``irq``. STATUS.BUSY reads 1 until
the swath ends, through the running level. An APB reset at a swath's end
leaves the completion handshake open for a few cycles, and START is refused
until it closes.

Dose ceiling
~~~~~~~~~~~~

DOSE_MAX was added by ECO 1. Every dose that leaves on ``dose_data`` is
``min(dose, CEILING)``, with CEILING as the sequencer sampled it when it
accepted the swath's START, together with the other configuration registers.
The copy holds for the whole swath, so a write to DOSE_MAX or an APB reset in
mid-swath changes none of the swath's doses. The ceiling applies to the
output stream alone: the banks, the residues and the passes see the doses
uncapped. At the reset value 0xFF every dose leaves unchanged.

Where requests meet
-------------------

============================================  ==============================================================
Case                                          Outcome
============================================  ==============================================================
Engine, output and refill on one bank port    Each has its own slot in the 24-cycle frame (specification,
                                              Schedule), so they never meet. An engine write never waits.
                                              Output and refill slots idle when their rule does not hold.
Read and write of one bank word in a cycle    Never issued; the scoreboard orders them.
APB write to a configuration register         Refused with PSLVERR; the swath keeps its sampled
while busy                                    configuration.
START while busy                              Refused with PSLVERR.
START while the core is in reset              Refused with PSLVERR once STATUS.CORE_RESET is 1. If the reset
                                              asserted within the synchronizer delay, START is accepted and
                                              then ends as ABORT.
START in the cycle an APB reset asserts       No transfer completes (pready falls with the reset). The
                                              request is cleared one edge before the configuration, so the
                                              core samples either no START or the whole old configuration.
DONE or ABORT W1C in the cycle a completion   The new completion wins: the bit stays set and irq stays high.
sets it
Completion and core reset together            The first that the APB block sees is the outcome (DONE or
                                              ABORT); the other is ignored while BUSY is 0.
Bitmap beat at core reset assertion           Not taken: ``bm_ready`` falls with the reset.
Dose beat at core reset assertion             Not sent: ``dose_valid`` falls with the reset.
============================================  ==============================================================

Tile ports
----------

Every tile port is on the spine edge. All but ``core_clk``, ``core_rst_n``,
``clk_en``, ``scan_en`` and ``scan_mode`` are registered at the edge inside
the tile.

======================  ====  =====================================================
Port                    Dir   Meaning
======================  ====  =====================================================
core_clk                in    tile clock, gated at the pin by ``clk_en``
core_rst_n              in    synchronous reset from the top, active low
clk_en                  in    root clock gate enable
scan_en                 in    scan shift enable
scan_mode               in    test mode, forces the root gate open
scan_in[15:0]           in    chains in
scan_out[15:0]          out   chains out (tied low until stitched)
cfg_k0[7:0]             in    kernel K0, static during a swath
cfg_k1[7:0]             in    kernel K1
cfg_k2[7:0]             in    kernel K2
cfg_gain[5:0]           in    GAIN
cfg_level[7:0]          in    LEVEL
job_valid               in    a job starts; half 0 is on ``rd_a``, ``rd_b``
job_pass[1:0]           in    pass 1 to 3, selects the line buffer
job_first               in    job 0 of the pass: clear its line buffer
job_read                in    row is inside the swath; 0 makes it zero
job_write               in    job writes its centre row (``i >= 2``)
rd_a[63:0]              in    bank A read word
rd_b[63:0]              in    bank B read word
halo_lo[31:0]           in    strip columns -2 and -1 (with half 1)
halo_hi[31:0]           in    strip columns 16 and 17 (with half 0)
wr_valid                out   write word valid, two cycles a job
wr_a[63:0]              out   bank A write word
wr_b[63:0]              out   bank B write word
======================  ====  =====================================================
