SRAM pins off the M4 tracks
===========================

RTL 58ad2da grew the design by 28 um2 of cells, and the core by one row, to 529 rows
(284.80 x 142.83 um). The SRAMs stand flush with the north core edge, so every one of them moved
up by a row height (0.27 um), which is not a whole number of M4 tracks (0.048 um). Detailed
routing then stopped before its first round::

  [ERROR DRT-0073] No access point for u_o_sram_hi.u_macro/rd_out[0] (fakeram7_256x256).
  2381 pins have none ... 2381 pins of blocks lie on no track of their layer

The register file had met the same fault on the first route (see the first route record) and
had been raised onto the tracks by a fixed rule for its own height.

Fix
---

The floorplan now moves each macro by less than one track pitch after it is placed, down for the
SRAMs under the north edge and up for the register file on the south edge, until the centre of
its first signal pin lies on an M4 track. The SRAMs now sit at y = 59.88 um, 0.03 um below the
north edge position, and the register file at y = 1.104 um.

==================================  ===================  ===================
Figure                              Before               After
==================================  ===================  ===================
SRAM y (um)                         59.91                59.88
Pins without an access point        2,381                0
Router violations                   route stopped        0
==================================  ===================  ===================

The same rule holds for any core height, so a later change of the outline needs no edit here.
