Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. Its 208 block RAMs sit in four
horizontal rows at tile rows 22, 46, 70 and 82, 52 to a row, and the I/O
banks run around the edge. The engine needs 120 of those RAMs for its banks,
so the bank controllers decide most of the floorplan.

Intended placement
------------------

- Up to three bank controllers share a RAM row. A bank's 15 block RAMs
  (three 1024 x 72 macros of four RAMs each and three for its output queue)
  take a run of 15 sites, and its
  hazard check, ALU and forwarding sit in the logic directly above and below
  them. The ALU-to-ALU loop is the only single-cycle path of the ALU, so it
  must not stretch across the die.
- The request and return crossbars, the four hash pipelines and the reorder
  buffers sit in the middle of the die, between rows 46 and 70, except the
  stores of reorder lanes 2 and 3, which are fixed on row 82. Every bank is
  then at most about 40 tiles from the crossbar. Registers split that
  distance: the request crossbar's holding and bank input registers and the
  bank stage in front of each bank on the way out, and the return crossbar's
  stage and lane registers on the way back.
- The two LPM walkers stay beside banks 0 and 4.
- Each reorder lane's store (two block RAMs) takes a pair of free sites
  between the bank runs: lane 0 on row 46 and lane 1 on row 70, beside the
  return crossbar, and lanes 2 and 3 on row 82. Left free, the placer put all
  four stores under the top edge beside the trace store, and the reorder logic
  followed them across the most congested part of the die.
- Packet ports 0 and 1 sit at the left edge and ports 2 and 3 at the right
  edge, around RAM row 46 and near their pins. The four block RAMs of each
  speed bridge are fixed at the end of row 46 beside the port's pins (sites
  0 to 3 for port 1, 4 to 7 for port 0, 44 to 47 for port 2 and 48 to 51
  for port 3), so the bridges hand over to the engine clock there and only
  engine-clock calls cross the die. Banks 2 and 3 and lane 0 therefore take
  sites 10 to 41 of that row. Left free in release 1.0, the right-hand
  bridges went to the middle of the row and to row 22, some 85 columns from
  their pins (``runs/bridge_sites.md``).
- The host bridge sits at the right edge near its pins. The trace store,
  with the SDRAM controller and the window, sits under the top edge next to
  the SDRAM pins, and the window's tap register beside the engine.
- The twelve sequencers, one block RAM each, take the upper left and middle
  of the die, with the free sites of RAM row 22.

nextpnr reads no region constraints from the LPF. ``flow/floorplan.py`` fixes
each bank's block RAMs to its run of sites, each reorder lane's block RAMs to
its pair of sites and each speed bridge's block RAMs to its four sites, before
placement instead, and can
hold the other units in regions (Regions below). We compare each routed
design with the plan using ``flow/placement_png.py``, which colours every
used tile by the unit that owns most of its cells.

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

At commit 90198ba, the run of release 2.0, with the speed bridges' block
RAMs fixed beside their pins and banks 2 and 3 and lane 0's store moved
left on RAM row 46, ``make pnr-all`` (run by ``make full`` in a clean
clone) placed the image in 486 to 599 s a seed and routed all four seeds
within the flow's limit, after 6,873 to 9,483 s of routing. Every seed
meets every clock with hold (``runs/release_2.0.md``). The picture in
``runs/release_2.0_placement.png`` is seed 4. The routed wire averages
41.2 to 41.9 of 64 general wires a tile (``flow/wire_usage.py``), and the
bank controllers hold about a quarter of it.

The rest of this section describes the placement of release 1.0, which
we read in more detail.

At commit d002551, with the descriptor copies and the reorder stores on
fixed sites, ``make pnr-all`` (run by ``make full`` in a clean clone) placed
the image in about 17 minutes a seed. The committed seed 4 routed within the
flow's limit after 11,348 s of routing and seed 5 after 10,214 s, and both
meet every clock with hold. Seed 3 routed after 12,307 s but misses
``clk_eng`` at 48.66 MHz, and seed 2 did not route within the limit
(``runs/fifth_pnr.md``). The picture in ``runs/fifth_placement.png`` is
seed 4. From it and the placement dump:

- Each bank's logic forms one patch around its run of sites: banks 5, 6 and
  0 along the bottom, banks 4, 7 and 1 around RAM row 70, and banks 2 and 3
  around RAM row 46 in the middle and at the right. Their sites there were
  18 to 32 and 37 to 51, before the speed bridges took the ends of that row.
- The crossbars, hash pipelines and bank stages (dark grey) fill the rows
  between the bank patches and the band between RAM rows 22 and 46 on the
  right half.
- The reorder logic of all four lanes still sits in the upper right, with
  its centres between rows 23 and 46, near the trace window and the transmitters of ports 2 and
  3, so the stores of lanes 2 and 3 on row 82 are reached over most of the
  die's height.
- Nine tenths of the sequencers' cells lie between rows 4 and 56 and
  columns 13 and 75, the upper left and middle of the die, in among the
  engine's logic.
