==================
Testing kvc_slice
==================

Production test of the slice has two parts. Full scan covers the logic through 16 chains, and a
March C memory BIST covers the eleven SRAM macros, which scan can't reach. BIST is started and
read through an IEEE 1149.1 TAP, so apart from a running ``clk`` it needs only the TAP pins,
while scan uses ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. Where the testbench
checks a fact, the test is named by its ``+test=`` value.

.. list-table:: Test pins
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``test_mode``
     - in
     - 1
     - high for scan. It holds off the TAP's asynchronous reset and opens the gate in front of
       every ``scan_out`` bit, which reads 0 while ``test_mode`` is low.
   * - ``scan_en``
     - in
     - 1
     - high in scan shift. It selects the scan input of every scan cell, opens every clock gate,
       those in front of the macros included, and holds every macro's ``ce_in`` and ``we_in`` low.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - chains 0 to 15
   * - ``tck``
     - in
     - 1
     - TAP clock at 50 MHz, and a scan clock in shift
   * - ``trst_n``
     - in
     - 1
     - TAP reset, asynchronous, ignored while ``test_mode`` is high
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - sampled on the rising edge of ``tck``
   * - ``tdo``, ``tdo_en``
     - out
     - 1, 1
     - change on the falling edge of ``tck``. ``tdo_en`` is high in Shift-IR and Shift-DR.
   * - ``rst_n``
     - in
     - 1
     - core reset, taken into ``clk`` through a two-flop synchronizer

.. list-table:: Pins held in each mode
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``tck``
     - ``trst_n``
     - ``rst_n``
   * - function and BIST
     - 0
     - 0
     - 1.0 ns
     - 20 ns
     - high
     - high
   * - scan shift
     - 1
     - 1
     - 10 ns
     - 10 ns, in phase with ``clk``
     - low
     - low
   * - scan capture
     - 1
     - 0
     - pulses 1.0 ns apart
     - pulses 20 ns apart, or none
     - low
     - steady

Power-up
========

At power-up the resets must come in this order:

1. ``test_mode`` and ``scan_en`` are held low from the start, because with ``test_mode`` high
   ``trst_n`` can't reset the TAP.
2. ``trst_n`` and ``rst_n`` are driven low, and ``clk`` and ``tck`` are started.
3. ``rst_n`` stays low for at least 4 ``clk`` cycles with ``clk`` running, and ``trst_n`` for at
   least one ``tck`` cycle.
4. Both are released, in either order, provided ``trst_n`` went low before ``rst_n`` rises.

The TAP's BIST start request (``u_tap_bridge.request``) and the core's acknowledge of it come up
unknown. ``trst_n`` clears the request, and during the core reset the acknowledge follows the
synchronized request down, so the core sees no start when it leaves reset. If ``rst_n`` were
released while the request is still unknown, it could start BIST by itself, which would take both
ports for 11,271 cycles and overwrite every macro. ``rst_n`` needs a running ``clk`` because the
core reset is synchronous (ASAP7 has no scan flop with an asynchronous reset). The readies rise at
the 5th ``clk`` edge after ``rst_n`` rises. After power-up both resets may be asserted together and
in any order (``tap_reset``).

Every testbench run starts with both resets low from time 0, releases ``trst_n`` after 30 ns and
``rst_n`` after 8 ``clk`` edges, and checks the readies at that 5th edge. The four-state reset
check (``make reset-x-rtl`` and ``make reset-x-netlist``) starts from all registers unknown, holds
``rst_n`` for exactly 4 cycles, and requires every control output to be known afterwards.

Memory BIST through the TAP
===========================

BIST runs March C on all eleven macros at once, over addresses 0 to 255, once for each of four
data backgrounds, one operation a cycle. It needs ``clk`` at speed, both resets high, and
``test_mode`` and ``scan_en`` low. While it runs, both ``wr_ready`` and ``rd_req_ready`` are low,
and afterwards every stored row is undefined.

TAP registers
-------------

The instruction register is 4 bits long and captures ``0101``, so Shift-IR returns 1, 0, 1, 0 at
``tdo``. Test-Logic-Reset, entered with ``trst_n`` low or with five TCK cycles of TMS high,
selects IDCODE. Every register shifts least significant bit first, in at ``tdi`` and out at
``tdo``. There is no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided.

