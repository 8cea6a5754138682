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
hash changed at c33436c and 3f2c5d9: three Feistel rounds now follow the
seeded product, so that three and four levels in series with different
seeds choose their members independently (specification, section Level
hash; `runs/level_hash_series.rst`). The change reaches the level
partition only. The adjacency's and the top's RTL are unchanged, but
neither has a database built from the present tree.

- `nhr_level` A0 is signed off on the present tree: level_route_13 (`make
  abstract-nhr_level THREADS=4` at 3f2c5d9), routed without violations,
  22,472 cells, 50.9%. level_signoff_22 (`signoff run
  signoff/nhr_level.toml -j 4 --record`, in the project tree) is SIGNOFF
  PASS: setup +11.6 ps at SS and +113.8 ps at FF, hold +25.4 ps at SS and
  +9.9 ps at FF, IR 0.529%, DRC 0. `scripts/check_targets` passes every
  target: utilization 50.9%, SLVT 12.8%, hold buffers 6.10%, insertion
  338.3 ps, skew with the SRAM clock pins 56.8 ps, B0 forecast 0.89%,
  latency 9 cycles. `make scan-shift` shifts all 5 chains of its final
  netlist.
- `nhr_level` B0 is signed off on the present tree: b0_level_15 (`make
  b0-nhr_level THREADS=4 B0_AFTER_A0=0`, on level_route_13 and
  level_signoff_22's parasitics) ran its three rounds to a final database.
  level_b0_signoff_11 (`signoff run signoff/nhr_level_b0.toml -j 4
  --record`, at 5edb242) is SIGNOFF PASS: setup +7.0 ps at SS and +114.2 ps
  at FF, hold +19.7 ps at SS and +5.0 ps at FF, IR 0.538%, DRC 0, 1.34% of
  cells changed. `scripts/check_targets nhr_level --revision b0 --build
  build/b0` passes (51.0%, SLVT 12.8%, hold buffers 6.11%, insertion
  337.3 ps, skew 55.7 ps), and `make scan-shift-b0` shifts the level's 5
  chains.
- `nhr_adjacency`: adjacency_route_16 (`make abstract-nhr_adjacency
  THREADS=6 ROUTE_THREADS=8`) is built from the present tree through both
  repair rounds after routing, with 0 violations in the router's report:
  setup +5.8 ps at SS, hold +6.0 ps at FF, no pin over the transition
  limit. drt::check_drc in a fresh session reads 370 items on that
  database, and their cause is not found. Its fill, views, sign-off,
  check_targets and scan shift have not run, so the adjacency is not
  signed off on the present tree. In a scratch trial on its first repair
  round, the new clock spread step of the fill stage
  (`flow/scripts/clock_spread_flavour.tcl`) took the skew with the SRAM
  pins from 82.0 ps to 77.0 ps, with 346.4 ps of insertion, by
  check_targets' measure. Its last complete build, adjacency_route_14,
  passed sign-off (adj_signoff_9) and missed check_targets' insertion
  (421.2 ps against 350 ps) and utilization (55.1%). Its B0,
  b0_adjacency_3, is SIGNOFF OPEN on 130 pins over the B0 transition limit
  (adj_b0_signoff_2).
- `wewak_nhr`: its last build, top_route_4, stands on an earlier level and
  on adjacency_route_14. It passed sign-off (top_signoff_7) and flat
  timing, with check_targets missing the insertion from the top's source
  (642.6 ps against 595 ps). It must be built again on the present
  partitions' views, so the top is not signed off on the present RTL. Its
  B0, b0_top_4, is SIGNOFF OPEN on 3 transition pins and on the
  adjacency's B0 (top_b0_signoff_1).
- Release 1.0 is not recorded: `signoff run --release` allows nothing
  open. `signoff/pending` lists every open item with its figure and cause.

The stamps of the build stages carry the thread count, so a build at
another count runs the stages again. The present tree's stamps: the
level's stages and its B0 at `THREADS=4`, the adjacency's at `THREADS=6`
and `ROUTE_THREADS=8` for its detailed route and repairs. Earlier builds ran the adjacency's repair and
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
sizing round (`flow/scripts/b0_flavour.tcl`, `runs/b0_eco.rst`); the
adjacency's clock stage takes out the tree builder's delay buffers and
dummy loads, holds its clock nets to M5-M6 and puts its roots beside the
clk pin, and its global-route stage repeats long clock wires before the
flavour balance, repairs in passes on incremental routes and slows early
SRAM clock pins, as its fill stage does on the routed tree
(`runs/nhr_adjacency_insertion.rst`, whose trial patch at 58d1b84 these
changes replace); the fill stage's flavour steps open the filled block
through one procedure (`flow/scripts/fill_setup.tcl`), the SRAM step reads
worst slack in ps as the tool returns it, and the adjacency's fill stage
ends by narrowing the spread of all its clock sinks by flavour
(`flow/scripts/clock_spread_flavour.tcl`, `runs/runs.csv` row
adjacency_route_16_spread).

RTL freeze: the RTL was frozen at commit 382129f. Four changes followed,
each named with the report or test that called for it
(`runs/rtl_freeze.rst`, `runs/level_hash.rst`, `runs/level_hash_series.rst`): a register stage for the
adjacency's table reads (commit 8d257c9, sign-off's -62.3 ps on the table
read path), a register stage for each adjacency lane's table command
(commit 9539923, global routing's -88.2 ps on the table write path), the
level hash's GF(2^32) multiplier (cd920a7; on the hash before it, the
distribution run of that commit failed 15 of its 36 pairs of levels, two
levels of two members each splitting 1508, 527, 473 and 1523 flows), and
the level hash's Feistel rounds (c33436c, 3f2c5d9; on the hash before them
the present distribution run fails 34 of its 140 sets of three and four
levels, four levels of four members with seeds 0 to 3 reading a
chi-square of 5519.9 against a limit of 300.0). Ungated liveness select
registers (8103d95, 1c2fb88, f19e6e6) missed at global routing and were reverted (01be3d6).
The top's RTL is unchanged.

