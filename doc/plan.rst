=====================
Wellington-KVC plan
=====================

Wellington-KVC is one slice of the key-value cache of an LLM inference accelerator. The
accelerator carries 32 slices, one beside each attention core. A slice stores one attention
head's keys and values for 128 token slots each. The eight channels with the largest recent
magnitude (the outliers) are kept as exact BF16 values in a sparse side store, and the other
120 channels are rounded to INT4 with a power-of-two scale for every 32 channels. Reads return
dequantized BF16 vectors with the outliers merged back. The slice also carries the
neighbouring collective engine's 256-bit pass-through bus, and its own production test: full
scan, memory BIST and an IEEE 1149.1 TAP.

The block is one flat level, ``kvc_slice``, in ASAP7 at 1.0 GHz. The behaviour at its ports
is specified in the interface document; this plan gives the structure, the clocking, the
floorplan and the sizes and margins behind them.

Storage
=======

Every macro has 256 words. A word address is one vector, ``{kind, slot}``.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - one word holds
   * - dense banks D0 to D7
     - fakeram_256x64
     - 8
     - 16 channels as INT4 (bank b holds channels 16b to 16b+15)
   * - scale store S
     - fakeram7_256x32
     - 1
     - four 8-bit biased exponents, one per group of 32 channels
   * - outlier values V
     - fakeram_256x128
     - 1
     - eight BF16 values
   * - outlier index I
     - fakeram_256x64
     - 1
     - eight 7-bit channel indices and eight valid bits

The macros are single-ported, so the two ports share them by a fixed phase. A phase bit
toggles every cycle from reset. In phase 0 the writer owns the low half (D0 to D3) and the
side macros (S, V, I) and the reader owns the high half. In phase 1 it is the other way round.
No macro ever sees two requests in one cycle, and neither port waits for the other.

A vector is written whole. Beat 0's packed half is held until beat 1 is packed, then the low
half, S, V and I are written in one phase-0 cycle and the high half in the next cycle. The
high-half write register has no reset, so a core reset between the two writes can't leave a
mixed row. A reader takes the low half and the side macros in phase 1 and the high half in the
next cycle, so it sees either both writes or neither.

Each macro sits behind a wrapper (``kvc_sram_256x64``, ``kvc_sram_256x128``,
``kvc_sram_256x32``) with its BIST collar and its capture register. From release 1.2 the
macro's clock runs through a clock gate that opens only in cycles in which the macro is enabled,
and the capture register loads ``rd_out`` in the cycle after a read, with no logic in between.
The collar compares that register's output in parallel with the read path.

The kit's simulation models OR each write into the old word, so we use our own models of the
three macros (``tb/models``): a plain overwrite, unknown read data when ``ce_in`` is low, and a
stuck-at fault that the bench places through ``kvc_fault_pkg``. Sign-off names them as the
macro models.

Units and pipelines
===================

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``kvc_write_ingress``
     - port register, beat pairing, configuration packets, protocol errors
   * - ``kvc_config``
     - decay and outlier count per kind
   * - ``kvc_channel_stats``
     - 2 kinds x 128 channels x 15-bit decaying absolute maximum, 64 update lanes
   * - ``kvc_outlier_select``
     - top-8 scan per kind and the installed masks
   * - ``kvc_quantizer``
     - mask snapshot, group maxima, scale, INT4 rounding, outlier extraction, beat-0 hold
   * - ``kvc_store``
     - phase, the eleven wrappers and their collars
   * - ``kvc_read_pipe``
     - request register, credits, four-row buffer, dequantizer
   * - ``kvc_outlier_merge``
     - index decode and merge of 8 outliers into 64 lanes
   * - ``kvc_read_egress``
     - output register and skid buffer
   * - ``kvc_pass_through``
     - two-stage 257-bit pipeline, no reset
   * - ``kvc_mbist``
     - March C controller, backgrounds, first-failure capture
   * - ``kvc_tap``, ``kvc_tap_bridge``
     - TAP controller, IR, IDCODE, BYPASS, USER_BIST and the crossing into the core
   * - ``kvc_reset_sync``, ``kvc_sync``, ``kvc_clock_gate``
     - reset synchronizer, two-flop synchronizer, ICG wrapper

``LANES`` sets how many channels the datapath handles per cycle. The plan was 64, which moves
one vector every two cycles on each port. The first synthesis of the whole slice at 64 lanes
counted 83,011 cells against the planned 50,000 (the count by unit is in the runs record), so
``LANES`` is 32, which the requirements accept after trial synthesis with the throughput
halved: each port moves one vector every four cycles, 250 vectors per 1,000 cycles. The
specification's throughput goals are at least 247 vectors per 1,000 cycles on each port for
32 lanes.

Write pipeline
--------------

Cycle H is the cycle in which a beat is accepted. The beat sits in the port register for two
cycles, H+1 and H+2, one 32-channel part each, and each part's 32 statistics are read,
compared and written back in its cycle. The scan reads its two candidates in the first part's
cycle, before either part is written back. The mask is taken in the cycle beat 0 is accepted,
so the quantizer's first stage reads it from flops. Each part then takes two quantizer stages:
the first flags the outliers, extracts their values and forms the first levels of the group
maximum, and the second finishes the maximum, forms the scale and rounds. The write request is
registered in cycle H+4 after beat 1. The low half is written in H+4 or H+5 (whichever is phase
0) and the high half one cycle later, so the last macro write lands at most 6 cycles after
beat 1.

Read pipeline
-------------

A request accepted in cycle R reads the low half at the first phase-1 cycle from R+1 on. If
beat 1 of a vector was accepted in cycle H, its low half is written by H+5 at the latest, and a
read accepted in R = H+4 or later reads the low half in H+5 or later, after that write
whenever the write took H+5. Reads accepted 4 or more cycles after beat 1 therefore return the
new vector, against the specification's limit of 12.

