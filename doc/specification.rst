Wewak-NHR specification
=======================

Wewak-NHR resolves the next hop and encapsulation chain of two packets a
cycle for one packet slice of a carrier router. Each request carries a flow
key, a level-0 group and a tag. The block hashes the key into a 64-bit
signature, walks four levels of ECMP groups (service, tunnel, LSP, LAG),
reads the adjacency entry of the chosen next hop, checks its liveness, and
returns a 96-bit result exactly 45 cycles later. Tables are written over
APB4 through a command interface.

The block runs at 1.125 GHz (888.889 ps) in ASAP7 and takes two lookups
every cycle, 2.25 G lookups/s. Each lane owns its copy of every table, so
the two lanes never compete for a memory.

This document is the reference for the RTL, the reference model and the
testbench. What software sees at the ports and registers is restated in the
interface document, with the outcome of every collision.

Block structure
---------------

.. table:: Hierarchy

   ===================== ================== ===========================================
   instance              module             function
   ===================== ================== ===========================================
   (top)                 ``wewak_nhr``      ingress, signature, APB4, commands, counters,
                                            resets, egress
   ``u_level_service``   ``nhr_level``      level 0
   ``u_level_tunnel``    ``nhr_level``      level 1
   ``u_level_lsp``       ``nhr_level``      level 2
   ``u_level_lag``       ``nhr_level``      level 3
   ``u_adjacency``       ``nhr_adjacency``  adjacency, liveness, stack packing
   ===================== ================== ===========================================

The four levels are one netlist, instantiated without parameter overrides.
A level does not know its place in the chain. ``LIVENESS_DEPTH`` in
``nhr_pkg`` sizes the liveness vector. It is a multiple of 32 between 512 and
1,536, and the released value is 1,536.

Data formats
------------

All fields are listed least significant first. A 10-bit encap index is an
entry of the stack, and entry *k* of a stack occupies bits ``10k`` to
``10k+9`` of the stack field.

.. table:: Request (150 bits, ``req0_data`` and ``req1_data``)

   ========== ======= ==========
   field      bits    width
   ========== ======= ==========
   flow key   127:0   128
   group      136:128 9
   tag        149:137 13
   ========== ======= ==========

.. table:: Result (96 bits, ``res0_data`` and ``res1_data``)

   ================ ====== =====================================================
   field            bits   content
   ================ ====== =====================================================
   tag              12:0   the request's tag
   status           16:13  drop (13), backup used (14), uncorrectable error (15),
                           corrected error (16)
   stage            19:17  0 to 3: dropped in that level, 4: dropped in the
                           adjacency, 5: not dropped
   egress port      29:20  zero on a drop
   rewrite index    41:30  zero on a drop
   next-hop ID      52:42  zero on a drop
   stack depth      55:53  0 to 4
   encap stack      95:56  four entries, outermost first, unused entries zero
   ================ ====== =====================================================

.. table:: Chain between partitions (139 bits a lane, ``chain0_*`` and ``chain1_*``)

   ============ ======= =================================================
   field        bits    content
   ============ ======= =================================================
   valid        0       a lookup is present
   tag          13:1
   signature    77:14   CRC-64 of the flow key
   pointer      88:78   group (levels) or adjacency entry (adjacency)
   encap stack  128:89  four entries in push order, unused entries zero
   depth        131:129 entries pushed
   status       135:132 as in the result
   stage        138:136 levels and adjacency passed without a drop
   ============ ======= =================================================

The adjacency partition's output per lane is 97 bits: valid in bit 0 and the
result in bits 96:1.

Table entries
~~~~~~~~~~~~~

Every entry is stored with a SEC-DED code. A 64-bit entry holds 57 data bits
and 7 check bits, and a 32-bit member slot holds 26 data bits and 6 check
bits. The data bits are the low bits of the stored word.

.. table:: Group entry, (64,57) code

   ============== ======= ===============================================
   field          bits    content
   ============== ======= ===============================================
   valid          0
   member base    11:1    first slot of the group, 0 to 2,047
   slot count     19:12   slots in the group, 0 to 255
   hash seed      43:20
   encap valid    44      push the encap index when a member is chosen
   encap index    54:45
   reserved       56:55   written as zero, not checked
   check          63:57
   ============== ======= ===============================================

