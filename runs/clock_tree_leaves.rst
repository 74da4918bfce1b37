Leaf size of the register tree
==============================

Release 1.1's register tree has 1,451 buffers with leaves of mostly 7 to 13
registers, and the 1.2 GHz grade's has 816 with leaves of mostly 16 to 32.
Both are built with the same options (``-max_skew 25``, at most 32 sinks a
leaf within 50 um) and the same buffers. The sign-off figures of 1,460 and
825 add the nine SRAM branch buffers. The compact derivative sets its leaf
fanout and slew aim from the cause, so we traced it.

Cause
-----

The tree builder has two outcomes for the leaves of this design. Either it
fills each leaf up to the size and span bound (19 to 23 registers a leaf on
average, 726 to 965 buffers), or it splits them to 13 to 15 registers
(1,193 to 1,451 buffers). Release 1.1's placement at 943 ps, with the
release's options, is a case where it splits. Most single changes on that
database gave filled leaves: a skew bound of 26 ps instead of 25, the period
at 833 or 1,000 ps, every register swapped to another flavour, or BUFx12f as
the leaf driver. Only an explicit slew aim, and options that did not change
the tree at all, kept the leaves split. The grade's placement gave filled
leaves at every skew bound from 15 to 30 ps and at both periods.

The grade's smaller tree is therefore the builder's usual outcome, and
release 1.1's tree is the split one, which the 25 ps bound happens to give on
that placement. Neither the registers' flavour nor the leaf slew aim explains
the difference.

What it is not
--------------

* Register flavour. At the tree stage both netlists hold mostly RVT flops:
  12,095 of 14,325 in release 1.1 and 11,606 of 14,326 in the grade. The
  grade is synthesized to LVT (14,084 LVT registers in its synthesized
  netlist, none RVT), but the timing-driven placement's repair sizes most of
  them back to RVT. The clock pin of an LVT SDFHx1 is 0.462 fF against
  0.448 fF for RVT (kit Liberty at SS), which would make LVT leaves smaller,
  not larger. Swapping every register on either database before the tree
  did not swap the outcomes (965 buffers for release 1.1 in LVT, 938 for the
  grade in RVT).
* Leaf slew aim. The builder reports its aim as 37.5 ps for release 1.1 and
  33.1 ps for the grade. Over all trials it took only these two values. It
  changed with the period (33.1 ps at 833 ps, 37.5 ps at 943 and 1,000 ps)
  but also with the registers' flavour at a fixed period (33.1 ps at 943 ps
  with every register in RVT or in LVT). A tighter aim would give smaller
  leaves, and the grade has the tighter aim and the larger leaves. Explicit
  aims on release 1.1's database (``-max_slew`` 33.1, 37.5 and 45 ps) all
  kept the split leaves.
* Data-path timing alone. Building without the data paths (``-no_timing``)
  gave filled leaves on release 1.1's database at 943 ps, but split leaves at
  833 ps and with every register in LVT.
* Register density. Both placements fill the same core with the same
  registers. The leaf spans (8 um against 12 um on average) follow from the
  outcome, and the same placement gives either outcome.

We did not find the rule by which the builder chooses to split. The bound of
25 ps is the setting at which release 1.1's database splits, and from 26 to
30 ps it never split in any trial.

Trials
------

Run tree-leaves-trials. The register tree alone, built as the tree stage
builds it, on copies of the placed databases of release 1.1 and of the grade
from one rebuild of commit 8261aab, with 4 threads::

    make tree-trial THREADS=4 FLOW_DIR=build/trials/release_1_1 TRIAL_NAME=NAME \
        [FUNC_SDC=COPY] [TRIAL_FLOPS=R|L|SL] [TREE_OPTIONS="..."]

Each trial takes 3 to 5 s and reproduces the tree stage's tree exactly (1,451
and 816 buffers at the release's options). The period was changed in copies
of the constraints. Options not shown are the release's. Skew is the
builder's own figure, spread and slew are the register arrivals at SS and
the worst register clock slew on the placement estimate, without the SRAM
branches.