The captured row (512 INT4, 32 scale, 128 value and 64 index bits) goes into a four-row
buffer. After it, the dequantizer, the index decode into one-hot lane selects, the merge and
the output stage hold on the skid buffer's registered ready, and ``rd_ready`` drives only the
skid buffer. The egress assembles two 32-lane parts into each 1024-bit beat.

A request takes a row when it is accepted and waits in a four-entry queue, one entry per row,
so ``rd_req_ready`` is simply "a row is free". The row's loop is as follows. A request accepted
in cycle R reads the low half in L = R+1 or R+2 and the high half in L+1, the row is readable
from L+3, and its four 32-lane parts leave the buffer in L+3 to L+6. The row is offered again
one cycle later, so the loop is 8 or 9 cycles. At one request every four cycles that needs
three rows, and the fourth is a spare for requests that arrive on a phase-1 cycle.

Selection rule
--------------

The top-8 scan of a kind starts after every 64th completed vector of that kind and is stepped
by that kind's data beats, two channels a beat, so a scan takes 64 beats. The mask a vector
uses is taken at its beat 0 and kept for its beat 1, and a new mask applies from the first
beat 0 after the scan's last step (vector 64n+96 without protocol errors). The mask is
therefore a function of the sequence of beats alone, and the reference model works at the
transaction level.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - ``clk``
     - port, shared with the attention core
     - 1.0 ns (10 ns in scan shift)
     - 
   * - ``tck``
     - port
     - 20 ns (10 ns in scan shift)
     - asynchronous to ``clk`` except in scan shift, where it runs in phase with it

.. list-table::
   :header-rows: 1

   * - mode
     - what runs
     - ``clk``
     - ``tck``
     - case analysis
   * - ``func``
     - traffic, configuration, TAP access
     - 1.0 ns
     - 20 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - scan load and unload
     - 10 ns
     - 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - at-speed capture
     - 1.0 ns
     - 20 ns
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - ``bist``
     - March C on all macros
     - 1.0 ns
     - 20 ns
     - ``test_mode`` = 0, ``scan_en`` = 0, collars selected

Every core flop has a synchronous reset from ``kvc_reset_sync``, because ASAP7 has no scan flop
with an asynchronous reset. The ready flops and ``rd_valid`` are cleared one cycle before the
datapath and released one cycle after it. The pass-through flops and the high-half write
register have no reset. The TAP keeps the asynchronous ``trst_n`` on its few flops, held off in
test mode.

The TAP and the core meet in ``kvc_tap_bridge``. BIST start is a level request from the TAP and
an acknowledge from the core, each through a two-flop synchronizer. On a core reset the
acknowledge takes the synchronized request's value, so a request that is pending at the reset
is never served twice. The BIST result registers have no reset and change only at the end of a
run, while the done flag is low, and done rises a cycle after they load. The TAP samples them
only while its synchronized done flag is high, so they are stable whenever it does. Busy falls
a cycle after done rises, so the TAP never sees both low between a run and its result.

Clock tree
----------

``clk`` reaches about 16,800 register clock pins and the 11 SRAMs through one tree of LVT
buffers (BUFx4 to BUFx12f, with a BUFx16f at the root), in clusters of at most 24 sinks within
40 um. The tree is planned with M5's resistance, since its upper levels are routed on M5 to M7.
The SRAMs' clock gates are taken off the tree that the builder would give the macros alone and
hung on the register tree above their own collar registers, at the lowest level that clocks each
macro at least 20 ps before the earliest register that writes it, because the macros want 50 ps
of hold on every input. Buffers added to each branch then bring the lead to within one buffer
of 20 ps. The registers that capture inputs are built 12 ps ahead of the rest, which saves most of
the hold cells that the 1,300 input paths would take, and hold repair adds the rest behind the
port buffers. The specification keeps every port register within 50 ps of the mean arrival. In
the recorded sign-off run of release 1.2 the mean arrival at SS is 362 ps, and the port registers
lie within 15.9 ps of it (release 1.1: 382 and 27.1 ps). ``tck`` has a small tree of its own for the 58 TAP and bridge flops.

Test
====

Scan
----

Every flop is a scan flop, swapped in after the floorplan, and 16 chains of 1,046 or 1,047 cells
are stitched by location after the first global placement. The longest chain may be at most 2%
longer than the shortest. A lockup latch goes wherever a chain passes from one clock-gate
branch or clock domain to another, falling-edge TAP flops lead their chain, and no chain ends
on a synchronizer's first stage. The stitch stage writes the chains' order, and the chain
description for test engineers is traced from the final netlist for the hand-off set.

Memory BIST
-----------

We take the March C test, alternating-bit data backgrounds against coupling between adjacent
bits, and the practice of starting self-test and reading its result codes over the test port
from "Testability Design and Realization of User Special Keyboard" (sections 1.2 and 3.2.3).

March C has seven elements and 11 operations per word:
``{any(w0); up(r0,w1); up(r1,w0); any(r0); down(r0,w1); down(r1,w0); any(r0)}``. With four
backgrounds and all 11 macros in parallel, one run takes 4 x 11 x 256 = 11,264 operation
cycles. Starting takes two cycles for the readies to fall and at most a few more for accesses
already taken, and the last compare lands three cycles after the last read, which leaves
about 720 cycles of margin against the limit of 12,000.

Floorplan
=========

The outline is sized in the floorplan script from the netlist: the synthesized cell area, plus
the scan swap (0.073 um2 a flop), the port buffers and a 12% allowance for the clock tree and
hold repair, plus the macros and taps, all over 53%. At 32 lanes that is 10,888 um2 of cells,
8,076 um2 of macros and about 190 um2 of taps, so the core is 240.62 by 150.39 um at 1.6:1.
Placement fills 51.2% of it, which leaves 1.8 points for the tree and hold buffers. The outline
is corrected once from the first routed pass before it is frozen.

