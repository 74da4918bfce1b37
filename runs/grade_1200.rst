The 1.2 GHz grade, rau_1200
===========================

.. image:: grade_1200_block.png
   :width: 600

The grade is release 1.2's function (the RTL with the late framing patch)
synthesized and laid out again at 833 ps in release 1.1's footprint. It is
built by ``make grade-*`` under ``build/grade_1200`` from the release's own
layout scripts, with the functional constraints of
``constraints/rau_1200_func.sdc`` and the values of ``grade/settings.tcl``.
The picture is the final layout of run grade-skew, drawn by ``make
grade-picture``.

Synthesis
---------

We synthesized the patched RTL at 833 ps twice, with LVT alone and with
LVT and SLVT, RVT and the rest of the release's cells barred in both.
Synthesis prices the leakier flavour, so SLVT goes only where LVT misses.

==========================  ==========  ============
synthesis at 833 ps         LVT         LVT and SLVT
==========================  ==========  ============
cells                       53,349      50,925
SLVT share                  0%          12.9%
estimate of the worst path  -26 ps      -3 ps
==========================  ==========  ============

The LVT and SLVT netlist is the grade's. Its worst estimated path runs to
a host output, whose budget the estimate counts from an ideal clock. The
192 RVT cells are the clock gates, which the RTL's wrapper instantiates.

Trial through global route (grade-trial)
----------------------------------------

``make grade-grt`` on the working build of 72cf434, 8 threads. The
placer's sizing turned most cells to RVT wherever the placement estimate
left slack: 61% of the cells were RVT after placement, 66% after global
route. After the tree the engines' weak stages were at -41.2 ps (QK stage
2) and -45.8 ps (PV stage 2), as the review expected, and the block at
-48.4 ps with 1,157 failing ends. The weak-stage repair and the recovery
at global route left -5.0 ps (29 ends, TNS -56.5 ps), hold +9.0 ps at FF
and no overflow, so global route wrote no congestion report.

