==========================
004: recorded sign-off run
==========================

The layout was rebuilt from a clean results folder with the scripts of commit ``5ef4733`` (the
scan stitch of ``bca98a5``, which puts each synchronizer's first stage directly before its second
stage). ``make handoff`` took 12 minutes from the synthesized netlist to the GDS and the three
Liberty views. ``make signoff SIGNOFF_FLAGS=--record`` then ran the sign-off command whole, on four
cores, in 97 minutes, and the project's own checks after it. The run wrote its figures to
``runs/signoff.csv``, which later runs are compared with.

::

  SIGNOFF FAIL kvc_slice (not signed off): 28 passed; failed: record; open: goals;
      not applicable: frozen, antenna, levels, faults
  OPEN  goals        4 of 6 items passed
        fail bench_write_vectors_per_kcycle: 250 (at least 495) [open: ...]
        fail bench_read_vectors_per_kcycle: 250 (at least 495) [open: ...]
  FAIL  record       fail pending/*: nothing fails under the pending row kvc_slice:record
        note: 18 figures were written to runs/signoff.csv, not compared
  PASS  crossings    11 of 11 items passed
  PASS  clocks       32 of 32 items passed
  PASS  sdc          43 of 43 items passed
  PASS  constrained  33 of 33 items passed
  PASS  exceptions   3 of 3 items passed
  project checks: PASS

Every check ran in all four modes at SS and FF (TT for power and clock slew). The record check
failed only on its own pending row, which this run made stale, and the row is now removed. The
goals stay open for the reason given in ``signoff/pending``: the specification's 495 vectors per
1,000 cycles assumes 64 lanes, and the block has 32.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``3d37bff``)
     - this run (``5ef4733``)
   * - setup slack, SS
     - +56.3 ps
     - +44.7 ps
   * - hold slack, FF
     - +10.5 ps
     - +9.7 ps
   * - clock-pin slew, TT
     - 34.3 ps (separate run)
     - 27.6 ps
   * - clk port-register skew, SS (window 50 ps)
     - 42.1 ps (separate run)
     - 47.2 ps
   * - IR drop VDD / VSS
     - 2.23% / 1.41%
     - 2.31% / 1.57%
   * - utilization
     - 52.8%
     - 52.7%
   * - power at TT, workload
     - not recorded
     - 97.7 mW (65.2 mW of it in the SRAMs, an estimate)
   * - cells placed
     - 63,727
     - 64,133

The worst setup path runs inside the quantizer (``s2_partial`` to ``field_code``). The clk port
registers now sit 2.8 ps inside their 50 ps window at SS, which leaves little room for another
tree. DRC runs on 80 of the 400 windows of the die, as the command draws them. Four more draws
(``--only drc --seed`` 2 to 5, about 15 minutes each) passed as well, but the windows of the
five draws may overlap, so the whole die has not been shown clean. The SRAMs are black boxes
of their LEF's size in the GDS and in LVS.

The bench was extended after this run (``bist_fault`` reads the faulty row back through the
ports). That bench passed ``--only lock,design,bench,coverage,mutants`` with 29 of 30 and 19 of
20 mutants caught, and ``--only bench,gatesim`` on the synthesized and final netlists of this
layout (24 of 24 items, commit ``03d172f``).