.. list-table:: Instructions
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
     - captures
   * - IDCODE
     - ``0001``
     - identification
     - 32
     - ``0x24B56001``
   * - USER_BIST
     - ``1000``
     - BIST control and status
     - 24
     - status, below
   * - BYPASS
     - ``1111`` and every other code
     - bypass
     - 1
     - 0

.. list-table:: IDCODE fields
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - ``0x2`` (``0x1`` up to release 1.3)
   * - 27:12
     - part number
     - ``0x4B56``
   * - 11:1
     - manufacturer identity
     - ``0x000``, left for the chip team to set
   * - 0
     - fixed
     - 1

``tap`` checks the IR capture and length with an 8-bit Shift-IR, BYPASS on all 14 codes that
aren't IDCODE or USER_BIST with a 40-bit pattern, and IDCODE after reset, by instruction, after
five TMS ones, and through Pause-IR and Pause-DR.

USER_BIST register
------------------

Capture-DR loads the status below. On Update-DR bits 23 to 20 decide: the start code ``1011``
starts BIST if the TAP sees no run and no start in progress, and any other value leaves everything
as it is. Every Shift-DR cycle takes ``tdi`` into bit 23 and moves the register one place down, so
these are the last four bits shifted in, and a 24-bit scan of ``0xB00000`` starts a run. A fill of
zeros or of ones never forms the code, whatever its length, and neither does Capture-DR straight to
Exit1-DR, because bits 23 and 22 capture 0. A scan of one to three bits leaves one of those zeros
in bit 21 or 20, where the code has 1s, so it can't form the code either. The status can be read
any number of times.

.. list-table:: USER_BIST on Capture-DR
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - result
     - result code, below
   * - 5:2
     - macro
     - macro number of the first failure
   * - 13:6
     - address
     - address of the first failure, which is the row ``{kind, slot}``
   * - 15:14
     - background
     - background of the first failure, 0 to 3
   * - 18:16
     - element
     - March element of the first failure, 0 to 6
   * - 19
     - lone beat 1
     - protocol error seen since the last core reset
   * - 20
     - orphan beat 0
     - protocol error seen since the last core reset
   * - 21
     - configuration between beats
     - protocol error seen since the last core reset
   * - 23:22
     - reserved
     - 0

.. list-table:: Result codes
   :header-rows: 1

   * - code
     - result
     - meaning
   * - 0
     - not run
     - no run since the last core reset, or the run was cut short by one
   * - 1
     - running
     - a start has been taken and the run hasn't finished, including a start still crossing
       into the core
   * - 2
     - pass
     - the last run found no failure
   * - 3
     - fail
     - the last run found a failing read, and bits 18:2 describe the first one

Bits 18:2 read 0 unless the result is 3. The protocol flags report the write port, not BIST, and
are cleared only by a core reset. The testbench checks bits 23:22 and the zero failure fields on
every USER_BIST read of every test.

Earlier releases took the start from other bits, as the interface specification lists under
Test access port, Earlier releases. Release 1.0 started on bit 0, so every scan there had to shift
exactly 24 bits, and releases 1.1 to 1.3 start on a last bit of 1, which includes a read with
``tdi`` undriven, since the standard puts a pull-up on it. The IDCODE version tells 1.4 and 1.5
apart. A program that must run on any release starts BIST with ``0xB00001``, clocks on to
Run-Test/Idle, since releases up to 1.4 take the start at the rising edge that leaves Update-DR,
and reads with 24 zeros. Note
that SVF repeats the last TDI of a scan of the same length, so a read that follows a start must
give its zeros explicitly (``SDR 24 TDI (000000)``), or it sends the start again.

``bist_read`` reads the status with fills of zeros and of ones, 1, 2, 3, 4, 23, 24, 25, 40 and
100 bits long, with no shift at all (Capture-DR, Exit1-DR, Update-DR) and through Pause-DR, before
any run, after a failing run and after a pass, and checks that none of them starts a run. Each read's captured bits
show that the read before it left the fields alone. Between the reads come 24-bit scans of the
start words of earlier releases (``0x800000``, ``0x000001`` and ``0x800001``), of the start code
with one bit changed (``0x300000``, ``0xF00000``, ``0x900000`` and ``0xA00000``) and of
``0x7FFFFF``, every pattern of one to three bits, and Update-DR under IDCODE and BYPASS, none of
which may start a run either. During a run it reads
with every length up to 40 bits in zeros and up to 24 in ones, which must all fit into the run,
and scans ``0x800000`` and ``0xB00001``. The failing run is started with ``0xB00001`` and the last
run with ``0xB00000``, and each must start exactly one. An RTL that starts on bit 23 alone fails
at the first fill of ones, before any run.

