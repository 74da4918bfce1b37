Spare cells
===========

The compact derivative ``rau_compact`` carries spare cells, so that the
first change after its release can be made in the metal layers alone. The
layout flow adds them, not the RTL. The floorplan stage runs
``flow/spare_cells.tcl`` after the power grid and the scan flop swap, and
only on a level whose settings give ``spare_cell_pitch``. Release 1.1,
``rau_eco`` and ``rau_1200`` set no pitch, so their layouts carry no spare
cells and rebuild as before.

Groups
------

A group is twelve RVT cells in two neighbouring rows, 2.54 um wide and
1.34 um2 of cell area. Every cell of group ``n`` is named
``spare_n_<role>``, and its tie net ``spare_n_low``. Groups are numbered
from south-west to north-east.

==========  =====================  ==============================================
Role        Cell                   Use in a change
==========  =====================  ==============================================
flop        SDFHx1_ASAP7_75t_R     a new register on the free-running clock
nand        NAND2x1_ASAP7_75t_R    two-input NAND, or an inverter with one input high
nor         NOR2x1_ASAP7_75t_R     two-input NOR, or an inverter with one input low
aoi         AOI21x1_ASAP7_75t_R    AND-OR invert
oai         OAI21x1_ASAP7_75t_R    OR-AND invert
xor         XOR2x1_ASAP7_75t_R     XOR, or an inverter under control
inv         INVx2_ASAP7_75t_R      inverter
inv_large   INVx4_ASAP7_75t_R      inverter for a long wire or many loads
buf         BUFx2_ASAP7_75t_R      buffer, or delay on a hold path
buf_large   BUFx4_ASAP7_75t_R      buffer for a long wire or many loads
tie_low     TIELOx1_ASAP7_75t_R    holds every input of the group low
tie_high    TIEHIx1_ASAP7_75t_R    a constant one for a change, output open
==========  =====================  ==============================================

The flop is the scan flop that most registers of the design use, read from
the netlist (release 1.1: 13,638 of 14,323 flops are SDFHx1 in RVT).

Connections:

- Every gate input and the flop's D pin are on the group's tie-low net.
  Gate outputs and the TIEHI output stay open.
- The flop's clock pin is on ``clk`` and its scan enable on ``scan_en``.
  The chain stitching connects its scan input and QN like those of any
  other flop.
- Gates, tie cells and tie nets are dont_touch, so that no repair sizes,
  buffers or removes them. The flop is not, because the tree builder must
  move its clock pin onto a leaf, and a dont_touch flop stops it.
- Every spare cell is fixed before global placement, so that the placer
  works around it.

Placement
---------

The step finds free stretches of two rows by query. Rows exist only
outside the SRAMs, the register file and their halos. A stretch keeps
clear of the taps, of every placement blockage (the channel mouths) and of
the M5 supply straps with 0.1 um to spare, because the straps' via stacks
would crowd the pins that a metal change has to reach.

Groups first go on a triangular lattice whose pitch is
``spare_cell_pitch``, each to the free place nearest its lattice point. A
lattice point with no free place within a quarter pitch lies over a macro
or at its edge and is dropped. The step then takes points every micron
along each row's centre line, and while one of them lies farther than
``spare_cell_reach`` from every group centre, it adds a group near the
first such point, at whichever of nine nearby free places brings the most
of those points within reach. The strips, the channels and the core edges
get their groups this way.

The reach is the straight-line distance from a register's centre to a
group centre. We set 15 um, and a pitch of 22 um gave the fewest groups on
release 1.1's floorplan (run spare-trial):

=====  ======  ============  ===========
Pitch  Groups  From lattice  Cells
=====  ======  ============  ===========
19 um  107     98            1,284
20 um  90      81            1,080
22 um  80      68            960
24 um  85      65            1,020
26 um  95      54            1,140
30 um  103     40            1,236
=====  ======  ============  ===========

Release 1.1's rows hold 26,392 um2, or 330 um2 for each group at a 22 um
pitch. On the compact floorplan the step placed 65 groups (60 from the
lattice), 780 cells, and every row point lies within 14.83 um of a group.
On the final compact layout they are 1.31% of 59,726 standard cells, and
the farthest register lies 14.13 um from a group (run compact-record).

Treatment by each check
-----------------------

No check needs an allowance for the spare cells.

