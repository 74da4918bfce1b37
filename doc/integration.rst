ORUST-RAU integration notes
===========================

These notes are for the engineers who place ORUST-RAU instances on the die
and close timing and power at the top. The figures come from the run
records in ``runs/``; each names its run. Figures that rest on the SRAM
views are estimates, because those views are typical-only.

Views
-----

``make views`` writes the hand-off views under ``build/views``: the GDS,
the LEF abstract, Liberty timing models at SS and at FF (each written in a
session of its own, from constraints without driving cells, so that the fast
view keeps the fast clock-to-output), the final netlist, SPEF at each
corner and the SDC of both modes. None of these is committed; they are
rebuilt from the repository.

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

The clock tree is built from the south-centre pin. In the signed-off
layout (run route-11) the mean insertion delay at the registers is 210 ps
at SS and 127 ps at FF, the skew among the registers 20 ps, and every port
register lies within 11.3 ps of the mean. The SRAM clock pins arrive 37 to
49 ps ahead of the mean at SS. A top-level tree should deliver ``clk`` to
every instance with the same latency, since the ring ports of neighbours
are timed against each other. Hold at FF inside the block is +8.5 ps, kept
for the top, whose flat timing may read it a few ps worse.

Port timing
-----------

The ring ports are budgeted 330 ps of input and output delay and the host
ports 470 ps, all counted from the mean clock arrival at the block's
registers. Every output comes from a register and every input goes to a
register; the host handshake inputs ``host_in_valid`` and ``host_out_ready``
pass a few gates before their registers, because ``host_in_ready`` must fall
in the cycle after the 256th beat and the output must run without bubbles.
Wires between neighbouring instances must fit the rest of the period at SS.

Reset
-----

``rst_n`` may be asserted for one instance alone with the ring live. The
instance then drops the flits it holds, and the ring link resynchronizes
with both neighbours as *ORUST-RAU ring link* states; the passes that lost
flits are reported invalid by the instances downstream. ``rst_n`` needs no
synchronization at the top.

Test
----

The block has 16 scan chains between ``scan_in`` and ``scan_out``, shifted
at 100 MHz with ``scan_en`` high and ``scan_mode`` high. The chains are
balanced in length and hold every flop except the two reset synchronizer
flops. In the system ``scan_en`` and ``scan_mode`` must be tied low.

Power
-----

Static IR drop is held to 2% per rail inside the block, with SRAM power
taken as 1.8 mW per 256x256, 1.2 mW per 256x128 and 0.4 mW for the 64x64.
That figure takes every M9 strap as fed along its whole length. A top grid
that meets the straps at points adds the drop along M9 between them
(about 6 mV at 50 um, 2.2 mV at 30 um at the block's peak density), and
that addition must come out of the top's share.
The drop at the top adds to the block's own, so the top's budget for its
grid is what remains of the die's total.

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

Abutment leaves no channel, but the ring pins of a pair do not face each
other in route-12. Of the 262 pairs, 254 are offset in height, by up to
29.7 um and by 2.2 um on average. Each hop is therefore wired over the Manhattan
distance between the two pin centres with the kit's average signal wire
(0.0323 kohm and 0.173 fF per um). The longest hop is 29.7 um, 5.2 fF and
0.96 kohm.

The figures below come from the check on the route-12 layout. The model
figures are the worst difference of the model from flat timing over all
ports, model minus flat.

.. list-table:: Liberty models against flat timing
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup
     - +8.4 ps (``host_out_ready``)
     - +5.9 ps (``ring_in_data[248]``)
   * - hold
     - +7.9 ps (``host_out_ready``)
     - -5.2 ps (``ring_in_data[248]``)
   * - clock-to-output, late
     - +1.1 ps (``ring_out_data[37]``)
     - -0.8 ps (``ring_out_data[138]``)
   * - clock-to-output, early
     - -1.6 ps (``host_in_ready``)
     - -0.9 ps (``host_in_ready``)

.. list-table:: Ring hop slack between abutted instances
   :header-rows: 1

   * - hop
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``ring_out_data`` to ``ring_in_data``
     - 349.4 ps
     - 225.5 ps
     - 112.3 ps
   * - ``ring_out_type`` to ``ring_in_type``
     - 384.1 ps
     - 290.0 ps
     - 142.5 ps
   * - ``ring_out_valid`` to ``ring_in_valid``
     - 460.9 ps
     - 307.3 ps
     - 135.7 ps
   * - ``ring_in_credit`` to ``ring_out_credit``
     - 469.3 ps
     - 287.1 ps
     - 135.8 ps

The FF model carries the fast clock-to-output (``host_in_ready`` leaves
178 ps after the clock edge at FF and 318 ps at SS), and no arc holds the
clock port's driving cell. The two handshake inputs that pass gates before
their registers read more setup and more hold in the model than in flat
timing, up to 8.4 ps at ``host_out_ready`` and 3 ps at ``host_in_valid``.
They do so with an ideal ramp at the input as well, so this comes from the
model itself and not from the boundary, and it errs on the safe side of
both checks.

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
