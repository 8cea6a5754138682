# Wewak-NHR

Wewak-NHR is the ECMP next-hop and encapsulation chain resolver of one packet
slice of a carrier router. Each cycle it takes two lookups (flow key, level-0
group, tag), hashes the key into a 64-bit signature, walks four ECMP levels
(service, tunnel, LSP, LAG), checks the chosen next hop's liveness and returns
a 96-bit result 45 cycles later. Tables sit in 36 SEC-DED protected SRAM
macros, one copy per lane, and are written over APB4. The block is built for
ASAP7 at 1.125 GHz as four level partitions and an adjacency partition under
a top.

![Top level after routing on the partitions' locked outlines (top_route_3): the four levels and the adjacency in chain order](runs/wewak_nhr_routed.png)

## Status

No block is signed off on the present RTL as a whole design. The level
hash changed at cd920a7, so that two levels with different seeds choose
their members independently (specification, section Level hash). The
change reaches the level partition's logic only: the level lost about
2,400 placed cells and now takes the smallest outline that the locked limits allow
(65.826 x 354.240 um, 23,318 um2, in place of 23,796 um2). The adjacency's
and the top's RTL are unchanged, but neither has a database built from the
present tree, and the top must be built again on the new level's views.

- `nhr_level` A0 is built on the present tree (level_route_12, `make
  abstract-nhr_level THREADS=4` at beb9830): routed without violations,
  19,133 cells, 49.1%. level_signoff_21 (`signoff run
  signoff/nhr_level.toml -j 4 --record`, run in a clone of beb9830 with
  its own build folder, where the lock and record checks do not apply) is
  SIGNOFF PASS: setup +10.7 ps at SS and +122.2 ps at FF, hold +28.3 ps at
  SS and +8.6 ps at FF, IR 0.462%, DRC 0. `scripts/check_targets` passes
  every target: utilization 49.1%, SLVT 8.2%, hold buffers 5.26%,
  insertion 311.0 ps, skew with the SRAM clock pins 78.0 ps, B0 forecast
  1.02%, latency 9 cycles. `make scan-shift` shifts every chain of its
  final netlist. The skew is met because the fill stage slows early SRAM
  clock pins by flavour on the routed tree (`runs/level_hash.rst`). The
  sign-off has yet to be run in the project tree itself, with its lock
  and record checks.
- `nhr_level` B0: no B0 database of level_route_12 exists. The faults that
  stopped b0_level_13 are mended (delay-cell names of later rounds, and
  repair_design's blind buffers in the first round), and the trial
  b0_level_14 on level_route_11 ran its three rounds to a final database
  with no pin over the B0 transition limit, setup +10.4 ps at SS and hold
  +5.0 ps at FF by the flow's timing. The B0 figures below are of
  b0_level_12, on an earlier level.
- `nhr_adjacency`: its last build, adjacency_route_14, passed sign-off
  (adj_signoff_9: setup +8.0 ps at SS, hold +6.6 ps at FF, IR 0.266%) and
  misses check_targets' insertion (421.2 ps against 350 ps) and utilization
  (55.1% against 54% within one point). Its databases are not in the
  present build tree. A build from the present tree (adjacency_route_15)
  repeats adjacency_route_14 and was stopped in its second repair round,
  since the adjacency is to be built again from its clock stage for its
  insertion (`runs/nhr_adjacency_insertion.rst`), so the adjacency is not
  signed off on the present tree. Its B0, b0_adjacency_3, is SIGNOFF OPEN on 130 pins over the B0
  transition limit (adj_b0_signoff_2).
- `wewak_nhr`: its last build, top_route_4, stands on the previous level
  (hash before cd920a7) and passed sign-off (top_signoff_7) and flat
  timing, with check_targets missing the insertion from the top's source
  (642.6 ps against 595 ps). It must be built again on the new level,
  whose outline is 1.35 um narrower, so the top is not signed off on the
  present RTL. Its B0, b0_top_4, is SIGNOFF OPEN on 3 transition pins and
  on the adjacency's B0 (top_b0_signoff_1).
- Release 1.0 is not recorded: `signoff run --release` allows nothing
  open. `signoff/pending` lists every open item with its figure and cause.

The stamps of the build stages carry the thread count, so a build at
another count runs the stages again. The present tree's stamps: the
level's stages at `THREADS=4`, the adjacency's at `THREADS=6` through
global routing and `ROUTE_THREADS=14` for its detailed route, and the
level's B0 at `THREADS=4`. Earlier builds ran the adjacency's repair and
second repair round at `ROUTE_THREADS=14` and the top at `TOP_THREADS=12`
after a `THREADS=6` synthesis; the B0 stages take `THREADS_BLOCK` for one
block (`THREADS_nhr_level=4`, the adjacency's B0 and the top's at 12).

Recent flow changes, each with its record: the stages after the clock
tree read their constraints after their parasitics, so that the port
budgets count from the right register (`runs/port_budget_reference.rst`);
the repair after routing and the B0 ECO share one set of routing
procedures, and both go on in later rounds on their own extraction (two
rounds for the repair, three for the ECO), and the routing procedure
reports the violations that each route leaves (`runs/route_repair.rst`);
the adjacency and the top route a repair round of more than 100 changes
by routing every signal net again from the guides, and a smaller one
incrementally; a round whose incremental route leaves violations routes
every signal net again too (`runs/route_repair.rst`); `TOP_THREADS` runs
the top's stages and `ROUTE_THREADS` a partition's detailed route and
repair at their own thread count; the later ECO rounds split the nets of
the largest drivers (`runs/b0_eco.rst`); `make macro-enables` checks the
SRAM enable rule on the RTL; the adjacency keeps its table command under
the table port and the tree builder's ungated branch, puts its clock
gates in SLVT, splits the first clock net under each liveness word's gate,
buffers the scan enable again after the tree, and balances its tree by
threshold flavour on the global routes (`runs/nhr_adjacency_route.rst`);
`make handoff` collects the hand-off views; for the adjacency and the top
the second repair round is a stage of its own (`rrepair2`): it repairs
setup by threshold flavour, made by the database so that every wire
stays, sizes and routes every signal net again only where flavour leaves
a transition or hold miss, and ends with its result extracted again and
repaired by flavour alone (`flow/scripts/route_flavour.tcl`); both repair
rounds of the adjacency first slow the worst capture clocks by flavour on
the routed tree (useful skew, `skew_routed_setup`), within the port
window (`runs/nhr_adjacency_route.rst`); the adjacency's fill stage takes
out a strap via stack that the router left in violation beside a signal
wire where its rail keeps other stacks (`flow/scripts/supply_trim.tcl`);
the adjacency's B0 runs a round by flavour alone before and after one
sizing round (`flow/scripts/b0_flavour.tcl`, `runs/b0_eco.rst`).

RTL freeze: the RTL was frozen at commit 382129f. Three changes followed,
each named with the report or test that called for it
(`runs/rtl_freeze.rst`, `runs/level_hash.rst`): a register stage for the
adjacency's table reads (commit 8d257c9, sign-off's -62.3 ps on the table
read path), a register stage for each adjacency lane's table command
(commit 9539923, global routing's -88.2 ps on the table write path), and
the level hash (cd920a7; on the earlier hash the distribution run fails 15
of its 36 pairs of levels, two levels of two members each splitting 1508,
527, 473 and 1523 flows). Ungated liveness select registers (8103d95,
1c2fb88, f19e6e6) missed at global routing and were reverted (01be3d6).
The top's RTL is unchanged.

## Targets and results

Figures come from the runs named in `runs/runs.csv` and the records in
`runs/`. Timing is at the slow (SS), typical (TT) and fast (FF) corners with
5% derates and 25 ps (setup) and 5 ps (hold) of uncertainty. The SRAM
macros have typical-only timing, power and no layout, so every timing,
power and IR figure here is an estimate. The level's A0 figures come from
level_route_12 on the present tree (`make abstract-nhr_level THREADS=4` at
beb9830) and level_signoff_21. The adjacency's
come from adjacency_route_14 (detailed routing from 5e5c10a, the second
repair round at 202846b and fill with the supply trim at 45606de) and the
top's from top_route_4 (the flow at 678a419 on the views of
adjacency_route_14 and the previous level, level_route_8, with its fill
and final stages run again at 899208f); neither is built from the present
tree.

| target | limit | `nhr_level` (level_signoff_21, level_route_12) | `nhr_adjacency` (adj_signoff_9, adjacency_route_14; previous tree) | `wewak_nhr` (top_signoff_7, top_route_4 on the previous level; flat figures from `scripts/flat_timing`) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS (top_signoff_7) |
| setup WNS, function, SS / FF | at least 0 | +10.7 / +122.2 ps | +8.0 / +88.7 ps | +23.9 / +267.4 ps (flat +21.1 / +273.5 ps) |
| hold WNS, function, SS / FF | at least 0 | +28.3 / +8.6 ps | +9.9 / +6.6 ps | +25.6 / +9.9 ps (flat +9.9 / +4.2 ps) |
| setup WNS, shift, SS / FF | at least 0 | +2,949.9 / +3,179.3 ps | +3,040.5 / +3,234.5 ps | +235.4 / +480.1 ps (flat +231.1 / +460.2 ps) |
| hold WNS, shift, SS / FF | at least 0 | +28.3 / +8.6 ps | +9.9 / +6.6 ps | +25.6 / +9.9 ps (flat +9.9 / +4.2 ps) |
| DRC (deck) / router violations | 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| static IR drop | 0.75% (partitions), 2.25% (top) | 0.462% | 0.266% | 0.944% |
| insertion delay, SS | 350 ps (partition), 595 ps (top) | 311.0 ps | 421.2 ps (missed) | 642.6 ps (flat, missed) |
| skew with SRAM clock pins, SS | 80 ps (partition), 100 ps (hierarchy) | 78.0 ps | 77.9 ps | 87.3 ps (flat) |
| clock-pin transition, TT | at most 60 ps | 39.6 ps | 45.3 ps | 38.5 ps |
| die area | level 23,300 to 24,300, adjacency 15,600 to 16,300, top at most 164,000 um2 | 23,318 um2 | 16,240 um2 | 157,329 um2 |
| utilization | 50% / 54% within one point | 49.1% | 55.1% (missed by 0.1 point) | 73.4% (partitions as macros) |
| cells | about 110,000 in all | 19,133 | 19,645 | 16,375 (114,592 with four levels of level_route_10 and the adjacency) |
| SLVT share | at most 25% | 8.2% | 15.3% | 10.2% |
| hold-buffer area | under 10% of cell area | 5.26% | 2.94% | 9.99% |
| B0 forecast | at most 4% of instances | 1.02% | 2.08% | 2.32% |
| latency per level | at most 10 cycles | 9 | | |
| throughput / latency | 2 lookups a cycle / 48 cycles | | | 2.0 / 45 (bench) |

Sign-off figures come from `build/signoff/NAME/report.json` of the runs
named; the insertion delay, skew, utilization, cells, SLVT, hold-buffer
and B0 rows come from `scripts/check_targets` on the same final databases.

B0 (hold uncertainty 10 ps, transition limit 120 ps, setup as A0):

| B0 figure | limit | `nhr_level` | `nhr_adjacency` | `wewak_nhr` |
|---|---|---|---|---|
| run | | b0_level_12 on the previous level (level_route_8), level_b0_signoff_11, with the figures of level_b0_signoff_6 to 10 | b0_adjacency_3, adj_b0_signoff_1 and 2 (previous tree) | b0_top_4, top_b0_signoff_1 (previous level) |
| sign-off verdict | SIGNOFF PASS | PASS | OPEN on electrical (adj_b0_signoff_2) | OPEN on electrical and levels |
| setup WNS, SS / FF | at least 0 (25 ps uncertainty) | +6.7 / +107.1 ps | +10.5 / +91.9 ps | +33.2 / +262.4 ps (flat +12.2 / +275.1 ps) |
| hold WNS, SS / FF | at least 0 (10 ps uncertainty) | +24.4 / +5.0 ps | +8.5 / +3.8 ps | +19.4 / +5.4 ps (flat +8.6 / +0.2 ps) |
| worst data transition | 120 ps | no pin over at SS (119.9 ps in the flow's final timing) | 162.7 ps, 130 pins over at SS (missed) | 182.5 ps, 3 pins over at SS (missed) |
| instances changed against A0 | at most 4%, no new flip-flop | 772 (3.50%; 3.66% by sign-off), 0 new flip-flops | 523 (2.66%), 0 new flip-flops | 447 (2.73%; 3.61% by sign-off, which counts 144 moved), 0 new flip-flops |
| static IR drop | 0.75% (partitions), 2.25% (top) | 0.589% | 0.267% | 0.945% |
| insertion delay, SS | 350 ps (partition), 595 ps (top) | not measured (`make checks-b0`) | not measured (`make checks-b0`) | not measured (`make checks-b0`, flat) |
| skew with SRAM clock pins, SS | 80 ps (partition), 100 ps (hierarchy) | not measured (`make checks-b0`) | not measured (`make checks-b0`) | not measured (`make checks-b0`, flat) |
| utilization | 50% / 54% within one point | not measured (`make checks-b0`) | not measured (`make checks-b0`) | no target |
| SLVT share | at most 25% | not measured (`make checks-b0`) | not measured (`make checks-b0`) | not measured (`make checks-b0`) |
| hold-buffer area | under 10% of cell area | not measured (`make checks-b0`) | not measured (`make checks-b0`) | not measured (`make checks-b0`) |

## Open items

- `nhr_level` B0: no B0 run on level_route_12 yet, so the level's B0
  sign-off, B0 check_targets and B0 scan shift are open. The level's
  sign-off must also be run in the project tree (lock and record).
- The adjacency and the top are to be built from the present tree (`make
  signoff` does so). The adjacency's stamps stand through its detailed
  routing; its repairs after routing take about four hours at
  `ROUTE_THREADS=14`. The top then needs the new level's and the
  adjacency's views, and every B0 after them.
- `nhr_adjacency`: check_targets on adjacency_route_14 misses insertion
  (421.2 ps against 350 ps; the tree builder's delay buffers, the port's
  wire to the roots, the flavour balance and the useful skew; trial builds
  to global routing read about 323 ps, `runs/nhr_adjacency_insertion.rst`) and utilization (55.1%, 0.1 point over the band, from the
  repairs' buffers after routing). Both need the block built again from
  its clock tree. No incremental route of the adjacency has converged, so
  its second repair round routes every signal net again after any sizing
  (`runs/nhr_adjacency_route.rst`).
- `wewak_nhr`: the clock from the top's source missed insertion (642.6 ps
  against 595 ps) in flat timing of top_route_4. The adjacency's own tree
  takes 421.2 ps of it, so the top's feeds would have to reach its pin in
  174 ps, where they take about 220 ps. Giving each feed only the stages
  its own length needs did not bring the adjacency's pin earlier (a
  scratch build, top_cts_13). What would shorten it is a clock port and
  root nearer the adjacency, longer and stronger stages, or a shorter tree
  inside the adjacency; not tried (`runs/wewak_nhr_route.rst`).
- B0 of the adjacency (b0_adjacency_3) misses the 120 ps transition limit
  on 130 pins at SS (worst 162.7 ps). The sizing round's whole route now
  keeps the wires of untouched near-limit nets
  (`flow/scripts/b0_held_route.tcl`); no run has taken it to its end. The
  top's B0 (b0_top_4) leaves 3 pins over 120 ps (worst 182.5 ps) on nets
  that its last sizing round split or moved; the held-back segment needs
  another split, or each round should check its new segments before it
  ends (`runs/b0_eco.rst`).
- The project's checks of the B0 databases (`make checks-b0`: flat timing
  and check_targets) and the scan shift of the final netlists (`make
  scan-shift`, `make scan-shift-b0`) have run only where a block has a
  database in the present tree (the level's A0 final netlist shifts every chain; no B0 database of the
  present tree has been checked).
