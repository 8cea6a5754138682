Wewak-NHR integration notes
===========================

Wewak-NHR is the ECMP next-hop resolver of one packet slice. You place it
as one hard block, ``wewak_nhr``, which holds four copies of the level
partition ``nhr_level`` and one adjacency partition ``nhr_adjacency`` in a
west-to-east row. It runs at 1.125 GHz in ASAP7, takes two requests a cycle
on its west edge and returns their results 45 cycles later on its east
edge. APB, clocks, resets and scan enter on the north edge. The top's die
is 405.216 x 388.260 um (157,329 um2, within the 164,000 um2 limit) in
top_route_2, on the partitions' locked outlines. The level's present
outline is 1.35 um narrower than in that run, so a top built on it is
5.4 um narrower.

The SRAM macros have typical-only timing and no layout, so every timing,
power and IR figure below is an estimate. Each figure names the run that
measured it.

Ports and budgets
-----------------

Port drivers are ``BUFx2_ASAP7_75t_R`` and loads are 10 fF, in both modes.
Every budget is counted from the mean clock arrival at the block's
registers, not from the clock pin, and every minimum delay is 0. The
function of each port is in the interface document, section Ports.

.. table:: Top-level ports

   ================ ==================================== ===== ======= ========== ================ ==================
   group            ports                                dir   width   clock      outside, func    outside, shift
   ================ ==================================== ===== ======= ========== ================ ==================
   requests         ``req0_valid``, ``req1_valid``       in    1       ``clk``    355 ps           4.5 ns
   requests         ``req0_data``, ``req1_data``         in    150     ``clk``    355 ps           4.5 ns
   results          ``res0_valid``, ``res1_valid``       out   1       ``clk``    445 ps           4.5 ns
   results          ``res0_data``, ``res1_data``         out   96      ``clk``    445 ps           4.5 ns
   APB              ``apb_psel``, ``apb_penable``,       in    1       pclk       4.5 ns           4.5 ns
                    ``apb_pwrite``
   APB              ``apb_paddr``                        in    12      pclk       4.5 ns           4.5 ns
   APB              ``apb_pwdata``                       in    32      pclk       4.5 ns           4.5 ns
   APB              ``apb_pstrb``, ``apb_pprot``         in    4, 3    pclk       4.5 ns           4.5 ns
   APB              ``apb_prdata``                       out   32      pclk       4.5 ns           4.5 ns
   APB              ``apb_pready``, ``apb_pslverr``      out   1       pclk       4.5 ns           4.5 ns
   clocks           ``clk``                              in    1                  888.889 ps       10 ns period
                                                                                  period
   clocks           ``apb_pclk``                         in    1                  10 ns period     10 ns period
   resets           ``rst_n``                            in    1       async      see Resets       see Resets
   resets           ``apb_presetn``                      in    1       async      see Resets       see Resets
   scan             ``scan_in[0,1,3..27]``,              in,   1 each  ``clk``    200 ps           4.5 ns
                    ``scan_out[0,1,3..27]``              out
   scan             ``scan_in[2]``, ``scan_out[2]``      in,   1       pclk       4.5 ns           4.5 ns
                                                         out
   test             ``scan_en``                          in    1       static     held at 0        held at 1
   test             ``test_mode``                        in    1       static     held at 0        held at 1
   ================ ==================================== ===== ======= ========== ================ ==================

"pclk" is ``apb_pclk``. The request and result budgets are those of the
requirements, and the APB ports have 4.5 ns of their 10 ns period outside.
Scan data ports carry no traffic at speed in function mode, so the core
chains keep 200 ps outside there and chain 2 the APB budget. You must
drive ``apb_pprot``, although no register reads it.

Partition ports
~~~~~~~~~~~~~~~

The partitions are placed by the top's own flow, so you see their ports
only in the top's timing. Every chain, table-port and event port of a
partition is registered on both sides, so a crossing from one partition's
output register to the next one's input register has the full period of
888.889 ps. Each partition keeps 35% of it (311 ps) for its own
clock-to-output or input-to-register path, and the rest (267 ps) is left
for the channel wire and the clock skew between the two blocks. A
partition's SDC therefore puts 578 ps outside on each such port. The
specification derives this in section Timing budgets.

