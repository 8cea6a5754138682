Verification
============

The top-level testbench ``wewak_nhr_tb`` drives the two request lanes and the
APB port of ``wewak_nhr`` and checks every output against a reference model.
The model and the testbench were written from the specification and the
interface document, apart from the RTL, so that a misreading on either side
shows as a failing run. The partitions are tested where they stand in the top,
through its ports only.

Reference model
---------------

The package ``nhr_model`` (``tb/nhr_model.sv``) holds the model. Its class
``reference`` keeps its own copy of every group, slot and adjacency word of
both lanes, the liveness vector and the ten SEC-DED counters. It computes the
CRC-64 signature, the seeded level hash, the member selection, the SEC-DED
code and the walk through the four levels and the adjacency with every drop
cause, the stage field, the status bits and the stack packing. Its code is its
own: the signature is a sum of precomputed powers of x modulo the polynomial,
the level hash forms the whole carry-less product of the multiplier and the
upper half before it reduces it, highest term first, and takes each bit of
the Feistel round function from its own bit positions, and the check bits come
from masks built out of the Hamming positions. It shares no function with
``nhr_pkg``. When the model is built it computes the two examples of the
specification (section Level hash), and a wrong value stops the run with an
error.

The model's tables change only when the testbench has seen a command end, that
is when ``STATUS.busy`` reads low after an OKAY ``CMD``. A command that a reset may
have cut short is settled by reading both lane copies back raw and storing
what was read.

Checks in every run
-------------------

The testbench computes the expected result of each request when it offers the
request, and queues it for its lane. It then checks:

* every result against the head of its lane's queue, all 96 bits, so the tag,
  the order within the lane, every field and the status bits;
* the latency, which must be exactly 45 cycles for every result;
* that a result port holds its data while valid is low;
* that no result appears that was not requested, and none is missing;
* PREADY, PSLVERR and PRDATA on every ``apb_pclk`` cycle: PREADY high except
  in the access phase of a ``CMD`` write and during an APB reset, PSLVERR and
  PRDATA zero outside a completing cycle, PRDATA zero for a write or an error;
* no wait state on any register but ``CMD``, and none on a refused ``CMD``;
* the result of every command: the response, ``STATUS``, and ``RDATA``
  against the model for table, liveness and counter reads, and ``STATUS``
  bits 3 and 4 unchanged by a command that reads no table.

A table write under traffic must not meet a lookup that reads the same word,
because a lookup in flight may see either word. Before such a write the
testbench stops offering flows that read the word, waits 49 cycles for the
pipeline to empty of them, writes the word, and allows the flows again once
busy has fallen. Flows that enter from then on must see the new word in both
lanes. Liveness words are written the same way.

Resets follow the minimum lengths of the specification exactly: ``rst_n`` low
for 64 ``clk`` cycles (56.9 ns, which is longer than 4 ``apb_pclk`` cycles) and
``apb_presetn`` low for 4 ``apb_pclk`` cycles (40 ns, longer than 8 ``clk``
cycles). The testbench moves both edges of ``rst_n`` to the middle of the
``clk`` low phase, so that the edge counts of the specification are exact.
Every result due up to the fifth ``clk`` edge after ``rst_n`` falls must
appear, and from the sixth edge on the result valids must stay low. A request
sampled at the first to fifth edge after ``rst_n`` rises must give no result,
and one sampled from the sixth edge on must give its result. No output is
judged before a reset has acted, so runs also hold on a netlist that starts
from random state.

Running
-------

