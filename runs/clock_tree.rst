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

On RTL 8ce1cf9 the builder placed 641 buffers (582 leaves, depth 6 to 7), with 212 to 231 ps of
insertion at SS by its own estimate::

  [INFO CTS-0901]  Latency 211.7 - 230.5 ps, skew 18.8 ps, largest slew at a register 45.2 ps, wire 29794 um
  [WARNING CTS-0928] By the timer the registers of clk lie 53.3 ps apart, over all ways and edges, derates included.

The second figure counts early against late edges with the derates, so it is no skew between
two registers.

SRAM clock arrival
------------------

The lead is the mean arrival of the registers that launch into an SRAM's inputs less the
arrival at its clock pin, after the repair at SS and FF, on estimated wires (build/flow/reports/4_cts/arrivals.txt).

=======================  ==========  ========  ==========  ========
Clock pin                SS (ps)     lead      FF (ps)     lead
=======================  ==========  ========  ==========  ========
u_k_sram_a clk           170.8       44.6      99.6        26.5
u_k_sram_b clk           170.0       45.5      98.7        27.3
u_q_sram clk             181.2       32.1      105.1       21.4
u_v_sram_a clk           177.5       38.0      101.4       24.7
u_v_sram_b clk           174.2       41.3      98.0        28.1
u_o_sram_lo clk          188.7       41.8      111.6       26.0
u_o_sram_hi clk          188.9       41.6      111.7       25.9
u_stat_rf wclk           179.9       33.8      103.9       22.4
u_stat_rf rclk           182.9       30.8      108.7       17.6
=======================  ==========  ========  ==========  ========

The register mean is 216.0 ps at SS and 128.5 ps at FF. The O pair's launching registers arrive
later than the mean (230.5 ps), so its pins lead them by more than the 35 ps aimed at.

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
=====================================  ============  ============  ==============

On 8ce1cf9 a single correction left u_o_sram_lo 9.4 ps ahead, and its inputs took 491 hold
buffers. The rounds cured the lead, but the first whole sign-off run showed that the tap of
u_o_sram_lo had been a net behind a clock gate::

  FAIL  equiv        5 of 6 items passed
        fail macros: 1 of 1373 macro inputs differ from the synthesised netlist: u_o_sram_lo.u_macro/clk

That SRAM would have stopped with the gate's registers, and its 153 hold buffers came from the
gated branch's later arrival. The tap list now holds only buffers with nothing but buffers
between them and the clk port, and the equivalence check passed on the next layout. With every
SRAM on a free-running net, two hold buffers stand on SRAM inputs, both on the register file.

The design review feared 3,700 to 4,900 hold buffers on SRAM inputs with the SRAM clocks on late
leaves. Nearly all of the other hold buffers sit on scan paths, from a flop's QN to the next
flop's SI, which the functional mode times too.

Not checked here: the stock tree builder with the SRAM clock pins left on clk, which we did not
run. Every figure on an SRAM path rests on the typical-only SRAM views and is an estimate.
