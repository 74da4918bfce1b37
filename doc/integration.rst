ORUST-RAU integration notes
===========================

These notes are for the engineers who place ORUST-RAU instances on the die
and close timing and power at the top. The figures come from the run
records in ``runs/``; each names its run. Figures that rest on the SRAM
views are estimates, because those views are typical-only.

Views
-----

``make views`` writes the hand-off views of the final layout under
``build/views`` and checks each one as it is written. The LEF abstract and
the two timing models are also committed under ``views/``, so that the top
can read them without a build. After a new layout ``make views-commit``
copies the rebuilt ones there, and the sign-off command compares the
committed and the built copies. Each of the three begins with a line that
names the last commit of the layout's sources and the SHA-256 of the final
DEF. It carries no date, so a rebuild of the same layout gives the same
files. The views and figures below are those of release 1.1: run
record-1.1 (commit 89be9d9, RTL ae014f0), whose layout the release run
rebuilt.

Release 1.2 is a functional ECO on release 1.1's routed database that adds
status bit 4 (section *Framing reports*). It keeps release 1.1's ports,
pins, pin order, outline, placement and clock tree, so its LEF abstract is
release 1.1's file, unchanged, and the top re-reads only these views:

- the timing models, ``rau_eco_ss.lib`` and ``rau_eco_ff.lib``,
- the netlist,
- the SPEF,
- the GDS,
- the constraints, one file for each mode and corner.

Release 1.2.1 changes neither level's layout. It writes the constraints
as one file for each mode and corner (see below), so the top reads new
constraints for both levels and the same LEF, models, netlist, SPEF and
GDS. The header lines of the committed LEF and models name the new view
sources; the files are otherwise byte for byte those of release 1.2.

The top simulates every block from its RTL. For ``rau_eco`` and
``rau_1200`` it reads ``rtl/`` of the level's hand-off folder
(``build/eco/late_framing/views`` or ``build/grade_1200/views``), never
the repository's ``rtl/``, which holds release 1.1 and keeps status bit 4
at 0. ``rtl/files.f`` names the files in compile order, relative to
``rtl/``. They need no include folder or define. ``model/`` holds our model
of ``fakeregfile_64x64``, because the kit's model of that register file has
other ports than our wrapper. The SRAMs take the kit's models and the clock
gate wrapper the kit's ``ICGx1_ASAP7_75t_R``, as the sign-off reads them.
The views rule copies both folders from the level's design source, and
``scripts/views.py rtl`` fails on a file that is missing, extra, out of
order or not equal byte for byte to its source (``make views-rtl-test``).
``reports/rtl_sums.txt`` gives their SHA-256 sums relative to the hand-off
folder, for ``sha256sum -c``.

The abstract's size, pins and obstructions below hold for every release.
The timing, clock and power figures below are release 1.1's. Release 1.2's
own sign-off (run eco-record, and the release run release-1.2 on commit
1cb4382 with the same figures) gives setup +56.4 ps at SS and hold +7.1 ps
at FF in both modes, register clock skew 17.5 ps, 25.59 mW on the
workload and 0.91% of static drop, so the figures below hold for it
within 0.2 ps and 0.01 mW. Its models lie within 10 ps of its flat timing
at SS and FF, and every ring hop between two abutted instances meets setup
and hold on them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is made
   * - ``rau.gds``
     - the block with the cells' layouts, SRAMs as black boxes
     - the flow's GDS merge of the final DEF
   * - ``rau.lef``
     - abstract: size, pins, obstructions
     - ``write_abstract_lef -bloat_occupied_layers``, then checked against
       the final DEF
   * - ``rau_ss.lib``, ``rau_ff.lib``
     - timing models at SS 0.63 V 100 C and FF 0.77 V 0 C
     - ``write_timing_model`` in one session for each corner
   * - ``rau.v``
     - final netlist, fill and tap cells included
     - copy of the final stage's netlist
   * - ``rau.spef``
     - parasitics of the final layout
     - the final stage's extraction
   * - ``rau_func_ss.sdc``, ``rau_func_ff.sdc``, ``rau_shift_ss.sdc``,
       ``rau_shift_ff.sdc``
     - constraints of each mode for one corner, with literal port budgets
     - the source constraints resolved on the final layout at that corner
       alone
   * - ``reports/``
     - engine stage slack, engine fanout, stage table, view checks
     - the final stage's reports and ``scripts/views.py``
   * - ``rtl/`` (``rau_eco`` and ``rau_1200``)
     - the patched RTL that the level signed off, with ``files.f``
     - copied from the level's design source and compared with it
   * - ``model/`` (``rau_eco`` and ``rau_1200``)
     - our model of the register file macro
     - copied from the model that the level's sign-off names