- The packet ports sit at the top left and along the top edge near their
  pins. The trace store sits under the top edge at the right, with the host
  bridge at the right edge.

At commit 8c7772b, before those two changes, the committed seed routed only
beyond the limit, after 16,466 s (``runs/fourth_pnr.md``).

At commit 475ff13 the image routed with router1 in about three hours
(``runs/third_pnr.md``), with a similar arrangement. There the request
handshake between a hash pipeline and a sequencer crossed the die and was
the engine clock's worst path, which the registered grant and the request
slices now cut.

On the earlier image of commit 2da8496 router2's congestion map put the
worst areas around the trace store, where the return lanes were pulled next
to it by the window tap, and along RAM row 46 around banks 2 and 3. The
window tap now has a register stage beside the engine (``runs/trace_ooc.md``).

Regions
-------

``flow/floorplan.py`` runs as nextpnr's pre-place script. It fixes the block
RAMs of every bank to its run of sites, those of every reorder lane to its
pair of sites and those of every speed bridge to its four sites at the end of
RAM row 46. When the regions are switched on, it also constrains logic and
block RAM cells (``TRELLIS_COMB``, ``TRELLIS_FF``, ``TRELLIS_RAMW``,
``DP16KD``) to rectangular regions. I/O cells are never
constrained, because they are fixed at their pins and a region that misses
one stalls legalisation. The block RAMs that the script fixes are left out of
every region as well, because a region need not hold their sites. The stores
of lanes 2 and 3 sit on row 82, below the lanes region.

``make flow-test`` places a design that holds only block RAMs named as the
image's banks, reorder lanes and speed bridges, with the script as its
pre-place step, and checks that every one lands on its planned row and
sites. The same test gives the script a bank with sixteen block RAMs and a
copy whose lane 0 overlaps bank 2, and requires the script to refuse both,
and places the design without the script to show that the site check fails.
The regions are not exercised by it.

Each bank has a region around its run of block RAM sites, four columns wider
than the run on each side. It holds the bank controller with its LPM walker,
the request crossbar's bank input register and the engine's bank stage for
that bank, and the return crossbar's bank stage. The crossbar cells carry no
bank index in their names after synthesis, so the script gives a crossbar
cell to a bank when its nets reach the cells of exactly one bank. The path
from the pair holding registers to the bank input register, and from the bank
stage to the return queues, then crosses the die between registers. The bank
regions are used only with ``FLOORPLAN_BANK_REGIONS=1`` in the environment,
and the shell regions below only with ``FLOORPLAN_SHELL_REGIONS=1``. By
default the script fixes the bank, lane and bridge block RAM sites alone,
because the engine with bank regions routed more slowly than without them,
and no whole image has yet been routed with the shell regions.

With ``FLOORPLAN_BANK_REGIONS=alone`` the engine placed alone gets bank
regions that hold only the bank controller and the bank stage, in bands
three rows wider on each side (rows 74 to 93, 58 to 79 and 34 to 58). The
whole image ignores this setting. Its runs are in ``runs/engine_alone.md``.

.. list-table:: Bank regions (tiles, inclusive)
   :header-rows: 1

   * - Banks
     - RAM row
     - Rows of the region
     - Columns
   * - 5, 6, 0
     - 82
     - 77 to 93
     - 2 to 39, 40 to 82, 85 to 124
   * - 4, 7, 1
     - 70
     - 61 to 76
     - 2 to 39, 40 to 82, 85 to 124
   * - 2, 3
     - 46
     - 37 to 55
     - 22 to 62, 60 to 102

With ``FLOORPLAN_SHELL_REGIONS=1`` the shell units, and the engine's reorder
lanes in the whole image, keep their own regions near their pins. These
regions match no cell when the engine is placed alone, and the script skips
them only in that case.

.. list-table:: Shell regions (tiles, inclusive)
   :header-rows: 1

   * - Region
     - Cells
     - Columns
     - Rows
   * - sequencers
     - ``sequencer[i]``
     - 4 to 70
     - 2 to 40
   * - trace
     - ``trace``
     - 40 to 126
     - 0 to 30
   * - bridge
     - ``bridge``
     - 76 to 126
     - 10 to 60
   * - ports_left
     - ``packet[0]``, ``packet[1]``
     - 0 to 44
     - 2 to 60
   * - ports_right
     - ``packet[2]``, ``packet[3]``
     - 76 to 126
     - 2 to 50
   * - lanes
     - ``engine.lane[l]``
     - 24 to 104
     - 40 to 80

The script prints the cells and sites of every region and of the union of
all regions, counting neither the fixed block RAMs nor their sites. It fails
when a region holds more cells of a type than it has free sites, and when a
region that is not skipped matches no cell.

A core region for the crossbars, hash pipelines, reorder lanes and registers
between the bank rows was also tried on the engine alone. The static placer
did not converge with it (``runs/engine_floorplan.md``), so it is not part
of the floorplan.
