# Wewak-NHR

Wewak-NHR is the ECMP next-hop and encapsulation chain resolver of one packet
slice of a carrier router. Each cycle it takes two lookups (flow key, level-0
group, tag), hashes the key into a 64-bit signature, walks four ECMP levels
(service, tunnel, LSP, LAG), checks the chosen next hop's liveness and returns
a 96-bit result 45 cycles later. Tables sit in 36 SEC-DED protected SRAM
macros, one copy per lane, and are written over APB4. The block is built for
ASAP7 at 1.125 GHz as four level partitions and an adjacency partition under
a top.

![Top level after routing on the present partitions (top_route_5): the four levels and the adjacency in chain order](runs/wewak_nhr_routed.png)

## Status

Both partitions are signed off in A0 on the present tree; the top is not.
The level
hash changed at c33436c and 3f2c5d9: three Feistel rounds now follow the
seeded product, so that three and four levels in series with different
seeds choose their members independently (specification, section Level
hash; `runs/level_hash_series.rst`). The change reaches the level
partition only; the adjacency's and the top's RTL are unchanged. The
build folder was lost before the session of top_route_5, so the level was
built again from synthesis at the same thread count, with the same
figures, and signed off again (level_signoff_23, level_b0_signoff_12,
without --record, each equal to its record).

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
- `nhr_adjacency` A0 is signed off on the present tree: adjacency_route_17
  (`make abstract-nhr_adjacency THREADS=6 ROUTE_THREADS=8` at 5b33cfc, from
  synthesis), routed without violations through both repair rounds and
  the fill stage's clock spread step. adj_signoff_10 (`signoff run
  signoff/nhr_adjacency.toml -j 3 --record`) is SIGNOFF PASS: setup +7.9 ps
  at SS and +86.9 ps at FF, hold +13.4 ps at SS and +3.7 ps at FF, IR
  0.244%, DRC 0. Its routing check passes, so the 370 items that a bare
  drt::check_drc reads on this layout are none of sign-off's routing items
  (sign-off's help says that the bare checker also reports false markers
  at its tiles' edges). `scripts/check_targets` passes every target:
  utilization 54.4%, SLVT 14.7%, hold buffers 2.24%, insertion 349.2 ps
  (0.8 ps inside 350 ps), skew with the SRAM clock pins 73.1 ps, B0
  forecast 2.27%. `make scan-shift` shifts its chains. Its B0 is not
  built on it: b0_adjacency_3, on the previous tree, is SIGNOFF OPEN on
  130 pins over the B0 transition limit (adj_b0_signoff_2).
- `wewak_nhr` A0: top_route_5 (`make route-wewak_nhr THREADS=6
  TOP_THREADS=12 -o abstract-nhr_level -o abstract-nhr_adjacency` at
  5b33cfc) is the first top on the present partitions: level_route_13 in
  all four level instances and adjacency_route_17. It routed without
  violations. top_signoff_8 (`signoff run signoff/wewak_nhr.toml -j 8`,
  without --record) is SIGNOFF FAIL, so the top is not signed off:
  - slack: output setup in function mode at SS is -15.0 ps from
    `u_level_lag/scan_out[1]` to the port `scan_out[19]`. The level's view
    takes 877.7 ps from its clock pin to that output. The level keeps the
    rest of the period for its function-mode scan outputs, and the top's
    port gives 200 ps outside as well, so the top's 88 ps of wire and
    buffers between the two have only what the level leaves.
  - electrical: the port `scan_out[1]` reaches 204.2 ps at SS against the
    180 ps limit. Its driver stands 150 um from the port, with no repeater.
  - record: its figures are not yet recorded.
  Levels, DRC (0), LVS, routing, equivalence and IR (0.812%) pass; setup
  +241.7 ps at FF, hold +22.9 ps at SS and +8.0 ps at FF. Flat timing
  (`scripts/flat_timing --jobs 2`) passes: setup +10.5 ps at SS, hold +13.4
  ps at SS and +7.2 ps at FF. `scripts/check_targets wewak_nhr` passes: the
  insertion from the top's source is 590.5 ps against 595 ps, which
  top_route_4 missed at 642.6 ps, and the skew is 81.3 ps. `make
  scan-shift` shifts the top's 28 chains through the partitions' final
  netlists. The top's B0, b0_top_4, stands on the earlier partitions
  (SIGNOFF OPEN, top_b0_signoff_1).
- Release 1.0 is not recorded: `signoff run --release` allows nothing
  open. `signoff/pending` lists every open item with its figure and cause.

The stamps of the build stages carry the thread count, so a build at
another count runs the stages again. The present tree's stamps: the
level's stages and its B0 at `THREADS=4`, the adjacency's at `THREADS=6`
and `ROUTE_THREADS=8` for its detailed route and repairs, and the top's
at `TOP_THREADS=12` after a `THREADS=6` synthesis. A make of the top
with `THREADS=6` also makes the partitions' views at that count and so
builds them again: give it `-o abstract-nhr_level -o
abstract-nhr_adjacency` once the partitions are built at their own
counts. Earlier builds ran the adjacency's repair and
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
3f2c5d9, built again at 5b33cfc with the same figures) and
level_signoff_22, the adjacency's from adjacency_route_17 and
adj_signoff_10, and the top's from top_route_5 and top_signoff_8, all at
5b33cfc on the present tree.

| target | limit | `nhr_level` (level_signoff_22, level_route_13) | `nhr_adjacency` (adj_signoff_10, adjacency_route_17) | `wewak_nhr` (top_signoff_8, top_route_5; flat figures from `scripts/flat_timing`) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | FAIL on slack, electrical and record |
| setup WNS, function, SS / FF | at least 0 | +11.6 / +113.8 ps | +7.9 / +86.9 ps | -15.0 / +241.7 ps (missed at a scan output port; flat +10.5 / +271.7 ps) |
| hold WNS, function, SS / FF | at least 0 | +25.4 / +9.9 ps | +13.4 / +3.7 ps | +22.9 / +8.0 ps (flat +13.4 / +7.2 ps) |
| setup WNS, shift, SS / FF | at least 0 | +2,891.7 / +3,147.3 ps | +3,051.1 / +3,218.9 ps | +287.6 / +514.3 ps (flat +284.1 / +492.5 ps) |
| hold WNS, shift, SS / FF | at least 0 | +25.4 / +9.9 ps | +13.4 / +3.7 ps | +22.9 / +8.0 ps (flat +13.4 / +7.2 ps) |
| worst data transition | 180 ps | under the limit | under the limit | port scan_out[1] 204.2 ps at SS (missed) |
| DRC (deck) / router violations | 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| static IR drop | 0.75% (partitions), 2.25% (top) | 0.529% | 0.244% | 0.812% |
| insertion delay, SS | 350 ps (partition), 595 ps (top) | 338.3 ps | 349.2 ps | 590.5 ps (flat) |
| skew with SRAM clock pins, SS | 80 ps (partition), 100 ps (hierarchy) | 56.8 ps | 73.1 ps | 81.3 ps (flat) |
| clock-pin transition, TT | at most 60 ps | 35.9 ps | 54.7 ps | 39.3 ps |
| die area | level 23,300 to 24,300, adjacency 15,600 to 16,300, top at most 164,000 um2 | 23,318 um2 | 16,298 um2 | 155,379 um2 |
| utilization | 50% / 54% within one point | 50.9% | 54.4% | 73.1% (partitions as macros) |
| cells | about 110,000 in all | 22,472 | 18,787 | 15,065 (123,740 with four levels and the adjacency) |
| SLVT share | at most 25% | 12.8% | 14.7% | 11.3% |
| hold-buffer area | under 10% of cell area | 6.10% | 2.24% | 6.57% |
| B0 forecast | at most 4% of instances | 0.89% | 2.27% | 2.65% |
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

- `wewak_nhr` A0 (top_route_5, top_signoff_8): output setup -15.0 ps at
  SS from `u_level_lag/scan_out[1]` to `scan_out[19]`, and the port
  `scan_out[1]` at 204.2 ps against 180 ps (`signoff/pending`). The first
  needs a share of the function-mode scan output budget for the top
  between the level's pin and the port, or a repeated net; the second a
  repeater or a port beside its driver. The repair rounds after routing
  did not buffer either net. Once mended, the top is signed off again
  with `--record`, and its B0 is built on the present partitions.
- `nhr_adjacency` B0 is not built on adjacency_route_17. No incremental
  route of the adjacency has converged, so its second repair round routes
  every signal net again after any sizing (`runs/nhr_adjacency_route.rst`).
- The adjacency's insertion is 0.8 ps inside its 350 ps target, and its
  hold at FF +3.7 ps, where flat timing can read a block's hold some ps
  worse than the block alone (flat timing of top_route_5 reads +7.2 ps).
- B0 of the adjacency (b0_adjacency_3) misses the 120 ps transition limit
  on 130 pins at SS (worst 162.7 ps). The sizing round's whole route now
  keeps the wires of untouched near-limit nets
  (`flow/scripts/b0_held_route.tcl`); no run has taken it to its end. The
  top's B0 (b0_top_4) leaves 3 pins over 120 ps (worst 182.5 ps) on nets
  that its last sizing round split or moved; the held-back segment needs
  another split, or each round should check its new segments before it
  ends (`runs/b0_eco.rst`).
- `make scan-shift` passes on the present A0 netlists of all three blocks.
  The checks of the B0 databases (`make checks-b0`) and `make
  scan-shift-b0` have run on the present tree only for the level, which
  passes both; the adjacency and the top have no B0 database on it.
- `make signoff` as one command on a clean checkout has not run; its
  parts ran one by one as named above.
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
