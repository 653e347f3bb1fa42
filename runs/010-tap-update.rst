=================================================
010: release 1.5, the start at the falling edge
=================================================

Release 1.4 set the bridge's start request on the rising edge of ``tck`` while the TAP was in
Update-DR with USER_BIST selected. That edge is the one that leaves Update-DR, so the update acted
half a TCK period late, and not at all while TCK was stopped at 0 in Update-DR, which IEEE 1149.1
allows. With TCK stopped there and ``clk`` running for 500 or 3,000 cycles, both readies stayed
high and no run began. Release 1.5 sets the request on the falling edge of ``tck`` with the same
terms, and is laid out again from its RTL. Its hand-off set carries each mode's constraints at
both grades.

The test
========

``tap_stop`` (in the bench entry ``tap,start_pending,tap_stop``, since the bench allows twelve
entries) makes the start scan, stops TCK straight after its falling edge in Update-DR and keeps
``clk`` running. It fails unless the run begins with TCK stopped and both readies are low by the
5th rising ``clk`` edge after that TCK edge. On the RTL before the change it failed in both
simulators at both periods, five cases of five::

    ERROR cycle 1423 (1423000): tck stopped in Update-DR for 500 cycles: 0 BIST runs in 500 clk
        cycles after the falling tck edge in Update-DR, wr_ready 1 and rd_req_ready 1
    ERROR cycle 17704 (17704000): tck stopped in Update-DR for 3000 cycles: 0 BIST runs in 3000 clk
        cycles after ..., wr_ready 1 and rd_req_ready 1

