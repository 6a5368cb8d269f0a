Top routing from clock tree run 6
=================================

This pass routes the top of ``bcu_top-route-2.rst`` (placement run 10, clock tree run 6) without changing its
placement or tree. Every run used eight threads.

Global routing
--------------

The flow's own global routing stage (``make top-orfs-do-5_1_grt``) failed twice after its main pass, which
ended as in grt 2 with 236 tracks of overflow. With ``SKIP_INCREMENTAL_REPAIR = 1`` (grt 3), its last
incremental rerouting, which has no ``-allow_congestion``, stopped on that overflow after 19 minutes::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With the flag added to that call (grt 4), the stage passed it and the antenna repair (the platform has no
diode cell, and no violation was found), and then found no routes to estimate::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The top now has a global routing stage of its own (``flow/bcu_top/global_route.tcl``, grt 5). It runs the flow's
main pass with the same settings, reports timing on the routes and writes the guides. The slew, capacitance
and timing repair moved to the ECO stage, on extracted wires. Grt 5 took 22 minutes, with a signoff run of
the tile sharing the machine, and ended with the same 236 tracks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1486742        478519           32.19%             1 /  0 / 44
    M4             1425453        452708           31.76%             2 /  0 / 63
    M5             1618823        102872            6.35%             0 /  3 / 95
    M6             1986464        314752           15.84%             1 /  0 / 34
    Total         11731027       1692633           14.43%             4 /  3 / 236
    Global route slow: setup WNS -261.9 ps, TNS -4341.2 ps, hold WNS -144.1 ps
    Global route fast: setup WNS 42.0 ps, TNS 0.0 ps, hold WNS -127.5 ps
    output_buffer.slot[1].data[72]$_DFF_P_/SE  320.00  856.98 -536.98 (VIOLATED)

Each of the 135 global cells that are over capacity holds one track too many in the horizontal direction,
and all of them lie between x = 750 and 800 um and y = 50 and 125 um. That is the output buffer's region at
the east end of the spine, where the 512 bits of ``out_data`` meet the beat registers. The timing is that of
the flow's own mode, before any repair on the routes. The worst slew is on the scan enable's tree, whose
wires the routes made longer than the placement's estimate.

A repair in a session of its own, on guides read back with ``read_guides``, was tried and stopped. The
router gives no parasitics from guides (``GRT-0008``), so that session timed the nets without their wires.
Its figures (hold -84.6 ps at SS, and setup met) are not used.

Detailed routing was started from grt 5 with timing not met. A repair on the global routes has to run in the
routing session itself, and there, in grt 2, the flow's ``repair_design`` alone took 15 minutes and the
rerouting after it had not finished 20 minutes later. The ECO stage repairs on extracted wires instead, at
the cost of routing its changes again in detail.
