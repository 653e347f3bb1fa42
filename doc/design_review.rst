=============
Design review
=============

The plan was reviewed twice against the requirements before design work, and the ECO plan of
release 1.1 and the power plan of release 1.2 once each before they were built, each time by a
reviewer who had no part in it. They worked
concrete cases through the plan by reading only. Every finding below was accepted, the plan and the
specification were changed, and each serious one is tied to the bench run or flow step that shows
it. Run names are the bench's ``+test=`` values.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - failing case
     - severity
     - fix
     - covered by
   * - Read credits came only from a two-entry skid buffer while the credit loop is 7 to 8
       cycles, so about 140 vectors per 1,000 cycles were read against 500.
     - blocks a requirement
     - A four-row buffer after the capture registers and a credit pool that covers the loop.
     - ``workload`` (read figure: 250 at the 32 lanes chosen, one vector per four cycles),
       ``random`` (back-pressure)
   * - Every USER_BIST scan ends in Update-DR, so reading a pass result started a second run
       and wiped every stored row.
     - breaks function
     - BIST starts only when the shifted-in start bit is 1 and BIST is idle.
     - ``bist`` (two status reads after a pass, rows written afterwards read back), ``tap``
   * - Sticky protocol-error flags were captured by TCK straight from core flops.
     - breaks function
     - Each flag crosses through its own two-flop synchronizer; the flags only rise.
     - sign-off crossings, ``protocol``
   * - The kit's SRAM models OR each write into the old word, so March C fails at address 0
       and rewritten slots read a mix.
     - blocks a requirement
     - Own models of the three macros (overwrite, unknown data without ``ce_in``, a fault
       placed by a bench package), named as the macro models in the sign-off configuration.
     - every run; ``bist`` and ``bist_fault`` on RTL and netlists
   * - The low half was written before beat 1 arrived and S, V, I after the high half, so an
       early read returned new codes with old scales.
     - blocks a requirement
     - Beat 0's packed half is held; the low half, S, V and I are written in one phase-0
       cycle and the high half in the next cycle.
     - ``raw``, ``protocol`` (row after an orphan beat 0), ``core_reset``
   * - A group whose largest exponent is 0 or 1 gave a scale of 254 or 255, and -8 at scale
       252 dequantized to -Inf.
     - breaks function
     - Subnormals flushed, the scale clamped to at least 1, codes saturated to -7 to 7.
     - ``special``, ``golden``
   * - The ready flops cleared on the same edge as the datapath, so a beat offered in the
       first reset cycle was lost; the pass-through flops dropped the neighbour's words.
     - blocks a requirement
     - Ready flops cleared one cycle before the datapath and released one cycle after it;
       no reset on the pass-through flops.
     - ``core_reset``
   * - BIST waited for both pipelines to drain, so read back-pressure could push it past
       12,000 cycles.
     - blocks a requirement
     - Both readies drop on a BIST request, and BIST waits only for macro accesses already
       taken.
     - ``bist`` (start during traffic with ``rd_ready`` low)
   * - The south and north bands had to hold 40,500 of 44,100 cells, about 98% full.
     - blocks a requirement
     - The free flanks of both macro rows hold logic; the channel between the rows is at
       least 20 um tall.
     - first placement (utilization and congestion), floorplan check in CI
   * - At about 2.7 W/mm2 a 50 um bump mesh read 5.6% of drop with point sources.
     - blocks a requirement
     - The grid is sized from the current per bump, straps tightened over the macros, bumps
       modelled as pad footprints, and a drop run on the floorplan.
     - drop run on the floorplan, sign-off ``ir``
   * - The 10 ns TAP budgets can't hold where TCK runs at 10 ns in scan shift, and TDO had no
       time against a rising-edge reference.
     - blocks a requirement
     - The TAP budgets apply in ``func``, ``capture`` and ``bist``; ``shift`` gives every port
       3 ns; TDO is timed against the falling edge.
     - sign-off timing in every mode, ``signoff run --early`` in CI
   * - Sizing the outline from the first synthesis left out the scan swap, taps and hold
       buffers, so the placed design came to 57 to 59%.
     - blocks a requirement
     - The outline is sized from the scan-swapped area with taps and an allowance for the
       tree and hold repair, and corrected once after the first full pass.
     - floorplan check in CI, sign-off placement figures

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - failing case
     - severity
     - fix
     - covered by
   * - The outlier value macro (84 um tall) was turned on its side to fit a 42 um row, which
       a FinFET process does not allow.
     - blocks a requirement
     - Macros take only R0, R180, MX and MY. V stands upright at one end of the rows, across
       the channel, and the bus routes over it on M6.
     - floorplan check in CI (orientation)
   * - A core reset between the two macro writes of a vector left a mixed row.
     - breaks function
     - The high-half write's enable, address and data flops have no reset, so a vector whose
       first write happened always completes.
     - ``core_reset``
   * - After a lone beat 0 the selection's last step could fall on a beat 0, so the mask
       changed between the two beats of one vector.
     - breaks function
     - A vector takes its mask at beat 0 for both beats; a new mask applies from the first
       beat 0 after the last step.
     - ``golden`` (protocol errors shift the step count), ``protocol``
   * - BIST could take the macros before a read request accepted in the same cycle had issued
       its macro reads.
     - breaks function
     - BIST waits until every accepted read request has completed both macro reads.
     - ``bist`` (start with requests in flight)
   * - BIST never started if the writer stopped between its two beats.
     - blocks a requirement
     - Both readies drop at once on a BIST request; the pending beat 0 is kept and its beat 1
       is taken after BIST.
     - ``bist`` (start between beats)
   * - A core reset cleared the BIST result while the TAP's synchronized done flag still
       showed it as valid.
     - breaks function
     - The result registers have no reset and are loaded only at the end of a run while
       done is low; a reset clears only done, which the TAP then reports as "not run".
     - ``core_reset`` (capture across a reset after a failing run)

