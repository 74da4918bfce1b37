Release 1.3: the 1.2 GHz grade with release 1.2.1
=================================================

Release 1.3 adds the sign-off level ``rau_1200``, release 1.2's function
laid out again at 833 ps in release 1.1's footprint, beside the two levels
of release 1.2.1. How the grade was closed, with its paths, flavours,
power and a table against release 1.2, is in the record *The 1.2 GHz
grade, rau_1200*. This record gives the release run.

.. figure:: grade_1200_block.png
   :width: 600

   The grade's routed layout (final DEF SHA-256 6ff773c34d80, which this
   run rebuilt), drawn by ``make grade-picture`` in run grade-skew.

The release run
---------------

Run release-1.3 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
clean clone of commit ccb604f in the workspace, with an empty build folder
and nothing else running. It built the SRAM timing libraries and the
patched source, then release 1.1 to GDS and views with the grade's layout
built beside it, then the ECO from the release 1.1 rebuild, and then the
grade's views and sign-off. It exited 0 after 104 minutes (572 minutes of
processor time). Excerpts of the log::

    SIGNOFF PASS rau: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS views sdc: each written file reads back within 2 ps of the source constraints at its corner, see build/views/reports/sdc_check.txt
    PASS  frozen       7 of 7 items passed, 207 s
    PASS  gatesim      22 of 22 items passed, 1221 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rau_eco: 31 passed; not applicable: antenna, levels, faults
    PASS eco views: every view check passed on the ECO's layout
    PASS views-rtl-test: the check failed on a scheduler that drops status bit 4 and on a missing folder
    PASS eco-locked-bench: 10 runs, 1 mismatched status beats, each with bit 4 alone, in the first status beat after a late framing error
    PASS views rtl: 26 RTL files of build/eco/late_framing/source/design.json in build/grade_1200/views/rtl, in compile order in files.f, and 1 macro model of signoff/rau_1200.toml in build/grade_1200/views/model, each equal to its source
    PASS grade-views: the LEF written from the grade's layout equals views/rau.lef below its header
    PASS  frozen       4 of 4 items passed, 183 s
    PASS  bench        14 of 14 items passed, 654 s
    PASS  gatesim      22 of 22 items passed, 1258 s
    PASS  power        3 of 3 items passed, 1393 s
    PASS  ir           2 of 2 items passed, 1463 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rau_1200: 31 passed; not applicable: antenna, levels, faults
    PASS vt_share build/grade_1200/flow/final/rau.v: SLVT 12.9% of 57875 standard cells (limit 32%): LVT 12597, RVT 37835, SLVT 7443
    PASS engine_pipeline: every stage within 50.0 ps and no register over 24 loads
    PASS clock_tree ss: skew, spread about the mean and every SRAM clock lead within bounds
    PASS clock_tree ff: skew, spread about the mean and every SRAM clock lead within bounds
    PASS integration pair ss: setup and hold of every ring hop between abutted instances are met
    PASS integration pair ff: setup and hold of every ring hop between abutted instances are met
    PASS grade views: every view check passed on the grade's layout

The FAIL lines in the log are those of the negative tests (``views-test``
and ``views-rtl-test`` on their damaged inputs) and the expected miss of
the locked, unpatched bench on the ECO's RTL (``rau_eco_locked``: bit 4
of the first status beat after a late framing error, which
``eco-locked-bench`` then judges). No own check failed on any of the three
layouts, and ``signoff/pending`` is empty.

The three record checks found every figure of ``runs/signoff.csv``: the
``rau_1200`` rows that ``signoff run signoff/rau_1200.toml --record`` wrote
in run grade-record are those of this run (a release run refuses
``--record``, so the file was not rewritten). The rebuilt checks found the
committed LEF, timing models and grade models equal on every level
(3 of 3 each).

Figures
-------

From the sign-off command's figures line of each level in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rau`` (943 ps)
     - ``rau_eco`` (943 ps)
     - ``rau_1200`` (833 ps)
   * - setup slack at SS
     - +56.4 ps
     - +56.4 ps
     - +11.1 ps
   * - hold slack at FF
     - +6.9 ps
     - +7.1 ps
     - +8.3 ps
   * - power on the workload at TT
     - 25.59 mW
     - 25.59 mW
     - 27.53 mW
   * - synthesized cells
     - 51,007
     - 51,314
     - 50,925
   * - cell area
     - 9,948.7 um2
     - 9,953.3 um2
     - 9,893.1 um2
   * - wire length
     - 412,520 um
     - 413,600 um
     - 415,010 um
   * - timed endpoints
     - 75,401
     - 75,408
     - 75,408

Layouts by digest
-----------------

``make layout-digest`` in the release run's clone. The first four are
release 1.2.1's layouts, rebuilt byte for byte; the grade's DEF is that
of runs grade-record and grade-clean.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.2.1 (release-1.2.1)
     - release 1.3 (release-1.3)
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
   * - ``rau_1200`` final DEF, SHA-256
     -
     - 6ff773c34d80
   * - ``rau_1200`` GDS, digest without dates
     -
     - 31201f289df2

Clock tree of the grade
-----------------------

The grade's tree has 816 buffers after the tree step against 1,451 for
release 1.1's rebuild in this run, with the same buffer list, the same
options (``-max_skew 25``, at most 32 sinks a leaf, 50 um cluster
diameter) and 14,326 against 14,325 sinks. Both tree logs of this run
were read: the leaf slew aim scales with the period (37.5 ps at 943 ps,
33.1 ps at 833 ps), the grade has 748 leaf buffers against 1,185, and its
leaves mostly drive 16 to 32 sinks where release 1.1's mostly drive 7 to
13. Both use only LVT buffers. Why the builder forms larger clusters
under a tighter slew aim was not traced; the registers' placement, which
the two netlists change, is the likely difference, but it was not
measured.

Not checked
-----------

* The SRAM views are typical only, so every figure through an SRAM is an
  estimate.
* The ECO stage's skew step sizes leaf drivers by the registers' arrivals
  at SS alone; FF is seen only by the clock tree check afterwards.
* The stage's retry of a detailed route that stops on an untouched net was
  not triggered in this run either.
