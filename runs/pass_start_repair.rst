The pass-start repair: four levels laid out again
=================================================

.. figure:: pass_start_block.png
   :width: 600

   The compact part's layout of the repaired RTL (final DEF SHA-256
   92c5f1d6aff8, commit 143a105), drawn by ``make compact-picture``. The README's picture
   is the base level's, drawn by ``make readme-picture``.

Four faults of the ring port and the scheduler lost passes, or reported
wrong results as valid, on inputs that the documents allow. A closing pass
let the next job's first pass start arrive with both pass records busy, so
it was skipped with no flit lost. A pass start that took no record took no
Q shard, so every later pass computed on the shard before its own. A whole
computed tile lost upstream was replaced by the next tile, and the pass
drained as valid before the loss could show at its end. A pass start lost
upstream left no gap in the pass numbers and no shard used. The faults
were in release 1.1's RTL and in the late framing function alike, so in
all four levels.

The repair is in the RTL (commit f202dac) and in the late framing patch
(2bc3117):

- While the next-pass copy cannot open a pass and the other record is
  held, the ring port grants one flit past the running tile, and one flit
  at a time while no pass is open, until a usable CONFIG arrives or the
  record is freed (rule A2 of *ORUST-RAU ring link*).
- A pass start that finds no record, and a KEY_TILE in or after a pass's
  last tile, which shows a lost pass start, take a pass number and are
  counted into the next record. The scheduler releases one loaded shard
  for each before that pass reads Q (rules A4 and F6).
- A pass drains only once it has ended, so a lost tile always reaches bit
  1. The late framing flag then takes every framing error outside a pass,
  and its status-taken term, which could no longer be true, left the patch.

The bench gained run ``starts``, which drives the four inputs of the
faults in turn (each also alone: ``closing``, ``skipped``, ``lost_tile``,
``lost_start``), and run ``framing`` checks the repaired drain and shard
rules in two of its cases. On the unrepaired RTL every one of these runs
fails, for example::

    lost_tile:  BENCH FAIL 44935: status beat of pass 0 taken before the pass ended
    lost_start: pass 1 beat 0: got ...0001000000010001 expected ...0002000000010001

The message model now sends closing passes; with the old admission rule it
finds a pass start with no free record in a 160-step trace (*ORUST-RAU
ring link*, section Protocol models). A review of the repair by cases
found two losses that it does not cover, a pass start lost after a pass
that is not open and a closing pass lost whole (R21 and R22 of the design
review); they stay listed as known weaknesses.

Layouts
-------

Each level was laid out again with its own scripts on the working build,
8 threads, and every stage repeats exactly: the base level's flow at 5
threads gave the same final DEF (7e4436f9aebb) as at 8.

Pins (run repair-pins). The first layout of ``rau`` from the new netlist
moved 277 south-edge pin shapes, since the tool's pin placer follows the
netlist, and the ECO's LEF check failed::

    FAIL eco-views: the LEF of rau_eco differs from views/rau.lef

The top's floorplan uses release 1.1's LEF, so the base level now places
every pin as ``views/rau.lef`` gives it (``flow/footprint.tcl``), as the
grade already did. Its LEF then equals the released one below the header,
and so do the ECO's and the grade's.

Compact skew (run repair-compact-skew). The compact layout routed to a
register skew of 27.8 ps at SS, over the tree's bound of 25 ps::

    FAIL clock_tree ss: register skew 27.8 ps, more than 25 ps

The earliest registers (206.4 ps against a mean of 222.6 ps) sit behind
``u_merge.u_lse_add``'s stage gate, an ICGx8DC, which the ECO stage's skew
step could not resize: its size pattern left out the DC sizes, and the
compact level set no skew target. With the target of 22 ps that the grade
uses and the DC sizes taken, the step gave::

    u_merge.u_lse_add.g_stage_gate[1].u_gate.u_macro: ICGx8DC_ASAP7_75t_SL to ICGx2_ASAP7_75t_SL, skew 25.1 ps
    u_sched.u_count_gate.u_macro: ICGx8DC_ASAP7_75t_SL to ICGx2_ASAP7_75t_SL, skew 24.0 ps
    register skew at SS: 27.8 to 21.0 ps

Compact clock slew (run repair-compact-slew). The two ICGx2 gates each
drive 32 registers, and the compact sign-off (first record run) failed
clocks on them::

    slew/func/TT: 65.624 ps (at most 60), u_merge.u_lse_add.sum[10]$_DFF_P_/CLK; 62 of 14407 pins over

The project's clock tree check reads skew and spread only, so it had
passed. The ECO stage times SS and FF alone; on the compact database the
same pin read 96.3 ps at SS against 65.6 ps at TT. The skew step now
refuses a size that gives any register of the leaf more than 60 ps clock
slew at SS (about 41 ps at TT), and passes over a leaf that no size
improves instead of stopping (143a105). It then chose::

    u_merge.u_lse_add.g_stage_gate[1].u_gate.u_macro: ICGx8DC_ASAP7_75t_SL to ICGx4DC_ASAP7_75t_SL, skew 25.1 ps, slew 50.7 ps
    u_sched.u_count_gate.u_macro: ICGx8DC_ASAP7_75t_SL to ICGx4DC_ASAP7_75t_SL, skew 24.0 ps, slew 49.3 ps
    register skew at SS: 27.8 to 21.0 ps, clock slew 51.4 ps (bound 60.0)

