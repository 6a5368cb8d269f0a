Runs
====

Each row is one run of the flow. Slacks are at SS (setup) and FF (hold) in the functional mode, with ideal
clocks and placement parasitics where the stage is before the clock tree. Overflow is global placement's
final overflow, where the placer stops at 0.10, or global routing's overflow for a routed run. A routed run's
slacks are sign-off's, on extracted parasitics, and its DRC count is sign-off's.

================  ==========  ========  ========  =========  ===========  ===  =========  ====================
Run               Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow     DRC  Cell area  Record
================  ==========  ========  ========  =========  ===========  ===  =========  ====================
bcu_tile place 1  placement   -148.8    -4,068    +4.6       0.10 (stop)  n/a  3,064 um2  bcu_tile-place-1.rst
bcu_tile place 2  placement   +77.9     0         +3.1       0.100        n/a  3,133 um2  bcu_tile-place-1.rst
bcu_tile cts 1    clock tree  n/a       n/a       -5.5       n/a          n/a  n/a        bcu_tile-cts-1.rst
bcu_tile cts 2    clock tree  +46.8     0         +6.9       n/a          n/a  3,375 um2  bcu_tile-cts-2.rst
bcu_tile route 1  routed      +51.2     0         +9.2       0            0    3,379 um2  bcu_tile-route-1.rst
bcu_top place 1   placement   -337.3    -704.1    -4.3       0.10 (stop)  n/a  5,405 um2  bcu_top-place-1.rst
bcu_top place 2   placement   -379.5    -807.4    -4.6       0.0996       n/a  5,389 um2  bcu_top-place-2.rst
bcu_top place 3   placement   -0.4      -0.4      +22.1      0.10         n/a  5,700 um2  bcu_top-place-3.rst
bcu_top place 4   detail pl.  stopped   n/a       n/a        0.10         n/a  n/a        bcu_top-place-4.rst
bcu_top place 5   placement   +3.8      0         -5.2       0.10         n/a  5,544 um2  bcu_top-place-4.rst
bcu_top cts 1-2   clock tree  stopped   n/a       n/a        n/a          n/a  n/a        bcu_top-cts-1.rst
bcu_top place 6   placement   -28.2     -43.9     -5.2       0.10         n/a  5,584 um2  bcu_top-place-5.rst
bcu_top place 7   placement   -307.0    -347.0    -18.2      0.10         n/a  5,580 um2  bcu_top-place-5.rst
bcu_top place 8   placement   +101.8    0         -19.4      0.10         n/a  5,571 um2  bcu_top-place-5.rst
bcu_top cts 3     clock tree  +1.1      0         -179.3     n/a          n/a  n/a        bcu_top-cts-2.rst
bcu_top cts 4     clock tree  stopped   n/a       n/a        n/a          n/a  n/a        bcu_top-cts-3.rst
bcu_top cts 5     clock tree  -18.6     -20.8     -6.6       n/a          n/a  6,849 um2  bcu_top-cts-3.rst
bcu_top grt 1     global rt.  stopped   n/a       n/a        23,000       n/a  6,849 um2  bcu_top-route-1.rst
bcu_top place 9   detail pl.  stopped   n/a       n/a        0.19         n/a  n/a        bcu_top-route-1.rst
bcu_top place 10  placement   +100.9    0         -19.7      0.19         n/a  5,545 um2  bcu_top-route-2.rst
bcu_top cts 6     clock tree  -58.4     -150.2    +2.4       n/a          n/a  6,779 um2  bcu_top-route-2.rst
bcu_top grt 2     global rt.  n/a       n/a       n/a        236          n/a  n/a        bcu_top-route-2.rst
bcu_top grt 3     global rt.  stopped   n/a       n/a        236          n/a  n/a        bcu_top-route-3.rst
bcu_top grt 4     global rt.  stopped   n/a       n/a        236          n/a  n/a        bcu_top-route-3.rst
bcu_top grt 5     global rt.  -261.9 *  -4,341 *  -127.5 *   236          n/a  n/a        bcu_top-route-3.rst
bcu_top route 1   routed      -115.0 *  -815.1 *  -105.5 *   0            n/a  n/a        bcu_top-route-3.rst
bcu_top eco 1     ECO         -382.6 *  -27,224*  -26.2 *    0            n/a  n/a        bcu_top-route-3.rst
bcu_top eco 2     ECO         crashed   n/a       n/a        n/a          n/a  n/a        bcu_top-route-3.rst
bcu_top final 1   routed      -382.6    -27,370   -26.2      0            0    6,662 um2  bcu_top-signoff-1.txt
bcu_top cts 7     clock tree  -4.8      -6.1      +0.7       n/a          n/a  6,677 um2  bcu_top-route-4.rst
bcu_top grt 6     global rt.  -193.0 *  -3,055 *  -104.2 *   587          n/a  n/a        bcu_top-route-4.rst
bcu_top route 2   routed      -76.1 *   -210.9 *  -83.7 *    0            n/a  n/a        bcu_top-route-4.rst
bcu_top eco 3     ECO         stopped   n/a       n/a        761          n/a  n/a        bcu_top-route-4.rst
bcu_top final 2   routed      -76.1     -210.9    -83.7      0            0    6,286 um2  bcu_top-signoff-2.txt
bcu_top eco 4     ECO         -51.0 *   -51.0 *   -8.6 *     0            n/a  n/a        bcu_top-route-4.rst
bcu_top final 3   routed      -51.0     -51.8     -8.6       0            n/a  n/a        bcu_top-signoff-3.txt
bcu_tile place 3  placement   +73.4     0         +6.6       0.194        n/a  3,133 um2  bcu_tile-route-2.rst
bcu_tile cts 3    clock tree  +49.1     0         +7.8       n/a          n/a  3,379 um2  bcu_tile-route-2.rst
bcu_tile route 2  routed      +43.0     0         +8.4       0            0    3,370 um2  bcu_tile-signoff-3.txt
bcu_top place 11  placement   +91.1     0         -6.5       0.193        n/a  5,578 um2  bcu_top-route-5.rst
bcu_top cts 8     clock tree  -7.8      -14.7     +0.6       n/a          n/a  6,335 um2  bcu_top-route-5.rst
bcu_top grt 7     global rt.  -189.2 *  -4,045 *  -85.0 *    505          n/a  n/a        bcu_top-route-5.rst
bcu_top route 3   routed      -95.6 *   -1,215 *  -94.4 *    0            n/a  n/a        bcu_top-route-5.rst
bcu_top eco 5     ECO         stopped   n/a       n/a        536          n/a  n/a        bcu_top-route-6.rst
bcu_top eco 6     ECO         -59.7 *   -185.8 *  -8.0 *     0            n/a  n/a        bcu_top-route-6.rst
bcu_top eco 7     ECO         stopped   n/a       n/a        n/a          n/a  n/a        bcu_top-route-7.rst
bcu_top eco 8     ECO         -48.4 *   -48.4 *   -4.6 *     0            n/a  n/a        bcu_top-route-7.rst
bcu_top eco 9     shift ECO   +781.2 *  0 *       +6.8 *     n/a          n/a  n/a        bcu_top-route-7.rst
bcu_top final 4   routed      +10.1     0         -4.6       0            0    6,313 um2  bcu_top-signoff-4.txt
bcu_top eco 10    ECO         -30.5 *   -30.5 *   -1.6 *     0            n/a  n/a        bcu_top-route-7.rst
bcu_top eco 11    ECO         +11.8 *   0 *       +3.7 *     0            n/a  n/a        bcu_top-route-8.rst
bcu_top eco 12    shift ECO   +781.3 *  0 *       +3.5 *     n/a          n/a  n/a        bcu_top-route-8.rst
bcu_top final 5   routed      +32.3 @   0 @       +3.7 @     0            n/a  n/a        bcu_top-route-8.rst
bcu_top eco 13    ECO         +27.6 *   0 *       +2.1 *     0            n/a  n/a        bcu_top-route-8.rst
bcu_top final 6   routed      +31.0     0         +2.1       0            n/a  n/a        bcu_top-route-8.rst
bcu_top final 7   routed      +31.0     0         +2.1       0            0    n/a              bcu_top-signoff-5.txt
bcu_top eco 14    ECO         +29.7 *   0 *       +3.6 *     0            n/a  n/a        bcu_top-route-9.rst
bcu_top final 8   routed      +30.9     0         +3.6       0            0    6,446 um2  bcu_top-signoff-6.txt
bcu_tile place 4  placement   +73.4     0         +6.6       0.194        n/a  3,133 um2  make_signoff-1.rst
bcu_top place 12  detail pl.  stopped   n/a       n/a        0.19         n/a  n/a        make_signoff-1.rst
bcu_tile place 5  placement   +73.4     0         +6.6       0.194        n/a  3,133 um2  make_signoff-1.rst
bcu_tile cts 4    clock tree  +49.1     0         +7.8       n/a          n/a  3,274 um2  make_signoff-1.rst
bcu_top place 13  placement   +115.9    0         -4.9       0.194        n/a  5,575 um2  make_signoff-1.rst
bcu_top cts 9     clock tree  +23.6     0         +6.4       n/a          n/a  6,354 um2  make_signoff-1.rst
bcu_top grt 8     global rt.  -75.7 *   -370.1 *  -63.4 *    473          n/a  n/a        make_signoff-1.rst
bcu_top route 4   routed      n/a       n/a       n/a        0            n/a  n/a        make_signoff-1.rst
bcu_tile route 3  routed      +43.0     0         +8.4       0            0    3,370 um2  make_signoff-1.rst
bcu_top eco 15    ECO         -99.1 *   -1,275 *  -32.8 *    0            n/a  n/a        make_signoff-1.rst
bcu_top eco 16    ECO         -69.0 *   -742.3 *  -25.0 *    0            n/a  n/a        make_signoff-1.rst
bcu_top eco 17    ECO         -50.9 *   -518.5 *  -1.7 *     0            n/a  n/a        make_signoff-1.rst
bcu_top eco 18    ECO         -56.0 *   -519.3 *  -3.2 *     0            n/a  n/a        make_signoff-1.rst
bcu_top eco 19    ECO         -34.0 *   -92.4 *   -3.2 *     0            n/a  n/a        make_signoff-1.rst
bcu_top eco 20    shift ECO   +773.8 *  0 *       +3.1 *     n/a          n/a  n/a        make_signoff-1.rst
bcu_tile place 6  placement   +73.4     0         +6.6       0.194        n/a  3,133 um2  make_signoff-2.rst
bcu_tile cts 5    clock tree  +49.1     0         +7.8       n/a          n/a  n/a        make_signoff-2.rst
bcu_top place 14  placement   +122.2    n/a       -12.9      n/a          n/a  n/a        make_signoff-2.rst
bcu_top cts 10    clock tree  -7.3      n/a       +4.5       n/a          n/a  n/a        make_signoff-2.rst
bcu_top grt 9     global rt.  -84.5 *   -707.3 *  -42.9 *    541          n/a  n/a        make_signoff-2.rst
bcu_top route 5   routed      n/a       n/a       n/a        0            n/a  n/a        make_signoff-2.rst
bcu_top eco 21    ECO         -98.0 *   -1,162 *  -6.3 *     0            n/a  n/a        make_signoff-2.rst
bcu_tile route 4  routed      +43.0     0         +8.4       0            0    3,370 um2  bcu_tile-signoff-5.txt
bcu_top grt 10    global rt.  +14.9 *   0 *       -2.9 *     130          n/a  n/a        make_signoff-3.rst
bcu_top route 6   routed      n/a       n/a       n/a        0            n/a  n/a        make_signoff-3.rst
bcu_top eco 22    ECO         +20.5 *   0 *       -21.0 *    0            n/a  n/a        make_signoff-3.rst
bcu_top eco 23    shift ECO   n/a       n/a       +4.2 *     0            n/a  n/a        make_signoff-3.rst
bcu_top eco 24    ECO         +22.8 *   0 *       +6.5 *     288          n/a  n/a        make_signoff-3.rst
bcu_top eco 25    ECO         +27.0 *   0 *       +6.5 *     0            n/a  n/a        make_signoff-3.rst
bcu_top eco 26    shift ECO   +716.4 *  0 *       +8.9 *     0            n/a  n/a        make_signoff-3.rst
bcu_top final 9   routed      +23.7     0         +6.5       0            0    6,425 um2  bcu_top-signoff-7.txt
================  ==========  ========  ========  =========  ===========  ===  =========  ====================

