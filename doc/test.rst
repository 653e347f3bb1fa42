========================
Test access for kvc_slice
========================

The slice has three ways in for production test: 16 scan chains, a memory BIST that runs March C
on all eleven macros at once, and an IEEE 1149.1 TAP that starts BIST and reads its result.
This note gives the test engineer what is needed to write patterns. The bit-level rules are in
the interface specification.

Memory BIST through the TAP
===========================

A run is started and read through the USER_BIST instruction (IR code ``1000``), whose data
register is 24 bits long and shifts least significant bit first.

1. Reset the TAP (``trst_n`` low, or five TCK cycles with TMS high). IDCODE (``0x14B56001``) is
   selected.
2. Load IR with ``1000``.
3. Shift a DR scan with bit 0 = 1. On Update-DR BIST starts, provided it is idle.
4. Poll with DR scans that shift in 0, which only read the status. The result field (bits 1:0)
   reads 1 while BIST runs, then 2 for a pass or 3 for a fail.
5. On a fail, bits 5:2 give the macro, 13:6 the first failing address, 15:14 the data background
   and 18:16 the March element of the first failing read.

Every macro word holds one vector, and its address is the vector's row ``{kind, slot}``. A failing
address of 0x93, for example, is the value (kind 1) of token slot 19. In a dense bank a stuck bit
can then show as one wrong channel among that bank's 16 when the slot is read through the port.

A run takes 11,271 core cycles with idle ports (11.3 us at 1.0 GHz), or about 565 cycles of
the 50 MHz TCK. Every stored vector is undefined after BIST. A core reset during a run ends it, and
the status then reads "not run".

.. list-table:: Macro numbers
   :header-rows: 1

   * - number
     - macro
     - instance
   * - 0 to 7
     - dense banks D0 to D7 (fakeram_256x64)
     - ``u_store.u_dense_0`` to ``u_store.u_dense_7``
   * - 8
     - scale store (fakeram7_256x32)
     - ``u_store.u_scale``
   * - 9
     - outlier values (fakeram_256x128)
     - ``u_store.u_value``
   * - 10
     - outlier index (fakeram_256x64)
     - ``u_store.u_index``

.. list-table:: March C elements and backgrounds
   :header-rows: 1

   * - element
     - operation
   * - 0
     - any(w0), ascending addresses
   * - 1
     - up(r0, w1)
   * - 2
     - up(r1, w0)
   * - 3
     - any(r0)
   * - 4
     - down(r0, w1)
   * - 5
     - down(r1, w0)
   * - 6
     - any(r0)

The four backgrounds run in order: 0 solid zeros, 1 alternating bits (``0xAAAA...``), 2
alternating pairs (``0xCCCC...``), 3 checkerboard (alternating bits inverted on odd addresses).
w1 writes the inverse of the background. The first failure is the earliest failing read, and
among macros failing on the same read, the lowest number.

Scan
====

With ``test_mode`` high the TAP's asynchronous reset is held off, the clock gates pass the clock
while ``scan_en`` is high, and ``scan_out`` carries the chains. With ``test_mode`` low every
``scan_out`` bit reads 0.

Shift runs at 100 MHz with ``clk`` and ``tck`` in phase (10 ns). ``test_mode`` and ``scan_en`` are
high, ``scan_in`` changes while the clocks are low, and ``scan_out`` is read after the falling
edge. Capture runs at speed (1.0 ns) with ``scan_en`` low and ``test_mode`` high.

There are 16 chains of 1,046 or 1,047 cells (the longest 0.10% over the shortest), ordered by
placement. The two falling-edge TAP cells lead their chain, lockup latches sit wherever a chain
passes from one clock or clock-gate branch to another, and no chain ends on a synchronizer's
first stage. Every scan cell has only an inverting output, so a bit's polarity at ``scan_out``
depends on how many cells lie between it and the chain's end.

The stitch stage writes the chain description, ``chains.json`` beside the placed layout, with
every chain's cells in order, each cell's clock, edge and clock gate, the inversions from
``scan_in`` to the cell (``load_inverted``) and from the cell to ``scan_out``
(``unload_inverted``), and the lockup latches. ``scripts/check_chains.py`` checks a netlist
against it, and ``scripts/scan_shift_sim.py`` flushes every chain and shifts one pattern through
it in simulation.

Mutants the bench can't catch
=============================

The sign-off mutant check runs the whole testbench on mutants drawn from the RTL. Two survivors
of its default draw change nothing that the interface specification defines, so a test that
caught them would test the RTL rather than the specification. Both stay open, and the check's
bars leave room for them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 12
     - ``kvc_read_egress.sv`` line 67: ``spare_valid || arrive`` stuck at 1, so ``main_load``
       is ``drain`` alone
     - The output register also loads in cycles that bring no beat, and each of those cycles
       leaves ``rd_valid`` low. Only ``rd_data`` and ``rd_beat`` change, and only while
       ``rd_valid`` is low, where the interface leaves them free. The real RTL changes them there
       too, around a core reset. Every delivered beat is unchanged.
   * - 92
     - ``kvc_mbist.sv`` line 254: ``result_background`` loads in every cycle but LOAD, instead of
       in LOAD alone
     - The register then follows the first failure's background one cycle late. It differs from
       the real one only during a run and in the REPORT cycle, while done is still low. The TAP
       shows the failure fields only while its synchronized done flag is high, so every capture
       reads the same value.

We checked both in simulation, with each mutant applied by hand and probes on the internal
signals. Over all twelve runs the mutated ``result_background`` differs from the real one in
21,998 cycles, none of them while the TAP's synchronized done flag is high. The mutated read port
changes ``rd_data`` or ``rd_beat`` in 15,230 cycles with ``rd_valid`` low, against 70 for the real
RTL, and every run passes.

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
     - the final netlist bypasses cell 500 of chain 5 (``skip_scan_cell.py``)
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
