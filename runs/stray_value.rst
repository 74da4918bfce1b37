Stray tile flit behind a computed pass
======================================

.. figure:: stray_value_compact.png
   :width: 600

   The compact part's layout of the mended RTL with its SRAM clock
   branches started on BUFx8 (final DEF SHA-256 f1e784f9f096, settings of
   67b3b01), drawn by ``make compact-picture``. The README's picture is the
   base level's (final DEF 2aab05b16aa6), drawn by ``make
   readme-picture`` and kept here as ``stray_value_block.png``.

A VALUE flit right behind the last value flit of a computed pass, a framing
error between passes, was reported in no way as a fault of the pass, yet it
damaged the pass's results. Each written flit writes its lower word from
the input register and its upper word a cycle later from the hold
registers. The V port's multiplexers took the input register whenever a
VALUE flit stood in it, written or not. In the cycle of the last value
flit's upper-word write the stray flit took the port's address, bank and
data while the write enable stayed high for the hold, so the upper word (V
of dimension 63, keys 48 to 63) was never written and the stray's lower
word went to word 0 of the other bank. The pass was reported valid with
dimension 63 wrong for some queries. The fault was in release 1.1's RTL
and, since the late framing patch leaves those lines alone, in every level.

The mend (0cecc67) gives a pending upper word its port. Written key and
value flits alternate, so a flit that meets a pending upper word of its own
port is never written, and the select of each port now also holds off
while that port's upper word is pending. The select reads only the flit
type and registers, as before. Rule F3 of *ORUST-RAU ring link* now says
that a flit forwarded unwritten changes no word of either fill bank.

Bench
-----

Bench run ``starts`` gained case ``stray_value`` (9501153), from a reset
of the whole ring: pass 0 with 2 steps (step 0 masked, step 1 computed from
key position 99,990), its KEY_PASS in cycle 32, the last value flit in
cycle 544 and a stray VALUE in cycle 545, then a closing pass once pass 0
has drained. A second part sends 3 steps, so that the stray takes the place
of tile 2's KEY_TILE, and expects bit 1. The bench measured the three
cycles as planned. On the RTL before the mend run ``starts`` fails::

    BENCH FAIL pass 54 beat 336 (query 41 dims 56-63): got 400ebf0e3e24c00abfffc02c3f1bc0d6 expected 4011bf0e3e24c00abfffc02c3f1bc0d6
    BENCH FAIL 781951: pass 54: 20 of 529 result beats differ, expected status valid 1 framing 0 config 0 empty 0 steps 1 pass 0

Run alone, bank word 255 had never been written, and 64 beats carry X in
bits 127:112. In the late framing copy the case fails the same way before
the mend, and after it pass 0 is valid and bit-exact with the stray in bit
4 of its own status beat (``late 1``), the drain of pass 0 starting long
after the stray. Every bench run passes on the mended RTL and on the late
framing copy. The stray's lower word, which went to the other bank, cannot
be seen at the ports: that bank is free and every computed tile writes all
its words, so the case finds the fault through the lost upper word alone.
The same steering of the K port after a written key flit needs a framing
error that has already abandoned the tile, and no case shows it.

Layouts
-------

Each level was laid out again from 0cecc67 on the working build, the base
at 6 threads and the others at 4. The flow's stage reports (setup at SS
and hold in ps; the grade at 833 ps):

.. list-table::
   :header-rows: 1

   * - level
     - place
     - cts
     - grt
     - route
     - final setup
     - final hold
     - cells
   * - ``rau``
     - +20.2
     - +18.2
     - +59.9
     - +58.0
     - +58.0
     - +10.0
     - 59,185
   * - ``rau_eco``
     - as ``rau``
     -
     -
     -
     - +58.0
     - +10.6
     - 59,245
   * - ``rau_1200``
     - -44.7
     - -6.5
     - +17.4
     - +17.8
     - +21.1
     - +9.3
     - 61,680
   * - ``rau_compact`` (67b3b01)
     - -151.1
     - +16.2
     - +63.9
     - +61.5
     - +60.2
     - +10.4
     - 59,286

The grade's global route left one track of overflow on one M6 edge, which
detailed routing cleared. Its layout was made again at 6 threads with the
scripts of 7f80581 and 0f60ad8 and gave the same final DEF (c347edf85966)
as at 4 threads. The ECO's cone is as before (60 cells added, 101 nets
rerouted), and the tie cell that it removes is now
``u_sched.drain_status[4]$_DFF_P__5230``, which ``signoff/rau_eco.toml``
names.

The compact part's SRAM clock branches
--------------------------------------

The compact part's first layout of 0cecc67 missed its own clock tree
check at SS on one pin::

    u_v_sram_b.u_macro/clk: arrival 187.1 ps at SS, mean register arrival 217.1 ps, lead 30.0 ps (window 32 to 48 ps)

The branch hung on a tree net whose input arrived at 136.3 ps, since the
early nets along the SRAM row already fed the neighbours' branches, and
the branch itself took about 51 ps. At global route its lead was 32.5 ps,
the best of 100 taps. Routing moved it to 27.9 ps, and the ECO, which can
only size the branch buffer, reached 30.0 ps with BUFx12f, since the
branches started on the strongest buffer, BUFx16f. The line above is from
the flow's arrival report after the ECO, read against the mean of every
register as the clock tree check reads it.

Two changes were tried, each with a full layout of the compact part:

