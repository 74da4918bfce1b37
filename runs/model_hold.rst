Extra hold at host_out_ready in the SS model
============================================

Release 1.0 passed our acceptance check of the hand-off views only after the
check had been widened to 20 ps on the safe side. The SS timing model asked
11.8 ps more hold at ``host_out_ready`` than flat timing of the final netlist
and SPEF, and the cause was not known (run route-13)::

  FAIL integration timing ss: hold of host_out_ready (rise) is 105.2 ps in the model and 93.4 ps in the block, +11.8 ps

We traced that figure on a clean rebuild of release 1.0 (commit 28c41e1),
which gave the same layout (DEF sha256 087cb666fd79) and the same views,
byte for byte. Every run below used 4 threads.

Traces
------

Flat timing as the check reads it (SS, SPEF, port delays zero, the BUFx2
driver on the data inputs and the BUFx4 driver on ``clk``)::

     2.12   21.62    7.66    7.66 ^ host_out_ready (in)
     4.23   67.15   42.25   82.47 ^ _056352_/Y (OR3x1_ASAP7_75t_R)
     0.64   21.79   21.27  103.97 v _089737_/Y (AOI21x1_ASAP7_75t_R)
            10.32    0.03  133.04 v u_host.skid_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     6.99   36.60   16.79   16.79 ^ clk (in)
            31.44    0.74  217.22 ^ u_host.skid_valid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                     9.26  226.48   library hold time
                           -93.44   slack (VIOLATED)

The model in the same check::

     2.12   21.39    7.39    7.39 ^ host_out_ready (in)
     6.99   35.08   14.76   14.76 ^ clk (in)
                    97.86  112.62   library hold time
                          -105.23   slack (VIOLATED)

The 97.86 ps come from the ``hold_rising`` table of ``host_out_ready``,
whose rows are the clock slew at ``clk`` and whose columns are the data
slew at the pin (0, 5, 10, 20, 40 ps and on). At 20 ps of data slew the
rows for 20 and 40 ps of clock slew read 94.76 and 99.55 ps. The two sides
agree at the boundary, and the difference lies inside the table:

===================================  =====================  ==================
Item                                 Flat timing            Model
===================================  =====================  ==================
load and slew at ``host_out_ready``  2.12 fF, 21.62 ps      2.12 fF, 21.39 ps
clock at ``clk`` (BUFx4 driver)      16.79 ps, 36.60 ps     14.76 ps, 35.08 ps
``clk`` to the capturing register    200.43 ps, propagated  in the table
hold from the ``clk`` pin            84.31 ps               97.86 ps
hold from the clock edge             93.44 ps               105.23 ps
===================================  =====================  ==================

The model writer's session sees another worst path. On the final database
and SPEF, with the model's constraints and an ideal edge at ``clk``, the
router's timer reads::

     4.23   67.15   42.25   82.50 ^ _056352_/Y (OR3x1_ASAP7_75t_R)
     0.52   13.70   29.03  111.71 ^ _090386_/Y (AO32x1_ASAP7_75t_R)
            10.14    0.05  121.96 v u_host.host_out_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                   194.16  194.16   clock network delay (propagated)
                     8.97  203.14   library hold time
                           -81.17   slack (VIOLATED)

With the 7.26 ps of the port's own drive added back, that is 88.4 ps from
the pin, and the table holds 88.2 ps at zero clock slew and 21.7 ps of data
slew. Flat timing reads the same arc of ``_090386_`` as 43.41 ps, the least of
its seven B1 rise arcs in the Liberty (45.69 ps) with the early derate.

Cause
-----

``_090386_`` has A1 and B1 on one net (``_017163_``, the OR3 output behind
``host_out_ready``). The router's timer reads inputs of a gate that carry
one signal as switching together, which counts both AND branches of the
AO32 as turning on at once, and the early rise took 29.03 ps. The Liberty, flat
timing and sign-off read each arc alone. The late fall through the same
gate read 70.10 ps against 62.19 ps, which is the model's extra 8.1 ps of
setup at that input.

