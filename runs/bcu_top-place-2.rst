Top placement, run 2
====================

We placed the top again (``make top-place``, eight threads) on the top RTL of commit b5b8957, with the tile
as the estimated abstract of the placed tile (``make tile-place-views``, one session a corner), and with the
input handshake pins kept together on the west edge (``set_io_pin_constraint -group -order``). The SRAMs have a
typical view only, and the tile's views come from a placed, not routed, tile, so these figures are estimates.

The checks passed in both modes (``CHECK PASS``: constraints, 20 macros, supplies). The floorplan check
(``flow/checks/floorplan_check.py bcu_top``) passed 143 items and failed one, the outline::

    FAIL  outline 822.8 x 181.9 um near 750 x 167 um
    pass  channels between tiles at most 8.0 um (widest 6.042)
    pass  chain 0: 609 flops from scan_in to scan_out
    pass  chain 12: through slot\[0\].tile from scan_in to scan_out
    floorplan bcu_top: 143 passed, 1 failed

Setup misses at SS by 380 ps. Every failing endpoint is on the input or output handshake::

    in_ready (output)                                      570.00  949.52 -379.52 (VIOLATED)
    sequencer.ready_const$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 941.31 1041.02  -99.70 (VIOLATED)
    sequencer.bank_state[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 947.28 1005.50 -58.21 (VIOLATED)
    sequencer.fill_count[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 942.00 974.15 -32.15 (VIOLATED)
    output_buffer.count[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  941.24  964.03  -22.79 (VIOLATED)

The path into ``in_ready`` leaves the west pins, runs to the multiplexer of ``ready_const`` and ``ready_data``,
which the placer puts beside those registers in the sequencer, and comes back::

      400.0  400.0 ^ input external delay
       12.1  412.1 ^ in_const (in)
       61.9  548.0 ^ place12605/Y (BUFx6f_ASAP7_75t_L)
       39.9  708.6 v _32290_/Y (OA211x2_ASAP7_75t_L)
      128.7  939.0 v wire7313/Y (BUFx12f_ASAP7_75t_L)
             941.8   data arrival time
            -371.8   slack (VIOLATED)

Grouping the pins did not help, because the multiplexer's other inputs are in the spine. The other misses
are the same fault one step on: ``in_valid`` and ``in_const`` reach the sequencer's bank states and counters
in the spine within the 570 ps left after the input budget, and ``out_ready`` reaches the output buffer's
counter on the east edge with 23 ps too little.

Diagnosis and fix. The handshake logic sits behind a port budget of 400 ps on each side, so no wire across the
spine fits behind it. The RTL must register the handshake at the edge: ``in_ready`` from a register beside
the west pins (ready for the beat that is being offered, which the source holds), the accepted beat's valid
and kind registered there before the sequencer sees them, and ``out_ready`` registered beside the east pins
before it reaches the buffer's counter. This is an RTL change of the input and output stages with its own
review and bench runs, and is the next work on the top.

=======================================  ===================  ===================
Figure                                   Run 1 (estimate)     Run 2 (estimate)
=======================================  ===================  ===================
Synthesized cells                        26,732               27,493
Placed cells (taps and buffers)          44,671               44,616
Utilization with macros                  73%                  73.4%
Setup WNS, TNS (func, slow, ideal)       -337.3 ps, -704 ps   -379.5 ps, -807 ps
Hold WNS (func, fast, ideal)             -4.3 ps              -4.6 ps (SRAM data inputs)
SLVT share (placed)                      7.5%                 7.5%
Outline                                  822.8 x 181.9 um     822.8 x 181.9 um
=======================================  ===================  ===================
