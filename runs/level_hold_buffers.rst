Level hold buffers by endpoint class
====================================

Hold buffers took 10.96% of the routed level's cell area (4,848
``BUFx2_ASAP7_75t_R`` named ``hold*``, 353.42 of 3,225.52 um2, as
``scripts/check_targets`` counts them) against a target of under 10%.
They came from three repairs, each with a 10 ps hold margin: 3,250 after
the clock tree, 587 on the global routes and 1,011 after detailed routing.
More than half of their area sits on scan inputs, because the chains were
stitched by location before the clock tree existed. The scan chains are now
ordered again by clock leaf once the tree is built, which halves the hold
buffers of the stages that the trial below covers.

Breakdown
---------

The breakdown is of ``final.odb`` and ``final.spef`` of run
``level_route_3`` (24,110 cells, the database of the README's figures),
timed in function mode at the slow and fast corners. Each hold buffer was
traced forward, through further hold buffers and logic, to the timing
endpoints that it delays, and was counted against the endpoint among them
with the least hold slack. The endpoint column counts those endpoints. An
endpoint's class follows from its worst hold path: a scan input (SI) of a
flip-flop, a path from or to a chain port, from the table port, into an
SRAM, or any other flip-flop input.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers
     - Area (um2)
     - Share of hold buffers
     - Share of cell area
   * - Scan inputs (SI)
     - 1,880
     - 2,685
     - 195.74
     - 55.4%
     - 6.07%
   * - Other flip-flop inputs
     - 671
     - 1,016
     - 74.07
     - 21.0%
     - 2.30%
   * - Chain ports
     - 274
     - 940
     - 68.53
     - 19.4%
     - 2.12%
   * - Table port
     - 81
     - 132
     - 9.62
     - 2.7%
     - 0.30%
   * - SRAM inputs
     - 70
     - 75
     - 5.47
     - 1.5%
     - 0.17%
   * - All
     - 2,976
     - 4,848
     - 353.42
     - 100%
     - 10.96%

Of the 4,848 buffers, 1,147 delay more than one endpoint, and 999 of those
sit on a flip-flop output that feeds both the next stage's D pin and a scan
input. Split evenly between their endpoints instead, the scan inputs take
172.31 um2 and the other flip-flop inputs 97.65 um2. The scan inputs lead
after the tree and on the global routes (145.36 and 19.90 um2), and took
30.47 um2 of the repair after routing, behind the other flip-flop inputs
(33.68 um2).

Cause
-----

The causes were read on ``4_1_cts.odb`` of the same run, where the repair
after the tree starts, with placement parasitics. At the fast corner 2,450
endpoints had less than the 10 ps margin. The data path counts from the
launching clock pin (clock to QN, wire and cells) or, for a port, from the
clock of the register that the port's input delay refers to.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under 10 ps
     - Capture after launch (ps), median and range
     - Data path (ps), median
     - Hold time (ps)
   * - Scan inputs (SI)
     - 1,647
     - 12.7 (-2.2 to 31.8)
     - 17.6
     - 5.5
   * - Other flip-flop inputs
     - 467
     - 16.1 (5.0 to 23.5)
     - 25.5
     - 5.4
   * - Chain ports
     - 272
     - 27.5 (18.0 to 36.1)
     - 16.3
     - 5.3
   * - Table port
     - 49
     - 33.9 (31.0 to 35.4)
     - 46.8
     - 5.5
   * - SRAM inputs
     - 15
     - -11.4 (-17.5 to -10.5)
     - 52.4
     - 50.0

A scan input has no logic in front of it, so a shift holds only if its
capturing flip-flop is clocked no later than the launching one, or shares
nearly all of its clock path. None of the 1,647 scan inputs was clocked
from the same leaf as the flip-flop before it in the chain. A typical case
from the final database, where the chain steps from leaf 29 into leaf 27,
50 ps later, and one hold buffer carries the shift::

   Startpoint: u_table.access_wdata[89]$_DFFE_PP_
   Endpoint: u_table.access_wdata[102]$_DFFE_PP_
   Corner: fast
        20.33  172.77 ^ clkbuf_leaf_29_clk_regs/Y (BUFx12_ASAP7_75t_SL)
         0.78  173.56 ^ u_table.access_wdata[89]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        33.35  206.91 v u_table.access_wdata[89]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        17.39  224.31 v hold11739/Y (BUFx2_ASAP7_75t_R)
        29.12  214.72 ^ clkbuf_leaf_27_clk_regs/Y (BUFx12_ASAP7_75t_SL)
         9.17  223.89 ^ u_table.access_wdata[102]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                 2.71   slack (MET)

The SRAM clock pins, scheduled ahead of the registers, leave only 15 SRAM
inputs under the margin. The chain-in registers are clocked 27.5 ps after
the port's reference register at the fast corner (39.6 ps at the slow
corner) while the minimum input delay is 0 at that register, so each chain
input takes three to four buffers.

