ORUST-RAU design review
=======================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second set of cases came from a
later reading of the plan. Each accepted finding is below with the fix that
the specification now carries and the test or run that covers it. Bench
runs are named by their ``+test=`` argument; the protocol models are run by
``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lone reset restarts the instance with D credits toward a
       neighbour whose FIFO is full, and upstream keeps old credits plus a
       fresh ramp, so a FIFO overflows.
     - high
     - After reset the instance neither sends nor grants until the link
       resynchronization of *ORUST-RAU ring link* completes on both sides.
     - Murphi models (lone resets at either end, FIFO full, credits
       withheld); bench ``reset`` with credit-conservation checks on both
       links every cycle.
   * - R2
     - Flits dropped by a lone reset leave a short or misaligned tile that
       later instances compute on and report as valid.
     - high
     - Framing checks (256 flits a tile, key and value alternating, pass
       start after the configured steps); on an error the pass is forwarded
       unwritten and reported invalid, and the next pass start resumes.
     - Bench ``framing`` (even loss, odd loss, lost configuration flit);
       Murphi message model.
   * - R3
     - One sampled configuration cannot serve two pass boundaries, and Q
       can be overwritten while a step still reads it.
     - high
     - Next-pass configuration copy sampled into a two-entry pass record;
       banks carry tags; Q interlock.
     - Bench ``config`` and ``passes`` (back-to-back passes with different
       query base and causal enable, configuration during step 2, Q at the
       first allowed cycle).
   * - R4
     - ASAP7 scan flops have no reset pin, so asynchronously reset
       registers would leave the chains.
     - high
     - Synchronous reset everywhere except the two synchronizer flops;
       clock-gate enables forced on in reset; ``scan_mode`` takes reset from
       the pin.
     - Netlist check that asynchronous-reset flops exist only in the
       synchronizer; scan shift through 16 chains; four-state reset run.
   * - R5
     - The first or last step of a pass falls on a skipped step, so no
       drain happens or stale O is read.
     - high
     - First and last computed steps derived from the pass record; the
       first writes without reading; empty passes drain a stated result.
     - Bench ``masked`` (instances 0, 31, 63; reverse order after a large
       maximum; memories filled with NaN at start) and ``passes``.
   * - R6
     - Key base and step cannot describe a ring that wraps across devices.
     - high
     - ``span`` in the configuration; ``key_pos(s)`` taken modulo ``span``.
     - Bench ``wrap`` (scaled to a small span).
   * - R7
     - Pre-scaling Q by log2(e)/8 in E4M3 adds a rounding of up to 4%.
     - medium
     - Q taken as delivered; the constant is applied to ``s - m`` in FP32.
     - Bench ``numerics`` (the 1.0 case, subnormal Q).
   * - R8
     - The pass-through needed five registers.
     - high
     - Exactly four registers pin to pin, FIFO bypassed when empty.
     - Bench check on every flit in every run; timing of both long hops.
   * - R9
     - Stages split by function spread their slack by 180 ps or more.
     - high
     - Stage boundaries set by delay; the SRAM stage carries the wire and
       the decode.
     - Per-stage worst slack report after placement and at sign-off;
       bench check of the 8-cycle latency.
   * - R10
     - SRAM clock pins hung late on the register tree need thousands of
       hold buffers.
     - medium
     - Macros placed with clock and control pins at the south end; SRAM
       clock pins planned as early sinks.
     - Macro orientation in the floorplan check; SRAM clock arrival and
       hold-buffer count in the first clock-tree run record.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With Q loaded but no step started, a host that runs ahead
       overwrites word 0 with the next shard; after a framing error the
       last Q read never happens and the ring blocks.
     - high
     - ``host_in_ready`` falls with the 256th beat and rises after the
       pass's last Q read, or once an empty or invalid pass has ended.
     - Bench ``passes`` (early load attempt) and ``framing``.
   * - S2
     - The next pass overwrites O, max and sum before a slow host has
       drained them.
     - high
     - The first computed step of a pass waits until the previous drain
       has read O and the row statistics.
     - Bench ``backpressure`` (host_out_ready low for 2,000 cycles).
   * - S3
     - Two fully masked passes in a row overrun the two-entry pass record.
     - high
     - Credits are withheld at a pass's last tile when no pass record will
       be free.
     - Murphi message model; bench ``passes``.
   * - S4
     - The asynchronous assertion of reset reaches port registers on
       different edges, so a false result or flit can leave.
     - medium
     - Two plain flops after the synchronizer, so assertion is also
       synchronous and timed; port outputs low from the third edge.
     - Bench ``reset``; timing of the reset distribution.
   * - S5
     - A lone reset loses a configuration flit and the next pass uses old
       settings.
     - high
     - The next-pass copy has a valid bit; a pass that starts without it
       is forwarded and reported invalid.
     - Bench ``config`` and ``framing``.