.. table:: Member slot, (32,26) code, four to a 128-bit word

   ========= ====== ========================================
   field     bits   content
   ========= ====== ========================================
   valid     0
   pointer   11:1   group of the next level, or adjacency entry
   reserved  25:12  written as zero, not checked
   check     31:26
   ========= ====== ========================================

.. table:: Adjacency entry, (64,57) code, two to a 128-bit word

   ================ ======= ================
   field            bits    content
   ================ ======= ================
   valid            0
   next-hop ID      11:1
   primary port     21:12
   primary rewrite  33:22
   backup valid     34
   backup port      44:35
   backup rewrite   56:45
   check            63:57
   ================ ======= ================

Slot *s* (0 to 2,047) is bits ``32*s[1:0]`` upward of slot word ``s[10:2]``.
Adjacency entry *e* (0 to 1,023) is bits ``64*e[0]`` upward of adjacency word
``e[9:1]``. Group *g* (0 to 511) is group word *g*.

Signature
---------

The signature is the CRC-64 of the 128-bit flow key with the ECMA-182
polynomial ``0x42F0E1EBA9EA3693``, register initialised to zero, the key fed
from bit 127 down to bit 0, no reflection and no final inversion. In
polynomial terms, with key bit *i* as the coefficient of x\ :sup:`i`,
the signature is ``key(x) * x^64 mod P(x)``. A key of 1 gives the signature
``0x42F0E1EBA9EA3693``.

Level hash
----------

Each level hashes the 64-bit signature *S* with the group's 24-bit seed *s*
into a 32-bit hash *H*. Indices below wrap modulo the word width.

1. The seed-free mix is ``T[j] = S[j] ^ (~S[j+1] & S[j+2])`` for *j* from 0
   to 63.
2. The seed sets the multiplier ``a = 0x9E3779B9 ^ s``, with *s* in bits
   23:0. The linear hash is ``L = T[31:0] ^ (a * T[63:32])``, where the
   product is taken in GF(2\ :sup:`32`) modulo the irreducible polynomial
   x\ :sup:`32` + x\ :sup:`7` + x\ :sup:`3` + x\ :sup:`2` + 1. Bit *k* of
   a word is the coefficient of x\ :sup:`k`, so the product is the
   carry-less product of the two words reduced by ``0x1_0000_008D``.
3. Three Feistel rounds on the halves of *L* give the hash. With
   ``X0 = L[15:0]`` and ``X1 = L[31:16]``, ``X(i+2) = X(i) ^ F(X(i+1))``
   for *i* from 0 to 2, and ``H = {X4, X3}``. The round function works on
   16-bit words, with ``x<<<r`` the left rotation by *r* bits::

      F(x) = ((x<<<1 & x<<<5) | (x<<<3 & x<<<10) | (x<<<6 & x<<<13)) ^ x<<<7

For example, ``T = 0x0123456789ABCDEF`` with seed 0 gives
``L = 0x68E1B467`` and ``H = 0xF66ABFE2``, and ``T = 0xDEADBEEFCAFEF00D``
with seed ``0x5A5A5A`` gives ``L = 0xE4C6C98B`` and ``H = 0x53375713``.

The multiplier is never zero, and the multipliers of two different seeds
differ by a non-zero field element. The map from *T* to the linear hashes
of two levels with different seeds is therefore one-to-one on all 64 bits.
Step 3 is a permutation of *L*, so for flows whose mixed signatures are
spread evenly the hashes of two levels with different seeds are exactly
independent, and two levels in series choose members with the product of
their shares at every slot count.

Three or more levels need step 3. The linear hashes of any three seeds are
tied by ``(a1 ^ a2) * L3 = (a1 ^ a3) * L2 ^ (a2 ^ a3) * L1``, since all
of them are drawn from the same 64 bits of *T*. Where the seeds differ in
a few low bits, as consecutive seeds do, the factors are short
polynomials, and the upper bits of the third level's *L*, which choose its
member, follow from those of the first two. For four seeds whose XOR is
zero (0, 1, 2 and 3, for example) the four *L* words XOR to zero. The
round function is not linear, so these ties do not carry over to *H*.
That three and four levels then choose independently is not proven. It
rests on measurement: with 33.5 million random signatures a case, the
joint member choices of three and four levels in series with seeds
0, 1, 2, 3 and other patterned and random sets, at 2 to 255 members, stayed
within 2.7 standard deviations of the chi-square of independent choices.
With two rounds the same cases read up to 4.9 standard deviations above it
(four levels of four members, seeds 0x000000, 0xFFFFFF, 0x555555 and
0xAAAAAA), so the third round is needed.

