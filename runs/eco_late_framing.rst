The late framing ECO on release 1.1 (release 1.2)
=================================================

Release 1.2 adds status bit 4, *late framing error*, as a functional ECO on
release 1.1's routed database (interface notes, section *Status beat*). The
frozen sources stay as release 1.1 has them, and make still rebuilds its
database from them. The RTL, bench and model changes are patches in
``eco/late_framing/`` that ``make eco-source`` applies to a copy under
``build/eco/``. That copy is synthesized with the release's script, and the
layout stage ``eco/late_framing/eco.tcl`` lays the changed registers' cones
into release 1.1's final database. The ECO has a sign-off level of its own,
``signoff/rau_eco.toml``, with the locked limits, a [frozen] table whose
start is release 1.1's final DEF, and goals on the ECO's size.

The change
----------

The RTL patch adds a sticky flag ``late_framing`` in the scheduler. It sets on
a framing error at the ring input that bit 1 of no status still to be
captured will carry, which is an error between passes (rule F2) or one in a
pass whose status is drained, being drained or captured on that very edge.
The status register, on the status gate, captures it into bit 4 at the
drain start. The flag then takes the same cycle's error, else clears, and
reset clears it. The ring port hands the scheduler three new signals
(``framing_error``, ``framing_pass``, ``framing_slot``). In release 1.1,
``u_sched.drain_status[4]`` already exists and is loaded from a tie cell.

The cone
--------

``eco/cone.py`` compares the two synthesized netlists by register name. It
finds one new register (``u_sched.late_framing``), and takes the one listed
changed register (``u_sched.drain_status[4]``, whose D input changes, named
in ``eco/late_framing/registers.txt``). Their fan-in cones in the patched
netlist hold 48 gates, mostly inverters and AO21 gates. The cones end at 29
registers of the ring port and scheduler (frame state and tile index,
input type and valid, the running record, the drain flags), at the reset
synchronizer's output flop and at the ports ``rst_n`` and ``scan_mode``. Each
boundary register has the same output pin and polarity in both synthesis
records, and the script stops where one differs. We stated the cone's size
before the layout run and tightened the level's goals to it: at most 60
cells added, removed or resized (300 were allowed, 0.5% of 58,422), no
start cell moved, and at most 120 nets rerouted (600 allowed).

The layout stage
----------------

* The 48 gates and the flag register go into fill sites beside their
  loads, with every start cell locked. The 183 fill cells under them are
  taken out, and the final stage fills the rows again.
* ``rst_n`` and ``scan_mode`` join through their existing port buffers.
* The tie cell ``u_sched.drain_status[4]$_DFF_P__4999`` is dead and removed.
  Nothing else is removed.
* ``u_sched.drain_status[4]`` stays on ``u_sched.u_status_gate``, which the
  stage confirms, and only its D input changes. The new flop is on the
  free clock in the patched netlist, so it becomes an SDFHx1 on the
  nearest free-tree leaf (``clknet_leaf_165_clk``). Every nearer leaf hangs
  below a clock gate (design review R13).
* The flop enters chain 0, which had 895 flops, between
  ``u_softmax.collect_key[5]`` and ``collect_key[4]`` on that same leaf. The
  chains are now 4 of 896 and 12 of 895 (design review R14). Its scan
  enable is its neighbour's.
* 82 nets are routed again (incremental global route, then detailed
  route), with no router violation. The sign-off counts 87 rerouted nets.

The new ends on the extracted layout, in ps:

.. list-table::
   :header-rows: 1

   * - end
     - setup SS
     - hold FF, func
     - hold FF, shift
   * - ``u_sched.late_framing/D``
     - 167.1
     - 61.2
     - 50.4
   * - ``u_sched.drain_status[4]/D``
     - 521.6
     - 103.0
     - 103.0
   * - ``u_sched.late_framing/SI``
     - 780.9
     - 27.4
     - 27.4
   * - ``u_softmax.collect_key[4]/SI``
     - 728.7
     - 48.8
     - 48.8

No hold repair was needed, so the stage adds no buffer. The stage takes
about two minutes on 8 threads, and the final stage, views and GDS another
eight.

Bench and model
---------------

