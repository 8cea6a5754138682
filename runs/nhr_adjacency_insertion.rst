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

adjacency_route_16: the trial on the 852-site outline
-----------------------------------------------------

adjacency_route_16 was built from the floorplan on the 16,298 um2 outline
with trial G of this study and the additions below (``make
groute-nhr_adjacency THREADS=6``, then ``make abstract-nhr_adjacency
THREADS=6 ROUTE_THREADS=8``). Synthesis was taken over from the project
build. The clock stage, which is deterministic here, reads a latest register
of 287.9 ps on placement estimates against 273.2 ps for trial G, on the
gated tree of ``u_lane1.u_gate_m1``. Global routing was run six times on
that clock stage.

The first global routes put one trunk of the register tree on M3 and M4
across the crowded middle of the logic column: ``wire8316``, a BUFx16f
that the tree builder's net repair inserted, reached its far load at
y = 253 um 79 ps after its own output::

   Clock flavours: 3714 registers, 906 clock cells; mean 263.9 ps, 54.8 ps early to 117.1 ps late, 6552.6 ps outside 34.0 ps
   Clock flavours: 116 swaps; mean 303.1 ps, 52.1 ps early to 77.8 ps late, 2145.4 ps outside 34.0 ps

The balance then slowed half of the tree towards those registers, so the
first build read 355.1 ps. The global-route addition now feeds the loads of
any clock net that sit more than 35 ps of wire behind its driver from a
BUFx12 placed halfway, before the balance. At 25 ps the same step also
repeated the root's 25.6 ps wire, which lies on the path to the latest
registers, and at 40 ps it left the near load of ``wire8316``'s net on its
40.0 ps wire. The balance no longer plans a swap that would take any sink
it slows past 8 ps under the latest arrival of its round, since the repairs
after it move registers and route their clock nets again (+8.7 ps on the
latest register in the fourth build), and its window is 31 ps instead of
34 ps.

With the closing passes after the margin repairs, the stage's own repair
moved no figure in any build, and the miss of trial G2 (a repair buffer
legalised to the east edge, -34.8 ps) did not recur. The SRAM
flavour pass after the balance found no pin ahead of the earliest register
on this tree. On trial G's routes it took the skew with the SRAM pins from
80.2 to 71.2 ps (nominal arrivals).

Global-route figures, late latency at SS as check_targets measures it, on
``5_1_grt.odb`` (setup and hold after the stage's repair):

===========================================  =========  ======  =============  ==============  =======
build                                        insertion  skew    setup SS / FF  hold SS / FF    utiliz.
===========================================  =========  ======  =============  ==============  =======
1: trial G, closing passes, SRAM pass        355.1      90.7    +5.7 / +88.4   +12.0 / +4.6    54.43%
2: repeat at 25 ps, balance under latest     342.4      78.5    +3.5 / +85.5   +5.6 / -20.5    54.37%
3: repeat at 40 ps, again after the balance  353.9      83.6    +9.1 / +87.4   +11.0 / +0.7    54.35%
4: as 2, window 31 ps                        347.8      83.9    +4.1 / +86.0   +14.6 / -12.4   54.35%
6: repeat at 35 ps, 8 ps under the latest    339.7      73.5    +12.3 / +88.8  +12.7 / +10.0   54.35%
===========================================  =========  ======  =============  ==============  =======

Build 5 (a repeat in each closing pass) repeated nothing and matched build
4, and was dropped. The hold misses of builds 2 and 4 are one scan shift
path, ``u_liveness.g_word[31].word[28]/SI`` from word 25, which hold repair
left as it was (RSZ-0064). Build 6 is the committed flow. It meets every
global-route target but the insertion delay, which stands about 10 ps over
the 330 ps aimed at for this stage, with the latest registers under
``u_liveness.g_word[31]``'s gate.

adjacency_route_16, detailed routing
------------------------------------

``make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=8`` routed build 6
in detail in 131 minutes, with the level's rebuild on the same machine.
The router stood at 18,310, 7,893, 7,156, 1,785 and 847 violations after
its first five iterations, at 49 after the 13th (on M3 beside the VSS and
VDD via stacks of the liveness column, x 27 to 36 um, y 190 to 230 um, as
in every earlier build), and at 0 after the 34th::

   Detailed route: 0 router violations left

The make was stopped after this stage, so the repair rounds, fill, the
final database and the views were not built. The routed database was
extracted in a scratch session with the command of ``route_extract.tcl``
and measured with ``scripts/check_targets nhr_adjacency --database
build/nhr_adjacency/5_2_route.odb --spef slow=... --spef fast=...``::

   check_targets: pass utilization: 54.3% of the core in cells, taps and macros (target 54%, within 1 points)
   check_targets: pass slvt: 2720 of 18626 cells are SLVT, 14.6% (at most 25%)
   check_targets: pass hold_area: 817 cells named hold*, 59.56 of 3037.13 um2, 1.96% of cell area (under 10%)
   check_targets: pass clock: slow, func, from the clock pin clk: insertion delay 345.6 ps at the latest of 3714 sinks (4 macro clock pins) (at most 350 ps)
   check_targets: FAIL clock: slow, func, from the clock pin clk: skew 89.5 ps, 256.1 to 345.6 ps (at most 80 ps)
   check_targets: pass b0_forecast: 24 hold endpoints with 10 ps uncertainty and 476 nets over 120 ps, 500 instances of 18626, 2.68% (ECO budget 4%)

=========================  =====================  ====================
figure                     adjacency_route_14     adjacency_route_16
=========================  =====================  ====================
setup WNS SS, routed       -30.0 ps               +7.7 ps
hold WNS SS / FF, routed   -12.7 / -11.9 ps       +3.5 / -0.9 ps
insertion, latest sink     421.2 ps (final)       345.6 ps (routed)
skew with SRAM pins        77.9 ps (final)        89.5 ps (routed)
utilization                55.1% (final)          54.3% (routed)
=========================  =====================  ====================

Against the global routes, the routes moved the earliest sink 10.1 ps
earlier (256.1 ps) and the latest 5.9 ps later. The repair rounds balance
the routed tree by flavour within 40 ps, under the same 8 ps ceiling, so
the skew and the insertion delay have to be judged again on the final
database. Not run: the repair rounds, fill, the final stage, the views,
check_targets on ``final.odb`` as ``flow/checks.mk`` runs it, and
sign-off.
