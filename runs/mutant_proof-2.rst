Surviving tile mutants, run 2
=============================

The tile's last sign-off mutants check (``build/signoff/bcu_tile/report.json``, 26 December, 778 s) left
four survivors, and run 1 of the bench only argued that they are equivalent. This run gives each one a
kill or a proof where it can. ``scripts/tile_mutant_proof.sh`` holds every check, writes the changed copies into
``build/tile_mutant_proof`` with sed, and checks that each copy differs from its source in the module name
and the lines of the mutant only. It ran on commit ce2adcf with the remainder checks of survivor 30 added
(RTL as frozen at 826c943), at one thread a process and at most two processes at once, in 104 s (73 s
without the remainder checks).

==========  ===========================================  ==========================================
Survivor    Mutant                                       Result
==========  ===========================================  ==========================================
0           quotient tree, node 63 bit 27 at pin A of    killed by one product at p = 2^30 + 3
            ``node[FIRST] ^ node[FIRST+1]`` stuck at 0
30          quotient tree, node 65 bit 1 stuck at 1      open: its three steps proven, resting on the
                                                         Barrett stage's multipliers
92          ``core_reset_n`` stuck at 1 in last_flag     equivalent after a reset of 16 cycles
98          tile's core reset register stuck at 1        equivalent after a reset of 16 cycles
==========  ===========================================  ==========================================

The sed copies were compared once with the mutants as the sign-off note gives them. We edited the
flattened tile in Yosys's JSON (pin A bit 27 of the ``$xor`` on ``node[4311]`` tied to 0, and the net
``node[4421]`` tied to 1 for every reader) and proved each against the tile built from the sed copy with
``equiv_make``, ``equiv_simple`` and ``equiv_induct``: 41,202 ``$equiv`` cells proven in each, none left.
That comparison is not in the script.

Survivor 0, killed
------------------

The mutant drops bit 27 of one row from the sum of a full adder but keeps it in the carry, so
``(x >> 30) * mu`` comes out 2^27 high or low whenever that bit is 1. q3 moves by one when the low 34 bits
of the product lie within 2^27 of a multiple of 2^34. It moves down only where the true quotient is already
one or two short, which the correction still absorbs. It moves up only where q3 can also be exact, and then
r is negative. That needs x mod p within p / 128 of p and a small ``x mod 2^30``, so random products rarely
reach it. Over 200,000 random products and odd moduli, q3 moved 698 times and the term was never wrong,
which is what run 1 of the bench saw.

A directed search chose y below the first source prime and the factor f = (p - d) / y mod p for small d,
and kept the draws with ``x mod 2^30`` below p / 256. At p = 2^30 + 3, which is tile 0's modulus in
every configuration of the bench except ``edges``, the 918th draw gave::

    p = 1073741827, mu = 17179869136, y = 4249954, f = 277499578
    x mod p = 1073448384, q3 exact, the mutant's q3 one high, its term 4294673853

The script runs the vector through ``bcu_tile`` and the changed tile in Icarus (``tb/formal/
tile_quotient_kill_tb.sv``, v = 0 with CORR[0] = 0, so the result is the reduced term)::

    modulus 1073741827 mu 17179869136 residue 4249954 factor 277499578: expected 1073448384, bcu_tile 1073448384, bcu_tile_changed 4294673853
    DIFFER tile_quotient_kill

The changed result is above p, so it differs from the model whatever v and CORR[v] are. The top-level
bench reads only its named cases, which ``model/make_cases.py`` writes, so no vector file was added to
``tests/cases``. The kill reaches sign-off's mutants check once a case puts f = 277499578 in tile 0's factor
word and y = 4249954 into a coefficient of that limb, for example in case ``extremes`` or ``single``.
This is open.

Survivor 30, open
-----------------

Bit 1 of node 65 is always 0 in the quotient tree, since rows 18 to 23 feed it. Stuck at 1, it adds exactly
2 to ``(x >> 30) * mu``. We split the argument into three steps:

1. The changed tree's sum plus carry is the original's plus 2, for every product and mu. The script proves
   this on the combinational miter ``tb/formal/tile_quotient_tree_miter.sv`` (both Barrett stages, only
   the trees compared) with abc ``iprove``: 13,377 AND nodes, ``UNSATISFIABLE  Time = 2.15 sec``.
2. ``floor(((x >> 30) * mu + 2) / 2^34) <= floor(x / p)`` for 2^30 < p < 2^32, any mu with mu * p <= 2^64
   and any 64-bit x. z3 decides ``tb/formal/tile_quotient_bound.smt2`` as ``unsat`` in 0.05 s. By hand,
   p * ((x >> 30) * mu + 2) <= 2^34 * x + 2p < 2^34 * (x + 1). So the raised q3 is at most floor(x / p)
   and at least the original q3, and its remainder lies between 0 and the original's.
3. The remainder stages reduce the raised quotient's remainder to x mod p, as they do the original's.

