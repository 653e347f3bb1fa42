=======================================
007: release 1.2, power recovery
=======================================

Release 1.1 was signed off at 98.08 mW on the peak workload at TT. Release 1.2 gates the SRAM
clocks and a few groups of registers that hold, on a new layout with 1.1's outline and pins, and
was signed off at 78.02 mW against a target of 80.

Where the power went
====================

``scripts/power_breakdown.py`` split the record run of 1.1 (commit ``0d09e6b``). Sign-off counts
each macro as its Liberty power plus the specification's analysis figure (34.0 mW for the
eleven).

.. list-table:: Release 1.1 by part
   :header-rows: 1

   * - part
     - slice (mW)
     - 32 slices (mW)
   * - macros, Liberty
     - 31.22
     - 999
   * - macros, the specification's figure
     - 34.00
     - 1,088
   * - clock tree
     - 6.21
     - 199
   * - registers
     - 12.84
     - 411
   * - combinational
     - 13.81
     - 442
   * - total
     - 98.08
     - 3,138

Every macro was clocked on every cycle, at 1.345 pJ an edge, while the workload enables each on
46.3% of cycles (24.8% writes, 21.5% reads): 29.6 mW of clock energy, 15.9 mW of it in idle
cycles. Of 16,791 registers 3,547 ran on the free clock and took 6.6 mW, and a free register
whose data never moves still took 1.2 uW. The largest free groups that hold on most cycles were
the eleven capture registers (736 flops, 1.27 mW) and the high-half hold register (264 flops,
0.33 mW). The write ingress's part register, the quantizer's second stage and the pass-through
load valid data on 99% of cycles, so a gate would save nothing there. Leakage at SS, with the same
activity (``make leakage-ss`` on the 1.1 layout), was 1.797 mW: 0.379 mW in the cells (RVT 0.110,
LVT 0.129, SLVT 0.140) and 1.418 in the macros at their typical figure. The plan's power section
has the table by unit.

Trials
======

