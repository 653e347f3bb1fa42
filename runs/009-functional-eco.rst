==============================================
009: release 1.4, a functional ECO on 1.3
==============================================

Release 1.4 changes the test access of release 1.3 (the USER_BIST start code, the IDCODE version
and the macros' enables in scan shift) as a functional ECO on the routed 1.3 database, and adds
54 groups of spare cells. The plan's ECO section gives the method and the design review the
findings that shaped it.

The start
=========

``make release-1.3`` rebuilt the 1.3 layout from ``a80dd01`` in a folder of its own, and both
files matched the SHA-256 of the 1.3 release run, whose record gave only their prefixes::

    6888d2dbc01f139d8b1e9cd27305e3a757884d5d81de2b7222a98f5cfaec113a  6_final.def  OK
    a1efbdbefa1dbd92d7dc460850810705b4e96d49f9b6ad64a31ac86fc30bccaa  6_final.gds  OK

The full hashes now stand in ``signoff/release-1.3.sha256``.

Trials of the ECO stage
=======================

Each trial ran ``flow/eco_function.tcl`` on the rebuilt 1.3 layout (about five minutes on four
threads, repair rounds included). Setup is the stage's own, at SS on its extracted wires at
869 ps. The start read +22.3 ps of setup and +11.3 ps of hold.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup after the patch (ps)
     - setup at the end (ps)
     - what went wrong
   * - 1
     - TAP and macro enable cones copied from the new netlist, then repair
     - -386.0
     - -40.4
     - one AO32x1 drove ``we_in`` of seven macros (999 ps slew); repair put 2,578 hold buffers
       on 1.3 paths
   * - 2
     - 1, with repair of slew and capacitance first
     - -386.0
     - -186.3
     - a 1.3 write gate's enable slowed by new loads on its INVx1 driver; the Vt passes took
       their floor from the failing slack
   * - 3
     - 2, with the spares and new gates placed by their drivers
     - -307.0
     - -63.4
     - the same 1.3 net loaded; stopped
   * - 4
     - 3, with a buffer by the driver of every 1.3 net that the patch loads
     - -288.3
     - stopped in repair
     - the seven-macro fan-out remained
   * - 5 (released)
     - 4, with the macro enables gated at each macro's pins instead of copied, and repair only
       of a side that got worse
     - +22.5
     - +22.4 after fill
     - none; no repair round

The cause of the first four was the same: synthesis merges the AND with the scan enable into each
macro row's enable logic, so the copied cone put one new gate in front of seven macros that 1.3
reached through its own buffer tree. The released stage gives each macro an AND2 on ``ce_in`` and
on ``we_in`` of its own 1.3 net and an inverter of the scan enable at its own clock gate, which
is the same function (the sign-off equivalence check passed).

The released stage's lines::

    eco_patch: 27 cells, 18 anchors, 3 endpoint pins from 3 patterns
    eco_function: 78 cells added, 7 removed, 648 spares, 231 nets rerouted, 0 router violations
    eco: 725 cells from SL to L with 80 ps or more, worst setup 22.5 ps
    eco: 462 cells from L to R with 80 ps or more, worst setup 22.5 ps
    cells added 78, removed 7, spares 648, rerouted 231, repair rounds 0, router violations 0,
        cells from SLVT to LVT 1168, from LVT to RVT 818

The 78 cells are the 27 gates of the TAP cones, 33 at the macro pins and 18 buffers by the
drivers of loaded 1.3 nets. The seven removed gates are the old request and IDCODE logic
(``_074292_``, ``_074293_``, ``_084642_``, ``_084652_``, ``_084654_``, ``_084656_``,
``rebuffer28``), excepted in the ``[frozen]`` tables.

Spare cells
===========

``scripts/check_spares.py`` on the final DEF::

    check_spares: 54 groups, 648 cells in build/eco/pnr/results/6_final.def
    check_spares: PASS 54 groups, worst reach 27.89 um at (55.57, 2.29)

The groups stand on a 9 by 6 grid (26.74 by 25.06 um), 12 of them moved off a macro or its halo.
With group 4_0 removed (``tests/cases/faults/remove_spare_group.py``) the check reads
``FAIL worst reach 39.84 um at (123.21, 2.29) is over 30 um``, which is also a ``[[fault]]`` of
both configurations.

The recorded runs
=================

The first recorded runs (``--record`` of both configurations, four jobs each, at commit
``6aed36e``, 1 h 50 min) gave SIGNOFF PASS at both grades with 31 checks each. The project's checks
beside them then failed on one item: the chain description differed from 1.3's on seven lines,
because the ECO's Vt passes had turned six scan flops and one lockup latch from LVT into RVT, and
the description names each cell's master::

    < 0,,lockup,scan_lockup_0_10,DLLx2_ASAP7_75t_L,clk,low,u_store.u_dense_4.u_capture_gate.u_icg,...
    > 0,,lockup,scan_lockup_0_10,DLLx2_ASAP7_75t_R,clk,low,u_store.u_dense_4.u_capture_gate.u_icg,...
    chain description: FAIL differs from release 1.3's

The order, inversions, lockups and places were equal. The ECO stage now holds registers and
lockup latches out of its Vt passes (``4f51c0e``), which then turned 818 other LVT cells into RVT
in place of 667, and the description is 1.3's below its header. The second recorded runs, seven
jobs each, ran at ``4f51c0e``. Before them, ``--only faults`` passed 9 of 9 on the new layout, and
``make -n signoff`` showed the whole sign-off without running it. Both runs ended::

    PASS  frozen       7 of 7 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 346 s
    PASS  slack        78 of 78 items passed, 574 s
    PASS  gatesim      24 of 24 items passed, 2759 s
    PASS  drc          3 of 3 items passed, 2760 s
    PASS  clocks       32 of 32 items passed, 4820 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       9 of 9 items passed, 312 s
    SIGNOFF PASS kvc_slice_1150-1.4: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS kvc_slice-1.4: 31 passed; not applicable: antenna, levels, record

The lines are the 1.15 GHz run's. The 1.0 GHz run gave the same verdict with 17 goals; both took
1 h 30 min side by side.

.. list-table:: Figures against release 1.3 (its record runs at ``1e3e02b``)
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4 at 1.0 GHz
     - 1.4 at 1.15 GHz
   * - setup at SS, hold at FF
     - +102.1 / +29.1 ps, +12.3 ps
     - +102.1 ps, +12.3 ps
     - +29.1 ps, +12.3 ps
   * - power at TT on the workload
     - 79.58 / 91.29 mW
     - 79.52 mW
     - 91.22 mW
   * - leakage at TT, at SS
     - 1.487, 1.958 mW
     - 1.474, 1.883 mW
     - the same layout
   * - static drop (worst rail)
     - 1.31% / 1.50%
     - 1.31% worst rail
     - 1.50% worst rail
   * - clock-pin slew at TT, clk port registers from the mean at SS
     - 35.5 ps, 39.0 ps
     - 35.6 ps, 39.0 ps
     - the same
   * - placed cells, utilization, SLVT
     - 69,766, 53.8%, 4,034 (5.8%)
     - 70,485, 54.0%, 2,866 (4.1%)
     - the same layout
   * - cells at synthesis
     - 50,754
     - 50,648 (the patched RTL, a reference for equivalence only)
     - the same
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 726, 7, 1,887, 0; 327
     - the same
   * - mutants, coverage
     - 29 of 30, 18 of 20; 99.85%, 99.7%
     - 29 of 30, 19 of 20; 99.85%, 99.7%
     - the same

``cells_resized`` counts the cells whose master changed, which are the Vt passes' (1,986 in the
stage's lines, some of them turned back within a pass); ``cells_moved`` is 0, so every 1.3 cell that the ECO kept is
where it was. The clk port registers stay 39.0 ps from the mean at SS, against 43.5 ps at 869 ps:
the earliest is ``u_quantizer.entry_valid[0]`` at 323.1 ps against a mean of 362.1 ps, on a
branch of the 1.3 tree that the ECO did not touch. The surviving mutants are 13 and 94, which
are 1.3's 12 and 93; 1.3's survivor 91 is now caught by ``tap,start_pending``.

Worst paths through the new cells
=================================

``make eco-paths`` on each run's parasitics:

.. code-block:: text

    eco_paths: 1150 MHz SS max macro_pins slack 56.6 ps, u_store.phase$_DFF_P_/QN to u_store.u_value.u_macro/we_in
    eco_paths: 1150 MHz FF min macro_pins slack 72.2 ps, u_store.high_pending$_DFF_P_/QN to u_store.u_dense_4.u_macro/ce_in
    eco_paths: 1150 MHz SS max tap slack 19516.2 ps, u_tap.state[3]$_DFF_PP1_/QN to u_tap_bridge.request$_DFFE_PP0P_/D
    eco_paths: 1150 MHz FF min tap slack 70.9 ps, u_tap_bridge.u_sync_acknowledge.q$_DFF_P_/QN to u_tap_bridge.request$_DFFE_PP0P_/D
    eco_paths: 1000 MHz SS max macro_pins slack 187.6 ps, u_store.phase$_DFF_P_/QN to u_store.u_value.u_macro/we_in
    eco_paths: 1000 MHz FF min macro_pins slack 72.2 ps, u_store.high_pending$_DFF_P_/QN to u_store.u_dense_4.u_macro/ce_in

The worst path of the block at 869 ps does not pass through a new cell.

The project's checks
====================

``make project-checks`` on the final layout passed: SLVT 2,866 (4.1%), 16 chains of 1,047 or 1,048
cells, the shift simulation through every chain with the macros quiet, the spares, the chain
description equal to 1.3's below its header, and the four-state reset check of the patched RTL
and the final netlist::

    vt_mix: PASS SLVT 4.1% is within 25.0%
    PASS scan shift: 16 chains, 3152 cycles, 11 macros quiet
    check_spares: PASS 54 groups, worst reach 27.89 um at (55.57, 2.29)
    chain description: PASS equal to release 1.3's below the header
    project checks: PASS

The same simulation on the 1.3 netlist reads ``FAIL scan shift: macro u_store.u_dense_0.u_macro
has ce_in or we_in not low at its clock edge in cycle 1, 20122 such edges at 11 of 11 macros``,
and ``make scan-quiet-fault`` caught one macro enabled from a scan cell on a copy of the 1.4
netlist. ``make leakage-ss`` on the 1.0 GHz run's activity read 1.883 mW at SS against 1.966
(1.3: 1.958), and its planted all-SLVT fault was caught at 6.619 mW. The hand-off set holds
14 views, each with its SHA-256, from this layout and the two reports.

Shift power
===========

``make shift-power`` takes the scan shift simulation's last 400 shift cycles as activity for a
session at TT in the shift mode:

.. list-table::
   :header-rows: 1

   * - part (mW)
     - 1.3
     - 1.4
   * - registers
     - 3.542
     - 3.542
   * - combinational
     - 2.695
     - 2.674
   * - clock
     - 1.500
     - 1.500
   * - macros
     - 4.391
     - 4.377
   * - total
     - 12.128
     - 12.093

The macros' Liberty charges the same energy at every clock edge whether or not ``ce_in`` is high,
so the figure barely moves, although in 1.3 all 11 macros took 20,122 enabled edges in the run and
in 1.4 none. The macro stubs hold their read data at 0, so 1.3's logic driven by real read data in
shift is missing from its figure.

The Liberty views
=================

``make liberty-check`` on the 1.4 views, six sessions (SS, TT, FF at 869 and 1,000 ps), every
port::

    liberty_vs_signoff: PASS 62184 figures within 3 ps, worst -2.7 ps (pt_out_data[214] clock to output, max)

The release run
===============

The release run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` in a fresh clone of
commit ``721d2b7``, with an empty build folder and an empty home. Before it, the pending list was
emptied (``1391e26``), since the release bars allow nothing open, and ``721d2b7`` added the
quiet-SRAM proof to the project's checks. In the clone, ``make release-1.3`` rebuilt 1.3 from
``a80dd01`` and held it to ``signoff/release-1.3.sha256`` (``6_final.def: OK``,
``6_final.gds: OK``), and the ECO stage, fill, GDS and views then gave a DEF and a GDS equal byte
for byte to those of the recorded runs (SHA-256 ``808d1f79`` and ``b9d90ed4``).

Two earlier attempts at the same commit did not finish. In the first, another job beside the
run (a DRC deck over the whole die, since dropped) took the memory, and the 1.0 GHz sign-off was
stopped by the kernel. In the second, in a new clone, the 1.0 GHz run's ``faults`` check could not
copy the project, because the disk was full of old build folders, and ended in ERROR. The old
folders were removed, and ``make signoff`` ran again in that clone. It rebuilt nothing, since no
input had changed, and both sign-offs ran again whole, side by side, in 1 h 33 min. The 1.0 GHz
run ended as below, and the 1.15 GHz run with the lines after the gap::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  frozen       7 of 7 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 576 s
    PASS  slack        78 of 78 items passed, 744 s
    PASS  drc          3 of 3 items passed, 2489 s
    PASS  gatesim      24 of 24 items passed, 2765 s
    PASS  clocks       32 of 32 items passed, 5201 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  faults       9 of 9 items passed, 382 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvc_slice-1.4: 31 passed; not applicable: lock, antenna, levels

    PASS  frozen       7 of 7 items passed, 260 s
    PASS  slack        78 of 78 items passed, 648 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       9 of 9 items passed, 388 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvc_slice_1150-1.4: 31 passed; not applicable: lock, antenna, levels

Both reports say release true. ``lock`` is not applicable there, because the clone has no
specification folder beside it. ``record`` held every main figure within 2% of the recorded
runs, and the figures are the same: setup +29.1 ps at 1.15 GHz and +102.1 ps at 1.0 GHz, hold
+12.3 ps, power 91.22 and 79.52 mW, drop 1.50% and 1.31%.

The project's checks passed beside the runs, the quiet-SRAM proof among them::

    vt_mix: PASS SLVT 4.1% is within 25.0%
    PASS scan shift: 16 chains, 3152 cycles, 11 macros quiet
    check_spares: PASS 54 groups, worst reach 27.89 um at (55.57, 2.29)
    scan_quiet_proof: PASS 22 enable pins of 11 macros are 0 whenever scan_en is 1, for every state and input
    chain description: PASS equal to release 1.3's below the header
    reset X check: PASS, 9823 samples over 1310 clk cycles, core reset released at 4.0 ns, TAP reset at 20.3 ns
    project checks: PASS

After them came::

    leakage_ss: PASS
    leakage check on an all-SLVT layout: caught
    liberty_vs_signoff: PASS 62184 figures within 3 ps, worst -2.7 ps (pt_out_data[214] clock to output, max)
    Liberty check on the nominal views: caught
    quiet-macro check on an enabled macro: caught
    quiet-macro proof on the 1.3 layout: caught
    shift_power: kvc_slice in shift at TT, total 12.0926 mW
    shift_power: kvc_slice in shift at TT, total 12.1277 mW
    eco_paths: 1150 MHz SS max macro_pins slack 56.6 ps, u_store.phase$_DFF_P_/QN to u_store.u_value.u_macro/we_in
    eco_paths: 1150 MHz FF min macro_pins slack 72.2 ps, u_store.high_pending$_DFF_P_/QN to u_store.u_dense_4.u_macro/ce_in
    PASS hand-off set: 14 views in build/handoff

The first shift power line is 1.4's and the second 1.3's. The leakage at SS was 1.883 mW
against 1.966. ``make signoff`` ended with exit 0, 3 h after it was started again; the Liberty
check took 1 h of that. The hand-off set's
``views.txt`` names the 1.0 GHz release run's verdict (PASS, release true) and the DEF and
GDS it read.

Not checked
===========

- ``scan_en`` reaches the new gates untimed (case analysis holds it in every mode); the
  specification has it change only while the clocks are low.
- The equivalence check compares with ``scan_en`` at 0. The macro gating is held by the bench's
  ``bist,scan_quiet`` on the RTL and netlists and by the scan shift simulation, and proved on the
  final netlist by ``scripts/scan_quiet_proof.tcl``, added at ``721d2b7`` after the recorded runs
  (a session on the record runs' layout, which the ECO stage rebuilds exactly, gave
  ``PASS 22 enable pins of 11 macros are 0 whenever scan_en is 1``; on the 1.3 layout it fails
  on all 22).
- DRC ran in the sign-off's windows, as for 1.3; the router and ``check_drc`` in the finish stage
  found no violation on the whole die.
