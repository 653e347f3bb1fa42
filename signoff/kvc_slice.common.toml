# Sign-off of kvc_slice: what releases 1.0 and 1.1 share. Each release's configuration includes
# this file with the specification's limits, and names its own netlist, layout and faults.

# Modes; the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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
built = "build/pnr/results/power_sources.toml"

# Outline at RTL freeze: the core is 240.624 x 150.39 um (1.6 to 1), sized for 53% utilization
[[goal]]
figure = "core_width_um"
min = 240.6
max = 240.7

[[goal]]
figure = "core_height_um"
min = 150.3
max = 150.4

[[goal]]
figure = "utilisation_pct"
min = 52.0
max = 54.0

# The project's own checks on the placement, which the ECO of release 1.1 leaves as it is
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
