Adjacency clock tree on the tall outline
========================================

The adjacency outline is 44.55 x 354.24 um, with the SRAMs in a west
column and the logic in a column east of them. The clock pin is on the
west edge at mid-height. The stage ``flow/scripts/clock_tree.tcl`` was run
directly on the placed database with four threads, once as committed
(cts_base) and once with ``flow/nhr_adjacency/clock_tree_final.tcl``
(cts_final). Figures are from placement parasitics, SLVT BUFx12 throughout.

Cause
-----

Two kinds of net carried the slow transitions. The tree builder fed the
registers without a clock gate (the free branch) from two upper nets, one
of which spanned the column from 44 to 273 um. The transition repair then
added a stage to part of those registers only, which also set the latest
register::

   Clock slew: clknet_1_1_0_clk_regs 193.6 ps, 15 sinks in 2 runs, 2 fed by new buffers
   Clock slew: clknet_1_0_0_clk_regs 155.4 ps, 12 sinks in 4 runs, 4 fed by new buffers
   Clock slew: clknet_1_0_0_clk_regs 97.8 ps, repaired once already

Below each liveness word gate the tree builder split the 32 registers in
x first, so each of the four leaves spans 60 to 75 um along the column.
The previous outline's sign-off parasitics were read against placement
estimates on the same database. On those leaves the extracted typical
transition was up to 2.5 times the estimate (70.0 ps against 40.2 ps on
``u_liveness.g_word[14]``), while the estimate's wire model made almost
no difference. A leaf's span, not its estimated transition, is what
predicts the routed figure.

Fix
---

``clock_tree_final.tcl`` runs after the SRAM feeds and the last
transition repair. It:

- takes the SRAM feed chains off the tree;
- replaces every buffer below ``clkbuf_regs_0_clk`` by a tree that is even
  in depth (leaves of at most 12 sinks within 45 um, then levels of at
  most four buffers, each at the centre of its loads), and moves the
  branch head up its delay chain while that brings it nearer the mean;
- shares out the clock pins of sibling leaf buffers again by location,
  within 45 um and 12 pins, with a copy of the buffer on the same net for
  each extra group, so that no pin changes depth;
- hangs the SRAMs again 35 ps ahead of the mean with the stage's own feed
  procedures.

.. list-table:: Placement parasitics
   :header-rows: 1

   * - Figure
     - cts_base
     - cts_final
   * - latest register, SS (ps)
     - 326.8
     - 309.6
   * - mean / earliest register, SS (ps)
     - 274.8 / 258.1
     - 275.4 / 259.5
   * - register skew / skew with SRAMs, SS (ps)
     - 68.7 / 87.4
     - 50.1 / 77.5
   * - SRAMs ahead of the mean, SS (ps)
     - 22.4 to 35.4
     - 31.7 to 43.4
   * - register skew / skew with SRAMs, FF (ps)
     - 56.8 / 65.3
     - 36.1 / 48.9
   * - register skew / skew with SRAMs, TT (ps)
     - 60.7 / 73.1
     - 41.3 / 59.5
   * - worst clock-pin transition, SS / TT (ps)
     - 51.8 / 48.3
     - 51.8 / 48.3
   * - worst upper net, SS (ps)
     - 97.8
     - 74.3
   * - tree buffers added by the hook
     - none
     - 68 (free branch) and 148 (leaf copies)

After ``flow/scripts/cts_repair.tcl`` on each result:

.. list-table:: Repair after the tree, placement parasitics
   :header-rows: 1

   * - Run
     - Setup WNS, SS (ps)
     - Hold WNS, SS / FF (ps)
     - Hold buffers
     - Utilization
   * - cts_base
     - -2.9 (1 endpoint)
     - +16.6 / +7.4
     - 1,466
     - 53%
   * - cts_final
     - -9.9 (1 endpoint)
     - +20.7 / +8.6
     - 1,415
     - 54%

Open points
-----------

Nothing here was routed or extracted, so the sign-off clock check at TT is
not known for cts_final. The worst clock pins are unchanged: the leaf
``clknet_3_3__leaf_u_lane1.a2_clk`` (48.3 ps at TT) and the clock pin of
``u_lane0.u_gate_m1.u_icg`` (45.6 ps at TT), both on nets whose sibling
buffers also drive buffers, which the regrouping leaves alone. Allowing
those nets raised the mean to 286.9 ps and the register skew to 59.3 ps,
so it was dropped. The level-1 nets under the liveness gates still span
about 130 um (up to 56 ps at SS at the leaf buffer inputs), and the free
branch's top net spans 210 um. The SRAM of ``u_lane1.u_bank1`` is 43.4 ps
ahead of the mean, so the skew with SRAMs (77.5 ps) is inside 80 ps but
above 72 ps. The free branch's new tree also takes the 25 dummy load inverters
(``clkload*``) that the tree builder had put on its nets, as if they were
registers. They serve no purpose there and should be removed with their
old nets. The result depends on the thread count: a run
with two threads gave 337 instead of 336 free-branch sinks.
