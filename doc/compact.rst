Compact derivative
==================

``rau_compact`` is release 1.2's function (status bit 4 included) at the
base part's 943 ps clock, laid out in an outline 20% smaller than release
1.1's and carrying spare cells. It is a new layout with its own outline,
pins and LEF. The RTL is the frozen RTL with the late framing patch applied
to a copy, as for ``rau_eco`` and ``rau_1200``, and it is synthesized and
laid out by the release's scripts with the values of
``compact/settings.tcl``. The released levels keep their layouts.

Outline
-------

The first synthesis of the patched copy at 943 ps has 51,322 cells, 14,326
of them registers. Counted as their scan twins, the standard cells cover
9,131 um2, and the eight macros 12,842 um2. We size the core so that these
fill 68% of it, which asks for 32,313 um2, or 254.2 um by 127.1 um at 2:1.
Rounded to whole rows (0.27 um) and sites (0.054 um):

.. list-table::
   :header-rows: 1

   * - outline
     - width (west to east)
     - height
     - area
   * - core
     - 254.070 um (4,705 sites)
     - 127.170 um (471 rows)
     - 32,310 um2 (68.01%)
   * - die (core margin 1.08 um)
     - 256.230 um
     - 129.330 um
     - 33,138 um2
   * - release 1.1 die
     - 287.172 um
     - 144.720 um
     - 41,560 um2

The die is 79.7% of release 1.1's and under the 33,250 um2 goal. A larger
netlist raises the utilization, not the die. The long side stays west to
east, so that instances still abut on the ring. The outline is frozen by
the first floorplan that reaches global route without overflow (see the
run records).

Macro row
---------

The SRAMs keep release 1.1's order and orientations, from west to east
K A, K B, Q, V A, V B, O lo, O hi, each upright under the north core edge
with its pins facing a channel. Release 1.1 gave every channel 19.98 um,
which makes the row 232 um and would leave 22 um of this core for both
ring strips. Here each channel is sized from the wires that leave the pins
facing it. Release 1.1's O channel carries the 1,046 pin wires of the O pair
in 19.98 um (52.4 wires per um) and routed clean, so every channel gets the
same density:

.. list-table::
   :header-rows: 1

   * - channel
     - pins facing it
     - width
   * - K A to K B
     - 534 (two 256x128 SRAMs)
     - 10.206 um (189 sites)
   * - K B to Q
     - 267 (Q)
     - 5.130 um (95 sites)
   * - V A to V B
     - 534
     - 10.206 um (189 sites)
   * - O lo to O hi
     - 1,046 (two 256x256 SRAMs)
     - 19.980 um (370 sites)

With five 16.72 um and two 33.25 um SRAMs and two 1.08 um back gaps the row
is 197.78 um wide. It leaves 56.29 um for the ring strips, of which the
ring input strip takes 60% (33.75 um) because it holds the input FIFO, and
the ring output strip 22.54 um. The SRAMs are 84 um tall, so the south band
under the row is 43.2 um high (58.6 um in release 1.1).

The register file stays on the south core edge under the join of the V and
O pairs, centred on a pair of M9 straps, with its pins facing west into the
logic band. The engines, softmax, merge and the host port fill the band in
the same west-to-east order as before.

Pins
----

The pin plan is release 1.1's, moved to the new edges by the same script.
The 262 ring input pins on the west edge and their 262 ring output pins on
the east edge stand in mirrored pairs on one M4 track each, from south to
north credit, valid, type and data in bit order, 0.192 um apart. The group
starts on the first track above the register file and its halo and runs
from y 30.204 um to 80.316 um, so two compact instances abut with straight
wires. Host input pins are on the south edge under Q, host output pins
under the O pair, and ``clk``, ``rst_n`` and the scan pins within 20 um of
the centre of the south edge. The floorplan check holds the compact layout
to this plan, with the channel widths above and an aspect between 1.8:1
and 2.2:1.

Routing
-------

The standard cells fill about 60% of the room that the macros, halos and
channels leave (38% in release 1.1), so routing rather than placement is
the risk. Signals use M2 to M7. Over the SRAMs and the register file M6
is the only horizontal layer, and the engines' wires that pass over K A
and the register file's own data wires, 96 of whose 128 read bits go to
merge on its east side, need it there. Two settings give M6 that room:

- The macro grid's M5 to M8 stacks have one row of cuts instead of four.
  Each row under an M8 strap closes M6 tracks, and the SRAMs draw at most
  1.8 mW, which one row carries.
- The global router keeps 10% of M6 in reserve instead of 20%. M6 was 27%
  used over the whole block.

The Q channel is 5.13 um wide, which leaves rows of under 3 um between the
halos. The floorplan takes the rows out of every channel under 8 um, so
that the Q channel carries its SRAM's wires alone.

Clock
-----

The tree is built from the south-centre pin with leaves of at most 24
registers within 40 um, release 1.1's skew bound of 25 ps and no slew aim
of our own. The tree builder either fills its leaves or splits them, by a
rule that the skew bound and the placement flip. With release 1.1's leaves
of 32 registers within 50 um it split them on a later placement (1,420
buffers) and the part missed its power goal, while leaves of 24 within
40 um stayed filled (run record *Closing passes in a row*). We read the
leaves after every build (``make tree-leaves``).

The SRAM clock pins are hung on the register tree after it, with release
1.1's lead of 32 to 48 ps at SS. Each branch buffer starts as BUFx8
rather than the release's BUFx16f, so that its tap is chosen for a slower
buffer and the ECO stage can size it up as well as down once routing has
moved its lead (run record *Stray tile flit behind a computed pass*).

Spare cells
-----------

The floorplan places 65 groups of twelve RVT cells (a scan flop, NAND2,
NOR2, AOI21, OAI21, XOR2, two inverters, two buffers, tie-low and tie-high)
on a triangular lattice of 22 um, with more groups wherever a row lies
farther than 15 um from one. The table in *Spare cells*
gives their connections and how each check treats them.

Supply grid
-----------

The grid has the release's five levels and widths (see the specification,
section Power grid), laid out again for the new core. With the release's
pitches the floorplan stage estimates 3.99 mV (0.57%) where the logic is
densest, the same as release 1.1, since the estimate takes the same peak
density. The same total current now flows through a smaller grid, so the
measured drop of release 1.1 does not carry over: the pitch is checked
against the sign-off drop map of this layout, with the specification's
SRAM figures (1.8, 1.2 and 0.4 mW) and the 2% limit on each rail. The
sign-off reads 1.08% on VDD, at a leaf clock buffer in the QK engine's
band, and 0.85% on VSS (run compact-record), so the release's pitches
stand.