Data flows from south to north. The write port and its pipeline fill the south band, the read
pipeline and the read port the north band, and the macros stand in two rows across the middle.
The lower row holds D0 to D3, S and I, and the upper row D4 to D7 over D0 to D3. V is 84 um tall
and a FinFET macro can't be turned on its side, so V stands upright (R180) at the east end of
the rows, across both rows and the channel between them. Macros take only R0, R180, MX and MY.
They stand in pairs with their pin edges facing a shared 12 um channel, which holds the collars
and capture registers, each fenced into the half of the channel beside its macro. R180 and MX
both flip a macro top to bottom, so the write pins face south and the read data faces north.

The channel between the rows is 22 um tall and has no rows. It carries the pass-through bus
from the west pins to the east pins on M6 over its full width (M5 to M7 pass over the macros,
whose obstructions stop at M4), and its two flop stages are fenced 9 um wide at the west and
east ends. The TAP, the bridge and the BIST controller are fenced in the south-west corner,
beside the test pins. Every macro has a 2 um halo.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - write port, clocks and resets, TAP and scan (test pins in the first 40 um)
   * - north
     - read request and response
   * - west
     - ``pt_in_valid``, ``pt_in_data``, on M6 within the channel's height
   * - east
     - ``pt_out_valid``, ``pt_out_data``, on M6 within the channel's height

Signals use M1 to M7. M8 and M9 carry power only.

Where the cells lie
-------------------

The placer fills the core unevenly, and the pictures show why. The write port's 1,035 pins take
about 104 um of the south edge (41 to 145 um), and the write ingress (1,049 registers) lies in a
strip along it, under the lower macro row. The channel statistics (3,848 registers, the largest
register group) read every write beat and feed the outlier selection, which sits beside S and I.
The widest free area near the ingress is the west flank, 46 um wide over the full height, so the
statistics fill it, and that flank is the densest part of the core. The read pipeline
(3,920 registers), the merge and the egress sit in the north-east, between V, the upper row and
the read pins in the east third of the north edge. The south-east, under V and east of I, is
the farthest point from both ports and is left nearly empty.

We tried the write pins in the east part of the south edge (120 um onward), so that the
ingress would lie under S, I and V and the statistics could move into the empty south-east.
At global route it was worse on every count: the ingress had only the 22 um below the macro
row to fit in, 1,740 gcell edges ran over the adjusted capacity (186 with the pins where they
are), and the routed wire grew from 743,466 to 790,034 um. Setup slack at SS on the global
routes was about the same (38.4 against 35.7 ps). The pin span therefore stays, with the
statistics in the west.

Power
=====

The specification limits static drop to 3% per rail at 1.25 times the peak workload's power,
which is 2.4% at the workload's power. The macros alone take 34 mW (nine 256x64 at 3.0 mW, the
256x128 at 5.0 and the 256x32 at 2.0), and we take about 80 mW in all for the grid's design,
with the cells sharing the rest by area.

The supply enters from bumps on a 50 um array centred on the block. We take VDD and VSS
alternating in a checkerboard, the harsher reading, which gives 15 bumps, 8 of them VDD, at
about 14 mA each, each modelled as a 16 um pad on the M9 straps. The grid is sized from that
current: M1 and M2 rails, M5 straps 0.12 um wide at 5.4 um pitch, M6 0.288 um at 5.4 um, M7
0.544 um at 10.8 um, and M8 and M9 1.5 um at 5.0 um. Over the macros M5 to M7 are twice as dense,
except over V, where M6 is left as it is for the bus. The drop on the floorplan, before
placement, was 0.87% on VDD and 1.04% on VSS.

The first recorded layout dropped 2.31% on VDD, and the worst cells were clock and slew buffers
at the ends of rows beside a macro's halo (at 143.3, 88.8 um beside D7, and at 76.4, 24.0 um
beside D1). A row ends 2 um from its macro, and the nearest M5 strap of the net could stand up to
5.4 um further in, so those cells drew their current along several microns of rail. The grid
stage now adds an M5 strap of each net within 1.5 um of every such column of row ends where none
stands, 13 straps in all, and a second pass of the grid generator drops their vias to the rails
and to the M6 straps.

.. list-table:: Grid trials on the floorplan
   :header-rows: 1

   * - change from the grid above
     - worst drop
   * - M8 and M9 straps 0.5 um wide
     - 2.2%
   * - no tightening over the macros
     - 1.36%
   * - M7 at half density
     - 1.44%
   * - bumps 70.7 um apart
     - 2.1%

Power recovery of release 1.2
-----------------------------

Release 1.1 was signed off at 98.08 mW on the peak workload at TT, and the accelerator carries
32 slices, so every milliwatt here is 32 on the chip. Release 1.2 is a new layout of the same
outline, ports and pins, with the same function and test behaviour, and it aims at 80 mW.

The figures below come from the whole sign-off run of release 1.1 (commit ``0d09e6b``), split by
``scripts/power_breakdown.py``. Sign-off counts each macro as its Liberty power plus the
specification's analysis figure (34 mW for the eleven), so the macro line is 31.22 mW of
Liberty power and 34.0 mW that no change here can move.

.. list-table:: Release 1.1 by part (mW)
   :header-rows: 1

   * - part
     - slice
     - 32 slices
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
   * - of which leakage at TT
     - 1.46
     - 47

The Liberty power of a macro is 1.345 pJ on each clock edge, enabled or not, and 0.129 mW of
leakage. The wrappers clock every macro on every cycle, while the workload enables each on
46.3% of cycles (24.8% writes, 21.5% reads). That is 29.6 mW of clock energy, of which 15.9 mW
comes in cycles in which the macro does nothing.

.. list-table:: Release 1.1 logic by unit (mW, internal, switching and leakage)
   :header-rows: 1

   * - unit
     - cells
     - power
     - 32 slices
   * - clock tree
     - 1,394
     - 6.17
     - 197
   * - ``kvc_quantizer``
     - 10,192
     - 4.91
     - 157
   * - ``kvc_channel_stats``
     - 10,660
     - 4.64
     - 148
   * - ``kvc_write_ingress``
     - 6,051
     - 4.00
     - 128
   * - ``kvc_pass_through``
     - 2,431
     - 3.78
     - 121
   * - ``kvc_read_pipe``
     - 8,871
     - 2.79
     - 89
   * - ``kvc_outlier_merge``
     - 6,451
     - 2.10
     - 67
   * - ``kvc_read_egress``
     - 7,954
     - 1.27
     - 41
   * - ``kvc_store`` without the macros
     - 5,037
     - 2.57
     - 82
   * - ``kvc_outlier_select``
     - 4,410
     - 0.42
     - 14
   * - the rest
     - 862
     - 0.21
     - 7

