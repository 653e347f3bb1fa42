====================================
Release 1.1: the USER_BIST start ECO
====================================

Release 1.0 starts BIST on Update-DR of USER_BIST from bit 0 of the shift register. Bit 0
captures the low bit of the result, so after a fail (result 3) any scan that writes that bit
back starts a new run: a scan shorter than 24 bits, or Capture-DR straight to Exit1-DR and
Update-DR. The new run clears the failing macro and address before the tester has read them,
and test programs often read status that way. Release 1.1 takes the start from bit 23 instead.
We make the change as an ECO on the routed 1.0 layout, in metal only.

The change
==========

In the RTL, ``kvc_tap`` drives ``user_start`` from ``data_shift[23]`` (``USER_BITS - 1``) in
place of ``data_shift[0]``. Nothing else changes. Bit 23 captures 0 under USER_BIST, and it takes
``tdi`` on every Shift-DR clock, so after a scan of N bits it holds the last bit shifted in (N of
1 or more) or the captured 0 (N = 0). Only a 1 that the tester shifts in last can start BIST.
Every field keeps its place and meaning on Capture-DR, and bit 0 is ignored on Update-DR.

.. list-table:: Start bit on Update-DR of USER_BIST, after a scan of N bits
   :header-rows: 1

   * - scan
     - release 1.0 (bit 0)
     - release 1.1 (bit 23)
   * - N = 0 (Capture-DR, Exit1-DR, Update-DR)
     - captured bit 0, which is 1 for running and for fail
     - 0
   * - 1 to 23 bits
     - captured bit N, a status or failure field bit
     - the last bit shifted in
   * - 24 bits
     - the first bit shifted in
     - the last bit shifted in
   * - 25 bits or more
     - bit N - 24 of the data shifted in
     - the last bit shifted in

A scan that shifts in only zeros therefore never starts BIST in 1.1, whatever its length and
whether BIST has passed, failed or is running. A 24-bit scan whose last bit is 1 starts a run when
BIST is idle, as the first bit did in 1.0. The request, the handshake with the core, and the rule
that a start while BIST runs is ignored are unchanged.

Cases that stay as they were:

* IDCODE shares the shift register, and bit 23 captures bit 23 of the IDCODE (1) under IDCODE.
  Update-DR under IDCODE or BYPASS raises no update of USER_BIST, and every DR scan passes
  Capture-DR before Update-DR, so a value left from IDCODE never reaches the start.
* ``trst_n`` clears the shift register and a pending request. Test-Logic-Reset reached by TMS
  only selects IDCODE, so a pending start still runs. A core reset with a request pending runs
  BIST once the reset ends, as in 1.0.
* Both releases read the same IDCODE, so a test program cannot tell them apart. A start word with
  bits 0 and 23 set (``0x800001``) starts BIST on either release.

The netlist edit
================

Synthesis built ``user_start`` into one gate of the request's next-state logic. In the 1.0
netlist the true value of ``data_shift[0]`` comes from an inverter on the flop's QN and goes to
three gates: the next state of ``data_shift[0]`` itself, the TDO multiplexer and the AND gate of
the start condition (``user_update``, the start bit and the idle core). The true value of
``data_shift[23]`` already exists, as an inverter on its QN that feeds the shift path. The ECO
moves the AND gate's input from the first inverter's net to the second's. No cell is added,
removed, resized or moved, and the two nets whose pins changed are rerouted. The ECO stage finds
the flops by their register names and the gate by its fan-out (the one load of bit 0 whose only
endpoint is the request flop), and it stops if it finds anything other than one such pin and one
inverter on each bit. If it stops, no metal-only fix exists for that netlist.

The path from ``data_shift[23]`` to the request flop is a TCK path of 20 ns, so setup cannot bind.
Hold is checked on the extracted ECO layout with the other paths. Had a check failed in metal
only, the fix would have added the fewest cells with every other cell's placement kept, and the
added cells would have been listed as exceptions to the frozen placement and base layers.

How it is built and checked
===========================

The 1.0 RTL, bench and layout scripts are unchanged, and make still rebuilds the 1.0 layout from
them. The RTL change and the bench change are patches in ``eco/``, which make applies to a copy in
the build folder. The patched RTL is synthesized on its own, and equivalence then proves the ECO
netlist against it.

The ECO stage reads the routed 1.0 layout, reconnects the pin, removes the wires of the two nets,
and routes them again with the incremental global router and the detailed router. Before that,
make checks that the rebuilt 1.0 layout (DEF and GDS) has the SHA-256 that the 1.0 release run
signed off, so the ECO starts from the released database. It writes the
ECO layout, netlist, parasitics and constraints, and the GDS and timing views are made from them
as for 1.0.

The sign-off configuration of release 1.1 includes the same limits and shared settings as 1.0. Its
``[frozen]`` table starts from the rebuilt 1.0 layout and keeps the ports, pins and their order,
the outline, the placement, the base layers and the clock tree. It also keeps the netlist, with the
one AND gate excepted, so no other connection may change. Its goals allow no cell added, removed,
resized or moved, and at most the two nets rerouted.

The patched bench starts every run from bit 23 and adds a run, ``bist_read``. It plants a BIST
failure, starts the run with ``0x800001`` so that 1.0 starts it too, and reads the status with
zero scans of 0 (Capture-DR to Exit1-DR to Update-DR), 1, 23, 24, 25 and 40 bits and through
Pause-DR, after the fail, after a pass and during a run. After each read it checks that no run
started and that the fields hold, and it ends with a start from bit 23 alone. Sign-off allows
twelve runs, so ``raw`` and ``special`` now share one (``+test=raw,special``), each test
starting from idle ports and both resets. ``bist_read`` fails on the 1.0 netlist at the first
read after the fail and passes on the patched RTL and on the ECO netlist.
