Engine fanout and the last routed layout
========================================

.. image:: routed_block.png
   :width: 600

After routing on RTL 58ad2da, two stage-1 registers of u_qk drove 25 loads
against the specification's 24::

  u_qk   u_qk.g_group[3].stage1_coarse[1][3]   25
  u_qk   u_qk.g_group[3].stage1_coarse[2][3]   25

Each lane group keeps its alignment shift selects in slices, one copy per
slice of the aligned product. With four slices of 10 bits the top select
bit of a slice fans out to every bit of the slice and to the sign
extension, and buffering during repair put the count over the limit. The
placement trial of the engine work had shown that five slices of 8 bits
keep every engine register under 24, so RTL 2d52ef3 takes five slices.
The engine's unit bench (100,097 sums) and the ten bench runs pass.

The layout was rebuilt from synthesis to GDS on 2d52ef3 and checked with
the sign-off command's layout and timing checks (``--only`` slack, clocks,
electrical, equiv, drc, lvs, routing, placement, grid, macros, sdc,
constrained, exceptions, corners, parasitics); all 15 passed::

  PASS  slack        48 of 48 items passed, 287 s
  PASS  drc          3 of 3 items passed, 645 s
  PASS  clocks       10 of 10 items passed, 873 s
  figures: ... setup_slack_ns=0.038282 hold_slack_ns=0.006054 ...

========================================  ===============  ===============
Figure                                    route-6          route-7
                                          (RTL 58ad2da)    (RTL 2d52ef3)
========================================  ===============  ===============
Engine registers over 24 loads            2                0
Setup slack, func SS (ps)                 33.4             38.3
Hold slack, func FF (ps)                  8.4              6.1
Shift setup slack, SS (ns)                6.33             6.27
Clock skew (ps)                           25.0             27.8
Mean clock latency (ps)                   219              205
Port registers from the mean (ps)         15.7             15.3
Placed cells                              61,377           59,803
Cell area (um2)                           10,125           9,979
Core (um)                                 284.80 x 142.83  285.01 x 142.56
Engine stage spread, u_qk / u_pv (ps)     236.5 / 166.1    150.3 / 153.1
========================================  ===============  ===============

The stage spread comes from the router's own extraction
(``build/flow/reports/6_final``). It still misses the 50 ps of the
specification: stage 8 keeps about 190 ps and stage 1 gains the lead of the
SRAM clocks, while stages 2 to 7 lie between 41 and 165 ps.

The gate-level bench (sign-off gatesim) then passed all 20 items on the
synthesized and the final netlist. Power and IR drop were measured on the
workload run::

  FAIL  power        3 of 4 items passed   (only the stale open-item row failed)
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 6.8384 % (at most 2), 47.9 mV at _072234_ (67.797, 93.15)
        fail drop/VSS: 6.3604 % (at most 2), 44.5 mV at u_qk.g_group[2].stage1_coarse[1][7]$_DFF_P_ (51.921, 117.18)
  figures: power_mw=54.187

Both worst points lie in the logic band under the macro row. M8 runs only
over the macros (the grid tool failed with M8 straps over the band), so the
band is fed from the M9 straps through single-cut stacks, and the drop is
over three times the limit. The grid is the next work.

Not run on this layout: the project's scan shift and reset checks on the
final netlist, and the antenna check.
