Pass numbers in the CONFIG flit and the short record
====================================================

.. figure:: pass_number_block.png
   :width: 600

   The compact part's layout of the RTL with pass numbers and the short
   record (final DEF SHA-256 95dc82a1b10b, RTL of ff8feca with the late
   framing patch of 74bfbbd), drawn by ``make compact-picture``. The
   README's picture is the base level's, drawn by ``make readme-picture``.

Two faults were left in the ring port after the pass-start repair, in
release 1.1's RTL and in the late framing function alike, so in all four
levels. A pass start lost upstream where no KEY_TILE could show it (after a
closing pass, after a pass not open at the instance, as the first pass start
after the instance's reset, or a closing pass lost whole) left no trace, and
the next pass took its number and shard and was reported valid with wrong
results. The credit hold that kept a pass start opening no pass from bringing
a second one with it applied to every pass start whose CONFIG had not yet
arrived, so a pass start whose CONFIG came among the last 9 flits of the
previous tile, or between the passes, waited a credit round trip of 9 cycles
where the ring link promises one.

The mend (ff8feca, late framing patch 74bfbbd):

- The host writes each pass's number into its CONFIG flit (bits
  ``[143:128]``). The ring port keeps the gap between that number and its
  own count of pass starts with the copy. A gap of 1 to 15 counts that many
  lost pass starts, which leave a gap in the numbers and use up their shards
  before the pass reads Q. A number behind the count, or more than 15 ahead,
  makes the configuration invalid, so no pass is reported valid under
  another pass's number or shard (rules G1 to G3 of *ORUST-RAU ring link*).
- A pass start that opens no pass takes a short record while the record of
  the pass before it is held. Its shard is released once that pass has left
  compute, and its 529 beats follow that pass's drain. The next pass start
  then still finds the next record, so the credit hold for a pass start that
  opens no pass applies only while the short record is held (rules A2 to A4).

Bench and models
----------------

Run ``starts`` gained seven cases, each also runnable alone:
``closing_lost_start``, ``closing_lost``, ``reset_lost_start``,
``unopened_lost_start``, ``number_behind``, ``late_config_rate`` and
``short_record``. Every CONFIG that the bench sends carries the host's
number, and the bench's model counts numbers and shards by the new rules.
On the RTL before the mend (fbf5196) every new case fails, for example::

    closing_lost_start: pass 2 beat 0 (... pass 3): got ...0002000000010001 expected ...0003000000010001
    closing_lost:       pass 1 beat 0 (... pass 2): got ...0001000000010001 expected ...0002000000010001
    reset_lost_start:   pass 0 beat 0 (... pass 1): got ...0000000000010001 expected ...0001000000010001
    late_config_rate:   pass start with its CONFIG at position 256 of the last tile waited 9 cycles for credit, not 1
    short_record:       1 of 2 timed flits arrived after 2000 cycles

In each of the first three the next pass is reported valid (bit 0) under
the lost pass's number, as it is in ``unopened_lost_start``. With the mend every bench run passes on the RTL
(14 of 14 items, 270 s), and the late framing level's runs, its locked
bench and the patched model's self-check pass as well.

Two outcomes of earlier cases changed. An early KEY_PASS, which is a
framing error, now takes the short record and is reported invalid with
bit 2, where it took no record before (cases ``skipped`` and the framing
run's early pass start), so those cases no longer reach rule A4. The last
part of ``short_record``, two closing passes in a row, now does: the pass
start behind them finds no record and leaves a gap.

The message model counts pass numbers and shards, carries the number in
each CONFIG (modulo 8, gap limit 3) and holds the short record. ``make
model`` passes at three sizes, and ``make model-broken`` finds a valid
pass on another pass's shard in a 66-step trace when the number is
ignored, and a pass start with no free record in a 258-step trace when the
hold is removed (section Protocol models of the ring link note has the
runs and what the model leaves out).

Layouts
-------

Each level was laid out again with its own scripts on the working build,
base and grade side by side at 6 and 4 threads, then the compact part at 6
and the ECO at 4. The flow's stage reports (setup at SS and hold in ps,
placed cells):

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
     - -27.8
     - +16.4
     - +50.6
     - +52.2
     - +51.8
     - +10.7
     - 58,943
   * - ``rau_eco``
     - as ``rau``
     -
     -
     -
     - +51.8
     - +10.6
     - 59,011
   * - ``rau_1200`` (833 ps)
     - -58.1
     - +2.4
     - +16.3
     - +25.2
     - +21.5
     - +10.2
     - 64,118
   * - ``rau_compact``
     - -65.7
     - +25.5
     - +68.5
     - +68.6
     - +68.6
     - +10.1
     - 59,002

