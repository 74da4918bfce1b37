Hand-off constraints one file a corner, and in-pass framing errors (release 1.2.1)
==================================================================================

Release 1.2.1 changes the view writer and the ECO's bench, and nothing in
either level's database. Release 1.2 signed off both levels, but one own
check missed on the ECO layout: its written functional constraints read
24.77 ps of hold at SS, against 22.31 ps for the source constraints read
with SS alone, where the views check allows 2 ps (record *The late framing
ECO on release 1.1*, section *The view check that misses*).

Cause and fix
-------------

The source constraints count every port budget from the register nearest
the mean clock arrival at the corners that are loaded. Release 1.2's writer
loaded SS and FF together and wrote the register that they chose together
into one file for both corners. Sign-off reads one corner at a time, and
each corner alone may choose another register. On the ECO layout the two
choices at SS, ``u_ring.u_fifo.g_entry[2].flit[203]`` (both corners) and
``u_ring.u_fifo.g_entry[9].flit[237]`` (SS alone), have the same midway
arrival, 245.41 ps, but early arrivals of 226.86 and 224.40 ps. The input
hold budgets count from the early arrival, hence the 2.46 ps.

The views step now writes one file for each mode and corner
(``rau_func_ss.sdc``, ``rau_func_ff.sdc``, ``rau_shift_ss.sdc``,
``rau_shift_ff.sdc``). The session that times the source constraints at a
corner alone is the one that writes that corner's file, with the register
that it measured. Each file is then read alone at its corner, and its worst
setup and hold slack must lie within 2 ps of the source's at that corner.
The integration check reads the file of each corner, and the integration
notes give which file the top reads in each analysis view.

Only ``flow/views_sdc.tcl``, the view rules of ``flow/flow.mk``,
``scripts/views.py`` and the integration check's rules changed. The view
header names the last commit of the view sources, so the committed LEF and
timing models of both levels have a new first line (commit 3c88169). Below
it they are byte for byte those of release 1.2.

Read-back
---------

Worst slack in ps, the written file read alone at the corner against the
source constraints read alone there. Before is release 1.2's single file
for both corners, on the clean rebuild of b9f7d25 (run record-1.2-clean,
whose layouts release-1.2 rebuilt byte for byte). After is the file of
each corner, on the working build of 3c88169 and again in run
release-1.2.1.

.. list-table:: Release 1.1 layout (``rau``)
   :header-rows: 1

   * - mode, corner, check
     - source
     - written before
     - difference before
     - written after
   * - func SS setup
     - 50.37
     - 50.37
     - 0.00
     - 50.37
   * - func SS hold
     - 23.27
     - 24.77
     - 1.50
     - 23.27
   * - func FF setup
     - 229.52
     - 230.30
     - 0.78
     - 229.52
   * - func FF hold
     - 8.27
     - 8.96
     - 0.69
     - 8.27
   * - shift SS setup
     - 6257.80
     - 6258.36
     - 0.56
     - 6257.80
   * - shift SS hold
     - 33.11
     - 33.11
     - 0.00
     - 33.11
   * - shift FF setup
     - 6629.18
     - 6628.77
     - -0.41
     - 6629.18
   * - shift FF hold
     - 12.45
     - 12.45
     - 0.00
     - 12.45

.. list-table:: Release 1.2 layout (``rau_eco``)
   :header-rows: 1

   * - mode, corner, check
     - source
     - written before
     - difference before
     - written after
   * - func SS setup
     - 50.37
     - 50.37
     - 0.00
     - 50.37
   * - func SS hold
     - 22.31
     - 24.77
     - 2.46
     - 22.31
   * - func FF setup
     - 229.60
     - 230.23
     - 0.63
     - 229.60
   * - func FF hold
     - 8.44
     - 8.96
     - 0.52
     - 8.44
   * - shift SS setup
     - 6252.67
     - 6252.32
     - -0.35
     - 6252.67
   * - shift SS hold
     - 38.67
     - 38.67
     - 0.00
     - 38.67
   * - shift FF setup
     - 6626.02
     - 6625.49
     - -0.53
     - 6626.02
   * - shift FF hold
     - 12.43
     - 12.43
     - 0.00
     - 12.43

