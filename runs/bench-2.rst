Top-level testbench, run 2
==========================

The interface lets a core reset meet a constant beat that waits in the input stage, or one that is on the
port in the cycle in which ``rst_n`` falls. Such a beat is written whole or dropped, and no other constant
word changes (Lagan-BCU interface, sections Run, acknowledge and ordering, and Resets). No run of the bench
reset the core with a constant beat in flight (Lagan-BCU design review, row P4). The new run
``constant_reset`` does, and it passes.

The constant store cannot be read over the ring, so we read it through the arithmetic. Every factor is kept
below 2^14. Coefficient c of a probe block has residue 1 in limb a = c mod L, 2^15 in limb (a + L/2) mod L
and 0 in the others. Then v is 0 and CORR[0] is 0, so tile i returns f[a] + 2^15 f[b] unreduced, and the two
fields give back both half words in full. The run first writes all 128 half words, each with a value of its
own. Each trial then offers new values for its own half words of the ModDown set, while the blocks in
between probe words 0 to 3 of the ModUp set at L = 4. At the end, one probe of each whole set at L = 32 reads
every half word. A half word must read its old value in all eight lanes, or the new beat's value in all
eight lanes if the port had accepted that beat or had it on the port when ``rst_n`` fell. Beats that were
never offered must not change anything.

The trials are:

* A block held at the output, with constant beats A and B waiting in the input stage and C on the port. Run
  is cleared while the block is held, so after the reset the core needs only run = 1 again. Once the output
  is released, A is taken when the broadcast root has the block's last factors. That happens at edge 47
  after the release, which we measure once from ``in_ready`` without a reset. Later trials let ``rst_n``
  fall before edges -2 to +2 of that take, and once while the block is still held (the unit stalled).
* An idle core that gets four constant beats from the first cycle after the previous reset's wait. ``rst_n``
  falls after 0, 1 or 2 of them have been accepted at the port.

===========================  ===========  ===========  ==============  ==============
Trial                        Beat 0 (A)   Beat 1 (B)   Beat 2 (C)      Beat 3 (D)
===========================  ===========  ===========  ==============  ==============
reset while held             dropped      dropped      dropped (port)  not offered
edge -2 of the take          dropped      dropped      dropped (port)  not offered
edge -1                      written      dropped      dropped (port)  not offered
edge 0                       written      written      dropped (port)  not offered
edge +1                      written      written      written (port)  not offered
edge +2                      written      written      written         written (port)
idle core, 0 accepted        written      not offered  not offered     not offered
                             (port)
idle core, 1 accepted        written      written      not offered     not offered
                                          (port)
idle core, 2 accepted        written      written      written (port)  not offered
===========================  ===========  ===========  ==============  ==============

"(port)" marks the beat that was on the port when ``rst_n`` fell. The port never accepted it, but the stage
took it on its registered ready, and the core wrote it whenever it reached the sequencer in the two edges
before the reset tree reached the sequencer. In all, 25 beats were met by a reset: 16 were written and 9 dropped.
No beat was written in part, and no other word changed. Seeds 2, 3, 5 and 8, with and without random
initial state, give the same outcomes.

Faults
------

To see the run fail, we planted three faults in a copy of ``rtl/``, ``tb/``, ``tests/`` and ``design.json``
kept outside the checkout. One build served all three, which were chosen at run time. The repository's RTL
was not changed.

1. The input register's enable also takes the input port's synchronized reset, so a constant taken in the
   two edges after ``rst_n`` falls is written with the previous beat's data.
2. The same for the upper half of the register only, so such a beat is written in part.
3. The write address register takes the reset while the constant write enable does not, so a beat taken at
   the reset's edge lands in word 0.

Each fault fails ``constant_reset`` and passes the ten other runs::

    (1) BENCH FAIL: probe of set 1 at L = 32 coefficient 0: word 48 half 0 reads 000006700000230d...0000282a000033e7,
        neither its old value 0000029a000031bf...000039ad000011aa nor the beat of idle core, reset after 1 accepted,
        beat 0 (word 48 half 0), 000008f200001131...0000139a00002265
    (2) BENCH FAIL: probe of set 1 at L = 32 coefficient 0: word 48 half 0 reads 000006700000230d...0000139a00002265,
        neither its old value ... nor the beat of idle core, reset after 1 accepted, beat 0 (word 48 half 0), ...
    (3) BENCH FAIL: probe of set 0 at L = 4 coefficient 0: word 0 half 0 reads 000028f900000f3a...00003a7a00002b7a,
        expected 000028f300003c04...000032120000180d