Verilator builds the testbench from the project root::

   verilator --binary --timing -Wno-fatal --top-module wewak_nhr_tb \
       rtl/nhr_pkg.sv rtl/*.sv tb/models/*.v tb/*.sv

The RTL also needs a model of the ASAP7 clock-gate cell ``ICGx1_ASAP7_75t_R``,
which the sign-off command supplies. Each run is one set of plusargs, with
``+period_ns`` for the ``clk`` period added last, for example::

   obj_dir/Vwewak_nhr_tb +test=reset_core +seed=3 +period_ns=0.888889

``+seed`` sets the random tables, keys and timing offsets (1 when absent). A
run passes when its last line is ``BENCH PASS``. Every failure prints a line
that starts with ``BENCH FAIL`` with the time, the ``clk`` cycle and the
expected and received values. A watchdog ends a run after 400 us of simulated
time.

The test steps are methods of a class inside the testbench module, so that
Verilator compiles each step once instead of inlining it at every call. That
class sets the reset and APB pins through a copy that a module process
applies, because Verilator wakes no logic on module variables that a class
method writes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Plusargs
     - What it covers
     - Review cases
   * - ``+test=workload``
     - A random graph of six groups a level, reachable words only, then both
       lanes offered a request every cycle for a window of 2,000 cycles, with
       the upstream's idle slots and the table writes outside it. Prints
       ``FIGURE lookups_per_cycle`` (results in the window over its cycles,
       2.000), ``FIGURE latency_cycles`` (45), and ``FIGURE window_start_ns``
       and ``FIGURE window_end_ns`` for the power window.
     - R1
   * - ``+test=tables +seed=2``
     - The data paths of every table first: in each table of each partition,
       a raw word and its complement at one index of each bank, read back raw
       from both lanes, and a word of random data bits (reserved bits
       included) written through the encoder and read back corrected and raw.
       Then twenty-four words rewritten under traffic with one idle slot in 64
       per lane: group seeds, counts, encap fields and valid bits, slot
       pointers, adjacency entries and unused words. Raw and corrected reads
       of both lanes under traffic.
     -
   * - ``+test=ecc``
     - Raw writes with a single error in a group, a slot and an adjacency word
       of every level, and double errors in others, then traffic. Checks the
       corrected and uncorrectable status bits, the drops, reads of the
       damaged words through ``CMD`` (data and ``STATUS`` bits 3 and 4), the
       counters and counter clear. Then a path of one four-slot group a level,
       whose entries and slots all carry single errors, gets a lookup every
       cycle on both lanes, so a group correction at C3 and a slot correction
       at C7 meet in every cycle of every level, four events a cycle. The
       run goes on until the four level counters saturate at 65,535. Last, a
       walk puts one error at every bit position of every decoder. Each level
       gets 64 groups of two slots, group *j* with an error at bit *j*, and
       16 slot words whose four slots all have an error at the word's own
       position (0 to 31), so that every slot position meets every bit. The
       LAG level's 128 slots lead to 128 adjacency entries in 64 words, with
       errors at bit *j* of entry 0 and bit (*j* + 32) mod 64 of entry 1 of
       word *j*. Half of the words of each table sit in bank 0 and the others
       at the same indices in bank 1, and reserved bits hold random data.
       Every entry has a backup, and entry *k* has its next hop in liveness
       word *k* mod ``LIVENESS_DEPTH``/32 at bit 13\ *k* mod 32. All liveness
       words are written with random values and read back, then with their
       complements, and in each of the two phases both lanes look up until
       every entry has been read in both. Every next hop is thus once live
       and once dead, and both the primary and the backup fields show.
       Corrected reads of the walk words through ``CMD`` cover every error
       position of the command decoders.
     - R6
   * - ``+test=liveness``
     - Every liveness word read right after reset. Next hops at
       ``LIVENESS_DEPTH`` minus 1, at ``LIVENESS_DEPTH``, at 2,047, at 0 and at
       31, with and without backup. Refused words at and past the depth, next
       hops marked dead (backup used, or dropped without backup), liveness
       writes under traffic, and the first and last words all dead while IDs
       at or above the depth stay live.
     -
   * - ``+test=drops``
     - Every drop cause of every level (a pointer of 512 or more only from
       level 1 on, because the request's group has nine bits), every drop
       cause of the adjacency, backup use, and undropped lookups. The run
       fails unless each cause was seen with its stage on both lanes. Words
       with single errors wait wherever a dropped lookup would read if a
       later stage processed it: the group word of its pointer in every later
       level, the adjacency entry of its pointer, the slots that an invalid or
       empty group addresses, and slots 0 to 7 where a slot past the table
       wraps. Results and counters must match the model, so no such read may
       set the corrected bit or count an event.
     - R8
   * - ``+test=apb``
     - ``ID``, ``STATUS``, ``ADDR`` and ``WDATA0`` to ``WDATA3`` with random
       byte strobes, writes to read-only registers, a read of ``CMD``, offsets
       outside the map, transfers back to back and with idle cycles. Table,
       liveness and counter-clear commands must leave ``RDATA`` and
       ``STATUS`` bits 3 and 4 as the last read set them. 48
       refused commands (operations 6 and 7, every invalid partition and table
       class, liveness words at and past the depth), each followed by a valid
       command, then every known word read back in both lanes. For each of
       the nine tables, a write under traffic with the idle slots of both
       lanes held back: a ``CMD`` while busy, ``ADDR`` and ``WDATA``
       rewritten, one lane's idle slots freed, busy still set 150 cycles
       later, then the other lane freed. Both lane copies of the written word
       and of the word that the rewritten ``ADDR`` names are read afterwards.
     - R5, R7
   * - ``+test=reset_core +seed=3``
     - Next hops marked dead and a counted error, then ``rst_n`` in
       mid-traffic, ``STATUS`` bit 2 during it, an APB read and a ``CMD`` in
       the first cycle after it, counters zero and all next hops live. Then
       ``rst_n`` in each of 20 ``apb_pclk`` cycles from 30 ns before a table
       write's ``CMD`` to 170 ns after it, with idle slots held back for 80 ns
       so that the reset also falls while the write waits for an idle slot and
       while the acknowledge rises and falls. ``CMD`` must end with PSLVERR
       and both copies old, OKAY with ``STATUS.aborted`` and each copy old or
       new, or OKAY with both copies new. A reset asserted 10 ns or more before
       ``CMD`` must give PSLVERR.
     - R3, R4, D1
   * - ``+test=reset_apb +seed=4``
     - ``apb_presetn`` in 20 points of a write or a read command, from its
       setup to 160 ns after it, with traffic whose results must all arrive.
       An APB read in the first cycle after the reset, every register back to
       zero, a ``CMD`` while the old command ends in the core, then a read of
       another word whose data must be that word's, and both copies of the
       written word equal.
     - R2
   * - ``+test=reset_both +seed=5``
     - The first reset of both domains at the minimum length from the
       power-up state, then six rounds of both resets together at random
       points of traffic, dead next hops, counted errors and a write in
       flight. Checks the first APB cycle after the reset, ``STATUS``,
       registers, counters, liveness and both lane copies.
     - R3
   * - ``+test=distribution``
     - Ten paths of four levels with patterned and random seeds, at two to
       four, 16, 64 and 255 members a level, and about 12,000 flows with
       random keys on each path. Every pair of levels of a path must choose
       its members with the product of the two levels' member shares, and
       every three and all four levels of a path must choose independently
       as well (section Distribution run).
     - D2

The runs draw their tables, keys and timing from the seed, so no test input
files are kept. In the sign-off command's bench check the ten runs together
take 14 to 15 s of simulation on the RTL, about 3 s of it in the ``ecc`` run
and about 4 s in the ``distribution`` run.

Distribution run
~~~~~~~~~~~~~~~~

The distribution run checks that levels in series choose their members
independently. For a correct hash the flows that take index *i* of one level
and index *j* of another are a share *p*\ :sub:`i` *q*\ :sub:`j` of all
flows, where the share of an index is the fraction of the 65,536 values of
``H[31:16]`` that the member selection maps to it. Three or four levels
take the product of all their shares in the same way. Pairs alone cannot
show a hash that makes one level a function of two others, because every
pair of the three is then independent while the flows that took given
members of two levels do not spread over the third by its shares. The run
therefore judges pairs and series of three and four levels.

Each path has one root group and, on each later level, one group for each of
up to four members of the level above. The groups of a level share one seed
and one slot range, so the member that a flow takes on a level depends on its
hash alone. Their encap indices and the eight adjacency entries under the LAG
slots make the member choices visible in the results, which are checked
against the model as in every run. Paths with the same LAG member count share
one LAG slot range, since its slots lead to the same entries. The flows go to
the ten paths at random, about 12,000 to each, and the run fails when a
path counts fewer than 9,000.

.. table:: Paths of the distribution run

   ==== ============== ===========================================================
   path members        seeds, service to LAG
   ==== ============== ===========================================================
   0    4 a level      0x000000, 0x000001, 0x000002, 0x000003
   1    4 a level      0x000000, 0xFFFFFF, 0x555555, 0xAAAAAA
   2    2 a level      0x000001, 0x000002, 0x000003, 0x000004
   3    16 a level     0x000010, 0x000020, 0x000030, 0x000040
   4    64 a level     0x000001, 0x000002, 0x000003, 0x000004
   5    255 a level    0x000000, 0xFFFFFF, 0x555555, 0xAAAAAA
   6    2, 3, 4, 3     four random seeds
   7    16 a level     four random seeds
   8    64 a level     four random seeds
   9    255 a level    four random seeds
   ==== ============== ===========================================================

All six pairs of levels of every path are judged, 60 pairs in all. The tests
depend on the member counts of the pair.

.. list-table:: Tests of one pair of levels
   :header-rows: 1
   :widths: 22 48 30

   * - Members a level
     - Test
     - Tolerance
   * - up to 4
     - every joint count against its expected count, *N p*\ :sub:`i`
       *q*\ :sub:`j` for *N* flows on the path
     - 4.75 standard deviations of the binomial spread
   * - more than 4, equal counts
     - chi-square of an 8 by 8 grid of index ranges
     - 131.7 (63 degrees of freedom)
   * - more than 4, equal counts
     - chi-square of the index difference modulo the member count
     - 375.9 for 255 members, 131.7 for 64, 57.3 for 16
   * - more than 4, equal counts
     - flows with the same index on both levels
     - 4.75 standard deviations of the binomial spread

Every path is also judged on its four sets of three levels and on all four
levels, 50 sets in all. For each choice of the earlier levels of a set, the
flows must split over the last level by that level's shares. The chi-square
of a set sums these splits over every earlier choice, with ``P * (K - 1)``
degrees of freedom for *P* earlier choices and *K* choices on the last
level. Levels of up to four members are judged by member. Larger levels are
judged by four index ranges of equal width, each with the sum of its
members' shares. On the paths of 16 to 255 members every set is judged by
index difference as well. The difference between the indices of each two
successive levels of the set, modulo the member count, is taken in four
ranges, and the last difference must split for each choice of the earlier
ones as independent levels make it. Its expected shares are summed from the
member shares over every index of every level.

.. list-table:: Tests of three and four levels
   :header-rows: 1
   :widths: 30 30 20 20

   * - Set
     - Judged by
     - Degrees of freedom
     - Limit
   * - three levels of up to 4 members
     - member
     - 4 to 48
     - 35.2 to 110.0
   * - four levels of up to 4 members
     - member
     - 8 to 192
     - 43.9 to 300.0
   * - three levels of 16 to 255 members
     - index range, index difference
     - 48, 12
     - 110.0, 51.8
   * - four levels of 16 to 255 members
     - index range, index difference
     - 192, 48
     - 300.0, 110.0

A run prints one line for each pair and set, with the path, levels, seeds,
members, and the counts or the statistic against its limit. A set's line
also gives the earlier choice whose split deviates most, with its counts and
expected counts.

Every test allows 4.75 standard deviations, which a normal variable exceeds
on one side about once in a million. A joint count and a same-index count
must lie within 4.75 standard deviations of the binomial spread around their
expected count. A chi-square limit for *f* degrees of freedom is the point
that a chi-square exceeds as rarely, by the approximation of Wilson and
Hilferty::

   limit = f * (1 - 2 / (9 f) + 4.75 * sqrt(2 / (9 f)))^3

For 48 degrees of freedom this gives 110.0, and for 192 it gives 300.0. A
split sum behaves as a chi-square only while every cell expects enough
flows, so the run stops with a bench error when a cell would expect fewer
than 10 flows. The smallest expectation in the run is about 47 flows, in the
sets of four levels. A multinomial simulation of split sums of 8,000 and
12,000 flows, with 400,000 draws each at 4, 48 and 192 degrees of freedom,
exceeded the limits for 3 to 4 standard deviations at 0.6 to 1.4 times the
rate of the normal tail.

With about 12,000 flows a path, a correct hash exceeds the bound of a joint
count with a chance of 2.0 to 2.5 in a million and that of a chi-square with
a chance of 1.0 in a million. A same-index count has a small expected count
at many members (750, 188 and 47 flows at 16, 64 and 255 members), which
skews it, so its chance is 2.5, 2.8 and 7.4 in a million. Over the 457
tests of a run (269 joint counts, 108 tests of large pairs and 80 of sets) a
correct hash fails with a chance of about 0.1%. The random seeds follow
``+seed``, so you can repeat the run with other random paths by giving
another seed.

Mutants
-------

The sign-off command also judges the testbench by mutants. It draws 30 from
all modules and 20 from control logic, each a single bit of an operator,
condition, constant or register inverted or stuck, or a lost reset, and
counts a mutant as caught when a run fails or hangs. The bars are 26 of 30
and 14 of 20. Each configuration draws its own mutants, and the partitions
are mutated where they stand in the top. The runs below are on the RTL and
testbench of commit 8589aef, each started from the project root as::

   signoff run signoff/CONFIG.toml --only lock,design,bench,coverage,mutants -j 2 --out OUT

.. list-table:: Mutant runs on 8589aef
   :header-rows: 1
   :widths: 22 18 30 30

   * - Configuration
     - Run
     - All modules
     - Control logic
   * - ``nhr_adjacency``
     - mut_adj_2
     - 28 of 30 (1 judged equivalent and redrawn)
     - 19 of 20 (1 judged equivalent and redrawn)
   * - ``nhr_level``
     - mut_level_2
     - 29 of 30 (1 set aside and redrawn)
     - 17 of 20
   * - ``wewak_nhr``
     - mut_top_2
     - 30 of 30
     - 18 of 20

The command sets a mutant aside without proof, and draws another, when all
it changes is a macro's idle pins, reads that no output uses, the order of
words or scan mode, and it redraws a mutant that it proves equivalent.

Every survivor changes a macro enable or a register load whose result no
port shows. They stay listed as misses of the testbench.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 12 10 36 42

   * - Run
     - Mutant
     - Change
     - Why no port shows it
   * - mut_adj_2
     - 18
     - ``a1_pointer[9]`` stuck at 1 in ``bank1_enable`` of lane 0
     - Every lookup read of lane 0 also enables bank 1. The bank select
       after the macros takes the bank that the pointer names.
   * - mut_adj_2
     - 19
     - ``command_write`` stuck at 0 in ``u_table.liveness_read``
     - A liveness write also loads the liveness read register and raises
       ``tbl_done`` one cycle later. The command engine takes read data from
       a read only, and the extra cycle falls inside the command's busy time.
   * - mut_adj_2
     - 105 (control)
     - ``a1_status[0]`` (drop) stuck at 0 in ``lookup_read`` of lane 1
     - A lookup that arrives dropped enables a bank. A2 checks the drop bit
       again and does not load the word.
   * - mut_level_2
     - 29
     - ``c5_chain[132]`` (drop) stuck at 0 in ``c5_read`` of lane 1
     - A lookup dropped before C5 enables a slot bank. C6 loads the slot
       word only for a lookup that was not dropped.
   * - mut_level_2
     - 91 (control)
     - ``tbl_req`` inverted as the load condition of ``u_table.command_lane``
     - The register loads in every cycle but the request. The command engine
       holds ``tbl_lane`` for the whole command, so the register holds the
       right lane before the read data is selected.
   * - mut_level_2
     - 104 (control)
     - ``m1_chain[132]`` (drop) stuck at 0 in ``m1_live`` of lane 1
     - The group word register loads for a dropped lookup. No later stage
       uses the word of a dropped lookup.
   * - mut_level_2
     - 108 (control)
     - ``c1_chain[132]`` (drop) stuck at 0 in ``c1_read`` of lane 1
     - A lookup that arrives dropped enables a group bank. C2 checks the drop
       bit again and does not load the word.
   * - mut_top_2
     - 103 (control)
     - ``~pointer_drop`` stuck at 1 in ``lookup_read`` of the adjacency's
       lane 0
     - A lookup whose pointer is 1,024 or more enables a bank. The pointer
       check sets its drop bit at A1, so A2 does not load the word.
   * - mut_top_2
     - 104 (control)
     - ``~command_write`` stuck at 1 in ``fetch`` of the tunnel level's
       ``u_table``
     - A table write also loads the level's ``tbl_rdata``. The command
       engine takes read data from a read only.

What the runs leave out
-----------------------

* Scan shift and ``test_mode``. They stay at zero here, and the scan shift
  simulation covers them.
* A lookup that meets a table write in flight. The testbench keeps such
  lookups apart from the written word, so it never observes which of the two
  words a lookup in flight takes.
* A counter read while SEC-DED events arrive. Counters are read only after
  the lookups that count have left the pipeline.
* ``STATUS`` bits 3 and 4 after liveness and counter reads, which the
  specification defines for table reads only, and offsets that are not a
  multiple of four.
* ``LIVENESS_DEPTH`` other than the 1,536 that ``nhr_pkg`` sets, although
  the testbench reads the depth from ``ID`` and needs no change for another
  value.
* The macro enable rule of the specification (section Memories, Macro
  enables) and read-data registers that load when nothing reads. A dropped
  lookup that enables a macro, a lookup that also enables the other bank,
  and a table port that loads its read data on a write all leave every port
  unchanged, because the lanes check the drop bit again before they use a
  word or count an event, and the command engine takes read data from a
  read only. Nor does the testbench watch the enables. The sign-off command
  runs it on netlists as well, and its design check fails a testbench that
  reaches inside the design, whether by a hierarchical name or by a probe
  bound to the macro models. The mutants that break the rule therefore
  survive the sign-off command's mutant check (section Mutants). The macro
  enable check below watches the enables of the RTL instead.

Macro enable check
~~~~~~~~~~~~~~~~~~

The macro enable check simulates ``nhr_level`` and ``nhr_adjacency`` alone
in Icarus, outside the sign-off command, so its testbench
(``tests/macro_enables/macro_enables_tb.sv``) may read the signals that the
specification names for each term (section Memories, table Signals of the
macro enables). You run it from the project root with ``make
macro-enables``, or with ``scripts/macro_enables --seed N --cycles N`` for
another seed or length. ``make macro-enables-bad`` runs it on each bad input
and passes only when every one fails.

Between clock edges the testbench computes the expected ``ce`` of each of
the 12 macros as its bank's lookup term OR its bank's table term, and the
expected ``we`` as the table term of its lane and table AND the command's
write bit. It compares them with the pins of the macro wrappers, and an
unknown value on either side counts as a mismatch. The first mismatch ends
the run with the cycle, the wrapper pin, and the expected and seen values.
The testbench also checks the following:

* The C1 and A1 terms (valid, drop bit, pointer range and bank) equal the
  lookup that the testbench drove a cycle earlier, and a lookup that
  arrived dropped or out of range reaches C5 valid and dropped.
* The lookup term and the table term of a lane never meet in one cycle.
* Each lane that a command names acts once, in the first cycle from the
  second after ``tbl_req`` in which the table's read stage holds no lookup,
  and no lane acts at any other time.

After reset the testbench writes every group, slot and adjacency word in
both lanes. About a third of the group entries are invalid, empty,
uncorrectable, corrected or close to the end of the slot table, so lookups
are also dropped at C3 and C5. Lookups and table commands then run together
for 40,000 cycles. Each partition changes its load every 64 to 511 cycles
between idle, 25%, 85% and a lookup every cycle on both lanes. Of the
lookups, 15% arrive with the drop bit set and 15% carry a pointer out of
range (512 or more in the level, 1,024 or more in the adjacency). A new
command follows a few cycles after ``tbl_done``. Commands write one or both
lanes and read either lane of every table of the partition, read and write
liveness words, and name tables that the partition lacks. While ``tbl_req``
is low the other table port inputs carry random values. The run fails when
a macro never saw a lookup read, a table read or a write, when a drop case
of either lane never reached its read stage, or when no command waited for
a lookup.

.. table:: Macro enable run on the RTL of commit 06230d8

   ======================= ==================================================
   command                 result
   ======================= ==================================================
   ``make macro-enables``  ``ENABLES PASS 45204 cycles, every enable of the
                           12 macros matched its terms`` (seed 1, 3,187 level
                           and 3,391 adjacency commands, at least 4,993
                           lookup reads, 141 table reads and 457 writes in
                           every macro, about 40 s)
   ======================= ==================================================

Each bad input in ``tests/cases/macro_enables`` makes in the lane module a
change of a surviving sign-off mutant, so both lanes carry it, where the
mutant changes one lane. ``make macro-enables-bad`` passed on commit 06230d8,
every case failing at its first mismatch.

.. table:: Bad inputs of the macro enable check

   ================================= ================================ =========================== ======================================================
   case                              change                           mutant                      first mismatch
   ================================= ================================ =========================== ======================================================
   ``level_group_read_when_dropped`` drop bit left out of ``c1_read`` mut_level_2 108             cycle 5131, ``u_level.u_lane0_group_bank0.ce`` 0, seen 1
   ``level_slot_read_when_dropped``  drop bit left out of ``c5_read`` mut_level_2 29              cycle 5135, ``u_level.u_lane0_slot_bank0.ce`` 0, seen 1
   ``adjacency_read_when_dropped``   drop bit left out of             mut_adj_2 105               cycle 5138, ``u_adjacency.u_lane1.u_bank0.ce`` 0, seen 1
                                     ``lookup_read``
   ``adjacency_read_without_lookup`` ``lookup_read`` is the pointer   mut_adj 10 (8d257c9)        cycle 0, ``u_adjacency.u_lane0.u_bank1.ce`` 0, seen 1
                                     range alone
   ``adjacency_bank1_on_every_read`` pointer bit 9 left out of        mut_adj_2 18                cycle 5130, ``u_adjacency.u_lane1.u_bank1.ce`` 0, seen 1
                                     ``bank1_enable``
   ``adjacency_read_out_of_range``   pointer range left out of        mut_top_2 103               cycle 5132, ``u_adjacency.u_lane0.u_bank0.ce`` 0, seen 1
                                     ``lookup_read``
   ================================= ================================ =========================== ======================================================

The sign-off mutants still survive the sign-off testbench, which cannot
watch the enables. This check catches their changes on the RTL when both
lanes carry them. It does not cover the following:

* Netlists. The check runs on the RTL only.
* The drop bit at C5 for causes at C3 and C5. The testbench has no model of
  the group read, the hash or the slot sum, so it takes that bit from the
  lane. A lane that sets it wrongly and enables its slot bank to match
  passes here, and only the top-level testbench sees the result.
* Read-data registers that load when nothing reads (mut_adj_2 19,
  mut_level_2 91 and 104, mut_top_2 104), and ``tbl_done`` and
  ``tbl_rdata``.
* Resets during traffic, and ``test_mode`` and scan, which stay low.
* The partitions inside the top, with the table port driven by the command
  engine. A run uses one seed.

Scan shift check
~~~~~~~~~~~~~~~~

The scan shift check simulates the final netlist of each block in Icarus
with ``scan_en`` and ``test_mode`` at 1, and shifts a random pattern through
every chain, first with both clocks running and then with each clock alone.
``make signoff`` runs it on the A0 databases as part of ``make checks``
(``make scan-shift``) and on the B0 databases after the B0 sign-off runs
(``make scan-shift-b0``). Each target reports every block before it fails.
You can run ``scripts/scan_shift_sim NETLIST CHAINS`` on any netlist.

The netlist is written again from the block's ``final.odb``, under a stamp
of that database. The order that the netlist must have comes from the chain
file of the stage that last ordered the chains, never from the netlist:

.. table:: Chain files of the final netlists

   ================= ========================================= ==========================================
   block             chain file                                written by
   ================= ========================================= ==========================================
   ``nhr_level``,    ``build/PARTITION/scan_chains_cts.json``  the clock tree stage, which orders the
   ``nhr_adjacency``                                           chains again by clock leaf
   ``wewak_nhr``     ``build/wewak_nhr/scan_chains.json``      the stitching at global placement, whose
                                                               order the top's clock tree stage keeps
   ================= ========================================= ==========================================

No later stage writes an order. The repairs, the routing rounds, the fill
stage and the B0 ECO add, remove and resize buffers on scan nets, so they
could break a chain or change its order without a record, and the shift is
what shows that they did not. The B0 databases start from the A0 ones and
are shifted against the same chain files.

The top is simulated with the netlists of its partitions of the same
revision, so each of the 28 chains runs from its own ``scan_in`` pin to its
``scan_out`` pin. Chains 0 to 2 are the top's own, and chains 3 to 27 are
each partition's chains 0 to 4 in chain order, as the integration notes give
them (section Scan and resets).

A chain passes when its ``scan_out`` shows its ``scan_in`` after exactly as
many clock edges as the chain file lists flip-flops, inverted at every
flip-flop, and when each flip-flop, read at the end of each phase, holds the
bit of its place in the file. The check also fails when a scan flip-flop is
in no chain or in two, when a bit of ``scan_in`` or ``scan_out`` carries no
chain, when a listed flip-flop is missing or is not a scan cell, and when a
tool is missing, the simulation stops or times out, or a log line cannot be
read.

``make scan-shift-bad``, which CI and ``make checks-bad`` run, shows the
check on the cases in ``tests/cases/scan_chain``:

.. table:: Cases of the scan shift check

   ================ ================================================ ==================================
   case             input                                            result
   ================ ================================================ ==================================
   ``good``         ``good.v`` with ``chains.json``                  passes
   ``broken``       ``broken.v``, whose chain 0 skips its first      fails, ``scan_out[0]`` follows
                    flip-flop                                        after 2 edges, expected 3
   ``out_of_order`` ``good.v`` with ``chains_out_of_order.json``,    fails, flip-flop 1 of chain 1
                    chain 1 listed in reverse                        out of order
   ``top_good``     ``top_good.v`` with ``good.v`` as its block      passes
   ``top_crossed``  ``top_crossed.v``, whose block scan inputs are   fails on both block chains
                    crossed
   ``top_alone``    ``top_good.v`` without the block's chain file    fails, ``scan_in[1]`` carries no
                                                                     chain
   ================ ================================================ ==================================

So far the check has run on databases of a rebuild, written as netlists
outside the build folder: both partitions after the clock tree, its repair
and global routing, and the level after detailed routing and the first
repair round after routing. Every chain shifted in order against
``scan_chains_cts.json``, and the adjacency's clock tree netlist and the
level's global routing netlist failed against ``scan_chains.json``, whose
order the clock tree stage replaced. A test top made of the partitions'
clock tree netlists and three chains of its own shifted all 28 chains in
7.5 minutes. No final database, and no top built by the flow, has been
shifted yet.