The abstract is 287.172 x 144.720 um. Its 820 signal pins are on M4 (west
and east edges) and M5 (south edge), each with the layer and box of the
final DEF, and ``VDD`` and ``VSS`` are ``USE POWER`` and ``USE GROUND``
pins on their M9 straps. The script fails on any pin that differs from the
DEF or leaves the die edge. Every routing layer from M1 to M9 is obstructed
over the whole die, pins included, as the router reaches an edge pin through
its own block's obstruction. We tried this with a top holding one instance
and four nets: with these obstructions the router connected ``clk``,
``ring_in_data[0]``, ``host_in_data[0]`` and ``ring_out_data[0]`` with no
violation, while notches one pitch around each pin left it no access point
on ``clk``. The instance's origin must lie on the 0.048 um track grid of M4
and M5. At x = 16.0 um the router found no access point on ``clk``, and at
16.416 um it routed.

The timing models are written from the functional constraints without the
driving cell of ``clk``, since the model would count it into every arc. The
session that writes them reads each arc of a gate alone, as sign-off does.
Read as switching together, two inputs of one gate that carry
``host_out_ready`` made the SS model ask 11.8 ps more hold there than flat
timing (run model-hold). The data inputs keep their BUFx2 drivers. A model
written without them was the same file, because its tables are indexed by
the slew at the port. The SS session reads the slow libraries and the FF
session the fast ones, both with the final SPEF, since the kit has one set
of extraction rules, and no session loads both corners, because the fast
model would then carry the slow clock-to-output. The models keep the
block's own derates (5%, and 10% on the SRAMs), and the block's setup
uncertainty enters only the minimum period. Their area is the block's
footprint, 41559.532 um2. The check compares the first entry of all 816
clock-to-output tables of the two models and fails if a fast one is not
below 0.9 of the slow one.

.. list-table:: Clock to ``ring_out_valid``, rising, least slew and load
   :header-rows: 1

   * - Model
     - Delay (ps)
   * - ``rau_ss.lib``
     - 406.74
   * - ``rau_ff.lib``
     - 220.78

The source constraints measure the port budgets from the mean clock
arrival at the registers, at the corner that is loaded. The written ones
name, as the reference pin of every port delay, the register that this
measurement chose on the final layout with that corner alone, with the
clock propagated; nothing is sourced. The top reads the file of the mode
and corner of each analysis view:

.. list-table::
   :header-rows: 1

   * - Analysis view
     - File
   * - functional, SS 0.63 V 100 C (setup and hold)
     - ``rau_func_ss.sdc``
   * - functional, FF 0.77 V 0 C (setup and hold)
     - ``rau_func_ff.sdc``
   * - scan shift, SS
     - ``rau_shift_ss.sdc``
   * - scan shift, FF
     - ``rau_shift_ff.sdc``

There is one file a corner because the register nearest the mean arrival
is not the same at each corner, and two registers of equal mean arrival
can differ in their early and late arrivals. Release 1.2's layout shows
it. There ``u_ring.u_fifo.g_entry[2].flit[203]`` and
``u_ring.u_fifo.g_entry[9].flit[237]`` both lie 245.4 ps from the clock
port at SS, midway between early and late, but their early arrivals are
226.86 and 224.40 ps. The input hold budgets count from the early arrival.
A single file for both corners named the first, which both corners loaded
together choose, and read 2.46 ps more hold at SS than the source
constraints with SS alone, which choose the second (run
eco-sdc-reference).

