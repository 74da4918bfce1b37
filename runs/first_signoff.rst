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
checks passed.

==============================  ==================  ==================
Figure                          First run           Last layout
                                (8ce1cf9)           (58ad2da)
==============================  ==================  ==================
equiv, rtl                      fail (gated clock)  pass (equiv)
Setup slack at SS (ps)          11.5                43.7
Hold slack at FF (ps)           6.2                 8.9
Clock skew (ps)                 17.3                16.3
Port registers from the mean    10.6                9.1
(ps, limit 47)
Ports without a buffer          1                   0
DRC markers outside stock       38,995              0
Router violations               0                   0
Placed cells                    60,756              61,603
Cell area (um2)                 10,035              10,124
Utilization                     56.7%               56.9%
SLVT share of cells             8.1%                10.4%
==============================  ==================  ==================

The DRC deck ran on 87 of the die's 435 windows of 10 um, as sign-off draws them.

Engine stages after routing
---------------------------

Worst setup slack in ps of the registers named for each stage, on the router's own extraction
(build/flow/reports/6_final).

==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
Engine      1       2       3       4       5       6       7       8       Spread
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
u_qk        125.2   51.8    69.3    51.7    106.9   116.8   111.9   278.9   227.2
u_pv        117.5   48.2    54.2    64.1    112.5   107.1   106.7   206.3   158.1
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======

These are from the layout of RTL 58ad2da. Both engines miss the 50 ps spread of the
specification. Stage 1 gains the 30 to 35 ps by which the SRAM clocks lead, and stage 8, which
had 80 to 120 ps at placement, has far more room than the others once the repair at global route
has worked on the paths with the least slack. Two registers of u_qk drive 25 loads, one over the
limit of 24: ``g_group[3].stage1_coarse[1][3]`` and ``g_group[3].stage1_coarse[2][3]``. The
reports after the clock tree are in build/flow/reports/4_cts (spread 250.0 and 190.5 ps there).

Not run or not checked: IR drop, power and every check behind the testbench; the scan shift mode
at the flow's repair (sign-off times it); the DRC deck outside the windows that it drew.
