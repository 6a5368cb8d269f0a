Top-level testbench, run 3
==========================

The requirements on the resets now map one to one onto runs of the bench, and the table in the interface's
section on resets gives the mapping. Most of them already had a run. What was missing we added to the runs
that already covered the reset in question, so the bench keeps its eleven runs:

* Resets of exactly the minimum length from an arbitrary phase of the clock. The older resets started at a
  falling edge. ``core_reset`` now has one in mid-traffic, ``ring_reset`` two, ``both_resets`` one for both
  resets together, and every reset in ``handshake`` is of this kind.
* A data beat in the first ``clk`` cycle after the core reset's wait (``core_reset``), and a table write in
  the first ring cycle after the ring reset's wait, with a read of the register right behind it
  (``ring_reset`` and ``both_resets``). The write is refused while the core still finishes a block, and
  performed when the core is stopped, also after a CTRL write was lost in the reset.
* STATUS reads at six ring edges in a row from the fall of a core reset with run at 1. One of them must see
  the acknowledge at 0, which is what the core reset's minimum length is set for. Reads of the
  configuration and of CTRL in the same frames show that the ring keeps working through a core reset.
* A random start state. ``core_reset``, ``ring_reset``, ``both_resets`` and ``handshake`` run with
  Verilator's ``+verilator+rand+reset+2``, so every register and memory bit starts random.
  ``both_resets`` powers up with both resets at their minimum lengths and then reads CTRL and STATUS.
* A reset in each cycle of the run handshake. ``handshake`` used to try six offsets of a core reset and four
  of a ring reset. It now sweeps them (below).

The ordering table of the interface gained a column with the runs that show each outcome, and rows for
backpressure against the output buffer, for the write and read of a limb buffer bank and of the constant
store, for each reset against the ring, the handshake and the blocks in flight, and for a transfer in the
first cycle after a reset's wait. Every row now names a run.

The handshake sweep
-------------------

A CTRL.run write lands at the return node at ring edge L. The core takes run into its synchronizer at the
next two ``clk`` edges and moves the acknowledge at the third, and the ring takes the acknowledge at edges
L + 1 and L + 2, about 20 ``clk`` cycles after L. For run rising and then falling, a core reset of exactly 16
cycles falls in each ``clk`` cycle from one before the landing to 21 after it, 46 trials in all. The writes of
the sweep enter the ring 8 ring cycles apart, so the sweep takes 3.7 us instead of the 10 us that a round
trip for each trial would need. Each trial checks that the write was performed, so the acknowledge followed
run through the reset, that the port takes the next block's first beat at edge 6 of the release, and that no
block begins until the core has seen run at 0 and then at 1. In the rising trials from cycle 5 on, the core
had already begun the waiting block when the reset fell (17 of 23).

Then a ring reset of exactly 4 ring cycles falls in each ring cycle from 4 before the landing to 2 after it,
again for run rising and falling. Run must read 0 afterwards, and a block that the core began must finish
with the model's results. The rising trials end as follows:

=================  ================  =================  ====================================
Ring cycle         Write returned    Run took effect    Result beats of the waiting block
=================  ================  =================  ====================================
-4, -3             no                no                 0
-2, -1, 0          no                yes                16
1, 2               yes               yes                16
=================  ================  =================  ====================================

At -2 to 0 the write reached the return node before the reset took effect there, so run was 1 for one to
three ring cycles and the core began the block, while the response was lost. The interface allows both, and
now says so in its ordering table.

Latency and throughput
----------------------

The limb buffer read is not seen at the ports, so the workload run counts from the port. With the input
stage empty and the unit running, a block's last beat accepted at edge A is taken by the core at A + 1 and
written at A + 2, so the block's first read is at A + 3 at the earliest and read n no earlier than A + 3 + n.
The latency counted from those edges is an upper bound. For all 64 beats of the workload (four blocks at
L = 32, ``out_ready`` high throughout) it is 17, the plan's figure, so the reads do start at A + 3::

    FIGURE residues_per_cycle 1.0000
    LATENCY cycles 17
    note: latency 17 to 17 cycles over 64 beats at L = 32, from the limb buffer read of the last residue to out_valid

Faults
------

To see the new checks fail, we planted faults in a copy of ``rtl/`` kept outside the checkout, each switched
on by a plusarg, and built it once with the current bench. The repository's RTL was not changed.

==========================================================  ==================================================
Fault                                                       First failure
==========================================================  ==================================================
four more output pipeline stages, assertions off            workload: latency of 21 cycles, over the 20
                                                            allowed
sequencer's acknowledge not cleared by the core reset       core_reset: no STATUS read in the ring cycles after
                                                            the core reset saw the acknowledge at 0
count of CTRL writes on the ring not cleared by the         ring_reset (zero start): after a lost CTRL frame,
ring reset                                                  the first write after the ring reset was refused
armed set by the core reset                                 handshake: core reset in clk cycle -1 after run
                                                            fell, a block began before run was seen at 0 and
                                                            then at 1
acknowledge raised only once the core is armed              handshake: core reset in clk cycle -1 after run
                                                            fell, the CTRL write was refused
run not cleared by the ring reset                           handshake (zero start): ring reset in ring cycle -4
                                                            after run fell, CTRL reads 400000000003, not run 0
STATUS.const_error without reset                            both_resets: after power-up, STATUS.const_error is
                                                            1, from Verilator seed 3 only (seeds 1, 2 and 4
                                                            and a zero start pass)
==========================================================  ==================================================

With the RTL's own latency assertion on, the first fault stops the run at that assertion first. An output
buffer head that the core reset leaves valid fails ``both_resets`` from a random and from a zero start, on
the scoreboard's "output beat with none expected". We also gave a CTRL write priority over the reset at the
return node. That passes, and rightly so, because run is still cleared one ring edge later, which is the
outcome of a write that lands one cycle earlier.

Figures
-------

=====================================  ======================  ======================
Figure                                 Before                  After
=====================================  ======================  ======================
Bench runs (``--only bench`` items)    11 (15 of 15 passed)    11 (15 of 15 passed)
Simulated time of the runs             122 us                  118 us
``handshake`` alone                    18.2 us, 20 resets      13.8 us, 60 resets
Time of the runs, as signoff notes     46 s                    46 s
Both binaries side by side, CPU        49.8 s                  48.5 s
``FIGURE residues_per_cycle``          1.0000                  1.0000
``LATENCY cycles``                     not measured            17
Top mutants, all / control             29 of 30 / 20 of 20     29 of 30 / 20 of 20
Planted faults caught by new checks    none tried              7 of 7 (one from seed 3 only)
=====================================  ======================  ======================

The times come from ``signoff run signoff/bcu_top.toml --only bench -j 4`` on a shared machine whose load
changed between the runs (a load average of about 18 for the last), which is why both binaries were also run
side by side. Both are over the 40 s aim, as the bench was before this run::

    PASS  bench        15 of 15 items passed, 250 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

The mutants come from ``signoff run signoff/bcu_top.toml --only mutants -j 4`` (870 s), which drew the same
50 mutants as before. The survivor is still ``term_last`` of tile 7's spine register stuck at 1, which
runs/mutant_proof-1.rst proves equivalent in the functional mode::

    PASS  mutants      2 of 2 items passed, 870 s
            note: survivor 12 (all): rtl/bcu_spine_port.sv:50: the value after 'end else if (advance) begin' stuck at 1, in the logic of slot[7].port.term_last

Not run: coverage, the gate-level runs and the four-state simulation with the new bench. The resets now fall
at several points within a clock cycle, but the simulation is zero-delay, so a clock gate that opens for part
of a cycle is not exercised.