Review of the supply grid and the frozen outline
------------------------------------------------

The first routed layouts dropped 6.8% on VDD, because the rails in the
channels were fed from M9 at one end only. The grid was redesigned with M5
and M8 straps and the outline frozen, and the new sections of the plan
(floorplan, power grid, timing budgets) were reviewed against the
requirements alone. The outline, the macro row and the interior drop terms
were recomputed and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A rail that ends at a core edge, a channel or the register file's
       halo is a stub fed from one side; over 5.4 um at the peak density
       it drops 2.5 mV, and the estimate grows to 7.4 mV, over the stage's
       stop at half the budget.
     - medium
     - A VDD and VSS pair of M5 straps just inside every row end that has
       no strap within a micron (twelve row ends).
     - Sign-off IR drop on the routed block, runs route-9 and route-11.
   * - G2
     - The M5 straps and their stacks take about 10 M5 tracks a pair in
       the channels, where channel 3 carries 790 SRAM signals.
     - medium
     - None in the plan; the routed layout is the test.
     - Global route without overflow and detailed route with no marker,
       run route-8.
   * - G3
     - The 2.4 um M5 pitch over the macros costs a fifth of their M5
       tracks and has no drop reason.
     - low
     - Kept: the register file drew 6.2 mW at the workload by its
       Liberty view and held the worst VDD point at 2.4 um. With the SRAMs
       at the specification's figures (0.4 mW for the register file) the
       worst points moved into the logic; the pitch was not revisited.
     - Sign-off IR drop, runs route-11 (1.77% at the register file, SRAM
       power counted twice) and release-1.1 (0.91% VDD in the u_qk
       registers, 0.84% VSS).
   * - G4
     - Rows in the 1.08 um gaps between macro backs would get rails with
       no strap.
     - low
     - None needed: the rows are cut 1.08 um from every macro, so no row
       lies in a back gap.
     - Sign-off grid check (every supply pin connected).
   * - G5
     - The plan calls the SRAM clock pins sinks of a tree bounded to
       25 ps of skew, yet asks them to arrive 45 ps early.
     - low
     - The plan now bounds the skew among registers only, at SS and FF,
       and sets the SRAM leads by their own buffers.
     - Clock tree check on the final layout at both corners.
   * - G6
     - The 2% holds with every M9 strap held at its full length; an
       integrator that feeds the straps every 50 um adds 6 mV.
     - low
     - The integration notes state the feed that the figure assumes.
     - Not tested at the block level.
   * - G7
     - The ring pins were held only to their edges and spread by the pin
       placer, so ``ring_out_data[k]`` of one instance and
       ``ring_in_data[k]`` of the next met at heights up to 29.7 um apart
       (8 of 262 pairs level). Abutted instances could not be joined
       without a routing channel in which all 262 wires cross.
     - medium
     - The floorplan places each ring input pin on the M4 track of its
       output partner, with the same size, in bit order 0.192 um apart,
       and stops if the pin placer moves one.
     - Floorplan check, pair by pair and in order, in CI and in
       ``make signoff``; its test fails a copy with two input pins
       swapped; run route-ring-pins.

Review of the late framing ECO
------------------------------