Two groups on one path that share a seed choose alike, and software gives
each group of a path its own seed. The hash is not a linear function of the
signature.

Member selection
----------------

The level reduces the upper half of the hash to the group's slot count and
adds the member base::

   index = (H[31:16] * count) >> 16       (0 to count-1)
   slot  = base + index                   (12 bits)

A slot of 2,048 or more drops the lookup. Slot weights follow from how many
slots of a group hold the same pointer.

SEC-DED code
------------

The code is an extended Hamming code. Data bit *k* takes the *k*-th Hamming
position that is not a power of two (3, 5, 6, 7, 9, 10, ...). Check bit *m*
(*m* from 0 to 5 for the 64-bit code, 0 to 4 for the 32-bit code) is the XOR
of the data bits whose position has bit *m* set. The last check bit (63 or
31) makes the parity of the whole word even.

On a read the decoder computes the syndrome (the recomputed check bits XOR
the stored ones) and the parity of the whole word.

.. table:: Decoder outcome

   ============== =========== ===================================================
   syndrome       parity      outcome
   ============== =========== ===================================================
   zero           even        clean
   any            odd         one bit in error, corrected: a data bit when the
                              syndrome is its position, else a check bit
   non-zero       even        two bits in error, uncorrectable
   ============== =========== ===================================================

The all-zero word is a valid code word of an invalid entry.

Lookup pipeline
---------------

Each register stage is one clock edge. A request sampled at one edge
appears at the result port after the 44th edge that follows, so the latency
is 45 cycles and every request gives exactly one result, in order within its
lane.
Between results a result port holds its last result with valid low, and
before the first result after a core reset its data is unknown.

.. table:: Pipeline

   ========== ====== ===========================================================
   unit       stage  work
   ========== ====== ===========================================================
   top        T1     register the request
   top        T2     compute the signature, form the chain (pointer is the
                     group, stage 0, empty stack)
   level      C1     chain-in register, drives the group address
   level      M1     group macro read
   level      C2     bank select of the group word
   level      C3     SEC-DED correct, field split, seed-free mix *T*
   level      C4     seeded hash *H*
   level      C5     multiply, add the base, register the slot address
   level      M2     slot macro read
   level      C6     bank and 4:1 slot select
   level      C7     SEC-DED correct, encap push, chain-out register
   adjacency  A1     chain-in register, drives the entry address
   adjacency  M1     adjacency macro read
   adjacency  A2     bank and half select
   adjacency  A3     SEC-DED correct
   adjacency  A4     first level of the liveness read (32-bit word select)
   adjacency  A5     bit select, primary or backup, stack pack, output register
   top        E1     result register
   ========== ====== ===========================================================

Level
~~~~~

A level drops a lookup for these causes, checked in this order:

1. the pointer is 512 or more (C1);
2. the group read is uncorrectable (C3, sets the uncorrectable status bit);
3. the group is invalid or its slot count is zero (C3);
4. the slot is 2,048 or more (C5);
5. the slot read is uncorrectable (C7, sets the uncorrectable status bit);
6. the slot is invalid (C7).

A corrected group or slot read sets the corrected status bit of that lookup,
whether or not it is dropped later. A lookup that is not dropped leaves the
level with the slot's pointer, with the group's encap index pushed at entry
``depth`` when the group's encap valid bit is set (depth then increments),
and with its stage incremented. A dropped lookup keeps its pointer, stack
and depth as they were, and its stage counts the levels passed before it.

Adjacency
~~~~~~~~~

The adjacency drops a lookup whose pointer is 1,024 or more, whose entry read
is uncorrectable (setting the uncorrectable status bit) or whose entry is
invalid. A corrected read sets the corrected status bit. The next hop is live
when its ID is ``LIVENESS_DEPTH`` or more, or when its liveness bit is one.
A live next hop gives the primary port and rewrite. A dead one gives the
backup port and rewrite and sets the backup-used status bit when the entry's
backup is valid, and drops the lookup otherwise. A lookup that is not dropped
leaves with stage 5 and its entry's next-hop ID.

The encap stack of every result is packed outermost first: result entry *k*
is chain entry ``depth-1-k`` for *k* below the depth, and zero above it.