.. table:: Partition port budgets

   ================================== ========================= ================= ===============
   ports                              width                     outside, func     outside, shift
   ================================== ========================= ================= ===============
   ``chain0_in``, ``chain1_in``       139 each                  578 ps            6.5 ns
   ``chain0_out``, ``chain1_out``     139 each (level)          578 ps            6.5 ns
   ``result0_out``, ``result1_out``   97 each (adjacency)       578 ps            6.5 ns
   ``tbl_*`` (table port)             1 to 128                  578 ps            6.5 ns
   ``ecc_*`` (SEC-DED events)         4 (level), 2 (adjacency)  578 ps            6.5 ns
   ``rst_n``                          1                         311 ps            3.5 ns
   ``scan_in``, ``scan_out``          5 each                    200 ps            6.5 ns
   ================================== ========================= ================= ===============

The top drives each partition's ``rst_n`` from a flip-flop beside the
partition's north edge. Only 311 ps stands outside on that port, and the
partition keeps 578 ps to spread the reset over its flip-flops.

Clocks
------

.. table:: Clocks

   ============ ============== ============ ===============================
   clock        function mode  shift mode   relation
   ============ ============== ============ ===============================
   ``clk``      888.889 ps     10 ns        asynchronous to ``apb_pclk``
   ``apb_pclk`` 10 ns          10 ns        asynchronous to ``clk``
   ============ ============== ============ ===============================

Setup uncertainty is 25 ps in both revisions. Hold uncertainty is 5 ps in
A0 and 10 ps in B0. Cells and nets take 5% derates, and the SRAM macros
take 10% because their Liberty has only a typical view. Each level that
crosses between the clocks passes a two-stage synchronizer. The held
command and read data are bounded by one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and have no hold check, as the
specification describes in section Timing budgets.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The limits are 350 ps of insertion from a partition clock pin and 595 ps
from the top's source, with 80 ps of skew inside a partition and 100 ps
across the hierarchy. Skew counts every sink, SRAM clock pins included.
All figures are at SS unless a corner is named.

.. table:: Measured clock trees

   ================= =========================== ============= ========================= =========================
   block             run                         insertion     skew, SRAM pins counted   other figures
   ================= =========================== ============= ========================= =========================
   ``nhr_level``     level_route_6, sign-off     343.9 ps to   79.8 ps (264.1 to         register skew 47.3 ps,
                     level_signoff_10            the latest    343.9 ps)                 clock-pin transition
                                                 of 3,410                                34.6 ps at TT, latency
                                                 sinks                                   167.3 to 224.6 ps at FF
   ``nhr_adjacency`` adjacency_route_14,         421.2 ps,     77.9 ps (343.3 to         clock-pin transition
                     sign-off adj_signoff_9      missed        421.2 ps)                 45.3 ps at TT, latency
                                                                                         200.6 to 273.8 ps at FF
   ``wewak_nhr``     top_route_3, sign-off       642.6 ps from 87.3 ps (555.3 to         clock-pin transition
                     top_signoff_5, flat timing  the source,   642.6 ps) across the      38.5 ps at TT
                                                 missed        hierarchy
   ================= =========================== ============= ========================= =========================

The level's insertion, skew and fast-corner latency come from
``scripts/check_targets nhr_level`` on the database that level_signoff_10
signed off, its clock-pin transition from that sign-off run, and its
register skew from the final stage's report. The skew with the SRAM clock
pins is 0.2 ps inside its 80 ps target.

The adjacency's figures come from ``scripts/check_targets nhr_adjacency``
on the final database of adjacency_route_14 and its clock-pin transition
from sign-off adj_signoff_7 (adj_signoff_9 signed off the same tree). Its
tree is balanced by threshold flavour on the global routes and again on
the routed tree, and the repair rounds after routing slow the worst
capture clocks by flavour, which keeps the skew inside 80 ps but leaves
the latest register 71 ps past the 350 ps limit. Plan for an adjacency
insertion of 421 ps. The top's figures come from ``scripts/flat_timing`` on the
final databases of top_route_3 and its partitions.

