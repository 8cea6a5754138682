Adjacency partition routing
===========================

``make route-nhr_adjacency`` takes the placed adjacency through the clock
tree (see the partition clock tree record), repair after the tree, global
routing with repair, detailed routing, fill and the final database and GDS.
Signals route on M2 to M6.

Global routing overflow
-----------------------

The first global routing held back a quarter of every layer, as the
platform does, and did not converge. After the 50 regular iterations it
went on dropping the clock nets' non-default rules one net at a time, each
followed by ten more iterations, and was stopped after 20 minutes. A
routing with every clock rule taken off and ten iterations allowed to end
congested showed where::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              318361        197492           62.03%             0 /  3 / 1389
   M5              293716        132180           45.00%             0 /  3 / 1759
   Total          1319554        482361           36.55%             4 /  7 / 3154

Of the 3,154 overflows, 2,364 lie between y = 200 and 225 um, in the
middle of the 23 um wide logic column beside the macros, where the liveness
words and their 48 clock gates are placed densely. Vertical tracks there
(M3 and M5) run short.

The global routing stage now takes the non-default rules off the clock nets
and holds back no tracks. The same database then routed without overflow::

   Total          1829492        442067           24.16%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow
     - Usage
   * - quarter held back, clock rules on
     - not converged
     -
   * - quarter held back, clock rules off, 10 iterations
     - 3,154
     - 36.6%
   * - tenth held back, clock rules on, 10 iterations
     - not converged
     -
   * - none held back, clock rules off
     - 0
     - 24.2%

Timing at global routing
------------------------

