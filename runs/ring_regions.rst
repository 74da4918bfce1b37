Ring registers held to their strips
===================================

In the first placement the ring input strip stayed nearly empty: 129 cells lay west of
x = 30 um, and the FIFO flops sat near x = 59 um, under the K pair. We tried to hold the
pass-through to the places that the architecture gives it, with inclusive placement regions:
input register, FIFO and launch register in the west strip (3,144 cells), the middle register
in the channel nearest the centre, and the output register in the east strip (261 cells each).

=====================  ===========  ===========
Figure                 No regions   Regions
=====================  ===========  ===========
WNS (ps)               -5.7         -164.4
TNS (ps)               -14.9        -8556.1
Failing endpoints      3            392
Launch register (ps)   101.8        -17.1
Output ports (ps)      215.3        427.4
Failing from scan_en   0            321
=====================  ===========  ===========

The regions helped the output ports, but the FIFO in the strip moved the rest of the
placement: the scan_en tree, which has 445 ps after its input delay and the uncertainty, missed 321 register
enables by up to 36 ps, and the worst path became the V bank select from
``u_sched.v_data_bank`` into ``u_pv`` stage 1, whose AO32x1 drove a long wire with a slew of
342 ps. We removed the regions. The ring's pass-through meets timing without them, and its
place in the strips will be revisited with the clock tree, where the launch and middle
registers' skew matters.
