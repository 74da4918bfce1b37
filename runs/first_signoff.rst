First sign-off of the routed block
==================================

.. image:: routed_block.png
   :width: 600

The first layout that routed clean (RTL 8ce1cf9) went through the whole sign-off run, and the
layouts after it through the checks that their changes touched. The
picture shows the routed block, with the macro row under the north edge, the M5 straps over the
SRAMs, the ring pins on the west and east edges and the host, clock and test pins on the south
edge. The block runs through these stages after placement:

* clock tree from the south-centre clk pin, SRAM clock branches (see the clock tree record),
  constraints read again on the tree, repair at SS and FF with a 10 ps hold margin
* global route on M2 to M7 (adjustment 0.15 on M2, 0.20 above), repair with a 20 ps setup margin
  for what extraction adds, port buffers put back where repair took them
* detailed route, fill in every row, final netlist, extraction, GDS streamed with KLayout from the
  kit's cell layouts, the SRAMs as black boxes

What the whole run found
------------------------

::

  SIGNOFF FAIL rau (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim, equiv,
  rtl, power, ir, drc, electrical, goals, record

Timing, clocks, placement, grid, macros, routing, lvs, sdc, constrained and exceptions passed.
Setup slack was 11.5 ps at SS and hold slack 6.2 ps at FF, the clock tree had 17.3 ps of skew
and 229 ps of mean latency at SS, and the registers on port paths lay within 10.6 ps of the mean
(the limit is 47 ps).

* equiv and rtl: ``u_o_sram_lo.u_macro/clk differs from the synthesised netlist``. Its clock
  branch had been hung on a tree net behind a clock gate. The branch taps are now free-running
  tree nets only.
* drc: four rules that stock blocks do not break, all in the supply grid.

  ::

    fail rule/V6.S.1-2-3: 37143 of 'Min. spacing between V6 : 45nm'
    fail rule/M7.W.2: 1757 of 'Max. horizontal width of M7 : 640nm'
    fail rule/M6.W.2: 55 of 'Max. vertical width of M6 : 640nm'
    fail rule/V1.S.3: 40 of 'Min. corner-to-corner spacing between two V1 instances'

  The M1-to-M9 stacks under the M9 straps were drawn as wide as the 1.6 um strap, so their M7
  pads broke the width rule and their V6 cuts stood 34 nm apart. The SRAM grid's M5-to-M8 stacks
  did the same on M6 along the 1.6 um M8 straps. The stacks now have cuts at a pitch of 0.114 um
  and at most four columns (core) or four rows (SRAMs).
* electrical: ``1 ports meet logic with no buffer or pad between: ring_in_valid``. Repair at
  global route had taken out its buffer. The global route stage now puts a buffer back at every
  port that meets other cells than buffers and inverters (ring_in_valid and scan_mode).
* bench, coverage, mutants, gatesim, power, ir and goals did not run, because the testbench
  imports ``rau_model_pkg``, which the repository does not yet hold. The IR drop is therefore
  still unmeasured.
* record: there is no row for the block in ``runs/signoff.csv`` yet.

After the fixes
---------------

The next layout (same RTL) passed equiv, rtl, electrical, slack, clocks, routing and lvs, and the
DRC deck then found one rule left::

  fail rule/V1.S.3: 8 of 'Min. corner-to-corner spacing between two V1 instances—both without a
  5 nm M2 end-cap : 30nm' at (32.54, 48.08) in rau, (52.85, 127.19) in rau, (86.33, 44.03) in rau
  and 5 more; stock blocks have none

All eight lay on cell rails under an M9 strap, between a supply stack's V1 (its M2 ends 2 nm past
the cut) and a signal V1 on a cell pin beside the rail. The router's rules do not hold this
corner spacing. The stacks are now one cut wide, as the rail drop estimate of the floorplan takes
them, and each stack's V1 sits in a V1 blockage that reaches 30 nm past its corners. We then
checked the layout of RTL 58ad2da (see the SRAM pin record for the move that it needed) with
``--only slack,electrical,clocks,equiv,drc,routing,lvs,placement,grid,macros``, and all ten
checks passed. The last layout, with the SRAM clock branches aimed 45 ps ahead, passed the same
ten checks. The rest of the checks ran on the layout before it (same RTL, 35 ps aim), see below.

==============================  ==================  ==================
Figure                          First run           Last layout
                                (8ce1cf9)           (58ad2da)
==============================  ==================  ==================
equiv, rtl                      fail (gated clock)  pass
Setup slack at SS (ps)          11.5                33.4
Hold slack at FF (ps)           6.2                 8.4
Clock skew (ps)                 17.3                25.0
Port registers from the mean    10.6                15.7
(ps, limit 47)
Clock slew at registers (ps)    31.8                25.3
Ports without a buffer          1                   0
DRC markers outside stock       38,995              0
Router violations               0                   0
Placed cells                    60,756              61,377
Cell area (um2)                 10,035              10,125
Utilization                     56.7%               56.9%
SLVT share of cells             8.1%                10.6%
==============================  ==================  ==================

The DRC deck ran on 87 of the die's 435 windows of 10 um, as sign-off draws them.

Engine stages after routing
---------------------------

Worst setup slack in ps of the registers named for each stage, on the router's own extraction
(build/flow/reports/6_final).

==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
Engine      1       2       3       4       5       6       7       8       Spread
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
u_qk        151.0   47.7    46.8    50.1    123.8   119.0   140.5   283.3   236.5
u_pv        123.9   40.4    48.8    78.9    97.9    117.3   87.9    206.5   166.1
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======

These are from the layout of RTL 58ad2da. Both engines miss the 50 ps spread of the
specification. Stage 1 gains the 20 to 40 ps by which the SRAM clocks lead, and stage 8, which
had 80 to 120 ps at placement, has far more room than the others once the repair at global route
has worked on the paths with the least slack. Two registers of u_qk drive 25 loads, one over the
limit of 24: ``g_group[3].stage1_coarse[1][3]`` and ``g_group[3].stage1_coarse[2][3]``. The
reports after the clock tree are in build/flow/reports/4_cts (spread 256.1 and 186.9 ps there).

The other checks, on the layout with the 35 ps aim, passed (lock, size, structure, design, crossings, bench,
coverage, parasitics, corners, rtl, sdc, constrained, exceptions, goals), except these:

* gatesim: every bench run fails on the synthesized and on the final netlist alike, with
  ``BENCH FAIL 3: port active in reset: ... host_in_ready 1``, so the fault lies before layout.
* power and ir: the workload fails on the final netlist in the same way, so no activity and no
  IR drop were measured.
* mutants: 83.3% caught (25 of 30) against 85%.
* record: no row for the block in ``runs/signoff.csv`` yet.

Not run or not checked: IR drop and power; the shift mode in the flow's own repair, which times
the functional mode alone (sign-off gives shift 6.33 ns of setup slack at SS and 8.4 ps of hold
at FF); the DRC deck outside the 87 windows that it drew.
