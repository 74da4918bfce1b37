Clock tree power
================

On the sign-off workload at TT, release 1.0 draws 18.13 mW in standard cells (55.01 mW less
36.88 mW of SRAM), and the clock tree takes 4.92 mW of it: 739 tree buffers, 147 clock gates
and the nine SRAM branch buffers. The standard cells must come down to 16.3 mW. Most of that
is expected from clock gates in the RTL. This record covers the tree's own share. The tree is
built with the same buffers as before (BUFx4, BUFx6f, BUFx8 and BUFx12f in LVT, a BUFx16f at
the root) and the same skew bound of 25 ps. Its leaves now take up to 32 registers within
50 um, and the SRAM clock branches are measured again at global route.

Measurement
-----------

Two make targets were added for this work:

* ``make tree-layout`` walks the tree of the final DEF from the ``clk`` port and lists its
  buffers by level and size, with each net's pin and wire load (Liberty and SPEF) and, where a
  sign-off run is given, each buffer's power.
* ``make tree-power`` times a layout at TT and applies the workload's activity as the last
  sign-off recorded it. Tree buffers get new names in every build, so their activity is carried
  down from the clock port and from each clock gate's recorded output instead. It reports the
  tree's power by part, the registers' power with the clock slew at their pins, and the
  standard-cell total. It judges the tree stage or global route on placement estimates and the
  final stage on the flow's SPEF.

On the release 1.0 layout ``make tree-power`` gives 5.02 mW for the tree and 18.33 mW for the
standard cells on the final SPEF, against sign-off's 4.92 and 18.13 mW. On the tree stage it
gives 5.17 mW. We compare layouts with it and take the figures that decide from sign-off.

Where the power went
--------------------

Release 1.0, with sign-off's power of each instance. Levels count cells from the port, gates
included. "Free" is the tree ahead of the clock gates, which switches at the full clock rate.

==========================  =====  ======  ======  =======  =====
Part                        Cells  Fanout  Pin fF  Wire fF  mW
==========================  =====  ======  ======  =======  =====
free trunk, levels 1 to 3      27     5.8     319      236  0.436
free, level 4                 105     1.2     413       25  0.615
free, level 5                  60     3.4     545      125  0.654
free leaves, level 6          139    21.7   1,458      451  1.385
SRAM branch buffers             9     1.0     225       27  0.192
buffers behind gates          408    22.0   4,550    2,204  1.217
clock gates                   147    13.5   1,579      924  0.417
total                                                       4.916
==========================  =====  ======  ======  =======  =====

What the figures show:

* The free leaves drive 1,458 fF of register clock pins, which no tree can avoid, and 451 fF
  of wire. Their 139 buffers stop near 22 registers, though the builder allows 64. The
  builder's own note says that a slew aim of 37.5 ps at SS sets that size::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 37.5 ps at the registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 64 pin(s) at most (the most that a leaf drives).

* The 105 buffers at level 4 drive 1.2 pins each over 1.7 um of wire on average. Nearly each
  stands in front of one clock gate or one level-5 buffer, and 67 gates sit behind them. They
  take 0.62 mW for 438 fF of load, almost all of it their own internal power.
* The builder sized 101 of the 147 gates to the DC variants of ICG, whose clock pin is 6.4 fF
  against 2.35 fF for ICGx1 to ICGx5, all of it on free nets.
* Wire is under a quarter of the load that the free tree switches (864 of 3,824 fF), so the
  number of buffers and their own power matter more than the wire.

Trials at the tree stage
------------------------

We built the register tree alone on the placed database, with the steps of the tree stage up
to ``clock_tree_synthesis``, and judged each setting with ``make tree-power`` and the register
arrivals at SS and FF on placement estimates. One build takes 13 s. The builder's result moved
by up to 0.4 mW between placements of the same netlist, so each setting that looked useful was
also built on two more placements, drawn with placement seeds 2 and 3 (scratch, not kept).

