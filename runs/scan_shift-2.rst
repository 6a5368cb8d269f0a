Scan shift simulation, run 2 (top after its clock tree run 6)
============================================================

We ran ``scripts/scan_shift.sh`` on the routed tile (``6_final.odb``) and the top after clock tree run 6
(``4_cts.odb``), with its gate copies, trunks and hold buffers. The top's build failed, since the trunk's
repeater nets had the names of their buffers, which Verilog does not allow in one module::

    %Error: build/scan_shift/top/netlist.v:118826:22: Unsupported in C: Instance has the same name as variable: 'clk_trunk_root_to_0_3_1'
    FAIL scan_shift top: tool: verilator stopped with status 1 (build/scan_shift/top/build.log)

The four nets were renamed with a ``_net`` suffix in a copy of the database (own script), and the trunk
script now names them so (``flow/bcu_top/pre_cts.tcl``). The ECO stage renames any net that has an
instance's name, so the top's routed databases built before the fix come out right. On the copy, every
chain passed::

    PASS scan_shift: 4 chains, 3804 shift cycles
    PASS scan_shift: 76 chains, 4356 shift cycles
    PASS scan_shift: tile and top, every chain

The chains are those of run 1: the top's ten core clock chains of 662 and 660 flops and two ring clock
chains, each tile's four chains of 375 and 570 flops, 7,821 scan flops in the top and 38,061 in the unit.
The top's eleven plain flops are now the first stages of the three data synchronizers and both stages of
four reset synchronizers, the two port synchronizers among them. The script took 9 minutes 51 s, 491 s of
it in building the top.
