Adjacency power grid
====================

Sign-off of the previous adjacency (adj_signoff_2) failed static IR drop:

::

   fail drop/VDD: 0.92057 % (at most 0.75), 6.44 mV at clkbuf_1_0_0_clk_regs (19.278, 149.31)
   fail drop/VSS: 0.76643 % (at most 0.75), 5.37 mV at clkbuf_1_0_0_clk_regs (19.278, 149.04)
   note: static, with ideal supplies: VDD over its 194 pin shapes on M6

The partitions' grid has M1 rails with M2 followpins, M5 straps every
5.4 um and M6 straps every 5.4 um, whose shapes are the block's supply pins.
Each rail reaches a via stack to M5 at most 2.7 um away. The adjacency's
spine carries the liveness words, their 48 clock gates and the lanes' read
multiplexers, the densest logic of any partition, and its drop peaks there.

Trial
-----

The flow's own analysis (``analyze_power_grid`` on the placed adjacency of
the new outline, 4_2_repair.odb, typical corner, activity from the tool's
defaults, sources on the M6 straps) was run on the grid as built and on the
same database with the grid rebuilt, with and without a second set of M5
straps halfway between the first:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst drop
     - VSS worst drop
   * - as built by the stage
     - 6.55 mV (0.94%)
     - 7.80 mV (1.11%)
   * - rebuilt, M5 every 5.4 um
     - 5.68 mV (0.81%)
     - 6.86 mV (0.98%)
   * - rebuilt, M5 every 2.7 um
     - 2.67 mV (0.38%)
     - 3.16 mV (0.45%)

The worst cells sat in the spine at (30, 264 um), among the liveness
multiplexers. The activity is the tool's default, not the bench's, so these
figures compare grids and are not sign-off figures.

Change
------

``flow/nhr_adjacency/power_grid.tcl`` adds the second set of M5 straps to
the adjacency's grid. Like the shared straps, they end at the core's edge,
below the north edge's M5 pins, and the stage's check found no signal pin
near a strap. The level keeps one set: its drop was 0.53% and 0.58% in
level_signoff_4 and level_signoff_5. M5 global-route usage in the adjacency
was 43% before the change.

Sign-off's figure on the routed adjacency is in its route record.
