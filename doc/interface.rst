Wewak-NHR interface
===================

This document gives what is seen at the ports and registers of ``wewak_nhr``,
and the outcome wherever two requests meet on one address or resource. Field
layouts, the hash, the SEC-DED code and the drop rules are in the
specification, sections Data formats to Lookup pipeline.

Ports
-----

.. table:: Top-level ports

   =============================== ===== ====== ======= =====================================
   port                            dir   width  clock   meaning
   =============================== ===== ====== ======= =====================================
   ``clk``                         in    1              core clock, 888.889 ps
   ``rst_n``                       in    1      async   core reset, active low
   ``req0_valid``, ``req1_valid``  in    1      clk     a request on lane 0 or 1
   ``req0_data``, ``req1_data``    in    150    clk     request: key, group, tag
   ``res0_valid``, ``res1_valid``  out   1      clk     a result on lane 0 or 1
   ``res0_data``, ``res1_data``    out   96     clk     result
   ``apb_pclk``                    in    1              APB clock, 10 ns
   ``apb_presetn``                 in    1      async   APB reset, active low
   ``apb_psel``                    in    1      pclk    APB4 select
   ``apb_penable``                 in    1      pclk    APB4 enable
   ``apb_pwrite``                  in    1      pclk    APB4 write
   ``apb_paddr``                   in    12     pclk    byte address
   ``apb_pwdata``                  in    32     pclk    write data
   ``apb_pstrb``                   in    4      pclk    byte strobes
   ``apb_pprot``                   in    3      pclk    ignored
   ``apb_prdata``                  out   32     pclk    read data
   ``apb_pready``                  out   1      pclk    transfer ends
   ``apb_pslverr``                 out   1      pclk    transfer failed
   ``scan_en``                     in    1      both    scan shift enable, 0 in operation
   ``test_mode``                   in    1      static  clock gates open, 0 in operation
   ``scan_in``                     in    28     both    chain inputs
   ``scan_out``                    out   28     both    chain outputs
   =============================== ===== ====== ======= =====================================

Both request lanes are valid-only and have no backpressure. A request is
taken at every rising edge of ``clk`` at which its valid is high, and gives
exactly one result on the same lane 45 cycles later: a request sampled at an
edge makes the result valid after the 44th edge that follows. Results leave
in request order within a lane. Between results a result port holds its last
data with valid low.

Scan chains 0 and 1 run in ``clk`` and chain 2 in ``apb_pclk``. Chains 3 to 7
are in the service level, 8 to 12 in the tunnel level, 13 to 17 in the LSP
level, 18 to 22 in the LAG level and 23 to 27 in the adjacency. Each chain
holds at most 1,000 scan flip-flops, and its data inverts at every stage.

Registers
---------

The register map and the operations are in the specification, section
Registers. The table below gives the reset values and what each field does
on access.

.. table:: Register fields

   ========== ======= ======== ====== ===========================================
   register   bits    field    reset  access
   ========== ======= ======== ====== ===========================================
   ``ID``     31:24   design   0x57   read only
   ``ID``     23:16   revision 0x01   read only
   ``ID``     15:0    depth    1536   ``LIVENESS_DEPTH``
   ``STATUS`` 0       busy     0      a command is running in either domain
   ``STATUS`` 1       aborted  0      the last accepted command was ended by a
                                      core reset; clears when a command is
                                      accepted
   ``STATUS`` 2       in reset ?      the core domain is in reset, as seen in the
                                      APB domain
   ``STATUS`` 3       corr.    0      the last table read corrected an error,
                                      and a liveness or counter read clears it
   ``STATUS`` 4       uncorr.  0      the last table read found an uncorrectable
                                      error, and a liveness or counter read
                                      clears it
   ``CMD``    2:0     op       --     write only; starts a command
   ``CMD``    3       raw      --     write only; no check-bit handling
   ``CMD``    31:4    --       --     ignored
   ``ADDR``   8:0     word     0      word address
   ``ADDR``   18:16   part.    0      partition
   ``ADDR``   22:20   table    0      table
   ``ADDR``   24      lane     0      lane of a table read
   ``WDATAn`` 31:0    data     0      write data
   ``RDATAn`` 31:0    data     0      data of the last read command. A read
                                      command sets every ``RDATA`` register,
                                      and those it does not fill read as zero.
   ========== ======= ======== ====== ===========================================

``STATUS`` bit 2 follows the core domain's reset through two ``apb_pclk``
stages, so its value right after an APB reset depends on the core domain.