On the new RTL and on both final netlists (sign-off's ``gatesim``) every case passes, and with
idle ports both readies fall at the 4th edge at every phase of TCK against ``clk`` that the test
drew::

    tap stop: tck stopped in Update-DR for 3000 cycles, tck fell 0.117 ns after a rising clk edge:
        wr_ready low from clk edge 4, rd_req_ready from edge 4
    FIGURE tap_stop_ready_cycles 4

The bound of 5 leaves one edge for a request that the synchronizer's first stage misses. In
traffic a ready may already be low for the traffic (``rd_req_ready`` from edge 1 with the row
buffer full), never later than the 4th edge. A separate bench outside the project measured when
a status read after the start gives pass at 1.0 GHz with TCK at 20 ns: the Capture-DR whose rising
edge out comes 567 TCK cycles after the rising edge into Update-DR, after 563 cycles in
Run-Test/Idle, at nine phases of TCK. The RTL before the change gave the same, since half a TCK
period does not reach an earlier capture. The test description's old 566 counted from the
Update-DR cycle to the Capture-DR cycle.

Why a new layout
================

A falling-edge scan cell must stand at the head of its chain, ahead of the rising-edge cells, or
the chain loses a bit in shift, and the stitch puts it there by placement. On the routed 1.4
layout the request sits among rising-edge cells of chain 8, and an ECO cannot reorder a chain
without new scan wiring across the block. The 1.4 patches are therefore folded into ``rtl/`` and
``tb/``, and the flow of 1.3 runs from synthesis, with the spare groups placed at the start of the
clock tree stage. The new chain 8 starts with the request, ``u_tap.tdo`` and ``u_tap.tdo_en``.

The flow's stages on the new layout, at 869 ps at SS on its own wires:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
   * - synthesis
     - -265.1 (ideal clocks, before repair)
     -
     - 50,655
   * - placement
     - +48.6 (estimated wires)
     -
     -
   * - clock tree and repair
     - +0.8
     - +10.0
     - 67,118 (4,559 hold buffers)
   * - detailed routes
     - +49.8
     - +9.8
     - 69,432
   * - timing ECO and Vt passes
     - +28.8
     - +16.0
     - 69,432
   * - finish (fill, extraction)
     - +28.6
     - +16.0
     - 72,114 with 648 spares, taps and fill

Global routing left 315 gcell edges over the adjusted capacity by 318 tracks, all with free
tracks, and detailed routing ended with 0 violations. The tree's spread at the registers is
226 ps before repair, against 157 ps on the rebuilt 1.3 layout, so hold repair after the tree
took 4,559 buffers against 2,690, and the core fills 54.3% against 1.4's 54.0%, within the
limit of 55%.

The BIST constraints of a session with every mode
==================================================

The finish stage's summary read -256.2 ps of setup and -293.0 ps of hold in BIST mode, where the
timing ECO had read +28.8 and +16.0 ps on the same wires. Every port budget in that session
counted from ``u_store.high_dense[155]``, whose clock gate BIST mode holds off::

    Startpoint: pt_in_data[186] (input port clocked by clk)
    Mode: bist   Corner: bist_fast
       0.0    0.0   clock network delay (propagated)
       0.0    0.0 v input external delay
    ...
    -188.5   slack (VIOLATED)

The constraints name the register nearest the mean clock arrival as each budget's reference
pin, and with all four modes loaded the arrivals of every mode's scenes are weighed, so a
register that one mode gates off can be chosen. After each repair round the constraints are read
again and the choice can fall elsewhere, which is why the stages' figures after repair were whole.
Sign-off reads each mode in a session of its own, and its BIST figures below are whole too. The
hand-off SDC files are now written one mode and grade to a session (``flow/handoff_sdc.tcl``),
and the script fails when a reference register has no clock in its mode. On the finish stage's
BIST constraints it fails (``make handoff-sdc-fault``)::

    handoff_sdc: reference register u_store.high_dense[155]$_DFF_P_/CLK has no clock in bist mode
    hand-off SDC with a gated reference register: caught

The flow's own stage figures after a fresh load still read BIST mode this way. That is left as
it is, because the repairs run after a reload and sign-off judges the modes alone.

The recorded runs
=================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` at ``4dd9131`` rebuilt 1.3 to its
SHA-256, rebuilt nothing of the new layout, and ran both configurations side by side with the
project's checks beside them. The 1.15 GHz run ended::

    PASS  frozen       4 of 4 items passed, 494 s
    PASS  equiv        6 of 6 items passed, 1212 s
    PASS  slack        78 of 78 items passed, 1402 s
    PASS  power        4 of 4 items passed, 1775 s
    PASS  ir           2 of 2 items passed, 2602 s
    PASS  gatesim      24 of 24 items passed, 3807 s
    PASS  drc          3 of 3 items passed, 4001 s
    PASS  mutants      2 of 2 items passed, 4192 s
    ERROR sdc          0 of 1 items passed, 8594 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out); see .../kvc_slice_1150-1.5/timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 8594 s
    ERROR clocks       0 of 1 items passed, 8594 s
    ERROR constrained  0 of 1 items passed, 8594 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       9 of 9 items passed, 617 s
    SIGNOFF FAIL kvc_slice_1150-1.5 (not signed off): 27 passed; failed: clocks, sdc,
        constrained, exceptions; not applicable: antenna, levels, record

The 1.0 GHz run ended the same way, with 17 goals. The four checks in ERROR share one session a
mode, the constraint audit, and in each run the audit of the functional mode at SS was still
running after 60 minutes (at 1.15 GHz its table was last written 67 minutes after the session
began), where 1.4's audits had ended inside the limit. The other modes' audits ended in 59 to 60
minutes, with both runs and up to eight audits side by side. Because the recipe stops on
a failed sign-off, the steps after it ran by hand, target by target as the recipe names them.
``patience = 2`` in both configurations (``07af6ab``) doubles every time-out, and the four
checks were started alone at both grades (``signoff run --only clocks,sdc,constrained,exceptions
-j 8``, each in its own folder). Their timing sessions took 17 minutes, and the audits then ran
three modes at a time. The functional, shift and capture audits of both grades were still writing
their tables after 69 minutes, past the old time-out and inside the doubled one, when work
stopped, and the BIST audits had not begun.

No whole run with ``patience = 2`` has been made, so 1.5 is not signed off, and the item stays in
``signoff/pending``.

.. list-table:: Figures against 1.4 (its record runs at ``4f51c0e``)
   :header-rows: 1

   * - figure
     - 1.4 at 1.0 / 1.15 GHz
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
   * - leakage at TT, at SS
     - 1.474, 1.883 mW
     - 1.479, 1.911 mW
     - the same layout
   * - static drop (worst rail)
     - 1.31% / 1.50%
     - 1.23%
     - 1.41%
   * - placed cells, utilization, SLVT
     - 70,485, 54.0%, 2,866 (4.1%)
     - 72,114, 54.3%, 3,297 (4.6%)
     - the same layout
   * - cells at synthesis
     - 50,648
     - 50,644
     - the same
   * - mutants, coverage
     - 29 of 30, 19 of 20; 99.85%, 99.7%
     - 29 of 30, 19 of 20; 99.85%, 99.7%
     - the same

``frozen`` held ports, pins, pin order and outline to the rebuilt 1.3 layout. The surviving
mutants are 13 and 94, as in 1.4.

The project's checks
====================

Beside the runs, ``make project-checks``::

    vt_mix: PASS SLVT 4.6% is within 25.0%
    16760 scan cells, chains of 1047 to 1048 (0.10% spread)
    PASS scan shift: 16 chains, 3152 cycles, 11 macros quiet
    check_spares: PASS 54 groups, worst reach 27.54 um at (28.70, 76.81)
    scan_quiet_proof: PASS 22 enable pins of 11 macros are 0 whenever scan_en is 1, for every state and input
    reset X check: PASS, 9823 samples over 1310 clk cycles, core reset released at 4.0 ns, TAP reset at 20.3 ns
    project checks: PASS

After them:

    leakage_ss: kvc_slice at SS, total 1.9113089 mW, limit 1.966 mW
    leakage_ss: PASS
    leakage check on an all-SLVT layout: caught
    FAIL SS at 869 ps: rd_data[739] clock to output, max, fall: Liberty 636.6 ps, session 632.4 ps, difference -4.2 ps
    FAIL SS at 869 ps: 3846 more figures differ by more than 3 ps
    FAIL SS at 1000 ps: 3846 more figures differ by more than 3 ps
    Liberty check on the nominal views: caught
    quiet-macro check on an enabled macro: caught
    quiet-macro proof on the 1.3 layout: caught
    shift_power: kvc_slice in shift at TT, total 12.0218 mW
    shift_power: kvc_slice in shift at TT, total 12.1277 mW
    PASS hand-off set: 18 views in build/handoff
    hand-off set with the 1.15 GHz constraints as 1.0 GHz: caught
    hand-off SDC with a gated reference register: caught

The shift power lines are 1.5's and 1.3's. The Liberty check misses its bar at SS at both
periods: 3,866 of 10,364 figures differ from the timing session by more than 3 ps, where 1.4
agreed within 2.7 ps. The worst of each group are ``rd_data[739]`` clock to output (-4.2 ps),
``pt_out_data[141]`` clock to output (-3.9), ``wr_ready`` clock to output (-3.6) and
``pt_in_data[128]`` hold (-3.1), each with the Liberty's figure the larger. The new tree is
later than 1.3's (a mean of 406 against 388 ps at the finish stage), which may widen the gap
between the views' clock arcs and the session's, but that is not shown. The TT and FF sessions had not
finished when work stopped, and the Liberty check stays open in ``signoff/pending``.
The hand-off set's ``views.txt`` names both grades' recorded verdicts (FAIL, on the audit's
time-out) and that both runs read this set's DEF and GDS.

Not checked
===========

- The instruction register still takes a new instruction at the rising edge that leaves
  Update-IR, where the standard has the falling edge in it. Nothing at the pins depends on the
  instruction before the next Capture-DR, so no test can tell, and none was written.
- The bench allows a core reset to drop a vector whose beat 1 came up to the read-after-write
  limit before the first edge that samples ``rst_n`` low, which is looser than the specification.
- A start that meets the end of a run, with the capture before it reading 1, is taken by the
  bench as ignored. The specification lets it be taken, and the bench would then fail it as a
  second run. No test has met the case.