================  ==============================================================
Check             Treatment and reason
================  ==============================================================
Structure         No entry in the sign-off configuration. Every spare input is
                  driven by a tie cell, so no net is undriven, and the open
                  outputs are no outputs of the block.
Equivalence       No entry. The sign-off compares the final netlist with the
                  synthesized one and with the RTL in functional mode, with
                  ``scan_en`` held low. A spare flop then loads a constant and
                  its output reaches only the next flop's scan input, so no
                  compared output or register depends on it. The spare gates
                  drive nothing.
CI equivalence    No change to the compared copy of the netlist. The spare
                  trial's placed netlist, 80 spare flops included, is proved
                  equal to the RTL.
Constrained       No entry. Every spare flop is clocked by ``clk`` through the
                  free-running tree, so its data and scan inputs are timed in
                  every layout stage, in the early sign-off and at sign-off. A
                  tied clock would leave an unclocked register, which fails.
Timing            The D pin sees a constant, so a spare flop's only timed paths
                  are its shift hops, which are repaired like any other.
Scan              Spare flops are stitched into the 16 chains by location and
                  again along the tree, so full scan holds and the chains hold
                  every flop but the two synchronizer flops. The scan shift
                  simulation and the floorplan check's chain rules apply as
                  they stand.
Clock tree        Spare flops are sinks of the free-running tree and count in
                  its skew and insertion delay like other registers.
Power, drop       Counted. The spare cells leak, and each spare flop's clock
                  pin toggles every cycle. Both count in the 26.0 mW goal.
Placement         Spare cells are fixed on row sites and checked like any cell.
Four-state reset  A spare flop takes 0 from its tie at the first clock edge
                  with ``scan_en`` low.
SLVT share        Spare cells count as RVT cells and as cell area.
Spare cells       The project's own check: reach, tie-offs, fixed status,
                  clock, scan enable and chains.
================  ==============================================================

``checks/spare_cells.py`` reads a placed or routed DEF with the cell LEFs
and fails when a register has no group within the reach, a spare input is
not on a tie cell's net, a spare cell is not fixed, or a spare flop is off
``clk`` or ``scan_en`` or on their inverse (buffers and inverters aside), or
in no chain.
``make check-spare-cells SPARE_DEF=...`` runs it, and
``make check-spare-cells-test`` sees it fail on a spare NAND input taken
off its tie net, a spare flop's clock pin off the tree, its scan input out
of the chain, a reach of 10 um and a missing layout.

Trial on release 1.1's floorplan
--------------------------------

The compact floorplan was not ready, so we ran the step on a copy of
release 1.1's floorplan database (run spare-trial, commit a4a792b), with a
settings file that gave only the pitch and the reach, and then the
release's placement and clock tree stages on it.

=========================================  ===================================
Item                                       Result
=========================================  ===================================
Spare groups, cells                        80 (68 from the lattice), 960
Share of standard cells                    1.85% at the floorplan, 1.65% after the tree (58,170)
Farthest row point from a group            14.76 um
Farthest register from a group             14.50 um placed, 14.49 um after the tree
Spare cells after placement and the tree   all 960 fixed, in place, of their own cell
Placement legality                         passed in both stages
Scan chains                                16 of 900 to 901 flops, 14,403 of 14,405
Scan shift simulation (4_cts netlist)      passed, 1,157 shift cycles
Spare flops on the tree                    80 on 43 leaves, 11 of them spare flops only
Equivalence of the placed netlist          equivalent to the RTL
Early sign-off on the placed DEF           lock, placement, sdc, exceptions and constrained passed
Floorplan check on the placed DEF          passed, 5,337 items
Own spare cell check                       passed on both DEFs, its test failed as planned
=========================================  ===================================

Where no free-running register lies near, the tree builder gives spare
flops leaves of their own (2 to 4 spare flops each, in the ring strips and
the channels). The trial's tree had 900 buffers against 1,451 for release
1.1's netlist without spares, with 1,641 hold buffers against 1,065, a
skew of 10.4 ps against 7.4 ps and a largest register slew of 44.9 ps
against 36.9 ps. Eighty sinks do not explain a tree that much smaller: the
tree builder either fills its leaves or splits them, and with the spares
placed it filled them, as it did on the grade's placement (runs
tree-leaves-trials and tree-leaves-stage).

The compact layout carries the spare cells through routing, the ECO stage
and the whole sign-off, which passed with every own check, the clock tree
check and the spare cell check on the final DEF (run compact-record).