No other input shows the effect. Before the fix the hold differences had a
median of +0.3 ps and the next largest was +0.8 ps (``scan_en``), and after
it only ``host_out_ready`` moved (and ``host_in_valid`` by 0.05 ps). The
systematic causes were ruled out as follows:

* Both sides propagate the clock, and the model's table is indexed by the
  clock slew at ``clk``.
* The BUFx4 on ``clk`` stays in the check's constraints on both sides. On
  the model side it drives a lumped pin and comes 2.0 ps earlier, for every
  input alike.
* The tables are indexed by the slew at the data pin, so the driver that the
  model session assumes does not enter them. With a 20 ps ramp in place of
  the BUFx2 drivers the release 1.0 model still asked 12.0 ps more hold
  (113.1 against 101.1 ps).

Fix
---

* The session that writes each timing model sources a hook of the tools
  that turns the joint reading off (Tools, section *Timing models*, commit
  64fabf9; ``flow/views.tcl`` and ``flow/flow.mk``, commit c326a34). The
  layout stages keep the router's default.
* ``make views`` rebuilt the views, and ``make views-commit`` committed them
  (commit 8554498). The ``hold_rising`` table of ``host_out_ready`` at SS
  fell by 11.44 ps in every entry and its ``setup_rising`` fall table by
  8.33 to 8.34 ps. The LEF view changed in its header line alone.
* The check holds every figure to 10 ps again on both sides (commit a23f6f8,
  *ORUST-RAU specification*, section *Timing budgets*).

Results
-------

``make check-integration`` and ``make check-integration-test`` on commit
a23f6f8. Figures are model minus flat timing.

=================================  ============================  ============================
Figure (ps)                        Before (28c41e1)              After (a23f6f8)
=================================  ============================  ============================
SS hold, ``host_out_ready`` rise   +11.8                         +0.4
SS setup, ``host_out_ready`` fall  +8.1                          -0.3
FF hold, ``host_out_ready`` rise   +5.2                          +0.4
SS worst setup                     +8.1 (``host_out_ready``)     +5.6 (``ring_in_data[121]``)
SS worst hold                      +11.8 (``host_out_ready``)    -4.8 (``ring_in_data[121]``)
FF worst setup                     +5.7 (``ring_in_data[121]``)  +5.7 (``ring_in_data[121]``)
FF worst hold                      +5.2 (``host_out_ready``)     -5.0 (``ring_in_data[121]``)
clock-to-output late, SS / FF      +1.5 / +1.1                   +1.5 / +1.1
clock-to-output early, SS / FF     -1.1 / +0.6                   -1.1 / +0.6
=================================  ============================  ============================

The differences left at ``ring_in_data[121]`` come from the boundary, the
driver against a lumped pin. With a 20 ps ramp at the inputs the SS model's
worst were +2.1 ps of setup (``host_in_valid``) and +0.9 ps of hold
(``scan_in[1]``). The ring hop slacks between abutted instances did not
change. The check passed at both corners, its test failed where it should,
and the release 1.0 SS model now fails it::

  PASS integration timing ss: every setup, hold and clock-to-output figure of the model within 10 ps of the flat block
  PASS integration timing ff: every setup, hold and clock-to-output figure of the model within 10 ps of the flat block
  PASS check-integration-test: the check failed on a tripled clock-to-output arc of ring_out_valid (model and ring hop), on a ring_in_valid pin moved in the LEF view and on a missing SS model
  FAIL integration timing ss: hold of host_out_ready (rise) is 105.2 ps in the model and 93.4 ps in the block, +11.8 ps

Not done
--------

* No sign-off ran on the new views. The layout is unchanged, but the
  sign-off compares the committed views with rebuilt ones.
* Whether the joint reading is closer to the silicon than the Liberty's
  arcs was not checked, since no circuit simulation of the gate was run. If
  it is, flat sign-off of the block reads that hold 14 ps short as well, and
  the models now agree with sign-off, not with that reading.
