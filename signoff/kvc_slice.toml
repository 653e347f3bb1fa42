# Sign-off of kvc_slice release 1.0, flat, in ASAP7: the layout as the flow builds it
include = ["signoff/kvc_slice.limits.toml", "signoff/kvc_slice.power.toml", "signoff/kvc_slice.common.toml"]
design = "design.json"

[files]
synth = "build/synth/kvc_slice.v"
def = "build/pnr/results/6_final.def"
gds = "build/pnr/results/6_final.gds"

# The project's own checks on the final layout, each shown to fail on a planted fault
[[fault]]
name = "chain_cell_skipped"
build = "python3 tests/cases/faults/skip_scan_cell.py build/pnr/results/6_final.v build/pnr/results/chains.json"
command = "python3 scripts/check_chains.py --netlist build/pnr/results/6_final.v --chains build/pnr/results/chains.json"
says = "FAIL chain 5"
needs = ["build/pnr/results/6_final.v", "build/pnr/results/chains.json"]

[[fault]]
name = "shift_cell_skipped"
build = "python3 tests/cases/faults/skip_scan_cell.py build/pnr/results/6_final.v build/pnr/results/chains.json"
command = "python3 scripts/scan_shift_sim.py --netlist build/pnr/results/6_final.v --chains build/pnr/results/chains.json --work build/fault-shift"
says = "FAIL flush chain 5"
needs = ["build/pnr/results/6_final.v", "build/pnr/results/chains.json"]

[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/pnr/results/6_final.def"
command = "tclsh scripts/vt_mix.tcl build/pnr/results/6_final.def 25"
says = "vt_mix: FAIL"
needs = ["build/pnr/results/6_final.def"]

[[fault]]
patch = "tests/cases/faults/rd_valid_unreset.patch"
command = "make reset-x-rtl"
says = "reset X check of rtl: FAIL"

[[fault]]
name = "chain_cells_swapped"
build = "python3 tests/cases/faults/swap_chain_cells.py build/pnr/results/6_final.v build/pnr/results/chains.json build/pnr/results/6_final.v"
command = "python3 scripts/chain_description.py --netlist build/pnr/results/6_final.v --def build/pnr/results/6_final.def --chains build/pnr/results/chains.json --out build/fault-chains/kvc_slice_chains.csv"
says = "FAIL chain 3"
needs = ["build/pnr/results/6_final.v", "build/pnr/results/6_final.def", "build/pnr/results/chains.json"]
