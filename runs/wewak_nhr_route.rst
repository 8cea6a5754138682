Top routing (top_route_1)
=========================

``make -o abstract-nhr_level -o abstract-nhr_adjacency route-wewak_nhr
THREADS=6`` placed and routed the top on the views of the routed
partitions (level_route_3 and adjacency_route_3). Signals route on M2 to
M7; the partitions block M1 to M6 over their area.

Trial on early views
--------------------

A trial in a separate folder, on adjacency views written from its routed
but unrepaired database, found two faults before the real run:

- global routing read -2,069 ps of setup on scan hops between the ingress
  and egress regions: stitching along the die's height ran both core chains
  back and forth across the die, and over the partitions only M7 (north to
  south) is free, so each hop went round through the north strip. The
  top's global placement stage (``top_global_place.tcl``) now cuts a
  clock's chains along x; chain 0 fell from 7,711 to 3,602 um;
- one TIELO drove 104 constant partition inputs (335 fF, 2.7 ns of
  transition); the same stage now gives each its own tie cell.

The top's clock stage (``top_clock_tree.tcl``) stacked transition buffers
on the reset pipeline's registers (insertion 680.9 ps, register skew
228.3 ps at SS); repairing each net once, in runs of at most 40 um, gave
569.4 ps and 94.4 ps.

Real run
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Notes
   * - clock tree
     -
     -
     - top registers mean 511.6 ps, 476.4 to 569.9 ps at SS; partition pins fed early
   * - after repair at global routing
     - +8.9
     - +19.7 / +6.7
     - no overflow
   * - detailed routing
     -
     -
     - converged in 28.2 minutes: 4,166, 681, ..., 24, 3, 0 violations
   * - final (repair after routing left out)
     - +77.6
     - -10.3 / +2.1
     - 13 pins over the transition limit

The repair after routing (111 transition buffers and 25 hold buffers)
stopped on DRT-1231 in its incremental route, as the adjacency's did, and
its fallback full route was stopped after a few minutes for time; the top
goes on as detailed routing left it (``repair_routed`` in
``route_repair.tcl``).

Final: 14,290 cells (2,120 um2), 16,859 taps, 72.3% utilization of the core
with the partitions counted as macros. The routed picture is
``runs/wewak_nhr_routed.png``.

Sign-off (top_signoff_1)
------------------------

``signoff run signoff/wewak_nhr.toml -j 10 --record``. Checks that failed
on their own items, before the deck checks ended:

- slack: hold -22.4 ps (SS), -14.2 ps (TT) on ``scan_in[1]`` to
  ``u_command_engine.tbl_req[2]/SI``, -16.1 ps at FF on 68 endpoints
  (``req0_valid`` to ``u_ingress_lane0.t1_valid``); setup passed in every
  mode and corner;
- electrical: 13 pins over 180 ps at SS, worst 211.9 ps;
- crossings: 1,276 crossings without a ``[[crossing]]`` entry;
- structure: ``apb_pprot[2:0]`` unread and not listed under ``[[allow]]``.

Passed on their own items: ir (0.70% static drop, on the M9 bump sources),
drc (0 judged violations on 305 of 1,521 windows; 128,468 markers in 17
rules that stock blocks break too are not judged), lvs, routing, clocks
(39.2 ps clock-pin transition at TT), goals; setup slack +72.1 ps at SS,
power 240.6 mW (estimate). The verdict was SIGNOFF FAIL: every check but
the four above failed only on the pending rows written before the top was
routed, which have since been replaced; levels is open while the
adjacency's run is OPEN. The run was not repeated with the new rows.

Project checks on the final top
-------------------------------

``scripts/check_targets wewak_nhr`` (flat clock figures from
``scripts/flat_timing``): SLVT 11.4% (pass), hold buffers 4.90% of the cell
area (pass), apb_pclk insertion 282.0 ps and skew 30.5 ps (pass); clk
insertion 617.5 ps at the latest of 17,963 sinks against 595 ps and skew
136.5 ps (481.0 to 617.5 ps) against 100 ps (fail); B0 forecast 749
instances of 14,290, 5.24%, against 4% (fail).

