Repair after detailed routing
=============================

The repair stage (``route_repair.tcl``) times the routed block on its
extracted parasitics at SS and FF, repairs transition to 150 ps, setup with
10 ps of margin and hold with 10 ps of margin, and routes the changes
incrementally. On the previous outlines its incremental route stopped on
the adjacency and the top, so both went on unrepaired:

::

   [ERROR DRT-1231] Pin u_command_engine.tbl_wdata\[13\]$_DFF_P_/D does not have access point
   Incremental detailed routing stopped: DRT-1231; routing the block again

The adjacency's run stopped the same way on
``u_liveness.g_word[39].word[27]/SE``. Routing again from fresh global
routes stalled at 7,548 (adjacency) and was stopped for time (top).

Cause
-----

Both pins belong to cells that the repair did not resize. The databases
that the repair worked on were not kept, so the cells that stood beside
each pin after legalization were not identified, and the cause below is
inferred, not traced. The router computes pin access for a cell with its
neighbours in place and the other nets' wires as obstacles. A new cell
abutting a routed flip-flop, or a new wire beside it, can leave one of its
pins without an access point, and the incremental route then stops on the
first such pin instead of routing round it. Locking the unchanged cells
during legalization (done in both runs) does not prevent it, since the new
cells still land beside them.

Fix
---

The stage now does three things in its incremental round:

#. New and resized cells are legalized with one site of padding on each
   side, with every unchanged cell locked, so that no new cell abuts a
   routed one.
#. Before the incremental global route ends, the wires of every signal net
   on the changed cells and on the cells that abut them in their row are
   taken off, so that the router computes fresh access for every pin next
   to a change. Clock nets keep their wires.
#. If a pin still has no access point, the router's own message names it:
   the wires of every signal net on the cells within 2 um of that pin come
   off, and the route runs again, for up to six rounds. The log says
   whether the pin's cell was changed and how many changed cells lie
   within 2 um.

The stage no longer has a per-block switch: every block is repaired.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - Wires taken off
     - Incremental route
     - Result
   * - level_route_4 (``nhr_level``, new outline)
     - 335 hold buffers, 11 transition buffers, 1 resized cell (347)
     - 703 nets
     - 731, 39, 14, 3, 3, 0 violations in 13.5 minutes, no DRT-1231
     - hold at FF -4.3 ps before, sign-off +2.6 ps after (level_signoff_5)

A trial on the previous adjacency's routed database (878 changed cells,
1,827 nets rerouted) was stopped after its first iteration at 25,634
violations: that layout had converged only with 15% of its tracks held back,
and its outline has since been replaced. The adjacency and the top on their
new outlines are recorded in their route records.

One set of procedures, and a second round
-----------------------------------------

The B0 ECO (``eco_route.tcl``) had its own copy of this stage's procedures,
and its neighbourhood of a change had drifted to 0.5 um all round: its
first run on the level rerouted 5,819 nets for 732 changes, against 1,060
for the row alone in the A0 repair. ``route_repair.tcl`` now sources
``eco_route.tcl``, and both use its ``record_cells``, ``changed_cells``,
``legalize_changes`` and ``route_changes`` with the row-only neighbourhood.

On level_route_6 (the level built again from its clock stage, after the
constraints came to be read after the parasitics) one round was not
enough: the rerouting beside its 320 changes left the output
``ecc_uncorrectable[0]`` 2.5 ps short of setup and ``tbl_rdata[1]`` and
``tbl_rdata[0]`` at 183.6 and 180.2 ps, and sign-off agreed
(level_signoff_8, stopped once its timing checks had reported). The stage
now extracts its result in a session of its own and runs a second round
where a limit is still missed.

A first version of that round repaired as the first does. ``repair_design``
buffered the long output net for transition, the new nets were timed
without wires (EST-0027), and after routing the output fell to -14.9 ps.
The second round now sizes only: each net over its transition limit gets
the next drive of its driver's family (``upsize_slew_drivers``), and setup
is repaired with ``-skip_buffering``; hold is repaired there only where it
is missed. The B0 ECO's second round works the same way.

.. list-table:: level_route_6, slow corner, final stage's extraction
   :header-rows: 1

   * - Repair
     - Changes
     - Nets rerouted
     - Setup WNS
     - Pins over 180 ps
   * - round 1
     - 320 cells
     - 746
     - -2.5 ps
     - 2 (183.6, 180.2 ps)
   * - round 2, repair as round 1 (withdrawn)
     - 9 cells
     - 21
     - -14.9 ps
     - 1 (180.2 ps)
   * - round 2, sizing only
     - 3 cells resized (output buffers of tbl_rdata[0] and [1] BUFx2 to BUFx3, and on the output path)
     - 2
     - +12.5 ps
     - 0
