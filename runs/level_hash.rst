Level hash and the level rebuilt on it
======================================

Fault
-----

Two levels in series with different seeds chose members alike. With a
tunnel group of two members (seed 0x000000) above two LSP groups of two
members (seed 0xFFFFFF), 6,088 flows with random keys split 2292, 729, 746
and 2321 over the four joint choices, where 1522 each were due (5 standard
deviations is about 170). Every result equalled the specified hash, so the
fault lay in the hash itself.

The specified mask row *i* took the seed as ``s[(i + 5j) mod 24]``, one
24-bit pattern rotated by a multiple of 5 for every row. The rows of two
seeds therefore differ by rotations of one difference pattern. For
complementary seeds every row differs by all ones, and for differences that
repeat every 2, 3 or 6 bits rows 31 and 1 get the same difference, so the
linear forms behind ``H[31]`` (and ``H[31:16]``) of the two levels were
linearly dependent.

Mend
----

The seed now sets a multiplier ``a = 0x9E3779B9 ^ s`` in GF(2^32) modulo
x^32 + x^7 + x^3 + x^2 + 1, and ``L = T[31:0] ^ (a * T[63:32])``. The
polynomial has no factor of degree 16 or less (a Python search of every
polynomial up to degree 16), so it is irreducible.
Two different seeds give multipliers that differ by a non-zero field
element, so the map from *T* to the two levels' *L* words is one-to-one
and the choices are independent at every slot count. The specification,
``hash_seeded`` in ``nhr_pkg`` and the reference model changed together
(cd920a7); the model checks the specification's two examples when it is
built.

A Python model of both hashes (6,088 flows, one random 64-bit signature
each) gave:

================================ ======= ============================== ==========================
seeds, members                   due     specified hash (before)        new hash
================================ ======= ============================== ==========================
0x000000, 0xFFFFFF, 2 x 2        1522    2288, 813, 785, 2202           1529, 1551, 1425, 1583
0x555555, 0xAAAAAA, 2 x 2        1522    2336, 745, 772, 2235           1539, 1494, 1486, 1569
0x000000, 0x555555, 2 x 2        1522    1941, 1160, 1140, 1847         1526, 1554, 1507, 1501
0xA5A5A5, 0x5A5A5A, 2 x 2        1522    2301, 757, 797, 2233           1518, 1502, 1543, 1525
0x000000, 0xFFFFFF, 3 x 3        676     1409, 323, 332, 318, 1259, ... 645, 686, 697, 635, 679, ...
0x123456, 0xEDCBA9, 2 x 3        1015    1514, 1052, 519, 502, ...      963, 1047, 1007, 1016, ...
================================ ======= ============================== ==========================

Distribution run
----------------

The bench's ``distribution`` run now judges every pair of levels on six
four-level paths with patterned and random seeds, at two, three, 64 and
255 members (the verification plan, section Distribution run). Built with
Verilator from HEAD's RTL and model and the new run, it fails 15 of its 36
pairs::

   progress: path 0 levels 0,1 seeds 000000,ffffff, 2x2 members: 1508 527 473 1523 flows, worst 19.5 sd
   progress: path 3 levels 0,1 seeds 000000,050505, 255x255 members: grid chi-square 50.2 (limit 127.1),
             difference chi-square 521.7 (limit 368.7), same index 70 flows (15.6 +- 17.7)
   BENCH FAIL: 15 errors

On the mended tree it passes at ``+seed`` 1 (design.json) and at 2 to 13::

   progress: 36 level pairs on 6 paths checked, 0 outside the tolerance
   BENCH PASS

The path at 255 members with seeds 0x000000 and 0x050505 passes the grid
test on the old hash and fails only the difference and same-index tests, so
a coarse grid alone would not have caught it. All ten bench runs pass, and
the sign-off command's lock, design, bench, coverage and mutant checks pass
for ``nhr_level`` and ``wewak_nhr`` (the same six survivors as before, at
other numbers).

Only ``H[31:16]`` selects a member, and it depends on ``L[31:16]`` and
``L[1:0]``, so ``T[15:2]`` no longer reaches the selection. Synthesis of the
level keeps 3,374 flip-flops, 28 fewer (14 a lane), and 14,080 cells.

Level rebuilt on the new hash
-----------------------------

