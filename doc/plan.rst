Lagan-BCU specification
=======================

Lagan-BCU is the RNS base-conversion unit of a compute cluster. It takes the residues of 16 coefficients in up to 32 source limbs and returns, for every coefficient, its residues in ``NUM_TILES`` target limbs. The unit serves both base conversions of CKKS key switching (ModUp and ModDown). It is built on ASAP7 with a 1.0 GHz core clock ``clk`` and a 100 MHz ring clock ``ring_clk``, which is asynchronous to it. ``NUM_TILES`` is 16, and the architecture accepts 12 to 16.

The unit has two levels. The top ``bcu_top`` holds the input stream, the limb buffer and the constant store in four SRAMs, the estimate of v, the sequencer, the broadcast and output pipelines, the output buffer and the control ring's top nodes. Each of the 16 hardened copies of ``bcu_tile`` holds one target prime's modular multiply-accumulate, its correction table and one node of the ring. The tile takes no parameter and has no identity pins, so every copy is the same layout.

The top streams one coefficient's residues to every tile, one residue a cycle. Each tile multiplies the residue by its own CRT factor, reduces the product modulo its target prime and adds it into one accumulator. After the last limb of the coefficient the top's estimate of v reaches every tile, each tile subtracts v times Q modulo its prime, and the 16 results leave the east edge as one 512-bit beat.

What is seen at the ports and registers is specified in the Lagan-BCU interface. This document explains how the design meets it, and gives the figures that the RTL, the testbench and the flow are built to.

Arithmetic
----------

Tile result
~~~~~~~~~~~

Residues are 32-bit unsigned. Every target prime p is odd with 2^30 < p < 2^32, and every result is fully reduced. For a coefficient with scaled source residues y[j] (j = 0 to L-1), tile i computes::

    acc = sum over j of (y[j] * f[j] mod p)      reduced after every term
    out = (acc - CORR[v]) mod p                  CORR[v] = v * Q mod p

f[j] is the CRT factor of source limb j for this tile's prime, read from the constant store, and CORR is the tile's 32-entry correction table. Q is the product of the source primes. The reference model defines every result bit for bit, and the RTL matches it exactly.

Estimate of v
~~~~~~~~~~~~~

The top computes v once for each coefficient and sends it to every tile::

    R[j]  = floor(2^64 / q[j])                       34 bits, from RECIP_HI and RECIP_LO
    term  = floor(y[j] * R[j] / 2^24)                42 bits
    sum   = sum over j of term                       48 bits, exact
    v     = sum[44:40]

A scaled residue y[j] is below its source prime q[j], and R[j] is at most 2^64 / q[j]. So y[j] * R[j] < 2^64 and every term is below 2^40. A sum of at most 32 such terms is below 32 * 2^40 = 2^45, so bits 47 to 45 of the sum are zero, v is at most 31 and the tile's table needs 32 entries.

For example, with L = 32 and every y[j] = q[j] - 1 for q[j] = 2^32 - 5, we have R[j] = 2^32 + 5 and y[j] * R[j] = 2^64 - 2^32 - 30. Each term is then 2^40 - 257, the sum is 2^45 - 8224 and v = 31, the largest value.

The port accepts any 32-bit residue, and for those a term can reach almost 2^42. The term register is therefore 42 bits wide and the 48-bit sum cannot overflow for any input. The sum stays below 2^45, and v exact, whenever every y[j] is below its q[j] or L is at most 8 (8 terms below 2^42 each). Other inputs are outside what the reference model defines, and the unit then uses bits 44 to 40 of the sum as it stands.

The 32 by 34 multiplier must be exact above bit 24, because a truncated array would change the carries into bit 24 and with them v. It is built from two 32 by 17 halves, y * R[16:0] and y * R[33:17], registered at edge 3. At edge 4 the low half, shifted down by 17 bits, is added to the high half, and bits 6 to 0 of that sum are dropped. The low 17 bits of the low half are never added to anything, so they cannot carry into bit 24, and the term is exact.

Barrett reduction
~~~~~~~~~~~~~~~~~

Each tile reduces x = y * f, a 64-bit product, with a Barrett variant whose constant mu = floor(2^64 / p) is written over the ring::

    q1 = floor(x / 2^30)                             34 bits
    q2 = q1 * mu                                     68 bits
    q3 = floor(q2 / 2^34)                            34 bits
    r  = (x - q3 * p) mod 2^34                       34 bits
    t  = r - k * p,  k in {0, 1, 2} chosen so that 0 <= t < p

Over the modulus range 2^64 / p lies between 2^32 and 2^34, so 2^32 <= mu < 2^34 and mu needs 34 bits (MU_HI and MU_LO). At the ends of the range:

===================================  ================  =====  =================
p                                    mu                Bits   2^34 - mu
===================================  ================  =====  =================
1,073,741,827 (2^30 + 3)             17,179,869,136    34     48
4,294,967,291 (2^32 - 5)             4,294,967,301     33     12,884,901,883
===================================  ================  =====  =================

The shift of 30 makes q1 fit 34 bits for every x < 2^64, and the shift of 34 brings q1 * mu back to the scale of x / p. The quotient multiplier is therefore 34 by 34 bits. We keep only bits 67 to 34 of its product, but every partial product is summed.

The remainder bound holds for every p with 2^30 < p < 2^32 and every x < 2^64. We write the three floors with their fractions e1, e2 and e3::

    q1 = x / 2^30 - e1          0 <= e1 <= 1 - 2^-30
    mu = 2^64 / p - e2          0 <= e2 < 1
    q3 = q1 * mu / 2^34 - e3    0 <= e3 <= 1 - 2^-34

Multiplying out gives::

    x / p - q3 = (q1 * e2 + mu * e1 + e1 * e2) / 2^34 + e3