Release 1.2 adds status bit 4 as a functional ECO on release 1.1's routed
database. The change was reviewed against the requirements and release
1.1's specification by working cases through it. The fixes of R11 and R12
are in the specification, the interface and the integration notes, and
those of R13 and R14 in the ECO's layout script and its sign-off level.
The ECO's bench run ``late`` runs on the patched RTL and on the
ECO's final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Pass N's drain captures its status with bit 4 clear, and beat 0
       waits on ``host_out`` with ``host_out_ready`` low when a framing
       error arrives in pass N's masked tail. Reported in the next beat
       taken, the error must either change a beat held under back-pressure
       or be lost when the flag clears at the handshake.
     - high
     - The flag is captured into bit 4 at the drain start, on the status
       register's edge, and clears there. The interface states a window:
       an error before N's drain start is in beat N, one after beat N is
       taken is in the next beat, and between the two exactly one of them
       carries it.
     - Bench ``late``: errors between passes while ``host_out_ready`` is
       low and around a drain start, each reported by exactly one beat,
       bit 4 of N or of N + 1 as the interface allows. A pass now drains
       only after it has ended (R21 to R26), so an error inside a pass
       always reaches bit 1 of its own beat. With the flag cleared at
       every drain start, an error between passes in that cycle is
       reported by no beat and the run fails (``make
       eco-late-bench-test``). Run repair-record, on the RTL and both
       netlists.
   * - R12
     - A job's last pass is damaged on the link into instance 5 in tile
       40. Instances 5 to about 38 have captured that pass's status and
       only set the flag, the host idles or resets the ring, the flags are
       lost, and the first instance with bit 1 is about instance 40, so the
       wrong link is blamed.
     - high
     - Pass N is localized from bit 1 of each instance's beat for N with
       bit 4 of its next beat, and every job ends with a closing pass (a
       pass start without configuration, shard loaded) whose beats collect
       the pending flags.
     - Bench ``late``: a late error in a job's last pass collected
       by the closing pass; a reset with the flag set, which clears it
       (run eco-record).
   * - R13
     - Placed beside its load, status bit 4, the flag would take the
       nearest clock net, which is the status gate (enabled only at drain
       starts and in reset). It then loads only at drain starts, misses
       every error, and the ECO netlist differs from the patched RTL.
     - high
     - Each new flop takes its clock from the patched RTL's netlist by
       name: the free tree's nearest leaf, an existing gate, or a new gate
       with its enable cone, listed under the frozen check's exceptions.
       Status bit 4 stays on the status gate and only its D input changes.
     - Sign-off check ``equiv`` of the ECO netlist against the patched
       RTL's netlist; bench ``late`` on the ECO netlist; the
       ``clock_tree`` item of the sign-off ``frozen`` check with its except
       list (all in run eco-record).
   * - R14
     - Release 1.1 has 13 chains of 895 flops and 3 of 896. A new flop
       stitched into the nearest chain of 896 makes 897 against 895 and
       fails the floorplan check's chain balance, and hops to flops of
       another leaf see the tree's skew, which in release 1.1 took 73
       hold buffers on 595 such hops (run scan-order).
     - medium
     - Each new flop enters a chain of 895, between two consecutive flops
       of its own leaf. A hold check in shift mode at FF reads the new
       hops, and any repair is part of the ECO script.
     - The floorplan check's chain rules and the scan shift simulation on
       the ECO netlist (``make eco-checks``); shift-mode hold at FF in the
       ECO level's sign-off, +7.1 ps (run eco-record).

Review of the 1.2 GHz grade
---------------------------

Release 1.3 adds ``rau_1200``, release 1.2's function laid out again at
833 ps in release 1.1's footprint. The plan for it was reviewed against
the requirements and release 1.2's specification by working cases through
it. The fixes are in the grade's limits, its sign-off level and its
layout settings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - The supply mesh is re-planned from the drop map while the LEF is
       promised equal to release 1.1's. The LEF's VDD and VSS pins are the
       M9 straps, so a new M9 pitch or offset moves them, and the top's
       grid lands on straps that are gone.
     - high
     - The M8 and M9 mesh (width, pitch, offset) stays release 1.1's, and
       only vias and straps below M8 may take extra drop. The grade's
       floorplan also takes every signal pin from release 1.1's LEF view,
       because the pins that follow the netlist moved with the new one.
     - The ``frozen`` check of ``rau_1200`` (ports, pins, pin order,
       outline against release 1.1's final DEF), ``make grade-views``,
       which fails unless the grade's LEF equals ``views/rau.lef`` below
       its header, and the ``ir`` check on the grade's layout (runs
       grade-record and release-1.3).
   * - R16
     - The top simulates a block from its RTL. ``rtl/`` holds release 1.1,
       and the late framing change exists only as a patch applied under
       ``build/``. A top that reads ``rtl/`` beside the ECO's or the
       grade's netlist sees bit 4 stay 0 after a framing error between
       passes, while the silicon sets it.
     - medium
     - The hand-off folders of ``rau_eco`` and ``rau_1200`` hold the
       patched RTL that the level signed off, with its compile order, and
       the integration notes name it as the top's RTL for those levels.
     - ``scripts/views.py rtl`` in both levels' views rules, which fails
       on a missing, extra, reordered or changed file, and ``make
       views-rtl-test``, which sees it fail on a scheduler without bit 4
       (both in the working build of 95b3471 and in run release-1.3); the table of views per level in the integration
       notes.
   * - R17
     - At 833 ps the weakest engine stages start near -45 ps. Both
       engines are one module, so moving work out of QK stage 3 lands in
       stage 2 (long in both) or stage 4 (long in PV), and an RTL move
       worsens another failing stage.
     - low
     - The stages close by sizing and flavour, with part of the SLVT share
       kept for them. An RTL change would give each engine its own stage
       boundaries by a parameter, with latency 8 in both.
     - The engine pipeline check at 833 ps (spread within 50 ps, no
       register over 24 loads) and the SLVT share check, on the grade's
       final netlist (runs grade-record and release-1.3). No RTL change was needed: after
       the tree the weakest stages were at -41 ps (QK stage 2) and
       -46 ps (PV stage 2), and the weak-stage repair at global route
       closed them (run grade-trial).
   * - R18
     - The SRAM power for the drop is scaled by 943/833, and 0.4 mW
       becomes 0.4528 mW, but the draft limits said 0.45, below the
       plan's own figure, while the other two round up.
     - low
     - 0.46 mW in the limits and the plan.
     - ``signoff validate`` on the locked ``signoff/rau_1200.limits.toml``
       and the ``lock`` check of every level.