Fix
---

``flow/scripts/scan_reorder.tcl`` runs at the end of the clock tree stage
of each partition. It follows every chain from its scan input port,
groups the chain's flip-flops by clock leaf and stitches them again leaf
by leaf. The next leaf is the nearest one that is clocked at most 2 ps
later at the fast corner, with 2 um of distance added for each ps that it
is clocked earlier, so that the late leaves are used up first. Within a
leaf the flip-flops follow by nearest neighbour. Each chain keeps its
flip-flops and ports, and buffers that fed only a scan input are removed.
The new order is written to ``scan_chains_cts.json``. The placed netlist
keeps ``scan_chains.json``, which the placement checks and the shift
simulation of ``3_3_place.v`` read.

The longer scan wires load some QN outputs. After the tree the slow
corner's setup WNS was -90.9 ps instead of -40.2 ps (``ecc_corrected[1]``
behind a QN with 23 fF), and transition repair added 58 buffers on 19 nets
where it had added none. Setup repair then closed both runs alike.

Trial
-----

Both runs started from ``3_3_place.odb`` of ``level_route_3`` in scratch
copies of the repository, one with the change and one without, each with
``make -o dplace-nhr_level cts-nhr_level postcts-nhr_level groute-nhr_level
THREADS=2``. The run without the change repeated the first build after the
tree exactly (2,457 endpoints, 3,250 buffers), and added 592 hold buffers on
the global routes where the first build had added 587. Repair after the
tree reported::

   without:  [INFO RSZ-0046] Found 2457 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 3250 hold buffers.
   with:     [INFO RSZ-0046] Found 912 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 1587 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - Chain wire, five chains (um)
     - 8,891
     - 13,293
   * - Hold buffers after the tree (``4_2_repair.odb``)
     - 3,250
     - 1,587
   * - Hold buffer area after the tree (um2, share of cells)
     - 236.93 (7.64%)
     - 115.69 (3.88%)
   * - Scan input share of it (um2)
     - 148.50
     - 14.22
   * - Setup WNS / TNS after the tree's repair, slow (ps)
     - -0.5 / -0.5
     - -0.4 / -0.4
   * - Hold WNS after the tree's repair, slow / fast (ps)
     - 21.0 / 8.2
     - 25.2 / 8.4
   * - Hold buffers after global routing (``5_1_grt.odb``)
     - 3,842
     - 1,986
   * - Hold buffer area after global routing (um2, share of cells)
     - 280.08 (8.89%)
     - 144.78 (4.80%)
   * - Setup WNS / TNS after global routing's repair, slow (ps)
     - -7.0 / -83.1
     - -5.3 / -56.7
   * - Hold WNS after global routing's repair, slow / fast (ps)
     - 20.2 / 3.1
     - 27.6 / 3.3

Timing in the table is the flow's own, with placement and global routing
parasitics. Cell area after the tree fell from 3,100.83 to 2,982.75 um2.
With the change the chain ports are the largest class (64.22 um2 after the
tree), ahead of the other flip-flop inputs (31.93 um2), which lost the
buffers they had shared with scan inputs.

``scripts/scan_shift_sim`` shifted every chain of the trial's
``5_1_grt.odb`` netlist in order with ``scan_chains_cts.json``, and
rejected the same netlist with ``scan_chains.json``, as expected.

Not done
--------

- The trial stopped at global routing. Detailed routing, the repair after
  routing, sign-off and ``scripts/check_targets`` were not run, so the
  final share of hold buffers is not known. The first build added 1,011
  hold buffers after routing, 30.47 um2 of them on scan inputs.
- The adjacency, which uses the same clock tree stage, was not tried.
- No target reads ``scan_chains_cts.json`` yet. When you simulate the
  shift of a routed netlist, give it to ``scripts/scan_shift_sim`` as the
  chain file.
- Flow timing of shift mode on both trial databases showed the same hold
  miss of -79.2 ps at the clock gates' SE pins, from the flow's free
  ``test_mode``. It was not followed up.
- The chain ports' cause, a minimum input delay of 0 at the reference
  register against capture registers clocked later, was not changed. A
  minimum input delay from the neighbour's real launch needs its reason,
  a port entry in the sign-off configuration and flat timing that confirms
  it.