=====================================  ==================  =====  ==========  ==========
Tree options beside ``-max_skew 25``   Tree power (mW),    Mean   Worst skew  Worst skew
                                       placements 1/2/3           SS (ps)     FF (ps)
=====================================  ==================  =====  ==========  ==========
none (release 1.0)                     4.98 / 5.38 / 5.03  5.13   13.2        16.2
``-max_slew 50``                       5.40                       10.4        12.6
``-max_slew 60``                       5.49                       10.2        12.1
``-load_ratio 0.9``                    5.12                       10.4        12.4
``-sink_clustering_size 24``           4.28 / 4.76 / 5.02  4.69   20.3        18.9
``-sink_clustering_size 32``           4.47 / 4.21 / 4.72  4.47   20.0        19.6
``-sink_clustering_size 40``           5.31                       10.9        12.0
``-sink_clustering_size 48``           4.97                       14.9        16.0
``-sink_clustering_max_diameter 40``   4.69 / 4.25 / 5.36  4.76   20.4        23.4
size 32, diameter 40                   4.13 / 4.14 / 4.43  4.23   23.6        21.8
size 32, diameter 50                   4.28 / 4.16 / 4.59  4.34   17.0        21.3
buffers BUFx6f and BUFx12f only        4.42 / 4.62 / 4.42  4.49   19.0        18.8
size 32, BUFx6f and BUFx12f only       4.33 / 4.24 / 4.75  4.44   22.7        20.9
buffers BUFx4, BUFx6f and BUFx8        4.93                       10.6        12.8
=====================================  ==================  =====  ==========  ==========

A looser slew aim did the opposite of what we expected. The builder made the tree up to two
levels deeper and used 1,087 to 1,242 buffers. Without BUFx12f it also went deeper (1,015
buffers) and saved almost nothing, and with BUFx4 and BUFx8 alone the insertion at SS rose to
312 ps. A cap of 32 on the leaf size helped on every placement, most with a bound on the
leaf's span. The builder then fed most gates from shared trunk nets and sized them smaller.

We took leaves of 32 registers within 50 um. Leaves within 40 um saved another 0.1 mW, but
their skew came to 23.6 ps at SS on the third placement before routing, and routing added 3
to 6 ps of skew at SS on this block. The RTL clock gates will move every register, so we kept
the setting with margin on all three placements.

SRAM clock branches
-------------------

The first full runs with clustered leaves failed our own clock tree check at SS::

  FAIL clock_tree ss: u_stat_rf.u_macro/rclk leads the mean register arrival by 28.9 ps, outside 32 to 48 ps
  FAIL clock_tree ss: u_k_sram_a.u_macro/clk leads the mean register arrival by 29.7 ps, outside 32 to 48 ps

In the run with leaves within 40 um, three branches measured a lead of 37 to 41 ps on the
placement estimate at the tree stage, 61 to 67 ps on the global route and 64 to 65 ps on the
extraction before the ECO. The ECO can only size the buffers, and the best size left them at
30 to 33 ps. The placement estimate had misjudged each branch by about 24 ps, which no buffer
size makes up. The new tree hangs these branches on higher levels than before, where the wires
to the SRAMs are longer.

The global route came within 5 ps of extraction for every branch, so the global-route stage
now measures each branch again and hangs any that left its window on the taps measured there,
with an incremental route of the branch before each measurement. A branch may also no longer
hang on an SRAM branch net, since one trial closed a loop through its own buffer. The retap
adds about 4 minutes to the global-route stage (four or five branches, up to 100 taps each).

Results
-------

The chosen layout is run tree-cluster-50 (commit 86eb3ff, RTL 2d52ef3), built with ``make
final`` with THREADS=4 and measured with ``signoff run signoff/rau.toml --only timing,power``
and our own clock tree and engine pipeline checks. The release column is the release 1.0 run.