## Targets and results

Figures come from the runs named in `runs/runs.csv` and the records in
`runs/`. Timing is at the slow (SS), typical (TT) and fast (FF) corners with
5% derates and 25 ps (setup) and 5 ps (hold) of uncertainty. The SRAM
macros have typical-only timing, power and no layout, so every timing,
power and IR figure here is an estimate. The level's A0 figures come from
level_route_13 on the present tree (`make abstract-nhr_level THREADS=4` at
3f2c5d9) and level_signoff_22. The adjacency's
come from adjacency_route_14 (detailed routing from 5e5c10a, the second
repair round at 202846b and fill with the supply trim at 45606de) and the
top's from top_route_4 (the flow at 678a419 on the views of
adjacency_route_14 and an earlier level, level_route_8, with its fill
and final stages run again at 899208f); neither is built from the present
tree.

| target | limit | `nhr_level` (level_signoff_22, level_route_13) | `nhr_adjacency` (adj_signoff_9, adjacency_route_14; previous tree) | `wewak_nhr` (top_signoff_7, top_route_4 on the previous level; flat figures from `scripts/flat_timing`) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS (top_signoff_7) |
| setup WNS, function, SS / FF | at least 0 | +11.6 / +113.8 ps | +8.0 / +88.7 ps | +23.9 / +267.4 ps (flat +21.1 / +273.5 ps) |
| hold WNS, function, SS / FF | at least 0 | +25.4 / +9.9 ps | +9.9 / +6.6 ps | +25.6 / +9.9 ps (flat +9.9 / +4.2 ps) |
| setup WNS, shift, SS / FF | at least 0 | +2,891.7 / +3,147.3 ps | +3,040.5 / +3,234.5 ps | +235.4 / +480.1 ps (flat +231.1 / +460.2 ps) |
| hold WNS, shift, SS / FF | at least 0 | +25.4 / +9.9 ps | +9.9 / +6.6 ps | +25.6 / +9.9 ps (flat +9.9 / +4.2 ps) |
| DRC (deck) / router violations | 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| static IR drop | 0.75% (partitions), 2.25% (top) | 0.529% | 0.266% | 0.944% |
| insertion delay, SS | 350 ps (partition), 595 ps (top) | 338.3 ps | 421.2 ps (missed) | 642.6 ps (flat, missed) |
| skew with SRAM clock pins, SS | 80 ps (partition), 100 ps (hierarchy) | 56.8 ps | 77.9 ps | 87.3 ps (flat) |
| clock-pin transition, TT | at most 60 ps | 35.9 ps | 45.3 ps | 38.5 ps |
| die area | level 23,300 to 24,300, adjacency 15,600 to 16,300, top at most 164,000 um2 | 23,318 um2 | 16,240 um2 | 157,329 um2 |
| utilization | 50% / 54% within one point | 50.9% | 55.1% (missed by 0.1 point) | 73.4% (partitions as macros) |
| cells | about 110,000 in all | 22,472 | 19,645 | 16,375 (114,592 with four levels of level_route_10 and the adjacency) |
| SLVT share | at most 25% | 12.8% | 15.3% | 10.2% |
| hold-buffer area | under 10% of cell area | 6.10% | 2.94% | 9.99% |
| B0 forecast | at most 4% of instances | 0.89% | 2.08% | 2.32% |
| latency per level | at most 10 cycles | 9 | | |
| throughput / latency | 2 lookups a cycle / 48 cycles | | | 2.0 / 45 (bench) |

