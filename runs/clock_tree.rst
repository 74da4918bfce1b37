Clock tree and the SRAM clock branches
======================================

The tree is built from the clk pin at the south centre, with LVT buffers (BUFx4 to BUFx12f,
a BUFx16f at the root), its wires priced as M5 and its skew bounded to 25 ps. The nine SRAM
clock pins (eight SRAMs, the register file has two) are taken off clk before the tree is built,
so that the tree builder balances the 14,197 register clock pins alone. Each SRAM clock pin then
gets a BUFx6f of its own below the macro, hung on the free-running tree net whose arrival brings
the pin in ahead of the mean register arrival at SS. The constraints are read again on the built
tree, so that the port budgets count from the mean register arrival, and timing is repaired at
SS and FF with a hold margin of 10 ps.

On RTL 58ad2da the builder placed 1,223 buffers (1,058 leaves, depth 6), with 236 to 244 ps of
insertion at SS by its own estimate::

  [INFO CTS-0901]  Latency 236.0 - 244.4 ps, skew 8.4 ps, largest slew at a register 37.3 ps, wire 31953 um
  [WARNING CTS-0928] By the timer the registers of clk lie 48.8 ps apart, over all ways and edges, derates included.

The second figure counts early against late edges with the derates, so it is no skew between
two registers.

SRAM clock arrival
------------------

The lead is the mean arrival of the registers that launch into an SRAM's inputs less the
arrival at its clock pin, after the repair at SS and FF, on estimated wires (build/flow/reports/4_cts/arrivals.txt).

=======================  ==========  ========  ==========  ========
Clock pin                SS (ps)     lead      FF (ps)     lead
=======================  ==========  ========  ==========  ========
u_k_sram_a clk           200.4       36.6      113.7       23.8
u_k_sram_b clk           198.6       38.3      112.0       25.6
u_q_sram clk             199.3       34.7      112.5       23.6
u_v_sram_a clk           215.8       21.0      120.6       16.8
u_v_sram_b clk           215.8       21.0      120.6       16.8
u_o_sram_lo clk          202.2       31.2      116.4       18.7
u_o_sram_hi clk          199.2       34.2      116.8       18.3
u_stat_rf wclk           211.9       21.7      121.5       14.3
u_stat_rf rclk           199.7       33.9      119.4       16.3
=======================  ==========  ========  ==========  ========

The register mean is 235.9 ps at SS and 137.9 ps at FF. The branches land 7 to 24 ps short of
the 45 ps aimed at. The aim is set before the repair, which moves the mean, and the free-running
tree nets near an SRAM offer arrivals only in steps of a tree level, while the price of wire
(0.1 ps per um) keeps the far ones out. The four rounds of choice end when no branch moves.

Trials
------

We ran the branch choice three ways before it settled. The first hung each buffer on the tree
net nearest its pin, the second aimed at 30 ps ahead with one correction, and the third at 35 ps
with the tap chosen again until every pin lay within 10 ps of that lead.

=====================================  ============  ============  ==============
Branch choice                          Lead at SS    Lead at FF    Hold buffers
                                       (ps)          (ps)          on SRAM inputs
=====================================  ============  ============  ==============
Nearest tree net (f8b2764)             -12.7 to 8.1  -8.4 to 8.4   255 of 3,578
30 ps, one correction (f8b2764)        31.0 to 47.3  14.0 to 32.1  115 of 3,015
30 ps, one correction (8ce1cf9)        9.4 to 43.1   5.1 to 30.1   491 of 3,322
35 ps, up to four rounds (8ce1cf9)     26.2 to 41.5  18.4 to 28.7  157 of 2,943
Same, free-running taps (8ce1cf9)      30.8 to 45.5  17.6 to 28.1  2 of 3,136
SRAM pins left on clk (58ad2da)        -3.4 to 1.4   -1.1 to 3.0   179 of 3,402
35 ps, free-running taps (58ad2da)     15.4 to 36.5  6.5 to 24.3   178 of 3,115
45 ps, free-running taps (58ad2da)     21.0 to 38.3  14.3 to 25.6  48 of 3,097
=====================================  ============  ============  ==============

On 8ce1cf9 a single correction left u_o_sram_lo 9.4 ps ahead, and its inputs took 491 hold
buffers. The rounds cured the lead, but the first whole sign-off run showed that the tap of
u_o_sram_lo had been a net behind a clock gate::

  FAIL  equiv        5 of 6 items passed
        fail macros: 1 of 1373 macro inputs differ from the synthesised netlist: u_o_sram_lo.u_macro/clk

That SRAM would have stopped with the gate's registers, and its 153 hold buffers came from the
gated branch's later arrival. The tap list now holds only buffers with nothing but buffers
between them and the clk port, and the equivalence check passed on the next layout.

On RTL 58ad2da we also ran the tree builder once with the SRAM clock pins left on clk. It
balanced them with the registers, within 3.4 ps, and the repair put 179 hold buffers on SRAM
inputs, as many as the 35 ps aim left on the same RTL. Most stood on the O pair's address and
write nets, whose branches had come in under 20 ps ahead at FF. The aim is now 45 ps, which
left 48. The paths into the SRAMs pay for the lead and keep over 130 ps of setup slack at SS,
and the read side gains it.

The design review feared 3,700 to 4,900 hold buffers on SRAM inputs with the SRAM clocks on late
leaves. Nearly all of the other hold buffers sit on scan paths, from a flop's QN to the next
flop's SI, which the functional mode times too.

Every figure on an SRAM path rests on the typical-only SRAM views and is an estimate.
