Design review
=============

The plan was reviewed against the requirements before design work began. Each
row is a fault that a reviewer showed with a concrete case, the change that
closed it, and the test or run that must show it closed. Rows D1 and D2 come
from a second reading of the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The latency count left out the macro's own read cycle. Counted again,
       a level took 11 cycles and a request 54, against limits of 10 and 48.
     - Each macro read is a cycle of its own. The seed-free part of the hash
       moves into C1 to C3, and the multiply and the base addition share C5,
       so a level takes 9 cycles and a request 45.
     - Bench figure ``latency_cycles`` (goal 48 at most), the per-level
       latency check, and slow-corner placed timing of C4 and C5.
   * - R2
     - high
     - An APB reset during a command cleared the request while the core still
       waited for an idle slot. The next command took the old acknowledge as
       its own, so a read returned the old word and a write was lost.
     - Busy is request OR acknowledge OR the core's active level. A core that
       sees the request fall finishes without acknowledging, and no command
       is accepted until active falls.
     - Bench run ``reset_apb``: ``apb_presetn`` in each phase of a command,
       then a new command whose result is checked.
   * - R3
     - high
     - Liveness words were gated on their write and reset synchronously, so
       the reset never saw a clock edge and dead next hops stayed dead.
     - Every gated register with a reset takes reset OR load as its gate
       enable.
     - Bench run ``reset_core`` (marks next hops dead, resets, checks the
       primary port) and the four-state reset simulation.
   * - R4
     - medium
     - The core entered reset about 20 ns before the APB side saw it, and a
       ``CMD`` in that window ended OKAY with the core in reset.
     - ``CMD`` holds ``PREADY`` low until the core domain has accepted it or
       reported reset.
     - Bench run ``reset_core``: ``rst_n`` in each ``apb_pclk`` cycle around a
       ``CMD``, and an access in the first cycle after the reset.
   * - R5
     - medium
     - A ``CMD`` to a missing partition or table raised a request that nobody
       answered, and busy stayed set until a core reset.
     - ``CMD`` decodes ``ADDR`` first and ends with PSLVERR and no effect on
       any unknown partition, table or word.
     - Bench run ``apb`` over every invalid ``ADDR`` class, each followed by a
       valid command.
   * - R6
     - medium
     - One corrected bit per lane could not carry a group and a slot
       correction in the same cycle, so the counter lost one.
     - One event bit for each table of each lane, and counters that add up to
       four events a cycle.
     - Bench run ``ecc`` with two corrections placed in one cycle.
   * - R7
     - medium
     - ``WDATA`` and ``ADDR`` stayed writable while a command ran, so the two
       lane copies could get different words with valid check bits.
     - The ``CMD`` write copies operation, address and data into command
       registers that hold until the command ends.
     - Bench run ``apb``: ``WDATA`` and ``ADDR`` rewritten while busy, then
       both lane copies read.
   * - R8
     - medium
     - The four levels are one netlist, so a drop in the tunnel level looked
       like one in the service level.
     - The stage field counts the levels passed without a drop.
     - Bench run ``drops`` with a cause placed in each level and in the
       adjacency.
   * - R9
     - medium
     - Four chains of 800 flip-flops could not hold a partition of about
       3,350 flip-flops.
     - Chains hold at most 1,000 flip-flops and their count follows from the
       first synthesis: five in each partition and three in the top.
     - Scan shift simulation through every chain, and the floorplan and scan
       check in CI.
   * - R10
     - high
     - The top's width added up to 381 um against an outline of 380 um.
     - The top's outline is derived from the partitions' outlines after the
       first synthesis, with spare room.
     - Floorplan and scan check in CI (channels of 12 um at most, outline
       holds every partition).
   * - R11
     - medium
     - Macro clock pins 60 ps early plus register skew broke the 80 ps skew
       limit once macro pins count, and left about 9 ps of B0 hold.
     - Skew counts every sink. Macro pins run 30 to 40 ps early, register
       skew stays near 40 ps, and every macro input has a cell after its
       register. Hold at FF is judged flat with the B0 uncertainty.
     - The insertion-delay and skew script with macro pins counted, and flat
       timing at FF with 10 ps hold uncertainty.
   * - R12
     - medium
     - A clock pin on the north edge of a 350 um partition gave a tree span
       of 380 um and an insertion delay close to the 350 ps limit.
     - The partition clock pin sits on the west edge at mid-height, fed down
       the channel, which cuts the span to about 240 um.
     - The insertion-delay script on each partition and on the top.
   * - D1
     - high
     - A core reset after the core accepted a ``CMD`` but before the APB side
       saw the acceptance ended ``CMD`` with PSLVERR, which promises no
       effect, while lane 0 had already been written.
     - The crossing gained a go step. The core starts an operation only after
       the APB side has completed ``CMD`` with OKAY and raised go, so PSLVERR
       always means no effect. A reset after OKAY sets ``STATUS.aborted``.
     - Bench run ``reset_core`` with ``rst_n`` in each ``apb_pclk`` cycle
       around a ``CMD``, reading both lane copies afterwards.
   * - D2
     - medium
     - A hash of the form P(signature) XOR K(seed) meets the plan's rule, yet
       every flow that took one member of a two-slot group takes the same
       member of the next two-slot group, whatever the seeds.
     - The seed sets a multiplier of the upper half of the mixed signature
       in GF(2^32), and two seeds differ by a non-zero field element, so
       the hashes of two levels with different seeds are independent.
       Three Feistel rounds follow the product, since the products of any
       three seeds are linearly tied and a third level would otherwise
       follow the first two.
     - Bench run ``distribution``: the joint choice of every pair, every
       three and all four levels on ten paths with patterned and random
       seeds is checked against the product of the levels' member shares.
