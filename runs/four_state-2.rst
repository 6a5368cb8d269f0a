Four-state reset simulation, run 2: the unreset STATUS.const_error
==================================================================

runs/bench-3.rst found that a missing reset on the sequencer's ``const_error`` (STATUS.const_error), planted
in a copy of the RTL, fails the bench's ``both_resets`` run only from Verilator's random-reset seed 3. The
seed that signoff's bench uses (1), seeds 2 and 4 and a zero start pass. This run puts the same fault
through the four-state reset simulation, ``scripts/four_state.sh``, which starts every register at X.

What was run
------------

A clean clone of commit 4de41e9 in a scratch folder outside the checkout. In its ``rtl/bcu_sequencer.sv``
the ``if (!rst_n) const_error <= 1'b0;`` branch was taken out, so that the register loads only on a
discarded constant beat or on a run with no acknowledge. The repository's RTL was not changed. Then
``bash scripts/four_state.sh`` in the clone (Icarus Verilog, the three scenarios side by side, 59 s).

Result
------

Every scenario fails, with exit code 1 from the script::

    113400 ps: unknown run handshake = 1x0
    FAIL four_state both: 1217 of 84525 checks failed
    707400 ps: unknown run handshake = 1x0
    708305 ps: unknown ring handshake = x10
    FAIL four_state ring_then_core: 1213 of 81294 checks failed
    443400 ps: unknown run handshake = 1x0
    FAIL four_state core_then_ring: 1217 of 106635 checks failed
    FAIL four_state: 3 of 3 scenarios

The third bit of the core's run handshake check (``dut.const_error``) and the second of the ring's
(``const_error_sync``) stay X once both domains are reset, whatever values a two-state start would give
them. The four-state check does not depend on a seed, so it catches this fault where the bench's reset runs
depend on the random start.

================================================  ============================  =========================
Check                                             Planted fault caught          Record
================================================  ============================  =========================
bench ``both_resets`` (Verilator, random reset)   seed 3 only (1, 2, 4 and a    runs/bench-3.rst
                                                  zero start pass)
four-state reset simulation (Icarus, X start)     all three scenarios           this run
================================================  ============================  =========================

The four-state simulation runs in ``make test`` (CI) and in ``make signoff``. The bench itself is unchanged,
so its reset runs alone still depend on the seed for a register whose reset is missing; the four-state
simulation is the check that covers that class of fault for the registers that it lists (runs/four_state-1.rst,
What is checked). Not run: other registers without reset, one at a time.