Each written file is read alone into an sta session on the final netlist
and SPEF at its own corner, and its worst setup and hold slack are
compared with those of the source constraints read at that corner alone,
as sign-off reads them. The check allows 2 ps. On both levels every figure
is equal (run release-1.2.1). The reference registers are these:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.1 layout (``rau``)
     - Release 1.2 layout (``rau_eco``)
   * - ``rau_func_ss.sdc``
     - ``u_qk.g_group[1].stage1_coarse[1][12]``
     - ``u_ring.u_fifo.g_entry[9].flit[237]``
   * - ``rau_func_ff.sdc``
     - ``u_merge.u_log_scale.stage1_exponent[8]``
     - ``u_pv.g_group[1].stage1_coarse[2][0]``
   * - ``rau_shift_ss.sdc``
     - ``u_sched.q_read_address[7]``
     - ``u_merge.input_valid``
   * - ``rau_shift_ff.sdc``
     - ``u_merge.lse_valid[1]``
     - ``u_merge.lse_valid[3]``

.. list-table:: Worst slack in ps, written file against source constraints at its corner
   :header-rows: 1

   * - Mode, corner, check
     - ``rau``
     - ``rau_eco``
   * - func SS setup
     - 50.37
     - 50.37
   * - func SS hold
     - 23.27
     - 22.31
   * - func FF setup
     - 229.52
     - 229.60
   * - func FF hold
     - 8.27
     - 8.44
   * - shift SS setup
     - 6257.80
     - 6252.67
   * - shift SS hold
     - 33.11
     - 38.67
   * - shift FF setup
     - 6629.18
     - 6626.02
   * - shift FF hold
     - 12.45
     - 12.43

``reports/engine_stages.txt`` gives the worst setup slack of each engine
stage on the final layout, ``reports/engine_loads.txt`` the load count of
every one of the 2,176 engine registers, and ``reports/engine_fanout.txt``
those over 24 loads. In release 1.1 it lists none, and the stages of each
engine lie within 38.4 ps (u_qk) and 38.2 ps (u_pv) of each other.
``reports/stages.txt`` tabulates worst setup and hold, global-route
overflow, cells and cell area after each stage from floorplan to final, and
fails to build if a stage or a field is missing. The floorplan, detailed
route and ECO stages write no reports of their own, so their databases are
reported afterwards in a session each. Overflow is read from the
global-route grid that the database keeps, which the ECO's incremental
route does not renew. The floorplan is timed without wires and before
repair, so its slack (-62 ns in release 1.1) is that of ``scan_en``, whose
14,470 pins get their buffer tree at placement.

Outline and pins
----------------

The block is a rectangle of about 2:1, long side west to east. The core is
285.012 x 142.560 um and the die 287.172 x 144.720 um, frozen with the
RTL. The ring input pins are on the
west edge and the ring output pins on the east edge, all on M4, 0.084 x
0.024 um and touching the die edge. Each input pin stands at exactly the
height of the output pin that joins it in the neighbouring instance, and
the pins run from south to north in bit order, 0.192 um (four M4 tracks)
apart. The credit pins are at y = 30.204 um, the valid pins at 30.396 um,
``type[k]`` at 30.588 + 0.192k um and ``data[k]`` at 31.356 + 0.192k um,
up to 80.316 um (run route-ring-pins). Instances of a
ring therefore abut, east edge to west edge, with straight wires, and a
folded ring can mirror an instance about its vertical axis without a change
of height. The host input
pins sit on the south edge under the Q memory, the host output pins under
the O memories, and ``clk`` at the centre of the south edge with ``rst_n``
and the scan pins beside it.

