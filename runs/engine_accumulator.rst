Engines after the accumulator split
===================================

The first placement left both engines outside the 50 ps spread between their stages' worst
slacks, with stage 4 of u_pv at -5.7 ps on a chain of 13 full adders and stages 6 to 8 far
ahead. The RTL then split the 43-bit accumulator into three parts with a pending carry, so
that no carry runs further than 19 bits, and moved the rounding into the last stage. We ran
the same flow on that RTL.

====================================  ===========  ===========
Figure                                7bb04ac      f8b2764
====================================  ===========  ===========
Cells after synthesis                 51,220       51,393
Core (um)                             284.31 x     285.07 x
                                      142.56       142.56
WNS (ps)                              -5.7         2.7
TNS (ps)                              -14.9        0.0
u_qk stage spread (ps)                263.4        49.3
u_pv stage spread (ps)                141.4        91.4
Engine registers over 24 loads        39           3
SLVT after placement                  not counted  8.1%
====================================  ===========  ===========

Every unit now meets setup at SS on estimated wires; the tightest is u_merge (2.7 ps, from
``old_alpha`` into ``u_rescale.stage1_low_product``), then u_softmax (16.4 ps). u_qk keeps
its stages within 50 ps. u_pv does not: its stage 5 has 27.8 ps and stage 8 119.2 ps. The
three registers over the fanout limit are the ``stage1_coarse[*][3]`` shift selects of lane
group 0 in u_qk, with 25 loads each.

The placed netlist was again proved equal to the RTL, the early sign-off run passed its five
checks, and the floorplan check passed its 4,238 items with 16 chains of 895 and 896 flops.
Not run: clock tree, hold, routing.
