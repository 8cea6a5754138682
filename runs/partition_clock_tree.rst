Partition clock trees
=====================

``make cts-BLOCK`` builds the tree of a placed partition with
``flow/scripts/clock_tree.tcl`` and ``make postcts-BLOCK`` repairs it with
``flow/scripts/cts_repair.tcl``. The tree is built from BUFx12 (LVT) with
clock wires estimated on M5. Figures are read at the slow and fast corners
on placement parasitics, with the arrival at a pin taken midway between
early and late, as the sign-off's port budgets take it.

Stock tree
----------

The first tree took the SRAM clock pins off the clock before the build and
hung each one afterwards on the tree net whose driver switched about 35 ps
ahead of the mean register arrival. Only the branch of registers without a
clock gate offered such nets, and it lies far from the SRAMs, so several
SRAMs ended up on one root net of that branch::

   Clock tree slow: registers 3402, mean 348.3 ps, min 325.2 ps, max 581.7 ps, skew with SRAMs 373.9 ps
   slow: SRAM u_lane1_slot_bank0.u_macro at 699.1 ps, -350.8 ps ahead of the mean

With the SRAMs left on the clock, the tree builder balances them with the
registers itself (within 40 ps of the mean), but the branches behind the 24
clock gates of the level came out between 311 and 410 ps::

   slow clock: 3402 registers, mean 362.1 ps, min 305.5 ps, max 426.9 ps, register skew 121.4 ps
   u_lane1.u_gate_c7.u_icg    n= 138 mean 311.5 min 305.7 max 317.6
   u_lane0.u_gate_m1.u_icg    n= 138 mean 410.4 min 403.2 max 416.1

Each gated group is within 20 ps, so the spread is between branches. The
registers without a gate sat behind nine delay buffers and were up to 90 ps
late, which gave the worst hold miss (-138.5 ps at u_table.finish) and
5,561 hold buffers. ``-balance_levels`` and ``-delay_buffer_derate 0``
changed nothing.

Branch balancing
----------------

