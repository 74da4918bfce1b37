Shared level rules and usable masters
=====================================

Two pieces of the build were written twice. The ECO level and the 1.2 GHz
grade each had their own rules for the hand-off views, the views commit,
the own checks and the sign-off, and the ECO stage and the power recovery
each had their own list of usable cells. We made each of them one piece:

* ``flow/levels.mk`` holds the rules of a level after release 1.1. Each
  level expands them with its target prefix, sign-off level, build folder,
  make variables, hand-off files and LEF policy. A level in release 1.1's
  footprint hands off the release's LEF, and a level with its own
  footprint hands off and commits the LEF written from its layout.
* ``flow/masters.tcl`` holds the usable cells of one family and flavour,
  which the ECO stage's leaf sizing and the recovery's slower cells both
  read. The global-route and ECO stamps hash it.

Neither change may move a released layout, so run level-rules rebuilt all
three from nothing.

Checks before the run
---------------------

* Over all 639 masters of the kit's LEFs, the old and new procedures gave
  the same cells in the same order, under the flow's list of unusable
  cells and under a second list.
* ``make -n`` on every level target printed the same commands as before,
  apart from the LEF messages and the loop that commits the models.
* A level with an unknown LEF policy stops make at once.

The run
-------

Run level-rules is ``make signoff THREADS=4`` on commit 8261aab with a
clean tree and an empty build folder. It took 150 minutes and exited 2,
for the reason below. ``make layout-digest`` then gave every released
digest:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
     - GDS
   * - ``rau``
     - bd23a72ed386
     - 562f0f76cbbd
   * - ``rau_eco``
     - 4ee3c710fd97
     - 94e7bf9ee8ad
   * - ``rau_1200``
     - 6ff773c34d80
     - 31201f289df2

The new procedures were exercised. The grade's ECO stage resized two
leaf buffers (register skew at SS 25.7 to 20.4 ps), and recovery swapped
2,443 cells in release 1.1 and 1,314 in the grade. Lines of
the log::

    SIGNOFF FAIL rau (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
            fail views/rau.lef: differs from build/views/rau.lef
    SIGNOFF PASS rau_eco: 31 passed; not applicable: antenna, levels, faults
    PASS eco views: every view check passed on the layout of rau_eco
    PASS eco-locked-bench: 10 runs, 1 mismatched status beats, each with bit 4 alone, in the first status beat after a late framing error
    SIGNOFF PASS rau_1200: 31 passed; not applicable: antenna, levels, faults
    PASS grade views: every view check passed on the layout of rau_1200

The committed LEF differs from the rebuilt one in its header alone, which
names the last commit that changed the flow (719b06b there, 8261aab here).
The LEF bodies and every committed timing model are equal to the rebuilt
ones below their headers. ``make views-commit`` on the commit that lands
this change clears the miss. The other FAIL lines are those of the
negative tests and of the locked bench, as in run release-1.3, and every
own check passed on the three layouts.

The LEF comparison that moved into the shared rules was seen to fail once
more. With one pin of the ECO's written LEF moved by 0.3 um,
``make eco-views`` stopped with::

    FAIL eco-views: the LEF of rau_eco differs from views/rau.lef

The hand-off folder was then rebuilt to its earlier content.