A lookup that arrives dropped passes every later stage unchanged, reads no
memory, and counts no SEC-DED event. Its result has zero port, rewrite and
next-hop ID.

Memories
--------

Each lane owns two banks of each table. Bank 0 holds words 0 to 255 and bank
1 words 256 to 511. Read data is used only in the cycle after a read of that
bank.

.. table:: Macros

   ============== ===================== ========= ======================
   partition      wrapper               macro     per lane
   ============== ===================== ========= ======================
   level          ``nhr_sram_256x64``   256x64    2 (512 group entries)
   level          ``nhr_sram_256x128``  256x128   2 (2,048 slots)
   adjacency      ``nhr_sram_256x128``  256x128   2 (1,024 entries)
   ============== ===================== ========= ======================

The block holds 36 macros: eight in each level and four in the adjacency. The
macro registers its address and write data on the rising edge, writes the
word when the write enable is set, and presents the word read at that edge
after its clock-to-output delay. Table contents are not reset and are
unknown after power-up, so software writes every word that a lookup can reach
before traffic starts.

The liveness vector is ``LIVENESS_DEPTH`` flip-flops in the adjacency, one
copy read by both lanes, and reset to all live.

Macro enables
~~~~~~~~~~~~~

A macro's chip enable (``ce`` of its wrapper) is high in exactly the cycles
that the table below gives for bank *b* of lane *n*, and in no other cycle.
The lookup term and the table term never meet in one cycle of a lane,
because a command acts on a table only in a cycle in which that table's read
stage holds no lookup. The write enable (``we``) of a lane's table is high
exactly in the cycles in which a write command acts on that table in that
lane. It reaches both banks of the table, and only the bank whose chip
enable is high writes.

.. table:: Chip enable of bank *b* of lane *n*

   ============== ===== ============================================= =================================
   macro          stage lookup read                                   table access
   ============== ===== ============================================= =================================
   level group    C1    C1 holds a valid lookup whose drop bit is     a group command acts in lane
                        clear, its pointer is below 512 and pointer   *n*, word address bit 8 equal
                        bit 8 is *b*                                  to *b*
   level slot     C5    C5 holds a valid lookup whose drop bit is     a slot command acts in lane *n*,
                        clear (not dropped on arrival, at C1, at C3,  word address bit 8 equal to *b*
                        or by a slot of 2,048 or more at C5) and slot
                        bit 10 is *b*
   adjacency      A1    A1 holds a valid lookup whose drop bit is     an adjacency command acts in lane
                        clear, its pointer is below 1,024 and pointer *n*, word address bit 8 equal
                        bit 9 is *b*                                  to *b*
   ============== ===== ============================================= =================================

The signals below carry each term. Names are relative to the partition
instance (``u_level_service`` to ``u_level_lag``, ``u_adjacency``) and are
given for lane 0. Lane 1 uses ``u_lane1``, ``lane1_*`` and index 1.

.. table:: Signals of the macro enables

   ================ ============================================ ==============================
   term             ``nhr_level``                                ``nhr_adjacency``
   ================ ============================================ ==============================
   chip enable      ``lane0_group_ce[b]``, ``lane0_slot_ce[b]``  ``u_lane0.bank0_enable``,
                                                                 ``u_lane0.bank1_enable``
   write enable     ``lane0_group_we``, ``lane0_slot_we``        ``u_lane0.bank_write``
   stage valid      ``u_lane0.c1_valid``, ``u_lane0.c5_valid``   ``u_lane0.a1_valid``
   drop bit         ``u_lane0.c1_chain[132]``,                   ``u_lane0.a1_status[0]``
                    ``u_lane0.c5_chain[132]``
   pointer range    ``u_lane0.c1_chain[88:87]`` zero             ``u_lane0.a1_pointer[10]`` zero
   lookup bank      ``u_lane0.c1_chain[86]``,                    ``u_lane0.a1_pointer[9]``
                    ``u_lane0.c5_slot[10]``
   command acts     ``u_table.group_access[0]``,                 ``u_lane0.command_access``
                    ``u_table.slot_access[0]``
   command bank     ``u_table.command_addr[8]``                  ``u_lane0.command_addr[8]``
   command write    ``u_table.command_write``                    ``u_lane0.command_write``
   ================ ============================================ ==============================

In the adjacency the command terms are registers of the lane, loaded in the
cycle before the access.

Partition table port
--------------------

Each partition has the same table port, synchronous to ``clk``.

