=====================
kvc_slice release 1.0
=====================

Release 1.0 of ``kvc_slice`` is the layout built by the scripts of commit ``12db949`` from a
clean build folder. The sign-off command passed it whole in all four modes at SS and FF (SIGNOFF
PASS, commit ``5c06492``). The run is recorded in ``runs/signoff.csv`` and written up in
``runs/005-release-signoff.rst``. The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit ``c2e6b4d``, rebuilt every view from the committed files and also gave SIGNOFF
PASS, with nothing open and the figures within the record's bounds.

Views
=====

``make handoff`` builds the views into ``build/handoff/``, and ``make signoff`` renews its list,
``views.txt``, with the verdict of the run. The list gives each file's size and SHA-256.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
   * - GDS, with fill cells and taps
     - ``kvc_slice.gds``
     - 105,085,016
   * - LEF abstract
     - ``kvc_slice.lef``
     - 2,191,524
   * - Liberty at SS, TT and FF, each written with one corner loaded
     - ``kvc_slice_slow.lib``, ``kvc_slice_typical.lib``, ``kvc_slice_fast.lib``
     - 7,078,889, 6,982,272, 6,993,722
   * - final netlist, scan stitched
     - ``kvc_slice.v``
     - 8,671,760
   * - SPEF, one extraction under each corner's name
     - ``kvc_slice_slow.spef`` and the others
     - 109,368,773 each
   * - SDC for each mode
     - ``kvc_slice_func.sdc``, ``kvc_slice_shift.sdc``, ``kvc_slice_capture.sdc``,
       ``kvc_slice_bist.sdc``
     - about 1,280,000 each
   * - scan chain description
     - ``kvc_slice_chains.csv``
     - 2,326,996

``doc/integration.rst`` says what each view leaves out, and ``doc/test.rst`` how to use the
chain description, the TAP and BIST.

Main figures
============

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, hold slack at FF (all four modes)
     - +51.2 ps, +10.9 ps
   * - clock-pin slew at TT, clk port registers from the mean at SS
     - 42.7 ps, 27.1 ps
   * - cells at synthesis, placed
     - 49,687, 64,313
   * - die, core, utilization
     - 244.94 x 154.71 um (37,895 um2), 240.62 x 150.39 um, 52.9%
   * - throughput on each port, pass-through latency, read after write
     - 250 vectors per 1,000 cycles, 2 cycles, 4 cycles
   * - BIST run
     - 11,271 cycles
   * - scan
     - 16 chains of 1,046 or 1,047 cells, 42 lockup latches
   * - static drop, VDD and VSS
     - 1.46%, 1.31%
   * - power at TT on the workload
     - 98.1 mW, 65.2 mW of it in the SRAMs
   * - SLVT share
     - 3.3%

Known limits
============

- The kit's SRAMs have only a typical timing and power view and no layout. Every path through an
  SRAM is timed with typical data at SS and FF (with twice the logic's derate), and the block's
  power and static drop rest on the SRAM power that the specification gives. The SRAMs stand in
  the GDS as empty cells of their LEF's size, and LVS takes them as their LEF pins.
- DRC runs the flow's deck on windows that the sign-off command draws, 80 of the 400 windows of
  10 um in each run. The record run and four more draws (``--seed`` 2 to 5) passed, but draws
  may overlap, so the whole die has not been checked.
- The Liberty's clock-to-output arcs carry no on-chip derate, so the chip must derate the
  block's cells as it derates its own (``doc/integration.rst``).
- Two mutants of the sign-off's draw survive (12 and 92). Both change only outputs that the
  interface leaves free, as ``doc/test.rst`` explains.
- A USER_BIST scan must shift exactly 24 bits. A shorter one writes back a captured bit, and after
  a fail that starts a new run (``doc/interface.rst``).
- The TAP serves this block's test alone. It has IDCODE, BYPASS and USER_BIST but no boundary
  register, and its IDCODE's manufacturer field is 0 until the chip team sets it.
