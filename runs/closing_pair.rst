Closing passes in a row
=======================

.. figure:: closing_pair_block.png
   :width: 600

   ``rau`` as routed from the RTL of fad6c17 (final DEF SHA-256
   7f13b6e41238), drawn by ``make readme-picture``.

The short record let a pass with tiles lose its result behind two closing
passes in a row, in every level. Pass 0 computes in record 0, the first
closing pass takes the short record, and the second took the next record
(record 1) and ended at once. The next job's KEY_PASS had come on credits
granted during pass 0's last tile, found record 0 and the short record
held, and took no record: no result, its number a gap, its shard used up.
The one-flit limit that the short record kept for a pass start opening no
pass acted only after those credits were out.

The mend (ee7e31d, comment fad6c17, late framing patch 61a6232):

- While the short record is held, a pass start that opens no pass takes no
  record. It takes a pass number, uses up its shard and gives no report, so
  the next record stays free for the pass start that opens (rules A3 and
  A4 of *ORUST-RAU ring link*).
- The one-flit limit is gone. In its place the receiver grants nothing
  while the short record is held and a pass start has since taken no
  record, until the short record is free or a pass start takes a record.
  That keeps the pass starts without a record between two that take one
  within the D credits already out, as the 4-bit skip count needs, and it
  lifts without a further flit.

Bench and models
----------------

Bench run ``starts`` gained case ``closing_pair``, the input of the
report: pass 0 (KEY_PASS in cycle 32), closing passes in cycles 545 and
549, pass 3 right behind them and pass 4 in cycle 25,472, counted from a
reset of the whole ring. The last part of ``short_record`` now expects
pass 3's result. On the RTL before the mend (90e29ff) both fail::

    closing_pair:        pass 2 beat 0 (status valid 1 framing 0 config 0 empty 0 steps 1 pass 3): got 00000000000000000002000000000004 expected 00000000000000000003000000010001
    two closing passes:  46000: pass 2: 529 of 529 result beats differ, expected status valid 1 framing 0 config 0 empty 0 steps 1 pass 3

The second line is the last part of ``short_record`` run alone from a
scratch copy of the bench.

With the mend pass 3 is valid as number 3 on shard 3, and its KEY_PASS
arrives in cycle 554. Cycle 553 would need a spare credit at the sender,
which rule A5 took at pass 1's KEY_PASS. Cases ``skipped``, ``lost_tile``,
``closing_lost_start``, ``number_behind`` and both closing-pass parts of
``short_record`` now expect no report from a closing pass that comes while
the short record is held, and ``invalid_drains`` in run ``passes`` sends
each invalid pass once the one before has drained, to keep its offset
between drains. Every bench run passes in the simulator on the RTL and on
the late framing copy.

The message model's source now sends up to three closing passes in a row
(four and five at the deep and new wide sizes), and it checks the skip
count against the credits of its link. ``make model`` passed at all four
sizes. ``make model-broken`` finds the reported loss in a 217-step trace
with the previous rule at the wide size, and a skip count of 2 on a link
of one credit in 80 steps without the new hold (*ORUST-RAU ring link*,
section Protocol models).

Layouts
-------

Each level was laid out again from fad6c17 with its own scripts on the
working build, base and grade side by side at 6 and 4 threads, then the
ECO at 4 beside the compact part at 6. The flow's stage reports (setup at
SS and hold in ps, placed cells):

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
     - -54.4
     - +16.1
     - +70.1
     - +68.9
     - +68.9
     - +10.1
     - 57,625
   * - ``rau_eco``
     - as ``rau``
     -
     -
     -
     - +68.9
     - +10.1
     - 57,689
   * - ``rau_1200`` (833 ps)
     - -59.2
     - -0.2
     - +16.2
     - +21.8
     - +22.4
     - +9.9
     - 61,329
   * - ``rau_compact``
     - -51.3
     - +17.2
     - +60.5
     - +60.7
     - +60.7
     - +11.0
     - 59,664

Every level routed with no overflow. The ECO's cone is 63 gates (67
before)::

    cone: 1 new and 1 changed registers, 63 gates, 38 boundary registers, ports and macros
    cells added 64
    cells removed 222 (1 dead, 221 fill)
    nets rerouted 105

The dead tie cell is now ``u_sched.drain_status[4]$_DFF_P__5465``, which
``signoff/rau_eco.toml`` names.

Sign-off
--------

Each level was signed off with ``--record`` on the working build, one
run at a time, followed by its own checks (figures in
``runs/signoff.csv``)::

    SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rau_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rau_1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rau_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Two runs failed on the way. The ECO level's first run used a copy of the
patched sources made before the bench's change, since the layouts had
been started with the copy held back from make (``-o``). Its bench,
coverage, mutant and gate-level runs failed on runs ``starts`` and
``passes``, whose old cases expect the previous rule; after ``make
eco-source`` every item passed. Its figures were not kept.

The compact part's first run failed one goal::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 26.123 (at most 26)