Transfers
~~~~~~~~~

Every transfer except a ``CMD`` write takes the two cycles of APB4 (setup and
access) with ``PREADY`` high. A valid ``CMD`` write holds ``PREADY`` low in
its access phase until the core domain has accepted the command or reported
that it is in reset. At the rated clocks an accepted ``CMD`` waits exactly
three ``apb_pclk`` cycles with ``PREADY`` low. A ``CMD`` that is refused
because the core domain is in reset waits one to three cycles, and one cycle
when the APB domain already sees the core domain in reset (``STATUS`` bit 2
set). A ``CMD`` with an invalid operation or ``ADDR``, or while busy,
completes at once with PSLVERR.

.. table:: ``CMD`` outcomes

   ============================== ============ =========================================
   case                           response     effect
   ============================== ============ =========================================
   valid, not busy, core running  OKAY         the command runs; busy until it ends
   valid, not busy, core in reset PSLVERR      none
   invalid operation or ``ADDR``  PSLVERR      none
   busy                           PSLVERR      none; the running command goes on
   ============================== ============ =========================================

A command ends when ``STATUS.busy`` falls. A table write ends when both lane
copies are written, a read when ``RDATA`` and ``STATUS`` bits 3 and 4 hold the
word read. Software polls ``STATUS`` and reads ``RDATA`` once busy is low.

A table read or write waits for a cycle without a request on each lane that
it acts on. The upstream leaves at least one such cycle in every 64
consecutive cycles per lane. Without one the command stays busy. The lanes
wait independently, so each acts at most 63 ``clk`` cycles later than with
no lookups, and busy falls at most 11 ``apb_pclk`` cycles (110 ns) after the
edge that completes the ``CMD``.

Collisions
----------

.. table:: Requests that meet on one resource

   ======================================== ==========================================
   case                                     outcome
   ======================================== ==========================================
   table write and lookups in flight        A lookup that enters after busy has
                                            fallen sees the new word in both lanes. A
                                            lookup in flight during the write may see
                                            the old or the new word.
   the two lane copies during a write       Each lane writes in its own first idle
                                            slot, so for up to 63 cycles one
                                            lane may resolve with the new word and
                                            the other with the old. Both hold the new
                                            word when busy falls.
   liveness write and lookups               The word changes in one cycle for both
                                            lanes. A lookup that enters after busy
                                            has fallen sees the new value; one in
                                            flight may see either.
   table read and lookups                   The read takes an idle slot of the named
                                            lane and does not disturb lookups.
   counter read and SEC-DED events          The read returns the count at one cycle
                                            of the command; events after that cycle
                                            are not in it.
   counter clear and SEC-DED events         Events in the cycle of the clear are
                                            lost; later ones count from zero.
   ``CMD`` and a core reset                 PSLVERR when the reset is seen before the
                                            acceptance, with no effect. OKAY when the
                                            acceptance is seen first; the reset then
                                            ends the command, sets
                                            ``STATUS.aborted``, and a write may have
                                            reached one lane copy only. Software
                                            writes the word again.
   ``CMD`` and an APB reset                 The APB registers return to reset and the
                                            command ends in the core domain without
                                            an acknowledge. Busy stays set until the
                                            core domain is idle, and a ``CMD`` until
                                            then gets PSLVERR. A ``CMD`` in its wait
                                            when ``apb_presetn`` falls may still be
                                            accepted, and then runs to its end.
   back-to-back transfers                   Each transfer completes on its own. A
                                            ``STATUS`` read right after an OKAY
                                            ``CMD`` shows busy. ``ADDR`` and
                                            ``WDATA`` written while busy change only
                                            the next command.
   requests during a core reset             Dropped without a result. Requests are
                                            taken from the sixth ``clk`` edge after
                                            ``rst_n`` rises.
   ======================================== ==========================================

Resets
------

A core reset (``rst_n`` low for at least 64 ``clk`` cycles and 4 ``apb_pclk``
cycles) empties the lookup pipeline without results, clears the counters,
sets the liveness vector to all live and aborts a running command. Table
contents are kept. An APB reset (``apb_presetn`` low for at least 4
``apb_pclk`` cycles and 8 ``clk`` cycles) clears the registers and holds
``PREADY`` low while it lasts. The specification, section Resets, derives
both lengths.

Power-up
--------

Table contents are unknown after power-up. Before traffic, software writes
every group, slot and adjacency word that a lookup can reach, in both lanes
(table writes always write both). Words that no lookup reaches may stay
unwritten.
