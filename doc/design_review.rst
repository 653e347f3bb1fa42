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

