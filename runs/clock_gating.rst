Clock gating of idle register groups
====================================

At release 1.0 the standard cells drew 18.13 mW on the sign-off workload at
TT, and 3,023 registers sat on the free clock although most of them hold
their value for most of the run (*Clock power on the workload*, section
Results). We put those groups behind ``rau_clock_gate`` in two steps, each
stage of a pipeline enabled by the valid bit of the stage before it, with
``reset`` forced into the enable and ``scan_en`` as test enable. The groups
were chosen from these lines of that report:

::

  group                                  bits       mW  D rate
  u_merge.u_divide.state[][]              460    0.596   0.007
  u_ring.ring_input_data[]                256    0.338   0.008
  u_merge.update_pv[][]                   192    0.257   0.029
  u_merge.max_delayed[][]                  96    0.120   0.000
  u_host.u_output_gate.u_macro       open 1.000   128 regs   0.168 mW

The idle share of a group is the share of the run in which its first valid
bit is low. In the activity of run gating-baseline, which repeats the
release run, the second figure of each line is the share of the run that
the pin is high::

  set "::so::activity(u_merge.divide_valid\[1\]$_DFF_P_.D)" {34139.5 0.0660022}
  set "::so::activity(ring_in_valid)" {2.56055e+08 0.153899}
  set "::so::activity(u_merge.update_valid\[1\]$_DFF_P_.D)" {4.89423e+08 0.231008}
  set "::so::activity(u_host.host_out_valid$_DFFE_PP_.D)" {1.80598e+07 0.00852422}
  set "::so::activity(u_merge.lse_valid\[1\]$_DFF_P_.D)" {238976 0.00103128}
  set "::so::activity(u_softmax.side_valid\[1\]$_DFF_P_.D)" {7.64724e+06 0.234617}
  set "::so::activity(u_softmax.finish_side\[1\]$_DFF_P_.D)" {7.64724e+06 0.0036095}

Groups
------

=========================  =====  =====  ==================================  ====
Group                      Flops  Gates  Enable                              Idle
=========================  =====  =====  ==================================  ====
BF16 divider stages          476      8  ``divide_valid[1:8]``               93%
ring input type and data     260      1  ``ring_in_valid`` (the pin)         85%
merge update sideband        297      8  ``input_valid``, ``update_valid``   77%
host output data             128      1  a beat loads (existing gate)        99%
merge rescale and add        191      4  ``update_valid[4:7]``               77%
merge log-sum-exp            536     12  ``lse_start``, ``lse_valid[1:6]``   99.9%
softmax exp2 pass            332      8  ``operand_valid``, ``side_valid``   77%
softmax row sum              191      4  ``finish``, ``finish_side[1:3]``    99.6%
=========================  =====  =====  ==================================  ====

Every reader of these registers already qualified them with the valid bit,
so the function at the ports is unchanged in every cycle with a valid
transfer. ``host_out_data`` now holds the last beat while
``host_out_valid`` is low, which the interface note states. The arithmetic
modules take the stage enables on a new ``load`` port.

Results
-------

Figures are from ``signoff run --only timing,power`` with four threads on
each layout. Power of a group is the sum of its registers and gates in the
run's per-instance table (``power/instances.tsv``). Cells and area are the
final stage's report.

============================  ===============  ===============  ===================
Figure                        gating-baseline  gating-step1     gating-step2-margin
============================  ===============  ===============  ===================
RTL commit                    2d52ef3          aa79335          ae014f0
BF16 divider (mW)             0.617            0.066            0.065
ring input (mW)               0.347            0.066            0.065
merge update sideband (mW)    0.388            0.142            0.141
host output data (mW)         0.180            0.006            0.006
scheduler sidebands (mW)      0.201            0.119            0.201
merge rescale and add (mW)    0.266            0.267            0.106
merge log-sum-exp (mW)        0.698            0.716            0.016
softmax exp2 pass (mW)        0.503            0.506            0.208
softmax row sum (mW)          0.241            0.246            0.005
all registers (mW)            8.902            7.530            6.150
clock gates (mW)              0.417            0.446            0.464
clock tree buffers (mW)       4.308            3.367            2.879
standard cells (mW)           18.13            15.82            14.04
setup at SS (ps)              +57.1            +57.9            +59.4
hold at FF (ps)               +9.5             +8.7             +8.6
cells                         60,500           60,559           61,051
cell area (um2)               10,042           10,052           10,074
============================  ===============  ===============  ===================