The top's tree runs along the north strip and down each channel to the
partition clock pin at the middle of the partition's west edge. Its share
of the 595 ps insertion budget is 595 ps less the slowest partition's own
insertion. With the adjacency at 421.2 ps that share is 174 ps, and the
feeds take about 220 ps to the adjacency's pin, so the flat insertion
misses by 47.6 ps. Skew across the
hierarchy must stay within 100 ps.

Scan and resets
---------------

Every flip-flop is an ASAP7 ``SDFH`` scan flip-flop. Chains stay in one
clock domain, hold at most 1,000 flip-flops, and each runs from its own
``scan_in`` port to its own ``scan_out`` port. No chain ends on a
synchronizer's first stage.

.. table:: Scan chains

   =================== ======== ============ =====================================
   block               chains   clock        flip-flops per chain
   =================== ======== ============ =====================================
   ``wewak_nhr``       0, 1     ``clk``      589 each (top_route_2)
   ``wewak_nhr``       2        ``apb_pclk`` 433 (top_route_2)
   ``u_level_service`` 3 to 7   ``clk``      680 or 681 (level_route_6)
   ``u_level_tunnel``  8 to 12  ``clk``      as the service level
   ``u_level_lsp``     13 to 17 ``clk``      as the service level
   ``u_level_lag``     18 to 22 ``clk``      as the service level
   ``u_adjacency``     23 to 27 ``clk``      at most 1,000
   =================== ======== ============ =====================================

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]`` of the top. A
partition's own chains 0 to 4 are chains 3 to 7 of the top for the service
level, and so on in chain order.

In shift mode ``scan_en`` and ``test_mode`` are both held at 1 and both
clocks run at 10 ns. ``scan_en`` selects the scan input of every flip-flop,
and ``test_mode`` opens every clock gate through its test enable. Both
must be 0 in function mode, and sign-off proves the netlists equivalent to
the RTL with ``scan_en`` at 0.

The ``SDFH`` drives only an inverted output (QN), so the data inverts at
every stage of a chain. Build your patterns from the chain order file of
the final netlist, not from the port order:

.. table:: Chain order files

   ========================================= ==================================================
   file                                      order
   ========================================= ==================================================
   ``build/PARTITION/scan_chains_cts.json``  partitions after the clock stage, reordered by
                                             clock leaf, which is the order of ``final.v``
   ``build/PARTITION/scan_chains.json``      partitions after global placement, stitched by
                                             location, superseded by the file above
   ``build/wewak_nhr/scan_chains.json``      the top, stitched by location and not reordered
   ========================================= ==================================================

Each file lists, for every chain, its index, clock, ``scan_in`` and
``scan_out`` port, length and flip-flops in shift order.
``scripts/scan_shift_sim NETLIST CHAINS`` shifts a pattern through every
chain of a netlist. CI runs it on the level's placed netlist with
``scan_chains.json``.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins, and flip-flops
reset synchronously. ``rst_n`` passes a three-stage synchronizer in the
``clk`` domain and a register pipeline to each partition's ``rst_n``.
``apb_presetn`` passes a two-stage synchronizer in the ``apb_pclk``
domain. Each pin is bounded to one ``clk`` period up to its first
synchronizer stage and has no hold check.

.. table:: Minimum reset lengths

   =============== ===================================================
   reset           minimum length
   =============== ===================================================
   ``rst_n``       64 ``clk`` cycles and 4 ``apb_pclk`` cycles
   ``apb_presetn`` 4 ``apb_pclk`` cycles and 8 ``clk`` cycles
   =============== ===================================================

A core reset takes effect at the sixth ``clk`` edge after ``rst_n`` falls,
and requests are taken again from the sixth edge after it rises. An
upstream that starts eight edges after the rise is always served. Table
contents survive a core reset and are unknown after power-up. The
specification derives the lengths and describes each reset alone in
section Resets.

Supply pins and IR drop
-----------------------