The bench patch adds run ``late``. It injects an error between passes at
offsets of -1 to 2 cycles from the taking of the last Q beat that starts a
drain. At -1 the same pass must report it. From 0 on either beat may, and
exactly one does. The error of the drain start's own cycle (offset 2) is
the first reported by the next pass. The run also covers an error while
beat 0 waits under ``host_out_ready`` low (the held beat does not change,
and exactly one beat reports the error, R11), a late error in a job's last
pass collected by the closing pass (R12), and a reset of the unit alone
with the flag set, with a pass on the ring and a shard offered through
the reset and in its first cycle (no beat reports the cleared flag). The
model patch keeps the flag beside the status.

Existing checks changed by the bench patch:

* Run ``framing``, pass 11: its status now expects bit 4, because the
  previous pass's masked-tile error arrives after that pass's status beat
  was taken. The bench now tells the model of that error.
* The model's self-check *after framing status* expects ``16'h0011`` for
  the same reason.
* A tile beyond the configured steps of an empty pass now sets bit 4 in
  place of bit 1, because rule F2 marks no record. No run reaches it.

The locked, unpatched bench on the patched RTL (``make eco-locked-bench``)
gives one mismatch: run ``framing``, pass 11, status ``...0011`` against
``...0001``, the beat after the late error. The judge
``eco/locked_bench.py`` was seen to fail on the release RTL with bit 4
stuck at 1, on a log cut before its verdict and on a missing log. On the
patched design, coverage is 98.85% of lines and 98.16% of branches, with
no ECO line uncovered, and the mutant check catches 29 of 30 and 18 of 20.
The three survivors lie in release 1.1's logic. The FIGURE lines of the
workload run are unchanged (16, 16,384 and 256).

Runs that failed
----------------

* The first ECO stage placed three cells partly on sites that no fill
  held, in a halo. The stage now places new cells only on sites that fill
  held.
* The ECO level's final stage runs the release's make rules on the ECO's
  folder, with the release's stages marked as not to be remade. The views
  step runs a make of its own, to which make passes no such mark, and
  that make began to rebuild the whole flow from the patched netlist in
  the ECO's folder. It was stopped at the clock tree, and the ECO's make
  now passes the marks down.
* A first ``make signoff --record`` on a clean checkout was stopped by
  hand after it had rebuilt the release, but its sign-off process went on
  and wrote into the release sign-off folder of the next clean checkout
  at the same path, whose release-level run then refused that folder. The
  ECO level of that second run (record-1.2-clean, commit b9f7d25) rebuilt
  the ECO from the checkout and gave SIGNOFF PASS with 29 passed, rebuilt
  3 of 3 and every recorded figure equal to run eco-record's.
* An early edit to the release's make include, for the two-level sign-off,
  changed the commit that the views' headers name, and the release's LEF
  then differed from its committed copy. The edit was taken back, and the
  top Makefile now runs both levels.

The view check that misses
--------------------------

The views step reads the written constraints back against the source
constraints, and the written ones must lie within 2 ps of the source read
alone at each corner. On the ECO's layout, hold at SS reads 24.77 ps
written against 22.31 ps alone, 2.46 ps apart (release 1.1: 24.77 and
23.27, 1.50 apart)::

    mode   corner check   written   source_both   source_alone   written-alone
    func   ss     hold       24.77         24.77          22.31           2.46
    func   ff     hold        8.96          8.96           8.44           0.52
    FAIL views sdc: func ss hold: written 24.77 ps, source alone at ss 22.31 ps