Macros and addresses
--------------------

Every macro has 256 words, and word ``A`` of each macro belongs to row ``A``, the vector of kind
``A[7]`` (0 key, 1 value) in token slot ``A[6:0]``. A failing address of ``0x93``, for example,
is the value vector of slot 19.

.. list-table:: Macro numbers
   :header-rows: 1

   * - number
     - memory
     - macro
     - instance
     - placed at (um)
   * - 0 to 3
     - dense banks D0 to D3, channels 16b to 16b+15 as INT4 codes
     - fakeram_256x64
     - ``u_store.u_dense_0.u_macro`` to ``u_store.u_dense_3.u_macro``
     - lower row, x = 50.1, 78.9, 95.6, 124.3, y = 24.4
   * - 4 to 7
     - dense banks D4 to D7, as above
     - fakeram_256x64
     - ``u_store.u_dense_4.u_macro`` to ``u_store.u_dense_7.u_macro``
     - upper row, x as D0 to D3, y = 88.4
   * - 8
     - scale store S, four 8-bit group scales
     - fakeram7_256x32
     - ``u_store.u_scale.u_macro``
     - lower row, x = 141.0
   * - 9
     - outlier values V, eight BF16 values
     - fakeram_256x128
     - ``u_store.u_value.u_macro``
     - upright at the east end, x = 178.1, y = 35.4
   * - 10
     - outlier index I, eight channel numbers and valid bits
     - fakeram_256x64
     - ``u_store.u_index.u_macro``
     - lower row, x = 161.4

The positions are the lower-left corners in the die of the current layout. The number is the
collar's index in ``kvc_store.sv`` and the BIST controller reports the lowest number among macros
that fail on the same read.

March C and the backgrounds
---------------------------

.. list-table:: March C elements
   :header-rows: 1

   * - element
     - operations
   * - 0
     - any(w0), run with ascending addresses
   * - 1
     - up(r0, w1)
   * - 2
     - up(r1, w0)
   * - 3
     - any(r0), ascending
   * - 4
     - down(r0, w1)
   * - 5
     - down(r1, w0)
   * - 6
     - any(r0), ascending

.. list-table:: Backgrounds
   :header-rows: 1

   * - background
     - word written by w0 at address a
   * - 0, solid
     - all zeros
   * - 1, alternating bits
     - bit i = i mod 2 (``0xAAAA...``)
   * - 2, alternating pairs
     - bit i = (i / 2) mod 2 (``0xCCCC...``)
   * - 3, checkerboard
     - bit i = (i + a) mod 2

w1 writes the inverse, and the backgrounds run in the order 0 to 3. The first failure is the
earliest failing read. A plain stuck-at bit always fails in background 0, in element 1 if it is
stuck at 1 and in element 2 if stuck at 0, so a later background or element points to a fault
that depends on the neighbouring data.

``bist_fault`` places one stuck-at bit in each macro in turn, 22 runs in all, and checks the
macro, address, background and element of every result. A fault placed in all eight dense banks
at once must be reported as macro 0. Two further faults appear only in element 5 of background 3,
at addresses 255 and 0, and must be reported in element 6 of background 3. For the dense banks
the test then writes and reads the row through the ports and checks that the stuck bit shows as
one wrong channel among that bank's 16.

Run timing
----------

With idle ports (no transfer on either port in the 30 cycles before the readies fall) a run takes
11,274 core cycles from start to done, and the readies are low for 11,271 of them. Counted from
the cycle in which the controller sees the start, the run goes as follows.

.. list-table:: One run with idle ports
   :header-rows: 1

   * - ``clk`` cycle
     - event
   * - 0
     - the synchronized request rises and starts the controller
   * - 1
     - busy rises and the controller holds both ports
   * - 2
     - ``wr_ready`` and ``rd_req_ready`` go low
   * - 4 to 11,267
     - the 4 x 11 x 256 = 11,264 March operations
   * - 11,268 to 11,271
     - the last compares come in
   * - 11,272
     - the result registers load
   * - 11,273
     - the readies rise again
   * - 11,274
     - done rises
   * - 11,275
     - busy falls

