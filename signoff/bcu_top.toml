include = ["signoff/bcu_top.limits.toml", "signoff/bcu_top.bumps.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["flow/bcu_top/bcu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bcu_top/bcu_top.sdc"]

[files]
synth = "build/bcu_top/results/asap7/bcu_top/base/1_2_yosys.v"
odb = "build/bcu_top/results/asap7/bcu_top/base/6_final.odb"
gds = "build/bcu_top/results/asap7/bcu_top/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "bcu_tile"
lef = "build/views/bcu_tile.lef"
gds = "build/views/bcu_tile.gds"
lib = { slow = "build/views/bcu_tile_ss.lib", typical = "build/views/bcu_tile_tt.lib", fast = "build/views/bcu_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after global placement"

# Clock-domain crossings of the functional mode. Shift mode bypasses the reset synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["ring_return.run", "sequencer.ack", "sequencer.const_error"]
reason = "CTRL.run into the core, and the core's acknowledge and STATUS.const_error into the ring, are levels held until the far side answers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.sync_stage1", "core_reset_sync.sync_stage2", "input_port_reset_sync.sync_stage1", "input_port_reset_sync.sync_stage2", "output_port_reset_sync.sync_stage1", "output_port_reset_sync.sync_stage2"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.sync_stage1", "ring_reset_sync.sync_stage2"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["ring_entry.recip[*].high", "ring_entry.recip[*].low", "ring_entry.constant_set", "ring_entry.last_limb"]
reason = "RECIP and JOB are written on the ring clock only while run and the acknowledge are both low, and the core reads them only after run has passed its synchronizer"
