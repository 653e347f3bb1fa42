# Pins of release 1.3's registers, clock gates and macros whose function the patch changes

# USER_BIST start code
u_tap_bridge.request$_*/D

# IDCODE version field, 1 to 2
u_tap.data_shift[28]$_*/D
u_tap.data_shift[29]$_*/D

# The macro enables held low in scan shift are not here: flow/eco_function.tcl gates them at each
# macro's own pins