.. table:: Table port

   =================== ==== ======= ======================================================
   port                dir  width   meaning
   =================== ==== ======= ======================================================
   ``tbl_req``         in   1       one-cycle start of a command
   ``tbl_write``       in   1       write (1) or read (0)
   ``tbl_table``       in   2       0 group, 1 slot, 2 adjacency, 3 liveness
   ``tbl_lane``        in   2       lanes to act on, one bit each
   ``tbl_addr``        in   9       word address
   ``tbl_wdata``       in   128     coded word (group: bits 63:0), or a liveness word
                                    in bits 31:0
   ``tbl_done``        out  1       one-cycle end of the command
   ``tbl_rdata``       out  128     word read, valid with ``tbl_done`` and held until
                                    the next read
   =================== ==== ======= ======================================================

The partition registers the command at ``tbl_req``. Each lane named in
``tbl_lane`` then acts on the table in the first cycle in which that table's
macro stage carries no lookup, two cycles after ``tbl_req`` at the earliest.
The lane knows that a cycle ahead: the group and adjacency stages from the
chain input, and the slot stage from the C4 register. The two lanes act
independently, and ``tbl_done`` follows the last of them. A read names one
lane. A liveness command needs no idle slot. A table code that the partition
lacks ends the command with no effect. A new ``tbl_req`` is sent only after
``tbl_done``.

``tbl_done`` is high a fixed number of cycles after the access cycle, in
which the last named lane acts on the table, or after the ``tbl_req`` cycle
for a command that acts in no lane.

.. table:: Cycles to ``tbl_done``

   ================================ ================== ====== ==========================
   command                          counted from       cycles fewest from ``tbl_req``
   ================================ ================== ====== ==========================
   level table read or write        last lane's access 2      4
   adjacency table write            last lane's access 1      3
   adjacency table read             the lane's access  3      5
   liveness write                   ``tbl_req``        2      2
   liveness read                    ``tbl_req``        3      3
   table code the level lacks       ``tbl_req``        3      3
   table code the adjacency lacks   ``tbl_req``        2      2
   ================================ ================== ====== ==========================

The fewest cycles apply when the macro stage is free in the earliest access
cycle. The adjacency registers the command a second time beside each lane's
macros, in the cycle before the access, so that the wire across the
partition and the macro's input setup fall in separate cycles. It registers
a word read twice as well, first after the lane's bank select (or the
liveness word select) and then in ``tbl_rdata`` one cycle later, so that the
select and the wire across the partition fall in separate cycles.

Each partition also reports SEC-DED events of lookups, registered, one bit a
table a lane. In a level ``ecc_corrected[3:0]`` and ``ecc_uncorrectable[3:0]``
are lane 0 group, lane 0 slot, lane 1 group and lane 1 slot. In the adjacency
they are two bits wide, lane 0 and lane 1.

Registers
---------

Registers are 32 bits wide at byte offsets on APB4 in the ``apb_pclk``
domain.

.. table:: Register map

   ======== =========== ====== =====================================================
   offset   register    access content
   ======== =========== ====== =====================================================
   0x000    ``ID``      RO     design code 0x57 (31:24), revision 0x01 (23:16),
                               ``LIVENESS_DEPTH`` (15:0)
   0x004    ``STATUS``  RO     busy (0), aborted (1), core in reset (2), last read
                               corrected (3), last read uncorrectable (4)
   0x008    ``CMD``     WO     operation (2:0), raw (3)
   0x00C    ``ADDR``    RW     word (8:0), partition (18:16), table (22:20), lane (24)
   0x010    ``WDATA0``  RW     write data, bits 31:0 of the word
   0x014    ``WDATA1``  RW     bits 63:32
   0x018    ``WDATA2``  RW     bits 95:64
   0x01C    ``WDATA3``  RW     bits 127:96
   0x020    ``RDATA0``  RO     read data, bits 31:0
   0x024    ``RDATA1``  RO     bits 63:32
   0x028    ``RDATA2``  RO     bits 95:64
   0x02C    ``RDATA3``  RO     bits 127:96
   ======== =========== ====== =====================================================

Bits of ``ADDR`` and ``STATUS`` outside their fields read as zero. ``PSTRB``
selects the bytes written in ``ADDR`` and ``WDATA0`` to ``WDATA3``. A ``CMD``
write ignores ``PSTRB``. ``PPROT`` is ignored. Every register but ``CMD``
completes without wait states.

