Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. Its 208 block RAMs sit in four
horizontal rows at tile rows 22, 46, 70 and 82, 52 to a row, and the I/O
banks run around the edge. The engine needs 96 of those RAMs for its banks,
so the bank controllers decide most of the floorplan.

Intended placement
------------------

- Two bank controllers share each RAM row. A bank's 12 block RAMs (three
  1024 x 72 macros of four RAMs each) take a run of 12 sites, and its
  hazard check, ALU and forwarding sit in the logic directly above and below
  them. The ALU-to-ALU loop is the only single-cycle path of the ALU, so it
  must not stretch across the die.
- The request and return crossbars, the four hash pipelines and the reorder
  buffers sit in the middle of the die, between rows 46 and 70. Every bank is
  then at most about 40 tiles from the crossbar, and the two register stages
  of each crossbar direction split that distance.
- The two LPM walkers stay beside banks 0 and 4.
- Packet ports 0 and 1 sit at the left edge next to banks 7 and 6, and ports
  2 and 3 at the right edge next to bank 2. Their speed bridges hand over to
  the engine clock there, so only engine-clock calls cross the die.
- The host bridge sits at the right edge beside bank 3. The SDRAM controller
  sits under the top edge next to banks 0 and 1, and the trace window near
  the return lanes in the middle.
- The twelve sequencers, one block RAM each, take what is left of the bottom
  RAM row and the logic around it.

nextpnr reads no region constraints from the LPF, so this plan is not
enforced. We compare each routed design with it using
``flow/placement_png.py``, which colours every used tile by the unit that
owns most of its cells.

.. list-table:: Colours of the placement picture
   :header-rows: 1

   * - Unit
     - Colour
   * - banks 0 to 7
     - red, orange, yellow, olive, teal, light blue, blue, violet
   * - rest of the engine (ports, hash pipelines, crossbars, reorder buffers,
       registers)
     - dark grey
   * - packet ports
     - pink
   * - sequencers
     - light green
   * - trace store
     - brown
   * - host bridge
     - cyan
   * - top level, shell status, resets and pads
     - black

What nextpnr did
----------------

No full-size design has been placed yet (``runs/first_pnr.md``). The image
now fits the device at 87 % of the logic cells, but the legalizer finds no
site for flops of the hash pipelines' port select registers and the
crossbar's holding registers. The picture in
``runs/reduced_placement.png`` comes from a copy in which the bank
controllers and the sequencers were replaced by small stand-ins with the same
block RAMs, placed with ``nextpnr-ecp5 --placer static --no-route`` on seed 1.
From it:

- The packet ports settle along the left and right edges next to their
  pins, and the trace store under the top edge next to the SDRAM, as
  planned. The host bridge sits at the right edge beside bank 3, with part
  of it pulled towards the middle where its register bus meets the
  sequencers.
- The rest of the engine fills the lower two thirds of the die across its
  full width, rather than a block in the middle.
- The stand-in banks use the two lower RAM rows, with the RAMs of different
  banks interleaved along each row instead of grouped by bank. nextpnr has
  no reason to keep a bank's RAMs together, so the real banks will need
  placement constraints (a pre-place script that fixes each bank's RAMs to
  a run of sites) if their logic is to stay local.

The reduced design did not route in reasonable time at 42 % of the LUTs.
Its congestion came from the request crossbar of the time, whose 4-to-1
selects led the list of congested nets. That crossbar has since been
replaced, but the design that replaced it is what the legalizer now fails
on.
