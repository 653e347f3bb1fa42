# Sign-off of kvc_slice release 1.1, the metal-only ECO on the routed 1.0 layout by which Update-DR
# of USER_BIST starts BIST from bit 23. The netlist is the patched RTL's, and [frozen] compares the
# ECO's layout with the 1.0 layout that the flow rebuilds.
include = ["signoff/kvc_slice.limits.toml", "signoff/kvc_slice.power.toml", "signoff/kvc_slice.common.toml"]
name = "kvc_slice-eco"
design = "$eco/design.json"

[vars]
eco = "build/eco"
layout = "build/eco/pnr/results"

[files]
synth = "$eco/synth/kvc_slice.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/pnr/results/6_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["_082928_"]
reason = "a metal-only ECO: input C of _082928_, the AND gate of the start condition, moves from the true data_shift[0] to the true data_shift[23], and every cell, fill and tap stays in place"

# Targets of the ECO: no cell added, removed, resized or moved, and only the two nets whose pins changed rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

# The project's own checks on the ECO's layout, each shown to fail on a planted fault
[[fault]]
name = "chain_cell_skipped"
build = "python3 tests/cases/faults/skip_scan_cell.py build/eco/pnr/results/6_final.v build/pnr/results/chains.json"
command = "python3 scripts/check_chains.py --netlist build/eco/pnr/results/6_final.v --chains build/pnr/results/chains.json"
says = "FAIL chain 5"
needs = ["build/eco/pnr/results/6_final.v", "build/pnr/results/chains.json"]

[[fault]]
name = "shift_cell_skipped"
build = "python3 tests/cases/faults/skip_scan_cell.py build/eco/pnr/results/6_final.v build/pnr/results/chains.json"
command = "python3 scripts/scan_shift_sim.py --netlist build/eco/pnr/results/6_final.v --chains build/pnr/results/chains.json --work build/fault-shift"
says = "FAIL flush chain 5"
needs = ["build/eco/pnr/results/6_final.v", "build/pnr/results/chains.json"]

[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/eco/pnr/results/6_final.def"
command = "tclsh scripts/vt_mix.tcl build/eco/pnr/results/6_final.def 25"
says = "vt_mix: FAIL"
needs = ["build/eco/pnr/results/6_final.def"]

[[fault]]
patch = "tests/cases/faults/rd_valid_unreset.patch"
command = "make eco-reset-x-rtl"
says = "reset X check of rtl: FAIL"

[[fault]]
name = "chain_cells_swapped"
build = "python3 tests/cases/faults/swap_chain_cells.py build/eco/pnr/results/6_final.v build/pnr/results/chains.json build/eco/pnr/results/6_final.v"
command = "python3 scripts/chain_description.py --netlist build/eco/pnr/results/6_final.v --def build/eco/pnr/results/6_final.def --chains build/pnr/results/chains.json --out build/fault-chains/kvc_slice_chains.csv"
says = "FAIL chain 3"
needs = ["build/eco/pnr/results/6_final.v", "build/eco/pnr/results/6_final.def", "build/pnr/results/chains.json"]

[[fault]]
name = "base_not_release_1_0"
build = "sed -i '1s/^/# changed\\n/' build/pnr/results/6_final.def"
command = "sha256sum --strict -c eco/release-1.0.sha256"
says = "FAILED"
needs = ["build/pnr/results/6_final.def", "build/pnr/results/6_final.gds"]