``scripts/flat_timing`` (all final netlists and parasitics together):
function mode at SS setup -55.5 ps (13 endpoints), hold -21.0 ps (1
endpoint); at FF hold -6.1 ps (25 endpoints). In shift mode it could not
time the clocks (only 2,396 of 17,963 clk sinks had a latency), which the
script reports as a failure; the cause was not traced.

The top on the partitions' locked outlines (top_route_2)
--------------------------------------------------------

``make route-wewak_nhr THREADS=6 TOP_THREADS=12`` at c21ee77 placed and
routed the top on the final views of level_route_6 (rebuilt at c21ee77,
views byte-identical) and adjacency_route_7. Stage times: floorplan to
detailed placement 7 minutes, clock tree and its repair 1.7 minutes,
global routing 6.6 minutes, detailed routing 12.8 minutes, repair after
routing 12.3 minutes. Die 405.216 x 388.260 um (157,328 um2, at most
164,000), 15,700 cells, 73.4% of the core in cells, taps and partitions.

- Global routing: no overflow; setup -232.1 ps at SS and hold -23.8 ps at
  FF before its repair, -9.5 ps and -6.2 ps after it.
- Detailed routing converged (5, then 0 violations).
- Repair after routing, round 1: setup +6.3 ps at SS, hold -3.2 ps at FF,
  11 pins over 150 ps; 192 changes, routed by routing every signal net
  again (17,152 nets), clock wires kept. Round 2 found nothing to repair:
  setup +28.1 / +245.8 ps and hold +22.8 / +5.6 ps (SS / FF), no pin over
  the transition limit.
- Clock at SS: the top's registers at 508.7 to 584.1 ps (register skew
  75.4 ps), the partition clock pins at 233.9 (adjacency) to 292.6 ps.

``scripts/flat_timing`` on all final netlists and parasitics: PASS.
Function mode setup +24.2 ps at SS and +265.8 ps at FF, hold +23.0 ps at
SS and +5.7 ps at FF; shift mode setup +255.3 / +474.3 ps, hold +23.0 /
+5.7 ps; with the B0 hold uncertainty +18.0 ps at SS and +0.7 ps at FF.
Clock from the top's source, SRAM pins counted: clk 502.7 to 622.7 ps at
SS (skew 120.0 ps) over all 18,532 sinks, in both modes; apb_pclk 263.4 to
286.3 ps.

``scripts/check_targets wewak_nhr``: SLVT 10.7%, hold buffers 8.17% of
the cell area, apb_pclk insertion 286.3 ps and skew 22.9 ps, B0 forecast
386 of 15,700 instances (2.46%) pass; clk insertion 622.7 ps (limit 595)
and skew 120.0 ps (limit 100) miss. The scripts do not name the latest
sink. The partition clock pins are reached at 233.9 to 292.6 ps and the
partitions' own trees take 343.9 ps (level) and 408.8 ps (adjacency, 58.8
ps over its 350 ps target) from their pins, each measured alone, so the
adjacency's tree is the likely late end and the level's the early one;
this was not traced in the flat netlist.

Sign-off top_signoff_2 (``signoff run signoff/wewak_nhr.toml -j 12
--record``): every check passes except levels (the adjacency is not signed
off) and two pending rows, slack and electrical, under which nothing
failed any more; the verdict was SIGNOFF FAIL on those two rows, which
are now removed. Setup +20.8 ps at SS and +252.9 ps at FF, hold +23.0 /
+9.1 ps (SS / FF), shift setup +247.6 / +485.4 ps, DRC 0 (deck), router
0, static IR 0.891% (limit 2.25%), clock-pin transition 58.0 ps at TT
(limit 60 ps), power 242.9 mW (estimate), die 157,329 um2.

top_signoff_3, the same command without ``--record`` after the two rows
were removed and the adjacency's adj_signoff_5: SIGNOFF OPEN on levels
only (the adjacency is not signed off); 29 checks pass with the figures of
top_signoff_2.

Feeds by their own length (top_cts_13, scratch)
-----------------------------------------------