Standard-cell power is ``power_mw`` less ``macro_power_mw`` (55.008 less
36.880 at the baseline, 50.896 less 36.861 at the end). Gates that close
for most of the run also stop the tree buffers below them, which saved
more than the registers' own clock pins in the first step. The new gates
open on 0.11% (log-sum-exp) to 23.5% (exp2 pass) of the edges.

The worst setup path is now ``u_ring.ring_input_data[8]`` to
``u_ring.u_pass.copy_partial`` (+59.4 ps). Its launch clock passes the
input gate and arrives 42 ps after the capture clock. The worst hold path at FF runs from ``ring_in_data[232]``
into the input register (+8.6 ps), whose clock now arrives later.

Failures on the way
-------------------

* gating-step1 failed electrical: 25 pins at 0.373 ns against 0.32 at SS,
  all on one reset inverter under 24 loads. Power recovery at global route
  works in the engines' cones, which reach the reset buffers of the engine
  registers, and it had sized that inverter from x5 to x1 by slack alone.
  ``flow/grt.tcl`` now repairs the limits again after recovery (run
  gating-step1-slew: worst slew 0.247 ns, electrical and slack pass).
* Mutants fell to 28 of 30 in gating-step1. The survivor moved a PV
  sideband mark by eight stages. The scheduler's sidebands carry the same
  value for every read of a sum and change only between queries, so a load
  in the wrong cycle changes no output and no test can see it. We returned
  both sidebands to the free clock (0.08 mW), and the count went back to
  29 of 30 and 17 of 20 (run gating-step2-rtl).
* gating-step2 failed the engine stage spread: u_pv 51.2 ps (stage 2
  67.0 ps, stage 8 118.2 ps). A smaller recovery step left it unchanged,
  since stage 8 keeps its slack with its slowest cells. The engines' weak
  stages are now repaired to 60 ps at global route (46.1 and 48.1 ps),
  for 787 cells. A margin of 70 ps gave 47.6 and 37.8 ps for 1,243 cells.
* The clock tree check fails at SS on gating-step2-margin: the SRAM clock
  pins of K bank B and V bank B lead the mean register arrival by 29.9 and
  23.0 ps, outside 32 to 48 ps. The new gates changed the free-running tree
  that the SRAM branches tap. The tree stage reached 42.0 and 23.1 ps on
  placement estimates, and the ECO's buffer sizing got no further. With 300
  tap trials in place of 100 (and a guard for taps that leave the pin
  unclocked) V bank B came to 35.4 ps, but K bank B and O low missed at
  30.3 and 31.7 ps, and the tree stage took six minutes more, so we kept
  100. The miss stands in the open list. Skew (19.2 ps at SS) and the
  spread about the mean pass, and so does every lead at FF.

Checks
------

On gating-step2-margin: the bench, coverage and mutants (run
gating-step2-rtl), ``make equivalence``, and ``check-async-flops``,
``check-vt``, ``check-scan-shift``, ``check-reset-x``, ``check-latency`` and
``check-engine-pipeline`` with their negative tests pass, as do
``check-utilization`` (56.42% of the core) and ``check-floorplan``. Every
timing and power item of the sign-off command passes.

Coverage is 98.84% of lines and 98.14% of branches (98.85% and 98.14% at
release). The same 14 lines and 9 branches are uncovered; the generate
blocks that replaced three sideband loops count five lines fewer.

What was not run
----------------

* No whole sign-off: gatesim, the rtl and equiv checks, IR drop, DRC and
  LVS were not run on these layouts, nor the integration check and the
  hand-off views.
* The enable of ``host_out_data`` is not checked by any test while
  ``host_out_valid`` is low, so a mutant that opens it would survive.
* The shares hold for the bench's workload only. Ring traffic of another
  pattern opens the ring input gate more often.