The limit is 12,000 cycles, and the testbench fails any run whose readies stay low for more than
11,999 (every finished run in ``bist``, ``bist_fault`` and ``tap_reset``). ``bist`` prints
the idle figure as ``FIGURE bist_cycles 11271``. When a start meets traffic, the controller first
waits for the macro accesses already taken, and ``bist`` checks that case with ``rd_ready`` low
and a beat 0 pending.

Through the TAP at 1.0 GHz, with TCK at 20 ns and idle ports, the result reads pass at the
Capture-DR whose rising edge out of Capture-DR comes 567 TCK cycles after the rising edge into
Update-DR of the start scan. That is a wait of 563 cycles in Run-Test/Idle before Select-DR, and
one cycle less reads 1. A pattern can therefore wait 600 cycles in Run-Test/Idle and read once, or
it can poll. Reads during a run return 1 and don't disturb it, and a start
during a run is ignored (``bist``).

Resets during a run
-------------------

.. list-table::
   :header-rows: 1

   * - event
     - run
     - status read afterwards
   * - ``rst_n`` low during a run
     - ends at once. The controller returns to idle and the readies follow the core reset.
     - 0 once 3 TCK cycles have passed after the core logic is reset. The failure fields and
       protocol flags read 0.
   * - ``rst_n`` low while a start is crossing into the core
     - runs once the reset ends
     - 1, then the result
   * - ``trst_n`` low during a run
     - continues
     - the result, once the run ends
   * - ``trst_n`` low before the request has reached the core
     - may be dropped
     - 0, or 1 if the start got through
   * - start while a run is in progress, or while a start is pending
     - ignored
     - 1, then the result
   * - Test-Logic-Reset by TMS while a start is pending
     - runs once the core can take it
     - 1, then the result

A run cut short by ``rst_n`` is never restarted, and the rows it had written stay undefined. The
result registers have no reset, but the TAP shows the failure fields only while the synchronized
done flag is high, and the core reset clears done. ``core_reset`` checks a reset during a run and a
status capture swept across a reset, ``bist_fault`` repeats the sweep after failing runs, and
``tap_reset`` sweeps each reset across the start handshake.

A start is pending from the Update-DR that takes it until the core takes it, which needs ``clk``
running and ``rst_n`` high. Test-Logic-Reset clears the instruction but not the request, so the
start runs when the core can take it. ``start_pending`` checks this with the core held in reset,
once with the run left to finish and once with a second core reset as the run begins, and with
``clk`` stopped. In each case the TAP goes to Test-Logic-Reset by TMS between the start and the
run, and status reads before and after it must give 1. The run with ``clk`` stopped follows a
failing run, and a fault in another macro at another address is in place for it, so its result must
be that second failure whole. A last case pulses ``trst_n`` after Test-Logic-Reset, which may drop
the start (in 1.4 it does), and a start then runs as usual. In every test the bench counts the
runs it sees at the readies, and an assertion fails a second run from one accepted start scan.

``tap_stop`` stops TCK at 0 straight after its falling edge in Update-DR of a start scan and keeps
``clk`` running for 500 or 3,000 cycles. The run must begin while TCK is stopped, with both
readies low by the 5th rising ``clk`` edge after that TCK edge. The RTL lowers them at the 4th (two
synchronizer edges, the start at the 3rd, the ports held from the 4th), and the bound allows one
more for a request that the synchronizer's first stage misses. The test runs from the bench's
phase of TCK against ``clk`` and from random ones, with idle ports and in traffic, then restarts
TCK to Run-Test/Idle, reads pass and counts one run. It prints the latest and earliest edges as
``FIGURE tap_stop_ready_cycles 4`` and ``FIGURE tap_stop_ready_least_cycles 4`` (in traffic a
ready can already be low for the traffic, from edge 1). An RTL that takes the start at the rising
edge leaving Update-DR fails every case with ``0 BIST runs in 500 clk cycles after the falling tck
edge in Update-DR``.
Another fails any status capture whose failure fields are not 0 with a result other than 3. An RTL
whose acknowledge is cleared by the core reset ran twice in the case with the second reset, and one
that shows the failure fields during a pending start failed with
``USER_BIST reads result 1 with failure fields 04e93``.