Signals use M1 to M7. The supply is on M8 and M9; the block's supply pins
are its M9 straps (``VDD``, ``VSS``), 1.6 um wide at a pitch of 16.74 um.

Clock
-----

The clock tree is built from the south-centre pin. In release 1.1 the
mean insertion delay at the registers is 246.7 ps at SS, 181.3 ps at TT
and 145.4 ps at FF (sign-off clocks), the skew among the registers 17.6 ps
at SS and 13.1 ps at FF, and every port register lies within 10.1 ps of
the mean. The SRAM clock pins arrive 37.6 to 44.3 ps ahead of the mean at
SS. The timing models count this insertion delay into every arc, so the
top's tree must deliver ``clk`` to the ``clk`` pin of every instance with
the same latency, within the skew that the top budgets for the ring hop,
and be timed as a propagated clock. The insertion is 40.9 ps later at SS
than in release 1.0 (205.8 ps): the tree's leaves take up to 32 registers
and most registers now sit behind a clock gate of their pipeline stage.

Hold at FF inside the block is +6.9 ps at sign-off (the ring data inputs,
whose register sits behind the gate that ``ring_in_valid`` enables), kept
for the top, whose flat timing may read hold inside a block 4 to 6 ps
worse than the block alone. Release 1.0 kept +9.5 ps.

Port timing
-----------

The ring ports are budgeted 330 ps of input and output delay and the host
ports 470 ps, all counted from the mean clock arrival at the block's
registers. Every output comes from a register and every input goes to a
register. The host handshake inputs ``host_in_valid`` and ``host_out_ready``
pass a few gates before their registers. ``host_in_ready`` must fall in the
cycle after the 256th beat, and ``host_out_ready`` reaches the output and
skid registers so that a waiting beat is taken in every cycle in which it
is high.
``ring_in_valid`` also drives the enable of the clock gate in front of the
ring input register's type and data, and is timed against that gate's
clock, which arrives ahead of the registers'.
Wires between neighbouring instances must fit the rest of the period at SS.

Reset
-----

``rst_n`` may be asserted for one instance alone with the ring live. The
instance then drops the flits it holds, and the ring link resynchronizes
with both neighbours as *ORUST-RAU ring link* states. The instances
downstream report a pass that lost flits invalid (bit 1). A pass start that
was lost leaves a gap in their pass numbers and uses up its shard. A tile
start or the pass number of the next configuration flit shows the loss,
also after a closing pass, after a pass that is not open at that
instance, and after the instance's own reset (*ORUST-RAU ring link*,
sections Configuration flits and Framing). An error
that falls between passes is reported in bit 4 of a later status beat
(release 1.2 function). ``rst_n`` needs no synchronization at the top. A
reset clears a late framing report that has not yet reached a status beat,
so the top closes the job first (section *Framing reports*).

The host numbers the pass starts of each instance on its own. After an
instance's reset it counts again from 0, with the first pass start that
reaches that instance after the reset, writes that count into each
configuration flit for the instance, and loads the instance's shards in the
same order, one for every pass start, closing passes and lost ones
included. A count that runs ahead of the host's numbers (after a pass sent
with more tiles than its steps, for example) leaves every later pass of
that instance invalid until the instance is reset. Where the host cannot
tell whether a pass start sent around the reset reached the instance
after the reset ended, it counts that pass start. If the reset dropped it,
the instance finds it as a pass start lost upstream and uses up its shard,
while a pass start left out of the count would put the instance's count
ahead.

Framing reports
---------------

Every instance checks the framing of the tiles that reach it, and the host
localizes a damaged ring link by the first instance downstream that reports
a framing error. A pass drains only after it has ended, so every error in a
pass reaches bit 1 of its status beat. An error between passes marks no
pass. Release 1.2's function reports it in bit 4 of a later status beat, as
*ORUST-RAU interface*, sections Status beat and Where requests meet, state.
The top must do two things with it:

- End every job with a closing pass before it idles or resets the ring. The
  closing pass is a pass start with no configuration flit since the last
  pass start, with a shard loaded at every instance. Every instance
  reports it invalid (bit 2), and its status beats collect the reports
  still pending. Its 529 beats must be drained like those of any pass. It
  takes a pass number and a shard like any pass start. The closing pass
  opens no pass and takes the short record while the job's last pass
  drains, so the next job's first pass does not wait for that drain.
  Send the closing pass without waiting for the job's last results: after
  a whole tile is lost upstream, a pass ends only at the next pass start.
- Localize a loss in or right after pass N from bit 1 of every instance's
  status beat for pass N together with bit 4 of that beat and of the
  instance's next beat. For a job's last pass that is the beat of the
  first closing pass that reports at the instance, and where none reports
  there, the beat for pass N already carries every error up to the
  closing pass. The instances with either bit set follow each other along
  the ring, and the damaged link is the one into the first of them.

Closing passes may follow each other. A pass start that opens no pass
while the short record is held gives no report at that instance (rule A4
of the ring link note): no beat at all, only a gap in the pass numbers,
and its shard is used up. This is the case for the second of two closing
passes in a row, and for a closing pass or a pass that is not configured
at an instance when it comes while an earlier one still holds the short
record there. The host tells such a gap from a loss because it knows which
pass starts it sent as closing passes, and which passes it configured at
each instance. A closing pass that gives no beat still closes the job,
since the short record's pass, or a pass after it, drains later and
collects every report pending at its arrival. After such a pass start the
instance grants no credit until the short record is free, unless a pass
start already on its way takes a record, so the flits behind it wait for
the short record's drain.

Bit 4 does not mark the pass whose beat carries it as invalid, and the
host reads that pass's results by bit 0. In level ``rau`` bit 4 reads 0,
and an error between passes stays unreported.

Test
----

The block has 16 scan chains between ``scan_in`` and ``scan_out``, shifted
at 100 MHz with ``scan_en`` high and ``scan_mode`` high. The chains are
balanced in length and hold every flop except the two reset synchronizer
flops. In the system ``scan_en`` and ``scan_mode`` must be tied low.

Power
-----

On the sign-off workload at TT the block draws 25.6 mW (release 1.1):
15.4 mW in the standard cells, the SRAMs at the specification's figures of
1.8 mW per 256x256, 1.2 mW per 256x128 and 0.4 mW for the 64x64
(10.0 mW), and 0.18 mW switching the SRAMs' read data nets. The sign-off
reads copies of the SRAM Liberty files without their power groups, so that
these figures alone count. By group:

.. list-table:: Power at TT on the workload, mW (``make power-report``)
   :header-rows: 1

   * - group
     - cells
     - power
   * - clock tree buffers
     - 1,460
     - 4.45
   * - clock gates
     - 192
     - 0.53
   * - registers
     - 14,325
     - 6.19
   * - combinational logic
     - 36,471
     - 3.73
   * - hold buffers
     - 1,583
     - 0.08
   * - repair and port buffers
     - 4,391
     - 0.44
   * - standard cells
     - 58,422
     - 15.41
   * - SRAMs and their read data nets
     - 8
     - 10.18
   * - total
     -
     - 25.59