level_route_9 (``make abstract-nhr_level THREADS=4`` at cd920a7, on the
outline of 23,796 um2): the repair stage stopped after its first round on a
fault in the Makefile (the two rounds' commands were joined without a
space, ``route_extract.tcl:: env ...``, since 62cb7ae; mended in 4916669),
and its last two commands were run by the stage runner with the stage's
inputs and settings. Routed with 0 violations, setup +4.5 ps at SS and
hold +9.8 ps at FF by the flow's final timing. level_signoff_17
(``signoff run signoff/nhr_level.toml -j 4``) failed only ``record``, whose
figures were those of the earlier RTL (cell area 2,782.3 against
3,075.4 um2, 14,072 against 16,066 synthesized cells): setup +4.6 ps at
SS, hold +9.8 ps at FF, IR 0.621%, DRC 0, LVS, equivalence and gate-level
simulation pass. ``scripts/check_targets nhr_level`` missed two targets:

.. code-block:: text

   FAIL utilization: 48.1% of the core in cells, taps and macros (target 50%, within 1 points)
   FAIL clock: slow, func, from the clock pin clk: skew 83.7 ps, 226.0 to 309.7 ps (at most 80 ps)

The hash left 19,085 placed cells where level_route_8 had 22,027, so the
outline sized for the earlier logic was too large. The floorplan now takes
the level's smallest outline that the limits allow (23,300 um2, rounded up
to whole sites: 65.826 x 354.240 um, 23,318 um2), on whose core the
routed cells, taps and macros of level_route_9 would fill 49.1%.

level_route_10 (``make abstract-nhr_level THREADS=4`` from the floorplan,
at 4916669 with the new outline):

.. list-table::
   :header-rows: 1

   * - figure
     - level_route_9 (23,796 um2)
     - level_route_10 (23,318 um2)
   * - placed utilization (check_floorplan)
     -
     - 47.8%
   * - setup / hold at global routing, SS / FF
     - +1.1 / +5.5 ps
     - -3.2 / +3.0 ps
   * - repair round 1 from, SS setup / FF hold
     - -12.0 / +1.4 ps
     - -13.9 / -4.1 ps
   * - repair round 2 from, SS setup / FF hold
     - +4.5 / +9.8 ps (nothing to repair)
     - -29.0 / +8.3 ps (10 cells resized)
   * - final, setup SS / hold FF
     - +4.5 / +9.8 ps
     - +5.6 / +8.3 ps
   * - cells, utilization
     - 19,085, 48.1%
     - 19,643, 49.3%
   * - register skew, clock stage / final, SS
     - 42.6 / 43.8 ps
     - 46.8 / 68.9 ps
   * - check_targets skew with the SRAM clock pins
     - 83.7 ps (missed)
     - 87.3 ps (missed)

level_signoff_18 (``signoff run signoff/nhr_level.toml -j 4 --record``,
the first run on the new RTL and outline, so that ``record`` takes its
figures) is SIGNOFF PASS: 28 checks pass, with frozen, antenna, rebuilt,
levels, faults and record not applicable. Setup +5.8 ps at SS and
+120.3 ps at FF, hold +28.5 ps at SS and +8.2 ps at FF (shift setup
+2,954.7 / +3,186.8 ps), IR 0.480%, DRC 0, port skew 35.3 ps, 19,643
cells, 49.3%, power 51.7 mW. ``make scan-shift`` shifted every chain of
the level's final netlist (5 chains, 3,374 flip-flops, against
``scan_chains_cts.json``) and failed the adjacency and the top, which have
no final database in the present tree.

``scripts/check_targets nhr_level`` on level_route_10 passes utilization
(49.3%), SLVT (7.9%), hold buffers (6.49%), insertion (329.0 ps), the B0
forecast (0.94%) and latency (9 cycles), and misses the skew:

.. code-block:: text

   FAIL clock: slow, func, from the clock pin clk: skew 87.3 ps, 241.7 to 329.0 ps (at most 80 ps)

Skew traced
-----------