Review of the compact derivative
--------------------------------

Release 1.4 adds ``rau_compact``, release 1.2's function at 943 ps in an
outline 20% smaller than release 1.1's, with spare cells. The plan for it
was reviewed in the same way. The recomputed outline (a core of 32,268 um2
at 2:1, a die of 33,085 to 33,109 um2 over aspects of 1.8 to 2.2, a macro
row of about 198 um with channels sized from the 534, 267, 534 and 1,046
pin wires facing them, 262 ring pins a side and 296 south-edge pins) was
found to fit, so the outline itself raised no finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - About 1% spares in 50 to 65 groups gives as many spare scan flops.
       With their clock pins tied off, each is an unclocked register: the
       sign-off check of unconstrained endpoints fails on every placed
       database of the level, and CI's early sign-off with it.
     - medium
     - Each spare flop's clock pin is on ``clk`` before the tree is built,
       so the tree builder makes it a sink of the nearest leaf of the
       free-running tree, and its data input is on the group's tie-low
       net. A later change that needs a gated clock moves the pin to that
       gate's net (R13). The spare flops' clock pins count in the power.
     - The floorplan's spare step, ``make compact-check-spare-cells`` (a
       spare flop off the clock net fails it, seen in its negative test),
       the sign-off timing checks (constrained, clocks) on the compact
       layout (run compact-record) and the early sign-off of the placed
       layout in CI.
   * - R20
     - Of 14,326 registers, 14,324 sit in 16 chains. Sixty-five spare
       flops left outside give 14,391 registers, and the rule that the
       chains hold every flop but the two synchronizer flops fails by
       65. A stitcher that picks spares by location but sees their tied
       scan input would break a chain.
     - low
     - The spare flops' scan inputs are left free and their scan enables
       on ``scan_en``, so the stitcher and the ordering along the tree
       take them like every other flop, and balance includes them.
     - The floorplan check's chain rules (16 chains of 899 to 900 flops on
       the compact placement), the spare cell check's chain rule and the
       scan shift simulation through every chain of the compact netlist
       (run compact-record).

Review of the pass-start repair
-------------------------------

