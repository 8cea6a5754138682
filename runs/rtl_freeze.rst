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