The standard cells leak 0.12 mW at TT and 0.68 mW at SS (0.63 V, 100 C),
the thermal corner, by our own session on the same netlist and SPEF with
the SS Liberty of the cells; the SRAMs' leakage is inside their fixed
figures. At 25.6 mW the static drop inside the block is 0.91% on VDD
(6.4 mV, in the u_qk registers near (93, 106) um) and 0.84% on VSS
(5.9 mV, near the register file's write clock buffer), against a budget of
2% per rail. Release 1.0 stated 55.0 mW and 1.77% / 1.44%, which counted
the kit's SRAM Liberty power (26.7 mW) on top of the specification's
figures; with the SRAMs at those figures alone its layout draws 28.3 mW
and drops 1.15% / 1.20% (run sram-power). The drop takes every M9 strap
as fed along its whole length. A top grid that meets the straps at points
adds the drop along M9 between them, and that addition must come out of the
top's share. The drop at the top adds to the block's own, so the top's
budget for its grid is what remains of the die's total.

Estimates
---------

The SRAM and register-file views are typical only, and their Liberty
carries twice the cells' derate at both corners. Every figure that passes
through an SRAM is therefore an estimate: setup and hold of the SRAM
paths, the SRAM clock leads, the power (the SRAMs' part is the fixed
figures above) and the IR drop. The port figures, the ring hop slacks and
the timing models' arcs do not pass through an SRAM.

Speed grades
------------

Release 1.3 adds a second part, ``rau_1200``, whose instances run at
833 ps (1.2005 GHz). It has release 1.2's function, status bit 4
included, and drops into the same floorplan: its LEF is ``views/rau.lef``,
the same file as the base part's, so the top's placement, ring abutment
and supply grid stay as they are. The top chooses a grade for all ring
instances at once, by the clock that it gives them, and then reads that
grade's timing models, constraints, netlist, SPEF and GDS. A ring runs on
one clock, so every instance of a ring clocked at 833 ps must be
``rau_1200``.

.. list-table::
   :header-rows: 1

   * - item
     - ``rau_eco`` (943 ps)
     - ``rau_1200`` (833 ps)
   * - timing models
     - ``views/rau_eco_ss.lib``, ``views/rau_eco_ff.lib``
     - ``views/rau_1200_ss.lib``, ``views/rau_1200_ff.lib``
   * - constraints
     - ``rau_{func,shift}_{ss,ff}.sdc`` of ``build/eco/late_framing/views``
     - the same files of ``build/grade_1200/views``, clock at 833 ps
   * - RTL for simulation
     - ``rtl/`` of ``build/eco/late_framing/views``
     - ``rtl/`` of ``build/grade_1200/views`` (the same files)
   * - clock-to-output of ``ring_out_valid``, SS and FF
     - 406.7 ps, 220.8 ps
     - 389.9 ps, 208.9 ps
   * - clock insertion at SS, register skew
     - 246.7 ps, 17.5 ps
     - 221.8 ps, 19.9 ps
   * - port registers from the mean arrival
     - within 10.0 ps
     - within 10.7 ps
   * - setup at SS, hold at FF (func)
     - +56.4 ps, +7.1 ps
     - +11.1 ps, +8.3 ps
   * - power on the workload at TT
     - 25.59 mW
     - 27.53 mW

The figures of ``rau_eco`` are those of run eco-record, and those of
``rau_1200`` of run grade-record (working build of 95b3471), both in
their records; run release-1.3 gave the same from a clean checkout of
ccb604f, with the same pair check figures. The grade's cells are 65.4% RVT, 21.8% LVT and 12.9% SLVT.
Its hold at FF is +8.3 ps inside the block, which covers the 4 to 6 ps by
which a top's flat timing reads hold worse. The pair check of two abutted
``rau_1200`` instances (``make grade-checks``) keeps 281.1 ps of setup at
SS and 109.2 ps of hold at FF on the ring hops.

Compact part
------------

Release 1.4 adds ``rau_compact``, a third part with release 1.2's function
(status bit 4 included) at the base part's 943 ps, laid out in a smaller
outline for a denser die. It is a footprint of its own, so the top places
it from its own LEF and does not mix it with the base part's footprint in
one ring row unless both outlines are planned for. *Compact derivative*
derives the outline and floorplan.

.. list-table::
   :header-rows: 1

   * - item
     - ``rau_eco`` (base footprint)
     - ``rau_compact``
   * - die
     - 287.172 x 144.720 um (41,560 um2)
     - 256.230 x 129.330 um (33,138 um2, 79.7%)
   * - LEF and timing models
     - ``views/rau.lef``, ``views/rau_eco_{ss,ff}.lib``
     - ``views/rau_compact.lef``, ``views/rau_compact_{ss,ff}.lib``
   * - netlist, SPEF, GDS, constraints, RTL
     - ``build/eco/late_framing/views``
     - ``build/compact/views``, the RTL files the same as ``rau_eco``'s
   * - ring pins
     - y 30.204 to 80.316 um, west and east edges
     - the same heights, order and shapes on the new edges
   * - supply pins (M9 straps, 1.6 um)
     - 16.74 um pitch over 287.2 um
     - 16.74 um pitch over 256.2 um (15 VDD and 16 VSS shapes)
   * - clock insertion at SS, register skew
     - 246.7 ps, 17.5 ps
     - 214.8 ps, 20.8 ps
   * - port registers from the mean arrival
     - within 10.0 ps
     - within 12.6 ps
   * - clock-to-output of ``ring_out_valid``, SS and FF
     - 406.7 ps, 220.8 ps
     - 436.7 ps, 230.3 ps
   * - setup at SS, hold at FF (func)
     - +56.4 ps, +7.1 ps
     - +63.3 ps, +8.9 ps
   * - power on the workload at TT, static drop VDD and VSS
     - 25.59 mW, 0.91% and 0.84%
     - 25.01 mW, 1.08% and 0.85%

The compact figures come from the sign-off command on the working build
of 50fdac0 (run compact-record, record *The compact derivative*). The
ring pins keep their heights, order and sizes, so two compact instances
abut with straight wires; the pair check of two abutted ``rau_compact``
instances keeps 302.1 ps of setup at SS and 107.7 ps of hold at FF on the
ring hops. A compact instance and a base instance also meet pin for pin
on the ring, because the ring pins stand at the same heights above the
south edge, but their north edges and supply straps differ. The tree's
insertion is 32 ps shorter than the base part's, and the top balances
its tree to the timing models of the part that it places.

The top chooses a part for each ring by its clock and its area: at
943 ps ``rau_eco`` in the base footprint or ``rau_compact`` in the
compact one, at 833 ps ``rau_1200``. A ring runs on one clock, and its
instances should share a footprint, so that the ring rows stay straight.
Every part reads the patched RTL of its hand-off folder for simulation.

Spare cells
~~~~~~~~~~~

``rau_compact`` carries 65 groups of spare cells (780 cells) spread over
the standard-cell area, so that every register has a group within 15 um
(14.13 um at worst on the placed layout). A group holds a scan flop, a
NAND2, a NOR2, an AOI21, an OAI21, an XOR2, two inverters, two buffers,
a tie-low and a tie-high cell. Every input is held low by the group's
tie-low cell, and every output is open. The cells are named
``spare_<n>_<role>`` and appear in the netlist, the SPEF and the GDS like
any other cell, and the top does nothing for them. Each spare flop is a
sink of the free-running clock tree and stands in a scan chain, so it is
timed and tested like every other register. The table in *Spare cells*
gives how each check treats them.

A change can be made in the metal layers alone, with every cell kept in
place, when it needs only:

- a few gates near one another, such as an inversion, a gate term or a
  small decode,
- a new register from a group's flop, which keeps its place in the scan
  chain, clocked by the free-running clock or moved to an existing clock
  gate's net, as the late framing ECO's rule on new flops requires,
- buffers for a hold or slew repair, or a constant from the tie cells.

A change needs a functional ECO with new cells and placement, or a new
layout, when it needs more gates in one place than the nearby groups
hold, arithmetic over a word (a counter, a comparator, an adder), a new
clock gate, synchronizer, SRAM port or block port, a new latency or port
budget, or larger and faster cells on existing paths. Either kind gives
the top a new netlist, SPEF, GDS and timing models; a metal-only change
keeps the footprint and the pins.

Integration acceptance
----------------------

``make signoff`` runs our own acceptance check of the hand-off views
(``make check-integration``), which reads them as the top will. It compares
three things:

- The LEF view against the final DEF and the GDS. The die size and the
  name, layer and box of every pin must agree exactly, every pin must have
  its shapes and a label on the GDS pin layers, and the supply pins ``VDD``
  and ``VSS`` must be USE POWER and USE GROUND and lie on M9 alone.
- Each Liberty model against flat timing of the final netlist and its SPEF,
  one corner a session, under the functional constraints with every port
  delay set to zero from the clock edge at ``clk``. The setup and hold of
  every input and the late and early clock-to-output delay of every output
  must agree within the tolerance that *ORUST-RAU specification*, section
  *Timing budgets*, derives.
- Two instances abutted west to east and timed from the Liberty models and
  the LEF view alone. The west instance's ``ring_out_*`` pins drive the east
  instance's ``ring_in_*`` pins, and the east ``ring_in_credit`` drives the
  west ``ring_out_credit``. One clock reaches both ``clk`` pins at the same
  time, with the block's uncertainty (28 ps setup, 8 ps hold) and derating
  (0.95 early, 1.05 late). No hop may have negative setup or hold slack,
  at SS or at FF.

Abutment leaves no channel, and the ring pins of each pair face each other
(section *Outline and pins*), so each hop is wired over the 0.084 um
between the two pin centres with the kit's average signal wire (0.0323
kohm and 0.173 fF per um), 0.01 fF and 0.003 kohm.