After the build, the script now moves the head of every late branch (a
clock gate, or the tree builder's buffer in front of the free registers) up
the buffer chain in front of it, and puts BUFx12 stages in front of every
early one, until each branch mean is within 12 ps of the mean of all
registers. Then each SRAM clock pin moves up its own chain to the net that
brings it nearest to 35 ps ahead of the mean, and buffers left without a
load are removed.

.. list-table::
   :header-rows: 1

   * - Partition, slow corner
     - Mean (ps)
     - Register skew (ps)
     - Skew with SRAMs (ps)
     - SRAMs ahead of the mean (ps)
   * - level, stock tree
     - 362.1
     - 121.4
     - 121.4
     - -38.7 to +15.3
   * - level, balanced
     - 366.3
     - 56.1
     - 87.0
     - 14.6 to 48.2
   * - adjacency, stock tree
     - 336.5
     - 101.2
     - 101.2
     - -25.0 to +30.8
   * - adjacency, balanced
     - 347.5
     - 42.7
     - 58.4
     - 21.7 to 34.5

At the fast corner the balanced trees have a register skew of 50.6 ps
(level) and 40.7 ps (adjacency), and the SRAMs stand only 0 to 17 ps ahead,
because the delay stages shrink with the corner.

Repair after the tree
---------------------

The repair stage reads the SDC again with ``::clock_tree_built`` set, so
the port budgets count from the mean register arrival, and repairs setup,
then hold with a margin of 10 ps, at the slow and fast corners together.
The level first ran out of hold buffers (RSZ-0060 after 4,412), so hold
repair may now add buffers up to 40% of the cells.

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup WNS slow (ps)
     - Setup TNS slow (ps)
     - Hold WNS slow / fast (ps)
     - Hold buffers
     - Utilization
   * - level, stock tree with the free branch pulled in (112.6 ps skew)
     - -38.1
     - -44.2
     - +10.5 / +7.2
     - 5,561
     -
   * - level, balanced
     - -57.1
     - -158.1
     - +10.5 / +6.6
     - 4,106
     - 53%
   * - adjacency, stock tree
     - -72.5
     - -183.6
     - +14.6 / +7.6
     - 2,433
     -
   * - adjacency, balanced
     - -19.3
     - -38.7
     - +13.2 / +8.3
     - 2,698
     - 57%

The setup misses left are on the valid bit of the chain, which drives a
clock gate's enable straight from the port, and on the gate of the table
port's command registers::

   u_lane0.u_gate_c1.u_icg/ENA (ICGx1_ASAP7_75t_R)  983.64 1040.78  -57.14 (VIOLATED)
   u_lane1.u_gate_c1.u_icg/ENA (ICGx1_ASAP7_75t_R) 1017.90 1067.75  -49.84 (VIOLATED)
   u_table.u_gate_command.u_icg/ENA (ICGx1_ASAP7_75t_R) 1011.21 1025.29  -14.08 (VIOLATED)

The gate's clock pin is reached about 280 ps before the mean register
arrival that the port budget counts from, and the gate needs 80 ps of
setup, so the 311 ps that the partition keeps of a crossing are not enough
for the port buffer and the wire. The tree cannot close this without
clocking the gates later, which would delay their registers too.

SLVT tree, transition repair and SRAM feeds (cts_2)
---------------------------------------------------

The first routed level read 125.8 ps of clock-pin transition at the
typical corner against 60 ps, on leaf nets of the free branch whose sinks
spread over 100 to 170 um of the column. Its insertion delay was 366 ps
against 350 ps. On the newer RTL's placement, with placement parasitics,
the stock tree of LVT BUFx12 gave up to 131 ps (level) and 232 ps
(adjacency, on the leaf that the tree builder gives the SRAMs) of slow
transition. ``configure_cts_characterization -max_slew`` (50 ps, in either
unit) and ``-distance_between_buffers 40`` changed nothing on these nets.

``clock_tree.tcl`` now:

- takes the SRAM clock pins off the clock before the build;
- builds the tree from SLVT BUFx12;
- repairs transition once per net: a net whose worst sink sees more than
  55 ps at the slow corner has its sinks cut into runs of at most 40 um
  along the column, each fed by a new BUFx12 at its centre (halfway along
  the wire for a lone sink further than 40 um), so that every sink of the
  net gets one stage more and the net's subtrees stay balanced. A clock
  gate is upsized to ICGx4 instead. Repairing a net a second time chained
  three stages on the level's chain-input registers and clocked them 57 ps
  late, so a net is repaired once only;
- balances the branches as before;
- hangs each SRAM clock pin on a chain of SLVT BUFx12 from a net of the
  register tree, choosing net and stage count so that the pin is clocked
  35 ps ahead of the mean register arrival, correcting the choice by the
  measured error for up to four passes and going back to the best feed
  measured.

.. list-table:: Slow corner, placement parasitics, newer RTL
   :header-rows: 1

   * - Partition, tree
     - Mean (ps)
     - Latest register (ps)
     - Register skew (ps)
     - Skew with SRAMs (ps)
     - SRAMs ahead of the mean (ps)
   * - level, LVT, repair repeated on the same nets
     - 345.2
     - 375.6
     - 75.2
     - 75.4
     - 24.7 to 45.1
   * - level, SLVT, repair repeated on the same nets
     - 296.2
     - 353.3
     - 84.7
     - 104.4
     - 29.0 to 47.2
   * - level, SLVT, one repair per net (cts_2)
     - 296.0
     - 312.1
     - 32.8
     - 62.9
     - 26.2 to 46.7
   * - adjacency, SLVT, one repair per net (cts_2)
     - 291.6
     - 304.9
     - 31.1
     - 51.8
     - 28.9 to 38.4

At the fast corner cts_2 gives a register skew of 28.9 ps (level) and
24.8 ps (adjacency). After one repair the adjacency's two upper nets of
the free branch still read 92.7 and 73.6 ps at the slow corner on
placement parasitics; the clock check of sign-off judges the routed
transition at the typical corner.

Not done
--------

Routed figures are in the routing records. Insertion delay and skew are
judged on the final databases by ``scripts/check_targets``.