Every level routed with no overflow, and each ran the flow's own ECO
stage as before. The pins of ``rau`` follow ``views/rau.lef``, whose LEF
the ECO and the grade keep; their written LEFs equal it below the header.

ECO size. The late framing flag's cone takes the drain start, which now
also starts the short record's drain, and grew from 47 to 67 gates::

    cone: 1 new and 1 changed registers, 67 gates, 38 boundary registers, ports and macros
    cells added 68
    cells removed 234 (1 dead, 233 fill)
    nets rerouted 109

The goal for changed cells was tightened to the old cone (60), so it is
now 80 (67 gates, the flag, the dead tie cell and ten repair cells), well
inside the 300 cells that the change was given; the net bound of 120
stays. The sign-off command counts 114 rerouted nets where the stage's
log gives 109. The dead tie cell is ``u_sched.drain_status[4]$_DFF_P__5191`` in
the new base layout.

Sign-off
--------

Each level was signed off with ``--record`` on the working build, one
run at a time, followed by its own checks (figures in
``runs/signoff.csv``)::

    SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rau_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rau_1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rau_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The base level's own checks failed once, on the latency bench::

    FAIL latency RTL: the bench ran out of time
    FAIL latency RTL: u_qk: 0 sums timed, at least 512 needed

That bench filled the CONFIG's unused bits with random data, which now
hold the pass number, so its pass was taken as an invalid configuration
and no step was computed. It now writes number 0 for its first pass
(6be4545), and ``make check-latency`` passed on the base level's RTL and
netlist (8 and 8 cycles, ring 4 cycles). The ECO level, the grade and the
compact part ran their own checks after that commit, and every one
passed: scan shift, four-state reset, SLVT share, engine stages and
fanout, clock tree, latency, utilization, floorplan, views against flat
timing and the abutted ring hop at SS and FF, on the compact part the
spare cell check, and on the ECO level the locked bench and the patched
model's self-check (22 passes, 6,378 checks). The ECO's frozen check
found no change to ports, pins, outline, placement or clock tree.

The worst setup path of ``rau`` at SS runs from the ring input register
to the copy's mask class (``u_ring.ring_input_data[8]`` to
``u_ring.u_pass.copy_partial``), which now shares its input bits with the
gap's subtractor. Before and after, from the sign-off command's figures
(SS setup in ps, worst hold in ps, power on the workload at TT in mW,
placed cells, wire in um):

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
     - repair-record2-rau
     - +75.9
     - +8.7
     - 25.20
     - 58,134
     - 409,371
   * - ``rau``
     - number-record-rau
     - +55.0
     - +8.5
     - 24.51
     - 59,115
     - 416,560
   * - ``rau_eco``
     - repair-record2-eco
     - +75.8
     - +8.3
     - 25.21
     - 58,181
     - 410,177
   * - ``rau_eco``
     - number-record-eco
     - +55.0
     - +9.1
     - 24.51
     - 59,182
     - 417,469
   * - ``rau_1200`` (833 ps)
     - repair-record2-grade
     - +23.8
     - +7.7
     - 28.15
     - 61,265
     - 422,489
   * - ``rau_1200`` (833 ps)
     - number-record-grade
     - +21.1
     - +8.4
     - 28.36
     - 64,289
     - 423,108
   * - ``rau_compact``
     - repair-record2-compact
     - +68.0
     - +10.4
     - 24.89
     - 59,822
     - 440,520
   * - ``rau_compact``
     - number-record-compact
     - +76.0
     - +8.1
     - 25.16
     - 59,303
     - 439,725

The mend adds some 70 registers and their logic to the ring port and
the scheduler; the rest of each change comes from placing and routing a
changed netlist anew, which was not traced by group. The mutant check on
``rau`` caught 29 of 30 and 18 of 20 control mutants; the three survivors
are those of earlier runs (*The whole sign-off*, section Mutant
survivors).

``.ci/run`` with an empty HOME on a clean clone of f2b39a8 passed 25 of 25
steps in 11 minutes (run number-ci).

What was not run
----------------

- No ``make signoff`` from a clean checkout: the sign-off runs above are on
  the working build, and the release bars were not applied.
- The base level's own checks were not rerun as a whole after the latency
  bench's fix; ``make check-latency`` alone was.
- The message model does not check the rate of a pass start whose CONFIG
  comes late in the last tile (the bench's case late_config_rate does),
  and its size with two resets judges no pass numbers or shards.
- The layouts of the pass-start repair (views of 143a105) hold the RTL
  before the pass numbers and no longer rebuild from this tree.