Both q1 and mu are at most 2^34 - 1, because x < 2^64 and p > 2^30. So the numerator is below 2^35 - 1, the first part is below 2 - 2^-34, and with e3 the whole difference is below 3. The floors only make q3 smaller, so q3 <= x / p. As q3 is an integer with x / p - 3 < q3 <= x / p, we get floor(x / p) - 2 <= q3 <= floor(x / p). Then r = x - q3 * p = (x mod p) + k * p with k in {0, 1, 2}, so 0 <= r < 3p < 3 * 2^32 < 2^34. The bound uses only p > 2^30 and x < 2^64, so it covers the whole modulus range, and factors that are not reduced as well. Near p = 2^32 the first part is smaller, because mu is then close to 2^32, and the model's bound check gives r < 2.25p there against r < 3p at p = 2^30 + 3.

Because r < 2^34, it is enough to subtract the low 34 bits of q3 * p from the low 34 bits of x. The remainder multiplier therefore produces only bits 33 to 0 of q3 * p, and here dropping the upper partial products is exact.

The final correction computes r - p and r - 2p in parallel with r and selects by their signs. It takes r - 2p when that is not negative, else r - p when that is not negative, else r. r - 2p lies between -2p and p and needs 34 bits with its sign, while r - p is read only when r < 2p and needs 33.

k = 2 does occur with a reduced factor, so the third candidate cannot be left out. For p = 1,074,145,309 (where 2^64 / p has a fraction of 0.99995), y = 4,293,102,788 and f = 1,058,635,813, we get q1 = 4,232,704,974, q3 = 4,231,115,027 and floor(x / p) = 4,231,115,029. So r = 2,175,488,301, which is 2p + 27,197,683, and t = 27,197,683. The model's bound check also reaches k = 2 at p = 2^30 + 3.

Modular accumulator
~~~~~~~~~~~~~~~~~~~

The accumulator takes one reduced term t a cycle into the same register::

    acc <= first ? t : (acc + t >= p ? acc + t - p : acc + t)

Both acc and t are below p, so acc + t < 2p and one conditional subtract leaves the sum fully reduced. To keep the loop short, the reduction stage before it delivers t and also t - p modulo 2^32 (that is t - p + 2^32, since t < p). The loop then adds acc to both in parallel, a 32-bit add and a 33-bit add, and the carry out of the second, which is set exactly when acc + t >= p, selects the result. On the first term of a coefficient (``term_first``) acc is replaced by zero at the adders, so the register loads t and discards what it held. This is the tile's only one-cycle loop, and it has to close at SS within the SLVT cap.

There is no valid bit in the tile. The accumulator runs in every cycle in which the pipeline advances, and a stray value is harmless because the next first term replaces it. For L = 1 every term is both first and last.

Correction subtract
~~~~~~~~~~~~~~~~~~~

When the last term of a coefficient has been added, its sum is copied into the hold register. One cycle later the tile computes::

    out = hold - CORR[v] + (hold < CORR[v] ? p : 0)

Both hold and CORR[v] are below p, so the result is below p. The tile registers v as a one-hot word of 32 bits, so reading CORR[v] is an AND-OR over the 32 words. It then forms hold - CORR[v] (33 bits with its borrow) and hold - CORR[v] + p side by side, and the borrow selects. The host must write every CORR[v] below p. A larger value gives a result that is not reduced, and the unit does not check it.

Data flow
---------

Input stream and limb buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block is 16 coefficients of L source limbs (L = 1 to 32). It arrives limb-major as 2L beats: limb 0 of coefficients 0 to 7, limb 0 of coefficients 8 to 15, then limb 1, and so on. The limb buffer is two ``fakeram7_64x256`` macros used as a ping-pong pair. An accepted beat goes through the input stage at the west edge into the input register, and in the next cycle it is written as one full word at address 2j + g of the bank that is filling. A bank therefore holds one block of up to 64 beats.

The other bank is read once a cycle in coefficient-major order, with the coefficient c in the outer loop and the limb j in the inner one. The read address is 2j + (c >= 8 ? 1 : 0), and the 32-bit lane c mod 8 of the macro's output is selected into the read register. A block takes 16L reads, while its 2L input beats need only an eighth of that time, so the input port is idle for most of a block when the producer keeps up.

Each bank has one of four states:

==========  ======================================================  ==========================================
State       Meaning                                                 Leaves when
==========  ======================================================  ==========================================
empty       holds nothing that is still needed                      the first beat of a block is taken
filling     some beats of a block taken, not all 2L                 the last beat (2L - 1) is taken
full        a whole block waits to be read                          the first read of the block is issued
reading     reads of the block are being issued                     the read register captures the last word
==========  ======================================================  ==========================================

Input beats go only into an empty or a filling bank. So the sequencer leaves a beat in the input stage while the bank that would take it still holds a block that has not been read. A bank becomes empty only when the read register has captured its last word, and not when the last read is issued, because a stall can hold that word on the macro's output for many cycles. A full bank is read only once the write of its last beat has been done, one cycle after that beat was taken. When the next bank is full, its first read follows the last read of the current bank in the next cycle, so reads continue without a gap.

A bank is never written and read in the same cycle, because it is written only while empty or filling and read only while full or reading. An RTL assertion checks this for every macro. The fill side does not stall with the output. It counts 2L beats for each block with the L of the JOB register, and it follows the run rules below.

Both handshakes of the input port are registered at the west edge. The input stage holds two beats, a head and a second entry, and ``in_ready`` is a register that is 1 while the second entry is free. An accepted beat goes into the head when the head is free or being taken, and into the second entry otherwise. The sequencer registers its readiness for a data beat and for a constant beat one cycle ahead, and takes the head when the head's kind is ready. With a beat offered and taken in every cycle, the stage passes one beat a cycle, one cycle behind the port.

