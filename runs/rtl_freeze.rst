RTL freeze
==========

The RTL is frozen at commit 382129f ("Stop gating the chain-in and
table-command registers, and ease function-mode scan budgets"). The files
under ``rtl/``, the bench under ``tb/`` and ``design.json`` with
``designs/`` are unchanged since that commit.

What the freeze rests on
------------------------

- The last RTL change removed the clock gates whose enables came straight
  from ports (the chain-in C1 and A1 registers and the table command
  registers); the first routed level had missed setup at those gates by up
  to 52 ps.
- On the frozen RTL, ``make ci`` passed the sign-off command's lock,
  design, bench, coverage (100% of lines and branches) and mutant checks
  for all three configurations, and the level's whole sign-off run passes
  (level_signoff_4 in the level routing record).
- The adjacency's routed misses (table read path, hold and transition, see
  the adjacency routing record) and the top's are physical; none of them
  was traced to a functional fault.

After the freeze
----------------

Every RTL change names, in its commit message, the report, review finding
or failing test that calls for it. Candidates known at the freeze:

- the adjacency's table read path (``u_table.table_addr`` through the
  liveness read multiplexer to ``u_table.tbl_rdata``) misses setup by
  62.3 ps at SS after routing; a register stage in the read data, or a
  two-cycle read with a bench assertion, would remove it. Not done.

Adjacency table read register
-----------------------------

The adjacency's sign-off run adj_signoff_2 missed setup at SS on 76
endpoints of the table read path (function mode)::

   Startpoint: u_table.table_addr[8]$_DFFE_PP_
   Endpoint: u_table.tbl_rdata[87]$_DFF_P_
                                          -0.0623   slack (VIOLATED)

The launch clock arrives at 368 ps and the capture clock at 295 ps.
``table_addr[8]`` selects between the lane's two banks for all 128 bits
(buffers with fanout 39, 31 and 32) and reaches the bank select in lane 0,
in the south half, at 0.860 ns. Four buffers and the long wire to the table
register bring it to 1.070 ns, and the capture multiplexer to 1.133 ns,
against a required 1.125 ns. The data path takes 819 ps of the 829 ps that
balanced clocks would leave, so a better clock tree alone cannot close it.
The path runs through the lane's bank select, not through the liveness read
multiplexer as the candidate above says. The liveness read misses as well:
``report_checks`` on the final database of adjacency_route_3 (its extracted
parasitics, SS libraries, function-mode SDC) gives -20.1 ps from
``u_liveness.select[46]`` through the word multiplexer and a chain of wire
buffers to ``u_table.tbl_rdata[26]``. The -3.0 ps on ``ecc_uncorrectable[0]``
is an output budget and is not changed here.

A table read is a command that waits for ``tbl_done``, so it may take a
cycle more. Each adjacency lane now registers its word read after the bank
select (``u_lane0.table_rdata``, ``u_lane1.table_rdata``), behind a clock
gate opened in the cycle after its access, and ``u_table`` moves the word to
``tbl_rdata`` one cycle later. A liveness read registers the selected word
(``u_table.liveness_word``) in the cycle after ``tbl_req`` in the same way.
``tbl_done`` of both reads follows one cycle later. Writes, commands for a
table the adjacency lacks, lookups, macro enables and every port are
unchanged. The command engine waits for ``tbl_done``, so nothing outside the
adjacency changes. The specification gives the cycles to ``tbl_done`` under
Partition table port.