- Macro enables: sign-off's design check rejects a bench that reaches
  inside the design, so the sign-off mutants that enable an unused SRAM
  read still survive its bench. The project's macro enable check
  (`make macro-enables`, an RTL simulation of both partitions with
  assertions on every macro's chip and write enable) checks the
  specification's rule and fails on each of six bad inputs made from those
  mutants; it does not run on netlists (`doc/verification.rst`).
- The hand-off target (`make handoff`) is written and fails, as it must,
  while a revision's views or sign-off reports are missing; it has not
  collected a complete set.
- The SRAMs have typical-only timing and no layout, so all timing, power
  and IR figures are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, top-level testbench, macro simulation models |
| `doc/` | specification, interface, design review, verification plan |
| `constraints/` | SDC by block and mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | scan shift simulation and the floorplan and scan check |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for the project's own checks |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and the installed `signoff`
command, which is the project's sign-off.

## Test command

```
make ci
```

`make ci` runs the sign-off command's lock, design, bench and mutant checks
for the top and both partitions, its early constraint check on every level,
the level partition through placement, and the project's floorplan, scan,
shift and macro enable checks, and the B0 delay-cell check (`make
b0-cells`, with its bad case). `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds every block of A0 and B0, runs the sign-off command
on each and then the project's own checks. Among them, `make scan-shift`
and `make scan-shift-b0` shift a pattern through every scan chain of each
block's final netlist (the top's with its partitions' netlists) in the order
that the flow recorded, and fail when one chain does not shift.
