Bench run 5: writes that enter just after the ring reset falls
==============================================================

A case worked on the RTL showed that a write could enter after ``ring_rst_n`` fell and still be performed.
With the unit configured and stopped, ``ring_rst_n`` falls between two ``ring_clk`` edges (E0 and E1), and a
write to RECIP_LO[j] enters at E1. The write returns nothing, but after the 4-cycle reset and the 6-cycle wait
RECIP_LO[j] reads the new value. The interface says that frames entered during a ring reset are dropped, and
the requirements say that no port accepts a transfer while the logic behind it is in reset.

Cause
-----

The entry node took its reset from the ring reset tree's second level, which follows the synchronizer's
asynchronous assertion by two edges. At E1 and E2 it still treated ``ring_in_valid`` as a frame: its write
gates opened, and a frame for tile 0 went on with its valid bit set. Tile 0's ring node takes its reset
through the register beside the tile and then its own register, so it was still out of reset when such a
frame reached it at E2. Only ``ring_out_valid`` was held off by the synchronizer's output directly.

Fix (commit 0513fa0)
--------------------

The entry node now also takes ``ring_reset_sync_n``. It masks the frame's valid bit and the enables of the
65 write gates (32 RECIP_LO, 32 RECIP_HI and JOB). The decode of the frame's fields does not see it, so a
fall close to an edge can only keep or drop a frame, never pass on a valid frame with some fields decoded as
taken and others as passed on. The tile's ring node is unchanged.

The new run
-----------

``+test=ring_reset_entry`` (with ``+verilator+rand+reset+2``) writes a RECIP_LO word, a RECIP_HI word, JOB
and a CORR word of tile 0, each in its own reset, entering at E1, E2 and E3, with the fall at 0.1 to 0.4 or
0.6 to 0.9 of a period after E0, in the high and the low half of the period in turn. After the wait it reads
the register back and checks the old value, then writes and reads it to show that the ring works, and checks
that only those three frames left the ring after the fall. The bench's reset task now also records a frame
that was driven before the fall but is sampled after it as dropped, so its ring checker fails if such a
frame returns.

On the RTL before the fix (commit 79daa16) the run fails, as sign-off's bench check reports::

    FAIL  bench        15 of 16 items passed, 149 s
      BENCH FAIL: RECIP_LO[3], write entering at ring edge 1 after the fall: hop 0 address 03 reads
      4003fbcaccbe after the reset, expected 04353341 unchanged

With Verilator's error limit raised, the same build lists every failing trial: all four registers at E1
and the entry node's three at E2. The tile 0 write at E2 and every write at E3 were already dropped. On the
fixed RTL::

    PASS  bench        16 of 16 items passed, 191 s
      note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

The new run takes about 2.2 s. It also passed with ``+seed=1`` to ``13``, which covers every starting phase
of the ring clock that the bench produces.

The "returns nothing" checks cannot fail on either RTL, since the return node already held
``ring_out_valid`` off. They were seen to fail once on a scratch copy of the RTL in which the ring reset does
not clear the tiles' and the return node's frames ("5 frames left the ring after the fall, 3 were sent after
the wait"). That copy is not in the repository.

At 12 tiles the bench cannot be built without editing it, since ``NUM_TILES`` is the bench's own constant
and sign-off does not let a bench override parameters. A scratch copy with ``NUM_TILES = 12`` in the bench
and on ``dut`` failed with the same seven lines before the fix and passed after it. It is not in the
repository and is not run by CI.

Timing of the hold-off
----------------------

The synchronizer's output falls asynchronously with ``ring_rst_n``, through the clear pin of its second
stage. OpenSTA traces no path through a clear pin by default, so neither the flow nor sign-off times these
paths. The top's final check now does, in its SS functional session, with the clear arcs enabled, and holds
the arrival from each reset pin to the ports and the entry node to the 1 ns bound of the reset wires
(commit 5aa70ff). On the rebuilt top's placement (estimated wires, commit 7ca3ada's flow)::

    pass  SS func: rst_n hold-off, rst_n to the in_ready (1 ends), worst 560.0 ps from the pin at in_ready (at most 1000)
    pass  SS func: rst_n hold-off, rst_n to the out_valid (1 ends), worst 645.4 ps from the pin at out_valid (at most 1000)
    pass  SS func: ring_rst_n hold-off, ring_rst_n to the ring_out_valid (1 ends), worst 535.0 ps ...
    pass  SS func: ring_rst_n hold-off, ring_rst_n to the entry node valid (1 ends), worst 476.2 ps ...
    pass  SS func: ring_rst_n hold-off, ring_rst_n to the entry node write gates (65 ends), worst 668.9 ps
          from the pin at ring_entry.recip[13].low_gate.icg/ENA (at most 1000)

With ``HOLD_OFF_BOUND=100`` each of these items fails. The figures on the routed top come with its final
check. The frame valid flop and the write gates each sample the falling level once and have the rest of a
10 ns ring cycle to resolve before anything uses them. A fall within about 1 ns of an edge may still let the
frame at that edge through, as the interface says.

Not run here
------------

Gate-level simulation, and the whole sign-off of the top on a layout of the fixed RTL. The layout is being
rebuilt (README).