The source constraints count the port budgets from the register nearest
the mean clock arrival, where sign-off's helper takes each register's
arrival midway between early and late, and with several corners loaded
the register whose worst distance from the mean is least. With both
corners loaded this is still ``u_ring.u_fifo.g_entry[2].flit[203]``, as in
release 1.1, and the written constraints name it. At SS alone it moved
from a register of ``u_qk`` on ``clknet_leaf_2`` to
``u_ring.u_fifo.g_entry[9].flit[237]`` on ``clknet_leaf_9``. The mean itself
moved by less than 0.1 ps (the final stage's arrival report), but with
14,326 registers spread over 17.6 ps of arrival, any change to the layout
can pick another one. The written constraints are 2.46 ps optimistic
against the sign-off's own reading at SS, where hold has 22 ps in hand;
at FF they are 0.52 ps apart.

Run eco-sdc-reference (``make eco-sdc-reference`` on the working build of
commit c9fe3ee, OpenSTA, one corner a session) reads the ECO's layout with
the source constraints alone, and with the written constraints naming the
register that each corner alone chooses in place of theirs. The two
registers at SS have the same midway arrival, 245.41 ps, but
``flit[203]`` arrives 226.86 ps early and 263.97 late, ``flit[237]`` 224.40
and 266.41: the input budgets' hold counts from the early arrival, so the
two readings differ by the 2.46 ps between their early arrivals::

    registers chosen at one corner alone (clock arrivals at that corner)
    func   ss     u_ring.u_fifo.g_entry[9].flit[237]$_DFF_P_/CLK  early 224.40 late 266.41 midway 245.41 ps
    func   ff     u_pv.g_group[1].stage1_coarse[2][0]$_DFF_P_/CLK  early 133.21 late 155.10 midway 144.16 ps
    shift  ss     u_merge.input_valid$_DFF_P_/CLK  early 227.92 late 263.86 midway 245.89 ps
    shift  ff     u_merge.lse_valid[3]$_DFF_P_/CLK  early 133.42 late 153.21 midway 143.31 ps

    mode   corner check    alone  written   ref ss   ref ff   written-alone  ss-alone  ff-alone
    func   ss     setup     50.37    50.37    50.37    50.37            0.00      0.00      0.00
    func   ss     hold      22.31    24.77    22.31    22.58            2.46      0.00      0.27
    func   ff     setup    229.60   230.23   230.34   229.60            0.63      0.74      0.00
    func   ff     hold       8.44     8.96     6.52     8.44            0.52     -1.92      0.00
    shift  ss     setup   6252.67  6252.32  6252.67  6259.26           -0.35      0.00      6.59
    shift  ss     hold      38.67    38.67    38.67    38.67            0.00      0.00      0.00
    shift  ff     setup   6626.02  6625.49  6627.94  6626.02           -0.53      1.92      0.00
    shift  ff     hold      12.43    12.43    12.43    12.43            0.00      0.00      0.00

Three references were read, each for a reason:

* the register that both corners choose, as the release's view scripts
  write it and as release 1.1 handed it off: 2.46 ps at SS hold, over the
  bound;
* the register that SS alone chooses, since sign-off's slow corner sets
  the port budgets' setup: within 1.92 ps in both modes, inside the bound
  by 0.08 ps, with FF hold 1.92 ps pessimistic;
* the register that FF alone chooses, since port hold binds at FF: exact
  at FF in the functional mode, but 6.59 ps off in shift setup at SS.

No single register reads both corners' early and late arrivals as the
source constraints do one corner at a time, and the spread between two
registers of equal midway arrival, here 2.46 ps, is of the size of the
bound. A written file that follows sign-off's reading needs either one
file a corner or a reference chosen on early and late arrival together;
both are changes to the release's view scripts, which this ECO may not
edit, and the 1.92 ps of the second reference is no robust margin. The
written constraints therefore stay as the release writes them, the same
as release 1.1's, and the miss stands in ``signoff/pending`` with these
figures.

The release run
---------------

Run release-1.2 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
clean checkout of commit 1cb4382 in the workspace, 126 minutes on 8
threads, with nothing else running beside it. The top Makefile rebuilt
release 1.1 to GDS and its views, ran the sign-off command on level
``rau`` with the release bars and every own check of the release, then
built the ECO from that rebuild (patched copy, synthesis, ECO stage, fill,
extraction, GDS, views) and ran level ``rau_eco`` with the release bars,
the own checks on the ECO layout and the locked bench on the patched RTL.
Excerpts of its log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rau: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS views sdc: the written constraints read back with the source figures, see build/views/reports/sdc_check.txt
    PASS integration timing ff: every setup, hold and clock-to-output figure of the model within 10 ps of the flat block
    PASS eco-views: the LEF written from the ECO's layout equals views/rau.lef below its header
    signoff 1.6d: rau_eco (block, asap7); logs in build/signoff/eco
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 302 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  bench        14 of 14 items passed, 1314 s
    PASS  gatesim      22 of 22 items passed, 1838 s
    PASS  mutants      2 of 2 items passed, 2152 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rau_eco: 31 passed; not applicable: antenna, levels, faults
    PASS scan_shift build/eco/late_framing/flow/final/rau.v: 16 chains, 14324 of 14326 flops chained, lengths 895 to 896, 1152 shift cycles
    PASS utilization: 56.10% of the core (at most 70%)
    PASS integration pair ff: setup and hold of every ring hop between abutted instances are met
    FAIL views sdc: func ss hold: written 24.77 ps, source alone at ss 22.31 ps
    PASS eco-locked-bench: 10 runs, 1 mismatched status beats, each with bit 4 alone, in the first status beat after a late framing error

Both levels gave SIGNOFF PASS with the release bars. The record check
found every figure of ``runs/signoff.csv`` again, release 1.1's (record-1.1)
and the ECO's (eco-record), so the rows stand as recorded; the rebuilt
check found release 1.1's LEF and both levels' timing models equal to the
committed ones, so ``make views-commit`` and ``make eco-views-commit`` had
nothing to change. Every own check passed on both layouts but the views'
read-back of the written constraints on the ECO's, which failed as in
eco-record and stands in ``signoff/pending``; ``make signoff`` therefore
ended with an error. ``make eco-sdc-reference`` and ``make eco-picture`` on
the same checkout gave the table of the section above and the cone
picture below, byte for byte.

Before and after
----------------

Release 1.1's figures are those of its sign-off on this machine's rebuild,
whose final DEF is byte for byte release 1.1's (SHA-256 bd23a72ed386). The
ECO's are those of run eco-record, ``signoff run signoff/rau_eco.toml
--record`` on the working build of commit 234a545 at 8 threads, which gave
SIGNOFF PASS with 30 passed (frozen 7 of 7, equiv, rtl, gatesim on both
netlists, goals 8 of 8, rebuilt 3 of 3). Power by group is ``make
power-report`` and ``make eco-power-report`` on those two runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - cells, cell area
     - 58,422, 9,948.7 um2
     - 58,470, 9,953.3 um2
   * - combinational cells, registers
     - 36,471, 14,325
     - 36,518, 14,326
   * - setup at SS
     - +56.4 ps
     - +56.4 ps
   * - hold at FF, func and shift
     - +6.9 ps, +6.9 ps
     - +7.1 ps, +7.1 ps
   * - hold at SS
     - +22.4 ps
     - +21.9 ps
   * - register clock skew, port registers from the mean
     - 17.7 ps, 10.1 ps
     - 17.5 ps, 10.0 ps
   * - clock tree, registers, combinational logic (mW at TT)
     - 4.449, 6.192, 3.726
     - 4.450, 6.194, 3.727
   * - standard cells, total power
     - 15.409 mW, 25.588 mW
     - 15.413 mW, 25.592 mW
   * - standard-cell leakage at SS
     - 0.684 mW
     - 0.685 mW
   * - static drop VDD / VSS
     - 0.91% / 0.84%
     - 0.91% / 0.84%
   * - wire length
     - 412,522 um
     - 413,596 um

From the ECO level's sign-off::

    PASS  frozen       7 of 7 items passed, 610 s
    PASS  equiv        6 of 6 items passed, 1679 s
    PASS  gatesim      22 of 22 items passed, 4572 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 5 s
    SIGNOFF PASS rau_eco: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... cell_area_um2=9953.3 wire_length_um=4.136e+05 power_mw=25.592
      setup_slack_ns=0.056403 hold_slack_ns=0.007073 ... eco_cells_changed=50

The own checks on the ECO layout (``make eco-checks``) pass: asynchronous
flops, SLVT share (10.7% of 58,470 cells), the scan shift through 16
chains of 895 to 896 flops, the four-state reset on the RTL and both
netlists, the floorplan check with its chain rules on the ECO's placement,
engine stages and fanout, clock skew and SRAM leads at SS and FF,
latencies, final utilization (56.10%), and the acceptance of the views
against flat timing and the abutted ring hop. The view check above is the
one that fails. The locked bench on the patched RTL passes its judge.

Not checked
-----------

* The stage's retry of a detailed route that stops on an untouched net
  was never triggered.

Pictures
--------

.. figure:: release_1_2_eco_cells.png
   :width: 600

   The ECO's 49 cells (green) on its placement, around the cone, drawn by
   ``make eco-picture``. The cone spans the ring port's framing registers
   in the west and the scheduler's drain flags further east.

.. figure:: release_1_2_block.png
   :width: 600

   The ECO layout as routed (``flow/picture.tcl`` on the ECO's final DEF).