Example: start, wait and read
-----------------------------

The sequence below starts from any TAP state, selects USER_BIST, starts a run and reads the
result. TMS and TDI change on the falling edge of TCK. Each character is one TCK cycle, first
cycle on the left. TDO is strobed just before the rising edge of the same cycle and counts only
while ``tdo_en`` is high. A ``-`` marks a don't-care.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - TMS
     - TDI
     - TDO
   * - reset
     - 6
     - ``111110``
     - ``------``
     - ``------``
   * - IR = USER_BIST
     - 10
     - ``1100000110``
     - ``----0001--``
     - ``----1010--``
   * - start
     - 29
     - ``10000000000000000000000000110``
     - ``---000000000000000000001101--``
     - ``---000000000000000000000000--``
   * - wait
     - 600
     - all 0
     - ``-``
     - ``-``
   * - read, pass
     - 29
     - ``10000000000000000000000000110``
     - ``---000000000000000000000000--``
     - ``---010000000000000000000000--``

The reset walks to Test-Logic-Reset and then Run-Test/Idle. The IR scan goes through Select-DR,
Select-IR, Capture-IR and four Shift-IR cycles, the last with TMS high to Exit1-IR, then
Update-IR and back to Run-Test/Idle. Each DR scan goes through Select-DR, Capture-DR and 24
Shift-DR cycles, the last to Exit1-DR, then Update-DR and Run-Test/Idle. The start scan shifts
in ``0xB00000``, whose last four bits, 1, 1, 0, 1, land in bits 20 to 23 as the start code, and
returns the status from before the run (here 0, not run). Releases 1.1 to 1.3 took
``---000000000000000000000001--``, and ``---100000000000000000001101--`` starts every release. The
read shifts in zeros and returns 2. An IDCODE read from Run-Test/Idle after reset takes TMS
``100``, 31 zeros and ``110``, and returns ``10000000000001101010110100100100`` during Shift-DR,
which is ``0x24B56001``.

Example: a failure in macro 5
-----------------------------

With bit 17 of word ``0x93`` in D5 stuck at 0, the same sequence reads
``---111010110010010001000000--``, so USER_BIST holds ``0x0224D7``.

.. list-table::
   :header-rows: 1

   * - bits
     - value
     - meaning
   * - 1:0
     - 3
     - fail
   * - 5:2
     - 5
     - D5, ``u_store.u_dense_5.u_macro``, channels 80 to 95
   * - 13:6
     - ``0x93``
     - the value vector of slot 19
   * - 15:14
     - 0
     - solid background
   * - 18:16
     - 2
     - up(r1, w0), the first read that expects a 1 in background 0
   * - 21:19
     - 0
     - no protocol errors

``make tap-example`` replays both examples and the IDCODE read on the RTL, with exactly these
strings, and compares TDO wherever the table gives a 0 or 1.

Scan
====

Every flop is a scan cell. The ordinary flops become SDFHx1 after the floorplan, and the 48 flops
of the TAP and its bridge, which have an asynchronous reset, keep their DFFASRHQNx1 cell behind an
AO22 scan mux on D. The 16,760 cells are stitched after global placement into 16 chains, in order
along a space-filling curve over the die, falling-edge cells first and then one clock and gate
branch after another. On the current layout chains 1, 4, 5, 8, 9, 11, 13 and 14 have 1,047 cells
and the other eight have 1,048, so the longest is 0.10% over the shortest against a limit of 2%. These lengths come
from the layout and change whenever it is rebuilt, so patterns must be generated from the chain
description of the layout that is taped out. The RTL ties ``scan_out`` low, so scan is verified
only on the stitched netlist.

Chain description
-----------------

The chain description goes to the chip team as ``build/handoff/kvc_slice_chains.csv``, which
``make handoff`` writes with ``scripts/chain_description.py``. The script traces every chain
through the final netlist, takes the placement from the final DEF, and fails unless the result
agrees with ``build/pnr/results/chains.json``, the description that the stitch stage writes. The
file's comment header names the netlist, the layout and ``chains.json`` with their SHA-256, and
lists each chain's length, lockup latches, inverters on the path and whether the chain inverts
from end to end. Then comes one row for each element, from ``scan_in`` to ``scan_out``.