A transfer completes with PSLVERR and has no effect when it reads ``CMD``,
writes a read-only register, or uses an offset outside the map. An offset
that is not a multiple of four is outside the map.

``PREADY`` is high except while a ``CMD`` transfer waits for the core domain
and while the APB domain is in reset. ``PSLVERR`` and ``PRDATA`` are zero
except in the cycle that completes a transfer, where ``PRDATA`` carries a
read's data and is zero for a write or an error.

Operations
~~~~~~~~~~

.. table:: ``CMD`` operations and valid ``ADDR``

   ==== =============== ============================================ ==================
   code operation       valid ``ADDR``                               data
   ==== =============== ============================================ ==================
   0    table write     partition 0 to 3 with table 0 or 1, or       ``WDATA``
                        partition 4 with table 2
   1    table read      as for table write; lane 0 or 1              ``RDATA``
   2    liveness write  partition 4, table 3, word below
                        ``LIVENESS_DEPTH/32``                        ``WDATA0``
   3    liveness read   as for liveness write                        ``RDATA0``
   4    counter read    partition 0 to 4, table 4                    ``RDATA0`` corrected,
                                                                     ``RDATA1``
                                                                     uncorrectable
   5    counter clear   partition 0 to 4, table 4                    none
   ==== =============== ============================================ ==================

Operation codes 6 and 7 and any other ``ADDR`` are invalid. Partitions 0 to 3
are the service, tunnel, LSP and LAG levels and partition 4 is the adjacency.
Table 0 is the group table, 1 the slot table, 2 the adjacency table, 3 the
liveness vector and 4 the counters.

Without raw, ``WDATA`` holds data bits and the core domain adds the check
bits: a group entry takes bits 56:0 of ``WDATA1:WDATA0``, slot *k* of a slot
word takes bits 25:0 of ``WDATAk``, and adjacency entry *h* takes bits 56:0 of
``WDATA(2h+1):WDATA(2h)``. With raw set, ``WDATA3:WDATA0`` is the coded word
and is stored as given (a group entry uses ``WDATA1:WDATA0``). A read returns
the same layout in ``RDATA``: corrected data bits with other bits zero, or the
coded word with raw set. Either way the read sets ``STATUS`` bits 3 and 4
from the codes of the word read. Liveness and counter commands ignore raw.
Liveness bit *n* is bit ``n mod 32`` of liveness word ``n / 32``, and one
means live.

Each counter is 16 bits and saturates. The top keeps one corrected and
one uncorrectable counter for each partition, and adds up to four events a
cycle to each.

Command crossing
----------------

Commands cross from ``apb_pclk`` to ``clk`` by a four-phase handshake with
a confirmation step. The APB domain drives a request level and a go level.
The core domain drives an active level and an acknowledge level, and reports
that it is in reset. Each crossing level passes a two-stage synchronizer in
the receiving domain.

1. A valid ``CMD`` write while not busy copies operation, raw, ``ADDR`` and
   ``WDATA`` into command registers and raises the request. The transfer
   waits with ``PREADY`` low.
2. The core domain sees the request, raises active and waits.
3. The APB domain sees active, completes ``CMD`` with OKAY and raises go. If
   it sees core in reset first, it completes ``CMD`` with PSLVERR, drops the
   request, and the command has no effect.
4. The core domain sees go, copies the command registers, encodes the check
   bits and runs the operation.
5. When the operation has ended, the core domain holds the read data and
   raises the acknowledge.
6. The APB domain sees the acknowledge, copies the read data into ``RDATA``
   and ``STATUS``, and drops request and go.
7. The core domain sees the request low and drops acknowledge and active.

``STATUS.busy`` is request OR acknowledge OR active, as seen in the APB
domain. A ``CMD`` while busy, and an invalid ``CMD``, completes with PSLVERR
at once and has no effect. The command registers hold from step 1 until the
request falls, and the read data holds while the acknowledge is high, so
both crossings are qualified by a synchronized level.

Because the core starts an operation only after go, a ``CMD`` that ends with
PSLVERR never changes a table. A command that ended OKAY can still be
aborted by a core reset. The APB domain then sees core in reset, drops
request and go, and sets ``STATUS.aborted``, which stays set until the next
command is accepted. An aborted write can leave the two lane copies
different, and software writes the word again.

Resets
------

