First synthesis of the RTL
==========================

The first synthesis of the whole RTL sets the engine width. The architecture accepts 8 or 16
lanes and asks for the value whose design comes nearest 50,000 cells. We synthesized the RTL
at both widths at the SS corner, with the same constraints and settings.

========  ========  =========  ============  =====  =====  =====
LANES     Cells     Registers  Area (um2)    LVT    RVT    SLVT
========  ========  =========  ============  =====  =====  =====
16        51,220    14,024     20,634        20.4%  70.6%  8.9%
8         45,581    13,113     19,823        18.6%  72.5%  8.9%
========  ========  =========  ============  =====  =====  =====

The areas include the eight SRAMs (12,842 um2). At 16 lanes the design lies 1,220 cells from
50,000, against 4,419 at 8 lanes, so 16 stays, as the package already sets it. SLVT stays far
below its limit of 32% of cells.

Synthesis estimated the 943 ps clock as met with 7 ps to spare, on its own layout estimate.
Its latest path ran from ``u_ring.ring_input_type[2]`` to ``u_ring.u_pass.tile_key_pos[9]``::

  Note: [FLOW-040] 51220 cells, 14024 of them registers, area 20634.4; the clock of 943 ps
  is met with 7 ps to spare, by an estimate of the layout

Not checked here: timing after placement, which the first placement record gives.
