Integration notes
=================

These notes are for the chip that places ``dpc_top``. The ports, registers
and beat formats are in the interface description, the timing budgets and
the floorplan in the specification.

Host sequence
-------------

A swath is run as follows:

- Wait for STATUS.BUSY = 0.
- Write KERNEL, GAIN, LEVEL, PASSES and BANDS. A refused write returns
  PSLVERR and changes nothing, so a driver should check the response.
- Write CTRL with START = 1 (and IRQ_EN as wanted). BUSY reads 1 from the
  next access on.
- Send ``3 * 64 * BANDS`` bitmap beats and take ``24 * 64 * BANDS`` dose beats.
  The corrector holds at most 68 rows of bitmap ahead of the dose stream
  (64 in the banks, two in the input assembler and two in the output
  streamer), so the formatter must drain the dose link for the bitmap link
  to keep moving.
- DONE (or ABORT after a core reset) ends the swath. Write 1 to clear it.
  START is refused for up to 8 ``apb_clk`` cycles after DONE while the
  handshakes close.

Between swaths the tiles' clocks and the bank clocks are stopped, and only
the APB block and the sequencer's control state toggle.

Resets
------

- ``core_rst_n`` must stay low for at least 60 ns and 8 ``core_clk`` cycles,
  and ``apb_rst_n`` for at least 40 ns and 8 ``core_clk`` cycles. Both
  clocks must run during a reset.
- A core reset alone aborts the swath. The host sees ABORT and must send the
  swath again from its first beat.
- An APB reset alone lets a running swath finish with its own
  configuration. STATUS.BUSY reads 1 until it ends, and its end sets neither
  DONE nor ``irq``.

Clocks
------

``core_clk`` and ``apb_clk`` are asynchronous. The block's tree takes
``core_clk`` from the south centre pin. Port budgets count from the mean
arrival at the port registers, so the chip's clock must be balanced to that
point, not to the pin. In test mode (``scan_mode = 1``) the APB block runs
on ``core_clk``. ``scan_mode`` and ``scan_en`` are static in functional
operation and must be held at 0.

Scan
----

``scan_in[3:0]`` and ``scan_out[3:0]`` carry the top's four chains, and
``scan_tile_in[16t + c]`` and ``scan_tile_out[16t + c]`` chain ``c`` of tile
``t``. Every chain inverts once for each flop, because the kit's scan flops
have only an inverted output, so a pattern reads back inverted after an odd
chain length.

Power
-----

The top's M8 and M9 mesh is fed at the chip's bumps on a 50 um pitch. The
block's static drop share is 1.6% at the top plus 0.4% inside the tiles.