The first placement of the top showed why. ``in_ready`` was then the readiness for the kind of beat on the port, ``in_const`` selecting between the two, and ``in_valid`` went straight into the bank states. Behind input and output budgets of 400 ps each, the path from ``in_const`` to ``in_ready`` had 170 ps and missed by 380 ps, and ``in_valid`` reached the sequencer in the spine 100 ps late. With the stage, every input ends on a register beside the west pins and ``in_ready`` leaves one.

Constant store
~~~~~~~~~~~~~~

The constant store is two more ``fakeram7_64x256`` macros. The low macro holds bits 255 to 0 of each 512-bit word (the factors for tiles 0 to 7), and the high macro holds bits 511 to 256 (tiles 8 to 15). Word j holds source limb j's 16 factors for ModUp and word 32 + j the same for ModDown. Both macros are read at address 32 * JOB.set + j one cycle after the limb buffer read of the same term, and their outputs go straight into the broadcast root register. So every tile receives its factor in the same cycle as the residue.

A constant beat writes one macro's full word, half ``in_addr[0]`` of word ``in_addr[6:1]``, in the cycle after the sequencer takes it. It is taken and written only when no block is in progress, which means both banks are empty and the read register holds no term. A constant beat behind a block that has begun waits at the head of the input stage, so a block always uses the constants that came before its first beat. A constant beat inside a block, while a bank is filling, is taken and discarded and sets the sticky STATUS.const_error. Without that rule it would wait behind the rest of its own block and block the input port for good. The interface gives the full rules in its section on constant beats.

Throughput
~~~~~~~~~~

The read side issues one read in every cycle in which the pipeline advances and a bank is full or reading. With ``in_valid`` and ``out_ready`` held high, a block of L limbs is read in 16L cycles and the next block is already full, so the unit sustains one source residue a cycle and one output beat every L cycles. The testbench's workload run measures this as ``FIGURE residues_per_cycle`` (output beats times L, divided by the cycles from the first output beat to the last plus L), and sign-off requires at least 0.99.

Pipeline
--------

Latency
~~~~~~~

We count edges of ``clk`` from the edge at which the limb buffer takes the read address of a coefficient's last residue (edge 0). The register of stage n loads at edge n, in cycles in which the pipeline advances.

=======  ===================================================================  ============
Edge     Stage                                                                Place
=======  ===================================================================  ============
0        limb buffer read, read tags registered                               spine centre
1        read register with the lane selected, constant store read            spine centre
2        broadcast root register (residue, 512 factor bits, flags), R[j]      spine centre
3        broadcast register at each of four points along the spine            spine
4        spine register beside each tile, drives the term pins                spine
5        tile input register                                                  tile
6 to 11  product, Barrett quotient, remainder and correction                  tile
12       accumulator                                                          tile
13       hold register, v register                                            tile
14       correction subtract into the tile's result register                  tile
15       spine register beside each tile captures the result                  spine
16       output pipeline register                                             spine
17       head of the east-edge output buffer, ``out_valid``                   spine east
=======  ===================================================================  ============

The interface allows 20 cycles, so 3 are left as margin. An RTL assertion checks that every beat reaches the output buffer within 20 advancing cycles of its last read.

Every path from the root to a tile and from a tile to the east edge has the same number of registers, so all tiles work in lockstep and no tile carries a valid of its own. The flags ``term_first`` and ``term_last`` travel with the residue, and the tile delays them alongside its pipeline. The four broadcast points each serve two columns of tiles, that is two tiles of the south row and the two facing them in the north row.

Path of v
~~~~~~~~~

The estimate path reads R[j] from the reciprocal table into a register at edge 2, beside the root register that takes the residue. It forms the two halves of y * R[j] at edge 3, the term at edge 4 and the 48-bit sum at edge 5, and registers v at edge 6. Four delay registers (edges 7 to 10) and the two broadcast stages (edges 11 and 12) bring v to the tile's pins, and the tile's v register loads it at edge 13, in the same cycle as the hold register. So v is at the pins 8 cycles after ``term_last`` of the same coefficient.

The timing of v is exact and not just early enough. A new v comes every L cycles and the tile has one v register, which it reads at edge 14. At L = 2, a v that arrived at edge 9 would be overwritten by the next coefficient's v at edge 11 and again at edge 13, so coefficient c would be corrected with the v of coefficient c + 2. The delay registers stall with the pipeline like every other stage, so the spacing also holds under backpressure.

The tile loads its result register only in a cycle in which v is valid, and between coefficients the result pin keeps its last value. The output pipeline carries the valid of v from edge 11 to edge 16 beside the results, and this valid marks the beats that enter the output buffer.

Timing inside the tile
~~~~~~~~~~~~~~~~~~~~~~

Each multiplier is split in two stages, a carry-save tree of its partial products and then the carry-propagate add:

=====  ==============================================================================
Edge   Tile stage
=====  ==============================================================================
6      partial products of y * f (32 by 32) reduced to carry-save form
7      64-bit product x
8      partial products of q1 * mu (34 by 34) in carry-save form, low 34 bits of x kept
9      q3, bits 67 to 34 of q1 * mu, with the carry from the low half
10     x - q3 * p modulo 2^34 in carry-save form (-p taken as its complement plus one)
11     r, r - p, r - 2p and r - 3p in parallel, selected into t and t - p
12     accumulator
13     hold register, v register decoded to one-hot
14     result register
=====  ==============================================================================

Stage 11 forms r - 3p only to hand t - p to the accumulator when k = 2.

Backpressure
------------

Stall
~~~~~

Backpressure freezes the whole pipeline at once. The stall request is a beat waiting and not taken, that is ``out_valid`` high and ``out_ready`` low in the same cycle. It is registered at the east edge and travels back to every stage through registers of the same depth:

======  ==============================================================================
Edge    Register
======  ==============================================================================
t + 1   east-edge stall register, for a request in cycle t
t + 2   stall register beside each tile (drives its ``stall`` pin) and the first stall
        register of each group of top logic
