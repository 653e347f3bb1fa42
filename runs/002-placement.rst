================================
002: first placement at 32 lanes
================================

``make place`` on the 32-lane netlist: floorplan sized from the netlist, scan swap, grid,
timing-driven global placement, scan stitch, detailed placement and repair, 50 s on four
threads.

::

  worst setup slack    52.5 ps (target at placement: -50 ps or better)
  total negative slack 0.0 ps
  utilization          51.16% (cells, taps and macros over the core)
  PASS chains       16 chains of 1046 to 1047 cells, 16749 in all
  vt_mix: PASS SLVT 5.6% is within 25.0%

The outline is 240.62 x 150.39 um of core, computed from the scan-swapped cell area with a 12%
allowance for the clock tree and hold buffers. The drop on the floorplan, with the macros at
the specification's figures and the cells sharing the rest of an assumed 80 mW by area, was
0.87% on VDD and 1.04% on VSS against 2.4%.

The first stitch ended 13 of the 16 chains on data flops without reset, so ``scan_out`` was
unknown after reset in functional use and the four-state reset check failed on the placed
netlist. The stitch now puts an AND gate with ``test_mode`` at each chain's end, which keeps
``scan_out`` at 0 outside test mode as the RTL does, and the check passes.

Not run yet: clock tree, routing and the sign-off command's layout and timing checks.
