Lagan-BCU interface
===================

Lagan-BCU takes a block of 16 coefficients in up to 32 source limbs on its input stream and returns, for each coefficient, one output beat that carries the residues of all ``NUM_TILES`` target limbs. It runs on the core clock ``clk`` (1.0 GHz). Configuration is written over a register ring on ``ring_clk`` (100 MHz), which is asynchronous to ``clk``. ``NUM_TILES`` is 16.

Ports of ``bcu_top``
--------------------

==================  =====  =============  =========  ============================================================
Port                Dir    Width          Clock      Function
==================  =====  =============  =========  ============================================================
``clk``             in     1                         core clock
``ring_clk``        in     1                         ring clock
``rst_n``           in     1              async      core reset, active low
``ring_rst_n``      in     1              async      ring reset, active low
``in_valid``        in     1              clk        input beat valid
``in_ready``        out    1              clk        input beat accepted when ``in_valid`` and ``in_ready`` are 1
``in_data``         in     256            clk        eight 32-bit residues, or half a constant word
``in_const``        in     1              clk        1 for a constant beat, 0 for a data beat
``in_addr``         in     7              clk        constant beats only: word ``in_addr[6:1]``, half ``in_addr[0]``
``out_valid``       out    1              clk        output beat valid
``out_ready``       in     1              clk        output beat taken when ``out_valid`` and ``out_ready`` are 1
``out_data``        out    32*NUM_TILES   clk        result of tile i in bits 32i+31 to 32i
``ring_in_valid``   in     1              ring_clk   a frame enters the ring
``ring_in_data``    in     48             ring_clk   frame
``ring_out_valid``  out    1              ring_clk   a frame leaves the ring
``ring_out_data``   out    48             ring_clk   frame
``scan_en``         in     1              both       scan shift enable, 0 in functional mode
``test_mode``       in     1                         1 in test; bypasses the reset synchronizers
``scan_in``         in     SCAN_CHAINS    both       scan chain inputs
``scan_out``        out    SCAN_CHAINS    both       scan chain outputs
==================  =====  =============  =========  ============================================================

``SCAN_CHAINS`` is 12 + 4*NUM_TILES. Chains 0 to 9 are the top's core-clock chains, 10 and 11 the top's ring-clock chains, and chains 12 + 4i to 15 + 4i are tile i's own chains in the order of the tile's ``scan_in``. In functional mode ``scan_en`` and ``test_mode`` are 0 and the scan inputs are ignored.

Both streams follow the usual valid/ready rules. A source that raises ``in_valid`` holds the beat unchanged until it is accepted. ``out_valid``, once raised, stays high with ``out_data`` unchanged until the beat is taken. Either side may wait for the other, so the consumer may raise ``out_ready`` only after it sees ``out_valid``.