Every written file now reads exactly what the source reads at its corner,
on both layouts. ``make eco-sdc-reference`` now reads each corner's file
at both corners. Read at the wrong corner, the ECO layout's SS file gives
FF hold 1.92 ps lower than the source, and its FF file gives shift setup
at SS 6.59 ps higher, the figures of run eco-sdc-reference. A top that
reads one file for every corner is therefore off by up to 6.59 ps.

``make views-test`` had stopped working when the ring pins were placed in
pairs (run route-ring-pins), since when the west edge's pins are FIXED.
Its damaged DEF moved the first west pin by matching ``PLACED``, so the
copy was left unchanged, the LEF check passed it and the test stopped. No
target ran the test, so nothing showed it. The
pattern now takes either status, the test requires that the copy was
changed, and ``make signoff`` runs the test with the other own checks. It
fails as it must on a moved pin, a fast model equal to the slow one, a
written setup slack changed by 1 ns, a missing figure file and a missing
stage field.

In-pass framing errors
----------------------

Run ``late`` drove framing errors between passes only. Such an error marks
no record, so it never reaches the ``drain_go`` term of ``status_taken`` in
the scheduler, which is what makes an in-pass error in the drain start's
cycle late. The bench patch adds three cases. In each, pass N computes one
step and masks its second tile, which the bench holds back and then sends
without its first flit, so the value flit that comes first is a framing
error where a tile start must come:

* while beat 0 of N waits under ``host_out_ready`` low;
* after beat 0 of N is taken, while N's drain goes on;
* in the cycle of N's drain start.

The drain start's cycle can't be seen at the ports. The bench takes it
from two timings that it measures in the same run: the lead of the status
beat over the first error between passes that went to the next pass, and
the lead of the status beat over the computed tile in the held-beat case.
After the case it requires that the error arrived exactly that lead ahead
of N's status beat, so a change in either timing fails the run.

In the first and third cases the bench accepts bit 1 in N's beat, with
N's results as a damaged pass gives them, or bit 4 in the beat of N + 1
with N's results intact. After beat 0 is taken only bit 4 of N + 1 is
allowed. Every case requires that exactly one beat reports the error, and
the run prints which outcome occurred:

From run release-1.2.1, bench on the patched RTL (``run.test=late.log``)::

    late framing outcomes, error between passes near a drain start: 2 in bit 4 of pass N, 1 in bit 4 of pass N+1
    late framing outcomes, error between passes while a status beat is held: 0 in bit 4 of pass N, 1 in bit 4 of pass N+1
    late framing outcomes, error in pass N in its drain start's cycle: 0 in bit 1 of pass N, 1 in bit 4 of pass N+1
    late framing outcomes, error in pass N while its status beat is held: 0 in bit 1 of pass N, 1 in bit 4 of pass N+1
    late framing outcomes, error in pass N after its status beat is taken: 0 in bit 1 of pass N, 1 in bit 4 of pass N+1
    BENCH PASS

The sign-off's gate simulation of the same run gives the same five lines
and BENCH PASS on the synthesized and on the final netlist of the ECO,
from each of its four starts (three random seeds and all ones), 22 of 22
items passed.

Every in-pass point landed in bit 4 of N + 1 on this RTL, so the bench's
path for bit 1 of N is not exercised by the committed runs. It was tried
once, in a scratch copy of the bench that sent the error one cycle early:
that pass matched as damaged, and only the check of the drain start's
cycle failed, as it must.

``make eco-late-bench-test`` copies the patched RTL, removes ``drain_go``
from ``status_taken`` with sed (a hand edit in a scratch folder, not a
design change) and runs run late alone on it. The run must fail, on that
error alone:

