# Wewak-NHR

Wewak-NHR is the ECMP next-hop and encapsulation chain resolver of one packet
slice of a carrier router. Each cycle it takes two lookups (flow key, level-0
group, tag), hashes the key into a 64-bit signature, walks four ECMP levels
(service, tunnel, LSP, LAG), checks the chosen next hop's liveness and returns
a 96-bit result 45 cycles later. Tables sit in 36 SEC-DED protected SRAM
macros, one copy per lane, and are written over APB4. The block is built for
ASAP7 at 1.125 GHz as four level partitions and an adjacency partition under
a top.

![Top level after routing on the previous outlines: the four levels and the adjacency in chain order](runs/wewak_nhr_routed.png)

## Status

The locked limits now fix each partition's outline (level 23,300 to
24,300 um2, adjacency 15,600 to 16,300 um2, top at most 164,000 um2), so
every block is being built again on them by the project's own stages
(`make route-BLOCK`).

- `nhr_level` is signed off on its new outline (23,796 um2): SIGNOFF PASS,
  level_signoff_7 on run level_route_5 (commit 47ba239 flow, figures
  recorded in `runs/signoff.csv`). Its routed picture is
  `runs/nhr_level_routed.png`.
- `nhr_adjacency` is not signed off. On its new outline (16,240 um2) it was
  routed without violations, but it misses setup by 111.2 ps at SS and its
  repair after routing did not converge, so it has no final database there
  (`runs/nhr_adjacency_route.rst`). Its last whole sign-off run is
  adj_signoff_2 on the previous outline (OPEN).
- `wewak_nhr` is not signed off and was not rebuilt on the new partition
  outlines, since it is placed on the partitions' final views. Its last whole
  run is top_signoff_1 on the previous outlines. Its configuration now lists
  every clock-domain crossing and the unread `apb_pprot`.
- B0: the ECO stage (`make b0-BLOCK`, `eco/`, `signoff/BLOCK_b0.toml`,
  `scripts/check_eco_count`) was run on the signed-off level (b0_level_1):
  732 instances changed (3.27%, no new flip-flop, check passes), and its B0
  sign-off run (level_b0_signoff_1) passes frozen, equivalence, DRC, IR
  (0.588%) and the rest but fails slack (setup -45.2 ps at SS on 5
  endpoints, hold -5.2 ps at FF on 2) and electrical (52 pins over 120 ps,
  worst 153.9 ps); see `runs/b0_eco.rst`. Release 1.0 is not recorded.

RTL freeze: the RTL was frozen at commit 382129f. Two changes followed, both
in the adjacency, each named with the report that called for it
(`runs/rtl_freeze.rst`): a register stage for table reads (commit 8d257c9,
sign-off's -62.3 ps on the table read path) and a register stage for each
lane's table command (commit 9539923, global routing's -88.2 ps on
the table write path). The level and the top RTL are unchanged.

## Targets and results

Figures come from the runs named in `runs/runs.csv` and the records in
`runs/`. Timing is at the slow (SS), typical (TT) and fast (FF) corners with
5% derates and 25 ps (setup) and 5 ps (hold) of uncertainty. The SRAM
macros have typical-only timing, power and no layout, so every timing,
power and IR figure here is an estimate. The adjacency and top columns are
from the previous outlines and are superseded once those blocks are
rebuilt.

| target | limit | `nhr_level` (level_signoff_7) | `nhr_adjacency` (adj_signoff_2, previous outline) | `wewak_nhr` (top_signoff_1, previous outlines) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | OPEN | not signed off |
| setup WNS, function, SS / FF | at least 0 | +8.0 / +109.0 ps | -62.3 / +79.7 ps | +72.1 ps / met |
| hold WNS, function, SS / FF | at least 0 | +28.1 / +5.1 ps | +19.9 / -9.2 ps | -22.4 / -16.1 ps |
| setup WNS, shift, SS / FF | at least 0 | +2,976.6 / +3,198.1 ps | +3,059.2 / +3,244.8 ps | met / met |
| hold WNS, shift, SS / FF | at least 0 | +28.1 / +5.1 ps | +19.9 / -9.2 ps | -22.4 / -16.1 ps |
| DRC (deck) / router violations | 0 | 0 / 0 | 0 / 0 | 0 (305 of 1,521 windows) / 0 |
| static IR drop | 0.75% (partitions), 2.25% (top) | 0.589% | 0.92% VDD, 0.77% VSS | 0.70% |
| insertion delay, SS | 350 ps (partition), 595 ps (top) | 349.7 ps | 371.4 ps | 617.5 ps (flat) |
| skew with SRAM clock pins, SS | 80 ps (partition), 100 ps (hierarchy) | 87.7 ps (missed) | 77.5 ps | 136.5 ps (flat) |
| clock-pin transition, TT | at most 60 ps | 33.9 ps | 70.0 ps (16 pins) | 39.2 ps |
| die area | level 23,300 to 24,300, adjacency 15,600 to 16,300, top at most 164,000 um2 | 23,796 um2 | 14,825 um2 (previous limit) | 150,410 um2 |
| utilization | 50% / 54% within one point | 49.4% | 57.4% | 72.3% (partitions as macros) |
| cells | about 110,000 in all | 22,359 | 17,979 | 14,290 |
| SLVT share | at most 25% | 9.2% | 13.8% | 11.4% |
| hold-buffer area | under 10% of cell area | 7.35% | 7.05% | 4.90% |
| B0 forecast | at most 4% of instances | 1.07% | 5.62% | 5.24% |
| latency per level | at most 10 cycles | 9 | | |
| throughput / latency | 2 lookups a cycle / 48 cycles | | | 2.0 / 45 (bench) |

Sign-off figures come from `build/signoff/NAME/report.json` of the runs
named; the insertion delay, skew, utilization, SLVT, hold-buffer and B0
rows come from `scripts/check_targets` on the same final databases.

## Open items

- `nhr_adjacency` on its new outline: setup -111.2 ps at SS after routing
  (input `tbl_req` to the table command registers, whose clock arrives
  87 ps before the budget's reference once the clock is routed), and the
  repair after routing did not converge (57,122 to 32,333 violations in
  three iterations after a DRT-1231 round). Without the adjacency's own
  clock addition the tree is better balanced but global routing overflows.
  Its IR drop, clock transition and insertion are not measured on the new
  outline. `signoff/pending` keeps the rows of its last whole run.
- `nhr_level`: skew with the SRAM clock pins is 87.7 ps after routing
  against the project's 80 ps (62.8 ps on the clock stage's estimate).
- `wewak_nhr`: not rebuilt on the new outlines. Its clock stage now splits
  the north strip's registers in three (register skew 33.0 ps instead of
  93.5 ps on the previous top's placement) but has not been routed. Flat
  timing now times shift mode too; on the previous databases it misses
  setup by 55.5 ps and hold by 21.0 ps (SS) and 6.1 ps (FF), insertion
  617.5 ps and skew 136.5 ps (`runs/flat_timing.rst`).
- Macro enables: the specification states when each macro may be enabled,
  but no bench assertion checks it, because sign-off's design check rejects
  a bench that reaches inside the design (`doc/verification.rst`). Mutant
  survivors stay listed there.
- B0: the level's ECO round rerouted 5,819 nets beside its 732 changes and
  lost 53 ps of setup on a table read path; rerouting only the changed
  nets and a second round are next (`runs/b0_eco.rst`). The adjacency and
  the top have no A0 database on their new outlines to start from. The
  hand-off views have no single make target yet.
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
the level partition through placement, and the project's floorplan, scan and
shift checks. `.ci/run` installs what it needs and calls it.
