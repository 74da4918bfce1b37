Hold repair before routing and a touch-up ECO
=============================================

Between route-10 and route-11 the ECO stage grew the block from 60,912 to
62,776 cells to take hold at FF from +0.8 to +8.5 ps. An ECO on a routed
database should touch tens of cells, so we compared the hold that each
stage sees with the extraction on the same ends, and counted the hold
buffers that each stage adds.

Estimate against extraction
---------------------------

``make hold-study`` times the FF hold of every end under 40 ps on the
tree-stage database with the placement estimate, on the global-route
database with the global-route estimate, and on the routed database
(the same netlist) with the router's extraction. On route-12's layout
(commit 035a309, RTL 2d52ef3)::

  grt estimate -> extraction: ends under 40 ps in both: 18728
  change in ps at 1, 5, 50, 95, 99%: -6.37, -2.58, +0.10, +3.37, +6.00
  build/flow/hold/grt_global_route.txt: worst 9.5 ps, 7 ends under 10 ps
  build/flow/hold/route_extraction.txt: worst 4.4 ps, 21 ends under 10 ps

The estimate and the extraction agree: the median end moves by 0.1 ps and
nine in ten by less than 3.4 ps either way, with no drift towards the
extraction's side. Thousands of ends do not read better before routing.
After detailed routing only 21 ends fall under the 10 ps margin.

Cause
-----

The ECO's log on the same database::

  [INFO RSZ-0046] Found 21 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1864 hold buffers.
  3985 nets routed again

The router's hold repair also pads ends that meet the margin narrowly,
unless told to mend only the ends that miss it. Of the 1,864 buffers, 22
stand in front of an end under 10 ps and 1,799 pad ends that had 10 to
20 ps already. 1,650 of the 1,864 sit on scan paths. The ECO was a second hold repair of
the whole block, run on extracted wires. Hold was already repaired with
padding before routing, so the ECO now mends only the ends under the
margin (``ECO_HOLD_OPTIONS`` in ``tools/tools.mk``, used by
``flow/eco.tcl``).

Hold buffers by stage
---------------------

A hold buffer is on a scan path where its chain runs from a flop's output
to scan inputs alone (``scripts/hold_buffers.py``, buffers that reach the
final netlist).

=========  ===========================  ===========================
Stage      ECO padding ends (route-12)  ECO mends misses only
=========  ===========================  ===========================
tree       2,935 (1,804 scan)           2,935 (1,804 scan)
global     1,848 (1,535 scan)           1,848 (1,535 scan)
route      0                            0
ECO        1,864 (1,650 scan)           13 (6 scan), 8 cells resized
=========  ===========================  ===========================

Before and after
----------------

Both columns are route-12's routed database with the two ECO settings.
Cells and area are the standard cells of the final DEF, fill and taps
left out. Router figures are from its extraction, sign-off figures from
``signoff run --only power,slack`` on commit 7f3493f (run eco-touchup)
and from route-12's whole run.

=============================  =================  ==================
Figure                         Before (route-12)  After (eco-touchup)
=============================  =================  ==================
ECO hold buffers               1,864              13
nets routed again by the ECO   3,985              44
cells                          62,776             60,925
cell area (um2)                10,214.6           10,076.1
power on the workload (mW)     54.5               54.47
setup at SS, sign-off (ps)     +57.2              +57.2
hold at FF, router (ps)        +11.0              +9.3
hold at FF, sign-off (ps)      +8.5               +5.2
=============================  =================  ==================

The worst hold at FF at sign-off is the ring input ``ring_in_data[48]``
into its input register, whose clock arrives 20 ps after the register
that sign-off takes as the mean arrival. It keeps 5.2 ps for the top's
flat timing, which may read hold inside a block 4 to 6 ps worse. The
power moves by less than 0.1%. The new pin plan
changes the layout after this run; the closed block's figures are in
the whole sign-off record that follows it.
