# harq_combiner_eco4: sign-off configuration of ECO 4 on the release 1.4 database

include = "signoff/harq_combiner.limits.toml"
design = "build/eco4/design.json"

[files]
synth = "build/harq_combiner_eco4/synth.v"
def = "build/harq_combiner_eco4/6_final.def"
gds = "build/harq_combiner_eco4/6_final.gds"

# The start is the routed, filled database of release 1.4. ECO 4 is a
# metal-only change: every cell keeps its place, size and orientation, fill
# included. The router was held to M2 and M3, and its vias to V1 and V2; the
# pads of V1 lie on M1. Three of the nets that lose a pin (the two reset
# nets and a clock leaf of the modulo register) had wiring on M4 or M5, which
# goes with their old route, so V3 to M5 change as well and V5 is the lowest
# layer held.
[frozen]
start = "build/harq_combiner_eco3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["eco2_spare_c05_flop0"]
reason = "the spare flop that holds the abandon choice moves from a leaf of the modulo register's gated clock to a leaf of the descriptor unit's clock, the clock of the waiting flag beside it"

# The ECO's own targets, from the plan. The count takes only cells with a
# connected pin, so the revision's change from 0x03 to 0x0B reads as one cell
# added (eco2_revision_high3) and one removed (eco2_revision_low3), although
# both stand in the base layers of release 1.3. The seven spares used
# (eco2_spare_c05_flop0, inv0, inv1, inv2, ao320, ao321 and ao210) were
# connected before, to their cluster's tie nets and, for the flop, to a clock
# leaf. The plan reroutes 21 nets: 6 new, 9 that lose a pin and 6 that only
# gain a branch.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 21

# hand-off views of ECO 4, held to the ones rebuilt from its database
[[rebuilt]]
committed = "views/eco4/*.lef"
built = "build/views_eco4/*.lef"

[[rebuilt]]
committed = "views/eco4/*.lib"
built = "build/views_eco4/*.lib"

[[rebuilt]]
committed = "views/eco4/*.sdc"
built = "build/views_eco4/*.sdc"

# functional mode, the main one, with the patched crossing lists
[[mode]]
name = "func"
sdc = ["build/eco4/constraints/func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["build/eco4/constraints/shift.sdc"]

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

# inputs that the function never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 16 bits; write data above bit 15 is ignored"

[[allow]]
what = "unread_input"
names = ["desc_data[31]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the TRP index does not change how a repetition is combined, and descriptor bits 34 to 63 are reserved and ignored"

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

# handshake requests, acknowledges and status levels into two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req_flag", "u_core_ctrl.ack_flag", "u_core_ctrl.snap_req_flag", "u_apb_regs.snap_ack_flag",
        "u_apb_regs.config_valid", "u_core_ctrl.core_ready_flag", "u_core_ctrl.block_open_level",
        "u_core_ctrl.readout_level", "u_core_ctrl.pending_level"]
reason = "four-phase request and acknowledge of the configuration and snapshot handshakes, and quasi-static status levels"

# committed configuration, held while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed_bg", "u_apb_regs.committed_zc", "u_apb_regs.committed_ncb", "u_apb_regs.committed_fs",
        "u_apb_regs.committed_fe"]
reason = "the committed copy changes only on an accepted commit, never while a request is up, and the core copies it on the synchronized rising request"

# event and counter snapshot, held while the snapshot request is up
[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.snapshot_events", "u_core_ctrl.snapshot_blocks", "u_core_ctrl.snapshot_reps",
        "u_core_ctrl.snapshot_latency"]
reason = "the snapshot registers are loaded before the request rises and held until it falls; the APB side reads them on the synchronized rising request"