====================================  =====  ======  =======  ====  ======  ======
Trial                                  Aim   Buffers  Leaf     Skew  Spread  Slew
                                       (ps)           mean     (ps)  SS (ps) (ps)
====================================  =====  ======  =======  ====  ======  ======
release 1.1, 943 ps (as released)     37.5    1,451    13.4    7.4     8.8    36.9
release 1.1, ``-max_skew 24``         37.5    1,451    13.4    7.4     8.8    36.9
release 1.1, ``-max_skew 26`` to 30   37.5      726    22.4   15.1    14.6    45.1
release 1.1, ``-no_timing``           37.5      726    22.4   11.0    12.2    45.0
release 1.1, 833 ps                   33.1      908    18.8   18.2    19.7    34.6
release 1.1, 833 ps, ``-no_timing``   33.1    1,263    14.0   11.9    14.4    33.9
release 1.1, 1,000 ps                 37.5      868    19.4   23.2    23.4    37.5
release 1.1, registers LVT            33.1      965    19.5   16.6    17.8    40.0
release 1.1, registers RVT            33.1      880    19.8   17.1    17.7    39.3
release 1.1, registers SLVT           37.5      751    22.2   20.5    20.6    46.4
release 1.1, registers LVT,
``-no_timing``                        33.1    1,202    14.0   20.5    19.7    33.1
release 1.1, ``-max_slew 33.1``       33.1    1,306    12.9    9.2    11.3    33.3
release 1.1, ``-max_slew 45``         45.0    1,256    13.5    8.9    10.3    42.8
release 1.1, leaves 24 within 40 um   37.5    1,096    17.1   13.4    15.6    44.9
grade, 833 ps (as released)           33.1      816    20.2   14.9    16.7    40.0
grade, ``-max_skew`` 15, 20 or 22     33.1      875    18.8   11.3    12.1    39.3
grade, 943 ps                         37.5      755    21.7   18.3    20.5    45.5
grade, registers RVT                  33.1      938    19.2    8.5     8.4    39.6
grade, ``-no_timing -max_slew 40``    40.0    1,274    13.8   19.7    20.4    40.1
grade, leaves 24 within 40 um         33.1      950    16.9   18.0    19.5    40.0
====================================  =====  ======  =======  ====  ======  ======

We also tried ``-may_skew 0``, ``-useful_skew 0``, ``-no_tree_balance`` and
``-no_inverters`` on release 1.1's database: each gave the same 1,451-buffer
tree. The tree power of some trials on release 1.1's database, from ``make
tree-power POWER_STAGE=cts`` at TT with the workload activity of the same
rebuild's sign-off run, on the placement estimate:

=====================================  =======  ========
Trial                                  Buffers  Tree mW
=====================================  =======  ========
as released                              1,451     4.96
``-max_skew 26``                           726     3.30
``-no_timing``                             726     3.37
registers LVT                              965     4.04
leaves 24 within 40 um                   1,096     4.13
leaves 20 within 40 um                   1,075     3.93
=====================================  =======  ========

The tree stage with a bound of 26 ps
------------------------------------

Run tree-leaves-stage. The whole tree stage (tree, SRAM branches, scan
order, repair) on the same copy of release 1.1's placed database, two runs
side by side with 2 threads each::

    make cts THREADS=2 FLOW_DIR=build/trials/cts_release -o build/trials/cts_release/3_place.odb
    make cts THREADS=2 FLOW_DIR=build/trials/cts_skew26 -o build/trials/cts_skew26/3_place.odb \
        TREE_OPTIONS="-max_skew 26 -sink_clustering_size 32 -sink_clustering_max_diameter 50"

The counts come from ``make tree-leaves``, the arrivals and slack from the
stage's reports (``reports/4_cts/arrivals.txt`` and ``summary.txt``), and the
power from ``make tree-power POWER_STAGE=cts`` as above. The release column
equals the tree-gated-trials figures of *Clock tree power* (5.153 mW, 15.800
mW).

