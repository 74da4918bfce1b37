Release 1.1: clock power, SRAM power and hold buffers
=====================================================

.. image:: release_1_1_block.png
   :width: 600

Release 1.1 brings together five changes on the RTL of release 1.0:

* the SRAMs counted at the specification's power alone (*SRAM power at the
  specification's figures*, run sram-power),
* the clock power measured on the workload (*Clock power on the workload*),
* clock gates on idle pipeline registers (*Clock gating of idle register
  groups*, RTL aa79335 and ae014f0) and leaves of up to 32 registers
  within 50 um (*Clock tree power*),
* scan chains ordered along the tree, with hold margins from the hold
  study (*Scan chains ordered along the clock tree*),
* timing models that read each arc of a gate alone (*Extra hold at
  host_out_ready in the SS model*).

Runs
----

* merged-final, ``make final`` on 9e9ac4c in the working build with eight
  threads, then ``signoff run --only timing,power,ir`` and ``make checks``:
  every item and every own check passed, standard cells 15.41 mW, setup
  +56.4 ps at SS, hold +6.9 ps at FF. Its tree held 1,451 buffers; the
  tree-stage trials of *Clock tree power* (section *The leaf bound on the
  gated netlist*) kept the leaf bound for skew.
* record-1.1, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
  of 89be9d9, 46 minutes on 8 threads: the rebuild gave the layout of
  merged-final (the rebuilt check found the views committed from it equal
  to the new ones), the sign-off command passed and renewed
  ``runs/signoff.csv``, and every own check passed::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  power        3 of 3 items passed, 1325 s
    PASS  ir           2 of 2 items passed, 1454 s
    PASS  mutants      2 of 2 items passed, 1653 s
    SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS vt_share build/flow/final/rau.v: SLVT 10.7% of 58422 standard cells (limit 32%): LVT 11330, RVT 40829, SLVT 6263
    PASS scan_shift build/flow/final/rau.v: 16 chains, 14323 of 14325 flops chained, lengths 895 to 896, 1152 shift cycles
    PASS clock_tree ss: skew, spread about the mean and every SRAM clock lead within bounds
    PASS engine_pipeline: every stage within 50.0 ps and no register over 24 loads
    PASS integration timing ss: every setup, hold and clock-to-output figure of the model within 10 ps of the flat block
    PASS integration pair ff: setup and hold of every ring hop between abutted instances are met
* release-1.1, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
  of 27744df, which adds to 89be9d9 only the record, the documents and the
  pictures; 50 minutes on 8 threads: the rebuild gave the same layout (the
  rebuilt check compared the committed views with the new ones), the
  sign-off command with the release bars passed with nothing open, the
  record check found every figure of record-1.1, and every own check
  passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rau: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

Sign-off figures are the sign-off command's on record-1.1, power by group
from ``make power-report`` on that run, hold buffers from ``make
hold-study`` on the same layout (merged-final), the others our own checks.
Release 1.0's power is that of run sram-power, its layout with the SRAMs at
the specification's figures.

=========================================  ======================  ======================
Figure                                     release-1.0             record-1.1
=========================================  ======================  ======================
setup at SS, func / shift                  +57.1 ps / +6.28 ns     +56.4 ps / +6.27 ns
hold at FF (ps)                            +9.5                    +6.9
power on the workload at TT (mW)           28.33                   25.59
standard cells (mW)                        18.13                   15.41
clock tree buffers (cells, mW)             748, 4.50               1,460, 4.45
clock gates (cells, mW)                    147, 0.42               192, 0.53
registers (mW)                             8.90                    6.19
standard-cell leakage TT / SS (mW)         0.130 / 0.728           0.123 / 0.684
static drop VDD / VSS                      1.15% / 1.20%           0.91% / 0.84%
hold buffers, tree / global route / ECO    3,066 / 2,290 / 9       1,071 / 442 / 70
hold buffers, scan / functional            3,361 / 2,004           82 / 1,501
cells / cell area (um2)                    60,672 / 10,049.5       58,422 / 9,948.7
synthesized cells                          50,842                  51,007
routed wire length (um)                    391,176                 412,522
insertion at SS / TT / FF (ps)             205.8 / 150.5 / 120.9   246.7 / 181.3 / 145.4
register skew SS / FF (ps)                 17.7 / 11.7             17.6 / 13.1
SRAM clock leads at SS (ps)                32.9 to 47.1            37.6 to 44.3
engine stage spread u_qk / u_pv (ps)       41.7 / 40.3             38.4 / 38.2
final utilization                          56.34%                  56.09%
SLVT share                                 13.3%                   10.7%
coverage lines / branches                  98.8% / 98.1%           98.8% / 98.1%
mutants all / control                      29 of 30 / 17 of 20     29 of 30 / 17 of 20
=========================================  ======================  ======================

The standard cells draw 2.72 mW less (15%), most of it at the registers
(2.71 mW) that the new gates hold still. The tree draws about as much as
before with twice the buffers: its part ahead of the gates lost 0.33 mW,
and the buffers under the gates gained 0.28 mW (*Clock tree power*, section *The leaf
bound on the gated netlist*). Scan paths keep 82 hold buffers of 3,361
(2.4%, against a target of at most 840). The wire
grew by 5%, of which the scan chains' walk along the tree takes about
10 mm (*Scan chains ordered along the clock tree*).

What moved the wrong way, and why:

* Hold at FF is +6.9 ps against +9.5 ps, at the ring data inputs. Their
  register now sits behind the gate that ``ring_in_valid`` enables, so its
  clock arrives later and the input's zero minimum delay from the mean
  arrival asks more hold there. The flow's own extraction reads 8.9 ps
  after the ECO (stage table of the views) and sign-off 6.9 ps. The block still keeps
  more than the 4 to 6 ps that the top's flat timing may read worse.
* The insertion grew by 40.9 ps at SS, which the top's tree must match
  (*ORUST-RAU integration notes*, section *Clock*).
* 70 hold buffers went in at the ECO (9 in release 1.0), all on
  functional paths.

Not run: a top with two routed instances, and any check of the SRAMs
beyond their typical views.