Each partition has M1 rails with M2 followpins, M5 vertical and M6
horizontal straps, and M5 straps over each SRAM joined to its M4 supply
pins. The partition's supply pins are its M6 straps. The adjacency has a
second set of M5 straps halfway between the first, because its spine
carries the densest logic of any partition.

The top adds M7 vertical straps joined to the partitions' M6 straps, and
an M8 and M9 mesh. M8 and M9 carry only power, and the top's supply pins
are on M9. You feed each rail through bump pads 16 um wide on a 50 um
pitch, over the M9 straps.

The 3% static drop limit is shared as 2.25% in the top and 0.75% in each
partition, because the drops add. IR analysis is static, with ideal
supplies at the block's supply pins, and adds 2.0 mW for each 256x64 SRAM
and 3.5 mW for each 256x128 SRAM.

.. table:: Static IR drop (estimates)

   ================= ======== ============================ ==========================================
   block             limit    measured                     run
   ================= ======== ============================ ==========================================
   ``nhr_level``     0.75%    0.529%                       level_signoff_22 (level_route_13)
   ``nhr_adjacency`` 0.75%    0.266%                       adj_signoff_9 (adjacency_route_14)
   ``wewak_nhr``     2.25%    0.944%                       top_signoff_5 (top_route_3)
   ================= ======== ============================ ==========================================

The adjacency's grid has a second set of M5 straps (run record Adjacency
power grid). Where the router left a signal wire in violation beside a
strap via stack, the fill stage takes that stack out if its rail keeps
other stacks: one VDD stack on adjacency_route_14, with the drop at
0.266% in adj_signoff_9.

SRAM models
-----------

The ``fakeram_256x64`` and ``fakeram_256x128`` macros come with a typical
Liberty view and a LEF abstract only:

- Their timing is the typical view at every corner, with a 10% derate.
  The 218 ps clock to output becomes 240 ps at SS.
- They have no layout. In the GDS their cells are empty black boxes, and
  DRC and LVS take them as their LEF pins.
- Their power is what Liberty states plus the 2.0 and 3.5 mW above.

Every timing, power and IR figure in the design therefore rests on these
models and is an estimate. Their inputs need about 50 ps of hold at every
corner. Their clock pins are scheduled 30 to 40 ps ahead of the mean
register arrival, and every SRAM input is driven through the address and
write multiplexer, so that hold is met mostly without buffers. The
project's skew target counts the SRAM clock pins with the registers, so
the adjacency's fill stage narrows the spread of all its clock sinks by
threshold flavour on the routed tree (``flow/scripts/clock_spread_flavour.tcl``). When you
replace the models with real views, you must time the block again with
them.

B0 stepping
-----------

B0 keeps the A0 layout and adopts tighter reliability limits.

.. table:: A0 and B0 limits

   ========================= ====== ======
   limit                     A0     B0
   ========================= ====== ======
   hold uncertainty          5 ps   10 ps
   setup uncertainty         25 ps  25 ps
   data transition           180 ps 120 ps
   ========================= ====== ======

B0 is an ECO on each routed A0 database. Make applies the constraint patch
in ``eco/`` to copies of the A0 SDC files and runs the ECO stage, fill,
final views and GDS under ``build/b0/BLOCK``:

.. code-block:: shell

   make b0-nhr_level
   make eco-count
   make signoff-b0

``make b0-BLOCK`` runs one block, and the top's ECO reads the B0 views of
both partitions (``make abstract-b0-PARTITION``). At most 4% of the
instances of each block may be added, resized or moved, no flip-flop may
be added, and the clock tree, SRAMs, pins and outline stay frozen.
``make eco-count`` counts the changes against A0. Each block has its own
B0 sign-off configuration, with the same locked limits, a frozen table and
the B0 clock entries.