For step 3 we cut the proof at the remainder registers. Stage 10 of ``bcu_tile_barrett`` forms
r = x - q3 * p modulo 2^34 in carry-save form, from the 34-bit q3, the low 34 bits of x and -p taken as
~p + 1, and registers it as ``remainder_sum`` and ``remainder_carry`` (34 bits each). Stage 11 reads only
these two rows and the modulus. It forms r, r - p (33 bits with its sign), r - 2p (34 bits with its sign) and
r - 3p side by side and takes the first of r - 2p, r - p and r that is not negative, so a single level of
three candidates follows the remainder. The three parts are:

a. The original q3 leaves 0 <= r < 3p for every p in the range, mu = floor(2^64 / p) and every 64-bit x.
   ``tb/formal/tile_remainder_bound.smt2`` ties mu to p by ``mu * p <= 2^64 < (mu + 1) * p``, and z3 gives
   ``unsat`` in 0.12 s. The multiplier's product is below 2^64, so the range of x covers it.
b. With 2 added, ``(x >> 30) * mu + 2`` stays below 2^68, so the raised q3 fits its 34-bit register, and
   0 <= r < 3p, which is below 2^34. Stage 10's sum modulo 2^34 is therefore the true remainder.
   ``tb/formal/tile_remainder_raised_bound.smt2`` is ``unsat`` in 0.04 s.
c. ``tb/formal/tile_remainder_stage_miter.sv`` reads the whole Barrett stage, and Yosys's
   ``expose -input`` turns the two remainder registers into free inputs, so the logic of stages 8 to 10
   drops out and r is any value below 3p in any split between the two rows. The reference takes r - 2p,
   r - p or r by full-width compares. The assertion is that the reference is below p, so it is r mod p,
   that the term equals it and that the term minus p equals it minus p modulo 2^32. p is any value above
   2^30, odd or not. abc ``iprove`` proves it on 5,367 AND nodes with 68 inputs from the cut.

=====================================  =========================================  ====================
Check                                  Input                                      Result
=====================================  =========================================  ====================
``bound_remainder``                    original q3, r out of [0, 3p)              unsat, 0.12 s
``bound_remainder_twice``              the same with 2p in place of 3p            sat, 20.3 s
``bound_remainder_bit1``               raised q3, r out of [0, 3p) or past 2^34   unsat, 0.04 s
``bound_remainder_bit27``              the same with 2^27 added in place of 2     sat, 0.04 s
``stage_stage``                        stage 11, r below 3p                       proven, 5.1 s
``stage_four``                         stage 11, r below 4p                       counterexample, 0.5 s
``stage_two_candidates``               stage 11 without the r - 2p candidate      counterexample, 0.3 s
=====================================  =========================================  ====================

::

    bound_remainder: unsat
    bound_remainder_bit1: unsat
    bound_remainder_twice: sat
    bound_remainder_bit27: sat
    stage_stage: exit 0, UNSATISFIABLE  Time =     5.08 sec
    stage_four: exit 0, SATISFIABLE (output = 0) Time =     0.50 sec
    stage_two_candidates: exit 0, SATISFIABLE (output = 0) Time =     0.29 sec

The z3 times are from the same files run again outside the script, since the script does not time them.
``bound_remainder_twice`` shows that the third candidate is needed, as the specification's example with
k = 2 does.

Survivor 30 still stays open, because the argument takes the Barrett stage's multipliers as forming their
products. Steps 1, 2 and a need the original quotient tree and stage 9 to give floor((x >> 30) * mu /
2^34). Part c needs stage 10 to give x - q3 * p modulo 2^34 for the raised q3, which the original tile
never feeds it with the same x. Neither stage is changed by the mutant, and both are the tile's own
arithmetic, which the bench checks by simulation only. Every bit-level attempt at these products failed.
The miter of the two whole Barrett stages ran on SymbiYosys with ``abc bmc3`` (61,819 AND nodes, 1,209
latches) and stopped at its 600 s time-out in frame 9, as it did on survivor 0, which is known to differ.
Stage 10 with its 36 rows cut free, against the plain sum of the rows, ran abc ``iprove`` (22,909 AND
nodes) to its 600 s time-out. The script prints survivor 30 as ``OPEN`` with this reason.

Survivors 92 and 98, equivalent after the reset
-----------------------------------------------

``tb/formal/tile_reset_miter.sv`` puts ``bcu_tile`` and the changed tile behind the top's core reset
synchronizer, reset tree, stall tree and tile 7's spine port. The spine port's flags and data, the stall
request and v are free, ``scan_en`` is 0, and ``test_mode`` is free but keeps its first value. Every
register starts from any value, which is the random start state of the bench's reset runs. ``rst_n`` is low
for the first 16 cycles, the minimum of the interface, and high after that. The property is that from the
first cycle in which the original tile is out of reset, and in every cycle after it, the changed tile's
``stall_q``, ``first_flag``, ``last_flag`` and ``v_valid_q`` equal the original's, which hold their reset
values then.