Sign-off figures come from `build/signoff/NAME/report.json` of the runs
named; the insertion delay, skew, utilization, cells, SLVT, hold-buffer
and B0 rows come from `scripts/check_targets` on the same final databases.

B0 (hold uncertainty 10 ps, transition limit 120 ps, setup as A0):

| B0 figure | limit | `nhr_level` | `nhr_adjacency` | `wewak_nhr` |
|---|---|---|---|---|
| run | | b0_level_15 on level_route_13, level_b0_signoff_11 (present tree) | b0_adjacency_3, adj_b0_signoff_1 and 2 (previous tree) | b0_top_4, top_b0_signoff_1 (previous level) |
| sign-off verdict | SIGNOFF PASS | PASS | OPEN on electrical (adj_b0_signoff_2) | OPEN on electrical and levels |
| setup WNS, SS / FF | at least 0 (25 ps uncertainty) | +7.0 / +114.2 ps | +10.5 / +91.9 ps | +33.2 / +262.4 ps (flat +12.2 / +275.1 ps) |
| hold WNS, SS / FF | at least 0 (10 ps uncertainty) | +19.7 / +5.0 ps | +8.5 / +3.8 ps | +19.4 / +5.4 ps (flat +8.6 / +0.2 ps) |
| worst data transition | 120 ps | no pin over at SS (119.9 ps in the flow's final timing) | 162.7 ps, 130 pins over at SS (missed) | 182.5 ps, 3 pins over at SS (missed) |
| instances changed against A0 | at most 4%, no new flip-flop | 1.34% by sign-off's count, 0 new flip-flops | 523 (2.66%), 0 new flip-flops | 447 (2.73%; 3.61% by sign-off, which counts 144 moved), 0 new flip-flops |
| static IR drop | 0.75% (partitions), 2.25% (top) | 0.538% | 0.267% | 0.945% |
| insertion delay, SS | 350 ps (partition), 595 ps (top) | 337.3 ps | not measured (`make checks-b0`) | not measured (`make checks-b0`, flat) |
| skew with SRAM clock pins, SS | 80 ps (partition), 100 ps (hierarchy) | 55.7 ps | not measured (`make checks-b0`) | not measured (`make checks-b0`, flat) |
| utilization | 50% / 54% within one point | 51.0% | not measured (`make checks-b0`) | no target |
| SLVT share | at most 25% | 12.8% | not measured (`make checks-b0`) | not measured (`make checks-b0`) |
| hold-buffer area | under 10% of cell area | 6.11% | not measured (`make checks-b0`) | not measured (`make checks-b0`) |

## Open items

- `nhr_adjacency`: adjacency_route_16 must be filled, signed off and
  checked (check_targets, scan shift), and its B0 run. The 370 items that
  drt::check_drc reads on its repaired database, against the router's 0,
  must be explained or mended before its sign-off. No incremental route of the
  adjacency has converged, so its second repair round routes every signal
  net again after any sizing (`runs/nhr_adjacency_route.rst`).
- `wewak_nhr`: the top must be built on level_route_13's and the new
  adjacency's views, then signed off, timed flat, checked and its 28
  chains shifted, and its B0 run (`make signoff` does so).
- `wewak_nhr`: the clock from the top's source missed insertion (642.6 ps
  against 595 ps) in flat timing of top_route_4, where the adjacency's own
  tree took 421.2 ps of it (`runs/wewak_nhr_route.rst`). The new
  adjacency's shorter tree is the change expected to meet it; no top has
  been built on it.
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
  database in the present tree: the level's A0 and B0 final netlists shift
  every chain, and the level's B0 passes check_targets.
- The level hash's independence of three and four levels is measured, not
  proven (specification, section Level hash).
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
