Level partition routing
=======================

``make route-nhr_level`` takes the placed level through the clock tree (see
the partition clock tree record), repair after the tree, global routing
with repair, detailed routing, hold repair on the routed block, fill and
the final database and GDS. Signals route on M2 to M6. Each stage saves a
database under ``build/nhr_level``, and the final stage writes
``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``
and ``nhr_level_routed.png``.

Global and detailed routing
---------------------------

Global routing held back a quarter of every layer and met no overflow
(21.7% of the resources used). Repair on the global routes added 47 hold
buffers. Detailed routing ended clean after 32 minutes on four threads,
with a peak of 11.5 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:02:19, elapsed time = 00:31:49, memory = 9814.97 (MB), peak = 11530.30 (MB)

The global routing stage was changed afterwards for the adjacency (no
tracks held back, no non-default rules on clock nets), so a rerun of the
level will route with those settings.

Hold after routing
------------------

Extracted timing after detailed routing missed hold at every corner, by
up to 23 ps on scan inputs of neighbouring chain registers whose branches
had moved apart with the routed clock wires::

   Routed, slow corner: setup WNS -43.6 ps, TNS -143.3 ps, hold WNS -20.5 ps, TNS -772.3 ps
   Routed, fast corner: setup WNS 63.2 ps, TNS 0.0 ps, hold WNS -23.3 ps, TNS -2088.6 ps

A hold repair stage (``make rrepair-BLOCK``) now follows detailed routing.
It extracts the routed block in a session of its own, reads the parasitics
at both corners in a second session, adds hold buffers with a 5 ps margin
and routes them incrementally. On the level 13 buffers on shared drivers
cleared all 437 endpoints in the estimate.

The first version extracted and routed in one session. Extraction drops the
router's patches, and the detailed route after it stopped on 1,545 broken
nets (``checkConnectivity break``). With extraction in its own session the
route after repair went from 133 to 0 violations, but it took 26 minutes
and 12 GB, as long as the first detailed route.

