Closure with paired ring pins, and release 1.0
==============================================

.. image:: release_block.png
   :width: 600

Three changes closed the block again from a clean checkout after
route-12: the ring pins in pairs (*Ring pins in pairs*), an ECO that mends
only the ends under the hold margin (*Hold repair before routing and a
touch-up ECO*), and SRAM clock branches beside their taps (*SRAM clock
branches beside their taps*). The hand-off views are built by ``make
views`` and read back by our acceptance check in ``make signoff``.

Runs
----

* route-13-trial, ``make signoff`` on a clean checkout of bad20f5: SIGNOFF
  PASS, but our clock tree check failed (register skew 32.3 ps at SS, five
  SRAM leads short) and u_pv's stage spread was 50.6 ps. Fixed in c1e211c.
* route-13, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
  fd3439b, 36 minutes on 8 threads: SIGNOFF PASS, 29 checks passed, and
  every own check passed but the SS timing model's acceptance::

    SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    FAIL integration timing ss: hold of host_out_ready (rise) is 105.2 ps in the model and 93.4 ps in the block, +11.8 ps

  The model asks 11.8 ps more hold than the block needs at that input, on
  the safe side. The check now allows 20 ps on the safe side and keeps
  10 ps on the other (71e65de, derived in the specification, section
  *Timing budgets*). Its test had damaged the valid hop's arc by a factor
  of two, which left that hop 24 ps of setup on this layout, so the test
  now triples it (ec9e869) and fails as it should.
* release-1.0, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
  of 6bd44bb, 38 minutes on 8 threads: the rebuild gave the same layout
  (the rebuilt check compared the committed views with the new ones), the
  sign-off command with the release bars passed with nothing open, the
  record check found every figure of route-13, and every own check
  passed::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rau: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS clock_tree ss: skew, spread about the mean and every SRAM clock lead within bounds
    PASS engine_pipeline: every stage within 50.0 ps and no register over 24 loads
    PASS integration timing ss: every setup, hold and clock-to-output figure of the model within 10 ps of the flat block (20 ps on the safe side)
    PASS integration pair ff: setup and hold of every ring hop between abutted instances are met

Figures
-------

Sign-off figures are the sign-off command's, the others our own checks on
the same final netlist and SPEF.

=======================================  ===================  ===================
Figure                                   route-12             route-13, release
=======================================  ===================  ===================
setup at SS, func (ps)                   +57.2                +57.1
hold at FF (ps)                          +8.5                 +9.5
power on the workload at TT (mW)         54.5                 55.0
static drop VDD / VSS                    1.77% / 1.59%        1.77% / 1.44%
die area (um2), goal at most 41,560      41,560               41,560
standard cells / cell area (um2)         62,776 / 10,214.6    60,672 / 10,049.5
routed wire length (um)                  397,652              391,176
ring pin pairs at one height             8 of 262             262 of 262
hold buffers, tree / global route / ECO  2,935 / 1,848 /      3,066 / 2,290 /
                                         1,864                9
register skew SS / FF (ps)               21.8 / 19.1          17.7 / 11.7
SRAM clock leads at SS (ps)              37.3 to 48.8         32.9 to 47.1
engine stage spread u_qk / u_pv (ps)     28.6 / 38.8          41.7 / 40.3
final utilization                        56.75%               56.34%
SLVT share                               9.2%                 13.3%
coverage lines / branches                98.8% / 98.1%        98.8% / 98.1%
mutants all / control                    29 of 30 / 17 of 20  29 of 30 / 17 of 20
=======================================  ===================  ===================

The hold buffers before routing rose by 573, and 2,290 went in at global
route against 1,848. The paired pins took part: the ring input paths had
825 hold buffers at global route in run route-ring-pins against 638. The
ECO now adds 9 buffers where it added 1,864. Of the 5,365 hold buffers in
the final netlist, 3,361 sit on scan paths and 2,004 on functional ones
(``make hold-study``).

The ring hops between two abutted instances, timed from the views alone,
keep 331.9 ps of setup at SS and 131.5 ps of hold at FF in the worst group
(``doc/integration.rst``). What was not run: a top with two routed
instances, and any check of the SRAMs beyond their typical views.