Four faults of the ring port and the scheduler lost passes or reported
wrong results as valid on inputs that the documents allow: a closing pass
let the next job's first pass start find both records busy, a pass start
without a record took no shard, a whole lost tile was computed in place of
the next, and a pass start lost upstream left no gap. The repair holds
credits behind a pass start that opens no pass, counts skipped and lost
pass starts for their numbers and shards, and drains a pass only once it
has ended. It was reviewed in the same way, by working cases through the
repaired rules, and the message model was extended with closing passes.
The repair replaces the drain start window of R11: no framing error of a
pass can now come after its status is captured, so bit 1 carries every
error in a pass and bit 4 only errors between passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - A job ends with a closing pass, and the next job's first pass start
       is lost upstream. The closing pass left no pass open, so the
       KEY_TILE that follows only clears the copy, and the next pass takes
       the lost pass's number and shard and is reported valid. The same
       holds where an instance was left without a configuration for a pass
       with tiles.
     - high
     - None in this repair. A pass that is not open has no tile count, so
       its next KEY_TILE cannot be told from a lost pass start. Fixed by
       R27, the pass number in the CONFIG flit.
     - As R27. Before that fix the message model with pass numbers
       counted found it in a 70-step trace (not committed, since the
       verifier stops at the first error).
   * - R22
     - A lone reset upstream loses only a closing pass's KEY_PASS, which
       has no tiles behind it. No instance downstream sees a loss, and
       the next pass takes the closing pass's number and shard.
     - high
     - None in this repair, for the reason of R21. The ring link note no
       longer says that a lost run can never hold a whole pass; it says
       that a pass start without tiles can be lost whole. Fixed by R28.
     - As R28. Before that fix the message model with pass numbers
       counted found it in an 83-step trace (not committed).
   * - R23
     - A host sends a pass with more tiles than its configured steps. The
       extra tile's KEY_TILE after the pass's last tile counts as a lost
       pass start, so the passes after it run one shard ahead.
     - medium
     - A host error that the design cannot tell from a lost pass start.
       With the pass number in the CONFIG flit the pass count then stays
       ahead of the host's numbers, and every later pass is reported
       invalid until a reset, not run on the wrong shard (R30). Rules F6
       and G3 of the ring link note state the outcome.
     - Bench run ``starts``, case number_behind (R30).
   * - R24
     - A whole tile of a job's last pass is lost upstream, and the host
       waits for that pass's results before it sends the closing pass.
       The tile count runs one tile behind, so the pass ends only at the
       next pass start, and the host waits forever.
     - medium
     - The interface (section Where requests meet) and the integration
       notes say that the host sends the next pass, or the closing pass,
       without waiting for the results of the pass before.
     - The bench case of a lost computed tile, where the next pass start
       ends the damaged pass.
   * - R25
     - This instance's CONFIG comes among the last 9 tile flits of the
       previous pass's last tile, or between the passes. The new limit has
       held the credits for one flit past the tile, so the pass start
       waits 8 cycles for credit and the full-rate pass start loses its
       gapless stream.
     - medium
     - With two records alone the cost cannot be avoided, since a second
       flit past the tile would let a pass start that opens no pass and
       the next one through together. Fixed by R29 and R31: a short record
       takes the pass start that opens no pass, and no such limit is left.
     - As R29.
   * - R26
     - After the repair the late framing flag's status-taken term can no
       longer be true, and a comment in the ring fill still says that a
       pass start with both records busy needs a loss upstream.
     - low
     - The term and its framing slot port left the late framing patch. The
       comment in the ring fill names the loss upstream as the only way
       that a pass start that opens finds no record.
     - Equivalence of each late framing level's netlist with its patched
       RTL in the sign-off.

Review of the pass numbers and the short record
-----------------------------------------------