After hold repair the final layout times, on fresh extraction::

   Routed and extracted, slow corner: setup WNS -44.5 ps, TNS -146.8 ps, hold WNS 6.1 ps, TNS 0.0 ps
   Routed and extracted, fast corner: setup WNS 62.5 ps, TNS 0.0 ps, hold WNS 1.5 ps, TNS 0.0 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Setup TNS slow (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
   * - placed, ideal clocks
     - +0.8
     - 0
     - +19.8
     -
     -
   * - after the tree and repair
     - -57.1
     - -158.1
     - +10.5 / +6.6
     -
     -
   * - global routes, after repair
     - -62.7
     - -221.9
     - +11.5 / -4.4
     - 0
     -
   * - routed, extracted
     - -43.6
     - -143.3
     - -20.5 / -23.3
     - 0
     - 0
   * - after hold repair, extracted
     - -44.5
     - -146.8
     - +6.1 / +1.5
     - 0
     - 0

The final block has 24,340 cells (3,244 um2), 3,262 taps and 319,525
fillers, at 53.0% utilization. Wire length is 253,858 um with 213,398 vias.

Sign-off of the final layout
----------------------------

``signoff run signoff/nhr_level.toml --only placement,macros,grid,routing,slack,clocks,electrical,sdc,constrained,exceptions,parasitics,corners -j 4``
ran first on the final layout before hold repair, and again after it
(``build/signoff_nhr_level_layout``). The second run:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Failing items
   * - placement, macros, grid, routing, corners, parasitics, sdc, constrained, exceptions
     - FAIL
     - only ``pending/*``: the shared pending rows (``*:placement`` and so on) now have nothing to hold
   * - slack
     - OPEN
     - setup/func/SS -52.0 ps (chain0_in[0] to u_lane0.u_gate_c1.u_icg/ENA, 3 endpoints);
       output_setup/func/SS -34.0 ps (u_lane0.c7_chain[69] to scan_out[0], 2 endpoints).
       Before hold repair, hold also failed at SS, TT and FF in both modes, by -20.5 to -23.3 ps
       (u_lane1.m1_chain[11] to u_lane1.c2_chain[15]/SI, 102 to 212 endpoints)
   * - clocks
     - OPEN
     - slew at TT 125.8 ps against 60 ps on 12 of 3,402 clock pins (u_table.finish, on clknet_2_0__leaf_clk_regs)
   * - electrical
     - OPEN
     - slew at SS, 7 pins over 180 ps (worst _20734_/A at 188.6 ps)

Figures after hold repair: setup slack -52.0 ps (SS), +32.8 ps (TT) and
+72.2 ps (FF), hold slack +6.1 ps (SS), +5.3 ps (TT) and +1.5 ps (FF),
clock latency 347 ps (SS), 258 ps (TT) and 208 ps (FF), clock skew 63.7 ps,
port skew 34.4 ps, router violations 0. The checks drc, lvs, ir, power,
structure, crossings, equiv, rtl and gatesim were not run.

The clock pins over the slew limit sit on one leaf net of the branch
without a clock gate, whose eight registers are spread over the block.

Routing on the newer RTL (level_route_3)
----------------------------------------

The level was built again from synthesis on the RTL without the chain-in
and table-command clock gates, with the SLVT clock tree of the clock tree
record (cts_2), ``make route-nhr_level THREADS=6``. Global routing held
back a quarter of each layer (22.0% used, no overflow); detailed routing
ended with no violation. The first pass of repair on the routed block
inserted 1,011 hold buffers and 26 buffers on 21 slew misses; the final
stage read -2.4 ps of setup at SS and +2.6 ps of hold at FF, and the
whole sign-off run (``build/signoff/nhr_level``, kept as level_signoff_1)
failed setup on one output::

   fail output_setup/func/SS: -0.006571 ns (at least 0),
     u_lane0.ecc_uncorrectable[0]$_DFF_P_/QN to ecc_uncorrectable[0]; 1 of 420 endpoints miss

The repair stage then also repaired setup with 10 ps of margin (three cells
resized). The final stage read +12.4 ps of setup at SS and +2.6 ps of hold
at FF, and the whole sign-off run passed (level_signoff_3)::

   SIGNOFF PASS nhr_level: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: level_signoff_3 (SRAM timing is typical-only: estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, function mode, SS / TT / FF
     - +9.5 / +76.9 / +112.9 ps
   * - hold slack, function mode, SS / TT / FF
     - +25.2 / +14.5 / +2.6 ps
   * - setup slack, shift mode, SS / FF
     - +3,036.7 / +3,241.3 ps
   * - hold slack, shift mode, SS / FF
     - +25.2 / +2.6 ps
   * - clock latency (mean) / register skew / port skew, SS
     - 289.8 / 61.5 / 32.3 ps
   * - worst clock-pin transition, TT
     - 34.0 ps
   * - IR drop
     - 0.531% (3.7 mV)
   * - DRC (deck) / router violations
     - 0 / 0
   * - cells / cell area / utilization
     - 24,110 / 3,225.5 um2 / 52.8%
   * - power (workload, typical)
     - 51.9 mW, of which 47.3 mW in the SRAMs
   * - wire length / vias
     - 261,580 um / 211,252

The flow's own clock report (final stage, slow corner) gives a mean of
289.8 ps, registers from 260.5 to 322.1 ps, SRAMs 20.6 to 40.8 ps ahead of
the mean and 73.1 ps of skew with the SRAMs; at the fast corner 50.8 ps.
Hold at FF (+2.6 ps) is below the 10 ps margin that the repair asked for;
why the repair stopped there was not traced. The B0 forecast of
``scripts/check_targets`` counts the endpoints that the B0 uncertainty
would fail.

New outline
-----------

The locked limits now fix the level's outline at 23,300 to 24,300 um2, the
area at which the routed level stands at 50% within one point. The
floorplan stage sizes the die from that outline (67.176 x 354.24 um,
23,796 um2) instead of from the synthesized area.

The first run on it (level_route_4) passed every check of sign-off
(level_signoff_5) except the record of the figures, which still held the
old die. Hold buffers were then 10.96% of the cell area in the previous
run, against the project's 10%. More than half of them delayed scan
inputs, because the chains were stitched by location before the clock
tree existed (``runs/level_hold_buffers.rst``). The clock stage now orders
each chain by clock leaf after the tree, and the level was built again
(level_route_5): 1,890 hold buffers after the tree instead of 3,250, and 736
at global routing. The repair after routing changed 526 cells; its
incremental route stopped once on DRT-1231 and went on after the recovery
(``runs/route_repair.rst``)::

   Route repair: round 1 stopped on u_lane1.c5_encap_index\[9\]$_DFF_P_/D (unchanged, 1 changed cells within 2 um); wires taken off 58 nets

The whole sign-off run with the figures recorded (level_signoff_7) passed::

   SIGNOFF PASS nhr_level: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: level_signoff_7 (SRAM timing is typical-only: estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, function mode, SS / TT / FF
     - +8.0 / +73.6 / +109.0 ps
   * - hold slack, function mode, SS / TT / FF
     - +28.1 / +16.3 / +5.1 ps
   * - setup slack, shift mode, SS / FF
     - +2,976.6 / +3,198.1 ps
   * - hold slack, shift mode, SS / FF
     - +28.1 / +5.1 ps
   * - clock latency (mean) / register skew, SS
     - 294.1 / 53.3 ps
   * - worst clock-pin transition, TT
     - 33.9 ps
   * - IR drop
     - 0.589%
   * - DRC (deck) / router violations
     - 0 / 0
   * - placed cells / cell area / utilization
     - 22,359 / 3,099.3 um2 / 49.4%
   * - die area
     - 23,796 um2 (limit 23,300 to 24,300)
   * - power (workload, typical)
     - 52.0 mW

``scripts/check_targets nhr_level`` on the same database: utilization 49.4%
(target 50% within one point, pass), SLVT 9.2% (pass), hold buffers 7.35%
of the cell area (pass, 10.96% before), insertion 349.7 ps at SS (pass,
limit 350 ps), B0 forecast 1.07% (pass), latency 9 cycles (pass). Skew with
the SRAM clock pins counted is 87.7 ps (262.0 to 349.7 ps), against the
project's 80 ps: missed. The clock stage's own estimate on placement
parasitics was 62.8 ps (284.9 to 321.7 ps for the registers), so routing
made the latest registers about 28 ps later than the estimate, which takes
clock wires on M5. Routing the clock on the upper layers is the next step.

Rebuilt flow (level_route_6)
----------------------------

The stages after the clock tree now read the constraints once their
parasitics are in (``runs/port_budget_reference.rst``), and the repair after
routing runs a second, sizing-only round (``runs/route_repair.rst``). The
level was built again from its clock stage with ``make abstract-nhr_level
THREADS=6`` (placement unchanged). The clock stage's estimate was as
before (registers 284.9 to 321.7 ps at SS, 62.8 ps with the SRAMs). Global
routing read -17.3 ps before its repair and -4.7 ps after; detailed
routing took 16.2 minutes; the repair changed 320 cells in its first round
and 3 in its second.

.. list-table:: level_signoff_10 (SRAM timing is typical-only: estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - verdict
     - SIGNOFF PASS, figures recorded
   * - setup slack, function mode, SS / TT / FF
     - +10.4 / +72.5 / +105.7 ps
   * - hold slack, function mode, SS / TT / FF
     - +29.5 / +16.2 / +8.0 ps
   * - setup slack, shift mode, SS / FF
     - +2,962.7 / +3,187.9 ps
   * - hold slack, shift mode, SS / FF
     - +29.5 / +8.0 ps
   * - register skew (sign-off's clock check), SS
     - 47.3 ps
   * - worst clock-pin transition, TT
     - 34.6 ps
   * - IR drop
     - 0.589% (VSS), 0.514% (VDD)
   * - DRC (deck) / router violations
     - 0 / 0
   * - cells / cell area / utilization
     - 22,027 / 3,075.4 um2 / 49.3%
   * - die area
     - 23,796 um2 (limit 23,300 to 24,300)
   * - power (workload, typical)
     - 52.0 mW

``scripts/check_targets nhr_level`` on the same database passes every
target: utilization 49.3%, SLVT 9.3%, hold buffers 6.64% of the cell area,
insertion 343.9 ps at SS, skew with the SRAM clock pins 79.8 ps (264.1 to
343.9 ps, limit 80 ps), B0 forecast 1.05%, latency 9 cycles. Against
level_route_5 (87.7 ps, 262.0 to 349.7 ps) the latest sink is 5.8 ps
earlier and the earliest 2.1 ps later; the clock stage's own figures are
the same in both runs, and the cause of the difference after routing was
not traced. The margin to the skew target is 0.2 ps.

The global routing stage's settings for the adjacency changed afterwards,
which reran the level from global routing; the result was compared with
this run's databases by SHA-256 (``build/level_route_6_identity.log``).

Rebuilt from synthesis in an empty build folder (level_signoff_13)
------------------------------------------------------------------

The build folder was empty, so ``make abstract-nhr_level THREADS=6`` at
69b9f70 built the level again from synthesis (make log kept outside the
repository). Global routing read -4.7 ps at SS after its repair, the
repair after routing changed 320 cells in its first round and 3 in its
second, and both rounds' routes left 0 violations, as in level_route_6.
Sign-off, level_signoff_13 (``signoff run signoff/nhr_level.toml -j 3``):
SIGNOFF PASS, 29 checks passed, with every figure equal to
level_signoff_10's and level_signoff_12's (setup +10.4 ps SS, +105.7 ps
FF; hold +29.5 ps SS, +8.0 ps FF; IR 0.589%; 22,027 cells; cell area
3,075.4 um2; 49.3%; clock-pin transition 34.6 ps at TT; port skew
26.4 ps). The build is therefore taken as level_route_6 again.

Detailed routing onward at 08afab9 (level_route_8, level_signoff_15)
--------------------------------------------------------------------

08afab9 changed ``flow/scripts/eco_route.tcl``, an input of detailed
routing, so ``make abstract-nhr_level THREADS=6`` ran the level again from
detailed routing (40 minutes to the views). Every count and slack that the
stages print equalled level_route_7's: 0 router violations after each
route, the repair's first round from +2.7 ps at SS and -0.6 ps hold at
FF with 320 cells changed, its second round from -2.5 ps with 3 cells,
both routes 0 violations. Sign-off level_signoff_15 (``signoff run
signoff/nhr_level.toml -j 4``): SIGNOFF PASS, 29 checks, every figure
equal to level_signoff_14's (setup +10.4 ps SS and +105.7 ps FF, hold
+29.5 ps SS and +8.0 ps FF, shift setup +2,962.7 / +3,187.9 ps, DRC 0,
router 0, IR 0.589%, 22,027 cells, 3,075.4 um2, 49.3%, port skew 26.4 ps,
clock-pin transition 34.6 ps at TT).

The B0 build that followed (``make b0-nhr_level THREADS=4``) first brought
A0 up to date, and since the stamps carry the thread count it built the
whole level again from synthesis at four threads. Every figure that the
stages printed from detailed routing on equalled the six-thread run's,
and the DEF written from the four-thread ``final.odb`` is byte-identical to
the DEF that level_signoff_15 exported from the six-thread one (``cmp``).
So the level's flow gives the same database at four and six threads.