=======================================  ===================  ===================
Figure                                   Release options      ``-max_skew 26``
=======================================  ===================  ===================
tree buffers (under gates)               1,451 (1,069)        726 (582)
leaf nets, registers a leaf (mean)       1,069, 13.4          640, 22.4
leaves of 7 to 13 / 21 to 32 registers   624 / 190            54 / 377
register arrival at SS, mean (range)     260.4 (256.2-266.2)  233.1 (223.1-242.2)
register skew at SS / FF                 10.0 / 12.8 ps       19.1 / 15.8 ps
SRAM clock leads at SS                   38.2 to 42.0 ps      35.4 to 43.8 ps
setup after the stage's repair           +19.0 ps             +16.5 ps
hold buffers of the stage                1,071                1,289
cells, cell area                         56,429, 9,805.7 um2  55,935, 9,676.3 um2
tree power at TT                         5.153 mW             3.535 mW
standard-cell power at TT                15.800 mW            14.144 mW
register clock slew at TT, median/worst  15.7 / 28.2 ps       24.4 / 35.5 ps
=======================================  ===================  ===================

The filled tree saves 1.6 mW at the tree stage, and its registers draw no
more (6.255 against 6.285 mW) for the slower clock edge. It costs 9 ps of
skew at SS before routing and 218 more hold buffers. Insertion at SS is 27
ps earlier, since the tree is one level shallower.

Recommendation for the compact derivative
-----------------------------------------

* Leaves: keep ``-sink_clustering_size 32`` and
  ``-sink_clustering_max_diameter 50``. In the compact core the same
  registers sit on 80% of the area, so more leaves reach 32 registers within
  50 um.
* Slew aim: give none. The aim does not set the leaf size here, and an
  explicit ``-max_slew`` kept or brought back the split leaves in 8 of 11
  trials.
* Skew bound: ``-max_skew 26``, the least bound at which release 1.1's
  database kept the filled leaves. From 26 to 30 ps it gave filled leaves on
  both databases, at both periods and with every register in RVT. Note that our clock tree check
  takes its skew limit from this option. At 26 ps it stays 4 ps inside the
  sign-off window of 30 ps for port registers, but the plan's figure is 25
  ps, so either the check keeps 25 ps by a value of its own or the plan
  names 26.
* Expected figures: 700 to 900 tree buffers plus the SRAM branches, leaves
  of 19 to 23 registers, about 3.3 to 3.6 mW of tree on the tree-stage
  estimate (1.6 mW under release 1.1), and insertion at SS near 235 ps.
  Skew at SS was 19 ps before routing, and routing added about 10 ps to
  release 1.1's tree, so the compact level should set an ECO skew target as
  the grade does (22 ps). The grade closed at 19.9 ps with filled leaves.
  The shorter wires of the smaller core should lower both skew and power.
* After the compact tree stage, ``make tree-leaves`` tells the outcome. A
  mean under about 16 registers a leaf means that the builder split the
  leaves. Leaves of 24 within 40 um are then the fallback: both databases
  built them alike (950 and 1,096 buffers, leaves near 17), at about 4.1 mW.

Not checked
-----------

* The compact part has no placement yet. Every figure is from release 1.1's
  or the grade's placement at 285 x 143 um.
* The tree with a bound of 26 ps was not routed, so its skew after routing
  and at sign-off is an estimate from release 1.1's routed tree.
* Power is the placement estimate at TT on the activity of one sign-off run
  of release 1.1. The grade's tree power was not measured in these trials.
* We did not find why the builder splits the leaves at 25 ps on release
  1.1's database. The open tree builder takes its leaf slew from the
  buffers' Liberty limits, while ours reported aims that moved with the
  period and the registers' flavour, so we did not read its source further.
* The trials ran without the SRAM branch buffers and the repair that the
  tree stage adds, so their slack figures were not compared.