.. list-table:: Before and after (cycles from a Verilator simulation of both partitions' table ports that is not kept in the repository, cells from a generic Yosys synthesis)
   :header-rows: 1

   * - Figure
     - 382129f
     - this change
   * - adjacency table read, access to ``tbl_done``
     - 2 cycles
     - 3 cycles
   * - liveness read, ``tbl_req`` to ``tbl_done``
     - 2 cycles
     - 3 cycles
   * - adjacency flip-flops / clock gates
     - 3,141 / 62
     - 3,432 / 65
   * - setup WNS, SS, table read path
     - -62.3 ps (adj_signoff_2)
     - not measured

The bench, coverage and mutant checks were run on the changed RTL for
every configuration, each with its own output folder outside ``build/``::

   signoff run signoff/CONFIG.toml --only design,bench,coverage -j 1 --out OUT
   signoff run signoff/CONFIG.toml --only mutants -j 3 --out OUT

.. list-table:: Function checks on the changed RTL
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines / branches
     - Mutants (all / control)
   * - ``nhr_adjacency``
     - 13 of 13 items
     - 136 of 136 / 22 of 22
     - 27 of 30 / 19 of 20
   * - ``nhr_level``
     - 13 of 13 items
     - 149 of 149 / 30 of 30
     - 29 of 30 / 16 of 20
   * - ``wewak_nhr``
     - 14 of 14 items
     - 527 of 527 / 150 of 150
     - 30 of 30 / 18 of 20

Every run ended SIGNOFF PARTIAL with its checks passed, and the bench still
gives 2 lookups a cycle and a latency of 45 cycles. The adjacency's
survivors enable a macro for a dropped or absent lookup, or the other bank
as well, or (``command_write`` stuck at 0 in ``liveness_read``) let a
liveness write load the liveness read registers and end one core cycle
later. No port shows any of them.

Not done: the adjacency has not been synthesized, placed or routed again,
so its timing after the change is not measured. The 291 added flip-flops
(about 106 um2 of ``SDFHx1`` cells) raise its utilization by roughly 0.7
points above the 57.4% of adjacency_route_3. The lock, gate-level,
equivalence and later checks were not run. With this change the adjacency's
RTL is no longer the RTL of 382129f, so the statement at the top of this
record holds for the other files under ``rtl/`` only.

Adjacency table command register
--------------------------------

Global routing of the adjacency on its tall outline, with the table read
register above in place, missed setup at SS by 88.2 ps on 84 endpoints of
the table write path, all of them macro inputs such as
``u_lane0.u_bank0.u_macro/wd_in[*]``. The run is not in the run table. The
worst path::

   Startpoint: u_table.table_write$_DFFE_PP_ (clk, launch clock 330 ps)
   Endpoint: u_lane0.u_bank0.u_macro/wd_in[101] (SRAM clock 255 ps, setup 50 ps)
   QN 390 ps -> BUFx2 fanout 8 -> ... OR2 -> long-wire buffers
   (wire9802 BUFx16f, place6550) -> NOR2 in the lane (813 ps)
   -> four more long-wire buffers -> wd_in at 1157 ps

The command registers of ``u_table`` sit at the north edge beside the table
port, and lane 0's macros about 300 um away at the south end. Write data,
write enable, address and chip enable had to cross the partition in one
cycle, against an SRAM clock that is scheduled about 35 ps ahead of the
registers for the macros' input hold. The table read's address took the
same path.

Each lane now registers the command beside its macros in the cycle before
the access (``command_access``, ``command_write``, ``command_addr`` and
``command_wdata`` in ``nhr_adjacency_lane``), so that every macro input
comes from the lane's own registers in the access cycle. ``u_table`` keeps
the command pending in each named lane, and the lane registers its access
from the pending bit and its chain input's valid, a cycle later than before.
The rule that a command acts only in a cycle whose A1 stage holds no lookup
is unchanged. ``u_table.access`` repeats the lanes' decision for the end of
the command. The copy loads while the command is pending in its lane,
through a multiplexer, because a clock gate's enable from ``u_table`` would
arrive too late across the partition. Each lane has its own load enable, so
synthesis cannot merge the two lanes' copies into one. An adjacency table
command now acts two cycles after ``tbl_req`` at the earliest, as the
level's already do, and ``tbl_done`` follows one cycle later than before.
Lookups, liveness commands and every port are unchanged. The specification
gives the new signal names of the macro enables and the fewest cycles to
``tbl_done``.

.. list-table:: Before and after (cycles from a Verilator simulation of both partitions' table ports that is not kept in the repository, flip-flops from a generic Yosys synthesis with ``synth -flatten``)
   :header-rows: 1

   * - Figure
     - 8d257c9
     - this change
   * - adjacency table write, ``tbl_req`` to ``tbl_done`` at the fewest
     - 2 cycles
     - 3 cycles
   * - adjacency table read, ``tbl_req`` to ``tbl_done`` at the fewest
     - 4 cycles
     - 5 cycles
   * - adjacency flip-flops / clock gates
     - 3,432 / 65
     - 3,710 / 65
   * - setup WNS, SS, table write path
     - -88.2 ps (global route)
     - not measured

The same simulation ran 4,000 random adjacency writes and reads against
random chain traffic on both lanes. Every read returned the last word
written, ``u_table.access`` matched each lane's ``command_access`` in every
cycle, and no access fell in a cycle in which A1 held a lookup.

The bench, coverage and mutant checks were run on the changed RTL, each with
its own output folder outside ``build/``::

   signoff run signoff/nhr_adjacency.toml --only design,bench,coverage -j 1 --out OUT
   signoff run signoff/wewak_nhr.toml --only design,bench,coverage -j 1 --out OUT
   signoff run signoff/nhr_adjacency.toml --only mutants -j 3 --out OUT
   scripts/fourstate_reset --work OUT

.. list-table:: Function checks on the changed RTL
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines / branches
     - Mutants (all / control)
   * - ``nhr_adjacency``
     - 13 of 13 items
     - 146 of 146 / 26 of 26
     - 27 of 30 / 19 of 20
   * - ``wewak_nhr``
     - 14 of 14 items
     - 537 of 537 / 154 of 154
     - not run

Every run ended SIGNOFF PARTIAL with its checks passed, and the bench still
gives 2 lookups a cycle and a latency of 45 cycles. The four-state reset
simulation passed. The adjacency's survivors are those of the table read
register change: a macro enabled for a dropped or absent lookup, or in the
other bank as well, and ``command_write`` stuck at 0 in ``liveness_read``. No port
shows any of them.

Not done: the adjacency has not been synthesized, placed or routed again,
so the timing of the new paths is not measured. The pending bit of
``u_table`` now drives the load multiplexers of 138 registers in each lane,
and it crosses the partition in the same cycle as the command. The 278
added flip-flops (about 101 um2 of ``SDFHx1`` cells) and their multiplexers
raise the utilization by at least another 0.7 points. The ``nhr_level``
configuration, whose RTL is unchanged, and the lock, gate-level,
equivalence and later checks were not run.

Adjacency liveness select registers
-----------------------------------

The report: sign-off's slack check on round 1's database of
adjacency_route_13 (adjacency_route_13_r1_signoff, scratch configuration,
``--only routing,slack,clocks,electrical``) timed the clock-gating check of
``u_liveness.u_gate_select.u_icg`` at -2.2 ps at SS (from ``tbl_req``), and
the table address paths into the select registers behind that gate at
-17.8 ps (``tbl_addr[4]`` to ``u_liveness.select[47]``, 67 endpoints). By
the flow's timing on the same database the gate was clocked at 258.7 ps
against the port budgets' reference register at 381.2 ps, and the select
registers at 319.5 ps against 382.9 ps. Sizing in the second repair round
left the gate's check at -1.4 ps by the flow's timing; its data path is
three SLVT buffers of the 16x and 12x drives from the port. The RTL
freeze had taken out the gates whose enables come straight from ports
(chain-in and table command registers); this one, whose enable is the
``tbl_req`` port, was left.

Three forms were built to the clock tree (``make postcts-nhr_adjacency
THREADS=12``, placement parasitics, setup at SS after the tree's repair):

.. list-table::
   :header-rows: 1

   * - Form of the 48 select registers
     - After the tree's repair
   * - load on ``tbl_req`` through a multiplexer (8103d95)
     - -45.1 ps, 54 endpoints; before repair -185.6 ps at ``select[0]``:
       synthesis folded the request into the decoder (an inverter, two
       OR3 and an OAI22 after its fanout buffers)
   * - the same with the decode kept apart (``(* keep *)``, 1c2fb88)
     - -31.2 ps, 178 endpoints, worst the table's command registers
       (``u_table.table_addr[7]``): the request's 48 extra loads along the
       liveness column slowed its net to the table's 138 load
       multiplexers; global routing then ended with overflow (GRT-0116)
       and -50.4 ps after its repair
   * - load every cycle, no enable (this change)
     - -0.6 ps, 1 endpoint; hold +25.8 ps SS, +8.4 ps FF

The third form: the select registers load ``tbl_addr == w`` every cycle
on the ungated clock, and ``u_gate_select`` and the liveness block's
``tbl_req`` input are gone. Only the cycle after a request reads them: the
table's liveness read and write both follow its ``quick`` bit, which is
``tbl_req`` registered (a liveness command never sets a lane request), and
in that cycle the registers hold the address sampled in the request's
cycle, as before. Ports and cycle behaviour are unchanged, so the
specification (whose list of gated registers does not name them), the
model and the bench are unchanged.

``signoff run signoff/nhr_adjacency.toml --only
lock,design,bench,coverage,mutants -j 2`` on each form passed lock,
design, bench (13 of 13 items; 2 lookups a cycle, latency 45 cycles),
coverage and mutants; on the form kept, lines 146 of 146 and branches 26
of 26, mutants 27 of 30 (all) and 19 of 20 (control), each with one
proved equivalent; the four survivors are the four listed before at the
same lines (macro enables for dropped or absent lookups,
``command_write`` stuck at 0 in ``liveness_read``).

Global routing of the third form (``make groute-nhr_adjacency``, the
stage's own repairs; flow at 6ed9753):

.. list-table::
   :header-rows: 1

   * - Threads
     - After global routing (SS)
     - After the clock flavour balance
     - After the setup repair with margin
     - End of the stage
   * - 12
     - setup -25.9 ps, hold -32.4 / -65.4 ps (SS / FF)
     - -61.7 ps; register mean 366.1 ps
     - -23.3 ps
     - the shared repair left -6.7 ps (``u_liveness.select[11]``) and
       hold -10.6 ps, hold repair inserting 5 buffers where setup allowed
       none; its incremental route ended with overflow (GRT-0116)
   * - 6
     - setup -47.6 ps, hold +0.7 ps SS
     - -75.9 ps; register mean 313.6 to 356.2 ps
     - -16.8 ps
     - stopped in the shared setup repair by GRT-0228 (horizontal edge
       usage 65533 against 3300 at (53, 442): the incremental global
       route's usage wrapped below zero)

adjacency_route_13's global routing on the gated form (6 threads) had
ended at +0.1 ps without overflow. Ungated, the select registers are
clocked with the rest, later than behind the gate, and the table address
inputs that feed them now need hold buffers that setup does not allow
(sign-off keeps a clocked port's hold check, so no exception can lift
it). The third form is therefore not kept: the liveness RTL is back to
its form at the freeze's second change (commit 9539923), with the gate
and its -2.2 ps gating check. What would remove both misses is not yet
built: the gate clocked later by a delay stage in front of its clock
pin, so that its enable's budget grows, with its select registers
clocked nearer the port budgets' reference.
