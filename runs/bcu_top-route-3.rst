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

Detailed routing
----------------

The flow's detailed routing (``make top-orfs-do-5_2_route``) took 84 minutes and ended clean after five
iterations, with no antenna violation::

    [INFO DRT-0199]   Number of violations = 14258.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 1567.
    [INFO DRT-0199]   Number of violations = 727.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 965589 um.
    Total number of vias = 492152.
    [INFO ANT-0002] Found 0 net violations.

The overflow that global routing left at the east end of the spine was therefore resolved by the detailed
router. The review finding P7 (demand along the spine at the constant store) is covered by this run.

ECO, first round (flow's mode)
------------------------------

On the extracted wires of the routed top, before any repair, the flow's mode read::

    ECO slow: setup WNS -115.0 ps, TNS -815.1 ps, hold WNS -141.9 ps
    ECO fast: setup WNS 88.5 ps, TNS 0.0 ps, hold WNS -105.5 ps

``repair_design`` inserted 173 buffers on 213 nets (218 slew and 2 capacitance violations, the scan enable's
tree among them) in 12 s. ``repair_timing`` left four setup endpoints on a clock gate's enable at -21.8 ps
(``RSZ-0062``) and closed hold to its 3 ps margin with 3,422 hold buffers. Detailed routing of the 5,711 nets
that lost their wires took six iterations (13,107 markers, then 872, 542, 17, 4, 1, 0), and the whole round
took 1 h 24 min. Extracted again, the round ended far worse in setup::

    ECO slow: setup WNS -382.6 ps, TNS -27224.4 ps, hold WNS -14.6 ps
    ECO fast: setup WNS 53.4 ps, TNS 0.0 ps, hold WNS -26.2 ps

The worst paths end on the write data of ``constant_store.half[0]`` (``wd_in``) and on ``sequencer.ack``. The
worst of them, from ``input_register.write_data[190]`` in column 2, passes eleven hold buffers in series
(about 230 ps at SS) and then a string of BUFx2 cells that each drive 43 to 52 fF of wire, with slews of
300 to 344 ps::

     1   52.0  343.8   80.1 1134.1 ^ hold24093/Y (BUFx2_ASAP7_75t_L)
     1    2.6   36.6  236.6 1370.8 ^ hold26018/Y (BUFx2_ASAP7_75t_L)
     1   46.6  311.3   84.7 1455.4 ^ place10383/Y (BUFx2_ASAP7_75t_L)
     1   43.4  296.6  232.8 1688.3 ^ hold24094/Y (BUFx2_ASAP7_75t_L)
     2    9.2   70.9  251.1 1939.4 ^ place10382/Y (BUFx2_ASAP7_75t_L)
                53.5    3.1 1942.4 ^ constant_store.half[0].sram.macro/wd_in[190] (fakeram7_64x256)
                            -382.6   slack (VIOLATED)

The route from column 2 to the constant store in column 4 is long, and the hold buffers that the repair put
on it were timed on estimated wires for their new nets, so their real loads were not seen. The SRAM's input
pins need 50 ps of hold at every corner, which is what asked for the chains. The rerouting also added 85,000
um of wire (965,589 to 1,050,900 um, 9%).

The clock trunks came out slower than the tree step's estimate. The segment from the root to
``clk_trunk_root_to_0_3_1`` took 51.1 ps at SS in the tree step's check and 112.1 ps once routed, at about the
same load (18.8 and 20.0 fF). The trunk nets lost their non-default rule before global routing
(``bcu_top-route-2.rst``), and their layers were left to the router. Read from the final DEF, the root's net
of the core clock (``clk_trunk_root_out``, the root buffer to its two first repeaters, about 220 um apart)
has 373.7 um of wire, 143.8 um of it on M5 across the spine and 160.0 um on M6, and the trunk's 34 nets
run mostly on M4 (2,070 um of about 3,380 um). The root sits between the SRAM columns, where the detailed
router had the most to resolve. Hold at FF moved from +2.4 ps after the tree to -105.5 ps after routing.

ECO, second round (functional mode)
-----------------------------------

The second round read the first round's database and crashed in setup repair, two minutes in, on 211 violating
endpoints::

    [INFO RSZ-0094] Found 211 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 16 out of 16 (100.00%) violating endpoints...   (first round)
    Signal 11 received
     7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float) in /usr/local/bin/openroad.bin

In the functional mode the reset bound also misses, by 153.8 ps, on ``rst_n`` to the input port's reset
synchronizer. The finish, the GDS and the whole signoff run of this pass were made from the first round's
database, copied to ``5_route.odb`` by hand, since ``make top-route`` as committed runs the second round,
which crashes on this database.

Finish, views and checks
------------------------

``make top-orfs-do-finish`` and ``do-gds`` took ten minutes. The views took one session a corner
(``make top-write-views``). The typical one first stopped, since the top's configuration had no
``TYPICAL_LIB_FILES``; it now has them, and that view was written again on its own. The project's final check
of the top (``make final-check-top``) passed 29 items, all of them report-only apart from the SLVT share::

    pass  SLVT share 2542 of 47237 standard cells, 5.4% (at most 25%)
    pass  SS func, clk: late insertion 494.1 to 538.0 ps (mean 506.3) at 16 bcu_tile clock pins, skew 44.0 ps
    pass  SS func, clk: late insertion 718.2 to 859.4 ps (mean 756.4) at 4 fakeram7_64x256 clock pins, skew 141.2 ps
    pass  SS func, clk: late insertion 667.5 to 882.7 ps (mean 703.8) at 6625 registers, skew 215.2 ps
    pass  SS func: the SDC sets no set_max_transition -clock_path, so no clock slew is limited; worst clock-tree slew 317.8 ps

Sign-off's own clock slew limit (60 ps) is not the SDC's, so the final check reports the slew and does not
judge it, while sign-off's clocks check fails on it (``bcu_top-signoff-1.txt``).

The whole signoff run of the top (``bcu_top-signoff-1.txt``) found no configuration for the top's clock-domain
crossings. The configuration now lists them (the three synchronizers, both resets in the functional mode, and
the configuration registers as static), and ``signoff run signoff/bcu_top.toml --only crossings`` then passed
6 of 6 items, with the static entry taken on its reason.

The whole signoff run ended with SIGNOFF FAIL after 54 minutes: 25 checks passed, DRC (3,247 s), LVS,
routing, drop and levels among them, and slack, electrical, clocks, crossings and record failed. The record
check fails because ``runs/signoff.csv`` has no row for the top yet.

Flat timing (``make flat-timing``) on the final netlists of both levels, 27 items passed and 5 failed::

    FAIL  func at SS: setup WNS -382.6 ps, TNS -27599.8 ps
    FAIL  func at SS: hold WNS -25.1 ps, TNS -1345.4 ps
    FAIL  func at FF: hold WNS -34.8 ps, TNS -3737.5 ps
    FAIL  shift at SS: hold WNS -15.8 ps, TNS -624.9 ps
    FAIL  shift at FF: hold WNS -34.8 ps, TNS -2438.4 ps
        -0.9 ps  slot[15].tile/correct.result[30]$_DFF_P_/CLK to slot[15].port.result[30]$_DFF_P_/D
       -28.3 ps  slot[11].tile/ring_node.out_data[38]$_DFF_P_/CLK to slot[12].tile/ring_node.out_data[38]$_DFF_P_/D

Not done in this pass: a second ECO round that completes, any change to the trunk's routing, and ``make
signoff`` end to end.
