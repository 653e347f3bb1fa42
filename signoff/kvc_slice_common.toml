# Sign-off of kvc_slice release 1.5, flat, in ASAP7: what the configurations of both speed grades
# share. Each grade's configuration includes this file with the specification's limits of its own
# name, and names its modes and its goals.

[vars]
layout = "build/pnr/results"
start = "build/release-1.3/src/build/pnr/results"

[files]
synth = "build/synth/kvc_slice.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# A new layout with the ports, pins and outline of releases 1.3 and 1.4, which make rebuilds from
# the 1.3 release commit
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is laid out again from its RTL and drops in for 1.3 and 1.4 at the ports, pins and outline; its placement and clock tree are new"

# SRAM macros, simulated by our own models, because the kit's OR each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/kvc_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/kvc_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/kvc_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock or clock-gate branch to another"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "asynchronous core reset, taken only by the two-flop synchronizer in kvc_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset: it clears the TAP flops asynchronously and is released while TMS holds the controller in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_bridge.request$_*_"]
reason = "BIST start request from TCK, a level held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_bridge.acknowledge$_*_", "u_mbist.busy$_*_", "u_mbist.done$_*_", "u_write_ingress.protocol_errors*"]
reason = "acknowledge, busy, done and the sticky protocol-error flags into TCK, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result_*"]
reason = "BIST result fields, held still from before done rises and read by TCK only while the synchronized done flag is high"

# The power grid's bump sources in signoff/kvc_slice.power.toml come from the layout
[[rebuilt]]
committed = "signoff/kvc_slice.power.toml"
built = "$layout/power_sources.toml"

# Outline at RTL freeze: the core is 240.624 x 150.39 um (1.6 to 1), sized for 53% utilization
[[goal]]
figure = "core_width_um"
min = 240.6
max = 240.7

[[goal]]
figure = "core_height_um"
min = 150.3
max = 150.4

# The layout may fill up to 55% of the fixed core with the repair that 869 ps asks, its spares
# included
[[goal]]
figure = "utilisation_pct"
min = 52.0
max = 55.0

# The project's own checks on the placement
[[fault]]
patch = "tests/cases/faults/outline_target.patch"
command = "env CHECK_DEF=build/pnr/results/4_3_place.def CHECK_REPORT=build/fault-floorplan.rpt openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL outline"
needs = ["build/pnr/results/4_3_place.def"]

[[fault]]
patch = "tests/cases/faults/utilization_target.patch"
command = "env CHECK_DEF=build/pnr/results/4_3_place.def CHECK_REPORT=build/fault-floorplan.rpt openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL utilization"
needs = ["build/pnr/results/4_3_place.def"]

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
name = "chain_cells_swapped"
build = "python3 tests/cases/faults/swap_chain_cells.py build/pnr/results/6_final.v build/pnr/results/chains.json build/pnr/results/6_final.v"
command = "python3 scripts/chain_description.py --netlist build/pnr/results/6_final.v --def build/pnr/results/6_final.def --chains build/pnr/results/chains.json --out build/fault-chains/kvc_slice_chains.csv"
says = "FAIL chain 3"
needs = ["build/pnr/results/6_final.v", "build/pnr/results/6_final.def", "build/pnr/results/chains.json"]

[[fault]]
name = "start_not_release_1_3"
build = "sed -i '1s/^/# changed\\n/' build/release-1.3/src/build/pnr/results/6_final.def"
command = "make release-1.3-check"
says = "FAILED"
needs = ["build/release-1.3/src/build/pnr/results/6_final.def", "build/release-1.3/src/build/pnr/results/6_final.gds"]

[[fault]]
patch = "tests/cases/faults/rd_valid_unreset.patch"
command = "make reset-x-rtl"
says = "reset X check of rtl: FAIL"

[[fault]]
name = "spare_group_removed"
build = "python3 tests/cases/faults/remove_spare_group.py build/pnr/results/6_final.def build/pnr/results/6_final.def"
command = "python3 scripts/check_spares.py --def build/pnr/results/6_final.def"
says = "check_spares: FAIL"
needs = ["build/pnr/results/6_final.def"]
