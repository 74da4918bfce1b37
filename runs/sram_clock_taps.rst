SRAM clock branches beside their taps
=====================================

The first whole sign-off after the paired ring pins (commit bad20f5) passed
the sign-off command, but two of our own checks failed on its layout::

  FAIL engine_pipeline u_pv: stage slack spread 50.6 ps, more than 50 ps (stage 2 64.7 ps, stage 8 115.3 ps)
  FAIL clock_tree ss: register skew 32.3 ps, more than 25 ps
  FAIL clock_tree ss: u_q_sram.u_macro/clk leads the mean register arrival by 22.0 ps, outside 37 to 53 ps
  FAIL clock_tree ss: u_v_sram_a.u_macro/clk leads the mean register arrival by 20.7 ps, outside 37 to 53 ps

Cause
-----

The tree stage had hung five of the nine SRAM clock buffers on one leaf,
``clknet_leaf_3_clk``, each with its buffer under its SRAM and a wire of up
to 150 um back to the leaf. That leaf also clocks the gate of FIFO entry 5,
whose 260 registers then arrived 25 ps after the mean at SS, and with its
load the SRAM pins themselves came late. The tap's cost counted 0.1 ps per
um of wire, far less than such a wire costs, and nothing stopped several
branches from taking the same tap. The layout before the pin change had
found other taps by chance.

Fix
---

``flow/clock_arrival.tcl`` and ``flow/cts.tcl`` (commit c1e211c):

* Each SRAM clock buffer stands beside the tree buffer that marks its tap,
  so that the tap's net takes one more input pin and a short wire, and the
  SRAM's own buffer drives the long wire.
* A net that feeds one SRAM branch is no tap for another.
* A branch that misses its window tries up to 100 taps, ranked by arrival
  and distance, each measured on the placement estimate, and keeps the one
  that brings its pin nearest the aimed lead. The buffer starts as a
  BUFx16f, and the ECO sizes it on the extracted wires.
* No tap brought the O low memory more than 36 ps ahead at the tree stage
  (100 taps tried, BUFx12f and BUFx16f), so the aimed lead is now 40 ps
  within 8 ps (was 45 within 8), and at FF no more than 48 ps.

Results
-------

Both columns are ``make final`` with 8 threads and our own checks on the
final netlist and SPEF.

=======================================  ====================  ====================
Figure                                   Before (bad20f5)      After (c1e211c)
=======================================  ====================  ====================
register skew at SS / FF (ps)            32.3 / passed         17.7 / 11.7
latest register after the mean, SS (ps)  24.9                  9.6
SRAM leads at SS (ps)                    20.7 to 49.1          32.9 to 47.1
SRAM leads in their window               4 of 9 (37 to 53)     9 of 9 (32 to 48)
engine stage spread u_qk / u_pv (ps)     below 50 / 50.6       41.7 / 40.4
ECO hold buffers                         23                    9
=======================================  ====================  ====================

The u_pv stage spread was not worked on by itself; on the new tree it is
40.4 ps. The tree stage now takes about two minutes more, for the measured
taps. A
lead of 33 ps for the O low memory is 1 ps inside its window; the hold into
its inputs is repaired like any other path.