d7ab6f0 gave each clock feed only the stages that its own length needs
(at most 80 um between stages), instead of the longest feed's count, so
that the adjacency, to whose registers every other feed is balanced,
would be reached earlier. It was tried in scratch: the adjacency's views
written from adjacency_route_13's round-1 database (fill, final and the
three views in a scratch build folder, no GDS), and the top's stages
from floorplan through the clock tree run by their commands on a copy of
the top's synthesis, twelve threads. The feeds: adjacency 334.9 um and
6 stages, level_lag 257.5 um 5, level_lsp 202.4 um 4, level_service
357.1 um 6, level_tunnel 279.8 um 5, the top's groups 8.7 to 386.8 um
with 2 to 6 stages (east, the longest, 6). So the adjacency's feed takes
six stages by its own length as well, and its pin was reached at
250.9 ps at SS (233.9 ps on top_route_2); the other feeds got 3 to 17
delay stages each to meet it. The stage's report: partition and group
registers 560.1 to 582.8 ps (the adjacency's at 566.9 ps, 316.0 ps of it
inside by its view), insertion max 583.0 ps, late 639.2 ps (the pins'
late arrival plus the views' max_clock_tree_path), skew across the
hierarchy 28.2 ps by the means. The change gained nothing and was
reverted (00be35e). A shorter path to the adjacency needs the clock port
and root nearer it (the port lies on the north edge at x 185.8 um and the
root below it at y 377.2 um, while the adjacency's feed ends about
143 um east of it and 192 um below, level with the adjacency's clock pin
at y 184.8 um) or fewer, stronger stages; neither was tried. Nothing of
this run is kept.

On adjacency_route_14's views (top_route_3)
-------------------------------------------

``make route-wewak_nhr THREADS=6 TOP_THREADS=12 -o abstract-nhr_level -o
abstract-nhr_adjacency`` rebuilt the top from floorplan on the views of
adjacency_route_14 (written before the adjacency's supply trim; the views
written after it are byte-identical) and level_route_8, with the flow at
678a419. Global routing ended with no overflow, the detailed route with
0 violations. The first repair round changed 141 cells (its extraction:
setup +8.3 ps at SS, hold -0.1 ps at FF, 11 pins over the transition
limit before the round), so it routed every signal net again and left 0
violations; the second round found nothing to resize and the flavour
repair nothing to swap: setup +23.9 ps at SS, hold +9.9 ps at FF.

top_signoff_4 (``signoff run signoff/wewak_nhr.toml -j 6``) failed only
on the level check and the record. The level check found that no run of
``nhr_level``'s own had judged its GDS: level_signoff_15 judged the GDS
before the level's final stage wrote it again on the same database, and
the GDS carries the date it was written. level_signoff_16 (``signoff run
signoff/nhr_level.toml -j 4``) judged the present GDS with the figures of
level_signoff_15 and passed. The record failed on the cell area (2,298.4
against 2,248.1 um2 of top_route_2, now recorded) and on power (35.2 mW
against 242.9 mW), since a level that no run has judged adds no power of
its own run.

``scripts/flat_timing --jobs 4`` on top_route_3 and its partitions:

=========  =====  ==========  =========  ==============  ==============
corner     mode   setup WNS   hold WNS   clk insertion   clk skew
=========  =====  ==========  =========  ==============  ==============
SS         func   +21.1 ps    +9.9 ps    642.6 ps        87.3 ps
SS         shift  +231.1 ps   +9.9 ps    642.6 ps        87.3 ps
FF         func   +273.5 ps   -0.3 ps    440.3 ps        79.3 ps
FF         shift  +460.2 ps   -0.3 ps    440.3 ps        79.3 ps
=========  =====  ==========  =========  ==============  ==============

The skew across the hierarchy now passes (87.3 ps against 100 ps; 120.0 ps
on top_route_2), and the insertion misses by more (642.6 ps against
595 ps; 622.7 ps), since the adjacency's own tree grew from 408.8 ps to
421.2 ps. Flat hold misses by 0.3 ps at one endpoint, in both modes:

::

  Startpoint: u_ingress_lane1.t2_signature[45]$_DFF_P_
  Endpoint: u_level_service/u_lane1.c1_chain[59]$_DFF_P_
    333.3 ^ u_ingress_lane1.t2_signature[45]$_DFF_P_/CLK
    419.6   data arrival time
    413.3 ^ u_level_service/u_lane1.c1_chain[59]$_DFF_P_/CLK
     -3.3   clock reconvergence pessimism
    420.0   data required time
     -0.3   slack (VIOLATED)

The top times this path through the level's timing view with +9.9 ps or
more, so flat timing takes back about 10 ps here: the 5% late derate on
the level's own 186.6 ps from its clock pin to the capture register,
which the view holds as a fixed arc, is most of it. The top's hold repair
works to 10 ps of margin, and its hold buffers already take 9.99% of its
cell area (``scripts/check_targets wewak_nhr``: 3,150 cells, 229.6 of
2,298.4 um2, against under 10%), so a larger margin there would trade one
miss for another. Not mended; the cure is the clock scheduling of the
partition feeds against the partitions' input hold, not more buffers.

check_targets on top_route_3: insertion missed (642.6 ps), skew 87.3 ps,
apb_pclk 272.2 ps and 24.1 ps, SLVT 10.2%, hold buffers 9.99%, B0
forecast 2.32% (380 of 16,375 instances) pass.

top_signoff_6 (``signoff run signoff/wewak_nhr.toml -j 6``), the whole
run after the pending row was removed, is SIGNOFF PASS: 30 checks pass,
with frozen, antenna, rebuilt and faults not applicable, and the figures
of top_signoff_5 (power 243.0 mW with each level's own run).

``runs/wewak_nhr_routed.png`` is now top_route_3's routed picture, written
by its final stage.

Partition input hold (top_route_4)
----------------------------------

The partitions' timing views leave out sign-off's 5% late derate on their
own clock paths, so the top, timing through them, reads each input's hold
about 5% of the partition's clock path better than flat timing does. The
top's fill stage now ends with ``flow/scripts/partition_hold.tcl``
(``PARTITION_HOLD`` in the Makefile, 899208f): a path into a partition
input keeps as hold slack at FF at least 5% of that partition's latest
clock tree path from its fast view, plus 1 ps for the flow's extraction
(nhr_level 10.5 ps, nhr_adjacency 13.0 ps), and where it does not, the
top's own cells on it take a slower flavour, with setup WNS at SS kept at
or above the lesser of its value and 10 ps and no cell added.

top_route_4 is top_route_3 with that step (the fill and final stages run
again at 899208f, twelve threads, by the stage commands of ``make -n
final-wewak_nhr THREADS=6 TOP_THREADS=12``; a ``make`` of the top with
``THREADS=6`` would build the level again, whose stamps up to its repair
stage carry four threads). A first start by ``make route-wewak_nhr
THREADS=6 TOP_THREADS=12`` did begin it: the level's synthesis ran again
and its floorplan had started when the run was stopped. The floorplan
database came out byte-identical (``2_1_floorplan.odb`` against the hash
in the macro stage's stamp); the netlist's earlier hash was in the
floorplan stage's stamp, which the stopped run had removed, so it was not
compared. The two stages were run again at four threads by their own
stage commands, with the same floorplan hash, so the level's later stamps
stand. One swap:

::

  Partition input hold: nhr_adjacency needs 13.0 ps at FF
  Partition input hold: nhr_level needs 10.5 ps at FF
  Partition input hold: u_ingress_lane1.t2_signature\[45\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_level_service/chain1_in[59], slack 10.6 to 17.7 ps at FF
  Partition input hold: 1 flavour swaps, 0 inputs short of their margin

``scripts/flat_timing --jobs 2`` on top_route_4 (work folder outside the
build tree):

=========  =====  ==========  =========  ==============  ==============
corner     mode   setup WNS   hold WNS   clk insertion   clk skew
=========  =====  ==========  =========  ==============  ==============
SS         func   +21.1 ps    +9.9 ps    642.6 ps        87.3 ps
SS         shift  +231.1 ps   +9.9 ps    642.6 ps        87.3 ps
FF         func   +273.5 ps   +4.2 ps    440.3 ps        79.3 ps
FF         shift  +460.2 ps   +4.2 ps    440.3 ps        79.3 ps
=========  =====  ==========  =========  ==============  ==============

Flat timing passes (``flat_timing: PASS flat timing``). The worst flat
hold is now ``u_ingress_lane1.t2_signature[39]`` to
``u_level_service/u_lane1.c1_chain[53]`` at +4.2 ps, which the top reads
at +16.0 ps through the view: on these chain inputs the views' gap is
10 to 12 ps, against the 11.5 ps that the step keeps. With the B0 hold
uncertainty the A0 layout reads -0.8 ps at FF, which B0's own step (the
same script in the B0 fill stage, with the B0 views) is there to keep.
The insertion from the clock source still misses (642.6 ps against
595 ps).

top_signoff_7 (``signoff run signoff/wewak_nhr.toml -j 3``, on
top_route_4) is SIGNOFF PASS: 30 checks pass, with frozen, antenna,
rebuilt and faults not applicable, and the figures of top_signoff_6:
setup +23.9 ps at SS and +267.4 ps at FF, hold +25.6 ps at SS and
+9.9 ps at FF (shift +235.4 / +480.1 and +25.6 / +9.9 ps), IR 0.944%,
16,375 cells, 73.4%, power 243.0 mW. Sign-off times the service level's
input through the view as the flow does, so its worst hold is unchanged;
the swap shows in flat timing only.

check_targets on top_route_4 (``scripts/check_targets wewak_nhr``, after
``scripts/flat_timing --jobs 4`` into the build tree): the figures of
top_route_3. Insertion from the clock source missed (642.6 ps against
595 ps); skew 87.3 ps, apb_pclk 272.2 ps and 24.1 ps, SLVT 10.2%, hold
buffers 9.99% (3,150 cells, 229.63 of 2,298.36 um2) and the B0 forecast
2.32% (380 of 16,375 instances) pass.

top_route_5: the first top on the present partitions
----------------------------------------------------

``make route-wewak_nhr THREADS=6 TOP_THREADS=12 -o abstract-nhr_level -o
abstract-nhr_adjacency`` at 5b33cfc placed and routed the top on the views
of level_route_13 (all four level instances) and adjacency_route_17. A
first start without the two ``-o`` made the partitions' views at
``THREADS=6`` and began building the level again; it was stopped
(``runs/runs.csv``). Detailed route 0 violations (835 s), repair round 1
137 cells (857 s), round 2 5 flavour swaps and 1 upsize (944 s), each
round routing every signal net again with 0 violations.

top_signoff_8 (``signoff run signoff/wewak_nhr.toml -j 8``, without
``--record``) is SIGNOFF FAIL on slack, electrical and record; levels,
DRC, LVS, routing, equivalence and IR (0.812%) pass. Flat timing and
check_targets pass; the insertion from the clock source is 590.5 ps
against 595 ps (top_route_4: 642.6 ps).

The setup miss, from sign-off's function-mode report at SS (ns;
clock-tree lines left out)::

  0.2618 ^ u_level_lag/clk (nhr_level)
  0.8777  1.1395 ^ u_level_lag/scan_out[1] (nhr_level)
  0.0273  1.1668 ^ place5628/Y (BUFx12f_ASAP7_75t_SL)
  0.0568  1.2235 ^ place2916/Y (BUFx12f_ASAP7_75t_SL)
  0.0042  1.2277 ^ scan_out[19] (out)
          1.4377   capture clock at the budget reference register
 -0.0250  1.4127   clock uncertainty
 -0.2000  1.2127   output external delay
         -0.0150   slack (VIOLATED)

The level keeps the rest of the period for its function-mode scan
outputs, and the top's port keeps 200 ps outside, so the top's 88 ps
between the level's pin and its port live on the level's unused budget.
The second endpoint misses by 1.4 ps. The transition miss is the port
``scan_out[1]`` (0.2042 ns at SS against 0.18), whose driver wire3677
(BUFx24) stands at x 275.6 um and the port at x 125.5 um. Both ports
follow ``flow/scripts/top_pins.tcl``, which places the scan ports in
index order in the middle of the north edge rather than above the
partitions' chain pins; the repair rounds after routing size and swap
flavours but do not buffer these nets.
