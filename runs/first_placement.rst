First placement of the RTL
==========================

.. image:: first_placement.png
   :width: 600

The first layout of the RTL ran through the floorplan, the supply grid, the scan swap, a first
timing-driven global placement, the scan stitch, a second global placement, design repair and
detailed placement. The picture shows the placement density under the macro row, with the
ring pins on the west and east edges and the host, clock, reset and scan pins on the south
edge.

Floorplan
---------

The synthesized cells, counted as scan flops, take 9,044 um2 and the macros 12,842 um2. At
54% the core is 284.31 x 142.56 um (528 rows of 5,265 sites), in a die of 286.47 x 144.72 um.
The macro row takes 232.18 um, which leaves 31.27 um for the ring input strip and 20.86 um for
the ring output strip. The M9 pitch is 16.74 um (see the supply grid record). After placement
the cells take 9,289 um2, a utilization of 54.6% by the floorplan check.

Timing
------

Setup at SS with the derates, the 28 ps uncertainty and ideal clocks, on estimated wires:
WNS -5.7 ps and TNS -14.9 ps over 3 endpoints, inside the -47 ps target.

============  =========  =======  =========
Unit          Endpoints  Failing  Worst ps
============  =========  =======  =========
u_ring        13,097     0        14.5
u_host        1,200      0        86.9
u_sched       1,380      0        79.6
u_qk          2,841      0        29.7
u_pv          2,841      1        -5.7
u_softmax     12,418     2        -5.2
u_merge       8,471      0        18.8
============  =========  =======  =========

The worst path runs in u_pv from ``stage3_sum[0]`` to ``stage4_partial[40]`` through a chain
of 13 full adders (FAx1), 878 ps of logic with no wire to speak of. The softmax miss is in
``u_subtract`` into ``u_scale.stage1_low_product``. The paths into every SRAM keep over
240 ps of slack.

Engine stages
-------------

==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
Engine      1       2       3       4       5       6       7       8       Spread
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
u_qk        37.9    38.5    29.7    30.7    31.9    97.8    60.4    293.1   263.4
u_pv        52.0    37.2    17.1    -5.7    37.4    108.5   98.7    135.7   141.4
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======

Worst slack in ps of the registers named for each stage. Stages 6 to 8 have room that the
earlier stages lack, so both engines miss the 50 ps spread of the specification, and 39
engine registers drive more than 24 loads, most of them the ``stage1_coarse`` shift selects of
lane group 0 and the ``stage4_first`` and ``stage6_coarse`` flags. The lists are in
``build/flow/reports/engine_stages.txt`` and ``engine_fanout.txt``.

Scan and equivalence
--------------------

14,022 scan flops stand in 16 chains of 876 and 877 flops; the two synchronizer flops with an
asynchronous clear stay out. The placed netlist was proved equal to the RTL with scan_en held
at 0::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
  the run starts from a reset, 6 ticks of clk: rst_n=0

The early sign-off run on the placed DEF passed lock, placement (taps), sdc, constrained and
exceptions. Not run yet: clock tree, hold, routing, IR drop and the shift mode's timing in
the flow.