From ``make eco-late-bench-test`` on the release run's checkout, after
the run (``run.test=late.log`` of the scratch copy)::

    BENCH FAIL 133792: pass 14: late error queued at edge 125399 reported by no status beat
    late framing outcomes, error in pass N in its drain start's cycle: 0 in bit 1 of pass N, 0 in bit 4 of pass N+1
    failures of one kind: 1 x pass : late error queued at edge  reported by no
    BENCH FAIL (1 errors)
    PASS eco-late-bench-test: run late fails on the patched RTL without the drain start's term of the late flag

The target also stops if sed finds no term to remove. Its judge was seen
to fail once each on a passing log, a missing log and a log with a second
kind of failure, on hand-made copies of the log.

The throughput run's FIGURE lines are unchanged (lanes 16, step_cycles
16384, masked_step_cycles 256), and the locked, unpatched bench on the
patched RTL still mismatches only in bit 4 of the first beat after a late
error (``make eco-locked-bench``, 10 runs, 1 mismatched status beat).

The release run
---------------

Run release-1.2.1 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
on a clean checkout of fd6c18e in the workspace, with nothing else
running. It rebuilt release 1.1 to GDS and views, then the ECO from that
rebuild, and exited 0 after 127 minutes::

    SIGNOFF PASS rau: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS views sdc: each written file reads back within 2 ps of the source constraints at its corner, see build/views/reports/sdc_check.txt
    PASS views-test: the view checks failed on a moved pin, a fast model equal to the slow one, a changed slack and a missing stage field, and on missing files
    PASS  frozen       7 of 7 items passed, 505 s
    PASS  bench        14 of 14 items passed, 1311 s
    PASS  gatesim      22 of 22 items passed, 2486 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rau_eco: 31 passed; not applicable: antenna, levels, faults
    PASS eco views: every view check passed on the ECO's layout
    PASS eco-locked-bench: 10 runs, 1 mismatched status beats, each with bit 4 alone, in the first status beat after a late framing error

The FAIL lines that ``views-test`` prints in the log are those of its
damaged inputs. Both levels' record checks found every row of
``runs/signoff.csv``, so no figure changed and the file was not renewed.
The rebuilt checks found the committed LEF and timing models equal on both
levels (3 of 3 each), and ``signoff/pending`` is empty.

The final DEF of each level is byte for byte that of release 1.2's
layouts as rebuilt from a clean checkout of b9f7d25 (run
record-1.2-clean); no file that the layout stages read changed between
b9f7d25 and 1cb4382. The GDS merge stamps the run's time into its
BGNLIB and BGNSTR records, so two merges of one layout differ in those
bytes. ``make layout-digest`` (``scripts/layout_digest.py``) hashes the
GDS with those dates zeroed. It stops on a stream that ends inside a
record, and gives another digest for the other level's GDS.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.2 (record-1.2-clean)
     - release 1.2.1 (release-1.2.1)
   * - ``rau`` final DEF, SHA-256
     - bd23a72ed386
     - bd23a72ed386
   * - ``rau`` GDS, digest without dates
     - 562f0f76cbbd
     - 562f0f76cbbd
   * - ``rau_eco`` final DEF, SHA-256
     - 4ee3c710fd97
     - 4ee3c710fd97
   * - ``rau_eco`` GDS, digest without dates
     - 94e7bf9ee8ad
     - 94e7bf9ee8ad

Both layouts are release 1.2's, so the pictures of the record *The late
framing ECO on release 1.1* hold for this release.

Not checked
-----------

* The bench's acceptance of bit 1 of pass N for an in-pass error is not
  exercised by any committed run, since this RTL reports every in-pass
  point in bit 4 of N + 1.
* The drain start's cycle is located from timings measured in the run,
  which assumes that the drain start leads the status beat by the same
  count for an empty and a computed pass. A change there fails the run
  rather than testing another cycle.
* The stage's retry of a detailed route that stops on an untouched net
  was never triggered.
* The SRAM views are typical only.