Figures marked @ are sign-off's slack check on the tile views with the inputs' 5 fF still in (runs/views-1.rst),
from a whole run that was stopped in its DRC once it had failed on slew. Final 6 is the top whose slew swaps
dropped the router's patches: its sign-off run passed slack and failed LVS, and was stopped in its DRC. Figures marked * are the flow's own mode (scan enable and test mode free), timed by the ECO stage's own
extraction or on global routes, not by sign-off; in the shift ECO row they are the shift mode's. In the
ECO rows 6 and 8 the worst setup endpoint is the path that only the test mode opens; the worst functional
endpoint reads -46.7 ps in row 6 and +14.4 ps in row 8. In the top's routed and ECO rows, the Overflow column gives
the detailed router's last marker count, and DRC is left to sign-off. The top's figures up to placement run 7 rest on estimated views of the placed tile, and every top figure rests
on the SRAM's typical-only view, so they are estimates. The rows that name make_signoff-1.rst come from the clean-checkout `make signoff` runs: the first (commit bb21d36) up to the top's detailed placement, the second (commit 99b5d32) as far as it got. Their tile rows match the tile's place 3, cts 3 and route 2 rows: the rebuilt tile's final database is byte-identical to the signed-off one, so route 3 carries route 2's sign-off figures. The top's route 4 was not timed before its ECO rounds. Its ECO rounds are eco 15 to 20 (the five flow-mode rounds and the shift round that `make signoff-continue` ran at 14 threads). The rows that name make_signoff-2.rst and make_signoff-3.rst are the two rebuilds on the ring entry change, in clean clones. Their top placement and tree rows are the project's checks of the functional mode; the tile's route 4 is the tile of run 3 with its sign-off's figures. Eco 22 is run 3's first round in the flow's mode, eco 23 the shift round on it, which the second round in the flow's mode then replaced. Eco 24 is that second round, whose routing stopped at 288 markers, and eco 25 the same round taken up again with the marked nets routed once more. Eco 26 is the shift round on eco 25, and final 9 the finished top after it, signed off. Other records: size.rst (cell counts and the tile count), bcu_tile-ir-1.rst (the tile's drop),
flow-checks-1.rst (the flow's checks seen to fail on bad inputs), floorplan-check-1.rst (the floorplan check),
four_state-1.rst (the four-state reset simulation), four_state-2.rst (the same simulation catching an unreset STATUS.const_error that the bench sees from one seed only), scan_shift-1.rst and scan_shift-2.rst (the scan shift
simulation, on the placed top and after the top's clock tree run 6), bench-1.rst
(the bench brought to the input stage, and the mutants of both levels), bench-2.rst (the bench's core reset
with constant beats in flight), bench-3.rst (the reset requirements mapped to runs, the latency), bcu_top-signoff-1.txt and bcu_top-signoff-2.txt (the top's whole signoff runs), bcu_top-signoff-3.txt (a partial run, timing, clocks, electrical, LVS and routing, after the second pass's first ECO round), bcu_top-signoff-4.txt (the third pass's whole run after its second ECO round), mutant_proof-1.rst (the proof that the surviving top mutant is equivalent in
the functional mode), mutant_proof-2.rst (the tile's four surviving mutants: one killed, two proven equivalent, one open), bench-4.rst (the killing product in case single; tile mutants 29 of 30).