The figures below come from the check on the release 1.1 layout (run
record-1.1). The model figures are the worst difference of the model from
flat timing over all ports, model minus flat.

.. list-table:: Liberty models against flat timing
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup
     - +2.8 ps (``ring_in_data[160]``)
     - +3.3 ps (``ring_in_data[245]``)
   * - hold
     - -2.1 ps (``ring_in_data[160]``)
     - -2.5 ps (``ring_in_data[245]``)
   * - clock-to-output, late
     - +2.1 ps (``ring_out_data[23]``)
     - +1.7 ps (``ring_out_data[179]``)
   * - clock-to-output, early
     - +1.5 ps (``ring_out_data[23]``)
     - +1.1 ps (``ring_out_data[247]``)

.. list-table:: Ring hop slack between abutted instances
   :header-rows: 1

   * - hop
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``ring_out_data`` to ``ring_in_data``
     - 335.3 ps
     - 252.7 ps
     - 624.1 ps
     - 129.9 ps
   * - ``ring_out_type`` to ``ring_in_type``
     - 451.4 ps
     - 293.6 ps
     - 666.2 ps
     - 154.1 ps
   * - ``ring_out_valid`` to ``ring_in_valid``
     - 398.1 ps
     - 245.4 ps
     - 651.3 ps
     - 116.7 ps
   * - ``ring_in_credit`` to ``ring_out_credit``
     - 379.3 ps
     - 346.2 ps
     - 664.8 ps
     - 156.3 ps

The FF model carries the fast clock-to-output (``ring_out_valid`` leaves
220.8 ps after the clock edge at FF and 406.7 ps at SS, at the least slew
and load), and no arc holds the clock port's driving cell. The largest
differences are at long ring data input nets, where the model lumps the
net into one pin capacitance and the BUFx2 of the constraints sees another
load; on the release 1.0 layout a 20 ps ramp at the inputs in place of
that driver brought the SS model within 2.1 ps of flat timing in setup and
0.9 ps in hold (run model-hold). The valid hop keeps less setup than in
release 1.0 (398.1 ps at SS against 468.4 ps), since ``ring_in_valid`` now
also enables the clock gate of the ring input register.

The models were read as follows, and the top should read them the same way:

- The arcs hold nominal delays, and their setup and hold tables already
  contain the block's derating. The top derates the models' delays like
  those of its own cells (``set_timing_derate -early 0.95 -late 1.05``), and
  the models then agree with flat timing.
- The clock is propagated. With an ideal clock the timer takes each model's
  own clock tree delay off both ends of a hop, the late one at the launch
  and the early one at the capture, so that a data hop read 67 ps better
  for setup in route-12. For hold the two delays change places and the hop
  reads worse.
