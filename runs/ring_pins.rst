Ring pins in pairs
==================

The floorplan held the ring input pins to the west edge and the ring output pins to the east
edge and let the pin placer choose each height. In the route-12 layout ``ring_in_data`` spanned
y 25.9 to 76.3 um and ``ring_out_data`` 22.5 to 76.1 um in no common order. Only 8 of the 262
pairs (``ring_out_data[k]`` and ``ring_in_data[k]``, and likewise for type, valid and credit)
stood at one height, the worst 29.7 um apart, and between two abutted instances every one of
the 262 wires crossed others (1,665 crossing pairs).

Fix
---

The floorplan now places the ring pins itself, before the pin placer runs. Each input pin and
its output partner share an M4 track and the size 0.084 x 0.024 um, on opposite die edges. From
south to north they run credit, valid, type and data in bit order, 0.192 um (four M4 tracks)
apart. The pins are fixed, and the stage stops if the pin placer moves one; with the pins only
marked as placed it did move them (``ring_in_credit`` went to the south edge on M5), so the
guard was seen to work. The floorplan check now holds every pair to one height, layer and size
and the input pins to their order and pitch, and its test fails a copy with ``ring_in_data[3]``
and ``ring_in_data[4]`` swapped.

The first placement of the group was centred on the band under the SRAM row, y 4.764 to
54.876 um (run grt-ring-pins-centred). Global route then overflowed by 3 tracks on M6 at the
west side of the register file, where the ring output wires from the registers at x 88 to
125 um cross over it. The final congestion report of global route read::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M6              858974        144939           16.87%             1 /  0 /  3

The tightest area, x 166.4 to 168.7 um and y 10.3 to 12.5 um, was filled to 106% of what
detailed routing can take. The group now starts on the first track above the register file and
its halo, y 30.204 to 80.316 um (run route-ring-pins), and that area is at 97% with no overflow.

Results
-------

The before column is the build of the route-12 layout that this run started from, with its
sign-off figures from the route-12 record. The after column comes from ``make grt`` and ``make
final`` with THREADS=4 on the same netlist. The stage reports give the worst slack over both
corners. Timing each corner on its own showed setup worst at SS and hold worst at FF at global
route and at the final stage, in both layouts.

================================================  ===================  ===================
Figure                                            Before (route-12)    After
================================================  ===================  ===================
Ring pin pairs at one height                      8 of 262             262 of 262
Crossing wire pairs between abutted instances     1,665                0
Global route wire length (um)                     501,839              499,908
Global route overflow                             0                    0
Routed wire length (um)                           395,988              391,411
Routed wire length after the ECO (um)             397,652              392,956
Setup at SS, global route (ps)                    47.3                 55.0
Hold at FF, global route (ps)                     10.3                 10.0
Setup at SS, final (ps)                           49.2                 51.9
Hold at FF, final (ps)                            11.0                 8.3
Setup at SS, sign-off (ps)                        57.2                 63.6
Hold at FF, sign-off (ps)                         8.5                  9.1
Hold buffers on ring input paths, clock tree      557                  507
Hold buffers on ring input paths, global route    638                  825
Hold buffers on ring input paths, final           721                  828
Hold buffers on ring output paths                 0                    0
================================================  ===================  ===================

The hold buffers were counted in each stage's DEF. From every ring input port the count follows
the net forward through buffers to the first other cell, and from every ring output port back
through buffers to its driver, and takes the buffers that repair named ``hold``. The final DEF
includes the ECO. Every ring input is budgeted a minimum input delay of 0 from the mean clock
arrival, so each of its paths needs about three buffers at FF wherever its pin stands. The rise
at global route (2,111 hold buffers in all against 1,818) is not explained by the pins alone.
The input registers lie a little farther from their pins than before (36 um against 28 um on
average), which should lower the hold need, not raise it.

The sign-off figures after the change come from ``signoff run --only
slack,clocks,electrical,routing``, which passed. The layout was not taken through DRC, LVS, IR
drop or a whole sign-off run, and no two-instance top was built to route an abutted link.
