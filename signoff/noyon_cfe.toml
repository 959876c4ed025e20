include = "signoff/noyon_cfe.limits.toml"
design = "designs/noyon_cfe.json"
patience = 3

# the layout's folder; a trial layout is judged with -D layout=FOLDER
[vars]
layout = "build/noyon_cfe"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/noyon_cfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noyon_cfe.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "cfe_group"
lef = "build/cfe_group/cfe_group.lef"
gds = "build/cfe_group/final.gds"
lib = { slow = "build/cfe_group/cfe_group_slow.lib", typical = "build/cfe_group/cfe_group_typ.lib", fast = "build/cfe_group/cfe_group_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow of each level"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["group_clock[*].unit.clock_toggle", "group_clock[*].unit.time_reset_toggle", "group_clock[*].unit.run_state"]
reason = "each group's clock toggle, applied time-counter resets and run state reach the core as single-bit levels and toggles"

[[crossing]]
scheme = "synchroniser"
from = ["group_clock[*].unit.run_stop"]
reason = "each group's run level is a single bit held from one stop or restart command to the next, so the unit takes it however long the ADC holds the sample clock"

[[crossing]]
scheme = "synchroniser"
from = ["group_clock[0].unit.time_pulse", "group_clock[0].unit.time_orbit"]
reason = "the time-counter reset is a level held for 4 cfg cycles, and its orbit settles a cfg cycle before it rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.write_fifo.write_gray", "u_config.write_fifo.read_gray"]
reason = "gray-coded pointers of the config fifo, one bit changes per step, three stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_group*.ped_req"]
reason = "pedestal request toggle from each partition, synchronized on the free-running sample clock so that it waits out a stop"

[[crossing]]
scheme = "qualified"
from = ["u_config.write_fifo.rows"]
gated_by = ["u_config.write_fifo.write_gray"]
reason = "config fifo words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["group_clock[*].unit.time_reset_orbit"]
gated_by = ["group_clock[*].unit.time_reset_toggle"]
reason = "the orbit of the last time-counter load is held from the load to the next one, and the core samples it only after the synchronized toggle"

[[crossing]]
scheme = "static"
from = ["u_group*.hit_data[46]", "u_group*.hit_data[47]"]
reason = "each partition ties the two top bits of the record's channel field to 0, the top fills them with the group"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "smp_rst_n*"]
to = ["core_reset_sync.*", "u_config.reset_sync.*", "u_config.run_command[*].group_reset_sync.*", "group_clock[*].unit.group_reset_sync.*", "group_clock[*].unit.partition_reset_sync.*"]
modes = ["func"]
reason = "every reset port asserts asynchronously and is released by its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["group_clock[*].unit.group_reset_sync.stage2_reg", "u_config.reset_sync.stage2_reg", "core_reset_sync.stage2_reg"]
to = ["u_control.group_sync.*", "u_config.write_fifo.read_peer_sync.*", "u_config.write_fifo.write_peer_sync.*"]
modes = ["func"]
reason = "a synchronized reset reaches the far side of its crossing only through that side's own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_reset_sync.stage2_reg", "group_clock[*].unit.partition_reset_sync.stage2_reg"]
to = ["u_group*.core_rst_n", "u_group*.smp_rst_n"]
modes = ["func"]
reason = "the partition's reset pins also feed its own fifo peer synchronizers on the other clock, which the partition's own crossing check covers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "smp_rst_n*"]
modes = ["shift"]
reason = "in test mode every reset comes straight from its port through the bypass muxes, and the resets are held inactive while the chains shift"