.. list-table::
   :header-rows: 1

   * - change
     - leads at SS after the ECO
     - result
   * - none (0cecc67)
     - 30.0 to 44.4 ps
     - V bank B out
   * - a branch may share a tree net with another (7f80581)
     - 31.0 to 43.6 ps
     - register file write clock out
   * - branches start on BUFx8 (67b3b01)
     - 34.6 to 47.2 ps
     - all within

Shared nets put the register file's read and write clocks and the O bank's
low half on one leaf net. All three were within their windows at global
route (39.0 to 40.4 ps) and read 31.0 to 33.1 ps after routing, and the
ECO sized each of them one at a time, which moved the others. A larger
driver on that leaf net moved the three by 0.6 ps. The change was reverted
(0f60ad8). Started on BUFx8, the taps are chosen for a slower buffer, and
the ECO can size a branch up as well as down. It sized three branches
(O bank low half to BUFx16f, register file read clock to BUFx6f, V bank B
to BUFx12f), and every lead came out within its window at SS and above 0
at FF.

Sign-off
--------

Each level was signed off with ``--record`` on the working build, one run
at a time, followed by its own checks (figures in ``runs/signoff.csv``):
``rau`` at d8efb41, ``rau_eco`` at 04a24ad, ``rau_1200`` at 4e01bf7 and
``rau_compact`` at df3c0e7::

    SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rau_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rau_1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rau_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ECO changed 61 cells (bound 80) and rerouted 111 nets (bound 120), and
its frozen check found no change to ports, pins, outline, placement or
clock tree. One own check failed after the ECO level's run::

    FAIL run test=starts: run.test=starts.log:105: status bit 4 of pass 54 is set with no late framing error before it

The locked bench runs the release's bench on the late framing RTL and
accepts bit 4 only in the status beat that the bench names after a tile
flit between passes. Case ``stray_value`` sent its stray flit without that
note. The note was added (4e01bf7, with the bench patch), and the check
then passed on its own (``make eco-locked-bench``): 11 runs, 3 status
beats with bit 4 alone, each named by the bench. The note changes no
stimulus or expectation, so the sign-off runs of ``rau`` and ``rau_eco``,
made with the bench before it, were not repeated. Every other own check
passed on every level: scan shift (900 or 901 flops a chain, 904 or 905
with the compact part's spares), four-state
reset, SLVT share, engine stages and fanout, clock tree, latency (ring 4
cycles, both engines 8), utilization, floorplan, views against flat timing
and the abutted ring hop at SS and FF, on the compact part the spare cell
check, and on the ECO level the patched model's self-check.

Before and after, from the sign-off command's figures (setup at SS in ps,
worst hold in ps, power on the workload at TT in mW, placed cells, wire in
um):

.. list-table::
   :header-rows: 1

   * - level
     - run
     - setup
     - hold
     - power
     - cells
     - wire
   * - ``rau``
     - closing-record-rau
     - +75.3
     - +8.3
     - 24.18
     - 57,797
     - 406,556
   * - ``rau``
     - stray-record-rau
     - +66.7
     - +10.0
     - 25.53
     - 59,357
     - 422,332
   * - ``rau_eco``
     - closing-record-eco
     - +75.3
     - +8.4
     - 24.18
     - 57,860
     - 407,425
   * - ``rau_eco``
     - stray-record-eco
     - +66.7
     - +10.0
     - 25.53
     - 59,416
     - 423,114
   * - ``rau_1200`` (833 ps)
     - closing-record-grade
     - +24.7
     - +6.1
     - 27.98
     - 61,500
     - 429,087
   * - ``rau_1200`` (833 ps)
     - stray-record-grade
     - +24.0
     - +5.9
     - 27.93
     - 61,851
     - 420,022
   * - ``rau_compact``
     - closing-record-compact
     - +72.4
     - +6.9
     - 25.06
     - 61,006
     - 455,130
   * - ``rau_compact``
     - stray-record-compact
     - +67.6
     - +8.0
     - 25.36
     - 59,587
     - 449,921

The base part's power rose by 1.35 mW. By group at TT (``make
power-report``) its clock tree has 1,479 buffers drawing 4.23 mW: the tree
builder split the leaves on this placement, as *Leaf size of the register
tree* traced. ``rau`` has no power goal. The grade draws 27.93 mW (goal
32.0) and the compact part 25.36 mW (goal 26.0), whose tree has 1,099
buffers drawing 3.51 mW.

The compact part's clock tree check passed at both corners, with every
SRAM clock pin 34.6 to 47.2 ps ahead of the mean register arrival at SS
(register skew 21.0 ps), and its spare cell check passed.

CI
--

``.ci/run`` with an empty HOME on a clean clone of 04a24ad passed 25 of 25
steps in 16 minutes, beside the ECO level's sign-off run, and on a clean
clone of 17ff4d9 in 16 minutes, beside the release run's build.

Release run
-----------

A release run cannot write the record: started on 8610432 with
``--release --record``, the sign-off command refused it, since a release
compares its figures with a record written in a run of its own, and its
build was stopped. After the record runs, ``make signoff
SIGNOFF_LEVEL=release SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone
of 17ff4d9, with its own empty build folder, rebuilt ``rau`` to the same
final DEF (2aab05b16aa6) and passed every release bar, the record
included, and every own check (run stray-release-rau)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rau: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO level followed in the same clone (``make eco-signoff
SIGNOFF_FLAGS=--release``). It had passed every check up to power
when this record was written, and its verdict is not in it.

Not checked
-----------

* The ECO level's release run had not finished when this record was
  written, and the grade and the compact part had no release run from a
  clean checkout.
* The bench cannot show the stray flit's lower word written to the other
  bank, nor the same steering of the K port.
