# Wewak-NHR

Wewak-NHR is the ECMP next-hop and encapsulation chain resolver of one packet
slice of a carrier router. Each cycle it takes two lookups (flow key, level-0
group, tag), hashes the key into a 64-bit signature, walks four ECMP levels
(service, tunnel, LSP, LAG), checks the chosen next hop's liveness and returns
a 96-bit result 45 cycles later. Tables sit in 36 SEC-DED protected SRAM
macros, one copy per lane, and are written over APB4. The block is built for
ASAP7 at 1.125 GHz as four level partitions and an adjacency partition under
a top.

![Top level after placement: the four levels and the adjacency in chain order](doc/wewak_nhr_placed.png)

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
| sign-off verdict | SIGNOFF PASS | PASS (level_signoff_4) | OPEN (adj_signoff_2) | TOP_VERDICT |
| setup WNS, function, SS / FF | at least 0 | +8.5 / +113.7 ps | -62.3 / +79.7 ps | TOP_SETUP_FUNC |
| hold WNS, function, SS / FF | at least 0 | +25.3 / +2.7 ps | +19.9 / -9.2 ps | TOP_HOLD_FUNC |
| setup WNS, shift, SS / FF | at least 0 | +3,041.7 / +3,243.2 ps | +3,059.2 / +3,244.8 ps | TOP_SETUP_SHIFT |
| hold WNS, shift, SS / FF | at least 0 | +25.3 / +2.7 ps | +19.9 / -9.2 ps | TOP_HOLD_SHIFT |
| DRC (deck) / router violations | 0 | 0 / 0 | 0 / 0 | TOP_DRC |
| static IR drop | 0.75% (partitions), 2.25% (top) | 0.53% | 0.92% VDD, 0.77% VSS | TOP_IR |
| insertion delay, SS | 350 ps (partition), 595 ps (top) | 343.0 ps | 371.4 ps | TOP_INSERTION |
| skew with macro pins, SS | 80 ps (partition), 100 ps (hierarchy) | 77.6 ps | 77.5 ps | TOP_SKEW |
| clock-pin transition, TT | at most 60 ps | 34.0 ps | 70.0 ps (16 pins) | TOP_CLOCK_SLEW |
| utilization | 50% / 54% within 2 points | 52.8% | 57.4% | TOP_UTIL |
| cells | about 110,000 in all | 24,110 | 17,979 | TOP_CELLS |
| SLVT share | at most 25% | 8.1% | 13.8% | TOP_SLVT |
| hold-buffer area | under 10% of cell area | 10.96% | 7.05% | TOP_HOLD_AREA |
| B0 forecast | at most 4% of instances | 0.89% | 5.62% | TOP_B0 |
| latency per level | at most 10 cycles | 9 | | |
| throughput / latency | 2 lookups a cycle / 48 cycles | | | 2.0 / 45 (bench) |

Partition figures of sign-off come from `build/signoff/NAME/report.json`
of the runs named; the insertion delay, skew, utilization, SLVT, hold-buffer
and B0 rows come from `scripts/check_targets` on the final databases.

## Open items

OPEN_ITEMS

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