Review of the release 1.1 ECO plan
==================================

The reviewer had the requirements, the TAP and BIST sections of the interface and the ECO plan,
and worked IDCODE sharing the shift register, Update-DR under IDCODE and BYPASS, a TAP reset and a
core reset with a request pending, and scans of 0, 1, 23, 24 and 25 bits through 1.0 and 1.1.
These came out as the plan says, and the RTL change needed no fix. The findings were about the
bench, the sign-off configuration and the documents. One further weakness was found while the
bench was written, and is the last row.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - failing case
     - severity
     - fix
     - covered by
   * - The bench starts every run with bit 0 set, so on 1.1 no run would start in ``bist``,
       ``bist_fault``, ``core_reset``, ``tap_reset`` or ``run_bist``.
     - breaks function
     - The bench patch starts from bit 23 in every start task.
     - every run of the patched bench, on the patched RTL and on the ECO netlist (gate
       simulation)
   * - The random TAP walks of ``tap_reset`` pass through Update-DR under USER_BIST with random
       ``tdi``, and on 1.1 about one walk in eight would start BIST (1.0: almost never).
     - breaks function
     - The bench follows each walk with a model of the TAP and draws again a walk that would
       start BIST.
     - ``tap_reset``, seeds 1 to 12
   * - A new ``bist_read`` run would make 13, one over the sign-off limit of 12.
     - blocks a requirement
     - A run may name several tests (``+test=raw,special``), each from idle ports and both
       resets, so the bench keeps twelve runs and every check.
     - sign-off design and bench
   * - The interface still said bit 0 starts BIST and every scan must be 24 bits, and the test
       description's start example would not start 1.1. Both releases read the same IDCODE.
     - misleads the user
     - The interface and the test description give the 1.1 rule, what 1.0 did, and a start
       word (``0x800001``) that starts either release.
     - ``make tap-example`` replays the documented strings on the patched RTL
   * - A ``bist_read`` that started its failing run from bit 23 alone would fail on 1.0 before
       any read, for the wrong reason, and the plan's reads missed Pause-DR, 1-bit reads after
       a pass and flags set.
     - minor
     - ``bist_read`` starts its failing run with ``0x800001``, reads after a fail, after a pass
       and during a run, through Pause-DR, and checks that a scan with bit 0 alone starts
       nothing.
     - ``bist_read``, which fails on the 1.0 netlist at the first read after the fail
   * - The plan allowed cells to be added, but the configuration froze placement and base
       layers, and it had no goals on the frozen figures.
     - blocks a requirement
     - Goals of no cell added, removed, resized or moved and at most two nets rerouted, and the
       netlist frozen with the one AND gate excepted. A fix that needed cells would list them
       as exceptions.
     - sign-off frozen and goals
   * - The frozen start is the rebuilt 1.0 layout, which might differ from the released one.
     - blocks a requirement
     - ``make signoff`` first checks the rebuilt DEF and GDS against the SHA-256 that the 1.0
       release run read.
     - ``make eco-base-check``, and a planted fault that changes the DEF
   * - The project's netlist checks (chains, shift, four-state reset) ran on the 1.0 netlist.
     - blocks a requirement
     - ``make signoff`` runs them on the ECO netlist, and the hand-off set is written from it.
     - project checks of ``make signoff``
   * - The plan said a TAP reset clears a pending request. Only ``trst_n`` does; Test-Logic-Reset
       by TMS only selects IDCODE, and the start still runs, in both releases.
     - minor
     - The ECO plan says so.
     - ``tap_reset`` (``trst_n``); the TMS case is not run
   * - SVF repeats the last TDI of a scan of the same length, so a read after a start would
       start again.
     - misleads the user
     - The test description says to give the read's zeros explicitly.
     - none (a note for test programs)
   * - Any USER_BIST scan whose last bit is 1 starts BIST. A tester that leaves ``tdi`` high (the
       standard puts a pull-up on it) or shifts ones while reading will start a run.
     - misleads the user
     - Kept as designed, since guarding the start would need new cells; the test description
       says that reads shift zeros.
     - none

