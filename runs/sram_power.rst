SRAM power at the specification's figures
=========================================

The specification takes SRAM power at 1.8 mW per 256x256, 1.2 mW per
256x128 and 0.4 mW for the 64x64, 10.0 mW for the block's eight macros.
These figures stand in the locked limits as ``power.macro_mw``, and the
sign-off adds them to whatever each macro's Liberty states. The kit's SRAM
Liberty files carry their own internal and leakage power, so release 1.0
counted the SRAMs twice.

Cause
-----

Release 1.0 reported 55.0 mW on the workload, of which 36.9 mW was macro
power::

  power_mw 55.008   macro_power_mw 36.880   (release-1.0)

Of the 36.9 mW, 26.7 mW is what the SRAM Liberty files state as internal
and leakage power, 10.0 mW is ``power.macro_mw`` and 0.2 mW is the
switching of the read data nets that the SRAMs drive. The register file's
Liberty alone gives 5.8 mW against the specification's 0.4 mW, so the
worst drop on both rails lay at the register file. Every macro also added
0.129 mW of Liberty leakage at TT.

Fix
---

* ``scripts/macro_libs.py`` (``make macro-libs``) writes copies of the three
  SRAM Liberty files into ``build/macro_libs/`` with every power group
  removed (internal_power and cell_leakage_power in these files), and
  checks that each cell, pin, bus and timing group is still there.
* ``signoff/rau.toml`` names the copies under each ``[[macro]]`` for every
  corner. The SRAM views have one Liberty for all corners.
* ``make signoff``, ``make early`` and ``make rtl-checks`` build the copies
  first, so that CI works from a clean checkout.
* Synthesis and layout still read the kit's files, so the flow and its
  layout do not change.

Run
---

sram-power: ``signoff run signoff/rau.toml --only timing,power,ir --record``
at commit aa3c0a9 on the release-1.0 layout (a rebuild of 28c41e1 with the
same DEF), 16 minutes on 4 threads::

  PASS  slack        48 of 48 items passed, 372 s
  PASS  power        3 of 3 items passed, 572 s
  PASS  ir           2 of 2 items passed, 706 s
  figures: power_mw=28.328 period_ns=0.943 setup_slack_ns=0.057096 hold_slack_ns=0.009459 ...
  SIGNOFF PARTIAL rau (not signed off): 10 passed; ...

  drop/VDD  1.145 % (at most 2), 8.01 mV at _082233_ (152.496, 96.39)
  drop/VSS  1.1994 % (at most 2), 8.4 mV at clkbuf_4_7__f_clk (151.848, 96.12)

Every timing item (slack, electrical, clocks, sdc, constrained, exceptions,
corners and parasitics) reads exactly as in release-1.0, and so does every
timing figure. The sign-off takes the SRAMs' power from ``power.macro_mw``
alone, so no fault of the command had to be listed. The record check's
``power_mw`` in ``runs/signoff.csv`` was renewed by this run.

``make power-report SIGNOFF_RUN=build/signoff/power_spec`` splits the
power by group. The standard-cell leakage at SS (0.63 V, 100 C) comes from
our own session on the same netlist and SPEF, with the SS Liberty of the
cells and the power-free SRAM copies::

  group                          cells  internal switching   leakage     total   leak SS
  clock tree buffers               748     1.849     2.648    0.0029     4.499    0.0232
  clock gates                      147     0.232     0.175    0.0097     0.417    0.0585
  registers                      14325     8.158     0.726    0.0177     8.902    0.1443
  combinational logic            36338     1.616     2.107    0.0607     3.784    0.3592
  hold buffers                    5365     0.066     0.065    0.0007     0.131    0.0061
  repair buffers                  3746     0.048     0.307    0.0387     0.394    0.1364
  port buffers                       3     0.000     0.001    0.0000     0.001    0.0000
  standard cells                 60672    11.970     6.028    0.1304    18.129    0.7278
  SRAM fakeram7_256x256              2                                   3.600
  SRAM fakeram_256x128               5                                   6.000
  SRAM fakeregfile_64x64             1                                   0.400
  SRAM read data nets                8               0.200               0.200
  total                                                                 28.328

Clock tree buffers include the nine SRAM clock branch buffers. Repair
buffers are those that the flow's repair steps name rebuffer and load_slew,
and port buffers the three that the global route stage places at ports.

Results
-------

=====================================  ==================  ==================
Figure                                 release-1.0         sram-power
=====================================  ==================  ==================
power on the workload at TT (mW)       55.0                28.3
  standard cells                       18.1                18.1
  SRAMs, Liberty                       26.7                0.0
  SRAMs, specification                 10.0                10.0
  SRAM read data nets                  0.2                 0.2
leakage at TT, all cells (mW)          1.16                0.13
leakage at SS, standard cells (mW)     0.73                0.73
static drop VDD                        1.77% (12.4 mV)     1.15% (8.0 mV)
static drop VSS                        1.44% (10.1 mV)     1.20% (8.4 mV)
worst drop point                       register file       logic at (152, 96) um
setup at SS / hold at FF (ps)          +57.1 / +9.5        +57.1 / +9.5
=====================================  ==================  ==================

The leakage at SS is the same netlist in both columns, since our session
reads the power-free SRAM copies.

What was not run
----------------

* Only the timing group and the power and drop checks ran in sram-power.
  The macros check, which compares the copies' pins with the LEF, passed
  in a run of its own (``--only macros,lock``). A whole sign-off with the
  copies has not been run.
* The SRAM views are typical only, so the power and the drop remain
  estimates.
