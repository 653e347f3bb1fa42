# Sign-off of kvc_slice release 1.5, flat, in ASAP7, at the 1.0 GHz grade. The same layout is signed
# off at the 1.15 GHz grade by signoff/kvc_slice_1150.toml.
include = ["signoff/kvc_slice.limits.toml", "signoff/kvc_slice.power.toml", "signoff/kvc_slice_common.toml"]
name = "kvc_slice-1.5"
design = "design.json"
# The clocks check's constraint audit of one mode took 60 to 67 minutes on the 1.5 layout with
# both grades' runs side by side, against the tool's time-out of 60, so every time-out is doubled
patience = 2

# Targets of release 1.5 at 1.0 GHz, those of releases 1.3 and 1.4
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Leakage at TT at most 10% above release 1.2's 1.460 mW (its record run)
[[goal]]
figure = "leakage_power_mw"
max = 1.606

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