t + 3   the tile's ``stall_q`` and the second stall register of each group
t + 4   first edge at which every stage holds
======  ==============================================================================

The top's logic is split into six groups with their own stall and reset registers: the centre (sequencer, limb buffer read side, constant store read, broadcast root and estimate path with v's delay registers), the four broadcast points with the spine registers beside their tiles, and the east edge (output pipeline and output buffer). Each group's second stall register drives the enables of the group's clock gates and registers, and each tile's ``stall_q`` those of the tile. An ICG samples its enable while the clock is low, so an enable that falls after edge t + 3 holds its flops at edge t + 4. Every tile and every spine stage therefore freezes at the same edge and the lockstep is kept.

The request is a beat waiting, not the level of ``out_ready``. The interface allows a consumer that raises ``out_ready`` only after it sees ``out_valid``. If the stall followed ``out_ready`` alone, such a consumer would freeze a pipeline that could then never produce the beat it waits for.

The fill side of the limb buffer does not stall. A stall holds the read address and the macros' chip enables, and a macro whose chip enable is low keeps its output, so the read register and the root register capture the right words when the stall ends.

Output buffer
~~~~~~~~~~~~~

After a request in cycle t the stages still advance at edges t + 1 to t + 3. We call this the stall latency S, here 3. Up to S more beats can then reach the east edge behind the waiting one, which happens at L = 1 where a beat comes at every edge. The output buffer therefore holds S + 1 = 4 beats, the head register that drives the port and three entries behind it. When no beat is stored and the head is free, an arriving beat goes straight into the head, so a beat passes at edge 17 without an extra cycle.

Four beats are enough for every pattern of ``out_ready``. At the start of cycle t we count the beats in the buffer, o(t), plus the cycles among t - 3 to t - 1 in which no stall was requested, since each of those lets at most one more beat arrive. This count W(t) cannot grow in a cycle with a request, nor in one in which a beat is taken. It can grow by one only in a cycle with an empty buffer, where W(t) is at most S. So W(t), and with it o(t), never exceeds S + 1. An RTL assertion checks that no beat arrives at a full buffer.

At L = 1 with ``out_ready`` held low, the buffer holds 4 beats and the pipeline stands with every stage full. At larger L the beats are spaced further apart and the buffer fills less.

Control ring
------------

Frames and nodes
~~~~~~~~~~~~~~~~

The control ring is a registered chain on ``ring_clk``. It runs from ``ring_in_*`` through the top's entry node, tile 0 to tile 15 and the top's return node to ``ring_out_*``. A frame of 48 bits (write, response, error, a 5-bit hop count, an 8-bit address and 32 data bits) moves one node each ring cycle. A node takes a request whose hop count is zero and decrements it otherwise, so the tiles need no address and every copy is the same. The interface gives the frame format, the node rules and every register in its section on the control ring. Each of the 18 nodes is one register stage, so a frame taken at ring edge 1 leaves ``ring_out_*`` after edge 18, that is NUM_TILES + 2 ring cycles after it entered.

The ring holds the tile's MODULUS, MU_LO, MU_HI and CORR[0] to CORR[31], the top's RECIP_LO and RECIP_HI for 32 source limbs, JOB (L and the constant set), STATUS and CTRL.run. The datapath registers (every tile register, RECIP and JOB) have no reset. The core reads them as static signals, so they may change only while the core is stopped, which the handshake below ensures. Their paths into the core are bounded at two core cycles, with the handshake as the reason, and the testbench checks that a write while the core runs is refused.

Run and acknowledge
~~~~~~~~~~~~~~~~~~~

CTRL.run and the core's acknowledge form a four-phase handshake, each crossing through a two-flop synchronizer.

#. The host writes CTRL.run = 1 while run and the synchronized acknowledge are both 0.
#. The core sees run at 1 and raises the acknowledge. From then on it accepts new blocks.
#. The host writes CTRL.run = 0 while both are 1.
#. The core sees run at 0 and accepts no first beat of a new block. It still takes the rest of a block already begun, reads every accepted block and sends all its results. It drops the acknowledge only when both banks are empty, the read register and the estimate path hold no term, no result is in the output pipeline and the buffer is empty. A first beat accepted in the cycle in which run is seen at 0 still starts a block and holds the acknowledge.

A CTRL write takes effect when its frame reaches the return node after the last tile, and only if run equals the synchronized acknowledge at that moment. Otherwise it returns with the error bit set and changes nothing. In the middle of a phase, with run and the acknowledge apart, every CTRL write is therefore refused.

The run synchronizer in the core has no reset. After a core reset it still holds the ring's run, so a reset value can never pass for run at 0 and let data beats in again.

Refusal of configuration writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The entry node checks every datapath write as the frame enters. It passes the write only when run is 0, the synchronized acknowledge is 0 and no CTRL write is on the ring. Otherwise it turns the frame into a response with the error bit set, and every node behind it passes the response unchanged.

The last condition is the pending CTRL write rule. The entry node counts every write addressed to the return node (hop NUM_TILES + 1) as it enters, and the count goes down when the return node takes the frame. The count has 5 bits, enough for the 18 frames that the ring can hold. While it is not zero, datapath writes are refused. Without the rule, a write sent one ring cycle behind a CTRL.run = 1 frame would pass the entry check, because run is still 0, and land at tile 15 after run has taken effect at the return node, under a running core. The count goes down at the same ring edge at which run takes its new value, so a write that enters at that edge is still refused by the count and one that enters later meets the new run.

==============================================  ================================================
Request at the entry node                        Outcome
==============================================  ================================================
datapath write, stopped, no CTRL write on ring   passed and performed at its node
datapath write, run or acknowledge at 1          refused, error response
datapath write behind a CTRL write in flight     refused, error response
read of any register                             passed, at any time
CTRL write                                       passed, checked at the return node
==============================================  ================================================

