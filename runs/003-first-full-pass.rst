=====================
003: first full pass
=====================

``make gds views`` took the 32-lane netlist through the clock tree, routing, ECO and finish to a
GDS in about 15 minutes, and ``signoff run signoff/kvc_slice.toml -j 4`` ran on it (layout from
the scripts of commit ``3d37bff``).

::

  PASS  size         the design has 49687 of the 100000 cells planned
  PASS  design, bench, coverage, mutants
  PASS  slack        78 of 78 items passed
  PASS  electrical   25 of 25 items passed
  OPEN  crossings    10 of 12 items passed
        fail synchroniser/u_tap_bridge.acknowledge$_*_: ... stage 1 of 2 (u_tap_bridge.u_sync_done.first_stage)
             must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, ...
        fail static/scan_in*: scan_in*: matches no crossing that an earlier entry has not taken
  ir        VDD 2.23 %, VSS 1.41 % (limit 2.4 %)

Every other finished check (equiv, rtl, structure, placement, macros, grid, routing, antenna,
power, ir, parasitics, corners, drc, lvs, gatesim, rebuilt) failed only on its own row of the
pending list, which the pass had made stale. ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` had not finished when the session's time ran out; ``clocks`` passed (slew 34.3 ps,
clk port skew 42.1 ps) in a separate run on a layout from the same scripts.

The crossing fault came from the scan stitch. It ordered cells along the curve by clock class,
so ``u_sync_done``'s first stage ended its class and fed a lockup latch besides its second
stage. The stitch now puts every synchronizer's first stage directly before the flop it feeds
and never cuts a chain between them, and the unused static entry for ``scan_in`` is gone. On the
rebuilt layout (commit ``bca98a5``) ``--only crossings,structure`` passed, as did the chain check
(16 chains of 1,046 to 1,047) and the SLVT share (2.1%).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - placed
     - +61.1
     - 
     - 
   * - tree, before repair
     - -27.5
     - -47.7
     - latency 366 to 471 ps
   * - after tree repair
     - +28.0
     - +10.5
     - 2,747 hold cells
   * - global route, after repair
     - +37.1
     - +10.9
     - no overflow
   * - detailed route, extracted
     - +52.9
     - +10.5
     - 0 router violations
   * - sign-off
     - +56.3
     - +10.5
     - utilization 52.8%

Hold at the write port first needed about 1,300 input paths padded by 50 ps each and ran out
of room; clocking the input registers 30 ps early and allowing the kit's delay cells for hold
brought the hold cells from about 7,100 to 2,750. Not run: a whole sign-off run on the rebuilt
layout, and ``--record``.