Both resets are active low and asynchronous at the pins. Flip-flops reset
synchronously. Only valid bits, control state, counters and the liveness
vector are reset, and data registers are not.

``rst_n`` passes a three-stage synchronizer in the ``clk`` domain and a
register pipeline to each partition's ``rst_n``. A core reset ends every
lookup in flight without a result, drops requests while it lasts, clears the
counters and the liveness vector to all live, and aborts a running command.
Table contents are kept. The core domain acts on a request only after it has
seen the request low since its reset ended.

The reset acts through the synchronizer and the pipeline, so ``rst_n`` takes
effect at the sixth ``clk`` edge after it falls, and results of requests
taken before then still leave until that edge. After ``rst_n`` rises,
requests are taken from the sixth ``clk`` edge on. An upstream that starts
eight edges after the rise is always served. Counter commands ignore the word
and lane fields of ``ADDR``. Liveness commands ignore the lane field. A table
read with an uncorrectable error returns the stored data bits as read. A
dropped result carries the depth and the packed stack that the lookup had
when it was dropped.

``apb_presetn`` passes a two-stage synchronizer in the ``apb_pclk`` domain.
An APB reset returns the registers to zero, drops request and go, and holds
``PREADY`` low while it lasts. A core domain that sees the request fall
during an operation finishes the operation without raising the acknowledge,
and the APB domain accepts no new command until active has fallen.

.. table:: Minimum reset lengths

   =============== ======================== ====================================
   reset           minimum                  reason
   =============== ======================== ====================================
   ``rst_n``       64 ``clk`` cycles and    3 synchronizer stages, the reset
                   4 ``apb_pclk`` cycles    pipeline to the partitions, and the
                                            two ``apb_pclk`` stages that carry
                                            core-in-reset to the APB domain plus
                                            one for an edge in flight
   ``apb_presetn`` 4 ``apb_pclk`` cycles    2 synchronizer stages plus one edge
                   and 8 ``clk`` cycles     in flight, and the core domain's two
                                            stages that must see the request fall
   =============== ======================== ====================================

Clocks and test
---------------

``clk`` runs at 888.889 ps and ``apb_pclk`` at 10 ns, asynchronous to each
other. In scan shift mode both run at 10 ns.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``nhr_clock_gate``, with
``test_mode`` on the test enable. They gate each pipeline stage's data
registers on the stage's valid, the liveness words on their write, the
table read registers on a read, and the APB registers on their write. A
gated register with a reset takes reset OR load as its gate enable, so that
a synchronous reset sees a clock edge.
Synchronizers are ``nhr_sync``, plain flip-flops without reset.

Every flip-flop is a scan flip-flop. Chains stay in one clock domain, hold at
most 1,000 flip-flops, and each runs from its own ``scan_in`` port to its own
``scan_out`` port. No chain ends on a synchronizer's first stage. ASAP7's
``SDFH`` scan flip-flop drives only an inverted output, so the data inverts
at each stage of a chain.

Sizes
-----

The first syntheses and placements replace the plan's estimates. Figures
are from the runs named in the run table.

.. table:: Block sizes

   ================= =========== ============ ============ ==========================
   block             synthesized placed cells flip-flops   run
   ================= =========== ============ ============ ==========================
   ``nhr_level``     15,658      17,961       3,402        ``level_place_4``
   ``nhr_adjacency`` 11,641      13,699       3,141        ``adjacency_place_5``
   ``wewak_nhr``     10,333      12,110       1,611        ``top_place_4``
   ================= =========== ============ ============ ==========================

With four levels the design holds about 97,800 placed cells, below the
planned 110,000. ``LIVENESS_DEPTH`` is 1,536, the top of the accepted range
and the depth that comes nearest to the plan.

Floorplan
---------

Each partition's core is 349.92 um tall (54 row pairs of 6.48 um), so that
four 256x128 macros (84 um each) stand in one column, and its die is
354.24 um tall. Its outline is fixed: the die area is the one at which the
routed partition stands at its utilization target (cells, taps and macros
over the core), within one point. The level takes the smallest outline
that its limits allow, 23,318 um2, at which it stands a little under its
target.

.. table:: Partition floorplans

   ================= ============== ================= =========== ==================================
   block             core (um)      die area (um2)    utilization macros
   ================= ============== ================= =========== ==================================
   ``nhr_level``     65.83 x 349.92 23,318            50%         group banks west, slot banks east
   ``nhr_adjacency`` 46.01 x 349.92 16,298            54%         adjacency banks west
   ================= ============== ================= =========== ==================================