Two faults were left after the pass-start repair: a pass start lost where
no KEY_TILE can show it gave the next pass its number and shard, reported
valid, and the credit limit behind a pass start that opens no pass cost a
credit round trip to every pass start whose CONFIG came late. The change
writes the host's pass number into every CONFIG flit (``data[143:128]``),
so that the instance finds such a loss as a gap to its pass count, and adds
a short record for a pass start that opens no pass, which leaves the next
pass record to the pass start that opens. It was reviewed in the same way,
by working cases through the new rules of the ring link note (G1 to G3, A2
to A4). The fix of R31 and finding R34 come from a later change to rules A2
to A4, reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R27
     - A pass start is lost upstream with the start of its first tile
       where no KEY_TILE shows the loss: after a closing pass (R21), after
       a pass that is not open at this instance, or as the first pass
       start after this instance's reset. The next pass takes the lost
       pass's number and shard and is reported valid, with wrong data.
     - high
     - The CONFIG flit carries the host's pass number, and the instance
       keeps the gap between it and its pass count with the copy. A gap of
       1 to 15 leaves the lost numbers as a gap and uses up one shard for
       each before the pass reads Q (ring link, rule G3).
     - Bench run ``starts``, cases closing_lost_start, unopened_lost_start
       and reset_lost_start; the message model (ring link note, section
       Protocol models).
   * - R28
     - A closing pass is lost whole (R22). No instance downstream sees a
       tile start out of place, and the next pass takes the closing pass's
       number and shard.
     - high
     - As R27: the next pass's CONFIG carries a number one above the pass
       count, so the closing pass's number is a gap and its shard is used
       up. Where the CONFIG behind the closing pass is lost with it, the
       next pass finds no copy and is reported invalid, and the CONFIG
       after it shows the gap.
     - Bench run ``starts``, case closing_lost; the message model.
   * - R29
     - This instance's CONFIG comes among the last 9 flits of the previous
       pass's last tile, or between the passes (R25). The last limit of
       rule A2 held the credits for every pass start whose CONFIG had not
       arrived, so the pass start waited a credit round trip (9 cycles)
       where the ring link promises one cycle.
     - medium
     - A short record, which holds only a busy bit, the pass number, the
       skipped count and the record that it follows, takes a pass start
       that opens no pass while the record taken last is held. No credit
       limit goes with it (R31), so a pass start whose CONFIG comes late
       costs one cycle (rule A5), also right behind a closing pass, and a
       stream with one pass start never waits for credit.
     - Bench run ``starts``, cases late_config_rate and short_record; the
       message model.
   * - R30
     - The pass count runs ahead of the host's numbers, after a pass sent
       with more tiles than its steps (R23) or a host numbering that lags.
       Every later CONFIG's number is then below the count.
     - medium
     - A number below the count, or more than 15 above it, makes the
       configuration invalid. Each such pass is reported invalid (bit 2)
       under the count's number, or gives no report while the short record
       is held, until the instance is reset, and no wrong pass is reported
       valid. The integration notes give the host's
       numbering duty.
     - Bench run ``starts``, case number_behind.
   * - R31
     - Two closing passes in a row at full rate. The first takes the short
       record and the second the next pass record, which it ends at once,
       and a third pass start within the credit window finds both records
       held and gives no result (rule A4).
     - low
     - A pass start that opens no pass while the short record is held
       takes no record (ring link, rules A3 and A4), so the next record
       stays free for the pass start that opens. The second closing pass
       gives no report, its number is a gap and its shard is used up, and
       the third pass start takes the next record and is reported valid.
       The one-flit limit of rule A2 for the short record is gone, and
       closing passes may follow each other. R34 gives the credit hold
       that bounds the pass starts without a record.
     - Bench run ``starts`` and run ``closing_pair`` alone (pass 0,
       two closing passes and pass 3 at one flit a cycle, pass 3 valid as
       number 3 on shard 3); case short_record, whose last part sends two
       closing passes in a row; the message model, whose source sends
       closing passes in a row.
   * - R32
     - A closing pass is lost together with the CONFIG right behind it.
       The next pass is reported invalid under the pass count's number,
       which is the lost closing pass's number in the host's count, or,
       while the short record is held, gives no report.
     - low
     - None needed. An invalid pass reports the count's number, which can
       be lower than the host's where pass starts were lost just before
       it. Numbers never repeat, and the next valid pass has its own
       number and shard. The interface (section Status beat) says which
       number an invalid pass reports.
     - No case of its own. Case number_behind checks the count's numbers
       of invalid passes.
   * - R33
     - The host resets one instance in mid-traffic and cannot tell
       whether a pass start sent around the reset reached it after the
       reset ended. Numbered as lost when it did arrive, the next CONFIG's
       number is below the pass count, and the instance is left invalid
       until its next reset (R30).
     - medium
     - The host counts every pass start that may reach the instance after
       its reset. One that the reset dropped then shows as a gap of one
       and uses up its shard (rule G3). The integration notes say so.
     - Bench run ``starts``, case reset_lost_start (the gap side).
   * - R34
     - A pass start takes no record while the short record is held (the
       second of two pass starts in a row that open no pass), and no pass
       start that takes a record is among the flits already granted: two
       closing passes in a row with the next job's first KEY_PASS more
       than D flits behind (for example behind the CONFIG flits of many
       instances), or a closing pass right behind a pass that is not
       configured at this instance while the pass before that drains.
       The credit hold of rule A4 then grants nothing until the short
       record is free, and the instances upstream stop by credit.
     - low
     - Accepted. The hold keeps the pass starts without a record between
       two that take one within the D credits already out, which the 4-bit
       skip count needs, and it lifts without any further flit, because
       the short record is freed by its own drain. With ``host_out_ready``
       high and the shards loaded in time, the wait is at most the rest of
       the pass before the short record (at most two computed steps, one
       for each fill bank), its drain and the short record's drain (4,188
       to 4,195 cycles each, *ORUST-RAU interface*, section Host port). A
       pass start among the flits already on their way that takes a record
       ends the hold at once. The README lists the cost as a known
       weakness.
     - Bench run ``starts``, case closing_pair (the hold ends at pass 3's
       KEY_PASS) and case skipped (its final closing pass holds the
       credits until the short record is free); the message
       model's liveness check, which shows that the hold always lifts. The
       length of the wait is not measured by the bench.
