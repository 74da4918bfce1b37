Spare cells on release 1.1's floorplan
======================================

The compact floorplan was not yet written, so we tried the spare cell step
on the layout that we have. ``make floorplan THREADS=4`` rebuilt release
1.1's floorplan (DEF sha256 7e970f1c, as before the step joined the
stage's scripts). A session of the router read a copy of its database, sourced
``flow/settings.tcl`` with a settings file that gave only
``spare_cell_pitch`` and ``spare_cell_reach``, then ``flow/spare_cells.tcl``
and ``flow/macro_check.tcl``, and wrote the floorplan into a trial folder.
``make place cts equivalence`` then ran the release's stages there with
``FLOW_DIR`` and ``LEVEL_SETTINGS`` pointing at it. The step takes about a
second.

Pitch
-----

We swept the pitch at a reach of 15 um::

  pitch 22.0: spare cells: 80 groups (68 on the lattice) of 12 cells with a SDFHx1_ASAP7_75t_R, 960 cells, 1.85% of 51967 standard cells
  pitch 22.0: spare cells: every row point within 14.76 um of a group centre

========  ======  ============
Pitch     Groups  From lattice
========  ======  ============
19 um     107     98
20 um     90      81
21 um     90      81
22 um     80      68
23 um     85      65
24 um     85      65
26 um     95      54
28 um     97      51
30 um     103     40
========  ======  ============

A finer lattice covers more by itself and a coarser one leaves more holes
for the filling pass, which places less well. 22 um is the lowest count.
A first version measured the reach by Manhattan distance and kept every
lattice point within half a pitch of a free place. That gave 137 groups at
best, since lattice points over the macros all moved to the macro edges.

Stages
------

Placement and the tree ran as for the release. Neither moved, resized or
removed a spare cell, and ``check_placement`` passed in both::

  stitched 14403 scan flops into 16 chains
  ordered 14403 scan flops along the clock tree into 16 chains of 900 to 901, 50 buffers dropped
  PASS spare_cells build/spare_trial/flow/4_cts.def: 80 groups, 960 spare cells (1.65% of 58170 standard cells); 14405 registers, the farthest u_host.beat_data[30]$_DFF_P_ at 14.49 um from a group; 16 chains of 900 to 901 flops
  PASS scan_shift build/spare_trial/flow/4_cts.v: 16 chains, 14403 of 14405 flops chained, lengths 900 to 901, 1157 shift cycles

Placement repair reports the 80 spare tie nets as holding too many pins
and leaves them, as it must, since they are dont_touch. The equivalence
step proved the placed netlist equal to the RTL with the spare flops in
it, and the early sign-off on the placed DEF passed lock, placement, sdc,
exceptions and constrained, with 75,641 timed endpoints against 75,401
without spares.

The floorplan check first failed 52 scan flops, one of them a spare,
whose enable it could not trace to ``scan_en``. Repair had put a
CKINVDCx16 in the enable's buffer tree, and the check followed only cells
named INV. Once it took CKINV cells for inverters, the trial and release
1.1's placed layouts both passed all 5,337 items::

  scan: 16 chains of 900 to 901 flops
  FLOORPLAN CHECK PASS: 5337 items

The tree came out smaller than release 1.1's on the same netlist, which
we rebuilt through the tree in the same worktree:

=============================  ==============  ===========
Tree stage                     Release 1.1     With spares
=============================  ==============  ===========
Clock buffers                  1,451           900
Leaf buffers                   1,185           796
Skew (builder's own figure)    7.4 ps          10.4 ps
Largest register slew          36.9 ps         44.9 ps
Hold buffers of the stage      1,065           1,641
Setup after the stage          +16.8 ps        +15.8 ps
=============================  ==============  ===========

Eleven leaves hold spare flops only, two to four each, in the ring strips
and channels where no free-running register lies near. That accounts for
a few buffers, not for 551. The cause is not traced.

Not run: global and detailed routing, the final stages and any whole
sign-off on this layout.