The ring keeps its frames in order, so every datapath write that entered before a CTRL.run = 1 frame has landed by the time that frame returns and run takes effect. After a ring reset the synchronized acknowledge starts at 1, so datapath writes stay refused until the core's real state has been seen.

Resets
------

Reset trees
~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each has a two-stage reset synchronizer in the top, with asynchronous assertion and synchronous release, bypassed by ``test_mode``. The synchronized reset reaches every tile through one register beside the tile and then the tile's own register, as a synchronous reset. Each group of top logic takes its reset from two registers in series, so every node of a domain leaves reset at the same edge and no beat or frame meets a node still in reset. The synchronizer's output also holds off ``in_ready``, ``out_valid`` and ``ring_out_valid`` and the ring's entry node directly, so these ports close and the entry node takes no frame from the moment the reset is asserted. In the entry node it masks only the frame's valid bit and the write gates' enables, so that a fall close to an edge cannot pass on a valid frame with some fields decoded as taken and others as passed on. The tiles' ring nodes see no frame that entered after the fall. OpenSTA times no path through a clear pin by default, so the project's final check times these hold-off paths from the reset pins with the clear arcs enabled and holds them to the 1 ns bound of the reset wires.

Only control flops have a reset (flags, valid bits, bank states, counters, stall registers, the ring's frame valid bits, run and the acknowledge). Data flops and the configuration registers have none. ASAP7's scan flops have no asynchronous reset, so every reset past the synchronizers is synchronous.

We count the edges of a domain's clock after the reset's release (E1, E2 and so on). The table gives the edge of each step:

==================================================  =============  ================
Step                                                 ``rst_n``      ``ring_rst_n``
==================================================  =============  ================
synchronizer output high                             E2             E2
register beside each tile and first group register  E3             E3
register in the tile and second group register      E4             E4
first edge of normal operation                       E5             E5
first transfer taken                                 E6             E5
first transfer taken, first stage late               E7             E6
first transfer under the interface's wait            E9             E7
==================================================  =============  ================

The first stage of the synchronizer can resolve late when the release falls close to E1, which moves every later step by one edge. The core takes its first beat one edge after normal operation starts, because ``in_ready`` is a register of the input stage, while the entry node takes a frame at its first normal edge. The interface's waits of 8 ``clk`` and 6 ``ring_clk`` cycles leave two edges and one edge of margin. A transfer during the wait may already be taken, but the host cannot rely on it and keeps to the wait.

Each reset alone
~~~~~~~~~~~~~~~~

A core reset alone drops every block in flight, the input stage's beats and both limb buffer banks, empties the output buffer and the stall registers, holds ``in_ready`` and ``out_valid`` at 0 and drops the acknowledge and STATUS.const_error. It keeps the configuration registers and the constant store, which have no reset. After it the acknowledge follows run as usual, but the sequencer takes no data beat until it has seen run at 0 and then at 1. Without that rule the rest of a block cut off by the reset would be taken as the start of a new block. The host therefore clears run, restarts its source at a block boundary and sets run again. Constant beats are taken once the wait is over.

A ring reset alone clears run, the count of CTRL writes in flight and every frame on the ring, and keeps every datapath register. A write that reached its node before the reset took effect there has been performed, but it returns nothing. The synchronized acknowledge in the ring domain resets to 1. The core sees run fall, finishes the blocks it has accepted and stops, so no result is computed with constants changed under it. Datapath writes are refused until the acknowledge has been seen at 0 again. The clock gates of the configuration registers open only for a write that hits them, and their enable is cleared while the ring is in reset, so a ring reset cannot overwrite a register with whatever its write data holds.

Both resets together leave the unit stopped with empty banks and no frame on the ring. The configuration registers and the constant store keep what they held, or unknown values after power-up, which cannot reach a port because every control output depends on run until run is first set.

Minimum length
~~~~~~~~~~~~~~

Assertion and release travel the same registers, so every flop sees the reset for as many edges as the synchronizer's output is low, which is at least the reset's own length. A tile needs two edges in reset, one to clear ``stall_q`` and open its pipeline gates and one to clear the flags behind them, and every other control flop needs one. The minimum lengths are set by what a reset must clear beyond its own domain:

* A core reset drops the acknowledge, and the ring domain must see it drop, so that STATUS and the CTRL check follow the core. The acknowledge falls three or four edges after ``rst_n`` falls and rises again at E5 at the earliest, so it is low for at least the reset's length plus one cycle. The ring's synchronizer catches a low level that lasts longer than one ring period plus its sampling window. With 16 ``clk`` cycles the acknowledge is low for at least 17 ns against 10 ns.
* A ring reset clears run, and the core must see run low. run stays low after a ring reset until the host sets it again, which needs the acknowledge seen at 0, so the core always sees it. The ring reset only has to clear the ring itself, and 4 ``ring_clk`` cycles give every node at least four reset edges.

===============  ========================  ========================
Reset            Minimum low time          Wait after release
===============  ========================  ========================
``rst_n``        16 ``clk`` cycles         8 ``clk`` cycles
``ring_rst_n``   4 ``ring_clk`` cycles     6 ``ring_clk`` cycles
===============  ========================  ========================

Clock gating and scan
---------------------

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``bcu_clock_gate`` wrapper, with SE driven by ``scan_en``. The tile has 42 and the top 94. There are three kinds:

* Pipeline gates, in the tile and in every group of top logic. Their enable is the local advance, the inverse of the last stall register. The stall registers reset to 0, so these gates are open while their domain is in reset.
* Gates of data registers that load only on an event: the input stage's entries and the input register on a beat that they take, the output buffer's entries and head, the tile's hold register on the last term and its result register on a valid v. These registers hold data only and need no reset.
* Configuration gates, one for each ring register (each CORR entry, MODULUS, MU_LO, MU_HI, each RECIP word and JOB). Their enable is a write to that register that the node performs outside reset. They never open for a reset.

Every flop that serves the function is on a scan chain, except the first stages of the synchronizers. Chains never cross clock domains, and each holds at most about 1,000 flops. The tile has four chains (0 and 1 on ``clk``, 2 and 3 on ``ring_clk``), declared as ports in its RTL and stitched by the flow. The top has ten chains on ``clk`` and two on ``ring_clk``, and connects each tile's four chains to its own ports. In the ``shift`` mode both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, every clock gate is open and the reset synchronizers are bypassed. A simulation of the project shifts a pattern through every chain of the routed netlist.

Floorplan
---------

Outline
~~~~~~~

The top is a rectangle of about 750 by 175 um with two rows of eight tiles on either side of an east-west spine. The flow computes both outlines from the synthesized tile, and the figures below are those of the planned tile:

======================================  ===============================================
Quantity                                Derivation
======================================  ===============================================
tile, about 86 by 57 um                 1.5:1, cell area at 62% of its core (below)
row of tiles, 730 um                    8 * 86 + 7 channels * 6 um
width, about 750 um                     730 um plus 10 um at each end for the input and
                                        output registers and the corner pins
spine, 60 um                            SRAM 46.8 um and 6.6 um above and below it for
                                        the wires along the spine (below)
height, about 175 um                    2 * 57 + 60 um plus a narrow margin on the north
                                        and south edges
aspect ratio, about 4.3:1               the nearest to 5:1 that the SRAMs and the
                                        wires along the spine allow
======================================  ===============================================

The aspect ratio of 4.3:1 falls short of the requirements' 5:1, since 5:1 at 750 um would need a 35 um spine. The SRAMs are 33.25 by 46.8 um with their pins on one 46.8 um edge on M4. They stay in R0 or MY, since in R90 their M4 pins would lie on an edge that runs along M4, so their pin edge faces east or west and their 46.8 um height sets the spine. Over an SRAM only M6 runs along the spine, and in the first global routing of the top, with a 52 um spine and 2.6 um beside the SRAMs, the router overflowed over both SRAM pairs and the centre tiles, where every bus that crosses the centre (about 1,100 nets at the limb buffer) must pass (runs/bcu_top-route-1.rst). The spine is therefore 60 um, which gives M2 and M4 about 6.6 um on each side of the SRAMs.

The routed top of the second pass gives the demand across the spine (``scripts/spine_demand.py`` on its final DEF, bcu_top final 3). At a cut through an SRAM, the horizontal wires inside the spine and the free tracks (supply straps taken out) were:

=====================  ============  ============  ============  ==============
Cut                    M2 used/free  M4 used/free  M6 used/free  nets crossing
=====================  ============  ============  ============  ==============
limb buffer, bank 0    201/324       189/275       478/816       868
limb buffer, bank 1    220/324       174/275       482/816       876
constant store, half 0 210/324       186/275       496/816       892
constant store, half 1 171/324       147/275       347/816       665
between the pairs      336/1334      273/1250      306/816       898
=====================  ============  ============  ============  ==============

Over an SRAM only M6 runs along the spine, 13.6 free tracks per um of spine, and M2 and M4 give 45.4 free tracks per um in the strips beside the macro. A spine of height h therefore offers about 13.6 h + 45.4 (h - 46.8) tracks at an SRAM, 1,415 at 60 um. The busiest cut needs 892, which is 63% of that. A spine of 55 um would be 80% full there, and global routing of the second pass already overflowed by 587 tracks on M5 and M6 around the spine's centre at 60 um (runs/bcu_top-route-4.rst), so the spine stays at 60 um. The top is then 807 by 187 um, 4.3:1.

Spine
~~~~~

The four SRAMs sit in the middle of the spine as two pairs 40 um apart, the limb buffer west of the centre and the constant store east of it. In each pair the west macro is in MY and the east one in R0, so both face a 14 um column between them that holds their address, write data, read registers and hold buffers. The sequencer, the estimate path, the reciprocal table and the broadcast root lie between the pairs. The input stage lies along the west edge and the output buffer and stall register along the east edge. The broadcast points, the spine registers beside the tiles and the output pipeline are banks of registers spread along the spine, each near the tiles that it serves.

The south row runs tile 0 to tile 7 from west to east in R0. The north row runs tile 8 to tile 15 from east to west in R180, so its data edge also faces the spine and the ring passes from short edge to short edge. The ring goes from the top's entry node at the west end along the south row, crosses the spine at the east end from tile 7 to tile 8, and returns along the north row from tile 15 to the top's return node. Channels between tiles are 6 um (at most 8).

Tile
~~~~

The tile is about 86 by 57 um. Its outline is set from the synthesized netlist, with the scan flops, buffers, clock tree and taps added and fill left out, so that the final cell area is 62% of its core. At about 23,000 cells this is about 3,000 um^2 of cells in 4,900 um^2. Every data, clock, reset and scan pin is on the long edge that faces the spine, with ``clk`` and ``ring_clk`` in its middle, the term pins and ``stall`` west of them and the rest east of them. ``ring_in_*`` is on the west short edge and ``ring_out_*`` on the east one, at equal heights so that neighbours line up.

Pins
~~~~

=======  ============================  ===========  ======================================  ======
Level    Pins                          Count        Place                                   Layers
=======  ============================  ===========  ======================================  ======
top      input stream                  266          west edge, beside the spine             M4, M6
top      output stream                 514          east edge, spine and 30 um beyond       M4, M6
top      clocks                        2            south edge, centre channel              M5
top      resets, scan_en, test_mode    4            south edge, beside the clocks           M7
top      ring, top's scan chains       98 and 24    south edge, under tile 0                M7
top      tile i's scan chains          8 each       south edge, under tile i's column       M7
tile     data, clocks, resets          109          long edge facing the spine              M5
tile     scan                          9            long edge facing the spine              M5
tile     ring in and ring out          49 each      short edges, 0.096 um apart             M4
=======  ============================  ===========  ======================================  ======

The east edge is the tightest. Beside a 52 um spine alone, 514 pins on two horizontal layers would need a pitch of about 0.2 um on each, and the first global routing of the top overflowed there, where the output buffer's 2,048 flops also sit. The output pins therefore reach 30 um beyond the spine at each side, over the east ends of the tile rows, for a pitch of about 0.5 um on each layer. The input stage and the output buffer are held in fences at the ends of the spine (30 and 50 um long) during global placement, which would otherwise pull their control flops and clock gates towards the centre. The fences are removed before legalization, since the ports' buffers, the repair buffers and the clock tree's buffers land inside them. The output buffer's fence stays 50 um long, since at 70 um the registers beside tiles 7 and 8 had no room left in the spine (runs/bcu_top-route-1.rst).

Layers
~~~~~~

The tile routes on M1 to M5 and has its supply pins on M5. The top routes signals on M2 to M7, over the tiles on M6 and M7 only, and keeps M8 and M9 for its power mesh. The spine's long buses (residue, factors, results and stall) run east-west on M6 with their repeaters in the spine.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR drop budget is 3% of each rail, 21 mV at the typical corner's 0.7 V. The drops of the two levels add, so the budget is split into 1% (7 mV) inside the tile and 2% (14 mV) in the top, from the top's M9 pins to the tiles' M5 pins and to the top's own cells.

==========  =========================================================================================
Level       Grid
==========  =========================================================================================
tile        M1 and M2 rails on every row, and M5 straps 0.12 um wide in VDD and VSS pairs at 5.4 um
            pitch, which are the supply pins
top         M1 and M2 rails and M5 straps in the spine as in the tile, M6 straps 0.288 um wide at
            5.4 um pitch over the whole outline that land on the tiles' M5 straps, M7 straps
            0.544 um wide at 10.8 um, M8 and M9 straps 1.6 um wide at 21.6 um
SRAMs       their M4 supply pins joined to the M5 straps above them, inside the 2 um halo
feed        the M9 straps are the top's supply pins, and the chip's bumps land on them: we assume
            a bump on every second strap pair, VDD and VSS alternating, so 43.2 um apart on each
            rail in x, in rows 46.8 um apart in y (76 bumps a rail on the third pass's die)
==========  =========================================================================================

We estimate the unit's power at about 270 mW (16 tiles at about 13 mW, the top's logic at about 40 mW and four SRAMs at 5 mW), or about 0.39 A at 0.7 V over 0.131 mm^2. Within a tile no cell is more than 2.7 um of rail from a strap of each supply, and the top's M6 straps feed each M5 strap every 5.4 um, so the tile's drop stays far below 7 mV. In the top the current spreads from every M9 strap over 21.6 um of M8 and down through M7 and M6 at 10.8 and 5.4 um, which keeps the lateral paths short. These figures are estimates. The sign-off drop analysis, at the power of the testbench's workload with 5 mW for each SRAM and fed at the assumed bumps (``scripts/bumps.py`` writes their feed points, three on each bump's strap, into ``signoff/bcu_top.bumps.toml``), gives the real ones; on the second pass's top it read 1.55% at the bumps against 0.88% fed over every strap (runs/bcu_top-ir-1.rst).

