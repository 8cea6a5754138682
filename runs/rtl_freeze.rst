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
