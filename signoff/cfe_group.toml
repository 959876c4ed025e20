include = "signoff/cfe_group.limits.toml"
design = "designs/cfe_group.json"

[files]
synth = "build/cfe_group/synth.v"
odb = "build/cfe_group/final.odb"
gds = "build/cfe_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfe_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_group.shift.sdc"]

# port budgets: registered ports take half the period on each side
[[timing.port]]
name = ["adc_data*", "smp_run", "smp_time*", "smp_ped_req", "reg_valid", "reg_addr*", "reg_data*", "hit_ready"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["hit_valid", "hit_record", "hit_data*", "hit_wm*", "ped_req"]
modes = ["func"]
output_pct = [0.0, 50.0]

# resets released by the top's synchronizers; the top's share of the core reset cycle
[[timing.port]]
name = ["core_rst_n", "smp_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

# test access, 40% of the chain's clock in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["sample_fifo.write_gray", "sample_fifo.read_gray"]
reason = "gray-coded fifo pointers, one bit changes per step, three stages each"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_sync.d"]
reason = "pedestal acknowledge toggle from the sample side, held until the next request"

[[crossing]]
scheme = "qualified"
from = ["sample_fifo.rows"]
gated_by = ["sample_fifo.write_gray"]
reason = "fifo words are read only behind the synchronized write pointer, which passes them after they settle"

[[crossing]]
scheme = "other"
from = ["capture.pedestal_transfer"]
reason = "the transfer copy changes only with the request toggle and is held until the acknowledge returns; the sample side loads it on the toggle, which the group clock unit synchronizes on the free-running sample clock, so its qualifier lies outside the partition"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["sample_fifo.write_peer_sync.stage1_reg"]
modes = ["func"]
reason = "the core reset reaches the sample side only through the fifo's peer synchronizer"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["sample_fifo.read_peer_sync.stage1_reg"]
modes = ["func"]
reason = "the group reset reaches the core side only through the fifo's peer synchronizer, with which synthesis merges the equal sample reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "in test mode the top drives both resets from its ports through the bypass muxes, and they are held inactive while the chains shift"

# structure
[[allow]]
what = "constant_output"
names = ["hit_data[47]", "hit_data[46]"]
reason = "channels 0 to 5 leave the two top bits of the record's channel field at 0; the top fills them with the group"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer of its own, its resets arrive from the top already bypassed in test mode"