and the sign-off read 34.4 ps at TT. A first try with the bound set to
the worst slew before the step (39.2 ps at SS) kept the gate at
ICGx6p67DC and stopped at 25.0 ps of skew, on the tree's bound. The
``rau`` and ``rau_1200`` ECO databases came out byte-equal with the new
step, since neither moves a leaf past its bound.

ECO equivalence (run repair-eco-equiv). The ECO level's first record run
failed equiv after 26 minutes::

    registers: 1 of 14342 registers' next states are undecided: u_merge.u_log_scale.stage1_high_product[21]

The ECO lays the patched cones into the base layout, so its final netlist
keeps the base synthesis's multiplier, while the check compares it with a
separate synthesis of the patched copy. That synthesis timed another
critical path (the patches change the scheduler) and built the multiplier
in another structure, which the proof did not close. Synthesis now writes
the choices of each build, and the ECO's synthesis follows the base
build's (cb8e02d, 08885b9): 341 of 354 operators came out as in the base,
and ``signoff run signoff/rau_eco.toml --only equiv`` passed all 6 items in
46 s. The cone grew from 44 to 47 gates. The locked bench had also failed
after the first record run; its judge passes on the logs that remain in
the build folder (one status beat with bit 4 alone, run ``starts``), the
output of the failing call was not kept, and the cause is not known. It
passed after the second record run.

The ECO level's cone is now 47 gates and the flag register; its tie cell
is named ``u_sched.drain_status[4]$_DFF_P__5426`` in the new base layout,
and ``signoff/rau_eco.toml`` lists it.

Sign-off
--------

Each level was signed off with ``--record`` on the working build, one
run at a time, followed by its own checks (figures in
``runs/signoff.csv``). The first record runs, on the views of e307fc8::

    SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rau_1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL rau_compact: 28 passed; failed: clocks (slew 65.6 ps at TT, at most 60, u_merge.u_lse_add.sum[10] behind the resized ICGx2)
    SIGNOFF FAIL rau_eco: 29 passed; failed: equiv (1 register undecided); eco-locked-bench failed too

The second, on the views of 143a105 (runs repair-record2-compact, -eco,
-rau and -grade)::

    SIGNOFF PASS rau_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rau_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rau_1200: 30 passed; not applicable: antenna, levels, faults, record

The layouts of ``rau`` and ``rau_1200`` did not change (final DEFs
7e4436f9aebb and 8c18cb2f0220), their committed views changed in the
header line only, and their second runs recorded the same figures.

In the second runs every own check passed on all four levels: scan shift, four-state reset,
SLVT share, engine stages and fanout, clock tree, latency, utilization,
floorplan, views against flat timing and the abutted ring hop at SS and
FF, on the compact part the spare cell check, and on the ECO level the
locked bench and the patched model's self-check (``make eco-model-check``,
17 passes and 6,364 checks). The ECO level's cone changed 49 cells and
rerouted 86 nets (bounds 60 and 120), and its frozen check found no change
to ports, pins, outline, placement or clock tree. Before and after, from the
sign-off command's figures (SS setup in ps, worst hold in ps, power on the
workload at TT in mW, placed cells, wire in um):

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
     - record-1.1
     - +56.4
     - +6.9
     - 25.59
     - 58,422
     - 412,522
   * - ``rau``
     - repair-record-rau
     - +75.9
     - +8.7
     - 25.20
     - 58,134
     - 409,371
   * - ``rau_eco``
     - eco-record
     - +56.4
     - +7.1
     - 25.59
     - 58,470
     - 413,596
   * - ``rau_eco``
     - repair-record2-eco
     - +75.8
     - +8.3
     - 25.21
     - 58,181
     - 410,177
   * - ``rau_1200`` (833 ps)
     - grade-record
     - +11.1
     - +8.3
     - 27.53
     - 57,875
     - 415,011
   * - ``rau_1200`` (833 ps)
     - repair-record-grade
     - +23.8
     - +7.7
     - 28.15
     - 61,265
     - 422,489
   * - ``rau_compact``
     - compact-record
     - +63.3
     - +8.9
     - 25.01
     - 59,726
     - 446,915
   * - ``rau_compact``
     - repair-record2-compact
     - +68.0
     - +10.4
     - 24.89
     - 59,822
     - 440,520

The slack moved by more than the repair's few gates would explain, since
each layout was placed and routed anew from a changed netlist. The base
level's SLVT share rose from 10.7% to 15.8% and its power fell by
0.39 mW; the grade's power rose by 0.62 mW with 3,390 more placed cells,
which were not traced by group. 

What was not run
----------------

- No ``make signoff`` from a clean checkout: the sign-off runs above are on
  the working build. The release bars were not applied. ``.ci/run`` on a
  clean checkout of 58bc7bf passed 25 of 25 steps in 14 minutes.
- Release 1.3's layouts (ccb604f) and release 1.4's compact layout hold the
  unrepaired RTL and no longer rebuild from this tree.
- The message model does not count pass numbers or shards, so rule F6 is
  checked by the bench alone.