===========================================  ===================  ===================
Figure                                       Release 1.0          tree-cluster-50
===========================================  ===================  ===================
standard-cell power, sign-off (mW)           18.13                17.60
clock power, sign-off (mW)                   4.92                 4.26
sequential power, sign-off (mW)              8.90                 9.01
combinational power, sign-off (mW)           4.31                 4.33
total power, sign-off (mW)                   55.01                54.48
tree buffers / clock gates                   739 / 147            728 / 147
free buffers before the leaves               192 (1.71 mW)        119 (1.21 mW)
free leaves                                  139 at 21.7 pins     110 at 27.5 pins
gates with a 6.4 fF clock pin                101                  57
clock wire (um)                              28,571               28,961
insertion at SS / TT / FF, sign-off (ps)     205.8 / 150.5 /      222.2 / 162.4 /
                                             120.9                130.0
register skew SS / FF, own check (ps)        17.7 / 11.7          17.1 / 11.6
port registers from the mean (ps)            8.8                  8.6
SRAM leads at SS, own check (ps)             32.9 to 47.1         32.0 to 43.3
setup at SS, sign-off (ps)                   57.1                 60.7
hold at FF / SS, sign-off (ps)               9.5 / 16.6           9.7 / 21.8
clock pin slew, sign-off (ps)                31.9                 31.2
hold buffers in the final netlist            5,365                5,181
engine stage spread u_qk / u_pv (ps)         41.7 / 40.4          30.0 / 37.9
===========================================  ===================  ===================

The clock tree check passes at SS and FF and the engine pipeline check passes. The sign-off
groups timing and power pass, and so do our integration, utilization and SLVT checks on the
new views. The models now carry the later insertion, and the integration notes give it.

The tree itself saves 0.66 mW, of which the free trunk gives 0.50, the gated buffers 0.11 and
the smaller gates 0.08. The standard cells save 0.53 mW, because sequential power rose by
0.10 mW. The 13,087 flops whose cell stayed the same drew 7.249 mW before and 7.244 mW after,
so the slower leaves cost nothing at the registers. The rise comes from the 1,236 flops that
timing repair sized or swapped differently on the new clock (SDFHx2 and SDFHx4 went from 461 to
925), mostly in the softmax and merge units.

Open points
-----------

* The tree is one level deeper, which makes the insertion 16.4 ps later at SS. The top must
  match the new figure.
* The O low memory is no longer the hard SRAM branch, but the register file's read clock is:
  its lead at SS is 32.0 ps, on the edge of its window, after the ECO sized its buffer to
  BUFx12f.
* The clock wire did not shrink. The leaves are larger and the gated branches took 509 fF more
  wire, which switches at the gates' rate.
* The 0.10 mW of sequential power that timing repair added is not worked on here.
* The whole sign-off was not run on this layout. The tree stage trials on placements 2 and 3
  were not routed.

The leaf bound on the gated netlist
-----------------------------------

With the clock gates of *Clock gating of idle register groups* in the
netlist, the same options build a tree of 1,451 buffers where the gated
netlist alone, on the builder's defaults, had 672. The 50 um bound splits
every gated group that spreads wider than a leaf, so 1,069 buffers hang
under gates (482 on the defaults). On the merged layout of commit 9e9ac4c
(run merged-final, sign-off power by instance) the tree draws 4.45 mW, of
which 2.96 mW ahead of the gates and 1.49 mW under them.

We judged three option sets at the tree stage of that placement, 4
threads, each with ``make tree-power POWER_STAGE=cts`` on the activity of
run merged-final::

  options                                        buffers  tree mW  cells mW  tree skew ps
  -max_skew 25 -sink_clustering_size 32
    -sink_clustering_max_diameter 50 (released)    1,451    5.153    15.800   7.4
  -max_skew 25                                       672    3.703    14.209  14.7
  -max_skew 25 -sink_clustering_size 32              751    3.546    14.150  15.3

Without the bound the tree estimates 1.6 mW less, but its skew before
routing is twice the released tree's. Routing added 10.2 ps to the
released tree (7.4 ps at the tree stage, 17.6 ps at sign-off against the
bound of 25 ps), so either unbounded tree would reach the bound. Release
1.1 keeps the bound. A bound on the free tree's leaves alone, with the
gated groups clustered by their gate, is the next step and was not tried.