.. list-table:: Columns of the hand-off description
   :header-rows: 1

   * - column
     - meaning
   * - ``chain``
     - 0 to 15
   * - ``position``
     - 1 next to ``scan_in``, up to the chain's length next to ``scan_out``, empty for a port or
       a lockup latch
   * - ``kind``
     - ``scan_in``, ``cell``, ``lockup`` or ``scan_out``
   * - ``instance``
     - the port, or the instance in the flat netlist, its RTL name with a type suffix from
       synthesis
   * - ``cell``
     - library cell
   * - ``clock``, ``edge``
     - ``clk`` or ``tck``, and the edge the cell shifts and captures on, or the clock level at
       which a lockup latch is open
   * - ``clock_gate``
     - the clock gate whose branch clocks the element, or ``-``
   * - ``state_inverted``
     - 1 where the bit the cell holds is the complement of the bit applied at ``scan_in``
   * - ``out_inverted``
     - 1 where ``scan_out`` shows the complement of the bit the cell holds
   * - ``x_um``, ``y_um``, ``orientation``
     - lower-left corner of the placed cell, or the pin's centre

``chains.json`` holds the same chains with each cell's centre, a ``first_stage`` flag for
synchronizer first stages, and its inversions counted at QN (``load_inverted`` and
``unload_inverted``), which are the complements of the two columns above.
``scripts/check_chains.py`` checks a netlist against ``chains.json``, and
``scripts/scan_shift_sim.py`` flushes every chain and shifts one pattern through it in
simulation. On the current final netlist they report
``16760 scan cells, chains of 1047 to 1048 (0.10% spread)`` and
``PASS scan shift: 16 chains, 3152 cycles, 11 macros quiet``, and the description script reports
``16 chains, 16760 scan cells, 66 lockups``. The first two run in ``make project-checks``.

``scripts/scan_quiet_proof.tcl`` (``make scan-quiet-proof``, also in ``make project-checks``)
proves on the final layout's netlist that no macro is enabled while ``scan_en`` is high. It sets
``scan_en`` to 1, leaves every other input and every register unknown, and runs the timer's
three-valued simulation through the cells. Each macro's ``ce_in`` and ``we_in`` must come out 0,
which then holds for every state and input, and each must come out unknown with ``scan_en`` at 0,
so that a tied-off pin can't pass. On the 1.5 layout it reports
``PASS 22 enable pins of 11 macros are 0 whenever scan_en is 1``. ``make scan-quiet-proof-fault``
runs it on the 1.3 layout, where all 22 pins come out unknown, and passes only if it fails there.
The proof covers the logic, not the timing: ``scan_en`` must still settle before the next clock
edge, which the shift's 10 ns period and the rule above give.

Shift
-----

Shift runs at 100 MHz with ``clk`` and ``tck`` in phase, both with a 10 ns period.
``test_mode`` and ``scan_en`` are high, and ``trst_n`` and ``rst_n`` are held low. Neither reset
acts in shift, because ``test_mode`` holds off ``trst_n`` and ``rst_n`` reaches only the data pin
of the reset synchronizer's first stage. The shift simulation uses this cycle.

.. list-table:: One shift cycle
   :header-rows: 1

   * - time
     - event
   * - 0 ns
     - ``scan_in`` changes, with the clocks low
   * - 2.5 ns
     - ``clk`` and ``tck`` rise
   * - 7.5 ns
     - ``clk`` and ``tck`` fall
   * - 9.5 ns
     - ``scan_out`` is strobed

Chain 8 begins with the TAP. Its positions 1 to 3 (the bridge's start request, ``u_tap.tdo`` and
``u_tap.tdo_en``) shift on the falling edge of ``tck``, positions 4 to 60 (the rest of the TAP,
the bridge and its synchronizers) on the rising edge of ``tck``, and positions 61 to 1,047 on the rising edge of
``clk``. Every other chain shifts on the rising edge of ``clk`` alone. Because the two clocks
share one waveform in shift, each chain moves one cell per cycle whatever the edge. A bit applied
at ``scan_in`` in the low phase is taken at the next rising edge by a chain that starts with a
rising-edge cell, and at the next falling edge by chain 8.

