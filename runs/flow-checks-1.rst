Flow checks on bad inputs
=========================

The checks that run after placement (``make tile-check``) must stop the flow on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro, an unconnected supply pin and an SLVT share over 25%.
We fed each one a bad input once, on the placed tile of run 2, and each one failed with exit code 2.

=================================================  ==========================================================
Bad input                                          What the check printed
=================================================  ==========================================================
``result*`` misspelt in the output delays          ``CHECK FAIL: Error: bad_name.sdc, 62 SDC: get_ports
                                                   result_typo* matches nothing``
output delays on ``result`` left out               ``CHECK FAIL: Warning: There are 32 unconstrained
                                                   endpoints. 32: {result[0]} ...``
two SRAMs added, one in R90, PLACED, overlapping   ``CHECK FAIL: macro bad_b is PLACED, not fixed``,
                                                   ``... is in R90, allowed R0 MY``, ``... overlaps bad_a``,
                                                   and for the tile ``master fakeram7_64x256 is not
                                                   expected at this level``
one buffer taken off VDD                           ``CHECK FAIL: supply pin place1367/VDD is not on a POWER
                                                   net``
SLVT limit set to 10%                              ``Error: check.tcl, 18 SLVT share 14.6% is over 10%``
=================================================  ==========================================================

OpenSTA would only warn about a query that matches nothing and then drop the constraint, so the checks read
the SDC with queries that stop on an empty match. The first bring-up of the checks also found every cell
that the flow adds after the power grid (port, repair and placement buffers) off the supplies, because the
flow connects them only in its final report. The flow now runs ``global_connect`` after detailed placement
and after the clock tree.

In shift mode, OpenSTA gives no clock edge to the registers behind a clock gate whose test enable is held at
1, so their pins show as unconstrained (2,602 in the tile). The check excuses exactly those pins, the ones
that such a register drives and the ports behind it, and prints their count. Sign-off times them.

Third-pass additions
--------------------

Three checks added in the third pass were each fed one bad input (commit 9016101 and the commit before it):

=================================================  ==========================================================
Bad input                                          What the check printed
=================================================  ==========================================================
the tile's LEF with one ``clk`` pin rectangle      ``tile_abstract: pin clk differs: M5 46200 61860 46104
moved (``46.08`` made ``46.2``), for the top's     62100 not in the database's abstract`` and the stage's
abstract update ahead of its ECO                   error ``1 pin shapes differ``
flat timing on a tile netlist with the             ``FAIL  func at SS: copy slot[0].tile has no register
accumulators renamed and every cell made SLVT      named accumulate.accumulator*`` and ``FAIL  func at SS:
(one session, ``func`` at SS)                      copy slot[0].tile, SLVT share 24815 of 24815 standard
                                                   cells, 100.0% (at most 25%)``
the hand-off manifest on an empty folder           ``manifest: FAIL /tmp/mf/bcu_tile_ss.lib: missing``
=================================================  ==========================================================

On the good inputs (the third pass's tile and the second pass's top, a trial) flat timing gave each of the 16
copies an accumulate loop slack of +353.6 ps at SS in the functional mode and +9,353.6 ps in the shift mode
(10 ns), and an SLVT share of 3,358 of 24,815 standard cells (13.5%); the top outside the tiles had 2,408 of
46,030 (5.2%).
