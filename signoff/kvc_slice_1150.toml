# Sign-off of kvc_slice release 1.5, flat, in ASAP7, at the 1.15 GHz grade: the layout that
# signoff/kvc_slice.toml signs off at 1.0 GHz, with the grade's period, port budgets, macro power
# and drop limit, and the bench, gate-level runs and workload at the grade's period.
include = ["signoff/kvc_slice_1150.limits.toml", "signoff/kvc_slice.power.toml", "signoff/kvc_slice_common.toml"]
name = "kvc_slice_1150-1.5"
design = "build/design_1150.json"
# The clocks check's constraint audit of one mode took 60 to 67 minutes on the 1.5 layout with
# both grades' runs side by side, against the tool's time-out of 60, so every time-out is doubled
patience = 2

# Targets of release 1.5 at 1.15 GHz, those of releases 1.3 and 1.4. The power bar is the energy a cycle of release 1.2's
# 80 mW target at 1.0 GHz, 80 x 1.15 = 92 mW.
[[goal]]
figure = "power_mw"
max = 92.0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["constraints/func_1150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1150.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_1150.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist_1150.sdc"]