Timing on the global routes, before and after the incremental repair (slow
setup, fast hold, in ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS (fast)
     - Hold TNS (fast)
   * - global routes
     - -12.4
     - -97.8
     - -38.0
     - -2,250.2
   * - after repair (494 hold buffers)
     - -42.1
     - -568.4
     - -1.5
     - -1.5

The worst setup paths are now the chain inputs of lane 1, which hold
repair lengthened to meet the fast corner::

   u_lane1.a1_tag[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1190.08 1232.14  -42.06 (VIOLATED)
   u_lane1.u_gate_a1.u_icg/ENA (ICGx1_ASAP7_75t_R) 1007.44 1028.54  -21.10 (VIOLATED)

``chain1_in[11]`` reaches ``u_lane1.a1_tag[10]`` through five hold buffers
(140 ps) and a 14.6 fF wire. With a minimum input delay of 0 and 10 ps of
hold margin, the fast corner asks for more delay than the slow corner can
afford within the 311 ps that the partition keeps of a crossing.

Detailed routing
----------------

Detailed routing from the overflow-free global routes did not converge and
was stopped in its fourth iteration, after 50 minutes on four threads and
up to 9.6 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations, adjacency
     - Minutes
     - Violations, level
   * - 0
     - 18,872
     - 12.2
     - 5,306
   * - 1
     - 10,660
     - 11.9
     - 598
   * - 2
     - 10,107
     - 8.1
     - 415
   * - 3
     - stopped after 18 minutes
     -
     - 10

With no tracks held back, global routing leaves detailed routing no room in
the crowded middle of the logic column. The adjacency needs fewer cells per
track there before routing, for instance a wider core or a lower placement
density for the liveness logic, and then global routing with the platform's
quarter held back. Fill, the final stage and the views were not reached, so
the top could not be placed on routed views.

Routing on the newer RTL (adjacency_route_3)
--------------------------------------------

The adjacency was built again from synthesis on the newer RTL with
``make route-nhr_adjacency THREADS=6``, placed at a density of 0.45 instead
of 0.6 (``global_place.tcl``) and with the SLVT clock tree (cts_2). Global
routing held back 15% of each layer and ended without overflow, M3 (the
first vertical layer) the fullest::

   M3              350837        216632           61.75%             0 /  0 /  0
   M5              336622        149809           44.50%             0 /  0 /  0
   Total          1489312        496804           33.36%             0 /  0 /  0

Detailed routing converged in 20.6 minutes on six threads: 10,513, 3,031,
61, 12, 11, 11, 2 and 0 violations.

Repair on the routed block
--------------------------

Extracted, the routed adjacency missed setup by 62.3 ps at SS (table read
paths: ``u_table.table_addr[8]`` clocked 73 ps after the capture register,
through the liveness read multiplexer to ``u_table.tbl_rdata[87]``), hold
by 8.1 ps at FF (462 endpoints), and 120 pins were over the transition
limit. The repair stage inserted 618 hold buffers and repaired setup and
transition, but its routing failed three ways:

.. list-table::
   :header-rows: 1

   * - Routing after the repair
     - Result
   * - incremental detailed route
     - stopped: ``[ERROR DRT-1231] Pin u_liveness.g_word\[39\].word\[27\]$_DFF_P_/SE does not have access point``
   * - incremental, untouched cells locked during legalization
     - stopped on the same pin
   * - every signal wire removed, routed again from the incremental guides
     - stalled at 7,548 violations (iterations 3 to 5 unchanged)
   * - every signal wire removed, fresh global routes, routed again
     - 17,713, 10,654 and 10,114 violations; stopped

The repair stage now leaves the adjacency's routed database as it is
(``repair_routed`` in ``route_repair.tcl``), and its final database carries
the misses of the routed block.

.. list-table:: Final stage, adjacency_route_3 (SRAM timing typical-only: estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS, SS
     - -62.3 / -584.1 ps
   * - hold WNS, SS / FF
     - +18.8 / -8.1 ps (TNS -339.3 ps at FF)
   * - clock, SS: mean, earliest, latest register
     - 320.7, 289.9, 347.9 ps
   * - register skew / skew with SRAMs, SS
     - 58.0 / 72.5 ps (fast: 52.9 / 59.4 ps)
   * - SRAMs ahead of the mean, SS
     - 8.3 to 45.3 ps
   * - cells / cell area / utilization
     - 17,979 / 2,717.8 um2 / 57.4%

Not done: the table read paths need either a two-cycle read with a proof or
assertion, or a placement that keeps the table registers beside the
liveness read multiplexer; the hold and transition repair needs a routing
that keeps pin access, for instance spreading the repair buffers before the
detailed route of the whole block.

New outline (not finished)
--------------------------

The locked limits fix the adjacency's outline at 15,600 to 16,300 um2. On
15,781 um2 and the frozen RTL, the first global routing had no overflow
(M3 56%, M5 43%) and setup -32.0 ps at SS after its repair. Two post-freeze
RTL changes followed (``runs/rtl_freeze.rst``): a register stage for table
reads, then, when global routing read -88.2 ps on the table write path
(u_table.table_write to u_lane0.u_bank0.u_macro/wd_in[101]), a register
stage for each lane's table command. They add 569 flip-flops, so the
outline became 16,240 um2. The grid gained a second set of M5 straps
(``runs/nhr_adjacency_power_grid.rst``), the clock stage orders the scan
chains by clock leaf, and the adjacency's own clock addition
(``runs/nhr_adjacency_clock_tree.rst``) rebuilt its ungated tree.

adjacency_route_4
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree (placement parasitics)
     - 3,710 registers from 250.9 to 317.4 ps at SS, skew 66.5 ps, 84.5 ps with the SRAMs
   * - global routing
     - no overflow (32.7% of tracks, M3 60.1%); setup -107.7 ps at SS before repair, -112.0 ps after (210 endpoints), -15.9 ps at FF
   * - detailed routing
     - 15,258 violations in the first iteration, 0 after 48.7 minutes
   * - routed, extracted
     - setup -111.2 ps at SS and -18.5 ps at FF, hold +21.1 / -7.6 ps, 219 pins over 180 ps
   * - repair after routing
     - 563 changed cells, 1,435 nets rerouted; stopped, see below

The worst paths at global routing run from the input ``tbl_req`` through its
load-enable tree to ``u_table.table_wdata[*]``. The input's budget is taken
at the mean register arrival, 347 ps on global-route parasitics, and the
capturing registers were clocked at 261 ps::

   578.000  925.365 ^ input external delay
  ...
  1209.035 v _19522_/Y (AO21x1_ASAP7_75t_SL)
   260.821 1149.710   clock network delay (propagated)
  -103.231   slack (VIOLATED)

On global-route parasitics the rebuilt ungated tree spread from 287 to
385 ps, against 251 to 317 ps on the placement parasitics that it was
balanced on. The tree is balanced on wire estimates that do not hold once
the clock is routed on the lower layers.

The repair's incremental route stopped on a pin without access::

   [ERROR DRT-1231] Pin u_liveness.g_word\[46\].word\[27\]$_DFF_P_/SE does not have access point
   Route repair: round 1 stopped on u_liveness.g_word\[46\].word\[27\]$_DFF_P_/SE (unchanged, 0 changed cells within 2 um); wires taken off 123 nets

No changed cell stood within 2 um of that pin, so here the other nets'
wires, not a new neighbour, left it without access. The second round
started at 57,122 violations and fell only to 34,933 and 32,333 in the next
two iterations, and the run was stopped. The proactive rerouting of 1,435
nets beside the changes in a spine that routed at 60% of its M3 tracks is
the likely cause; the level's repair, with 703 nets rerouted, converged.

Variants from the same placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the adjacency's clock addition the stock tree and its repairs gave
a better clock (registers 267.6 to 317.5 ps, skew 49.9 ps and 75.1 ps with
the SRAMs) and setup -0.1 ps after the tree's repair, but global routing
then overflowed: by 861 at a placement density of 0.45, and by 484 with the
clock routed on M4 to M6. At 0.40 the routing was stopped while it was still
overflowing. With the adjacency's clock addition and the clock routed on M4
to M6, global routing had no overflow (32.5% of tracks) but read -93.1 ps
at SS before its repair and -123.1 ps after, so the upper layers alone do
not restore the rebuilt tree's balance. These ran in a scratch build with
four threads.

Clock addition and table command (adjacency_route_5)
----------------------------------------------------

Three findings on adjacency_route_4's own databases, read with
``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` and with the
SPEF of ``5_2_route.odb``, all at SS:

- The rebuilt ungated branch was the late one. Its 20 leaf buffers
  (``free_tree_buf_0_*``) were clocked 57 to 65 ps later on the routes than
  on the placement estimate, against 8 to 20 ps for the other leaves. Its
  upper nets ran up to 100 um from one BUFx12 (56 fF, 94.5 ps on one
  stage), and its leaves spread from 261 to 359 ps.
- The stage read its constraints before its parasitics, which set the input
  budgets' reference 46 ps after the mean (``runs/port_budget_reference.rst``).
- With both removed, ``tbl_wdata[8]`` to ``u_table.table_wdata[8]`` still
  missed by 103.4 ps: the write data registers stood from y = 175 to 344 um,
  pulled towards the macros, so their data and load enable ran up to 180 um
  from the north edge (a 46 fF wire, 236.9 ps in one AND2).

Variants from the same placement (scratch builds, four threads, clock
stage to global routing):

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow
     - Setup at SS, global routes, before / after repair
     - Hold at FF after repair
   * - adjacency_route_4 (rebuilt branch, reference before parasitics)
     - 0
     - -107.7 / -112.0 ps
     - -15.9 ps
   * - tree builder's branch kept (V1)
     - 0
     - -37.0 / -59.6 ps
     - -65.4 ps (the kept branch's upper nets slowed after repair)
   * - V1 with the clock on M4 to M6 (V3)
     - 0
     - -47.7 / -256.5 ps (transition repair on the load enable)
     - -7.5 ps
   * - V1, constraints after parasitics (V5)
     - 0
     - -103.4 / -56.3 ps
     - -31.2 ps
   * - V5 with the table command moved under its port (V4; its clock stage
       also lost every buffer, see adjacency_route_5 below)
     - 0
     - -32.8 / -38.4 ps
     - -3.9 ps

The adjacency's clock addition (``clock_tree_final.tcl``) no longer rebuilds
the ungated branch; it still regroups sibling leaves by location and hangs
the SRAMs again. A new addition before the tree
(``flow/nhr_adjacency/clock_tree.tcl``) moves the 128 write data registers
of the table command, with the multiplexer and gate that feed each alone,
into sixteen pairs of rows under the table port, and takes the load
enable's placement buffers off so that the repair after the tree buffers it
again for the new spread. The move changes no logic.

adjacency_route_5 (``make abstract-nhr_adjacency THREADS=6`` from the clock
stage): 512 cells moved; after the tree's repair setup -18.2 ps and hold
+21.4 / +8.7 ps (SS / FF) on placement parasitics; global routing without
overflow (32.1% of tracks), setup -33.3 ps before its repair and -15.0 ps
after (16 endpoints), hold +0.3 ps at FF; detailed routing converged in
41.6 minutes (12,331, 4,331, 3,812 violations in the first three
iterations, then 0). Extracted, the routed block missed setup by 36.2 ps
(``u_lane1.a4_liveness_word[26]``, the lanes' liveness reads) and had
4,118 pins over the transition limit, nearly all scan enable pins at
207 ns: ``remove_buffers``, given a collection of the 17 enable buffers,
had removed all 3,435 buffers of the block (``RSZ-0026 Removed 3435
buffers`` in the clock stage's log), the scan enable's tree with them, and
no later repair buffers a net held constant by case analysis. The run was
stopped in its repair after routing. The addition now takes the enable
buffers off by hand and stops if any other buffer goes; adjacency_route_6
is the same build with that fix.

adjacency_route_6
~~~~~~~~~~~~~~~~~

The same build with the enable buffers taken off by hand
(``make abstract-nhr_adjacency THREADS=6`` from the clock stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (SS unless named)
   * - clock tree (placement parasitics)
     - 3,710 registers from 266.2 to 319.1 ps, skew 52.9 ps, 63.1 ps with the SRAMs
   * - repair after the tree
     - setup +0.7 ps, hold +25.9 / +8.6 ps (SS / FF)
   * - global routing, 15% held back
     - 6 overflows after 50 iterations (GRT-0116); the router asked for 11%
   * - global routing, 12% held back
     - no overflow (33.1% of tracks); setup -22.3 ps before repair and +1.2 ps after, hold at FF -16.8 ps after
   * - detailed routing
     - converged in 86.5 minutes: 17,680 violations after the first iteration, 10 or fewer from the 20th, 0 after the 34th
   * - routed, extracted
     - setup -25.4 ps, hold +14.3 / -14.1 ps (SS / FF), 219 pins over 180 ps
   * - repair after routing, round 1
     - 637 changed cells, wires taken off 1,640 nets; the incremental route stopped on DRT-1231 at ``u_lane0.command_wdata[74]/SE`` (unchanged, no changed cell within 2 um), and the route after taking 97 more nets' wires off was at 50,265 violations 60% into its first iteration when it was stopped

The repair after routing therefore fails on the adjacency the way it did
in adjacency_route_4: an unchanged scan flip-flop's SE pin loses its access
and the retry does not converge. The cause was not traced; the scan enable
nets, which reach most cells beside any change, are the first suspect.

To measure the new outline anyway, the routed database was taken through
the fill and final stages by hand, without the repair (in a scratch
folder, ``5_2_route.odb`` copied as ``5_3_route_repair.odb``), and sign-off
ran on that final database (adj_signoff_3, not recorded). It is not the
committed flow's result, since the flow's repair stage stops.

A probe on the same routed database (scratch copy, eight threads, the
repair run by hand) kept the wires of every net of more than eight pins
unless a changed cell was on it, which took 1,487 nets' wires off instead
of 1,640. Its incremental route was at 22,616 violations 60% into its
first iteration and then stopped on the same pin,
``u_lane0.command_wdata[74]/SE``. The size of the neighbourhood is
therefore not the cause; that register is one of lane 0's table command
registers. Why its pin loses access was not traced. The probe was stopped
there.

Open
~~~~

The adjacency has no final database from the committed flow on its new
outline. Its repair after routing must route on this block: the next steps
are to compare that pin's access before and after the incremental global
route, and to let the incremental route run as many iterations as the
block's own detailed route needed (34).

The repair after routing now routes every signal net again on this block
(``runs/route_repair.rst``): its first round converged in 114 minutes, and
its second round's incremental global route ended congested. The stage
with that fixed was started on adjacency_route_6's routed database and had
not ended when this record was written.

Routed clock against its estimate
---------------------------------

The routed tree is late and wide because the clock stage balances it on
placement parasitics, with every clock wire taken as M5, while the router
lays most of it lower. Register clock arrivals of clk at SS on
adjacency_route_6's own databases (``report_clock_arrivals`` of
``route_setup.tcl``, one session per database):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean
     - Earliest to latest
     - Register skew
     - With SRAM pins
   * - placement (``4_2_repair.odb``)
     - 294.5 ps
     - 266.0 to 317.1 ps
     - 51.1 ps
     - 62.1 ps
   * - global routes (``5_1_grt.odb``)
     - 326.7 ps
     - 286.4 to 374.0 ps
     - 87.6 ps
     - 98.1 ps
   * - extracted routes (``5_2_route.odb``)
     - 328.6 ps
     - 281.2 to 380.2 ps
     - 99.0 ps
     - 101.7 ps

The global routes predict the routed tree to within 6 ps at both ends, so
the tree can be judged and balanced at global routing. The routed clock
nets run 6.3 mm on M2, 11.5 mm on M3, 4.4 mm on M4, 5.3 mm on M5 and
0.5 mm on M6 (wire lengths read from ``5_2_route.odb``).

Two probes from ``4_2_repair.odb`` (scratch, two threads each) routed the
clock on the upper layers only, with 12% of the tracks held back:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Overflow
     - Earliest to latest at SS
     - Register skew
     - Setup SS, hold FF
   * - M2 to M6 (adjacency_route_6)
     - 0
     - 286.4 to 374.0 ps
     - 87.6 ps
     - +1.2 ps, -16.8 ps (after repair)
   * - M4 to M6
     - 0
     - 286.7 to 366.7 ps
     - 80.0 ps
     - -23.0 ps, -28.6 ps
   * - M5 to M6
     - 0
     - 281.4 to 361.4 ps
     - 80.0 ps
     - -27.1 ps, -15.5 ps

The upper layers take 7 to 13 ps off the latest register and leave the
spread, so the layers are not the main cause. Register by register, the
global routes add 16 to 62 ps to the placement estimate (mean 31.9 ps over
619 leaf nets), and the most is added upstream of the leaves, whose own
nets are short: the leaves of ``clkbuf_leaf_8``, ``_10`` and ``_11`` of
``clk_regs``, of ``u_liveness.g_word[44]`` and ``[45]``, of
``u_lane1.m1_clk`` and of ``u_table.rdata_clk`` (6 to 35 um of half
perimeter) gain 50 to 62 ps, most leaves of the ungated branch 16 to
20 ps. Which upstream nets take the difference was not traced. A third probe moved the
branch heads on the global routes with ``balance_branches`` (a head whose
registers are late moves up its buffer chain, an early one gets a delay
stage): 20 late liveness branches moved onto the one net
``delaynet_16_clk`` and the spread grew to 278.2 to 413.3 ps (skew
135.2 ps), so balancing branch by branch after the tree is not the fix
either. The tree has to be built on wire parasitics close to the global
routes. Two first probes of that (scratch builds from ``3_3_place.odb``
through global routing, four threads each) built the tree with the clock
wire taken as M3 or M4 instead of M5, with the stages' code otherwise as
committed:

.. list-table::
   :header-rows: 1

   * - Clock wire model
     - Tree on placement parasitics
     - Global routes, earliest to latest
     - Skew, registers / with SRAM pins
     - Setup SS, hold FF after repair at global routing
   * - M5 (adjacency_route_6)
     - 266.0 to 317.1 ps
     - 286.4 to 374.0 ps
     - 87.6 / 98.1 ps
     - +1.2 / -16.8 ps
   * - M3
     - 270.0 to 330.0 ps
     - 286.3 to 365.0 ps
     - 78.7 / 85.4 ps
     - -24.3 / -12.3 ps
   * - M4
     - 291.1 to 371.2 ps
     - 301.3 to 381.1 ps
     - 79.8 / 97.7 ps
     - -54.7 / -14.6 ps

The M3 model brings the global routes' skew with the SRAM pins from 98.1
to 85.4 ps and the latest register from 374.0 to 365.0 ps, still over the
80 ps and 350 ps targets, and costs setup. The model alone is therefore
not enough; the branches that gain most on the global routes (above) are
where the next build has to look, at their upper nets' routes.

Reset to the liveness clock gates
---------------------------------

The other setup miss before and after the first repair round is
``rst_n`` to the enables of the liveness words' clock gates (-33.0 ps at
SS on the first round's extraction, 18 gates under 0). On that
extraction the port's input delay is 311.0 ps after the reference
register's clock (351.7 ps), the reset fans out through four buffers
(one a BUFx8 clone with 16 loads and 114.9 ps) and an OAI21 to the gate's
ENA, and the check is taken at the gate's own clock pin, which is clocked
at 208.3 ps, 143 ps ahead of the reference, with 54.4 ps of gating setup.
The gates sit at the root of their branches, so their clock is early by
the branch below them, and the port budget, which counts from the
registers' mean, does not allow for it. Repair can only shorten the
buffer chain. A reset register in the adjacency ahead of the gates'
enable logic, or a budget for this port that counts from the gates'
clock, removes the cause; neither was tried.

The committed flow's final database (adjacency_route_7)
-------------------------------------------------------

``make abstract-nhr_adjacency THREADS=6`` at c21ee77 took the routed
database of adjacency_route_6 (its stages through detailed routing were up
to date) through the repair stage as it now stands, fill, final and the
views (logs ``build/nhr_adjacency/logs/rrepair.log`` and the run's make
log). The repair stage took 9,379 s:

- Round 1 repeated the earlier runs exactly: 637 changes, every signal net
  routed again, converged (11, 10, 9 ... 0 violations at the end).
- Round 2 (63 changes) stopped on DRT-1231 on the same scan-enable pin,
  retried with the wires of 98 nets off, and ended its 16 iterations at
  275 violations::

     Route repair round 2: the incremental route ended with 275 violations
     Route repair round 2: not applied; the previous round's database stands

The final database is round 1's: 19,054 cells, 54.5% utilization on
16,240 um2, setup -71.4 ps at SS (flow), hold +25.4 ps at SS and +5.5 ps
at FF, registers clocked from 282.4 to 382.0 ps at SS (skew with the SRAM
clock pins 104.1 ps). Its routed picture is ``nhr_adjacency_routed.png``.

Sign-off, adj_signoff_4 (``signoff run signoff/nhr_adjacency.toml -j 3
--record``): SIGNOFF FAIL only on its stale record row, which is now
removed; open on slack, clocks and electrical. Setup -71.1 ps at SS (38
endpoints, ``chain0_in[0]`` to ``u_table.access[0]``) and +75.2 ps at FF;
hold +25.4 / +5.5 ps (SS / FF); shift setup +3,042.5 / +3,228.1 ps; DRC
0; IR 0.221%; clock-pin transition 37.5 ps at TT; port skew 53.4 ps at
SS (limit 44.4 ps); 68 pins over 180 ps at SS, worst
``u_table.table_wdata[15]/SE`` at 410.7 ps. Every other group passes:
equivalence, LVS, DRC, placement, macros, grid, IR, routing, parasitics,
bench, coverage, gate simulation, mutants, SDC and exceptions.

The worst setup path, from the flow's final timing::

   578.0  929.7 v input external delay
     2.3  932.0 v chain0_in[0] (in)
    34.3  966.3 v input1/Y (BUFx2_ASAP7_75t_R)
    31.5  998.0 v place7557/Y (BUFx24_ASAP7_75t_L)
    53.9 1052.2 v wire9880/Y (BUFx2_ASAP7_75t_L)     29.8 fF, 149.3 ps
    65.2 1117.4 v _19277_/A (INVx1_ASAP7_75t_R)
                 1202.2   data arrival time
                 1130.7   data required time (capture clock 292.5 ps)
                  -71.4   slack (VIOLATED)

The input delay counts from the budget's reference register, clocked at
351.7 ps, and the capture register is clocked at 292.5 ps, so 59 ps of
the miss is the clock spread and 65 ps is the wire behind a BUFx2 that
round 1 placed; round 2 resizes that buffer but was not applied.

adj_signoff_5, the same command without ``--record`` after the stale row
was removed: SIGNOFF OPEN on slack, clocks and electrical with the same
figures; record and every other group pass.

Where adjacency_route_7's clock spreads
---------------------------------------

Read on adjacency_route_7's final database with adj_signoff_5's slow
extraction (scratch session, OpenSTA through OpenROAD; the arrivals below
are sign-off's own, from its ``sta.tsv``). The registers are clocked from
282.4 to 382.0 ps around a mean of 328.6 ps. Of the 90 registers more than
35 ps after the mean, 46 sit under ``delaybuf_15``/``delaybuf_16`` (the
liveness words' branch: ``u_liveness.g_word[39]`` up to +53.4 ps,
``g_word[45]`` up to +47.3 ps), 12 under ``u_lane1.u_gate_m1`` (+48.8 ps)
and 31 under ``clkbuf_regs_0_clk`` (``clock_slew_buf_16``, +43.7 ps). The
14 registers more than 35 ps ahead are under ``clkbuf_2_1_0_clk_regs``
(down to -46.2 ps). No single buffer of a delay chain can be taken out to
bring both ends inside 44.4 ps: taking ``delaybuf_15`` out (1,152
registers, -12.5 to +53.4 ps) moves them about 25 ps earlier and the mean
8 ps, which leaves ``u_lane1.u_gate_m1``'s registers further out.

The late liveness words have one cause in common. Below each word's gate,
the tree builder's first buffer drives the four leaf buffers and the four
copies that the adjacency's regrouping hangs on the same net, spread over
the column::

   u_liveness.g_word[39].u_gate.u_icg            (32.5, 174.7) um
   clknet_0_u_liveness.g_word[39].u_gate.gated_clk: 8 buffer loads
     from y = 111.0 to 237.6 um, 46.6 fF, 34.7 ps of wire to the far load,
     121.4 ps of transition there
   far load clock_group_buf_138 (34.8, 237.6) um -> word[20], word[23] ...

On placement parasitics the same net was estimated without most of that
wire, so the words' branches were balanced about 40 ps too early.

The first split of those nets in a trial build (groups of four buffers
within 60 um, each fed by a copy of the first buffer on the gate's output)
left the gates at ICGx1, which then drove four buffers over the column:
379 ps of transition and registers clocked up to 508 ps after the clock
pin on the placement estimate. The addition now cuts each such net in two
halves and upsizes the gate to ICGx4.

Builds on the split and the SLVT gates (global routing only)
------------------------------------------------------------

Scratch builds from the clock stage, each judged on its global routes
with the registers' slow clock arrivals read in a scratch session on the
stage's ``5_1_grt.odb`` (OpenSTA through OpenROAD, global-route
parasitics; these read about 20 ps later than sign-off's extraction of the
routed block, so the count against 44.4 ps about the mean is the figure to
compare):

.. list-table::
   :header-rows: 1

   * - Build
     - Registers, earliest to latest
     - Beyond 44.4 ps of the mean
     - Setup SS after the stage's repair
   * - adjacency_route_7's global routes
     - 293.3 to 397.8 ps
     - 25
     -
   * - split and SLVT gates, ``rst_n`` budget at 200 ps (its own placement)
     - 281.5 to 373.1 ps
     - 1
     - -26.2 ps
   * - SLVT gates without the split (same placement)
     - 278.0 to 387.4 ps
     - 46
     -
   * - split and SLVT gates, ``rst_n`` at the specification's 311 ps
       (adjacency_route_6's placement)
     - 288.7 to 402.0 ps (mean 340.2 ps)
     - 63
     - -14.9 ps (hold -17.1 ps at FF)

The split gains on one placement and not on the other, so it does not
remove the spread by itself. The ``rst_n`` budget of 200 ps was taken back
because the specification's port budget is 311 ps and sign-off's SDC check
holds the input delay to it. A margin of 35% on the transition limit at
global routing (for B0's 120 ps) inserted 842 buffers in 449 nets on the
last placement, and the incremental global route after it ended with
congestion (GRT-0116), so it was removed. The last build's detailed
routing (12 threads) was cut off with the machine and its folder was not
kept; its GR figures are the ones above.

Clock balance by threshold flavour at global routing
----------------------------------------------------

The global routes predict the routed clock to within 6 ps, and a cell's
threshold flavour changes its delay without moving it or its wires. The
adjacency's addition to global routing (``balance_clock_flavours``) swaps
clock buffers and gates from SLVT to LVT, or LVT to RVT, one subtree at a
time, choosing at each step the cell whose subtree, slowed by a fifth of
the cell's own delay, brings the registers' spread about the mean down
most; a swap that does not shrink the measured spread, or leaves a slow
transition over 75 ps at the cell's loads, is taken back. It stops once
every register is within 34 ps of the mean (44.4 ps less the routes'
6 ps and some margin). Early registers are slowed directly, and late ones
come inside as the mean rises. The SRAM clock pins count as sinks too, so
that their feeds are slowed with the mean. A swap keeps every wire; the
cost is insertion delay, since the mean rises with the slowed subtrees.

Two scratch builds from synthesis tried it first (``make
groute-nhr_adjacency THREADS=6`` and ``THREADS=5``; figures from the
stage's own log, slow corner, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Build
     - Before the swaps: mean, early / late
     - Swaps
     - After: registers, mean, skew with SRAM pins
   * - adjacency_gr_a: upper buffers moved onto their loads' way, then
       the balance (window 36 ps, registers only)
     - 325.8 ps, -57.6 / +87.9 ps
     - 44
     - 318.1 to 413.4 ps, mean 365.0 ps; 140.8 ps
   * - adjacency_gr_b: the balance alone (window 36 ps, registers only)
     - 333.5 ps, -40.4 / +58.7 ps
     - 28
     - 326.5 to 396.0 ps, mean 358.6 ps; 91.6 ps

adjacency_gr_a moved nine upper buffers of the tree onto the median of
their driver and loads (``clkbuf_2_0_0_clk_regs`` from y = 115 to 161 um,
the detour named above). Read on its global routes before the swaps, the
same free-branch registers came out later, up to 413.6 ps, and others
earlier, down to 268.2 ps; the nets under the moved buffers carried more
loads than before (``wire8309``'s net four pins instead of three), which
was not traced further. The moves were taken out again. adjacency_gr_b left its SRAM pins up to 60 ps ahead of the
raised mean, hence the SRAM pins among the sinks in the committed
version.

The committed version plans its swaps in rounds: a swap outside a repair
command leaves the parasitic estimator with nets that it has marked, and
the stage's repair then stopped with ``EST-0104 inconsistent parasitics
state`` (first try of adjacency_route_8). Each round now plans up to 12
swaps on predicted steps (SLVT to LVT +23%, LVT to RVT +30% of the cell's
own delay), applies them right after a ``repair_design`` (whose end leaves
the estimator no longer marking nets), estimates the parasitics once and
measures; a round that does not lower the total outside the window is
taken back.

adjacency_route_8 at global routing (``make abstract-nhr_adjacency
THREADS=6 ROUTE_THREADS=12`` from the committed flow, the stage's log):

.. list-table::
   :header-rows: 1

   * - Step
     - Registers and SRAM pins, slow corner
     - Setup SS / hold FF
   * - global routes, before the balance
     - mean 333.0 ps, -45.5 / +59.9 ps, 3,382.1 ps outside 34 ps
     - -24.5 / -35.5 ps
   * - seven rounds, 79 swaps (each round's own measurement)
     - mean 362.9 ps, -35.2 / +39.7 ps, 36.0 ps outside
     -
   * - after legalization and a new estimate
     - registers 308.6 to 386.2 ps, mean 348.0 ps (-39.4 / +38.2 ps),
       skew with the SRAM pins 77.6 ps
     - -90.5 / -30.9 ps
   * - after the stage's repair
     -
     - -23.2 / +2.1 ps (hold -1.6 ps at SS)

Each round's own measurement read the mean 15 ps later than the estimate
after the incremental route had ended; the cause (the estimates inside
the incremental route against those after it) was not traced. The
``repair_design`` of the first round inserted 146 buffers in 84 nets,
those of later rounds 7.

adjacency_route_8's detailed routing (12 threads) went from 27
violations after 20 iterations to 2 after 42 (about 57 minutes in). Its
43rd iteration, a stubborn-tile pass, took 40 minutes, with two stretches
of about 20 minutes in which it wrote nothing to its log (a stack sample
showed one worker in ``FlexDR::stubbornTilesFlow``, in the end-of-line and
corner spacing checks), and left 1 violation. Iterations 44 to 49 followed in about half an
hour, each ending at 1 violation, and the 50th (a stubborn-tile pass
again) had written nothing for 35 minutes when this record was written,
about three hours after the stage began; the run was left going and its
result is not part of any record. The two violations left after iteration 40
(``reports/route_drc.rpt-40.rpt``) are M3 spacing to VSS, each between a
signal wire and the M3 landing pad of the grid's M2-to-M5 via stack under
an M5 strap, in the liveness words' column:

- ``net7765`` at (32.69, 194.42) um, the scan enable of 15 liveness flops
  (``u_liveness.g_word[9].word[11]`` and others at x 30.8 to 33.2 um,
  y 194.4 to 198.2 um), against the pad at x 32.655 to 32.745 um;
- ``net5455`` at (35.45, 205.18) um, a placement buffer's net to seven
  OAI22 gates spread from y 176 to 217 um, against the pad at x 35.355 to
  35.445 um.

The scan-enable nets of the densely placed liveness flops are the class
of net on which the repair's incremental routes lost pin access earlier
(``runs/route_repair.rst``). The run was not through detailed
routing when this record was written.

The two pads stand 2.7 um apart, one under a strap of the shared M5 set
and one under the adjacency's second set halfway between
(``flow/nhr_adjacency/power_grid.tcl``), which doubles the M2-to-M5 via
stacks in the logic column. That second set is what brought the static
drop from 0.92% to the 0.221% of adj_signoff_4, so it cannot simply go.
Not tried: via stacks of the second set only on alternate rails, or a
placement padding for the liveness flops, each to be judged by the
router's violations in the column and by sign-off's IR.

Capped detailed routing and clearing what is left
-------------------------------------------------

The detailed routing stage now lets a block cap the router's iterations
and clear what is left (``flow/scripts/detail_route.tcl``,
``flow/nhr_adjacency/detail_route.tcl``, ``clear_route_violations`` in
``flow/scripts/eco_route.tcl``); the adjacency stops at 40 iterations,
before the stubborn-tile passes that took 40 and 18 minutes each in
adjacency_route_8. The repair stage's whole reroute uses the same cap and
clearing.

adjacency_route_9 (``make abstract-nhr_adjacency THREADS=6
ROUTE_THREADS=8`` at af4bf7f; global routes rebuilt after f59df3b's change
to the global-route addition, every figure equal to adjacency_route_8's:
the same 79 swaps, registers 308.6 to 386.2 ps, setup -23.2 ps at SS and
hold +2.1 ps at FF after the stage's repair). The detailed router gave
the same counts as adjacency_route_8's at 12 threads (18,385 after the
first iteration, 8,307, 7,605, 2,809, ...), and stood at 2 violations after
its 40th iteration, about 60 minutes in. The first version of the clearing
took the wires off the 245 signal nets within 2 um of the two violations;
in its incremental mode the router's first three iterations route only
the nets without wires, around every other wire, and the count went
5,482, 1,573 (third iteration), 987, 630, 403, ... 21, 17, 17, and 8 after
sixteen iterations (about 20 minutes). Its second round took off the 784
nets within 4 um, and the run was stopped. The clearing then took off
only each violation's own nets in its first round, and the nets within 1
and 2 um in the next two (1bfce15).

adjacency_route_10 (the same command with ``ROUTE_THREADS=10`` at
1bfce15) reached the same 2 violations after 40 iterations (58 minutes).
Rerouting their own two nets went 38, 5, 6, 4, 4, 2, ... and ended its 16
iterations at the same 2, at the same places (the report after the round
equals ``route_drc.rpt-40.rpt``). Taking off the 88 nets within 1 um gave
2,074 after the first iteration, 697, 542, ... and still 132 after about
ten, and the run was stopped. Read on the placed database, the two are:

- ``net7765``: an M3 wire end 14 nm above the M3 pad of the via stack at
  x 32.655 to 32.745 um on the rail at y 194.4 um, where the SE pin of
  ``u_liveness.g_word[37].word[10]`` (SDFHx1, R0 at x 32.454 um on the row
  above that rail) begins, at x 32.665 um;
- ``net5455``: a wire on an M3 track 15 nm from the edge (x 35.445 um) of
  the pad on the rail at y 205.2 um, with no pin of the net within 0.5 um.

The stubborn tiles and every reroute leave these as they are, so the
clearing now (51aec87) reroutes only the violating nets, and then, for
each violation against VDD or VSS, moves the violating net's cells within
0.5 um of it 0.6 um clear along their row (legalized with every other
cell locked), puts a routing obstruction over the violation widened by
0.1 um on its layer, routes the violating nets and the moved cells' and
their row neighbours' nets again, and removes the obstructions. In a
scratch session on the global routes, with the routing left out, it moved
the two liveness flops next to the first violation by 0.58 and 0.85 um
and created and removed the two obstructions. Why the router keeps
these two was not traced. The pads come from the grid's via generation,
shared with the level; pdngen's ``add_pdn_connect -ongrid`` (stack shapes
on the routing tracks) or fewer cuts per stack would change them, and
were not tried, since they change the level's grid and routes as well.

adjacency_route_11 (``make abstract-nhr_adjacency THREADS=6
ROUTE_THREADS=12`` at 23a8ee0, the stages before detailed routing up to
date from adjacency_route_9). Detailed routing, 5,100 s in all:

- 40 iterations: the same counts as before, 2 violations (about 62
  minutes on 12 threads);
- rerouting the two violating nets: 2 left, at the same places;
- the supply keep-out: ``u_liveness.g_word[9].word[10]`` and
  ``u_liveness.g_word[37].word[10]`` moved by 0.582 and 0.852 um (and
  placed one row up by legalization), obstructions over both violations,
  the wires of 10 nets beside the moved cells taken off; the router went
  465, 159, 114, 67, 28, 25, 25, 2, ... and ended its 16 iterations at 2,
  and its report names the same two boxes as before. The saved database
  (``5_2_route.odb``) has no shape of ``net7765`` in the first box: its
  nearest M3 wire runs at x 32.580 to 32.598 um, and the moved flop's SE
  pin now lies at y 194.740 um. So the router's report within the
  session no longer matches the database it wrote; why was not traced. A
  fresh session on the saved database (``detailed_route
  -droute_end_iter 1``, three threads, scratch) reported 0 violations at
  90% of its first iteration and then stopped with DRT-1231 on an
  unchanged pin (``u_liveness.g_word[5].word[20]/D``), so the database's
  own violation count was not settled.

The repair stage followed. On the extracted routes, before any repair,
the registers stood at mean 311.1 ps, 46.8 ps early to 36.2 ps late (the
routed tree 37 ps earlier than the global routes' estimate, with a
similar spread); the flavour balance made one swap
(``clock_slew_buf_4`` SLVT to LVT, 40 registers), which left them at
-40.2 / +36.2 ps about the mean (270.9 to 347.3 ps, skew 76.4 ps). Setup
-52.3 ps at SS, hold -13.1 ps at SS and -8.0 ps at FF, 107 pins over the
transition limit. Round 1 changed 489 cells and took the wires off every
signal net (17,766) to route them again; the stage was still running
when this record was written, and its result is not part of any record.

adjacency_route_11_routing: sign-off's routing check on the saved route
------------------------------------------------------------------------

``signoff run`` with ``--only routing`` (signoff 1.6d, three cores) on
adjacency_route_11's ``5_2_route.odb`` (a scratch configuration equal to
``signoff/nhr_adjacency.toml`` with that database as ``files.odb``):
routing PASS, 5 of 5 items, 0 rule violations (the router's checker run
afresh on both of sign-off's tilings), 0 of 19,381 signal nets open, 0
shorts, no net above M6; 329,390.8 um of signal wire, 293,151 vias. The
router's own report at the end of that detailed route still named the
two M3 spacing violations against VSS pads. So the two violations were
the in-session router's, not the saved database's. A bare
``drt::check_drc`` over the whole die on the default tiling (scratch,
four threads) reported 349 markers, mostly at its tile edges, which
sign-off's check leaves out; that count is not a measure of the route.

The repair stage's whole route therefore no longer stops on the router's
count (FLW-812 up to 08afab9): it reports it (FLW-820), and sign-off's
routing check judges the final layout.

adjacency_route_12: detailed routing and repair at 5490b70
----------------------------------------------------------

``make droute-nhr_adjacency THREADS=6 ROUTE_THREADS=8`` with the stages
before detailed routing up to date from adjacency_route_8's global
routes; the detailed routing scripts are those of 08afab9 (5490b70
changed only the repair stage). Detailed routing took 6,169 s on eight
threads: 40 iterations with the counts of adjacency_route_11 (18,385 after
the first, 2 from the 35th on); the own-net reroute 38, 5, ... 2; the
supply keep-out moved the same two flops by the same 0.582 and 0.852 um
and ended its 16 iterations at 2 (475, 140, 136, 62, 20, 11, 11, 2, ...),
the same two boxes in the router's report. Sign-off's routing check on
the saved ``5_2_route.odb`` (adjacency_route_12_routing, ``signoff run
--only routing``, scratch configuration as for adjacency_route_11):
PASS, 0 violations, 0 opens, 0 shorts, 329,346.6 um of signal wire.

The stamps carry the thread count: ``make abstract-nhr_adjacency`` with
``ROUTE_THREADS=11`` started detailed routing again, and was stopped
within six minutes; the stamp of the eight-thread run was written back
from its unchanged inputs (the stage runner with a no-op command) and
the build went on with ``ROUTE_THREADS=8``.

adjacency_route_12's repair stage (``make abstract-nhr_adjacency THREADS=6
ROUTE_THREADS=8`` at 5490b70) balanced the extracted tree by two flavour
swaps (``clock_slew_buf_4`` and ``clkbuf_0_clk_regs`` SLVT to LVT; -46.9 /
+36.6 ps about the mean to -38.0 / +35.6 ps, mean 312.1 ps). Routed and
extracted before repair: setup -49.7 ps at SS (TNS -5,140.6 ps, the
table command's input paths from ``tbl_req``), hold -13.6 ps at SS and
-9.2 ps at FF, 108 pins over the transition limit. Round 1: repair_design
inserted 219 buffers on 185 nets and resized 7, repair_timing resized 124
and cloned 6, and the flow's own estimate then read setup +8.2 ps and
hold +9.7 ps; 494 new or resized cells, so every signal net (17,790) was
routed again: 40 iterations (21,892 after the first, 2 from the 37th on),
the clearing (a VDD pad spacing and an M2 short between two signal nets
in the report; own-net reroute 2 left; supply keep-out without a move, 2
left), 131 minutes on eight threads in all, and FLW-820 reported the 2.
Sign-off's routing check on that round's saved database
(adjacency_route_12_round1_routing, scratch configuration, ``--only
routing``): PASS, 0 violations, 0 opens, 0 shorts. So the short, too, was
the router's report only.

Extracted after round 1 the block read setup -113.5 ps at SS (TNS
-1,104.6 ps, 159 endpoints), hold +12.7 ps SS and +2.8 ps FF, 42 pins
over the transition limit; the tree stood at -39.0 / +40.4 ps about its
mean (no swap). The worst path (read in a scratch session on that
database and extraction): ``chain0_in[0]`` through ``input1`` and
``place7557`` to ``wire10054``, a BUFx2 that round 1's repair_design put on
a long wire, driving 32.7 fF at a 218 ps slew, into ``_19282_`` (169.8 ps)
and ``u_table.table_pending[0]``; the next endpoints are the table write
data, address and liveness select registers behind ``tbl_req``. Round 1
times the nets of its new buffers without wire (EST-0027: the routed
block has extracted parasitics and the new nets none), so it chose
BUFx2 for long wires; this is the same cause as adj_signoff_5's -71.1 ps
through wire9880. Round 2 upsized 17 drivers for transition and sized 128
cells for setup (-95.3 ps after the upsizing, -13.2 ps on its own
estimate, 35 endpoints, worst ``u_liveness.u_gate_select.u_icg/ENA``);
112 changes, so it routes every signal net again (18,396). That route
was stopped before its end, in its 18th iteration (116 violations after
the 17th), so that the session could land between runs; it has no final
database or sign-off.

What follows from it: the first repair round must not size new buffers
on wireless nets. Either its new nets get estimated parasitics before
repair_timing runs (the global-routing estimate that the stage before
detailed routing repairs on, read -23.2 ps there against -49.7 ps
routed), or round 1 repairs only what sizing and flavour swaps can, as
round 2 does. Neither was run.

A sizing-only first round, tried in scratch (adjacency_route_12_sizing,
four threads, on adjacency_route_12's routed database and extraction with
the repair stage's procedures, nothing routed or saved): the transition
upsizing (``upsize_slew_drivers``) changed 28 drivers and left 67 of the
108 pins over the limit, many of them driven by cells that have no larger
size (BUFx24 on the clock gates' and table registers' scan-enable nets,
OAI21x1 and OAI22x1 on long wires); setup went from -49.7 ps to -50.5 ps
with it, to -32.6 ps after sizing and flavour swaps only, and to -11.8 ps
(TNS -156.1 ps) after hold repair, with hold +12.9 ps at SS and +9.5 ps
at FF, 367 cells changed and 63 pins still over the limit. So sizing
alone neither meets setup nor clears the transitions, and its change
count would still route every signal net again. The transitions are long
wires that the global-routing estimate left under the limit, and the
setup misses are the port paths behind ``tbl_req`` and ``chain0_in[0]``:
both call for margin before detailed routing (a transition margin at
the global-routing repair, and the table command's input buffering
placed at its loads) rather than for buffers sized without wire after
it. Not yet tried.

Margin before detailed routing, tried at global routing (scratch)
-----------------------------------------------------------------

adjacency_route_12_gr_margin: the global-routing stage run in scratch
(four threads) on adjacency_route_8's ``4_2_repair.odb`` with its repair
changed to a transition margin of 35% (17% in the flow) and a setup
margin of 30 ps (0 ps), repairing setup whenever slack is under 30 ps.
Global routing and the flavour balance gave the same figures as the
flow's stage (-24.5 ps before, 79 swaps, -90.5 ps after the balance).
repair_design then inserted 806 buffers on 483 nets (about 4% more
cells), repair_timing stopped short of its margin (RSZ-0062), and after
the incremental route the stage read setup +3.7 ps at SS (the flow's
stage: -23.2 ps), hold +14.8 ps SS and +1.6 ps FF, and 14 pins over the
transition limit. The worst setup path is ``tbl_addr[4]`` to
``u_liveness.select[11]``. Not routed, so its routed timing is unknown.

The 14 pins include 9 that no margin reaches: the scan enables of seven
liveness word clock gates, the table's liveness gate and a lane's table
gate (270 to 287 ps), all on ``net7687``, which ``wire7687`` (BUFx16f,
13 loads spread along the liveness column) drives. A second scratch
session on that database (adjacency_route_12_se) freed ``scan_en`` from
its case analysis and ran repair_design again: 5 pins fewer, the same 9
left, and setup fell to -21.4 ps after the incremental route. The net is
neither dont-touch nor a clock net in the database; its loads are clock
gate enables, which the resizer evidently leaves alone. So that net needs
its own split by location (as the clock stage already buffers the scan
enable after the tree), not a larger repair margin; not yet written.
