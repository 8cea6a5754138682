Port budget reference in the flow's stages
==========================================

Each block's SDC counts its port budgets from the mean clock arrival at the
registers: ``at_mean_arrival clk`` returns a ``-reference_pin`` at the
register whose arrival is nearest the mean when the SDC is read. Sign-off
reads its parasitics first. The flow's stages after the clock tree read the
SDC in ``open_stage``, before any parasitics, so the register was chosen on
wireless nets and kept when the stage then estimated or read its
parasitics.

Found on the adjacency
----------------------

On the global routes of adjacency_route_4 (``5_1_grt.odb`` with
``estimate_parasitics -global_routing``, slow corner) the register chosen
was ``u_table.tbl_rdata[107]``, clocked at 356.2 ps, while the mean of the
3,710 registers was 310.4 ps. Every input budget was therefore read 46 ps
too tight and every output budget 46 ps too loose against sign-off. The
worst path of that stage, ``tbl_req`` to ``u_table.table_wdata[21]``
(-112.0 ps), carried the 46 ps in its input external delay::

   578.0  934.2 ^ input external delay     (reference pin at 356.2 ps)

Change
------

``route_setup.tcl`` gains ``open_stage_parasitics`` (views, database,
parasitics), ``read_stage_constraints`` and ``open_timed_stage`` (both in
that order). The post-tree repair reads the constraints on placement
parasitics, global routing after the routes' parasitics, the repair after
routing and the final stage after extraction, the views after their SPEF,
and the B0 ECO and its report after sign-off's SPEF. The clock stage itself
still reads them before the tree, where ``at_mean_arrival`` gives the ideal
clock.

Result on the level
-------------------

The level was built again from its clock stage with the change
(level_route_6, ``make abstract-nhr_level THREADS=6``). Its final stage
and sign-off's run on the same database (level_signoff_8, stopped after
the checks below had reported) agree on every miss:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final stage
     - Sign-off, level_signoff_8
   * - setup, output ``ecc_uncorrectable[0]``, SS
     - -2.5 ps
     - -2.475 ps
   * - transition at ``tbl_rdata[1]``, SS
     - 183.59 ps
     - 183.6 ps
   * - transition at ``tbl_rdata[0]``, SS
     - 180.20 ps
     - 180.2 ps

Both misses came from the rerouting beside the changes of the repair after
routing, which is why that stage now has a second round
(``runs/route_repair.rst``).