The clock tree's cells, places and connections are the same from the
clock stage to the final database (494 clock nets compared, no difference
in driver, master, place or fanout). What changed is the layer of the clock
wires. The clock stage estimates every clock wire on M5, and the router
laid 15,483 um of clock wire as 23% M2, 72% M3, 2% M4 and 4% M5. Measured
the same way at each stage (slow corner, register skew / with the SRAM
clock pins by check_targets' method):

=============================== ================ =====================
database and parasitics          register skew    with SRAM clock pins
=============================== ================ =====================
4_1_cts, placement estimate      46.8 ps          75.8 ps
5_1_grt, global-route estimate   56.0 ps          84.3 ps
5_2_route, extracted             68.4 ps          86.7 ps
final, final.spef                68.9 ps          87.3 ps
=============================== ================ =====================

From the earliest register (``u_lane0.c1_chain[49]``) and the latest
(``u_lane1.ecc_uncorrectable[1]``) back to the root, the two trunks into the
halves of the tree (46.8 and 46.0 um, the same shape) add 8.0 ps: the
south one went on M5 (2.4 ps earlier than estimated) and the north one on
M3 (5.6 ps later). Lane 1's extra buffer stage, fed by a 72 um M3 net, adds
7.6 ps, the first split 3.6 ps and the next level 2.6 ps. The SRAM clock
pins follow their half, so ``u_lane0_slot_bank0`` becomes the earliest sink.
The repair after routing changed no clock cell; a neighbour's new route
took 3.5 fF off one delay net (+0.5 ps of skew).

A scratch global route of a copy of ``4_2_repair.odb`` with the clock nets
held to M5 and M6 (``set_routing_layers -clock M5-M6``) read 47.4 ps of
register skew and 76.5 ps with the SRAM clock pins on its global-route
estimate, against 61.4 and 93.6 ps with M2 to M6 in the same scratch run.
It was not routed in detail: the access of 3,374 register clock pins from
M5, the router's violations and the extracted skew are unchecked. Balancing
again on the global-route estimate would not serve, since each register's
shift there correlates only 0.35 with its shift on the detailed routes.

The routed picture ``runs/nhr_level_routed.png`` is now level_route_12's (below).

B0 on level_route_10
--------------------

b0_level_13 (``make b0-nhr_level THREADS=4 B0_AFTER_A0=0``, on
level_route_10 and level_signoff_18's parasitics) failed in its second
round. Round 1 found 450 pins over the B0 transition limit (worst
149.5 ps) and 6 hold endpoints under 5 ps at FF, added 582 cells and
resized 38 (3.16% of the A0 instances, no new flip-flop), and routed clean
(6,415 violations after the first iteration, 0 at the end), leaving 61 pins
over 120 ps (worst 133.8 ps). Round 2 upsized 7 drivers and split 4 nets:

.. code-block:: text

   Net split: _07290_ from _18589_, 2 late loads
   Net split: _08369_ from _19908_, 1 late loads
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   Net split: lane0_group_wdata\[35\] from _13868_, 1 late loads
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   Net split: _03708_ from _18653_, 1 late loads
   After transition repair, slow corner: setup WNS -58.6 ps, TNS -148.4 ps, hold WNS 22.8 ps, TNS 0.0 ps
   [ERROR ODB-0440] Attempt to connect iterm hold8062/A to a null net
   Error: b0_eco.tcl, 306 ODB-0440

Traced on round 1's saved database (scratch sessions, not committed):

- The split with a single load is not the fault. ``insert_buffer`` with one
  load pin places its buffer where it is told and appends a number to the
  name; only its ``-net`` argument is ignored.
- The -58.6 ps was there before round 2 changed anything: it is round 1's
  routed result. On ``u_table.command_slot`` to the write data of
  ``u_lane0_slot_bank0``, repair_design had put two buffers behind the
  register and two long-wire buffers on the path. Its new nets have no
  parasitics, so round 1 read +51.1 ps on that path where the routed
  extraction reads -58.6 ps (the last wire into the SRAM pin alone takes
  39.7 ps and 108 ps of transition).
- The stop was a name clash. Round 2 numbered its delay cells from 1, as
  round 1 had, and ``dbNet_create`` returned NULL for the taken name
  ``hold_branch_net_1``, to which the pin was then connected.

The names now carry the round, and a taken name stops the run (FLW-0813);
``make b0-cells`` in CI places cells of two rounds on the placed level and
fails with the old names. On level_route_10's database, sizing drivers and
splitting nets in the first round (141 drivers, 56 nets) read -2.4 ps on
placement estimates against -19.2 ps for repair_design's result, so the
level's first round now sizes before it splits (``B0_UPSIZE_FIRST``).

Clock layers and SRAM pins (level_route_11 and 12)
--------------------------------------------------

level_route_11 (``make abstract-nhr_level THREADS=4`` at 58d1b84, from the
clock stage) held the clock nets to M5 and M6 by ``set_routing_layers
-clock``. The range did not act: the level's global route reads its
constraints after the first route and reports ``GRT-0019 Found 0 clock
nets``, and the routed clock wire lies 36% on M2, 45% on M3 and 10% on M5
and M6 (final DEF). The range reaches only clock nets that feed no
register pin, once the router knows the clocks. The change of skew
against level_route_10 is therefore not the range's.

level_route_11 routed without violations; the repair's first round changed
254 cells and the second found nothing to repair. level_signoff_20
(``signoff run signoff/nhr_level.toml -j 4``, not recorded) is SIGNOFF PASS:
setup +13.8 ps at SS and +99.5 ps at FF, hold +28.0 ps at SS and +8.4 ps at
FF, IR 0.475%, 18,993 cells, 49.1%. check_targets passes all but the skew:

.. code-block:: text

   pass clock: slow, func, from the clock pin clk: insertion delay 307.3 ps at the latest of 3382 sinks (8 macro clock pins) (at most 350 ps)
   FAIL clock: slow, func, from the clock pin clk: skew 81.4 ps, 225.9 to 307.3 ps (at most 80 ps)

The registers spread from 245.7 to 307.3 ps (61.6 ps), and the earliest
sink is the SRAM clock pin of ``u_lane0_slot_bank0`` at 225.9 ps, 13 ps
ahead of its target (register mean less 35 ps). The shared clock stage
leaves each SRAM pin within 10 ps of the target. The level's clock-stage
addition now slows each early SRAM pin's chain, last buffer first, by
flavour (SLVT to LVT to RVT) and then by size (BUFx8, BUFx6f), while the
pin stays under the target plus 4 ps. At the clock stage every SRAM pin
then lies at or after 242.1 ps against a target of 246.1 ps (earliest
before: 234.2 ps), with register skew 46.6 ps. A first attempt, feeding
the early pins again from other tree nets, missed by up to 25 ps either
way and slowed the registers (49.3 ps), and was dropped.

level_route_12 (``make abstract-nhr_level THREADS=4`` in a clone of the tree
with its own build folder, from level_route_11's placement) routed without
violations (repair round 1 from -14.6 ps at SS, 384 cells; round 2 from
-1.6 ps, 21 cells). Its routes moved single SRAM pins by 10 to 15 ps against
the registers, and check_targets read 82.3 ps (228.7 to 311.0 ps, with
``u_lane0_slot_bank1`` earliest). The level's fill stage now ends with
``flow/scripts/sram_clock_flavour.tcl``, which slows early SRAM chains by
flavour on the repair's extraction and keeps every wire:

.. code-block:: text

   SRAM clock flavour: u_lane0_slot_bank1.u_macro from 215.0 to 220.5 ps against a target of 220.2 ps
   SRAM clock flavour: 1 swaps

With it (fill and later stages run again at beb9830), check_targets passes
every item, skew 78.0 ps (233.0 to 311.0 ps) and insertion 311.0 ps.
level_signoff_21 (``signoff run signoff/nhr_level.toml -j 4 --record`` in
the clone, where the lock and record checks do not apply) is SIGNOFF PASS:
setup +10.7 ps at SS and +122.2 ps at FF, hold +28.3 ps at SS and +8.6 ps at
FF, IR 0.462%, DRC 0, 19,133 cells, 49.1%. ``make scan-shift`` shifts every
chain of its final netlist (5 chains). The build folder was then copied
into the project tree, where ``make abstract-nhr_level THREADS=4`` finds
every stage up to date.

b0_level_14 (``make b0-nhr_level THREADS=4 B0_AFTER_A0=0`` on
level_route_11 and level_signoff_20's parasitics) is a trial of the mended
ECO on a level that is not delivered. It ran its three rounds: round 1
resized 130 drivers and added 67 cells (50 pins left over 120 ps on its
blind estimate), round 2 changed 38 cells and round 3 three, each routed
clean. The flow's final timing reads setup +10.4 ps at SS, hold +5.0 ps at
FF and no pin over the transition limit (worst 120.0 ps). No B0 sign-off
was run on it, and no B0 has run on level_route_12.