Cells that the flat netlist names by number are counted with the first named register they
drive. Of the 16,791 registers, 3,547 run on the free clock and take 6.6 mW, and a free register
whose data never moves still takes 1.2 uW (the BIST controller's address registers). The
largest free groups are the write ingress's two 512-bit part registers (1.86 mW), the
quantizer's second stage (1.0 mW), the pass-through stages (1.31 mW), the eleven capture
registers (736 flops, 1.27 mW) and the high-half hold register (264 flops, 0.33 mW). The free
part of the clock tree (368 buffers) takes 3.72 mW and the 1,012 buffers behind the 41 clock
gates take 2.44 mW. The quantizer's second stage, the pass-through and the part register load
valid data on nearly every cycle of the workload, so a gate would save nothing there.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - line of the breakdown it answers
     - enable duty
     - expected saving
   * - a clock gate in each wrapper in front of the macro's clock pin, enabled by the macro's
       own ``ce_in`` (after the BIST select)
     - macros, Liberty (clock energy in idle cycles)
     - 0.463
     - 15.9 mW
   * - a clock gate on each capture register, enabled by a flop that holds "the macro read in
       the last cycle"
     - registers on the free clock (capture registers)
     - 0.215
     - 0.7 mW
   * - a clock gate on the high-half hold register, enabled by the low-half write
     - registers on the free clock (high-half hold)
     - 0.248
     - 0.25 mW
   * - a clock gate on the write ingress's rest register, enabled by a transfer
     - registers on the free clock (part registers)
     - 0.50
     - 0.3 mW
   * - a clock gate on each collar's expected-word registers, enabled in the cycle of a BIST
       read and the cycle after it
     - registers on the free clock (BIST collars)
     - 0
     - 0.09 mW
   * - the SRAM branches of the tree end at the macros' gates, with BUFx4 in place of BUFx12f
     - clock tree, free part
     - 1
     - 0.1 mW
   * - fewer free sinks, so fewer free leaf buffers
     - clock tree, free part
     - 1
     - 0.5 mW

That is about 18 mW, and the 35 new gates, the 11 ``read_done`` flops and the SRAM branch
buffers cost some 0.1 to 0.3 mW back, which leaves release 1.2 between 79.9 and 80.5 mW by this
estimate. The target is therefore judged on a trial layout before anything else is added.
Leakage is 1.46 mW at TT, of which the macros take 1.42, so a move to a higher threshold voltage
is worth at most 0.04 mW at TT. It matters at SS, where release 1.1's cells leak 0.379 mW
against 0.044 at TT (1.797 mW in all at SS, ``make leakage-ss`` on the layout and activity of its
record run), and 1.2 is held to that figure.

The first trial layout came to 78.35 mW by sign-off's power check, so nothing was added to the
list. The recorded run of release 1.2 gave 78.02 mW (``runs/007-power-recovery.rst``): 49.29 mW in
the macros (65.22 in 1.1) and 28.73 mW in the logic (32.86), of which the clock tree took 5.09,
the registers 10.82 and the combinational cells 12.68. The read pipe lost 1.0 mW of its own,
because its row buffer now sees the capture registers change only after a read. Leakage came to
1.460 mW at TT and 1.787 mW at SS (1.1: 1.462 and 1.797). For 32 slices that is 2.50 W against
3.14 W.

Each gate is the kit's ICG behind ``kvc_clock_gate``, with its test enable on ``scan_en`` as for
every other gate in the design, so every gated register and macro is clocked on every shift
cycle. In capture and in function the gates follow their enables.

Cases
~~~~~

Macro accesses stay exactly as they were. The macro's clock pulses at an edge only when its
``ce_in`` is high at that edge, and a macro with ``ce_in`` low does nothing. The enable is the
wrapper's ``macro_ce``, taken after the BIST select, so these cases need no logic of their own:

- BIST on all 11 macros. The collar drives ``macro_ce`` from ``bist_enable`` while BIST runs, so
  each March C read and write opens the gate.
- The high half of a write lands in the cycle after the low half. ``high_pending`` is part of the
  high half's enable, and it has no reset, so a core reset with the high half pending still
  opens the gate and writes the high half.
- The first cycles after power-up. The enable comes from reset flops (``phase``, the request
  and read valids) and from ``high_pending``. With the shortest power-up reset, ``high_pending``
  and so the high half's enable stay unknown up to the fifth clock edge, exactly as the macro's
  ``ce_in`` was in release 1.1, while the arrays hold no data yet. After a core reset in traffic
  every enable is known.
- Read after write. Only read edges set ``read_done``, and the macro's output holds between
  its accesses, so the capture register loads exactly in the cycles in which a reader or the
  collar uses it.

Timing. The gate's enable is ``ce`` through the BIST select. For a read it comes from the read
queue's state, some eight cells from flops. The gate is clocked early, because the macro must be
clocked 20 ps before its earliest writer for the 50 ps of hold on its inputs, and the gate's own
delay comes on top, so the enable has about 850 ps at SS less the gate's setup of about 50 ps.
The RTL's gate is the kit's smallest ICG, which would take some 190 ps at SS to drive the
macro's 25 fF clock pin, with an edge far beyond the clock-pin slew limit. The tree stage
therefore swaps each macro's gate for an LVT ICGx5 (about 55 ps at SS, 45 ps of slew at TT),
places it next to the macro's clock pin and hangs it on the register tree. The branch is tapped
at the lowest level that clocks the macro 20 ps or more before its writers, the gate's delay
included. A level of the tree is some 40 ps, so the stage then adds buffers to the branch one at
a time while the lead stays at least 20 ps. The leads come out within one buffer of 20 ps,
where release 1.1 had 24 to 45 ps, so hold repair at the macro inputs may add a few cells, and
sign-off judges hold at FF.

Speed grade of release 1.3
==========================

The accelerator's next part pairs the slices with HBM3E stacks whose fabric clock is 1.15 GHz,
and the die is binned, so one layout must be signed off at 1.15 GHz (869 ps) and at 1.0 GHz. The
grade's limits keep every port budget at the 1.0 GHz grade's share of the period (write port
348 ps, read port 392 ps, pass-through bus 435 ps), and every latency of the interface document
stays as it is. Release 1.2 met 1.0 GHz with 50.2 ps of setup slack at SS, so at 869 ps it is
about 81 ps short before the 10 ps that the grade's goal asks.

Measurement
-----------

The table comes from ``make timing-classes`` on the 1.2 layout, with the SS parasitics of its
record run and the 1.15 GHz constraints (``scripts/timing_classes.tcl``). It reads -82.1 ps where
sign-off's timing check, run on the same layout and constraints, reads -80.8 ps with 3,818 of
34,297 endpoints failing (``runs/008-speed-grade.rst``). Each endpoint counts once, in the first
class whose rule its worst path meets. Func and capture give the same rows, and bist differs only
in a few hundred endpoints that its case analysis takes out.

.. list-table:: Release 1.2 at 869 ps, setup at SS in func, by class (ps)
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - worst
     - TNS
   * - register to register inside a unit
     - 21,210
     - 649
     - -82.1
     - -13,909
   * - register to register between units
     - 10,094
     - 3,402
     - -67.5
     - -59,310
   * - SRAM read to capture
     - 736
     - 0
     - 543.8
     - 0
   * - into SRAM pins through the BIST collar
     - 846
     - 19
     - -25.9
     - -145
   * - clock-gate enables, SRAM gates
     - 11
     - 2
     - -18.2
     - -31
   * - clock-gate enables, other gates
     - 61
     - 0
     - 32.8
     - 0
   * - inputs
     - 1,039
     - 0
     - 8.2
     - 0
   * - outputs
     - 1,030
     - 0
     - 109.2
     - 0
   * - pass-through bus
     - 514
     - 0
     - 62.1
     - 0

The other classes (crossings, the scan and reset bounds) have 123 ps or more.

.. list-table:: Release 1.2 at 869 ps, setup at SS in func, by unit of the endpoint (ps)
   :header-rows: 1

   * - unit
     - endpoints
     - failing
     - worst
     - TNS
   * - ``u_channel_stats``
     - 7,688
     - 3,318
     - -57.2
     - -56,056
   * - ``u_quantizer``
     - 3,211
     - 393
     - -82.1
     - -12,583
   * - ``u_outlier_select``
     - 1,092
     - 259
     - -41.2
     - -3,626
   * - ``u_read_pipe``
     - 7,353
     - 78
     - -38.6
     - -898
   * - ``u_store``
     - 3,148
     - 23
     - -25.9
     - -206
   * - ``u_mbist``
     - 230
     - 1
     - -26.9
     - -27
   * - the other units
     - 15,910
     - 0
     - 15.4
     - 0

The three worst paths of each failing class, split by ``scripts/timing_classes.py`` (cell and
wire delay from the launching clock pin, the largest fan-out on the path with its stage delay,
the cells on the path by Vt as RVT/LVT/SLVT, and the capture clock's arrival less the launch's):

.. list-table:: Worst paths of release 1.2 at 869 ps (ps)
   :header-rows: 1

   * - class
     - path
     - slack
     - cells
     - wires
     - fan-out
     - Vt
     - skew
   * - inside a unit
     - ``u_quantizer.s2_partial[13]`` to ``field_code[6]`` of part 2
     - -82.1
     - 785
     - 37
     - 20 (26)
     - 6/5/11
     - -63
   * - inside a unit
     - the same start to ``field_code[6]`` of part 3
     - -75.9
     - 785
     - 38
     - 20 (26)
     - 6/5/11
     - -45
   * - inside a unit
     - the same start to ``field_code[34]`` of part 2
     - -70.8
     - 795
     - 26
     - 28 (26)
     - 3/8/13
     - -63
   * - between units
     - ``u_write_ingress.first_part`` to ``u_quantizer.s2_partial[0]``
     - -67.5
     - 862
     - 25
     - 13 (42)
     - 0/12/14
     - -41
   * - between units
     - ``u_outlier_select.candidate_kind`` to ``u_quantizer.entry_index[51]``
     - -64.3
     - 822
     - 16
     - 38 (60)
     - 4/14/3
     - -54
   * - between units
     - ``u_outlier_select.candidate_kind`` to ``u_quantizer.entry_index[36]``
     - -62.3
     - 811
     - 12
     - 11 (55)
     - 6/8/6
     - -55
   * - into SRAM pins
     - ``u_mbist.background[1]`` to ``u_value`` ``wd_in[91]``
     - -25.9
     - 710
     - 48
     - 37 (49)
     - 3/9/4
     - -69
   * - into SRAM pins
     - ``u_mbist.background[0]`` to ``u_dense_6`` ``wd_in[9]``
     - -21.2
     - 710
     - 78
     - 24 (69)
     - 5/6/4
     - -39
   * - into SRAM pins
     - ``u_mbist.active`` to ``u_dense_6`` ``wd_in[23]``
     - -16.6
     - 727
     - 46
     - 28 (102)
     - 8/1/4
     - -49
   * - SRAM gate enables
     - ``u_read_pipe.queue_head[1]`` to the ``u_value`` gate
     - -18.2
     - 615
     - 59
     - 13 (65)
     - 3/7/1
     - -136
   * - SRAM gate enables
     - the same start to the ``u_index`` gate
     - -13.2
     - 615
     - 52
     - 13 (65)
     - 3/7/1
     - -139
   * - SRAM gate enables
     - the same start to the ``u_dense_0`` gate
     - 35.3
     - 579
     - 38
     - 13 (65)
     - 3/5/2
     - -147

Reading the paths:

- Every failing path is mostly cells. Wires take 12 to 78 ps of the 700 to 860 ps. Release 1.2's
  netlist was synthesized, and its layout repaired, against 1,000 ps, and repair stops at its
  target, so nothing on these paths was sized or restructured for 869 ps.
- The worst class is the quantizer's second stage. The group maximum takes three levels of 8-bit
  compare and select (the last two maxima and the clamp at 3) before the top fans out to 32 lanes
  of rounding, and the field registers sit behind their part's clock gate, whose branch clocks
  them 45 to 63 ps before the free stage-2 registers.
- Between units, the part position (``first_part``) and the candidate's kind reach the quantizer's
  first stage and its mask snapshot through wide selects (fan-out 13 to 38).
- The statistics hold most of the TNS: 3,318 of their 7,688 endpoints fail, by 17 ps on average,
  on the read, decay, compare and write-back of each part from the write ingress's part register.
  That loop stays in one cycle, as the requirements ask.
- The BIST background and active flops drive the collar muxes in front of all eleven macros'
  write data (fan-out 24 to 37).
- An SRAM gate is clocked some 140 ps before its enable's launching flop, because it must clock
  the macro 20 ps before the macro's writers and the gate's own delay comes first. Its enable
  comes from the read queue's state.
- Two failing lines lie inside units and are easy to miss in the class table: the BIST
  collar's compare (``rdata`` to ``bist_fail``, -25.2 ps) and the dequantizer
  (``select_codes`` to ``deq_data``, -38.6 ps).
- The ports, the pass-through bus and the SRAM reads pass. The read port's input
  ``rd_req_valid`` has only 8.2 ps, under the grade's goal of 10 ps.

Changes
-------

Each change names the line of the measurement that it answers.

.. list-table::
   :header-rows: 1

   * - change
     - line it answers
   * - synthesis and every layout stage take the 1.15 GHz constraints (``constraints/func_1150.sdc``
       and the test modes beside it), so that mapping, placement, the tree and every repair work
       to 869 ps
     - every failing class, above all register to register between units (3,402 endpoints) and
       ``u_channel_stats`` (3,318), whose paths were never sized for 869 ps
   * - the quantizer's last two levels of group maximum become six compares side by side and a
       one-hot select of the first largest partial, with the clamp at 3 decided from the partials
       in parallel, so one level of compare stands before the top's fan-out to the lanes where
       three stood
     - register to register inside a unit, ``u_quantizer`` (-82.1 ps, the worst path)
   * - after its repair rounds, the ECO turns every SLVT cell with slack to spare into its LVT
       twin, and then every such LVT cell into its RVT twin, in passes from 200 ps of slack down
       to 45 ps, keeping its setup target. Synthesis still maps to RVT and LVT only, and repair
       may take SLVT where a path misses
     - the cells of the failing paths (the worst paths carried 3 to 14 SLVT cells), within the
       leakage budget
   * - the ECO stage keeps its targets of 25 ps setup and 15 ps hold, now at 869 ps, above the
       grade's goals of 10 and 5 ps
     - every class, at the last stage

The group maximum keeps its function exactly: ``make quantizer-equiv`` proves the new unit equal
to release 1.2's ``kvc_quantizer`` with the equivalence checker, and ``make
quantizer-equiv-fault`` shows the proof failing on a copy whose clamp gives 2. No register moves
and no stage is added, so every latency of the interface document and the throughput stay as
they are, and the locked testbench runs unchanged.

The budgets that the speed changes must keep are those of release 1.2's record run: power at
most 80.0 mW at 1.0 GHz (1.2: 78.02) and 92.0 mW at 1.15 GHz, and leakage at most 1.606 mW at TT
(1.460) and 1.966 mW at SS (1.787). The macros take 49.29 mW of the first and 1.418 mW of each
leakage figure, and no change here moves them. SLVT leaks about 63 nW a cell at SS, LVT 16 and
RVT 1.8, so the SS budget leaves room for some 2,900 SLVT cells beside the rest, and the 25% cap
on SLVT never binds.

Weighed and not taken:

- An added stage in the quantizer would delay the write request by a cycle, and read after write
  is stated from the 4th cycle after beat 1.
- The statistics' read, decay, compare and write-back stay in one cycle, as the requirements ask.
  Registered one-hot bank selects would take the decode and part of the fan-out out of that
  loop. They are not needed, because the loop closes at 869 ps with SLVT held back.
- The mask bypass (a mask installed in the cycle of a snapshot is passed on at once) fixes which
  vector first uses a new mask, so the path from the candidate's kind to the snapshot stays.
- Copies of ``first_part`` for each unit would shorten the fan-out into the quantizer's first
  stage and the statistics. Repair buffers that fan-out and does not copy registers, and the
  class closes without them.
- A flop holding each SRAM gate's enable for the next cycle would shorten the enable path. The
  enables close with some 90 ps to spare.

Trials
------

Each trial ran synthesis and the whole layout at 869 ps. Timing is the flow's own, on its
extracted wires at SS, after the ECO. Leakage is ``make leakage-ss`` at SS and TT on the 1.2
record run's activity, and power is sign-off's power check on the workload at each grade.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup (ps)
     - cells
     - SLVT
     - leakage SS / TT (mW)
     - power 1.0 / 1.15 GHz (mW)
   * - 1
     - the 1.2 netlist with the 869 ps constraints
     - placed +60.4, stopped in routing
     - 
     - 
     - 
     - 
   * - 2
     - synthesis at 869 ps
     - +37.8
     - 71,565
     - 10,717
     - 2.336 / 1.550
     - 80.28 / 92.08
   * - 3
     - 2 with the quantizer change and the Vt passes
     - +22.3
     - 69,766
     - 4,034
     - 1.889 / 1.477
     - 79.58 / 91.29
   * - 4
     - 3 with SLVT held back until the ECO
     - +25.0
     - 74,153
     - 48
     - 1.773 / 1.451
     - 79.91 / 91.67

Trial 1 ran out of memory in detailed routing beside two other runs, and its placement said what
was needed. Trial 2 showed that synthesis and repair at 869 ps close timing, but with SLVT in 15%
of cells, over the leakage budget at SS and over both power bars. Trial 3 let repair take SLVT as
before and took back, at the end, 4,904 SLVT cells to LVT and 5,234 LVT cells to RVT. Trial 4
barred SLVT from every repair before the routed ECO, which then needed only 57 SLVT cells to
reach its target, but the repair without SLVT added 4,400 cells of buffering and sizing, and it
came to 79.91 mW at 1.0 GHz, 0.09 mW under the bar. Trial 3 keeps 0.42 mW of the power bar at
1.0 GHz and 0.71 at 1.15 GHz, and 0.077 mW of the leakage budget at SS on the 1.2 activity, so
release 1.3 takes its flow. On its own workload's activity the same layout leaks 1.958 mW at SS,
which leaves only 0.008 mW, because that activity holds more SLVT inputs in their leakier state.

Results
-------

The recorded runs of release 1.3 (``runs/008-speed-grade.rst``) judged the layout of trial 3,
which the flow rebuilt to the same DEF. At 1.15 GHz setup is +29.1 ps at SS and hold
+12.3 ps at FF, and at 1.0 GHz +102.1 and +12.3 ps, in every mode. Power is
91.29 mW at 1.15 GHz and 79.58 mW at 1.0 GHz, and leakage 1.487 mW at TT and
1.958 mW at SS. The worst class at 869 ps is now the read port's inputs (+28.6 ps), and each
class that failed in 1.2 gained 62 to 122 ps.

Functional ECO of release 1.4
=============================

Release 1.3 is signed off at both grades, but its test access has limits that a tester would meet
on the first part. Any USER_BIST scan whose last bit is 1 starts BIST, and an undriven ``tdi``
reads 1. Every release reads the same IDCODE. Scan shift opens every SRAM clock gate while the
macros' ``ce`` and ``we`` come from shifting flops, so the macros take a random access at every
shift edge. A Test-Logic-Reset by TMS with a start pending had never been run. The hand-off also
lacks spare cells, and its Liberty gives clock-to-output arcs without the block's derates.

Release 1.4 changes the function as a functional ECO on the routed 1.3 database, so timing
closure at both grades, the outline, the pins and the clock tree stay as signed off. It is a
drop-in for 1.3.

Function
--------

The specification gives the new rules (interface, USER_BIST register and resets). The RTL
change is ``eco/rtl.patch``, which make applies to a copy of the 1.3 sources:

.. list-table::
   :header-rows: 1

   * - change
     - RTL
     - registers or pins whose input function changes
   * - start code ``1011`` in USER_BIST bits 23 to 20
     - ``kvc_tap``: ``user_start`` compares four bits
     - D of ``u_tap_bridge.request``
   * - IDCODE ``0x24B56001`` (version 2)
     - ``kvc_pkg``: ``IDCODE_VALUE``
     - D of ``u_tap.data_shift[28]`` and ``[29]``
   * - macros quiet in scan shift
     - the three SRAM wrappers: ``ce_in`` and ``we_in`` are ANDed with the inverse of
       ``test_enable`` (the scan enable)
     - ``ce_in`` and ``we_in`` of all 11 macros

The macro clock gate is left as it is. In shift it still opens (its test enable is the scan
enable), but with ``ce_in`` and ``we_in`` low the macro does nothing at the edge. Gating the
clock itself in shift would leave the macros' inputs without a clock in the shift mode's timing,
and would change the tree's cells. In capture and in functional use ``scan_en`` is low and the
AND passes the enables unchanged, so capture and function are as in 1.3. The path from
``scan_en`` to the macros is held constant by case analysis in every mode, so it adds no timed
path, and the specification has ``scan_en`` change only while the clocks are low. It adds one
gate (about 10 to 15 ps at SS) to each macro enable path, which had 67 to 224 ps of setup slack
at SS in 1.3.

A Test-Logic-Reset reached by TMS does not touch the bridge's start request, so a pending start
is kept and the core takes it once when it can. This needs no RTL change. The specification
allows the start to be taken once or dropped, and the bench holds either outcome with an
assertion. No register is added, so the scan chains, their order and the chain description stay
as in 1.3.

The ECO
-------

``make release-1.3`` rebuilds the 1.3 layout from its release commit and holds its DEF and GDS to
``signoff/release-1.3.sha256``. The patched RTL is synthesized alone with the flow's constraints,
and ``flow/eco_patch.py`` copies the TAP's changed cones out of that netlist into the 1.3
database:

* ``eco/endpoints.txt`` names the D pins of the request and of ``data_shift[28]`` and ``[29]``.
  For each, the cone is traced back in the new netlist to anchors: outputs of registers, clock
  gates and macros, input ports, and nets that reach an unchanged input pin of a register,
  clock gate or macro. Register, clock gate and macro names survive synthesis and layout, so
  each anchor is found on the 1.3 netlist by instance and pin. A mux-scan register's functional
  input is its scan mux's B1 pin.
* Where an anchor reaches several pins, the pin nearest the endpoints is taken, and no new load
  goes on a synchronizer's first stage, so the request crossing keeps its structure.
* The gates that the moved endpoints leave without loads are removed, back to the registers.
  On the rebuilt 1.3 layout these are seven gates of the old request and IDCODE logic.

The macro enables are not copied. Synthesis merges the AND with the scan enable into each row's
enable logic, so the copied cone drove the enables of seven macros from one gate, up to 200 um
away, which read -386 ps at SS in the first trial. ``flow/eco_function.tcl`` puts the same
function at each macro instead: its ``ce_in`` and ``we_in`` each get an AND2 of their own 1.3 net
and the inverse of the scan enable that the macro's own clock gate takes at its test enable. That
is 33 cells beside the macro pins, and no 1.3 cell loses its load. The sign-off's equivalence
check proves the layout equal to the new netlist with ``scan_en`` at 0, and the bench and the
scan shift simulation check the macros with ``scan_en`` high. ``scripts/scan_quiet_proof.tcl``
proves the gating on the final layout's netlist: with ``scan_en`` at 1 and every other input and
register unknown, the timer's three-valued simulation gives 0 at all 22 enable pins.

The stage adds the cells, moves the endpoint pins and removes the dead gates. Every 1.3 net that
the patch loads gets a BUFx2 by its driver, which takes all the new loads, because a 1.3 driver is
held as it is and a new load far away slowed a 1.3 clock gate's enable by 260 ps in the second
trial. New gates stand by the cells that drive them, and the pin gates by their macro pins. The
spare cells come in, and the legalizer runs with every 1.3 cell locked, so that only new cells
move. Only nets whose pins changed are routed again. Where the patch makes setup or hold worse
than both the ECO's aim (25 ps of setup, 15 ps of hold) and the 1.3 start, a repair round fixes
that side alone with every 1.3 cell held by ``dont_touch``, and the stage fails if a scene still
ends worse. The Vt passes of the timing ECO then run with a floor of the aim or the start's worst
setup, whichever is less, which turns cells with slack to spare into a higher threshold voltage
with the same footprint. Registers and lockup latches keep their masters, because the chain
description names each scan cell's master and must stay 1.3's. The flow's finish stage fills the rows again and writes the final files,
and the GDS and timing views follow as for 1.3.

Spare cells
-----------

Spare groups stand on a grid, so that every point of the standard-cell area lies within 30 um
of a group (Manhattan distance). On a square grid of pitch p the farthest point lies p away
from its group, so the pitch is 30 um or less. Each group holds the gates that a metal-only fix
of this block has needed so far: inverters and a buffer (polarity and drive), NAND2 and NOR2
(an extra term in an enable or a decode), AOI21 and OAI21 (a gated condition), a two-input
mux or its nearest cell, and one flop for a missing pipeline stage. Spares are RVT for leakage,
their inputs tied to a tie cell in their group, and set ``dont_touch``. The spare flop's clock
is tied low, so it stays out of the chains and off the tree. ``flow/eco_spares.tcl`` gives the
mix and places the groups, and ``scripts/check_spares.py`` counts the groups and their reach on
the final DEF and fails on a gap.

Sign-off and limits
-------------------

Both configurations judge the ECO's layout with the 1.3 targets. Their ``[frozen]`` tables start
from the rebuilt 1.3 layout and keep ports, pins, pin order, outline, placement and clock tree.
The removed gates and the fill cells, which the finish stage places again, are excepted with
their reasons. The leakage at SS had 0.008 mW of margin in 1.3, so the spares and the new gates
must be paid for by the Vt passes, and ``make leakage-ss`` judges it.

The Liberty views' clock-to-output arcs now carry the block's on-chip derates, as their setup and
hold arcs do, and the port comparison of the integration notes runs on every port at SS, TT and
FF at both periods.

Release 1.5
===========

IEEE 1149.1 updates a data register at the falling edge of TCK in Update-DR, and lets TCK stop at
0 in any state. The bridge's start request took the rising edge that leaves Update-DR, so a tester
that stopped TCK there never started BIST. In 1.5 the request is a falling-edge flop with the same
terms (``kvc_tap_bridge``). Its inputs come from rising-edge flops of the TAP half a TCK period
earlier, and it crosses to ``clk`` through the same two-flop synchronizer, so the crossing and its
constraints stay as they were. The instruction register keeps the rising edge that leaves
Update-IR, because nothing at the pins depends on a new instruction before the next Capture-DR.

A falling-edge scan cell must stand at the head of its chain, ahead of the rising-edge cells, and
the stitch puts it there by placement. An ECO on the routed 1.4 layout could not move the request
to the head of chain 8, so 1.5 is laid out again from its RTL, with the 1.4 changes folded into
``rtl/`` and ``tb/``. The flow is 1.3's with two additions. The spare groups are placed at the
start of the clock tree stage (``flow/eco_spares.tcl``), so that the tree and every repair work
around them. Each grade's hand-off constraints are written one mode to a session
(``flow/handoff_sdc.tcl``), because with every mode loaded the port budgets' reference register is
chosen from the clock arrivals of all modes. On this layout the finish stage's BIST constraints
named ``u_store.high_dense[155]``, whose clock gate BIST mode holds off. The flow's own BIST
figures after a fresh load read wrong for the same reason until the next reload of the
constraints, while sign-off reads each mode alone.

The layout keeps the outline, ports, pins and pin order of 1.3 and 1.4, which both
configurations' ``[frozen]`` tables hold against the rebuilt 1.3 layout. Its placement, clock tree
and chain description are new. The ECO scripts and patches of 1.4 (``eco/``,
``flow/eco_function.tcl``, ``flow/eco_patch.py``, ``tools/eco.mk``) are no longer part of the
build, and run at commit ``721d2b7``.

RTL freeze
==========

The RTL is frozen after the first full pass, whose fixes were all in the scan stitch. From now on
an RTL change needs a reason from a report, a review or a failing test. At the freeze the
synthesized netlist has 49,687 cells in 8,313 um2 of standard cells beside 8,076 um2 of macros,
and the routed block fills 52.8% of its 240.62 by 150.39 um core. The outline now stands in the
sign-off configuration as goals on the core's width and height, with utilization held between 52
and 54%, so a run on a layout of another size fails.

Five changes came after the freeze. Release 1.1 moved the USER_BIST start to bit 23, because a
short status read after a fail started a new run, release 1.2 added the clock gates of the power
section, each answering a line of 1.1's power breakdown, and release 1.3 reshaped the quantizer's
group maximum for 869 ps, proved equal to 1.2's. Release 1.4 changed the test access (the start
code, the IDCODE and the macro enables in shift), and release 1.5 moved the start request to the
falling edge of TCK, each answering a case that a tester meets. The 1.2 netlist has 51,807 cells at
synthesis (51,704 of logic), and its layout fills 53.4% of the same core, whose size the floorplan
now takes as fixed.