A lockup latch sits between two neighbouring cells of the same edge that hang on different
clocks or different clock-gate branches. It is a DLL latch (a DLLx1, which timing repair may
upsize) on the clock and gate branch of the cell before it, transparent while that clock is low.
The next cell therefore still sees the old value at its rising edge when its own branch is late,
with half a period of hold margin, and the latch adds no shift cycle. The current layout has 66
of them, one in chain 8 between ``tck`` and ``clk`` and 65 between clock-gate branches.

ASAP7's SDFHx1 and DFFASRHQNx1 have only a QN output, and each cell's QN drives the next cell's
scan input, so every cell inverts. The bit a cell holds, which is its register's RTL value since
synthesis keeps every register's polarity, is the complement of its QN. On the current layout a
cell at an odd position holds the bit as applied at ``scan_in`` and one at an even position its
complement, and ``scan_out`` shows the complement of the held bit when the cell's distance from
the end of the chain is even. Through a whole chain a bit comes out unchanged after 1,048 cycles
in the chains of 1,048 cells, and inverted after 1,047 cycles in the others. Patterns should take the
inversions from the description rather than from the position, because buffering added to a
chain in a later layout could change them. A load takes 1,048 shift cycles for all chains
together, with one pad bit at the front of each chain of 1,047.

Capture
-------

Capture runs at speed with ``test_mode`` high and ``scan_en`` low. ``clk`` gives its capture
pulses 1.0 ns apart, as in function, and the ``tck`` cells capture on ``tck`` pulses 20 ns apart.
A capture pulses one of the two clocks, never both, because the crossings between them are
bounded only by a 1 ns maximum delay and have no hold check. With ``scan_en`` low every clock gate
follows its functional enable, which comes from scan cells.

``trst_n`` can stay low, since ``test_mode`` holds it off. ``rst_n`` is an ordinary input of the
reset synchronizer's first stage (``u_reset_sync.u_sync.first_stage``) and must stay steady
through the capture. ``chains.json`` marks eight synchronizer first stages, six on ``tck`` and the
BIST request's in chain 8, and the reset synchronizer's in chain 7. Each is followed
in its chain by its own second stage, and no chain ends on one. Every timing mode holds
``scan_en`` constant, so its delay through the buffer tree is not timed. We change ``scan_en``
only while the clocks are low and leave a full 10 ns shift period before the next clock edge.

In shift the collars hold every macro's ``ce_in`` and ``we_in`` low, so the macro clocks that the
open gates pass read and write nothing. Capture doesn't protect the macros. Their enables come
from scan cells, so capture may write arbitrary words into them, and the 736 capture-register
cells behind them (``u_store.*.rdata``) load whatever the macros put out. Pattern generation must
treat the macro outputs as unknown unless it models the macros. Stored rows are lost in scan,
which doesn't matter to BIST, because BIST writes every word before it reads it.

After scan, ``test_mode`` falls while ``trst_n`` is still low, which resets the TAP at once.
``rst_n`` then stays low for at least 4 ``clk`` cycles with ``clk`` running, as at power-up,
because the chains leave the bridge's start request and every core register in an arbitrary
state.

``scan_quiet`` raises ``test_mode`` and ``scan_en`` for 300 cycles, first while traffic keeps both
ports busy and then 2,000 cycles into a BIST run. For exactly as long as ``scan_en`` is high it sets
``shift_check`` in ``tb/kvc_fault_pkg.sv``, and each macro model then fails the run, naming its
instance, at any clock edge with ``ce_in`` or ``we_in`` high or unknown. ``rst_n`` stays high
through the shift, unlike in production test, so that the RTL keeps issuing the accesses that the
collars must hold off. The test then leaves scan as above, holding ``rst_n`` low for 8 cycles, and
checks the readies at the 5th edge, IDCODE, the status, rows written and read back, and at the end
a whole BIST run. On a netlist the chains shift zeros during the window, so nothing is judged
until both resets have acted. With the gate taken out of ``kvc_sram_256x64`` the run stopped in
the first window with
``kvc_tb.dut.u_store.u_dense_4.u_macro: clock edge in scan shift with ce_in 1 and we_in 1``.

Mutants the testbench can't catch
=================================

