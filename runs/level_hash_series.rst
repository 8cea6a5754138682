Level hash of levels in series
==============================

Fault
-----

Three levels in series with seeds such as 0, 1 and 2 chose alike. With a
service group of four members (seed 0x000000), four tunnel groups of four
(seed 0x000001) and sixteen LSP groups of four (seed 0x000002), every pair
of levels split its flows evenly, but the flows that took service member 0
and tunnel member 0 split 311, 299, 104 and 83 over the LSP members, where
189 each were due. Every result equalled the specified hash, so the fault
lay in the hash of the specification (section Level hash).

Cause
-----

The linear hash ``L = T[31:0] ^ (a * T[63:32])`` is linear in *T*, and the
multipliers of different seeds differ by the seed differences. For any
three seeds ``(a1 ^ a2) * L3 = (a1 ^ a3) * L2 ^ (a2 ^ a3) * L1``. For
seeds 0, 1 and 2 this reads ``L3 = L1 ^ x * (L1 ^ L2)``, which ties the
upper bits of the third level's *L* to those of the first two. For four
seeds whose XOR is zero (0, 1, 2 and 3) the four *L* words XOR to zero.
The final chi step of the old hash acted on each *L* bit and its two
neighbours only, so the ties reached ``H[31:16]``. A hash linear in *T*
always has such a tie, since three levels draw more selecting bits than the
64 bits of *T*.

Mend
----

Three Feistel rounds on the halves of *L* follow the product (3f2c5d9,
after a first version with two rounds, c33436c). The round function is
``((x<<<1 & x<<<5) | (x<<<3 & x<<<10) | (x<<<6 & x<<<13)) ^ x<<<7`` on
16-bit words, one AO222 and one XOR a bit. A Feistel network is a
permutation, so two levels stay exactly independent. The constant's share
of the product, ``T[31:0] ^ (0x9E3779B9 * T[63:32])``, is computed in C3
(``hash_prepare``), so C4 multiplies by the 24-bit seed alone. The
specification, the model (``tb/nhr_model.sv``, its own round function and
the two new examples) and ``nhr_pkg`` changed together. 2,000 random
vectors of ``hash_seeded(hash_prepare(T), s)`` in Verilator equal a Python
model of the specification.

Study
-----

``runs/level_hash_study.py`` draws random mixed signatures, selects a
member on every level as the level does and gives the chi-square of the
joint counts against the product of the member shares as a z value
(``(chi2 - df) / sqrt(2 df)``). Run with ``+seed`` 1 (third argument),
4,194,304 flows a case for the old hash and 33,554,432 for the others:

.. code-block:: text

   seeds                           members          old hash   two rounds  three rounds
   000000, 000001, 000002          4 x 4 x 4         34912.2        2.6        2.7
   000001, 000002, 000003          4 x 4 x 4         34967.9        1.2        0.2
   000010, 000020, 000030          4 x 4 x 4         35029.2        1.1       -0.6
   000000, ffffff, 555555          4 x 4 x 4         35044.9       -0.6       -1.8
   000000, 000001, 000002, 000003  4 x 4 x 4 x 4    110423.6        3.9        1.9
   000000, ffffff, 555555, aaaaaa  4 x 4 x 4 x 4    110048.4        4.9       -0.1
   000000, 000001, 000002          16 x 16 x 16      56815.8        0.5        0.6
   000000, 000001, 000002, 000003  2 x 2 x 2 x 2        -0.2        3.3        0.2
   000000, 000001, 000002          64 x 64 x 2        3058.4       -1.9       -0.8
   000001, 000002, 000003, 000004  16 x 16 x 4 x 4   38729.1        0.2        1.0
   000000, 000001, 000002          255 x 255 x 3      1844.8       -1.8       -0.1
   000000, 000001, 000002, 000003  16 x 16 x 16 x 16 177269.5       1.6        0.1
   000000, 000001, 000002, 000003  3 x 5 x 7 x 255    8294.3        0.5        1.4
   7922e4, 8306bd, c152a8, f35196  4 x 4 x 4 x 4         0.7       -0.3       -0.2
   7922e4, 8306bd, c152a8          64 x 64 x 16          0.8       -1.6       -0.8

A second study of the same cases from other random draws (a scratch script
outside the repository, 33,554,432 flows a case) read at most 2.4 for three
rounds and 6.1 for two (four levels of four members, seeds 0, 1, 2, 3).
Two rounds leave a departure of about 0.2% of a cell's share there, which
the bench's 12,000 flows a path cannot see, and the third round removes it
as far as 33.5 million flows can tell. Round functions with a single AND,
an AND3 or a majority, and four one-round variants, failed the same cases by
far. That three and four levels choose independently is a measured result,
not a proof.

Distribution run
----------------

The bench's ``distribution`` run now also judges every three and all four
levels of ten paths at 2 to 4, 16, 64 and 255 members with patterned and
random seeds (the verification plan, section Distribution run). On the
hash before c33436c it fails 34 of its 140 sets of levels:

.. code-block:: text

   path 0 levels 0,1,2,3 by member: chi-square 5519.9 over the limit 300.0, earlier choice 1,1,0 splits 191,0,23,53 against 66.8,...
   path 5 levels 0,1,2,3 by index range: chi-square 5306.6 over the limit 300.0, earlier choice 1,1,1 splits 2,210,61,29

On 3f2c5d9 it passes (``signoff run signoff/wewak_nhr.toml --only bench``,
``140 sets of levels on 10 paths judged, 0 outside the tolerance``), and on
c33436c with ``+seed`` 1, 2 and 3.

Cost
----

Synthesis of the level: 16,670 cells and 3,402 flip-flops with three
rounds, against 14,080 and 3,374 on the old hash. The Feistel rounds use
every bit of *L*, so ``T[15:2]`` reaches the selection again (28
flip-flops). With two rounds the C4 paths of the level read +177 ps at SS
after the clock stage (placement estimate, lane 0), against +88 ps on the
routed old hash, where the capture clock came 53 ps before the launch
clock.
