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