Review of the release 1.2 power plan
====================================

The reviewer had the requirements, the plan with its power recovery section, the interface, and
the drafted RTL and clock tree stage. It worked BIST on all 11 macros with the gated clocks (the
first and last reads of a run, the ends of the descending elements, read spacings of 1, 2 and
257 cycles, writes between reads), scan shift and at-speed capture, a core reset with the high
half pending, power-up in four states, read after write and reads in consecutive phases, the
gate enable's setup at SS and hold at the macro pins and the capture registers, and each new
gate against every use of its registers. It also ran the whole bench and the four-state reset
check on the drafted RTL, and a directed BIST test that made one macro return a wrong word at a
chosen March C read; every case was recorded with the right macro, address, background and
element. None of these broke the RTL. The findings were about the layout's gate, the power
estimate and the documents.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - failing case
     - severity
     - fix
     - covered by
   * - The RTL's ICGx1 drives the macro's 25 fF clock pin alone, and nothing buffers that net:
       about 190 ps of delay at SS and an edge of 230 to 250 ps at TT, against the clock-pin
       limit of 60 ps, on all 11 macros.
     - breaks sign-off
     - The clock tree stage swaps each macro's gate for an LVT ICGx5 (44 to 48 ps of edge at
       TT by the kit's tables) and places it 3 um from the pin. The plan says that the layout's
       gate differs from the RTL's.
     - sign-off ``clocks``, ``electrical`` and ``equiv`` on the 1.2 layout; the flow's clock
       pin slew line
   * - The plan's own savings add to 17.8 mW, which leaves 80.2 mW, and the new gates, flops and
       branch buffers cost some 0.1 to 0.3 mW back, so 80 mW was not shown.
     - target at risk
     - The plan states the range and the target was judged on a trial layout first: 78.35 mW
       by sign-off's power check, so nothing further was added. The recorded run gave 78.02 mW.
     - sign-off ``power`` and the ``power_mw`` goal
   * - The new branch trim pulls each SRAM's lead towards 20 ps (1.1: 24 to 45 ps), which
       tightens hold at the macro inputs, and if the tree ran out before the target the stage
       would remove a buffer and report a negative lead without an error.
     - weakness
     - The stage stops with an error in that case, and the plan says what the trim costs in
       hold. The trial layouts came out at 23 to 45 ps, and hold at FF at sign-off at +16.1 ps.
     - the clock tree stage's SRAM lines; sign-off hold at FF
   * - The documents no longer matched: the capture register "every cycle", ``high_pending``
       unknown "only before the first clock" (it is unknown up to the fifth edge of a
       power-up reset, as ``ce_in`` was in 1.1), the expected-word gate's cycles, the enable's
       budget (about 850 ps, not 940), the 41 clock gates of the test description and the
       clock tree section.
     - documents
     - Corrected in the plan and the test description.
     - this review
   * - The rest register becomes 512 gated port registers, whose gate could move them away from
       the mean clock arrival (1.1's extreme port register was at -30.4 ps of a 50 ps window).
     - risk, not shown
     - None needed: on the recorded layout of 1.2 the clk port registers lie within 15.9 ps of
       the mean at SS (1.1: 27.1 ps).
     - sign-off port skew


Review of the release 1.3 speed plan
====================================

The reviewer had the requirements, the plan with its speed section (the measurement of 1.2 at
869 ps and the proposed changes), the interface, the RTL with the drafted quantizer change, and
the first trial layout at 869 ps (synthesis and every layout stage at the grade's constraints,
with the 1.2 quantizer). It worked the statistics' read, decay, compare and write-back cycle by
cycle, the merge's fan-out and the BIST collar on the read side, the SRAM gates' enables at SS
and hold at the macro pins at FF, every stated latency and the throughput, what a core reset
clears, and the power and leakage of the trial. It ran the class table and the leakage check at
SS and TT on the trial, the bench on the drafted RTL (golden, random, core_reset, raw,special,
workload, tap_reset), and a bit-level model of the old and new group maximum on all 6,561
boundary tuples and 300,000 random ones. Timing at 869 ps closed on the trial without the RTL
change. What failed was leakage at SS and power.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - failing case
     - severity
     - fix
     - covered by
   * - Repair put 10,717 of 71,565 cells in SLVT (1.2: 1,922), and the trial leaked 2.336 mW at
       SS against the limit of 1.966, while TT passed at 1.550 mW. The limit allows roughly
       2,900 SLVT cells, so the 25% cap never binds, and repair has no leakage target.
     - breaks a target
     - After its repair rounds the ECO turns every SLVT cell, and then every LVT cell, with
       slack to spare into its twin of the next flavour up (``flow/eco.tcl``). The trial built
       that way kept 4,034 SLVT cells (5.8%) and leaked 1.889 mW at SS and 1.477 mW at TT on
       the 1.2 activity, and 1.958 mW at SS on its own in the recorded run. A
       second trial that barred SLVT from every repair before the ECO kept 48 SLVT cells and
       leaked 1.773 mW at SS, but took 0.33 mW more power.
     - ``make leakage-ss`` (1.966 mW) and ``scripts/vt_mix.tcl`` in ``make signoff``; the ECO
       stage's lines; sign-off ``leakage_power_mw`` goal
   * - Both power bars were missed: 80.28 mW at 1.0 GHz against 80.0 and 92.08 mW at 1.15 GHz
       against 92.0. The cells went from 28.73 to 30.99 mW at 1.0 GHz, through buffering, remapped
       cones, the tree and the SLVT cells themselves, and the plan had no power budget for the
       speed changes.
     - breaks a target
     - The Vt passes, with the quantizer change, brought the trial to 79.58 mW at 1.0 GHz and
       91.29 mW at 1.15 GHz by sign-off's power check. The plan gives the power of each trial.
     - sign-off ``power`` and the ``power_mw`` goals of both configurations
   * - The statistics' loop is the worst path of the trial (``port_beat`` to ``bank_stat``),
       with 17 of 21 cells in SLVT and about 215 ps in buffering and the bank decode, so
       barring SLVT could reopen it. The one-cycle loop itself is correct: a bank is touched at
       most every other cycle, so it needs no bypass.
     - risk
     - On the trial with SLVT held back until the ECO the class closed at +25.6 ps
       (``u_channel_stats``) in the flow's timing. Registered one-hot bank selects stay a
       candidate for a later release.
     - trial class table; sign-off setup at SS
   * - The plan refused copies of ``first_part`` because repair would clone them, but repair
       clones gates, not registers, and the trial buffered the fan-out instead.
     - plan wrong
     - The reason is corrected in the plan: the copies are not needed, because the class
       closed on the trial at +24.8 ps without SLVT.
     - trial class table
   * - The plan's reading missed two failing lines of 1.2 that the class table counts inside a
       unit: the collar's compare (``rdata`` to ``bist_fail``, -25.2 ps) and the dequantizer
       (``select_codes`` to ``deq_data``, -38.6 ps). ``rd_req_valid`` had 8.2 ps, under the
       grade's 10 ps goal.
     - plan incomplete
     - Added to the plan's reading. All three close on the trial by synthesis and repair at
       869 ps, without SLVT.
     - trial class table; sign-off setup in func and bist
   * - The SRAM gates are clocked 136 to 155 ps before their enables' launching flop, which
       leaves about 630 ps at 869 ps, and the plan had no change of its own for them.
     - risk
     - The trial met them by 93.2 ps with SLVT held back. A flop holding the next cycle's
       enable stays a candidate.
     - class "clock-gate enables, SRAM gates"; sign-off setup at SS in func and bist
   * - The quantizer change keeps the function (first largest, ties, the clamp at 3 and a scale
       of at least 1 all agree), but the trial without it already closed the quantizer, so its
       worth lies in the repair it saves, which no run showed.
     - unshown
     - Trials with the change needed some 1,800 fewer SLVT cells before recovery than the trial
       without it, and ``make quantizer-equiv`` proves the unit equal to 1.2's, with a planted
       change of the clamp shown to fail the proof (both in CI).
     - ``make quantizer-equiv``, ``quantizer-equiv-fault``; bench ``golden``, ``random``,
       ``raw,special``
   * - The plan cited a proof target and a run record that were not in the checkout.
     - documents
     - Both are committed (``make quantizer-equiv``, ``runs/008-speed-grade.rst``).
     - CI
   * - The trial's tree put the port registers at -27.3 to +40.9 ps of the mean (1.2: -21.0 to
       +10.6 in the flow), 9 ps inside the 50 ps window, and the plan did not say so.
     - note
     - The trial with SLVT held back came to -37.0 to +7.9 ps. The plan gives the window of the
       released layout.
     - sign-off ``clocks`` at both grades
   * - The macros keep 50 ps of hold at FF from a typical-only view, while the 20 ps lead is set
       at SS and shrinks at FF. Hold repair pads the writers.
     - note
     - None: sign-off's hold at FF passes on the trials.
     - sign-off hold at FF in every mode
   * - Latencies, throughput and the core reset: no register moves, the request is valid at H+4
       after beat 1, the bench gave 250 vectors per 1,000 cycles on each port, read after write
       at 4 cycles and the pass-through at 2, and a core reset clears what it did in 1.2.
     - none
     - None needed.
     - bench ``workload``, ``core_reset``, ``tap_reset``; gate-level runs at 869 ps

