Lagan-BCU design review
=======================

The plan was reviewed before design work by engineers who had no part in it and had only the requirements and the plan. They worked concrete cases through it step by step and reported only faults that they could show with a failing case. The plan was then fixed as below. A second review of the fixed plan found five more faults (S1 to S5), which were fixed in the same way.

Row P16 was found later, while the top's drop analysis was set up, and row P17 in a case worked on the RTL after sign-off. Both are handled the same way.

Each row names the run of the top-level testbench that covers it (selected with ``+test=NAME``) or the check of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At L = 2, v reached the tile at cycle 9 and was used at cycle 13, so a coefficient with v = 1 followed by two with v = 0 was corrected with v = 0 and every tile was off by Q mod p.
     - serious
     - Four delay registers at the root, stalled with the pipeline, bring v to the tile in the cycle it is used. Latency stays 17.
     - ``arithmetic`` (cases ``neighbours_l2`` and ``neighbours_l3``)
   * - R2
     - A write to tile 15's table followed by CTRL.run = 1 in the next ring cycle. Run took effect at the top node, and the write landed about 15 ring cycles later under a running core.
     - serious
     - A CTRL write takes effect only when its frame returns to the top after the last tile. Datapath writes are checked as they enter the ring.
     - ``ring`` (a far tile's table write and CTRL.run in consecutive ring cycles)
   * - R3
     - Run cleared while a block is half filled lets the host change L, so the rest is counted against the new L. A full bank that is not being read is overwritten by the next block. A constant beat behind a held block is written before the block is read.
     - serious
     - Bank states empty, filling, full and reading, with beats only into an empty or filling bank. No first beat of a new block while run is 0, every begun block completed and read before the acknowledge drops, and constant beats only when both banks are empty.
     - ``stop`` (stop in the middle of a block, stop with a full bank, constant beat behind held blocks)
   * - R4
     - A stall froze the read register just after a bank's last read was issued. The bank counted as done, a waiting beat overwrote it, and coefficient 15 at limb L-1 was read wrong on every tile.
     - serious
     - A bank becomes empty only when the read register has captured its last word, and a full bank counts as a block in progress for constant beats.
     - ``backpressure_l1`` (stalls at every phase of a block at L = 1 with a data or constant beat waiting)
   * - R5
     - The top node left ring reset at ring edge 2 and tile 0 at edge 4. A frame sent at edge 2 vanished, and the host waited for ever.
     - serious
     - Every node of a domain takes its reset from the end of the same register tree and leaves reset at the same edge. The interface gives the wait after each reset.
     - ``core_reset``, ``ring_reset``, ``both_resets`` and ``handshake``, each with an access in the first cycle after the wait and frames sent during the reset
   * - R6
     - mu = floor(2^64 / p) is 33 bits for p = 2^32 - 5 and 34 bits for p = 2^30 + 3, so a 32-bit register made every quotient wrong.
     - serious
     - mu is 34 bits in two ring words (MU_LO, MU_HI), and the quotient multiplier is 34 by 34.
     - ``arithmetic`` (case ``extremes``, moduli 2^30 + 3 and 2^32 - 5 with residues and factors at p - 1)
   * - R7
     - The job registers have no reset, so a beat before L was written could make ``in_ready`` unknown.
     - minor
     - Every control output depends on run until run is first set, and the configuration must be written before run.
     - the four-state simulation of the resets (``scripts/four_state.sh``, runs/four_state-1.rst), which offers a constant beat and data beats before JOB is written
   * - R8
     - The top's registers come to about 8,600 flops, and about 5,300 hold buffers at the SRAM inputs bring it near 25,000 cells against the planned 17,000.
     - minor
     - The size table shows the real count. The SRAM clock pins go on the register tree after clock tree synthesis.
     - cell count of the first synthesis (runs/size.rst)
   * - R9
     - A 60 um spine gave an outline of 4.3:1, while the SRAMs need only 52 um.
     - minor
     - Spine about 52 um (46.8 um SRAMs with 2 um halos), outline about 750 by 167 um, 4.5:1.
     - floorplan check (flow/checks/floorplan_check.py), run on the placed top in runs/bcu_top-place-2.rst, where the outline is 822.8 by 181.9 um because the tile is larger than planned
   * - S1
     - A datapath write sent one ring cycle behind CTRL.run = 1 passes the entry check, because run is still 0 there, and lands at its tile after run has taken effect at the return node.
     - serious
     - The entry node refuses datapath writes from the entry of a CTRL write until that frame returns.
     - ``ring`` (a configuration write behind CTRL.run = 1)
   * - S2
     - The stall was the registered ``out_ready``. A consumer that waits for ``out_valid`` before raising ``out_ready`` froze the pipeline before any beat reached the output, and the unit hung.
     - serious
     - The stall request is a beat waiting and not taken (``out_valid`` high and ``out_ready`` low).
     - ``backpressure_l1``, ``backpressure_l32`` and ``stop`` (a consumer that waits for ``out_valid``)
   * - S3
     - A constant beat inside a block waited for the block to finish, while the rest of the block waited behind it, so the input port was blocked for good.
     - serious
     - Constants go only between blocks. One inside a block is accepted, discarded and sets the sticky STATUS.const_error.
     - ``stop`` (a constant beat inside a block)
   * - S4
     - After a core reset alone, the remaining beats of the block that the reset dropped were taken as a new block.
     - serious
     - After a core reset, data beats are refused until the core has seen run at 0 and then at 1.
     - ``core_reset`` (reset in the middle of a block, then beats refused until run is 0 and then 1)
   * - S5
     - Clock gates opened during a ring reset clocked the configuration registers, which have no reset, and overwrote values that must be kept.
     - serious
     - Gates of flops without reset open only for a write that hits them (or for scan shift), never for a reset.
     - ``ring_reset`` (reset in the middle of a block, then every register read back)


Changes from the runs
---------------------

The first placement of the top showed a fault of the plan's input and output handshakes. It was fixed in the plan and the RTL as P1 below. The change was then reviewed in the same way as the plan, from the requirements and the revised plan alone, which found P2 to P6. The top's first clock tree and global routing then changed the floorplan (a 60 um spine, output pins beyond the spine) and the clock structure (trunks, gate copies and balancing), and the same kind of review of those changes found P7 to P15.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``in_ready`` depended on ``in_const`` within the cycle, and ``in_valid`` went straight into the bank states in the spine. Behind 400 ps budgets on both sides, the top missed setup by 380 ps on ``in_const`` to ``in_ready`` and by 100 ps on ``in_valid`` to the sequencer (runs/bcu_top-place-2.rst).
     - serious
     - A two-beat input stage at the west edge registers the handshake, and ``in_ready`` is a register. The sequencer takes beats from the stage's head under the old rules. ``out_ready`` selects between precomputed next states in the output buffer's last gate.
     - the bench's runs ``handshake``, ``stop``, ``core_reset`` and ``backpressure_l32`` (beats waiting in the stage), and the top's placement run 3
   * - P2
     - The take of the stage's head is a round trip from the west edge to the sequencer and back, about 740 um within one cycle, while the hop table gave 370 um and called the stall hop the longest.
     - minor
     - The hop table and the plan's budget text give the round trip. No change to the design, since the placed top meets it.
     - the top's placement run 5 (runs/bcu_top-place-4.rst)
   * - P3
     - A first beat at the head while run falls: the sequencer's readiness was registered with run at 1, so the beat is taken in the cycle in which run is first seen at 0, while the interface's order table said only a beat taken in the cycle before begins a block. Read that way, the acknowledge could drop under a block that has begun.
     - serious
     - The interface now says a first beat taken up to and in that cycle begins a block and holds the acknowledge, and the acknowledge drops only at an edge that takes no first beat, which is what the sequencer does.
     - ``stop`` and ``ring`` (run falling with a first beat waiting)
   * - P4
     - A core reset with a constant beat in the stage: the sequencer's reset comes through the tree two edges later, so it can still write the constant. The interface said every beat in the stage is dropped. The stage's load enable also took the synchronized reset, which falls at any time in the cycle and could open a clock gate for part of a beat's flops.
     - serious
     - The stage loads on its registered ready alone, so a beat is always whole. The interface says a constant beat in the stage, or on the port in the cycle in which ``rst_n`` falls, is written whole or dropped, and no other word changes.
     - ``core_reset`` (data beats waiting in the stage are dropped) and ``constant_reset`` (constant beats in the stage and on the port at eight alignments of the reset, runs/bench-2.rst). A reset that falls part-way through a cycle is not simulated, since the bench is zero-delay
   * - P5
     - The interface let a constant beat be written once the last read was captured, one stage before the broadcast root takes the last factors from the constant store's output.
     - minor (the RTL waits for the root)
     - The interface now waits for the root to take the last term's factors, as the plan and the RTL do.
     - ``backpressure_l1`` (stalls at every phase of a block with a constant beat waiting)
   * - P6
     - The interface said data beats wait while both banks are occupied, which would also stop the rest of a block whose bank is filling, and gave ``in_ready`` after a reset only as "in reset".
     - minor
     - First beats wait while neither bank is empty. ``in_ready`` is 0 from the fall of ``rst_n`` and 1 again from the fifth ``clk`` edge after its release, or the sixth.
     - ``core_reset`` and ``handshake``
   * - P7
     - Along the spine at the constant store, about 1,820 nets cross (read and write data, the root's buses to two broadcast points, results heading west and the output pipeline's beat if it sits west of the store), against about 1,400 tracks in a 60 um spine, so some 400 nets must still pass over tiles 4 and 11 on M6.
     - serious
     - The spine is 60 um and the placement decides where the output pipeline sits. The global routing of the 60 um top judges it.
     - the top's global routing after placement run 10: overflow down from about 23,000 tracks to 236, left to the detailed router, which has not finished (runs/bcu_top-route-2.rst)
   * - P8
     - The trunk's two halves share only the root, between columns 3 and 4, where the sequencer and the SRAM columns are. At FF, 5% derates on about 180 ps of unshared clock path on each side take 18 to 20 ps, so adjacent registers across the split miss hold by up to 11 ps before repair, in both modes.
     - moderate
     - Hold is repaired at both corners in the flow's mode, which times the shift paths too, and sign-off judges it in both modes.
     - the top's clock tree runs 5 and 6 (runs/bcu_top-cts-3.rst, runs/bcu_top-route-2.rst). The top's sign-off run has not run yet
   * - P9
     - The groups are balanced at SS only. Buffers, clock gates and the tile's tree scale differently to FF, so groups within 9 ps at SS can be 12 ps apart at FF, and a gated register feeding a plain one in the same column misses hold by up to 8 ps before repair.
     - moderate
     - The flow reports the arrivals at both corners, and hold repair works at both.
     - the top's clock tree runs 5 and 6. The top's sign-off run has not run yet
   * - P10
     - The plan said the tile counts on 19 ps from its clock pin, while the tile's constraints count it from the mean clock arrival at its registers. On that reading the margin at FF, about 11 ps, is used up by the balancing's residue, the derates and the corners, and the tile's gated input registers sit later than the middle that the balancing aims at.
     - moderate
     - The plan now gives the reference (the mean arrival at the tile's registers). The top repairs hold at the tile pins against the tile's views, and flat timing checks it against the tile's own netlist.
     - the top's hold repair in clock tree runs 5 and 6. The top's sign-off run and flat timing on final netlists have not run yet
   * - P11
     - The copies of a clock gate share its enable net, so the placer would put them all beside the enable's driver, and each copy's gated clock would run some 300 um, more than an ICGx1 can drive.
     - moderate
     - The flow places each copy at the centre of its registers before the tree is built, and legalization moves it by a few microns only. The plan now says so.
     - the top's clock tree run 5
   * - P12
     - Four nodes of each trunk fall on the SRAMs on the spine's centre line, so as written the taps would not all see the same delay.
     - minor
     - The flow moves such a node along the spine to the nearer side of the SRAM, 3 um clear. The taps came out within 7 ps of each other at SS.
     - the top's clock tree run 5
   * - P13
     - The outline's aspect ratio falls from 4.5:1 to 4.3:1 against about 5:1. 5:1 at 750 um needs a 35 um spine, below the SRAMs' 46.8 um.
     - minor
     - Recorded in the plan as a deviation with its derivation. An SRAM in R90 would bring its M4 pins onto an edge that runs along M4.
     - none (a floorplan decision)
   * - P14
     - The power estimate still used the old outline's area.
     - minor
     - Updated to 0.131 mm^2.
     - none
   * - P15
     - Two port paths end on clock gate enables, whose clock leads their registers by 100 to 135 ps at SS, so their real budgets inside the top are about 430 and 400 ps, not 570 and 520 ps.
     - minor
     - The port budget table notes it. The placed top meets both.
     - the top's placement run 10 (setup +100.9 ps at SS) and its sign-off run, not yet run
   * - P16
     - The plan fed the top's grid over every M9 strap along its whole length, which gave the drop analysis a supply that no chip has: a chip's supply comes down at bumps, and the drop between them was never seen (0.88% in the second pass).
     - moderate
     - The plan now assumes a bump array, 76 bumps on each rail, 43.2 um apart in x and 46.8 um in y, and the top's sign-off feeds the grid at those points (``scripts/bumps.py``). The integration notes give the assumption, so that the chip team can check it against its bump map.
     - the trial on the second pass's top: 1.55% at the bumps, within the 2% share (runs/bcu_top-ir-1.rst); the third pass's whole sign-off run
   * - P17
     - The unit configured and stopped. ``ring_rst_n`` falls between two ``ring_clk`` edges, and a write to RECIP_LO[j] enters at the first edge after the fall. After the reset and its wait RECIP_LO[j] reads the new value, and the same happens for a write at the second edge, for JOB, and for a write to a tile 0 register at the first edge. The entry node took its reset from the ring reset tree's second level, two edges after the synchronizer's asynchronous assertion, and tile 0's ring node later still.
     - serious
     - The entry node also takes the ring reset synchronizer's output, which masks the frame's valid bit and the enables of its write gates, so it takes no frame from the fall on. The tile's ring node is unchanged. The specification and the interface say so, and give the 1 ns within which the fall reaches the entry node.
     - ``ring_reset_entry`` (writes at the first, second and third edge after the fall, read back after the wait); the final check's hold-off items on the top's layout