``make grade-path-groups`` read the global-route database (SS setup, FF
hold, ps; the script routes again, so its block figure differs a little
from the stage's)::

    group                  setup ss    hold ff
    ring inputs               142.4        6.8
    ring outputs               49.9       85.2
    ring pass-through          -0.2       20.6
    host inputs                53.2        9.8
    host outputs               95.0       33.0
    SRAM reads                 35.2      155.6
    SRAM writes                58.0       13.2
    u_qk stage 2               15.6       23.8
    u_pv stage 2                6.9       26.6
    u_pv stage 5               12.7       28.0
    whole block                -8.5        5.4

The worst ends were scan_en to the test pins of clock gates (-5.0 ps, the
470 ps port budget leaves 335 ps in the block at 833 ps), the softmax's
``pass_half`` select into ``u_old_scale`` (-5.0 ps) and a softmax
subtraction (-3.0 ps). The register tree spread over 22 ps at SS (255.0
to 277.0 ps, mean 264.4 ps), so no port register was far from the mean.
The engine stages spread 33.5 ps (QK) and 34.4 ps (PV) and the SLVT share
was 12.4%.

Plan: route it, since no path missed by more than 5 ps and nothing
overflowed, with the ECO stage given a setup repair by sizing and flavour
(``eco_setup_margin``).

Trial, routed
-------------

``make grade-final`` on 72cf434 with ``eco_setup_margin`` at 5 ps. The
routed layout read -8.9 ps, 4 ps worse than global route. The ECO stage
resized 79 cells (57 flavour swaps, 14 up, 8 down), added 18 hold
buffers, routed 366 nets again and ended at +4.1 ps setup and +10.2 ps
hold on the router's extraction.

``make grade-views`` then failed: the grade's LEF differed from release
1.1's in the south-edge pins. The floorplan places the host, test and clock
pins with ``place_pins``, which follows the netlist, so 295 pins moved
with the new one. The ring pins, placed by the floorplan's own plan, had
not moved.

Attempt with release 1.1's pins (grade-pins)
--------------------------------------------

Two changes, each from the trial (1f8d63a):

* The floorplan reads every signal pin that its ring plan and the clock
  pin do not place from ``views/rau.lef`` (``frozen_pins_lef``). All 822
  pins of the floorplan's DEF then equal release 1.1's final DEF in layer,
  shape and place; only the scan output nets keep other names until the
  chains are stitched.
* Global route aims 30 ps of setup (20 for the base part) and the ECO
  10 ps, since routing read 4 ps worse than global route.

================================  ============  ============
figure                            grade-trial   grade-pins
================================  ============  ============
setup after the tree (ps)         -48.4         -35.5
setup at global route (ps)        -5.0          -4.2
TNS at global route (ps)          -56.5         -9.7
setup routed (ps)                 -8.9          +1.8
setup after the ECO (ps)          +4.1          +9.5
hold after the ECO, FF (ps)       +10.2         +10.3
nets routed again by the ECO      366           132
cells                             58,005        57,704
LVT, RVT, SLVT                    21/66/12.5%   21.5/65.6/12.9%
engine stage spread QK, PV (ps)   34.4, 34.5    35.9, 34.7
================================  ============  ============

The grade's LEF now equals ``views/rau.lef`` below its header, and the
sign-off ``frozen`` check passes (ports, pins, pin order, outline against
release 1.1's final DEF).

Paths by group on the final layout of grade-pins, extracted::

    group                  setup ss    hold ff  worst setup path
    ring inputs               158.4       10.8  ring_in_valid -> u_input_gate ENA
    ring outputs              102.1       61.4  ring_output_data[214] -> port
    ring pass-through          18.0       24.7  search_key_pos[1] -> search_key_pos[22]
    ring input to copy         40.7       30.0  ring_input_data[80] -> copy_ok
    host inputs                74.5       16.1  host_out_ready -> u_output_gate ENA
    host outputs              110.6       38.1  host_out_valid -> port
    SRAM reads                 36.6      157.6  u_v_sram_b rd_out[82] -> u_pv stage 1
    SRAM writes                82.3       11.9  u_fill.index[5] -> u_k_sram_b addr_in[6]
    u_qk stage 2               19.9       25.5
    u_qk stage 7               23.3       33.1
    u_pv stage 2               19.4       24.3
    u_pv stage 7               29.8       33.0
    whole block                 9.5       10.3
    ring input launch ss: mean 221.6 ps, launch -2.6, capture +5.0, setup 40.7 ps
    ring input launch ff: mean 132.0 ps, launch -0.1, capture +3.9, setup 390.9 ps

Release 1.1's worst path, from the ring input register behind the
``ring_in_valid`` gate into the pass-through copy, launched 42 ps after
its capture clock. In the grade's tree the gated branch launches 2.6 ps
ahead of the mean and 7.6 ps ahead of the capture at SS, and the path has
40.7 ps, so the launch branch needed no change. The tree is built with
the release's options; why it brings this gated branch in nearer than
release 1.1's tree did was not studied.

Sign-off of grade-pins (grade-signoff)
--------------------------------------

``signoff run signoff/rau_1200.toml -j 7`` on the working build of
9977e6e, 50 minutes beside other runs: SIGNOFF FAIL, 27 passed, with
power, ir, goals and record failing::

    PASS  frozen       4 of 4 items passed
    PASS  slack        48 of 48 items passed
    FAIL  power        2 of 3 items passed
            fail period/clk: the workload test=workload runs clk at 0.944 ns, and the mode
            func signs it off at 0.833 ns; pass the bench that period in power.workload
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rau_1200: run once with --record

Setup was +10.5 ps at SS in func (+6.29 ns in shift) and hold +8.6 ps at
FF in both modes, with 57,875 cells. The bench clocks at 943 ps unless a
plusarg says otherwise, so the grade's ``[power]`` table now runs the
workload with ``+period_ns=0.833`` (b021c18); the ir check waits on that
power. The record check needs a run with ``--record`` first.

``make grade-checks`` on the same layout then failed the clock tree check
at SS and passed the rest that it reached (floorplan, engine pipeline,
scan shift, four-state reset, latency, utilization, integration views,
model timing and the ring pair at SS)::

    FAIL clock_tree ss: register skew 25.7 ps, more than 25 ps
    FAIL clock_tree ss: u_v_sram_b.u_macro/clk leads the mean register arrival by 29.5 ps, outside 32 to 48 ps

The ECO had already given ``u_v_sram_b``'s clock buffer its fastest LVT
size (BUFx12f, lead 29.4 ps on the router's extraction). The register
arrivals ran from 207.0 to 232.7 ps about a mean of 221.6 ps, so the
earliest registers, 14.6 ps ahead of the mean, set the skew.

Clock tree fix in the ECO stage (grade-skew)
--------------------------------------------

Both misses arise on the routed wires, so the fix is two steps of the ECO
stage, measured on the router's extraction at SS (719b06b):

* The SRAM clock buffers may take SLVT sizes (``eco_macro_buffers``).
  ``u_v_sram_b``'s buffer became BUFx12f in SLVT, lead 34.0 ps.
* Where the register skew is over ``eco_skew_target`` (22 ps, 3 ps under
  the tree's bound for the wires that the ECO routes again), the leaf
  driver of the register farthest from the mean takes the size of its kind
  that lowers the skew. Two leaf buffers went from BUFx6f to BUFx4, and the
  skew from 25.7 to 20.4 ps.

Global route and detailed route gave the same figures as grade-pins (the
same inputs up to the ECO stage), and the ECO ended at +9.4 ps setup and
+10.3 ps hold, routing 135 nets again.

Sign-off (grade-record)
-----------------------

``signoff run signoff/rau_1200.toml --record -j 10`` on the working build
of 95b3471, 38 minutes, wrote the grade's 16 figures to
``runs/signoff.csv`` (af3b7fb)::

    PASS  frozen       4 of 4 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rau_1200: 30 passed; not applicable: antenna, levels, faults, record

``make grade-checks`` on the same layout passed every own check: floorplan
(5,337 items), SLVT share, scan shift (16 chains of 895 and 896), reset in
four states, engine pipeline, clock tree at SS and FF (register skew
20.4 ps, every SRAM lead within 32 to 48 ps), latency, utilization, and the
views (LEF against DEF and GDS, models within 10 ps of flat timing, the
ring pair at both corners). The ring hop of two abutted grade instances
keeps 281.1 ps of setup at SS and 109.2 ps of hold at FF, so the 4 to 6 ps
by which a top's flat timing reads hold worse is well covered there; the
block's own hold at FF is +8.3 ps.

Against release 1.2
-------------------

Release 1.2's figures are those of run eco-record (``rau_eco`` at 943 ps),
power by group from ``make eco-power-report`` and the grade's from ``make
grade-power-report`` on run grade-record. Leakage at SS comes from the
cells' SS Liberty on the same netlist.

==================================  ==================  ==================
figure                              release 1.2         rau_1200
==================================  ==================  ==================
clock period                        943 ps              833 ps
cells (placed)                      58,470              57,875
cell area                           9,953 um2           9,893 um2
LVT, RVT, SLVT                      19.4, 69.9, 10.7%   21.8, 65.4, 12.9%
setup at SS, func and shift         +56.4 ps, +6.27 ns  +11.1 ps, +6.30 ns
hold at FF, func and shift          +7.1 ps, +7.1 ps    +8.3 ps, +8.3 ps
hold at SS                          +21.9 ps            +25.9 ps
power on the workload at TT         25.59 mW            27.53 mW
  clock tree buffers                4.450 (1,460)       3.525 (825)
  clock gates                       0.528               0.448
  registers                         6.194               7.108
  combinational logic               3.727               4.228
  hold and repair buffers           0.513               0.685
  SRAMs at the limits' figures      10.000              11.340
leakage at TT, at SS                0.123, 0.685 mW     0.155, 0.820 mW
static drop, VDD and VSS            0.91%, 0.84%        1.35%, 1.07%
clock insertion at SS, skew         246.7 ps, 17.5 ps   221.8 ps, 19.9 ps
port registers from the mean        10.0 ps             10.7 ps
wire length                         413,596 um          415,011 um
utilization (sign-off)              56.5%               56.4%
engine stage spread, QK and PV      38.4, 38.2 ps       35.9, 34.7 ps
==================================  ==================  ==================

Power rises 7.6%, against 13.2% for the clock alone. The SRAMs add
1.34 mW at their scaled figures and the registers 0.91 mW, while the
tree has 635 fewer buffers and draws 0.93 mW less. The drop rises with
the SRAMs' power and stays under 2% on the release 1.1 mesh, with no
change below M8. The SLVT share leaves 19 points of the 32% limit.

Clean checkout (grade-clean)
----------------------------

``make grade-views`` and then ``make grade-signoff`` on a clean clone of
af3b7fb, 8 threads, with its own empty build folder (19 and 60 minutes).
The grade rebuilt to the same final DEF (SHA-256 6ff773c34d80), and both
timing models were byte-equal to ``views/rau_1200_ss.lib`` and
``views/rau_1200_ff.lib``. The sign-off passed 30 checks, record 18 of 18
against ``runs/signoff.csv``, and every own check passed. It failed on
frozen alone, because that clone built no base level, so the start DEF
was missing::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/flow/final/rau.def
    SIGNOFF FAIL rau_1200 (not signed off): 30 passed; failed: frozen

``make signoff`` builds release 1.1 first, and that build gives the start.

The release run of all three levels from a clean checkout of ccb604f,
run release-1.3 (record *Release 1.3: the 1.2 GHz grade with release
1.2.1*), built release 1.1 first and gave the grade SIGNOFF PASS with
31 checks passed, frozen 4 of 4, and the same figures and DEF.

Not checked
-----------

* Why the grade's tree has 635 fewer buffers than release 1.1's under the
  same options was read only from the tree logs (record *Release 1.3*,
  section *Clock tree of the grade*), and not traced to its cause; nor was
  it studied why its gated ring input branch sits near the mean where
  release 1.1's was 42 ps late.
* The ECO's skew step sizes leaf drivers by their registers' arrivals at
  SS alone; FF is seen only by the clock tree check afterwards.
* The SRAM views are typical only, so every figure through an SRAM is an
  estimate.