Review of the release 1.4 ECO plan
==================================

The reviewer had the requirements, the plan with its ECO section, the interface, the 1.3 RTL with
the 1.4 patch, the patch and ECO scripts, and the reports of the first trials of the ECO stage. It
worked every case of the start rule (scans of 0 to 25 bits with each fill, the last bits
undriven, the old start words), a start during a run, during a core reset and across
Test-Logic-Reset by TMS and by ``trst_n``, with ``clk`` running and stopped, the macros' clock
gates and enables at the last shift edge and the first capture edge, hold at FF and setup at SS
on the new paths, where the new cells stood, and the leakage at SS. It simulated the patched TAP,
bridge and BIST controller in a testbench of its own, ran the TAP examples on the patched RTL,
timed the 1.3 layout's macro pins in a timing session of its own, and summed the Liberty leakage
of the trials' added and removed cells.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - failing case
     - severity
     - fix
     - covered by
   * - The copied cone drove ``ce_in`` and ``we_in`` of seven macros from one gate each, because
       the new netlist merges the scan enable into each row's enable logic. The first trial read
       -386 ps at SS on ``u_value`` ``we_in`` (a 999 ps slew on an AO32x1), and the upper row's
       gates were legalized 49 um from their place.
     - breaks a target
     - Each macro's ``ce_in`` and ``we_in`` get an AND2 of their own 1.3 net and the inverse of the
       scan enable at the macro's own clock gate (33 cells beside the macro pins), and the TAP
       cones alone are copied from the netlist. The stage then kept setup at 22.5 ps against
       22.3 before it, with no repair round.
     - the ECO stage's lines; sign-off ``slack`` at both grades; ``equiv``
   * - The copied cones loaded 1.3 nets on critical paths: ``_017576_`` feeds the high half's
       write gate, whose enable went from +76 to -186 ps once two new gates hung on its INVx1
       driver.
     - breaks a target
     - Every 1.3 net that the patch loads gets a BUFx2 by its driver, which takes all the new
       loads, and new gates stand by their drivers.
     - the ECO stage's lines; sign-off ``slack``
   * - Repair after the patch was not held to the new logic: it put 2,578 hold buffers on 1.3
       paths whose hold had not changed, still ended at -40 and -186 ps, and the stage exited
       without an error. Its Vt passes then took a floor from the failing slack.
     - breaks a target
     - A round repairs only the side (setup or hold) that the patch made worse than both the
       ECO's aim and the start, and the stage fails if any scene ends worse. The Vt passes keep
       a floor of the aim or the start's worst setup, whichever is less. The released stage ran
       no repair round.
     - the ECO stage's lines (``repair rounds 0``)
   * - ``[frozen]`` would fail: the removed gates and the spare flops were not excepted, and a
       repair reused the name of a removed 1.3 cell (``hold2651``) for a new one elsewhere.
     - breaks a target
     - The seven removed gates and ``spare_*`` stand under ``except`` with their reason. Without
       repair rounds no name is reused.
     - sign-off ``frozen``
   * - The leakage at SS could not be shown to hold: the first trial's repair added about 20 uW
       against 8 uW of margin.
     - breaks a target
     - The spares and the patch cost about 0.5 uW. The Vt passes with the new floor turned 1,168
       SLVT cells into LVT and 818 LVT cells into RVT without moving any (registers and lockup
       latches keep their masters, so the chain description stays 1.3's), and the layout leaks
       1.883 mW at SS on its own recorded activity.
     - ``make leakage-ss``; sign-off ``leakage_power_mw`` goal
   * - The TAP examples and the bench still expected IDCODE version 1 and started BIST with
       ``0x800000``.
     - breaks CI
     - The bench and the TAP examples take the 1.4 values (``eco/tb.patch``), and the test
       description gives them.
     - CI ``bench`` and ``tap-example``
   * - A 3-bit scan of 1, 0, 1 formed the first drafted code ``1010`` from the captured 0 in bit
       20, while the specification said no scan under four bits could.
     - breaks function
     - The code is ``1011``. Bits 23 and 22 capture 0, and a scan of one to three bits leaves one
       of them in bit 21 or 20, where the code has 1s.
     - bench ``bist_read`` (every pattern of one to three bits, before a run, after a fail and
       after a pass); the reviewer's own testbench found the case on ``1010``
   * - ``trst_n`` drops a start that has read "running" while the core is in reset or its clock
       is stopped, and the specification said a start is never lost once "running" has been read.
     - specification wrong
     - The specification says that ``trst_n`` drops any start the core has not taken.
     - bench ``tap,start_pending``
   * - Nothing checked that the macros are quiet in shift: the bench held ``scan_en`` low, and the
       equivalence check compares with ``scan_en`` at 0.
     - weak test
     - The macro models flag an edge with ``ce_in`` or ``we_in`` high while the bench shifts, and
       the scan shift simulation of the final netlist does the same. The latter fails on the 1.3
       netlist.
     - bench ``bist,scan_quiet`` on RTL and netlists; ``scripts/scan_shift_sim.py``;
       ``scripts/scan_quiet_proof.tcl`` (``make scan-quiet-proof``), which proves every macro
       enable pin 0 with ``scan_en`` at 1 and fails on the 1.3 layout
   * - ``scan_en`` reaches the new gates and the clock gates' test enables untimed, since case
       analysis holds it in every mode, and the specification gave it no timing.
     - note
     - The specification says that ``scan_en`` and ``test_mode`` change only while the clocks are
       low, as ``scan_in`` does.
     - none beyond the specification

Found sound: the copied TAP gates give the request, ``data_shift[28]`` and ``[29]`` the RTL's
next state (decoded by hand); every listed start case other than the two rows above; a start
during a run is ignored; ``trst_n`` during a run leaves it running; a core reset during a run
reads "not run" and a later start works; Test-Logic-Reset with a start pending and ``clk`` stopped
gives exactly one run; no result is ever half-written; the clock gate's latch keeps every macro
edge in shift free of an enable; the first capture edge uses one ``macro_ce`` for the gate and the
pins; hold at the macro pins at FF (64 to 142 ps in 1.3); no new load on a synchronizer's first
stage; the TAP's new gates within 10 um of its flops.
