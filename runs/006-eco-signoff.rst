=====================================
006: the release 1.1 ECO and its run
=====================================

Release 1.1 moves the BIST start of USER_BIST from bit 0 to bit 23 as a metal-only ECO on the
routed 1.0 layout. The ECO stage found the start gate by its fan-out and moved one input:

.. code-block:: text

    eco_start: _082968_/A reaches {u_tap.tdo$_DFF_NP0_/D}
    eco_start: _082928_/C reaches {u_tap_bridge.request$_DFFE_PP0P_/D}
    eco_start: _072820_/C2 reaches {u_tap.data_shift[0]$_DFFE_PP0P_/D}
    reconnected _082928_/C from _039105_ to _049926_
    rerouted _039105_ and _049926_
    router violations 0

``_039105_`` is the true ``data_shift[0]`` and ``_049926_`` the true ``data_shift[23]``, each the
output of an inverter on its flop's QN. Both nets are short: the first spans 13.2 to 15.6 um in x
and 4.7 to 14.4 um in y, the second 15.0 to 16.3 um and 7.4 to 9.5 um. The whole stage took about
a minute at eight threads. A comparison of the two DEFs gave no component changed and the wiring
of exactly these two nets changed.

The sign-off run
================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit ``0d09e6b``, on the 1.0 layout that the
flow had rebuilt (its DEF and GDS matched the SHA-256 of the 1.0 release run), and took 86 minutes
at ``-j 4``. The commits after it, up to the one that recorded it, changed only documents, the
make rules around the run and the scripts that write the hand-off list, not an input of the run.

.. code-block:: text

    PASS  frozen       9 of 9 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  gatesim      24 of 24 items passed, 3006 s
    PASS  drc          3 of 3 items passed, 3260 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  faults       8 of 8 items passed, 278 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kvc_slice-eco: 31 passed; not applicable: antenna, levels, record

The project's checks ran beside it on the ECO's layout (SLVT 3.3%, chains of 1,046 to 1,047
cells, shift simulation through every chain, four-state reset on the patched RTL and on the ECO
netlist) and passed, and the equivalence checker proved the ECO netlist equal to the patched RTL.

.. list-table:: Frozen figures against the rebuilt 1.0 layout
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - 2
     - at most 2
   * - ports, netlist (the AND gate excepted), pins, pin order, outline, placement, base
       layers, clock tree
     - 0 changes each
     -

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 1.0 (record run of ``5c06492``)
     - 1.1 (this run)
   * - setup slack at SS, every mode
     - +51.2 ps
     - +51.2 ps
   * - hold slack at FF, every mode
     - +10.9 ps
     - +10.9 ps
   * - new path ``data_shift[23]`` to ``request``, flow timing
     - 
     - hold +71.7 ps at FF, setup +19,657 ps at SS
   * - static drop, VDD and VSS
     - 1.461%, 1.310%
     - 1.461%, 1.310%
   * - clock-pin slew at TT, clk port registers from the mean at SS
     - 42.7 ps, 27.1 ps
     - 42.7 ps, 27.1 ps
   * - power at TT on the workload
     - 98.08 mW
     - 98.08 mW
   * - wire, vias
     - 741,946.9 um, 765,957
     - 741,947.4 um, 765,959
   * - cells at synthesis
     - 49,796
     - 50,057 (the patched RTL synthesized afresh)
   * - mutants, coverage
     - 29 of 30 and 19 of 20; 99.85% lines, 99.7% branches
     - the same, with the same survivors 12 and 92

The synthesized netlist of the patched RTL has 261 more cells than 1.0's, because synthesis is
not incremental. It serves only as the reference for equivalence, and the layout keeps the 1.0
cells.

The new run on three netlists
=============================

The patched bench's ``bist_read`` was run with ``make netlist-run`` on both final netlists, and
by the sign-off run on the patched RTL, its synthesized netlist and the ECO netlist. On the 1.0
netlist it fails at the first read after the planted fail, as it should:

.. code-block:: text

    ERROR cycle 20612 (20612500): after a fail: Capture-DR to Exit1-DR and Update-DR started BIST
    ERROR cycle 21193 (21193337): after a fail: status 000001 after Capture-DR to Exit1-DR and Update-DR, 02158b before it
    ERROR cycle 21352 (21352500): after a fail: BIST is still running after a read of 1 zero bits
    ...
    netlist run: FAIL, exit 1

On the ECO netlist the same command ends in ``BENCH PASS``, and sign-off's gate simulation passed
all twelve runs on the ECO netlist from four start states. The equivalence checker also finds the
1.0 netlist different from the patched RTL (first at ``rd_req_ready``), and the ECO netlist
equal to it.

DRC on the rerouted nets
========================

The run's DRC drew 80 of the 400 windows, and none of them reaches the two rerouted nets
(``scripts/drc_window_cover.py``: 0 of 24 and 0 of 23 segments and vias inside a window). The
router's own check covers them instead: the detailed router ended with 0 violations, and
``check_drc`` over the whole die after the ECO found 0. The drawn windows also passed with 0
markers, as in 1.0.

Release 1.0 after the split
===========================

The 1.0 configuration now shares its settings with 1.1 through ``signoff/kvc_slice.common.toml``.
``make signoff-1.0`` at commit ``a82de2d`` judged the rebuilt 1.0 layout with it in 86 minutes:
SIGNOFF PASS, 31 checks (frozen not applicable), every figure within the 1.0 record
(``PASS record 20 of 20``), seven faults caught, the project's checks passing, and the hand-off set
of 1.0 written to ``build/handoff-1.0/`` with the DEF and GDS of the 1.0 release.

The release run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit ``a23a592``, with an
empty home and a new build folder, in 94 minutes. It rebuilt the 1.0 layout (its DEF and GDS
matched the 1.0 release run's SHA-256), applied the ECO to the same DEF and GDS as the record run
(``69e18ab4`` and ``7052b786``), and ended as below. The clone had no locked copy of the
specification's files beside it, so the lock check had nothing to compare. The command's line
named that folder by a path outside the repository, which is replaced by a bracket below.

.. code-block:: text

    N/A   lock         there is no [locked folder], so nothing was compared
    PASS  frozen       9 of 9 items passed, 121 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  faults       8 of 8 items passed, 298 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvc_slice-eco: 31 passed; not applicable: lock, antenna, levels
    project checks: PASS
    PASS hand-off set: 14 views in build/handoff

It opened nothing, so ``signoff/pending`` stays empty. The lock is not compared outside the
project's folder, as for 1.0; the record run compared it and passed.

Not checked
===========

- The rerouted nets were not in a sign-off DRC window.
- A Test-Logic-Reset by TMS with a start pending is not run by the bench (``trst_n`` is).
- The ECO stage's timing is the flow's, not the sign-off's, for the new path alone; sign-off
  timed it with every other path.
