Top-level testbench, run 4
==========================

The tile's mutants check left survivor 0, a bit of the Barrett quotient tree (``node[4311]``, pin A of a
``$xor``, bit 27 stuck at 0). The second run on the surviving tile mutants found a product that kills it at
tile 0's modulus p = 2^30 + 3. The mutant adds 2^27 to ``(x >> 30) * mu`` where that bit is 1. For
x = 4249954 * 277499578 the low 34 bits of that product lie 52,721,520 below a multiple of 2^34, so q3 comes
out one high. Because q3 is exact there and x mod p is 293,443 below p, r goes negative, and the term is
2^32 - 293,443 (4294673853) instead of 1073448384. The bench reads only the cases that
``model/make_cases.py`` writes, so no bench run met that product.

We put the pair into case ``single``. It runs at L = 1 with the ModDown set, so a coefficient's result is
its one term less CORR[v], and a residue of 4249954 gives v = 0 and CORR[0] = 0. The result is then the
term itself, as in that run's own test. The case is also read by more runs than ``extremes``
(``arithmetic``, ``backpressure_l1`` and ``handshake``, where ``extremes`` is read by ``arithmetic``
only). Tile 0 is the tile that the tile's sign-off takes as its instance, and its modulus is 2^30 + 3 in
configuration ``l1``.

The case
--------

Tile 0's factor in word 32 under factors A is now 277499578, and coefficient 10 of block 0 has the residue
4249954. Both values are written over random draws after the draws are made, so every other case keeps its
random values. The generator asserts that tile 0's modulus is 2^30 + 3 and that the model's Barrett
reduction of the product gives r = t = 1073448384, so q3 is exact. We compared the regenerated files with
those of commit 2be735f:

* Only ``single_in.hex`` and ``single_out.hex`` changed. The other 24 files are byte for byte the same.
* In ``single_in.hex``, lane 0 of the two beats that load word 32 under A (segments 0 and 4) and lane 2 of
  the second beat of block 0 (in segments 1 and 3) changed, besides the note.
* Coefficients 0 to 9 of block 0 keep their residues and v: the v boundaries 1, 2 and 3 at L = 1, then
  2^32 - 1, 0, q - 1 and 1. Coefficient 10 was random with v = 3. It now has v = 0, and block 0 still has
  v = 3 in four other coefficients.
* Under A, tile 0's lane changed in 60 of the 64 result beats (the other four have a residue of 0), and
  every lane changed for coefficient 10 of block 0. Under B, where tile 0 has its own factor, only
  coefficient 10 of block 0 changed.
* The expected result of that coefficient in tile 0 under A is 1073448384 (``3ffb85c0``).

Runs
----

Every run used the RTL, bench and sign-off configurations of commit 2be735f, which the commits up to 6a4951e
leave as they are, with this change in the work tree. Each ran at two threads while a 14-thread routing run
shared the machine:

===============================================================================================  ======
Command                                                                                          Time
===============================================================================================  ======
``signoff run signoff/bcu_tile.toml --only bench -j 2 --out build/vector_bench/tile``            236 s
``signoff run signoff/bcu_top.toml --only bench -j 2 --out build/vector_bench/top``              215 s
``signoff run signoff/bcu_tile.toml --only mutants -j 2 --out build/vector_bench/tile_mutants``  546 s
``signoff run signoff/bcu_top.toml --only mutants -j 2 --out build/vector_bench/top_mutants``    1144 s
===============================================================================================  ======

Both bench checks pass::

    PASS  bench        14 of 14 items passed, 236 s
    PASS  bench        15 of 15 items passed, 215 s

The tile's mutants check caught survivor 0 in the ``arithmetic`` run::

    PASS  mutants      2 of 2 items passed, 546 s
            note: survivor 30 (all): rtl/bcu_tile_csa_tree.sv:54: barrett.quotient_tree.node[4421] stuck at 1 (Yosys's $xor, pin Y, bit 1 of 57)
            note: survivor 92 (control): rtl/bcu_tile.sv:78: core_reset_n stuck at 1 as the condition of 'if (!core_reset_n) begin', in the logic of last_flag
            note: survivor 98 (control): rtl/bcu_tile.sv:32: core_reset_n stuck at 1

    BENCH FAIL: case single block 0 coefficient 10: tile 0 expected 3ffb85c0 seen fffb85bd; (core cycle 6732, ring cycle 675, 6731500)

The same mutant, run by hand from the check's build, also fails ``backpressure_l1`` (core cycle 2231) and
``handshake`` (core cycle 4658) on the same coefficient.

Figures
-------

==========================================  =========================  =========================
Figure                                      Before                     After
==========================================  =========================  =========================
Tile bench                                  14 of 14 passed            14 of 14 passed
Top bench                                   15 of 15 passed            15 of 15 passed
Time of the runs, tile / top                41.8 s / 41.6 s            31.8 s / 32.3 s
Tile mutants, all / control                 28 of 30 / 18 of 20        29 of 30 / 18 of 20
Tile survivors                              0, 30, 92, 98              30, 92, 98
Top mutants, all / control                  29 of 30 / 20 of 20        29 of 30 / 20 of 20
Top survivor                                12                         12
==========================================  =========================  =========================

The figures before come from the last whole sign-off reports in ``build/signoff``: the tile's of 26
December (mutants check 778 s) and the top's of commit b75bbb4 (mutants check 1387 s, the same counts as
run 3 of the bench). The time of the runs is the bench check's ``rtl_simulation_s``. The case has as many
beats as before, so the shorter time comes from the machine's load and not from the change. One run under
40 s does not close the bench time's entry in ``signoff/pending``.

Both mutants checks drew the same mutants as those runs (53 at the tile and 50 at the top, each compared by
number, draw and change). At the tile only mutant 0 changed its verdict. At the top every verdict is the
same, but mutant 13 (``estimate.sum[28]`` stuck at 1) is now listed as caught by ``stop`` instead of
``arithmetic``. We ran ``arithmetic`` with mutant 13 from the new build by hand, and it still fails on case
``neighbours_l2``, block 1, coefficient 3, which this change did not touch.

Not covered
-----------

* Survivor 30 stays open, and survivors 92 and 98 rest on the reset proofs of that second run. The
  top's survivor 12 rests on the proof of the surviving top mutant, run 1.
* Coverage, the gate-level runs and the four-state simulation were not run with the new case.
* The top's sample holds no mutant of the quotient tree, so the new coefficient adds no kill there.