The top's survivor
------------------

The surviving top mutant makes ``term_last`` of tile 7's spine register load 1 on every advancing edge.
Reset still clears it. In the tile, ``term_last`` only enters the ``last_flag`` shift register, and
``last_flag[12]`` only opens the hold register's clock gate. The mutant's whole effect is therefore that
the hold register loads on every advancing edge. The hold register feeds only the result register, which
loads on an advancing edge with ``v_valid`` high. Both flags start from the root's last flag and pass through
registers that have no other input. The v path runs through the estimate's eight flags, the quarter point
and the spine's stage 12 into the tile's ``v_valid`` register. The last path runs through the quarter
point and the spine's stage 4 into the tile's flags 5 to 12. Every group and the tile take their stall and
reset through trees of the same depth, so all of these registers move on the same edges. The tile's
``v_valid`` is then the root's last flag 11 advancing edges back, and ``last_flag[12]`` is the same flag 10
edges back. So every result load comes one advancing edge after a hold load with the last term, in the
design and in the mutant alike, and both result registers hold the same value in every cycle.

We proved that step with SymbiYosys (abc pdr) on a harness of the real modules, covering tile 7's control
path from ``rst_n`` and the stall request to the tile. The reset synchronizer and tree, the stall tree, the
root, the estimate, quarter point 3, the spine port and the tile were all included, and their datapaths
dropped out. ``rst_n`` (after a first reset of 16 cycles), ``test_mode``, the stall request and the root's
first and last inputs were left free, which covers every sequence that the sequencer and the output buffer
can make. ``scan_en`` was held at 0. The assertion is that an advancing edge with ``v_valid`` follows an
advancing edge with ``last_flag[12]``::

    SBY 10:48:28 [flags_prove] summary: engine_0 (abc pdr) returned PASS       (14 s)
    SBY 10:46:55 [cover] summary: engine_0 (smtbmc yices) returned pass        a result load is reached
    SBY 10:48:00 [broken_pdr] summary: engine_0 (abc pdr) returned FAIL        spine v_valid not held by advance
    SBY 10:47:47 [scan] summary: engine_0 (smtbmc yices) returned FAIL         scan_en left free

The mutant is equivalent in functional mode, so no test can catch it, and the bench was left as it is. With
``scan_en`` at 1 the clock gates open the tile's flag registers on stalled cycles, while the spine's flags
hold on their enables. That breaks the alignment, but we did not look for an output difference in that case.
The sign-off proof of this mutant timed out at 20 s of CPU on the flattened top. The harness is not kept in
the repository.

Figures
-------

=====================================  ======================  =============================
Figure                                 Before                  After
=====================================  ======================  =============================
Bench runs (``--only bench`` items)    10 (14 of 14 passed)    11 (15 of 15 passed)
Simulated time of the runs             114 us                  122 us
Time of the runs, as signoff notes     43 s                    42 s
``constant_reset`` alone               none                    8 us simulated, 2.6 s
Constant beats met by a core reset     none                    25 (16 written, 9 dropped)
Planted faults caught                  0 of 3                  3 of 3, by ``constant_reset``
``FIGURE residues_per_cycle``          1.0000                  1.0000
=====================================  ======================  =============================

Both times come from ``signoff run signoff/bcu_top.toml --only bench`` on a shared machine whose load
changed between the two runs. The bench is still over the 40 s aim, and signoff says so::

    PASS  bench        15 of 15 items passed, 187 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

Not run: mutants, coverage and the gate-level runs with the new run. ``rst_n`` falls only at falling clock
edges. In the zero-delay simulations, that is the only position within a cycle that behaves differently, so
a reset that falls part way through a cycle at a clock gate is not exercised. The interface does not say
whether a constant beat that has left the input stage, but has not yet been written when ``rst_n`` falls,
must be written. The run accepts either outcome for every beat that the port accepted in the trial.