Both handshakes are registered at the edge of the unit. An accepted input beat goes into a two-beat input stage, and the core takes beats from the head of the stage in order, under the rules below. ``in_ready`` comes from a register and depends on no input within the cycle other than ``rst_n``, which clears it asynchronously (see Resets). It is 0 exactly while the stage holds two beats and while the core is in reset, and it is 1 in every other cycle. After a core reset it is 0 from the fall of ``rst_n`` and becomes 1 at the fifth ``clk`` edge after ``rst_n`` rises (the sixth when the reset synchronizer's first stage resolves late). A beat therefore may be accepted at the port while the core is not yet able to take it. It then waits in the stage, and the source sees ``in_ready`` fall once a second beat waits behind it. On the output side, ``out_valid`` and ``out_data`` come from the head register of the output buffer.

Data beats
----------

A block is 16 coefficients (c = 0 to 15) of L source limbs (j = 0 to L-1, L from 1 to 32). It is sent limb-major as 2L data beats (``in_const`` = 0). Beat 2j + g carries limb j of coefficients 8g to 8g + 7, with coefficient 8g + k in bits 32k+31 to 32k. The residues are already scaled by the inverse CRT factor of their source limb. Any 32-bit value is accepted as a residue. ``in_addr`` is ignored on data beats.

For each coefficient, in order c = 0 to 15, the unit returns one output beat. Tile i computes, with the target prime p = p[i], the CRT factors f[j] = f[j][i] of the selected constant set and the source residues y[j] of that coefficient::

    acc = sum over j of (y[j] * f[j] mod p)
    v   = floor( (sum over j of floor(y[j] * R[j] / 2^24)) / 2^40 )
    out = (acc - CORR[v]) mod p

R[j] is the reciprocal of source limb j and CORR[v] the tile's correction word. The sum for v is exact in 48 bits, and the unit takes v from its bits 44 to 40. The sum stays below 2^45, so that v is at most 31 and equals the formula, whenever every y[j] is below its source prime q[j], as scaled residues are, or L is at most 8. For other inputs the result is not specified. Every output residue is fully reduced (below p). The reference model defines the result bit for bit.

There is no block marker in the stream. The unit counts 2L beats for each block, so a producer must always send whole blocks.

Constant beats
--------------

A constant beat (``in_const`` = 1) writes 256 bits into the constant store: half ``in_addr[0]`` of word ``in_addr[6:1]``. Half 0 holds the factors of tiles 0 to 7 and half 1 those of tiles 8 to 15, tile k of the half in bits 32k+31 to 32k. Words 0 to 31 are the ModUp set, where word j holds the factors of source limb j, and words 32 to 63 are the ModDown set in the same order. JOB.set selects the set that a block reads.

Constants may be sent only between blocks. The core treats a constant beat in three ways:

* No block is in progress (both banks empty, and the broadcast root has taken the factors of the last block's last term): the beat is written, and every later block uses it.
* A block has begun and is waiting to be read or is being read, and no bank is filling: the beat waits at the head of the input stage until the broadcast root has taken the factors of the last term of every block that has begun. It is then written. A block therefore never uses a constant that came after its first beat.
* A bank is filling (a block has begun and not all 2L beats have arrived): the core takes the beat, discards it and sets STATUS.const_error. It would otherwise wait for ever behind the rest of the block.

The core takes constant beats whether run is 0 or 1. The port accepts no beat while the core is in reset.

Run, acknowledge and ordering
------------------------------

CTRL.run in the ring domain and the core's acknowledge form a four-phase handshake through two-flop synchronizers.

* The core raises the acknowledge when it sees run at 1.
* A STATUS or CTRL read that enters 3 ``ring_clk`` cycles plus 8 ``clk`` cycles after run takes effect at the return node, or after a stopped unit's last result beat is taken, reads the new acknowledge.
* While the acknowledge is 1 and run is 1, the core takes the first beat of a block from the input stage whenever a bank is empty, and every later beat of that block whenever its bank is filling. Taking its first beat begins the block.
* Once run is 0, the core begins no new block. It still takes the remaining beats of a block already begun, reads every block that has begun and sends all its results. It drops the acknowledge at an edge at which it takes no first beat, when both banks are empty, the last read is captured and the last result beat has been taken at the output. A first beat that waits in the input stage does not hold the acknowledge. It begins its block once run is 1 again, with the configuration of that time.
* Configuration writes (every tile register, RECIP and JOB) are passed by the top node only while run and the synchronized acknowledge are both 0 and no write to hop NUM_TILES + 1 (CTRL) is on its way around the ring. Otherwise they return with the error bit set and change nothing.

The core leaves a data beat in the input stage while it would begin a new block and run is 0, while it would begin a new block and neither bank is empty, and, after a core reset, until the core has seen run at 0 and then at 1 again (see Resets). A beat that the core leaves waits in the stage, and the beats behind it wait too.

The order between requests that meet on one resource is given below, with the testbench runs (``+test=NAME``) that show it.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Requests
     - Outcome
     - Runs
   * - output beat held (``out_ready`` low) and beats in flight behind it
     - The pipeline stops, and the output buffer keeps up to three beats behind the head. No beat is lost or reordered, and ``out_valid`` and ``out_data`` hold until the head is taken. A consumer may wait for ``out_valid`` before it raises ``out_ready``.
     - ``backpressure_l1``, ``backpressure_l32``, ``stop``
   * - write and read of one limb buffer bank
     - They never meet. A bank is written only while it is empty or filling and read only while it is full or reading, from the cycle after its last write. A first beat for a bank that still holds a block waits in the input stage. A bank is empty again only once the read register has its last word, also under a stall.
     - ``backpressure_l1`` (stalls at every phase of a block), ``backpressure_l32``, ``workload`` (blocks back to back)
   * - write and read of the constant store
     - They never meet, because constant beats are written only when no block is in progress (next rows)
     - ``backpressure_l1``, ``stop``, ``constant_reset``
   * - constant beat and the reads of a block begun
     - The constant waits until the root has taken the last factors
     - ``backpressure_l1``, ``stop``
   * - constant beat inside a block
     - Taken, discarded, STATUS.const_error set
     - ``stop``
   * - first beat of a block and CTRL.run falling
     - Order is free. A first beat taken by the core up to and in the cycle in which it first sees run at 0 begins a block that is completed and holds the acknowledge. A later one waits in the input stage until run is 1 again.
     - ``stop``, ``ring``, ``backpressure_l32``
   * - configuration write and CTRL.run = 1 on the ring
     - A write that enters the top node before the CTRL frame is performed before run takes effect. One that enters from the CTRL frame's entry until its return is refused.
     - ``ring``
   * - CTRL.run write and the acknowledge
     - The write takes effect at its return only when run equals the synchronized acknowledge, else it is refused
     - ``ring``, ``handshake``
   * - read of any register and the core running
     - Allowed. Reads change nothing.
     - ``backpressure_l32`` (every tile's table read while blocks run), ``ring``
   * - core reset and a transfer in progress
     - The beat on the port is not accepted. Data beats in the input stage are dropped. A constant beat in the stage, or on the port in the cycle in which ``rst_n`` falls, is either written whole or dropped, and no other constant word changes (see Resets).
     - ``core_reset``, ``constant_reset``
   * - core reset and frames on the ring
     - The ring is not reset. Frames are served, run and the configuration are kept, and the synchronized acknowledge reads 0 for at least one ring cycle.
     - ``core_reset``
   * - core reset and the run handshake, in any ``clk`` cycle from one before a CTRL.run write lands until the ring has taken the acknowledge
     - Run keeps the value written. The acknowledge is cleared and then follows run again, which the ring sees within two ring cycles of the end of the reset's wait. No data beat is taken before the core has seen run at 0 and then at 1.
     - ``handshake`` (``clk`` cycles -1 to 21 after the landing, run rising and falling)
   * - ring reset and a frame on the ring
     - The frame is lost and returns nothing. A write that reached its node before the reset took effect there is performed.
     - ``ring_reset``, ``handshake``
   * - ring reset and the run handshake, in any ring cycle around a CTRL.run write's landing
     - Run is 0 after the reset. A CTRL.run = 1 write that reached the return node before the reset took effect there is performed, even if its response is lost, so the core may begin a block, which it completes with correct results before it drops the acknowledge.
     - ``handshake`` (ring cycles -4 to 2 after the landing, run rising and falling)
   * - ring reset and blocks in flight
     - The core sees run fall, completes every block that has begun and stops. A first beat waiting in the input stage waits until run is 1 again.
     - ``ring_reset``, ``handshake``
   * - both resets
     - The unit is stopped, with an empty input stage, empty banks and no frame on the ring
     - ``both_resets``
   * - a transfer in the first cycle after a reset's wait
     - After a core reset, an input beat is accepted at once. A constant beat is then written, and a data beat waits until the core has seen run at 0 and then at 1. After a ring reset, a configuration write is performed when the core is stopped, and refused while it still completes blocks.
     - ``core_reset``, ``ring_reset``, ``both_resets``

Control ring
------------

A frame is 48 bits:

========  =========  ==================================================================
Bits      Field      Meaning
========  =========  ==================================================================
47        write      1 for a write, 0 for a read
46        response   0 as sent by the host, 1 once a node has taken the frame
45        error      0 as sent; 1 in a response whose request was refused or unknown
44:40     hop        node count: 0 is the top's entry node, 1 + i is tile i,
                     NUM_TILES + 1 is the top's return node (CTRL)
39:32     address    register address within the node
31:0      data       write data, or read data in a response
========  =========  ==================================================================

Every node is one ``ring_clk`` register stage. The ring runs from ``ring_in_*`` through the top's entry node, tiles 0 to NUM_TILES - 1 and the top's return node to ``ring_out_*``, so a frame leaves NUM_TILES + 2 ring cycles after it enters. A node takes a valid frame whose response bit is 0 and whose hop is 0: it performs the access, sets response and returns read data in the data field (a write returns its data unchanged). A node passes a frame with response 0 and a non-zero hop with the hop decreased by one, and passes a response unchanged. An error response keeps the request's write bit and address, and its hop and data are free. A frame that reaches the return node with response 0 and a non-zero hop returns with response and error set. Reads and writes to an address that the node does not have return with error set and change nothing. Frames keep their order, and every frame that enters returns exactly once, unless a ring reset removes it.

Registers of the top's entry node (hop 0):

============  ===========  ======  ==========================================================
Address       Name         Access  Contents
============  ===========  ======  ==========================================================
0x00 + j      RECIP_LO[j]  rw      bits 31:0 of R[j] = floor(2^64 / q[j]), j = 0 to 31
0x20 + j      RECIP_HI[j]  rw      bits 1:0 hold bits 33:32 of R[j]; other bits read 0
0x40          JOB          rw      bits 4:0: L - 1; bit 8: set (0 ModUp, 1 ModDown); others 0
0x41          STATUS       ro      bit 0: synchronized acknowledge; bit 1: const_error
============  ===========  ======  ==========================================================

Registers of each tile (hop 1 + i):

============  ===========  ======  ==========================================================
Address       Name         Access  Contents
============  ===========  ======  ==========================================================
0x00          MODULUS      rw      target prime p, odd, 2^30 < p < 2^32
0x01          MU_LO        rw      bits 31:0 of mu = floor(2^64 / p)
0x02          MU_HI        rw      bits 1:0 hold bits 33:32 of mu; other bits read 0
0x20 + v      CORR[v]      rw      v * Q mod p, v = 0 to 31, Q the product of the source primes
============  ===========  ======  ==========================================================

Register of the top's return node (hop NUM_TILES + 1):

============  ===========  ======  ==========================================================
Address       Name         Access  Contents
============  ===========  ======  ==========================================================
0x00          CTRL         rw      bit 0: run. Reads return run in bit 0 and the synchronized
                                   acknowledge in bit 1
============  ===========  ======  ==========================================================

Bits that a table does not name read 0 and are ignored on writes.

RECIP, JOB and the tile registers are the datapath registers. They have no reset and are read by the core as static signals, so they must be written before run is set. The top node checks a datapath write as it enters. A CTRL write is checked at the return node, where it takes effect only if run equals the synchronized acknowledge. STATUS.const_error is cleared when the core sees run rise. A write to STATUS changes nothing and returns with the error bit set.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each has a synchronizer in the top. ``test_mode`` bypasses the synchronizers.

================================  ==============================  ======================================
Quantity                          ``rst_n`` (core)                ``ring_rst_n`` (ring)
================================  ==============================  ======================================
minimum low time                  16 ``clk`` cycles               4 ``ring_clk`` cycles
wait after release                8 ``clk`` cycles                6 ``ring_clk`` cycles
held off from the reset's fall    ``in_ready``, ``out_valid``     ``ring_out_valid``, ``ring_in_valid``
================================  ==============================  ======================================

Each synchronizer's output holds its ports off directly, so they close as soon as the reset falls, ahead of the logic behind them. ``in_ready``, ``out_valid`` and ``ring_out_valid`` fall asynchronously with their reset, and a neighbour that is not reset with the unit must synchronize them. The entry node ignores ``ring_in_valid`` from the fall of ``ring_rst_n``, so a frame that enters at any ``ring_clk`` edge while ``ring_rst_n`` is low is dropped, changes nothing and returns nothing. The fall takes up to 1 ns to reach the entry node, so a frame at an edge less than 1 ns after the fall may still be taken. A frame entered during the wait may be dropped or served, so the host sends none until the wait is over. A transfer presented in the first cycle after the wait is taken as far as the rules above allow.

A core reset alone drops every block in flight, the beats waiting in the input stage and both limb buffer banks, holds ``in_ready`` and ``out_valid`` at 0, clears the acknowledge and STATUS.const_error, and keeps the configuration registers and the constant store. The acknowledge stays low for more than a ring cycle, so STATUS reads it as 0 in at least one ring cycle, and the ring itself is not reset. After it, the acknowledge follows run as usual, but the core takes no data beat from the input stage until it has seen run at 0 and then at 1. The host must clear run, restart its source at a block boundary and set run again. The source offers no beat of the block that the reset cut off, because the input stage accepts up to two beats after the reset whatever run is, and those beats would begin a block once run is 1.

A ring reset alone clears run, CTRL writes in flight and every frame on the ring, and keeps every datapath register. The synchronized acknowledge in the ring domain resets to 1, so configuration writes stay refused until the core's acknowledge has been seen at 0. It takes the core's acknowledge again before the wait is over, so a configuration write in the first ring cycle after the wait is performed when the core is stopped and refused while the core still completes blocks. The core sees run fall, finishes the blocks that have begun, and stops. A first beat waiting in the input stage waits until run is 1 again. Clock gates of the datapath registers stay closed during a ring reset.

Both resets together leave the unit stopped with an empty input stage and empty banks. The configuration registers and the constant store then hold what they held before, or unknown values after power-up.

Testbench runs of the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each requirement on the resets has its runs of the top-level testbench (``+test=NAME``). Results are compared with the reference model's vectors, register reads with the values last written, and the ports with the rules above. Apart from the power-up of most runs, every core reset in the testbench lasts 16 ``clk`` cycles and every ring reset 4 ``ring_clk`` cycles, the minimum lengths.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Requirement
     - Runs
     - What is checked
   * - core reset alone, in mid-traffic
     - ``core_reset``, ``constant_reset``
     - A reset from a random phase of ``clk`` while beats flow both ways, one with the output held and one with beats waiting in the input stage. Blocks in flight and waiting beats are dropped, no block begins before run has been 0 and then 1, and the blocks after the restart give the model's results. Constant beats in the stage or on the port are written whole or dropped.
   * - ring reset alone, in mid-traffic
     - ``ring_reset``
     - A reset from a random phase of ``ring_clk`` in the middle of a block with the output held, and frames sent in every ring cycle of the reset and its wait. Run is cleared, the blocks begun are completed with the model's results, the configuration reads back unchanged, and frames on the ring and a CTRL write in flight are lost.
   * - no port accepts a transfer while the logic behind it is in reset
     - every run
     - ``in_ready`` and ``out_valid`` are 0 while ``rst_n`` is low, and ``in_ready`` until the sixth or seventh ``clk`` edge after the release. ``ring_out_valid`` is 0 while ``ring_rst_n`` is low, and frames entered in a ring reset or before the entry node's first edge after it return nothing.
   * - a frame that enters after ``ring_rst_n`` falls changes nothing
     - ``ring_reset_entry``
     - Writes to a RECIP_LO word, a RECIP_HI word, JOB and a CORR word of tile 0 enter at the first, second or third ``ring_clk`` edge after the fall, each in its own reset, with the fall between two edges in either half of the period. The write returns nothing, the register reads its old value after the wait, and a write and a read of the same register are then performed.
   * - an input beat in the first cycle after the core reset's wait
     - ``core_reset``, ``both_resets``
     - A constant beat and a data beat offered at the ninth edge after the release are accepted at that edge. The constant is used by the next block, and the data beat's block begins only after run has been 0 and then 1, with the model's results.
   * - a ring write in the first cycle after the ring reset's wait
     - ``ring_reset``, ``both_resets``
     - A table write that enters at the seventh ring edge after the release, with a read of the same register behind it. It is refused while the core completes a block, and performed when the core is stopped, also after a lost CTRL write. A read at that edge after both resets.
   * - both resets together at their minimum lengths
     - ``both_resets``
     - At power-up from time 0, each released after its own minimum count of edges, and three times in mid-traffic: together at a falling ``clk`` edge, the core's up to 30 ns after the ring's, and together at a random phase of both clocks. The unit is stopped with empty banks, and the next block gives the model's results.
   * - the minimum lengths clear what a reset must clear in the other domain
     - ``core_reset``
     - STATUS reads enter at six ring edges in a row from the fall of a core reset with run at 1. At least one sees the acknowledge at 0, and reads of the configuration and CTRL return the values last written.
   * - a random start state
     - ``core_reset``, ``ring_reset``, ``ring_reset_entry``, ``both_resets``, ``handshake``
     - These runs start with every register and memory bit random (Verilator's ``+verilator+rand+reset+2``), so the configuration, the constant store and every flop without a reset start random. ``both_resets`` powers up with both resets at their minimum lengths. The four-state simulation of the project starts from unknown values instead.
   * - a reset in each cycle of a transfer between the clocks
     - ``handshake``
     - For run rising and falling, a core reset in each ``clk`` cycle from one before a CTRL.run write lands at the return node to 21 after it, which spans the core's synchronizer, the acknowledge and the ring's synchronizer. Then a ring reset in each ring cycle from 4 before the landing to 2 after it. Each trial checks the outcome given under Run, acknowledge and ordering, and blocks between the trials give the model's results.

Latency and throughput
----------------------

Without backpressure, the output beat of a coefficient has ``out_valid`` high at most 20 ``clk`` cycles after the limb buffer read of its last residue. With ``in_valid`` and ``out_ready`` held high, the unit reads one source residue every cycle, so it returns one beat every L cycles.

The read is not seen at the ports. With the input stage empty and the unit running, the port accepts a block's last beat at edge A, the core takes it at A + 1 and writes it at A + 2, so the block's first read comes at edge A + 3 at the earliest and read n no earlier than A + 3 + n. The testbench's workload run counts the latency of every beat from those edges, which gives an upper bound, and prints the largest as ``LATENCY cycles N``.
