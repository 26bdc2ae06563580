# Release 1.1: release 1.0 with the functional ECO of the room check (doc/eco.rst)
include = ["signoff/dsrx.limits.toml", "signoff/dsrx_power.toml"]
name = "dsrx-eco"
design = "build/eco/source/design.json"

[vars]
layout = "build/eco/flow"
netlist = "build/eco/synth/dsrx.v"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed layout of release 1.0, which the chip has already placed"

[[mode]]
name = "func"
sdc = ["constraints/dsrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsrx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the ECO's new registers join them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "block reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_d2_n", "rst_d4_n"]
modes = ["func"]
reason = "divided-domain resets, synchronized on both edges in their own domain"

# The layout was made with the kit's own technology and cell LEFs, whose via rules the DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The extra rules run on one core for hours at this die size; a release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