The sign-off mutant check runs the whole testbench on mutants drawn from the RTL. Two survivors
of its default draw on the RTL of release 1.5 at the 1.0 GHz grade change nothing that the
interface specification defines, so a test that caught them would test the RTL rather than the
specification. Both stay open, and the check's bars leave room for them. They are the mutants 12
and 93 of the 1.2 and 1.3 draws, which the new lines of 1.4 have renumbered, and 1.5 draws the
same mutants as 1.4.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 13
     - ``kvc_read_egress.sv`` line 67: ``spare_valid || arrive`` stuck at 1, so ``main_load``
       is ``drain`` alone
     - The output register also loads in cycles that bring no beat, and each of those cycles
       leaves ``rd_valid`` low. Only ``rd_data`` and ``rd_beat`` change, and only while
       ``rd_valid`` is low, where the interface leaves them free. The real RTL changes them there
       too, around a core reset. Every delivered beat is unchanged.
   * - 94
     - ``kvc_mbist.sv`` line 254: ``result_background`` loads in every cycle but LOAD, instead of
       in LOAD alone (mutant 92 of the 1.1 draw)
     - The register then follows the first failure's background one cycle late. It differs from
       the real one only during a run and in the REPORT cycle, while done is still low. The TAP
       shows the failure fields only while its synchronized done flag is high, so every capture
       reads the same value.

We checked these two in simulation on release 1.0's RTL, with each applied by hand and probes
on the internal signals. Over all twelve runs the mutated ``result_background`` differs from the
real one in 21,998 cycles, none of them while the TAP's synchronized done flag is high. The
mutated read port changes ``rd_data`` or ``rd_beat`` in 15,230 cycles with ``rd_valid`` low,
against 70 for the real RTL, and every run passes.

The third survivor of 1.2 and 1.3, the collar's ``check_1`` set rather than cleared by the core
reset (now mutant 92, ``kvc_sram_256x64.sv`` line 121, in ``u_dense_3``), was thought to change
nothing, because the controller clears its first-failure record when a run is launched. A start
that waits out a core reset is launched in the first cycle after it, though, and the stray
compare two cycles after the reset then lands inside the run. ``start_pending`` catches it with
``start pending in a core reset: BIST result 3, expected 2``.

Five mutants of the draw fall in the lines that release 1.4 changed, and all five are caught.
None falls on the clock edge of the start request, which release 1.5 changed, and ``tap_stop`` is
the test that tells the two edges apart. Mutant 7
holds bit 23 of the TAP's shift register at 1, so the start code can't form, and mutant 12 keeps
the bridge's acknowledge in its reset branch, so a start repeats. Mutants 10, 25 and 90 change a
collar's ``pin_ce`` or ``pin_we`` so that its macro loses its accesses in function, and the first
rows read back show it.
In the 1.3 draw one mutant falls in the new group maximum of the quantizer (mutant 6,
``above_clamp[1]`` inverted), and the ``golden`` run catches it at both grades. No mutant of the
draw falls in the gate enables of release 1.2 themselves. A gate enable forced to 1 would change
only power, so the bench can never catch one, and such a mutant would stand here with that
reason.

Faults planted in the project's own checks
==========================================

The checks that the sign-off command doesn't make are the project's own scripts. Each one must
fail on a broken input, so the sign-off configuration lists a fault for each, and the command's
``faults`` check plants it in a copy of the project and its build and runs the script there. The
inputs are in ``tests/cases/faults/``.

.. list-table::
   :header-rows: 1

   * - fault
     - what is broken
     - script that must fail
   * - ``chain_cell_skipped``
     - the final netlist bypasses the cell at position 499 of chain 5 (``skip_scan_cell.py``)
     - ``scripts/check_chains.py``
   * - ``shift_cell_skipped``
     - the same netlist
     - ``scripts/scan_shift_sim.py``
   * - ``slvt_everywhere``
     - every RVT cell of the final DEF becomes SLVT
     - ``scripts/vt_mix.tcl``
   * - ``rd_valid_unreset``
     - ``rd_valid`` keeps its value in reset
     - the four-state reset check on the RTL
   * - ``outline_target``
     - the outline target becomes 2 to 1
     - ``scripts/check_floorplan.tcl`` (outline)
   * - ``utilization_target``
     - the utilization target becomes 65%
     - ``scripts/check_floorplan.tcl`` (utilization)

``signoff run signoff/kvc_slice.toml --only faults`` on the layout of commit ``5dc24bc`` caught all
six in 7.5 minutes. A whole sign-off run includes them.