Clocking
~~~~~~~~

``clk`` and ``ring_clk`` enter on the south edge in the centre channel, between tile 3 and tile 4, and go up that channel to a trunk of their own along the spine's centre line. Each trunk is a binary tree of BUFx12f over the eight tile columns, with every node at the middle of its columns and a repeater at least every 110 um, so that the eight taps see the same delay. Each tap drives its column's two tile pins and two branch heads, one for the column's clock gates and one for its plain registers, and the tree builder builds only these branches and the gated nets.

Every clock gate has a copy for each column that its registers sit beside, with the same enables, placed at the centre of those registers before the tree is built, because the placer puts a gate next to its enable's driver and its registers where their data goes, so that one gate's registers can span 600 um of the spine. A trunk node that would fall on an SRAM moves along the spine to the nearer side of it, 3 um clear. After the tree is built, each group of sinks (a column's tiles, a column's plain registers, and each gate's registers) gets buffers ahead of it until its mean arrival at SS is within half a buffer of the latest group's. A tile counts as its pin's arrival plus the middle of its view's shortest and longest clock tree paths. A flat timing run of both levels checks the result. The SRAMs' clock pins are taken off the tree before it is built and hung on leaf nets of the register branches after it, which keeps their hold repair small.

Registers on port paths sit at the edges and are balanced like every other group, so their clock arrival stays close to the mean against which the port budgets count.

Sizes and margins
-----------------

Cells and flops
~~~~~~~~~~~~~~~

=========  ===========  =============  ======================================================
Level      Cells        Flops          Main contents
           (planned)    (RTL)
=========  ===========  =============  ======================================================
tile       23,000       1,912          product (32 by 32), quotient (34 by 34) and remainder
                                       multipliers, accumulator, 32 by 32 correction table,
                                       ring node
top        25,000       about 7,300    reciprocal table (32 by 34), estimate multiplier,
                                       broadcast, spine and output registers, output buffer
                                       of four beats, sequencer, ring nodes, SRAM hold
                                       buffers
unit       393,000      about 38,000   16 tiles and the top
=========  ===========  =============  ======================================================

The requirements plan about 17,000 cells for the top's own logic. The SRAM inputs need about 5,300 hold buffers, because the macro's 50 ps hold time meets a clock pin on the register tree, so the top is counted at about 25,000 cells. The tile's count sets the unit's size, and the architecture accepts 12 to 16 tiles after the first synthesis. The sign-off ceilings are twice the requirements' counts.

The tile's flops split as 1,140 on ``ring_clk`` (the 32 by 32 correction table, MODULUS, MU, the frame register and the reset register) and 772 on ``clk``. The top's largest groups are the output buffer (2,048), the spine registers beside the tiles (1,664), the reciprocal table (1,088), the broadcast root and points (about 1,200) and the output pipeline (512). About 1,220 of the top's flops are on ``ring_clk``. Two chains per domain in the tile (about 390 and 570 flops) and ten chains on ``clk`` in the top (about 610) keep every chain well below 1,000.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. The time left inside the top is the period minus the outside delay and the setup uncertainty.

==================================  ==========  ============  ===========  ==========================================
Path                                Clock       Outside       Inside       Path inside the top
==================================  ==========  ============  ===========  ==========================================
``in_*`` to registers               clk         400 ps        570 ps       pin to the input stage
registers to ``in_ready``           clk         400 ps        570 ps       ready register to the pin
``out_*``                           clk         450 ps        520 ps       output buffer head to the pin
``out_ready``                       clk         450 ps        520 ps       pin to the stall register and buffer
``ring_*``                          ring_clk    5 ns          4.7 ns       pin to the entry node, return node to pin
``scan_*``, functional mode         own chain   10%           about 90%    no function
every port, ``shift`` mode          both        4 ns          about 6 ns   100 MHz
==================================  ==========  ============  ===========  ==========================================

``in_valid`` and ``out_ready`` also end on clock gate enables, whose clock leads the gates' registers by 100 to 135 ps at SS, so those paths have about 430 and 400 ps inside the top.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF. The only paths from an input port to an output port are the reset hold-offs, from ``rst_n`` to ``in_ready`` and ``out_valid`` and from ``ring_rst_n`` to ``ring_out_valid``. These outputs fall asynchronously with their reset, so a neighbour that is not reset with the unit must synchronize them. ``out_ready`` arrives late, so the output buffer works out each next state for ``out_ready`` at 1 and at 0 and lets ``out_ready`` select between them in the last gate.

Tile budgets
~~~~~~~~~~~~

Every tile pin is registered on both sides. A top register drives each input pin and a tile register captures it, and the reverse for the outputs. The tile's own side of each pin path uses at most 40% of the period, so the tile's constraints put 60% of the period outside every pin.

============================  ==========  ============  ===================================================
Tile pins                     Clock       Tile side     Top side (wire and buffers to the register beside it)
============================  ==========  ============  ===================================================
term, v, stall, ``rst_n``     clk         400 ps        600 ps, less 30 ps uncertainty
``result``                    clk         400 ps        600 ps, less 30 ps uncertainty
``ring_*``, ``ring_rst_n``    ring_clk    4 ns          6 ns, less 300 ps uncertainty
scan chains 0 and 1           clk         40%           60%, 600 ps or 6 ns in the ``shift`` mode
scan chains 2 and 3           ring_clk    4 ns          6 ns
============================  ==========  ============  ===================================================

The registers that drive and capture the tile pins sit beside the tile in the spine, a few tens of microns away, so 570 ps is ample. For hold, the tile counts on at least 19 ps from the mean clock arrival at its registers to a change at each core input (term, v, stall and ``rst_n``), which the spine register's own clock-to-output gives when the top clocks it at the tile's insertion delay. The balancing's residue, the derates and the corners use up some of that margin at FF, so the top's hold repair works against the tile's views at those pins. The ring and scan inputs count on none. The tile's stall pin goes into ``stall_q`` next to the pin, and ``stall_q`` then reaches the clock gates of the whole tile in a full cycle of its own. A ring link between neighbouring tiles crosses a 6 um channel, and the longest, from tile 7 to tile 8 across the spine, is about 110 um against several nanoseconds.

Spine stages
~~~~~~~~~~~~

Each register stage of the spine drives its bus over one hop in one cycle. The distances follow from the outline, with the spine's centre at about 375 um and tile column k centred at about 53 + 92k um:

==============================================  ==============  ===============================
Hop                                             Longest         Bits
==============================================  ==============  ===============================
constant store outputs to the root register     about 60 um     512, after 218 ps in the macro
root to the outer broadcast points              about 280 um    32 residue, 128 factors, v
broadcast point to the registers beside tiles   about 50 um     32 residue, 32 factors, v
register beside a tile to the output pipeline   about 350 um    32 result
output pipeline to the buffer head              about 350 um    512 and valid
input stage to the constant store write pins    about 470 um    256, split by the input register
input stage to the sequencer and back           about 740 um    head valid and kind out, take back
reset synchronizer to the registers beside      about 400 um    1, fanout 22 (core), 17 (ring)
tiles
east-edge stall register to the registers       about 690 um    1, fanout 22
beside tiles
==============================================  ==============  ===============================

The take of the input stage's head is the longest path within one cycle. The head's valid and kind go from the west edge to the sequencer in the spine, and the take comes back to the stage's clock gates and its ready register, about 740 um in all, which at the rate below is about 750 ps with the logic. The placed top met it (runs/bcu_top-place-4.rst). The stall hop is the longest single net. It has 22 loads, so it can take the widest repeaters on M6 and M7. A repeated M6 wire of 350 um takes roughly a quarter of the period at SS, which leaves the rest for the register, the selects and the skew. These figures are estimates until the first placement's timing confirms them.

Verification
------------

A bit-exact Python model comes first and writes the testbench's vectors, among them both ends of the modulus range with residues and factors at p - 1, neighbouring coefficients with different v at L = 2 and L = 3, and v = 31. The self-checking top-level testbench is written from this specification and the interface by someone other than the RTL's author. Its workload run streams blocks with ``in_valid`` and ``out_ready`` held high and gives the activity for power. The latency bound, the output buffer's depth and the single-port use of every macro are RTL assertions. Every finding of the design review has a named run or check in the design review's table.