Each idea was judged on a whole layout from the flow (12 minutes) and sign-off's power check
alone on it (17 minutes), before the recorded run.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - power
     - flow's final slack (setup SS, hold FF)
     - what it showed
   * - 1
     - gates in the RTL; the tree stage places each macro gate at its pin as an LVT ICGx4 and
       trims the branch; a power recovery step after repair
     - 78.35 mW
     - +39.7, +4.6 ps
     - the target is met with 1.65 mW to spare; the recovery step changed nothing (the tool
       took it back) and was removed; hold at FF below sign-off's 5 ps
   * - 2
     - ICGx5 (the review found ICGx4's edge 3 to 8 ps under the 60 ps limit); the ECO stage
       repairs to 25 ps of setup and 8, then 15 ps of hold
     - not run
     - +32.0, +9.6 ps
     - the ECO met 16.0 ps but finish read 9.6, because the register nearest the mean arrival,
       which input delays count from, moved by 6.6 ps at FF; a check against 1.1 found 2,592
       pins moved and the core 0.43 um wider
   * - 3
     - the outline of RTL freeze and every pin from the 1.1 layout's table
     - 78.02 mW (the recorded run)
     - +40.4, +16.5 ps
     - frozen ports, pins, pin order and outline unchanged; every goal met

In trial 2 the core had been sized from the new netlist's area and the pins placed by wire
length, as in 1.0's flow. The fix was to hold the outline at RTL freeze's 240.624 by 150.39 um
and to place every pin from ``flow/pins_release_1_1.txt``, which ``scripts/pin_table.tcl`` traces
from the rebuilt 1.1 layout. The recorded run's DEF was byte for byte trial 3's.

The recorded run
================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit ``0a873f9`` and took 101 minutes, of
which the layout took 12 and the sign-off command 89 at ``-j 4``.

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 718 s
    PASS  power        4 of 4 items passed, 883 s
    PASS  slack        78 of 78 items passed, 906 s
    PASS  gatesim      24 of 24 items passed, 3524 s
    PASS  drc          3 of 3 items passed, 3562 s
    PASS  mutants      2 of 2 items passed, 3751 s
    PASS  clocks       32 of 32 items passed, 4969 s
    PASS  goals        17 of 17 items passed, 0 s
    ERROR faults       7 of 9 items passed, 475 s
            error outline_target: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file flow/settings.tcl.rej
            error utilization_target: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file flow/settings.tcl.rej
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kvc_slice-1.2 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

Every check but one passed. The two fault patches of the floorplan check changed lines of
``flow/settings.tcl`` whose comment the fixed outline had rewritten, so they no longer applied.
They were rebuilt against the new file (``ee131fb``), each was seen to make the floorplan check
fail its item by hand, and ``signoff run --only faults`` passed all nine faults. No input of the
layout changed. The release run below is the whole passing run.

The project's own checks should have run beside the command, but an edit of the leakage rules
in ``ad09d8a`` had dropped the ``project-checks`` and ``handoff-set`` rules from the Makefile, and
make ran nothing for them. They ran by hand on the same layout while the command ran, and the
rules were put back in ``c2e3cdb``:

.. code-block:: text

    vt_mix: PASS SLVT 2.8% is within 25.0%
    16760 scan cells, chains of 1047 to 1048 (0.10% spread)
    PASS scan chains
    PASS scan shift: 16 chains, 3152 cycles
    reset X check of rtl: PASS; reset X check of netlist: PASS
    leakage_ss: kvc_slice at SS, total 1.7873298 mW, limit 1.7971334 mW
    leakage_ss: PASS
    leakage check on an all-SLVT layout: caught
    pin table: PASS flow/pins_release_1_1.txt is the 1.1 layout's

Before and after
================

.. list-table:: By part (mW)
   :header-rows: 1

   * - part
     - 1.1
     - 1.2
     - 1.2, 32 slices
   * - macros
     - 65.22
     - 49.29
     - 1,577
   * - clock tree
     - 6.21
     - 5.23
     - 167
   * - registers
     - 12.84
     - 10.82
     - 346
   * - combinational
     - 13.81
     - 12.68
     - 406
   * - total
     - 98.08
     - 78.02
     - 2,497
   * - leakage at TT
     - 1.462
     - 1.460
     - 47
   * - leakage at SS
     - 1.797
     - 1.787
     - 57

.. list-table:: By unit (mW; cells named by number counted with the first named register they drive)
   :header-rows: 1

   * - unit
     - 1.1
     - 1.2
   * - ``kvc_store`` with the macros
     - 33.79
     - 16.25
   * - clock tree
     - 6.17
     - 5.09
   * - ``kvc_quantizer``
     - 4.91
     - 4.79
   * - ``kvc_channel_stats``
     - 4.64
     - 4.54
   * - ``kvc_write_ingress``
     - 4.00
     - 3.72
   * - ``kvc_pass_through``
     - 3.78
     - 3.80
   * - ``kvc_read_pipe``
     - 2.79
     - 1.78
   * - ``kvc_outlier_merge``
     - 2.10
     - 2.10
   * - ``kvc_read_egress``
     - 1.27
     - 1.31
   * - the rest
     - 0.64
     - 0.64

The macros' clock pins now toggle on 46.3% of cycles, and the macro line fell by 15.93 mW, as
the plan estimated. The store's own logic fell from 2.57 to 0.96 mW, most of it the capture
registers. The read pipe lost 1.0 mW that the plan did not count: its row buffer reads the
capture registers, which now change only after a read. The 35 new gates cost 0.10 mW. The free
part of the tree shrank from 368 buffers and 3.72 mW to 289 and 2.28 mW, while the gated part
grew from 2.44 to 2.79 mW with the new gated branches.

.. list-table:: Timing, drop and layout
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup at SS, hold at FF (all four modes)
     - +51.2, +10.9 ps
     - +50.2, +16.1 ps
   * - clock-pin slew at TT; clk port registers from the mean at SS
     - 42.7, 27.1 ps
     - 29.3, 15.9 ps
   * - static drop VDD, VSS
     - 1.46%, 1.31%
     - 1.30%, 1.08%
   * - placed cells, cell area, utilization
     - 64,313, 10,907 um2, 52.9%
     - 68,381, 11,104 um2, 53.4%
   * - wire length
     - 741,947 um
     - 750,211 um

The placement moved with the new netlist, while the macros, the fences and the pins stayed, so
``doc/layout.png`` and ``runs/layout_routed.png`` are redrawn from the recorded layout.

The release run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit ``47d4e9a``, with an
empty home and a new build folder, in 122 minutes. It rebuilt the 1.1 layout from its release
commit (its DEF and GDS matched the SHA-256 of the 1.1 release run), the pin table check passed,
and the flow rebuilt the 1.2 layout to the recorded DEF (``aacd00dd``). It ended:

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  goals        17 of 17 items passed, 0 s
    PASS  faults       9 of 9 items passed, 490 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvc_slice-1.2: 31 passed; not applicable: lock, antenna, levels
    project checks: PASS
    leakage_ss: kvc_slice at SS, total 1.7873298 mW, limit 1.7971334 mW
    leakage_ss: PASS
    leakage check on an all-SLVT layout: caught
    PASS hand-off set: 14 views in build/handoff

The clone had no locked copy of the specification's files beside it, so the lock check had
nothing to compare. Nothing was opened, and ``signoff/pending`` stays empty.

What was not run
================

- DRC ran on 80 of the die's 400 windows, a new draw over the new layout.
- The SRAMs' power is their typical Liberty plus the specification's figures, so every power
  figure here is an estimate.
- Mutant 91 is argued from the RTL, not simulated by hand.
