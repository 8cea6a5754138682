Adjacency insertion delay, judged at global routing
====================================================

check_targets reads 421.2 ps of clock insertion on adjacency_route_14
against 350 ps, and adjacency_route_15, built from the same inputs,
reproduces its global routes. This record takes the insertion apart on
adjacency_route_15's databases and gives the trials that were built from
its placement through global routing in a scratch copy of the tree (four
threads, ``make groute-nhr_adjacency``). None was routed in detail. The
best change is kept as ``runs/nhr_adjacency_insertion_trial.patch``, which
applies to the tree at 58d1b84 (``git apply``).

Where the insertion goes
------------------------

Late latency at SS from the clk pin, measured as check_targets measures
it (5% derate), on adjacency_route_15:

==========================  =======  =======  =====================
database                    latest   earliest skew with SRAM pins
==========================  =======  =======  =====================
4_1_cts, placement          360.2    271.6    88.6
5_1_grt, global route       410.8    328.7    82.1
==========================  =======  =======  =====================

The latest path at global routing (``u_lane1.command_wdata[19]``, 10
cells) spends 34.2 ps from the port's driving cell over about 25 um to the
two tree roots, 90.8 ps in the tree builder's three delay buffers
(``delaybuf_17`` to ``19``), 121.9 ps in the ungated register tree, 69.6 ps
in a clock-net repair buffer and its 80 um wire, and 73.0 ps in the last
two stages. The tree builder pads its ungated tree and its gated trees
against each other (CTS-0033, 20 delay buffers), so every sink sits behind
75 to 90 ps of padding. The register mean then rises from 297.8 ps at the
clock stage to 333.0 ps on the global routes (clock wires on M2 and M3
where the stage estimates M5) and to 348.2 ps after the 79 flavour swaps
of the balance.

The clock layer range of ``set_routing_layers -clock`` holds only nets
that global routing knows as clock nets and that feed no register pin.
The first global route reads no constraints and reports GRT-0019 (0 clock
nets), so in the flow as it stands the range acts only on nets that the
adjacency's balance routes again after its constraints are read.

Trials
------

Global-route figures after the stage's repair (SS max and mean are late
latencies, nominal mean without derate):

=========================================  ======  =====  ==========  =========  ==============  ==============
trial                                      max     mean   skew, SRAM  registers  setup SS / FF   hold SS / FF
=========================================  ======  =====  ==========  =========  ==============  ==============
adjacency_route_15                         410.8   348.2  82.1        82.1       +0.1 / +88.9    -1.6 / +2.1
delay buffers out, clock range M5-M6       344.3   291.3  67.7        66.1       -2.5 / +82.4    +15.4 / +4.2
and roots beside the clk pin (G)           324.3   267.8  86.1        74.5       +4.2 / +102.9   +17.9 / +7.0
the same inputs again (G2)                 322.6   269.1  71.8        69.0       -34.8 / +95.3   +13.9 / +9.2
=========================================  ======  =====  ==========  =========  ==============  ==============

- Taking the delay buffers out after the tree builder, with their loads
  moved to their inputs, lets the stage's own branch balance pad only the
  early branches: 334.3 to 294.8 ps nominal at the clock stage.
- The builder's ``-no_insertion_delay`` left the ungated registers about
  120 ps ahead of the gated ones (skew 128.6 ps), so it was dropped.
- Moving both roots into the macro gap beside the clk pin cut the port's
  wire from 38.3 to 11.6 ps.
- G and G2 ran from identical inputs and their global routes differed
  before the balance (mean 267.4 against 262.0 ps). G missed the skew
  through early SRAM pins (one 44 ps ahead of the mean); G2 met it and
  missed setup by 34.8 ps on one data endpoint
  (``u_lane1.a4_liveness_word[12]/D``, 252 ps of transition behind the
  repair buffer ``wire10033``).
- A second branch balance after the first and a gate driving its own
  subtree gave nothing and were dropped.

Not checked
-----------

No trial was routed in detail, so the routed insertion, the useful skew
of the repairs, pin access on M5 and M6, sign-off and check_targets are
unknown. The utilization miss (55.1% against 54% within one point) is not
addressed; the locked outline allows 16,300 um2 against the present
16,240 um2. The adjacency has to be built again from its clock stage (or
its floorplan, for the outline), and the top after it.