In ``nhr_level`` the four 256x64 group banks stand in a column on the west
edge, mirrored so that their pins face east, lane 0 in the south half and
lane 1 in the north half. The four 256x128 slot banks stand in a column on
the east edge with their pins facing west, lane 0 south. Logic fills the
spine between the columns. ``nhr_adjacency`` has its four banks in a column
on the west edge, mirrored, and its spine to the east. Macros keep 2 um of
clearance to standard cells. In the adjacency, each lane's logic stands
beside its own banks (lane 0 south, lane 1 north), the liveness vector
between the two lanes, where both lanes read it, and the table port's
registers below the north edge. Each lane registers a table command and a
table read word beside its banks, so that only a register-to-register path
crosses the spine.

Chain inputs enter on the west edge and chain outputs leave on the east
edge, lane 0 in the south half, with each lane's valid bit at the middle of
its half next to the logic that reads it. The table port, the error events,
the reset and the scan ports sit on the north edge above the spine. The clock
pin is on the west edge at mid-height, between the lanes. Signals route on M2
to M6.

The top places the partitions in a west-to-east row in chain order (service,
tunnel, LSP, LAG, adjacency) with channels of 10.152 um between them, and of
10.056 um and 10.002 um to the west and east regions. Requests enter on the
west edge and results leave on the east edge. APB, scan, clocks and resets
enter on the north edge. The ingress sits in a 15 um west region, the egress
in a 15 um east region, and the APB registers, command engine, counters and
reset pipeline in a north strip above the partitions' north pins. The top
delivered so far was laid out on the level's earlier outline, 67.18 um wide,
and its die is 405.216 x 388.260 um (157,329 um2). On the present outline
each level is 1.35 um narrower. Signals route on M2 to M7, and M8 and M9
carry only power.

Power grid
----------

Partitions have M1 rails with M2 followpins, M5 vertical and M6 horizontal
straps, and M5 straps over each macro joined to its M4 supply pins. Their
supply pins are the M6 straps. The top adds M7 vertical straps joined to the
partitions' M6 straps and an M8 and M9 mesh, fed under bump pads 16 um wide
on a 50 um pitch for each rail. The static drop limit of 3% is shared as
2.25% in the top and 0.75% in each partition. IR analysis adds 2.0 mW for
each 256x64 macro and 3.5 mW for each 256x128 macro.

Timing budgets
--------------

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and nets, 10% on the macros, whose Liberty has only a typical view,
and 25 ps of setup uncertainty. Hold is closed at the slow and fast corners
with 5 ps of uncertainty, and the flow repairs it with 10 ps.

Every chain, table-port and event port of a partition is registered on both
sides. A crossing from one partition's output register to the next one's
input register has the full period of 888.889 ps. Each partition keeps 35%
of it (311 ps) for its own clock-to-output or input-to-register path, which
leaves 267 ps for the channel wire and the clock skew between the two
blocks. The partition SDC therefore puts 578 ps outside on every such port.
The top drives each partition's ``rst_n`` from a flip-flop beside the
partition's north edge, so 311 ps stands outside on ``rst_n`` and the
partition keeps 578 ps to spread the reset.

At the top, requests arrive 355 ps after the clock and results are due
445 ps before it, as the requirements give, and APB ports have 4.5 ns of
their 10 ns period outside. In shift mode every clock runs at 10 ns, and
scan ports have 4.5 ns outside at the top and 6.5 ns at the partitions.
Budgets count from the mean clock arrival at the registers.

The two clocks are asynchronous. Each crossing of the command handshake
passes a two-stage synchronizer, and the held command and read data are
bounded by one period of the receiving clock with ``set_max_delay
-ignore_clock_latency``, without a hold check. The asynchronous resets are
bounded the same way.

Clock tree
----------

Insertion delay is at most 350 ps from a partition clock pin and 595 ps
from the top's source, and skew at most 80 ps within a partition and 100 ps
across the hierarchy, counting macro clock pins. Macro clock pins are
scheduled 30 to 40 ps ahead of the mean register arrival, so that hold on
the macro inputs, which need about 50 ps, is met mostly by the address and
write multiplexer in front of every macro input. The top's tree runs along
the north strip and down each channel to the partition's clock pin at the
middle of its west edge.
