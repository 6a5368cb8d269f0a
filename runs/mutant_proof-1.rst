Proof of the surviving top mutant, run 1
========================================

The one top mutant that the bench does not catch makes ``term_last`` of tile 7's spine register load 1 on
every advancing edge, while reset still clears it. Run 2 of the bench argued that it is equivalent and proved
the key step on a harness that was not kept. ``scripts/mutant_proof.sh`` now proves the equivalence itself,
from the checkout, and runs in ``make signoff``.

The harness ``tb/formal/spine_port_miter.sv`` is a miter of tile 7's path, built from the RTL as it stands:
the core reset synchronizer and tree, the stall tree, the broadcast root, the estimate's flags, quarter
point 3, and then two copies of the spine port and the tile. One copy has ``bcu_spine_port``, the other
``bcu_spine_port_changed``, which the script writes from ``rtl/bcu_spine_port.sv`` with sed and checks to
differ from it in the module name and the one line of the mutant (``term_last <= 1'b1;``). Both copies take
the same inputs and start from zeros, as the mutation test's own proofs do. ``rst_n`` is low for the first
16 cycles and free after that. ``test_mode``, the stall request, the root's first and last flags, the data
and the ring inputs are free. ``scan_en`` is held at 0.

The property is that the two tiles' results are equal in every cycle, valid or not. A second assertion, that
the two accumulators are equal, is proven with it and takes the proof from 201 s to 20 s.

The two tiles share every register that does not depend on ``term_last``, so Yosys merges them into one copy.
The merged Barrett outputs (the term and the term minus p) and the configuration registers (MODULUS and the
32 CORR words) are then cut and become free inputs in every cycle. This leaves the multiplier and the ring
node out of the proof. The cut design can do everything that the design can, so a pass holds for the
design. The run stops if the 35 registers that are cut did not merge, since two free copies would differ.

Results
-------

Both tasks run at once, one process each (``sby -j 1``), on models of 544 and 548 latches::

    SBY 16:53:29 [build/mutant_proof/mutant] engine_0: Property proved.  Time =    20.46 sec
    SBY 16:53:29 [build/mutant_proof/mutant] summary: engine_0 (abc pdr) returned PASS
    SBY 16:53:29 [build/mutant_proof/mutant] DONE (PASS, rc=0)
    SBY 16:53:24 [build/mutant_proof/broken] engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 91.  Time =    15.99 sec
    SBY 16:53:25 [build/mutant_proof/broken] summary:   failed assertion spine_port_miter._witness_.check_22669 at spine_port_miter.sv:258.5-258.48 step 91
    SBY 16:53:25 [build/mutant_proof/broken] DONE (FAIL, rc=2)
    PASS mutant_proof mutant: equivalent to bcu_spine_port in the functional mode
    PASS mutant_proof broken: the results differ, as they must
    mutant_proof: 38 s

==========  ======  ===========================  ===============
Task        Result  abc pdr                      sby, wall clock
==========  ======  ===========================  ===============
``mutant``  PASS    20.5 s, proved in frame 26   38 s
``broken``  FAIL    16.0 s, failed in frame 91   34 s
==========  ======  ===========================  ===============

About 20 s of each task is Yosys reading and merging the two tiles before the cut.

The known-bad input, task ``broken``, is the same harness with a spine port whose ``v_valid`` also loads
on stalled edges. In its counterexample, a one-cycle stall reaches quarter point 3 and the spine port while
a v waits at the quarter point. The changed port takes that v on the stalled edge, the changed tile's v
register sets one advancing edge early, and its result register loads a value (0x7f607c02) while the
original's still holds 0. The step of the failure differs from run to run (73 and 91 in two runs), with the
same cause in both. The failed assertion is the one on the results, and Yosys's simulator replays the trace
to the same failure (``vcd_sim``).

The script was also seen to fail, with exit code 1, on a copy of the checkout outside it:

==============================================================  ==========================================
Change                                                          What the script printed
==============================================================  ==========================================
the mutant task given ``term_last`` stuck at 0                  ``FAIL mutant_proof mutant: status FAIL``
the bad-input task given the mutant, which passes               ``FAIL mutant_proof broken: status PASS``
``sby`` not on PATH                                             ``FAIL mutant_proof: tool: sby not found``
sby's time-out at 28 s                                          ``status TIMEOUT, sby exit 8`` (both)
sby's time-out at 10 s, inside Yosys                            ``status none, sby exit 1`` (sby crashes)
the mutant's line changed in ``rtl/bcu_spine_port.sv``          ``the substitution did not take as expected``
==============================================================  ==========================================

Setting up
----------

The first miter had no cut and no accumulator assertion. abc pdr had not finished either task after 10
minutes on 3,125 latches. Cutting with Yosys's ``cutpoint`` made the model small, but its free signals did
not always replay in ``yosys-smtbmc``, which once reported a counterexample as passing although Yosys's
simulator confirmed it. The cut is therefore made with ``expose -input``, which turns the cut signals into
ports. With ``aigsmt z3`` the replay then agreed, but it took 73 s. No 64-bit sum is left in the cut proof,
so no SMT solver is needed and the simulator replays the trace.

==================================  ====================  =====================  =====================
Harness                             Latches (AIGER)       ``mutant``             ``broken``
==================================  ====================  =====================  =====================
no cut                              3,125                 not done in 600 s      not done in 600 s
cut, results only                   544 and 548           PASS, pdr 201 s        FAIL, pdr 3 s
cut, results and accumulators       544 and 548           PASS, pdr 20 s         FAIL, pdr 18 s
==================================  ====================  =====================  =====================

Not covered
-----------

The proof is in the functional mode only. With ``scan_en`` at 1 the tile's flag registers move on stalled
cycles while the spine's flags hold, and no output difference was looked for there. It covers tile 7's path in
this harness: the sequencer, input stage and output buffer are replaced by free flags and a free stall
request, which include every sequence that they can make. The multiply-reduce pipeline and the configuration
are free values, and the estimate's v is a free input, so the proof says nothing about their arithmetic.
Both copies start from zeros rather than from an arbitrary state. The tile's two survivors are not
addressed here.

``scripts/mutant_proof.sh`` runs in ``make signoff`` and not in CI. CI installs what it needs from Debian
and takes only signoff, Verilator, Yosys, OpenROAD and Icarus Verilog from the machine image. Debian has no
package of SymbiYosys (``apt-cache policy symbiyosys`` and ``apt-cache search symbiyosys`` find nothing),
and this machine's ``sby`` (SBY v0.68 in ``/usr/local/bin``) comes with its image.