# IR drop is fed from the bump array that the block expects above it (the
# specification's integration notes, Power): bumps at 40 um in rows 40 um
# apart, the rows alternating VSS and VDD, centred on the die. In each row the
# bumps stand 40 um apart from the westmost M9 strap of the row's net, which
# puts VSS bumps over x = 5.16 + 40i um and VDD bumps over x = 15.16 + 40i um.
# The specification fixes the pitch, not this phase, which is the sign-off's
# assumption. A bump lands on its strap over 16 um, given as five points along
# the strap, 4 um apart. VDD has two rows and VSS three, so VDD is the rail
# farther from its bumps.
# Written by signoff/bump_sources.py from the final DEF; do not edit by hand.
[power]
# VDD: 2 row(s) of 5 bumps, 50 points
sources.VDD = [
    ["M9", 15.16, 64.185], ["M9", 15.16, 68.185], ["M9", 15.16, 72.185], ["M9", 15.16, 76.185],
    ["M9", 15.16, 80.185], ["M9", 55.16, 64.185], ["M9", 55.16, 68.185], ["M9", 55.16, 72.185],
    ["M9", 55.16, 76.185], ["M9", 55.16, 80.185], ["M9", 95.16, 64.185], ["M9", 95.16, 68.185],
    ["M9", 95.16, 72.185], ["M9", 95.16, 76.185], ["M9", 95.16, 80.185], ["M9", 135.16, 64.185],
    ["M9", 135.16, 68.185], ["M9", 135.16, 72.185], ["M9", 135.16, 76.185], ["M9", 135.16, 80.185],
    ["M9", 175.16, 64.185], ["M9", 175.16, 68.185], ["M9", 175.16, 72.185], ["M9", 175.16, 76.185],
    ["M9", 175.16, 80.185], ["M9", 15.16, 144.185], ["M9", 15.16, 148.185], ["M9", 15.16, 152.185],
    ["M9", 15.16, 156.185], ["M9", 15.16, 160.185], ["M9", 55.16, 144.185], ["M9", 55.16, 148.185],
    ["M9", 55.16, 152.185], ["M9", 55.16, 156.185], ["M9", 55.16, 160.185], ["M9", 95.16, 144.185],
    ["M9", 95.16, 148.185], ["M9", 95.16, 152.185], ["M9", 95.16, 156.185], ["M9", 95.16, 160.185],
    ["M9", 135.16, 144.185], ["M9", 135.16, 148.185], ["M9", 135.16, 152.185], ["M9", 135.16, 156.185],
    ["M9", 135.16, 160.185], ["M9", 175.16, 144.185], ["M9", 175.16, 148.185], ["M9", 175.16, 152.185],
    ["M9", 175.16, 156.185], ["M9", 175.16, 160.185],
]
# VSS: 3 row(s) of 6 bumps, 90 points
sources.VSS = [
    ["M9", 5.16, 24.185], ["M9", 5.16, 28.185], ["M9", 5.16, 32.185], ["M9", 5.16, 36.185],
    ["M9", 5.16, 40.185], ["M9", 45.16, 24.185], ["M9", 45.16, 28.185], ["M9", 45.16, 32.185],
    ["M9", 45.16, 36.185], ["M9", 45.16, 40.185], ["M9", 85.16, 24.185], ["M9", 85.16, 28.185],
    ["M9", 85.16, 32.185], ["M9", 85.16, 36.185], ["M9", 85.16, 40.185], ["M9", 125.16, 24.185],
    ["M9", 125.16, 28.185], ["M9", 125.16, 32.185], ["M9", 125.16, 36.185], ["M9", 125.16, 40.185],
    ["M9", 165.16, 24.185], ["M9", 165.16, 28.185], ["M9", 165.16, 32.185], ["M9", 165.16, 36.185],
    ["M9", 165.16, 40.185], ["M9", 205.16, 24.185], ["M9", 205.16, 28.185], ["M9", 205.16, 32.185],
    ["M9", 205.16, 36.185], ["M9", 205.16, 40.185], ["M9", 5.16, 104.185], ["M9", 5.16, 108.185],
    ["M9", 5.16, 112.185], ["M9", 5.16, 116.185], ["M9", 5.16, 120.185], ["M9", 45.16, 104.185],
    ["M9", 45.16, 108.185], ["M9", 45.16, 112.185], ["M9", 45.16, 116.185], ["M9", 45.16, 120.185],
    ["M9", 85.16, 104.185], ["M9", 85.16, 108.185], ["M9", 85.16, 112.185], ["M9", 85.16, 116.185],
    ["M9", 85.16, 120.185], ["M9", 125.16, 104.185], ["M9", 125.16, 108.185], ["M9", 125.16, 112.185],
    ["M9", 125.16, 116.185], ["M9", 125.16, 120.185], ["M9", 165.16, 104.185], ["M9", 165.16, 108.185],
    ["M9", 165.16, 112.185], ["M9", 165.16, 116.185], ["M9", 165.16, 120.185], ["M9", 205.16, 104.185],
    ["M9", 205.16, 108.185], ["M9", 205.16, 112.185], ["M9", 205.16, 116.185], ["M9", 205.16, 120.185],
    ["M9", 5.16, 184.185], ["M9", 5.16, 188.185], ["M9", 5.16, 192.185], ["M9", 5.16, 196.185],
    ["M9", 5.16, 200.185], ["M9", 45.16, 184.185], ["M9", 45.16, 188.185], ["M9", 45.16, 192.185],
    ["M9", 45.16, 196.185], ["M9", 45.16, 200.185], ["M9", 85.16, 184.185], ["M9", 85.16, 188.185],
    ["M9", 85.16, 192.185], ["M9", 85.16, 196.185], ["M9", 85.16, 200.185], ["M9", 125.16, 184.185],
    ["M9", 125.16, 188.185], ["M9", 125.16, 192.185], ["M9", 125.16, 196.185], ["M9", 125.16, 200.185],
    ["M9", 165.16, 184.185], ["M9", 165.16, 188.185], ["M9", 165.16, 192.185], ["M9", 165.16, 196.185],
    ["M9", 165.16, 200.185], ["M9", 205.16, 184.185], ["M9", 205.16, 188.185], ["M9", 205.16, 192.185],
    ["M9", 205.16, 196.185], ["M9", 205.16, 200.185],
]
