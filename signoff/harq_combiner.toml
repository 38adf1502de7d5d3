# harq_combiner: sign-off configuration of the implementation

include = "signoff/harq_combiner.limits.toml"
design = "design.json"

[files]
synth = "build/harq_combiner/synth.v"
def = "build/harq_combiner/6_final.def"
gds = "build/harq_combiner/6_final.gds"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# project plain-write model; the kit's model ORs writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# raw reset pins into their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

# scan mode hands the resets to the raw pins around the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode selects the raw reset pins in scan test; the tester holds them steady while it shifts"

# configuration request and acknowledge of the four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_core_ctrl.cfg_ack"]
reason = "four-phase request and acknowledge between the APB and core domains"

# committed configuration, held while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_bg", "u_apb_regs.cfg_zc", "u_apb_regs.cfg_ncb", "u_apb_regs.cfg_fs", "u_apb_regs.cfg_fe"]
reason = "the committed copy changes only on an accepted commit and is copied on the synchronized rising request"

# event and counter snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.snap_req", "u_apb_regs.snap_ack"]
reason = "four-phase request and acknowledge of the event and counter snapshot"

# snapshot data, held while the snapshot request is up
[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.snap_events", "u_core_ctrl.snap_blocks", "u_core_ctrl.snap_reps"]
reason = "held snapshot registers, read on the synchronized rising snapshot request"

# status levels and the valid flag
[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.status_core_ready", "u_core_ctrl.status_block_open", "u_core_ctrl.status_readout", "u_core_ctrl.status_pending_waiting", "u_apb_regs.cfg_valid"]
reason = "quasi-static status levels through two-flop synchronizers"
