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
``kvc_sram_256x32``) with its BIST collar and its capture register. The capture register
takes ``rd_out`` every cycle with no gate in between, and the collar compares that register's
output in parallel with the read path.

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
with an asynchronous reset. The ready flops are cleared one cycle before the datapath and
released one cycle after it. The pass-through flops and the high-half write register have no
reset. The TAP keeps the asynchronous ``trst_n`` on its few flops, held off in test mode.

The TAP and the core meet in ``kvc_tap_bridge``. BIST start is a level request from the TAP and
an acknowledge from the core, each through a two-flop synchronizer. On a core reset the
acknowledge takes the synchronized request's value, so a request that is pending at the reset
is never served twice. The BIST result registers have no reset and change only at the end of a
run, while the done flag is low, and done rises a cycle after they load. The TAP samples them
only while its synchronized done flag is high, so they are stable whenever it does. Busy falls
a cycle after done rises, so the TAP never sees both low between a run and its result.

Clock tree
----------

``clk`` reaches about 16,700 register clock pins and the 11 SRAMs through one tree of LVT
buffers (BUFx4 to BUFx12f, with a BUFx16f at the root), in clusters of at most 24 sinks within
40 um. The tree is planned with M5's resistance, since its upper levels are routed on M5 to M7.
The SRAMs are taken off the tree that the builder would give them alone and hung on the register
tree above their own collar registers, at the lowest level that clocks each macro at least 20 ps
before the earliest register that writes it, because the macros want 50 ps of hold on every
input. The registers that capture inputs are built 12 ps ahead of the rest, which saves most of
the hold cells that the 1,300 input paths would take, and hold repair adds the rest behind the
port buffers. The specification keeps every port register within 50 ps of the mean arrival. In
the recorded sign-off run the mean arrival at SS is 382 ps, and the port registers lie within
27.1 ps of it. ``tck`` has a small tree of its own for the 58 TAP and bridge flops.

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

RTL freeze
==========

The RTL is frozen after the first full pass, whose fixes were all in the scan stitch. From now on
an RTL change needs a reason from a report, a review or a failing test. At the freeze the
synthesized netlist has 49,687 cells in 8,313 um2 of standard cells beside 8,076 um2 of macros,
and the routed block fills 52.8% of its 240.62 by 150.39 um core. The outline now stands in the
sign-off configuration as goals on the core's width and height, with utilization held between 52
and 54%, so a run on a layout of another size fails.
