Scan chains ordered along the clock tree
========================================

Release 1.0 carried 5,365 hold buffers, 9% of its cells, and 3,361 of them
sat on scan paths. We rebuilt commit 28c41e1 (run release-1.0 again) and
ran ``make hold-study`` on it::

  stage     added   scan functional  present  scan um2  func um2
  cts        3066   1696       1370     3066     130.8     126.8
  grt        2290   1657        633     5356     121.2      50.6
  route         0      0          0     5356       0.0       0.0
  eco           9      8          1     5365       0.6       0.1

Cause
-----

The chains were stitched by location after the first global placement,
before the tree existed. Neighbouring flops often hang under different clock
gates and leaves, so 8,074 of the 14,311 shift hops ran between flops on
different tree nets. In functional mode ``scan_en`` is not a constant, so
each such hop is timed at 943 ps with 5% OCV on the clock paths below the
point where they part. We timed every scan input at FF on the placement
estimate, after the tree and before any hold repair, and sorted the hops by
the number of tree stages between the capture flop and that point:

=====================  ===============  =================  ===============  =================
Capture clock parts    Location order   under 10 ps        Tree order       under 10 ps
=====================  ===============  =================  ===============  =================
same tree net          6,203            10                 13,712           11
1 or 2 stages up       2,550            25                 483              6
3 to 5 stages up       5,524            1,717              112              7
=====================  ===============  =================  ===============  =================

Hops between flops of one leaf are not the problem. At zero skew the SDFH
scan input needs no buffer. The kit's FF tables give, at 10 ps of slew on
SI, 20 ps on CLK and 1.5 fF on QN (``asap7sc7p5t_SEQ_*_FF_nldm_220123``):

===================  =========================  ===========  ==========================
Cell                 SI hold (worst condition)  CLK to QN    slack, 0.95 x CLK to QN
                                                             - hold - 8 ps
===================  =========================  ===========  ==========================
SDFHx1, SLVT         7.9 ps                     27.6 ps      +10.4 ps
SDFHx4, SLVT         4.5 ps                     24.6 ps      +10.9 ps
SDFHx2, SLVT         8.1 ps                     29.8 ps      +12.2 ps
SDFHx1, LVT          6.8 ps                     32.8 ps      +16.4 ps
SDFHx1, RVT          8.7 ps                     41.4 ps      +22.6 ps
===================  =========================  ===========  ==========================

At 20 ps on SI, 40 ps on CLK and 3 fF the SI hold reaches 10.0 ps
(SDFHx2, SLVT) and every slack grows. No flop needs a buffer for sign-off
at zero skew, but SDFHx1 and SDFHx4 in SLVT keep less than the 12.5 ps that
global route now aims at. Of the 51 scan buffers that global route still
adds, 37 sit on hops within one leaf, each launched by an SLVT flop.

Fix
---

* ``flow/scan_order.tcl``, sourced by the tree stage after the SRAM clock
  branches and before repair, walks down the tree from ``clk`` through every
  buffer and clock gate. The flops of one tree net follow each other by
  location (nearest first, then shortened by 2-opt), a subtree is finished
  before the next, and the nearest item comes first. The list is cut into
  16 chains of 895 or 896 flops and the scan inputs and outputs are joined
  again. Buffers left driving nothing go. The script walks every chain from
  its scan input and stops the stage on a fork, a loop, a lost flop or an
  uneven chain (commit 95bdf87).
* The hold margins before routing come from the hold study
  (specification, section *Timing budgets*): 10 ps at the tree stage and
  12.5 ps at global route, neither padded (commit 2581766).
* Global route, the ECO and the final reports read the port budgets again
  on the estimated or extracted wires (commit b1a268b, see below).
* The scan shift check reads the final netlist, where the chains have
  their last order. CI gives it the placed netlist.

We also tried opening clock-gate subtrees that spread wider than 50 um, so
that a gate whose registers lie across the block does not pull its chain
across and back. It saved about 2 mm of shift wire and put 38 more hops
under 10 ps, so subtrees stay whole. The longest hop is 193 um, between two
leaves of one clock gate.

Hold margins
------------

With the order in place we ran the margins on commit 95bdf87, setting them
by hand for the trials:

================================  =====  =============  ============  =====
Tree / global route margin        tree   global route   ECO (ends)    total
================================  =====  =============  ============  =====
10 / 10 ps, padded (flat)         1,342  625            0 (0)         1,967
12.5 / 12.5 ps, not padded        1,487  552            2 (1)         2,041
10 / 10 ps, not padded            1,312  153            61 (71)       1,526
10 / 12.5 ps, not padded          1,312  293            13 (17)       1,618
================================  =====  =============  ============  =====

Without padding at 10 ps the ECO mends 71 ends, which is more than a
touch-up. The derived pair, 10 and 12.5 ps, leaves it 17.

Sign-off hold at FF
-------------------

Run scan-order-trial, ``signoff run --only timing`` on commit 2581766, passed
with hold at FF down to +7.2 ps::

  hold/func/FF  0.007214 ns (at least 0), ring_in_data[244] to u_ring.ring_input_data[244]$_DFF_P_/D

By its own reading the ECO had left the block at +10.1 ps, while the final
reports read +7.7 ps. The input budgets count from the register nearest the
mean clock arrival, chosen as the constraints are read. The ECO read them
on the routed database before extraction and took a register that arrives
2.4 ps later on the extracted wires, so the ring inputs looked better than
they are. The padding before routing used to hide this. With the budgets
read again after extraction the ECO mends 30 ends with 15 buffers, and
sign-off reads (run scan-order, commit b1a268b)::

  setup/func/SS 0.058012 ns (at least 0), u_softmax.new_max[24]$_DFF_P_/QN to u_softmax.u_subtract.stage1_sum[12]$_DFF_P_/D
  hold/func/FF 0.008813 ns (at least 0), u_merge.o_new[129]$_DFF_P_/QN to u_o_sram_lo.u_macro/wd_in[129]
  setup/shift/SS 6.2316 ns (at least 0), rst_n to u_softmax.g_vector[0].u_gate.u_macro/ENA

Hold at FF is now +8.8 ps against +9.5 ps in release 1.0, and this we
have not recovered. The five worst ends are write-data inputs of the O low
SRAM, whose view is typical only, so the figure is an estimate. The
router's extraction reads them at 10.3 to 10.8 ps before the ECO, 0.9 to
1.7 ps above sign-off, so the ECO's 10 ps does not reach them. In release
1.0 the padding before routing had lifted such ends well clear of the
margin. The block still keeps more than the 4 to 6 ps by which the top may
read it worse. Holding +9.5 ps at sign-off on these ends would take an ECO
margin of about 11.2 ps on the router's extraction, where 128 ends lie
under 11.5 ps against 47 under 10 ps.

Before and after
----------------

Hold buffers are those of ``make hold-study`` after ``make final
THREADS=4``. Cells, cell area and wire come from the final stage, sign-off
figures from ``signoff run signoff/rau.toml --only timing``.

=================================  =====================  ====================
Figure                             release-1.0 (28c41e1)  scan-order (b1a268b)
=================================  =====================  ====================
shift hops between tree nets       8,074 of 14,311        595 of 14,307
hold buffers, tree (scan / func)   3,066 (1,696 / 1,370)  1,312 (21 / 1,291)
hold buffers, global route         2,290 (1,657 / 633)    303 (51 / 252)
hold buffers, ECO                  9 (8 / 1)              15 (1 / 14)
hold buffers on scan paths, area   3,361, 252.6 um2       73, 5.3 um2
hold buffers on functional paths   2,004, 177.6 um2       1,557, 134.1 um2
standard cells / cell area (um2)   60,500 / 10,041.9      56,758 / 9,737.2
routed wire (um)                   391,170                403,141
global route overflow              0                      0
setup at SS, func, sign-off (ps)   +57.1                  +58.0
hold at FF, sign-off (ps)          +9.5                   +8.8 (SRAM input)
setup at SS, shift, sign-off (ns)  +6.28                  +6.23
=================================  =====================  ====================

The shift wires grew from 19.4 to 29.8 mm, since the flops of one leaf
lie farther apart than neighbours in a row, and the routed wire by 3%.
The scan shift check passes on the final netlist (16 chains of 895 or 896
flops, 1,152 shift cycles), the floorplan check and its test pass on the
placed design, and the placed and the final netlists are proved equal to
the RTL with ``scan_en`` at 0.

Not run: the whole sign-off, power and IR drop on the new layout, and the
project's other checks on it. ``make views`` builds and checks the views of
this layout, but the committed views and the integration notes still
describe route-13, so the rebuilt check of a whole sign-off will differ
until they are renewed together.