The ECO's rounds follow each block's routing. On the level it runs three
rounds: the first repairs transition, hold (with the HB delay cells
allowed) and setup on sign-off's A0 parasitics, and the second and third
extract the previous round's result and size only, or split the nets of
drivers that are already the largest of their family, so that no net
loses its parasitics. The adjacency and the top begin with a round by
threshold flavour alone on the A0 database, size drivers before they
split nets in their first sizing round, whose route is a whole route of
every signal net, and end with a round by flavour alone on the last
extraction (``flow/scripts/b0_flavour.tcl``); the top sizes twice more in
between, routed incrementally. A split of a net driven or loaded by a
partition or an SRAM is placed from the block's own pin. The top's fill
stage keeps at each partition input the hold slack that the partition's
timing view leaves out (5% of the partition's clock tree path,
``flow/scripts/partition_hold.tcl``), in A0 and in B0.

Results by block (the run record B0 hold and transition ECO gives the
details):

- ``nhr_level``: b0_level_15 on level_route_13 changed 1.34% of the
  instances by sign-off's count, with no new flip-flop;
  level_b0_signoff_11 gives SIGNOFF PASS with setup +7.0 ps at SS, hold
  +5.0 ps at FF and no pin over 120 ps (the flow's own final timing reads
  the worst at 119.9 ps, so there is no margin).
- ``nhr_adjacency``: b0_adjacency_3 changed 523 instances (2.66%) and
  passes setup and hold, but its whole route left 130 pins over 120 ps
  (adj_b0_signoff_2, SIGNOFF OPEN on electrical). Its sizing round now
  keeps the wires of untouched nets near the limit through that route
  (``flow/scripts/b0_held_route.tcl``); no run of it has reached its end.
- ``wewak_nhr``: see the README for the latest run.

Hand-off views
--------------

``make handoff`` builds the views of both revisions of every block and
collects into ``build/handoff/REVISION/BLOCK`` the GDS, abstract LEF,
Liberty view of each corner (each written in a session of its own),
netlist, sign-off's SPEF of each corner, the SDC of each mode, sign-off's
setup and hold reports at SS and FF in both modes and its static IR
reports, with a manifest of SHA-256 sums. It needs the sign-off runs of
both revisions (``make signoff``) and fails, naming each file, when any is
missing; it has not yet collected a complete set: the adjacency's B0 is
not signed off, and a ``make`` of the views at one thread count would
build again the blocks whose stamps carry another (the README says which
counts each block was built at).

.. list-table:: Views of each block
   :header-rows: 1

   * - view
     - path
     - target
     - note
   * - GDS
     - ``build/BLOCK/final.gds``
     - ``final-BLOCK``
     - the top's GDS contains the partitions' GDS, and the SRAMs are empty cells
   * - DEF, database
     - ``build/BLOCK/final.def``, ``build/BLOCK/final.odb``
     - ``final-BLOCK``
     -
   * - netlist
     - ``build/BLOCK/final.v``
     - ``final-BLOCK``
     - scan chains stitched
   * - SPEF
     - ``build/BLOCK/final.spef``
     - ``final-BLOCK``
     - one extraction for every corner
   * - LEF
     - ``build/PARTITION/PARTITION.lef``
     - ``abstract-PARTITION``
     - every layer that the block uses is obstructed over the block
   * - Liberty
     - ``build/PARTITION/PARTITION_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``abstract-PARTITION``
     - one corner a session, clocks propagated, no port drivers
   * - SDC
     - ``constraints/BLOCK_func.sdc``, ``constraints/BLOCK_shift.sdc``
     - none
     - the repository's files, which source ``/opt/signoff/sdc.tcl``

The platform has one set of extraction rules, so the same SPEF serves the
slow and the fast corner. Sign-off writes its own parasitics of each
corner to ``build/signoff/BLOCK/parasitics/`` (``SS.spef``, ``TT.spef``,
``FF.spef``). The partitions' Liberty arcs hold the block's own clock
latency, and the LEF lets the top route across a partition on M7 only.

The abstract stage is defined for the top as well
(``make abstract-wewak_nhr``), but it has not been run, so the build tree
holds no LEF or Liberty of ``wewak_nhr``. The SDC files take their budget
references from ``at_mean_arrival``, which ``/opt/signoff/sdc.tcl``
defines, so you need that file, or an equivalent procedure, to read them.
B0 views have the same names under ``build/b0/``, with the patched SDC in
``build/b0/constraints/``.
