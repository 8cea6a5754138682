# Wewak-NHR

Wewak-NHR is the ECMP next-hop and encapsulation chain resolver of one packet
slice of a carrier router. Each cycle it takes two lookups (flow key, level-0
group, tag), hashes the key into a 64-bit signature, walks four ECMP levels
(service, tunnel, LSP, LAG), checks the chosen next hop's liveness and returns
a 96-bit result 45 cycles later. Tables sit in 36 SEC-DED protected SRAM
macros, one copy per lane, and are written over APB4. The block is built for
ASAP7 at 1.125 GHz as four level partitions and an adjacency partition under
a top.

![Top level after routing: the four levels and the adjacency in chain order](runs/wewak_nhr_routed.png)

## Status

Every block is placed, given its clock tree, routed, filled and streamed
to GDS by the project's own stages (`make route-BLOCK`), and `signoff run`
has been run in full on each. `nhr_level` is signed off (SIGNOFF PASS).
`nhr_adjacency` and `wewak_nhr` are not: their misses are listed in
`signoff/pending` and below.

RTL freeze: the RTL, the bench and the design descriptions are frozen at
commit 382129f (`Stop gating the chain-in and table-command registers, and
ease function-mode scan budgets`); the files under `rtl/` have not changed
since. From here on, every RTL change names the report, review finding or
failing test that calls for it in its commit message. The record is
`runs/rtl_freeze.rst`.

## Targets and results

Figures come from the runs named in `runs/runs.csv` and the records in
`runs/`. Timing is at the slow (SS), typical (TT) and fast (FF) corners with
5% derates and 25 ps (setup) and 5 ps (hold) of uncertainty. The SRAM
macros have typical-only timing, power and no layout, so every timing,
power and IR figure here is an estimate.

| target | limit | `nhr_level` | `nhr_adjacency` | `wewak_nhr` |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (level_signoff_4) | OPEN (adj_signoff_2) | not signed off (top_signoff_1) |
| setup WNS, function, SS / FF | at least 0 | +8.5 / +113.7 ps | -62.3 / +79.7 ps | +72.1 ps / met |
| hold WNS, function, SS / FF | at least 0 | +25.3 / +2.7 ps | +19.9 / -9.2 ps | -22.4 / -16.1 ps |
| setup WNS, shift, SS / FF | at least 0 | +3,041.7 / +3,243.2 ps | +3,059.2 / +3,244.8 ps | met / met |
| hold WNS, shift, SS / FF | at least 0 | +25.3 / +2.7 ps | +19.9 / -9.2 ps | -22.4 / -16.1 ps |
| DRC (deck) / router violations | 0 | 0 / 0 | 0 / 0 | 0 (305 of 1,521 windows) / 0 |
| static IR drop | 0.75% (partitions), 2.25% (top) | 0.53% | 0.92% VDD, 0.77% VSS | 0.70% |
| insertion delay, SS | 350 ps (partition), 595 ps (top) | 343.0 ps | 371.4 ps | 617.5 ps (flat) |
| skew with macro pins, SS | 80 ps (partition), 100 ps (hierarchy) | 77.6 ps | 77.5 ps | 136.5 ps (flat) |
| clock-pin transition, TT | at most 60 ps | 34.0 ps | 70.0 ps (16 pins) | 39.2 ps |
| utilization | 50% / 54% within 2 points | 52.8% | 57.4% | 72.3% (partitions as macros) |
| cells | about 110,000 in all | 24,110 | 17,979 | 14,290 (128,709 in all) |
| SLVT share | at most 25% | 8.1% | 13.8% | 11.4% |
| hold-buffer area | under 10% of cell area | 10.96% | 7.05% | 4.90% |
| B0 forecast | at most 4% of instances | 0.89% | 5.62% | 5.24% |
| latency per level | at most 10 cycles | 9 | | |
| throughput / latency | 2 lookups a cycle / 48 cycles | | | 2.0 / 45 (bench) |

Partition figures of sign-off come from `build/signoff/NAME/report.json`
of the runs named; the insertion delay, skew, utilization, SLVT, hold-buffer
and B0 rows come from `scripts/check_targets` on the final databases.

## Open items

- `nhr_adjacency` (sign-off OPEN, adj_signoff_2): setup -62.3 ps at SS on
  the table read path, -3.0 ps on one output, hold -9.2 ps at FF (167
  endpoints), 120 pins over the transition limit, clock-pin transition
  70.0 ps at TT on 16 pins, static drop 0.92% against 0.75%. Its repair
  after routing could not be routed (DRT-1231 on an untouched pin, then full
  routes stalled); see `runs/nhr_adjacency_route.rst`. Utilization 57.4%
  (target 54% within 2 points), insertion delay 371.4 ps (limit 350 ps) and
  a B0 forecast of 5.62% (budget 4%) miss the project's targets.
- `nhr_level` passes sign-off, but two project targets miss: utilization
  52.8% against 50% within 2 points (hold and clock buffers added 2.3 points
  after placement), and hold buffers take 10.96% of the cell area (under
  10%).
- `wewak_nhr` (top_signoff_1, `runs/wewak_nhr_route.rst`): hold -22.4 ps
  at SS on one scan input path and -16.1 ps at FF on 68 endpoints, 13 pins
  over the transition limit (its repair after routing stopped on DRT-1231
  and was left out), 1,276 clock-domain crossings without a `[[crossing]]`
  entry, `apb_pprot` unread without an `[[allow]]` entry, and the level
  check open while the adjacency is. Flat timing misses setup by 55.5 ps
  and hold by 21.0 ps (SS) and cannot time shift mode; the clock reaches
  the latest partition register 617.5 ps after the source (595 ps) with
  136.5 ps of skew across the hierarchy (100 ps); B0 forecast 5.24%. The
  whole run ended SIGNOFF FAIL because the pending rows written before the
  top was routed no longer matched; they have been replaced by the rows
  above, and the run was not repeated with them.
- Mutants: 29 of 30 caught in `nhr_level`, 27 in `nhr_adjacency`, 30 in
  `wewak_nhr` (CI). The survivors enable a macro read whose data no output
  uses.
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