The tree builder had split the leaves on the new placement (1,420 tree
buffers with the SRAM branches, 13 registers a leaf), where the compact
part's first layout had filled them (863 buffers, *The compact
derivative*). That is the flip that *Leaf size of the register tree*
traced. By group at TT the tree drew 4.41 mW against 3.35 mW in that
first layout, and every other group was within 0.2 mW of it. Three runs of the tree alone on the compact placed database (run
compact-tree-trials) gave:

===============================  =======  ==============  ===========
Options                          Buffers  Registers/leaf  Spread SS
===============================  =======  ==============  ===========
base (32 within 50 um)           1,411    13.0            9.1 ps
leaves of 24 within 40 um        979      17.1            20.0 ps
``-max_skew 26``                 806      20.5            16.8 ps
===============================  =======  ==============  ===========

We took leaves of 24 within 40 um for the compact part (33a3fa4,
ef3bc91), the fallback that the leaf trials found alike on both earlier
placements, under the same 25 ps bound that the clock tree check uses. A
bound of 26 ps would give fuller leaves but would move that check's
limit. The compact part was laid out again from its tree stage.

The compact part's second run was stopped after its equivalence item
failed: the final netlist's late framing register had no partner in the
synthesized netlist. A count of the tree's leaves, started beside the run
without the level's list of patched sources, had synthesized the base RTL
into the compact part's folder and placed it again. The synthesized
netlist was rebuilt with the level's own variables (SHA-256 db79ba427374,
as in the first run), and the place and tree stages were run again at the
thread counts of the layout, which left the final DEF (463cd83e79c2) and
the committed views unchanged. The third run signed off.

The third run (closing-record-compact) meets the power goal at 25.06 mW,
with 1,029 tree buffers (16.1 registers a leaf) and setup at +72.4 ps.
One own check failed on it::

    FAIL clock_tree ss: u_stat_rf.u_macro/rclk leads the mean register arrival by 28.7 ps, outside 32 to 48 ps

The fuller leaves bring the registers' mean arrival at SS to 235.8 ps, and
the register file's read clock branch arrives at 207.1 ps. The other eight
SRAM clock pins lead by 34.6 to 43.0 ps, and at FF every lead is within
its window. The sign-off command passed every timing item at every
corner. The branch was not moved in this run, and the miss is listed in
the README.

Before and after, from the sign-off command's figures (SS setup in ps,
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
     - number-record-rau
     - +55.0
     - +8.5
     - 24.51
     - 59,115
     - 416,560
   * - ``rau``
     - closing-record-rau
     - +75.3
     - +8.3
     - 24.18
     - 57,797
     - 406,556
   * - ``rau_eco``
     - number-record-eco
     - +55.0
     - +9.1
     - 24.51
     - 59,182
     - 417,469
   * - ``rau_eco``
     - closing-record-eco
     - +75.3
     - +8.4
     - 24.18
     - 57,860
     - 407,425
   * - ``rau_1200`` (833 ps)
     - number-record-grade
     - +21.1
     - +8.4
     - 28.36
     - 64,289
     - 423,108
   * - ``rau_1200`` (833 ps)
     - closing-record-grade
     - +24.7
     - +6.1
     - 27.98
     - 61,500
     - 429,087
   * - ``rau_compact``
     - number-record-compact
     - +76.0
     - +8.1
     - 25.16
     - 59,303
     - 439,725
   * - ``rau_compact``
     - closing-record-compact
     - +72.4
     - +6.9
     - 25.06
     - 61,006
     - 455,130

The ECO changed 65 cells (bound 80) and rerouted 110 nets (bound 120), and
its frozen check found no change to ports, pins, outline, placement or
clock tree. Coverage of the RTL stays at 98.7% of lines and 98.1% of
branches, and the mutant check catches 29 of 30 and 18 of 20, with the
three survivors of earlier runs. Every own check passed on every level:
scan shift, four-state reset, SLVT share, engine stages and fanout, clock
tree (but for the compact part's miss above), latency (ring 4 cycles,
both engines 8), utilization, floorplan,
views against flat timing and the abutted ring hop at SS and FF, on the
compact part the spare cell check, and on the ECO level the locked bench
and the patched model's self-check (22 passes, 6,378 checks).

CI
--

``.ci/run`` with an empty HOME on a clean clone of 3a71cd4 passed 25 of 25
steps in 13 minutes, beside the ECO level's first sign-off run.
.ci/run on a clean clone of e922c18, with the compact clock tree options,
passed 25 of 25 steps in 12 minutes.

Not checked
-----------

* No release run from a clean checkout (``make signoff
  SIGNOFF_FLAGS=--release``) was made. Every record is on the working
  build.
* The wait that the new credit hold costs after a second pass start
  without a record is bounded in *ORUST-RAU design review* (R34) but not
  measured by the bench.
* The message model checks closing passes in runs of up to three, four and
  five at its three sizes with closing passes, and none at the size with
  two resets. It does not time the hold.
