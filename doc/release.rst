==================
kvc_slice releases
==================

Release 1.5
===========

Release 1.5 takes a USER_BIST start at the falling edge of TCK in Update-DR, where IEEE 1149.1
updates a data register, so BIST starts while TCK is stopped there. It is laid out again from its
RTL, with the outline, ports, pins and pin order of 1.3 and 1.4, so it drops in for 1.4 at the
pins. Its placement, clock tree and chain description are new.

Changes
-------

- The bridge's start request is a falling-edge flop. With ``clk`` running and the core out of
  reset, both readies fall within 5 ``clk`` cycles after the falling edge of TCK in Update-DR
  (4 in simulation), whatever TCK does afterwards. In 1.4 the start waited for the rising edge
  that leaves Update-DR.
- A status read gives pass at the Capture-DR that ends 567 TCK cycles after the rising edge into
  Update-DR of the start scan, at 1.0 GHz with TCK at 20 ns (a wait of 563 cycles in
  Run-Test/Idle), as in 1.4.
- The 1.4 changes are folded into ``rtl/`` and ``tb/``, the layout is built from synthesis, and
  the spare groups are placed at the start of the clock tree stage. The 1.4 ECO's scripts and
  patches are outside the build and run at ``721d2b7``.
- The hand-off set carries each mode's SDC at each grade (``kvc_slice_MODE_1000.sdc`` and
  ``kvc_slice_MODE_1150.sdc``), each written in a session of its own mode, and ``views.txt``
  names the grade of each file.
- The bench has ``tap_stop``, a start scan that stops TCK after the falling edge in Update-DR.
- The specification corrects which vectors and responses a core reset drops, and states the
  capture delay of a change in the core, what BIST keeps, the pass-through data while
  ``pt_in_valid`` is low, when the readies are high, where a start's idle judgment is made and
  bit 15 of a configuration packet.
- The Liberty check drives each input with a ramp of the slew that its driving cell gives it,
  the one drive a view can carry at its pin. All 62,184 figures of the 1.5 views agree within
  1.0 ps. Behind a real driver on ``clk`` the views place the clock 1 to 4 ps late (integration
  notes, driving the clock pin).

The recorded whole runs at ``a0767ad``, with ``patience = 2``, gave SIGNOFF PASS at both grades,
31 checks each (``runs/011-whole-signoff.rst``). The release run from a fresh clone has not been
made.

Figures against 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (``4f51c0e``)
     - 1.5 at 1.0 GHz
     - 1.5 at 1.15 GHz
   * - setup at SS, hold at FF
     - +102.1 / +29.1 ps, +12.3 ps
     - +119.7 ps, +14.1 ps
     - +32.9 ps, +14.1 ps
   * - power at TT on the workload
     - 79.52 / 91.22 mW
     - 78.75 mW
     - 90.33 mW
   * - clock tree, registers, combinational cells
     -
     - 5.19, 10.63, 13.64 mW
     - 5.96, 12.23, 15.69 mW
   * - leakage at TT, at SS
     - 1.474, 1.883 mW
     - 1.479, 1.911 mW
     - the same layout
   * - static drop (worst rail)
     - 1.31% / 1.50%
     - 1.23%
     - 1.41%
   * - cells at synthesis, placed cells, utilization
     - 50,648, 70,485, 54.0%
     - 50,644, 72,114, 54.3%
     - the same layout
   * - SLVT cells, spare reach
     - 2,866 (4.1%), 27.89 um
     - 3,297 (4.6%), 27.54 um
     - the same layout
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Open in 1.5
-----------

These are rows of ``signoff/pending``, each with its figure:

- The release run from a fresh clone has not been made (above).
- Mutants 13 and 94 of the sign-off's draw survive. They change only what the interface leaves
  free (test description, mutants the testbench can't catch).
- ``scan_en`` reaches the macro enable gates untimed, since case analysis holds it in every
  mode; the specification has it change only while the clocks are low.
- The SRAMs have typical-only timing and power views and no layout, so their 56.45 mW of
  90.33 mW at 1.15 GHz (49.29 of 78.75 mW at 1.0 GHz) is an estimate.
- DRC runs in the sign-off's sampled windows; the router and ``check_drc`` found no violation on
  the whole die.
- Shift power barely moves from 1.3 (12.128 to 12.022 mW at TT), since the SRAM Liberty
  charges every clock edge alike.
- The three SRAM wrappers repeat their collar code.

Release 1.4
===========

Release 1.4 changes the test access of release 1.3 as a functional ECO on the routed 1.3 layout,
so the outline, ports, pins, clock tree and every 1.3 cell's place are as in 1.3, and it drops
in for 1.3. Timing closure at both grades is kept, and both configurations sign off the ECO's
layout with ``[frozen]`` tables that start from the rebuilt 1.3 layout.

Changes
-------

- USER_BIST starts BIST only on the start code ``1011`` in bits 23 to 20 (start word
  ``0xB00000``). A constant fill of any length, a read of the status and a scan of fewer than
  four bits never start it, so an undriven ``tdi`` is safe.
- The IDCODE is ``0x24B56001``, version 2, so a test program can tell 1.4 from 1.0 to 1.3.
- While ``scan_en`` is high no macro sees a clock edge with ``ce_in`` or ``we_in`` high, so scan
  shift no longer reads or writes the SRAMs.
- The specification defines a Test-Logic-Reset by TMS with a start pending (the start is taken
  once), and what ``trst_n`` does to a start the core has not taken (it drops it).
- 54 groups of RVT spare cells, each within 30 um of every point of the standard-cell area, for
  later metal-only changes (integration notes, spare cells).
- The Liberty views' clock-to-output and clock tree arcs carry the block's on-chip derates, as
  their setup and hold arcs did, so the chip applies no derate to the block.
- The RTL and bench changes are patches in ``eco/`` that make applies to a copy of the 1.3
  sources. ``make signoff`` rebuilds 1.3 from its release commit (``make release-1.3``, held to
  ``signoff/release-1.3.sha256``), synthesizes the patched RTL, runs the ECO stage, fill, GDS and
  views, and signs off both grades.

The plan's ECO section gives the method, the design review the findings that shaped it, and
``runs/009-functional-eco.rst`` the trials and the recorded runs. The recorded runs at commit
``4f51c0e`` gave SIGNOFF PASS at both grades. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``721d2b7``, gave SIGNOFF PASS with release
true at both grades, on the same DEF and GDS, with the project's checks passing beside and after
it. That commit adds ``make scan-quiet-proof`` to the project's checks, which proves on the final
netlist that every macro enable is 0 while ``scan_en`` is high.

Open in 1.4
-----------

These are rows of ``signoff/pending``, each with its figure:

- Mutants 13 and 94 of the sign-off's draw survive (29 of 30 and 19 of 20 are caught). They
  change only what the interface leaves free (test description, mutants the testbench can't
  catch).
- ``scan_en`` reaches the 33 gates at the macro pins untimed, since case analysis holds it in
  every mode; the specification has it change only while the clocks are low.
- The SRAMs have typical-only timing and power views and no layout, so their 56.45 mW of
  91.22 mW at 1.15 GHz (49.29 of 79.52 mW at 1.0 GHz) is an estimate.
- DRC runs in the sign-off's sampled windows; the router and ``check_drc`` found no violation on
  the whole die.
- Shift power moves only from 12.128 to 12.093 mW at TT, since the SRAM Liberty charges every
  clock edge alike.
- The three SRAM wrappers repeat their collar code.

Release 1.3
===========

Release 1.3 is one layout of release 1.2's function, signed off at two speed grades: 1.15 GHz
(869 ps, ``signoff/kvc_slice_1150.toml``) and 1.0 GHz (``signoff/kvc_slice.toml``). It has 1.2's
outline, ports, pins and pin order, so it drops in for 1.2 (see the integration notes), and every
port, latency and the test behaviour are as in 1.2.

Changes
-------

- Synthesis and every layout stage work to the 1.15 GHz constraints (``constraints/*_1150.sdc``).
  The constraints of both grades share one body per mode, and differ only in the period, the
  port budgets and the bound on crossings and asynchronous inputs.
- The quantizer forms the last two levels of each group maximum with six compares side by side
  and a one-hot select, so one level of compare stands before the top's fan-out to the lanes.
  The unit is proved equal to 1.2's (``make quantizer-equiv``).
- After its repair rounds, the ECO stage turns every SLVT cell with slack to spare into its LVT
  twin, and every such LVT cell into its RVT twin, which keeps the repair for 869 ps within the
  leakage and power budgets.
- Routing runs on four threads, and the floorplan takes its pins from a table traced from the
  1.2 layout (the same pins as 1.1's).
- ``make signoff`` rebuilds 1.2 from its release commit as the start of both ``[frozen]`` tables,
  and runs both configurations side by side.

The speed plan, its review and the trials are in the plan and the design review, and the runs in
``runs/008-speed-grade.rst``. The recorded runs at commit ``1e3e02b`` gave SIGNOFF PASS at both
grades. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` in a clone of commit ``a80dd01``, gave SIGNOFF PASS with release true
at both grades.

Figures against 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (``0a873f9``)
     - 1.3 at 1.0 GHz
     - 1.3 at 1.15 GHz
   * - setup at SS, hold at FF
     - +50.2, +16.1 ps (-80.8 ps at 869 ps)
     - +102.1, +12.3 ps
     - +29.1, +12.3 ps
   * - power at TT on the workload
     - 78.02 mW
     - 79.58 mW
     - 91.29 mW
   * - macros (Liberty and the specification's figure)
     - 49.29 mW
     - 49.29 mW
     - 56.45 mW
   * - clock tree, registers, combinational cells
     - 5.23, 10.82, 12.68 mW
     - 5.80, 10.70, 13.79 mW
     - 6.67, 12.31, 15.86 mW
   * - leakage at TT, at SS
     - 1.460, 1.787 mW
     - 1.487, 1.958 mW
     - the same layout
   * - clock-pin slew at TT, clk port registers from the mean at SS
     - 29.3, 15.9 ps
     - 35.5, 39.0 ps
     - 35.5, 39.0 (limit 43.5 at 869 ps) ps
   * - static drop VDD, VSS
     - 1.30%, 1.08%
     - 1.31% VDD, 1.10% VSS
     - 1.50% VDD, 1.26% VSS
   * - cells at synthesis, placed cells, utilization
     - 51,704, 68,381, 53.4%
     - 50,542, 69,766, 53.8%
     - the same layout
   * - Vt mix (RVT, LVT, SLVT cells), chains
     - 57,468, 8,991, 1,922 (2.8%); 1,047 to 1,048 cells
     - 55,851, 9,881, 4,034 (5.8%); 1,047 to 1,048 cells
     - the same layout
   * - mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Known limits
------------

- The SRAMs have only typical views, so their paths, power and drop are estimates, as in 1.2.
- The margins are thin: leakage at SS is 1.958 mW on the workload's activity against 1.966, and
  power at 1.0 GHz 79.58 mW against 80.0.
- The other limits of 1.2 below still hold.

Release 1.2
===========

Release 1.2 is a new layout of release 1.1's function that takes 78.0 mW on the peak workload at
TT, against 98.1 mW, with the same outline, ports and pins. It drops in for 1.1 (see the
integration notes), and every port and the test behaviour are as in 1.1.

Changes
-------

- Each SRAM wrapper clocks its macro through a clock gate enabled by the macro's own ``ce_in``
  after the BIST select, so a macro is clocked only in cycles in which it works. The Liberty
  power of the eleven macros fell from 31.2 to 15.3 mW.
- The capture register of each wrapper loads only in the cycle after a read, the BIST
  expected-word registers only around a compare, and the store's high-half hold register and the
  write ingress's rest register only on their loads, each through its own gate.
- The clock tree stage swaps each macro's gate for an LVT ICGx5, places it at the macro's clock
  pin, and trims the branch to within one buffer of 20 ps ahead of the macro's writers.
- The floorplan takes the outline of RTL freeze and every pin from a table traced from the 1.1
  layout, and the ECO stage repairs to 25 ps of setup and 15 ps of hold.
- The bench of 1.1 is now the specification's locked copy in ``tb/``, ``rtl/kvc_tap.sv`` carries
  the 1.1 start bit, and ``eco/`` and the 1.0 and 1.1 configurations have left the sources.

The power plan and its review are in the plan and the design review, and the runs in
``runs/007-power-recovery.rst``. The recorded run at commit ``0a873f9`` passed every check but
the project faults, where two fault patches no longer applied; rebuilt, they passed on their own.
The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``47d4e9a``
with an empty home, rebuilt the 1.1 layout to its released SHA-256 and the 1.2 layout to the
recorded DEF, and gave SIGNOFF PASS with release true, 31 checks, the record's figures matched
and nothing open.

Figures against 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``0d09e6b``)
     - 1.2 (``0a873f9``)
   * - power at TT on the workload
     - 98.08 mW
     - 78.02 mW
   * - macros (Liberty and the specification's figure)
     - 65.22 mW
     - 49.29 mW
   * - clock tree, registers, combinational cells
     - 6.21, 12.84, 13.81 mW
     - 5.23, 10.82, 12.68 mW
   * - leakage at TT, at SS
     - 1.462, 1.797 mW
     - 1.460, 1.787 mW
   * - setup at SS, hold at FF
     - +51.2, +10.9 ps
     - +50.2, +16.1 ps
   * - clock-pin slew at TT, clk port registers from the mean at SS
     - 42.7, 27.1 ps
     - 29.3, 15.9 ps
   * - static drop VDD, VSS
     - 1.46%, 1.31%
     - 1.30%, 1.08%
   * - cells at synthesis, placed cells, utilization
     - 49,939, 64,313, 52.9%
     - 51,704, 68,381, 53.4%
   * - SLVT share, chains
     - 3.3%, 1,046 to 1,047 cells
     - 2.8%, 1,047 to 1,048 cells
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

The cell count at synthesis rose by 3.5%, most of it inverters that the mapper placed
differently around the new gates, and the placed count by 6.3%, with some 2,000 more hold cells
from the ECO stage's higher hold target. Setup at SS is 1 ps below 1.1's and 30 ps above the
release's target of 20 ps.

Known limits
------------

- The SRAM power rests on the kit's typical-only Liberty and on the specification's analysis
  figures, which no change here moves, so the power and the drop are estimates.
- Mutants 12, 91 and 93 of the sign-off's draw survive (the test description gives the reasons).
  The bench is locked for this release, so none can get a new test.
- The other limits of 1.1 below hold, except that the DRC windows of the 1.2 run are a new draw
  over a new layout.

Release 1.1
===========

Release 1.1 is release 1.0 with one metal-only ECO. Update-DR of USER_BIST now starts BIST from
bit 23, which captures 0 and holds the last bit shifted in, so a scan that shifts in only zeros
never starts a run, whatever its length. In 1.0 the start came from bit 0, and a read shorter than
24 bits after a fail started a new run and lost the failure fields. The interface and the test
description give the new rule, and a start word (``0x800001``) that starts either release.

The change is one input of one gate, moved from the true ``data_shift[0]`` to the true
``data_shift[23]``. No cell was added, removed, resized or moved, and the two nets whose pins
changed were rerouted. The ECO plan stands in ``doc/eco.rst`` of the release commit
``a23a592``, ``doc/design_review.rst`` has its review, and ``runs/006-eco-signoff.rst`` the run.

At commit ``a23a592``, ``make signoff`` builds release 1.1. It rebuilds the 1.0 layout and checks it against the
SHA-256 of the 1.0 release run, applies the RTL and bench patches of ``eco/`` to a copy of the
sources, synthesizes the patched RTL, runs the ECO stage on the 1.0 layout, and judges the
result with ``signoff/kvc_slice_eco.toml`` while the project's own checks run on the ECO's
layout. The whole run of that configuration at commit ``0d09e6b`` gave SIGNOFF PASS (31 checks,
recorded in ``runs/signoff.csv`` as ``kvc_slice-eco``), with ``[frozen]`` passing against the
rebuilt 1.0 layout and the ECO's goals met. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``a23a592`` with an empty home, rebuilt the 1.0
layout to the released SHA-256, rebuilt the ECO layout to the recorded one, and gave SIGNOFF PASS
with nothing open and the record's figures matched.

Views
-----

At that commit ``make handoff`` (and ``make signoff``, which also names the run's verdict) writes
the views of the ECO layout into ``build/handoff/``, with the same names, kinds and corners as 1.0. Only the GDS,
DEF, netlist, SPEF and the Liberty files change, and only where the two nets and the moved pin are.
The chain description is the same as 1.0's, line for line, apart from its header, which names the
netlist and layout it was traced from.

Main figures
------------

Every figure of the 1.0 table below holds for 1.1, to within the rounding shown: setup +51.2 ps
at SS, hold +10.9 ps at FF, drop 1.46% on VDD and 1.31% on VSS, power 98.1 mW, 64,313 placed
cells. The new path from ``data_shift[23]`` to the request flop has +71.7 ps of hold at FF on
the flow's timing. The bench has the same twelve runs as before, with ``raw`` and ``special``
sharing one and the new ``bist_read`` added, and mutants and coverage on the patched RTL are as
for 1.0.

Known limits
------------

The limits of 1.0 below hold for 1.1, except the one on 24-bit scans. In addition:

- The sign-off run's DRC windows did not reach the two rerouted nets. The detailed router and
  ``check_drc`` over the whole die found no violation after the ECO.
- Any USER_BIST scan whose last bit is 1 starts BIST. A tester must shift zeros while reading,
  because the standard's pull-up makes an undriven ``tdi`` read 1.
- Both releases read the same IDCODE, so a test program cannot tell them apart.

Release 1.0
===========

Release 1.0 of ``kvc_slice`` is the layout built by the scripts of commit ``12db949`` from a
clean build folder. The sign-off command passed it whole in all four modes at SS and FF (SIGNOFF
PASS, commit ``5c06492``). The run is recorded in ``runs/signoff.csv`` and written up in
``runs/005-release-signoff.rst``. The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit ``c2e6b4d``, rebuilt every view from the committed files and also gave SIGNOFF
PASS, with nothing open and the figures within the record's bounds.

Views
-----

At commit ``c2e6b4d``, ``make signoff`` builds the 1.0 views into ``build/handoff/`` and lists them in
``views.txt`` with the verdict of the run of ``signoff/kvc_slice.toml``. The list gives each
file's size and SHA-256.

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
------------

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
------------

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
  a fail that starts a new run (``doc/interface.rst``). Release 1.1 removes this limit.
- The TAP serves this block's test alone. It has IDCODE, BYPASS and USER_BIST but no boundary
  register, and its IDCODE's manufacturer field is 0 until the chip team sets it.