Survivor 98 is written with its three conditions ``if (!core_reset_n)`` made ``if (!1'b1)``, which never
holds, and survivor 92 as ``last_flag`` shifting in its reset branch. With no reset, ``stall_q`` takes the stall tree's
output, which its own reset clears two cycles after the port's. The pin clock then runs, and the spine
port's cleared flags flush every flag register within eight more edges.

======================  ====================================  =========================  ========
Task                    Changed tile                          abc pdr                    sby
======================  ====================================  =========================  ========
``register``            survivor 98                           PASS, 7.5 s, 154 latches   13 s
``last_flag``           survivor 92                           PASS, 6.8 s, 142 latches   12 s
``broken``              ``last_flag`` held in reset           FAIL in frame 35, 0.2 s    6 s
``short``               survivor 98, reset of 6 cycles        FAIL in frame 15, 0.3 s    6 s
======================  ====================================  =========================  ========

::

    SBY [build/tile_mutant_proof/register] engine_0: Property proved.  Time =     7.48 sec
    SBY [build/tile_mutant_proof/last_flag] engine_0: Property proved.  Time =     6.79 sec
    SBY [build/tile_mutant_proof/broken] summary:   failed assertion tile_reset_miter._witness_.check_20579 at tile_reset_miter.sv:170.7-170.66 step 35
    SBY [build/tile_mutant_proof/short] summary:   failed assertion tile_reset_miter._witness_.check_20569 at tile_reset_miter.sv:169.7-169.68 step 15

In ``broken`` the changed tile's ``last_flag`` keeps its start value through the reset. In ``short`` the
reset ends before the flush. Runs outside the script at other lengths put the shortest port reset for which
the proof holds at 9 cycles for survivor 92 and 10 cycles for survivor 98, so the 16-cycle minimum leaves
six cycles of margin. The model is small because only the flags' cone is left after Yosys removes the
datapath.

Registers without a reset (the pipeline, the accumulator, the hold and result registers) are not in the
property. They have no reset in ``bcu_tile`` either, so the bench already runs them from random values. Every
coefficient loads the accumulator with its first term, the hold register with its last and the result
with its v, in that order, so a value left over from the reset never reaches a result beat.

The script seen to fail
-----------------------

Besides the tasks that must fail (``broken``, ``short``, the tree with bit 1 of node 34 stuck at 1,
which adds 2 only where that bit is 0, the bound with 2^27 in place of 2, and the four remainder checks
above), the script failed with exit code 1 on a copy of the checkout in ``build/tile_mutant_proof/variant``:

=========================================================  ==================================================
Change                                                     What the script printed
=========================================================  ==================================================
harness reset of 6 cycles in every task                    ``register: status FAIL, sby exit 2``, and the
                                                           same for ``last_flag``
the reset condition at line 45 of ``bcu_tile.sv`` changed  ``the substitution did not take as expected``
``yosys-abc`` not on PATH                                  ``tool: yosys-abc not found``
solver time-out of 1 s                                     ``tree_bit1: Yosys did not write the miter``, then
                                                           ``the identity is not proven``
solver time-out of 3 s, in a copy under ``/tmp``           ``bound_remainder_twice: no counterexample``,
                                                           ``stage_stage: not proven`` and
                                                           ``stage_four: Yosys did not write the miter``
=========================================================  ==================================================

The control run of the kill check, with the tree unchanged under the changed name, prints
``EQUAL tile_quotient_kill``, and the script fails if the survivor's run does too.

Setting up
----------

For step 1, SymbiYosys with ``abc pdr`` stopped at its 600 s time-out on the same miter, and abc ``&cec -m``
took 483 s, most of it in the new engine, which gave ``UNDECIDED`` before the old one proved it.
``iprove`` is the old engine alone, and it takes about 2 s.

For stage 10 we also tried the identity of its rows, that the rows of ~p shifted by the bits of q3, plus q3
and the low bits of x, add up to x - q3 * p modulo 2^34, in z3 over the integers. It stopped at its 300 s
time-out. abc ``&acec`` reported stage 10 different from ``q3 * (2^34 - 1 - p) + q3 + x`` on a vector for
which Yosys's ``eval`` of the RTL and the formula agree, so we did not use it. None of these runs is in the
script.

Not covered
-----------

* Survivor 30 is proven equivalent only on the condition that the quotient tree with stage 9 and stage 10's
  remainder tree form their products. No check here proves those two multipliers, so it stays a survivor.
* Survivor 0's kill became a bench vector in case ``single`` after this run, and sign-off's mutants check
  now catches it (runs/bench-4.rst).
* The reset proofs hold in the functional mode only (``scan_en`` at 0, ``test_mode`` constant), from one
  port reset of at least 9 or 10 cycles, with the ring idle. The registers without a reset are covered only by
  the argument above.
* ``scripts/tile_mutant_proof.sh`` runs in ``make signoff`` (``make signoff-tile-mutant-proof``, 70 s before
  the remainder checks) and in CI beside ``scripts/mutant_proof.sh``; CI installs z3 from Debian and takes
  SymbiYosys from the machine image.
