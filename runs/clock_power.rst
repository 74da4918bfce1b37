Clock power on the workload
===========================

We measured where the clock network's power goes on the sign-off workload,
to find registers and gates worth changing. The figures come from run
release-1.0 (the whole sign-off of a clean rebuild of 28c41e1, whose
layout is that of 6bd44bb) and from ``make power-report`` on that run's
folder with ``scripts/power_groups.py`` at commit 7295250 and later. Power is
at TT, from the run's per-instance power table and its pin activity. The
clock tree is traced in the final netlist from the ``clk`` port through
buffers and clock gates to every register and SRAM clock pin.

Method
------

* The open share of a gate is density(GCLK) / density(clk), the share of
  clock edges that it lets through on the workload.
* A register belongs to the nearest gate above it in the tree. A register
  with no gate above it is on the free clock.
* The D rate of a register is density(D) / density(clk), so data that
  changes every cycle has a D rate of 0.5.
* Register power is the cell's whole power (clock pin, internal and
  output net). The tree's wires are charged to the buffers that drive them.

Results
-------

The clock network (tree buffers and gates) draws 4.92 mW, and the
registers 8.90 mW, of 18.13 mW in the standard cells::

  part                                   cells        mW
  tree buffers ahead of the gates          340     3.282
  tree buffers under the gates             408     1.217
  clock gates                              147     0.417
  registers on the free clock             3023     4.056
  registers under a gate                 11302     4.845
  SRAM clock pins                            9
  The tree builder placed 739 of the tree buffers (clkbuf*); 9 drive SRAM clock branches.
  Registers under a gate see 0.218 of the clock edges on average.

The gates that are open most of the time carry most of the gated power. The
26 gates open for 0.9 or more of the edges are the engines' stage gates and
the scheduler's QK gate (each at 0.924), and the host output gate, which is
open on every edge::

  open share      gates   regs  regs mW  gates and bufs mW
  0.9 and over       26   2200    3.990              1.274
  0.1 to 0.9         18   2383    0.651              0.232
  0.01 to 0.1         9    991    0.063              0.028
  under 0.01         94   5728    0.141              0.099

  u_host.u_output_gate.u_macro       open 1.000   128 regs   0.168 mW

Of the 3,023 registers on the free clock, 1,678 are in the merge unit.
Their data changes rarely, so they are the candidates for new gates::

  unit                   regs       mW  D rate
  u_merge                1678    2.209   0.012
  u_softmax               581    0.821   0.029
  u_ring                  381    0.507   0.010
  u_sched                 307    0.387   0.014

  group                                  bits       mW  D rate
  u_merge.u_divide.state[][]              460    0.596   0.007
  u_ring.ring_input_data[]                256    0.338   0.008
  u_merge.update_pv[][]                   192    0.257   0.029
  u_merge.max_delayed[][]                  96    0.120   0.000
  u_sched.pv_side[][]                      90    0.106   0.001
  u_sched.score_side[][]                   80    0.095   0.001

The 134 BUFx6f leaf buffers at level 6 of the free clock draw 1.31 mW, the
largest share of the tree. They drive the free registers, the gates and the
SRAM branches.

Conclusions
-----------

* The six register groups listed above draw 1.51 mW together, with D
  rates of 0.03 or less. Behind gates that open only when they load, most
  of that power would go, and so would part of the free clock's leaves.
  This is read from the table, not measured.
* The engines' stage gates save little on this workload, which keeps the
  engines busy. On a workload with masked steps they close for longer.
* The host output gate's enable is ``!host_out_valid || host_out_ready``,
  which holds on every cycle while the host takes results, so its 128
  registers load on every edge whether or not a result is waiting. An
  enable that also asks for a valid result or skid entry would close it.

What was not checked
--------------------

* The activity comes from a run without cell delays, so glitches are
  not counted.
* The D rates hold for the bench's workload only. Real traffic on the
  ring can change ``ring_input_data`` far more often.
* No change was made or run. The savings above are not measured.
