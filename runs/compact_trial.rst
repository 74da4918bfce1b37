Compact derivative: outline and trials to global route
=======================================================

.. image:: compact_trial_congestion.png
   :width: 600

The compact part, ``rau_compact``, is release 1.2's function at 943 ps in
an outline 20% smaller than release 1.1's, with spare cells. Its plan is in
the compact derivative notes (doc/compact.rst), and the sign-off level in
``signoff/rau_compact.toml``. The picture is the routing demand over
capacity of run compact-trial-6, drawn by ``make
compact-congestion-picture`` from the global-route DEF. That session routes
the DEF again with the stage's layers and adjustments, so it shows where
the demand lies rather than the stage's own figures. Red over the SRAMs is
expected, since M1 to M4 are closed there.

First synthesis and outline
---------------------------

``make compact-synth`` (commit fbcb1b7 + the level's make file, 4 threads)
synthesized the patched copy at 943 ps in 4 minutes: 51,322 cells, 14,326
of them registers, 20,699 um2 with the macros, and an estimate that meets
the clock with 3 ps to spare. Counted as scan twins the standard cells take
9,131 um2. At 68% with the macros' 12,842 um2 that asks for a core of
32,313 um2. We fixed 471 rows of 4,705 sites (254.070 x 127.170 um, 68.01%)
and a die of 256.230 x 129.330 um (33,138 um2). The macro row, with
channels sized from the pin wires facing them, is 197.78 um wide and leaves
33.75 um and 22.54 um for the ring strips.

Trials
------

Each trial ran ``make compact-grt THREADS=6`` from the floorplan on the
working build. Figures are the global-route stage's own (setup at SS, hold
at FF, after its repair and recovery).

=====================  =========================================  ========  ======  ========  ============
run                    change                                     setup     hold    overflow  cells
=====================  =========================================  ========  ======  ========  ============
compact-trial-1        first floorplan, release 1.1's settings    +56.6 ps  12.5    8         58,608
compact-trial-place    placement also driven by congestion        +56.6 ps  12.5    8         58,608
compact-trial-region   M6 adjustment over the macros              stopped   .       279       .
compact-trial-2        M6 adjustment 0.1 everywhere               +52.2 ps  12.5    8         59,153
compact-trial-4        one row of cuts in the macro grid stacks   +50.0 ps  12.5    0         59,086
compact-trial-6        spare cells, no rows in the Q channel      +57.7 ps  12.5    0         59,423
=====================  =========================================  ========  ======  ========  ============

Trial 1 placed at -67 ps on the placement estimate with ideal clocks, and
the tree stage ended at +17.9 ps with 927 tree buffers. Global route
repaired to +56.6 ps but left one track of overflow on eight gcell edges,
all on M6: two at the pin edge of K A, one at its north-west corner and
five over the register file. The router's reports named the nets. At K A
they join logic of the QK engine in the ring input strip to logic in the
K channel, over the SRAM, where M6 is the only horizontal layer. Over the
register file they are its own read and write data: its pins face west,
but 96 of its 128 read data wires and 34 of its 64 write data wires go to
merge, east of it.

* Congestion-driven placement changed nothing. The placer judged the top
  1% of its bins at 0.917 of the target and never inflated a cell.
* Cutting the M6 capacity over each macro by a region adjustment of 0.05
  made the first routes overflow on 251 edges by 279 tracks. We stopped
  the run; the router takes a region adjustment as a further cut.
* An M6 adjustment of 0.1 in place of 0.2 (M6 was 27% used) cleared the
  spots at K A's corner but left the register file's.
* Over the macros each M5 to M8 stack under an M8 strap had four rows of
  cuts, whose M6 and M7 pads closed about five M6 tracks each. The SRAMs
  draw at most 1.8 mW, which one row of cuts carries. With one row the
  router's first routes ended at one track of overflow and the stage at
  none. This floorplan fixed the outline.

Trial 6 added the spare cells (65 groups of 12, 780 cells). The spare step
first stopped, since the Q channel's rows are 3 um wide between the halos
and hold no group, so the floorplan now takes the rows out of any channel
under 8 um, which keeps the Q channel for its SRAM's wires alone.

Worst paths by group
--------------------

``make compact-path-groups GROUPS_STAGE=grt`` on trial 6 (SS setup, FF
hold, ps; the script routes again)::

    group                  setup ss    hold ff
    ring inputs               282.3       13.8
    ring outputs              101.3       41.9
    ring pass-through          58.6       17.6
    host inputs               108.8       13.7
    host outputs              168.2       38.9
    SRAM reads                 91.2      159.9
    SRAM writes               120.2       12.2
    u_qk stages 1 to 8     69.2 to 100.3
    u_pv stages 1 to 8     69.8 to 104.9
    whole block                56.3        8.2

The ring pass-through is the worst group, as in release 1.1. Both engines'
stages lie within 35 ps of one another.

Clock tree
----------

The tree builder takes one of two ways of building leaves under the same
options: it fills them up to the size and span bounds, or splits them to
about 13 to 15 registers. Which it takes follows the skew bound and the
placement, not the slew aim or the flops' flavour (runs tree-leaves-trials
and tree-leaves-stage, in the record of the clock tree leaves). Release
1.1's placement split its leaves at a bound of 25 ps (1,451 buffers); the
grade's, and this level's, filled them. We kept the release's options (at
most 32 registers within 50 um, a bound of 25 ps, no slew aim of our own)
and read the result with ``make tree-leaves`` on trial 6:

    tree buffers 854 (637 under gates), SRAM branch buffers 9, clock gates 192
    registers 14391 (13585 under gates)
    leaf nets 765, registers a leaf: mean 18.8, median 18, largest 41

A mean under about 16 registers a leaf would show split leaves.

Not checked
-----------

* The congestion picture comes from a second global route of the DEF, not
  from the stage's own routes.
* Placement, the tree and global route were judged on estimates. The
  routed figures are in the record of the compact layout.
