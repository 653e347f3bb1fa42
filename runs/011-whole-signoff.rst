==============================================================
011: release 1.5, whole sign-off runs and the Liberty check
==============================================================

The recorded runs of record 010 ended in ERROR on the constraint audit's time-out, and the
Liberty check missed its 3 ps bar at SS. This record covers the whole sign-off runs of both
grades with ``patience = 2`` and the cause and mend of the Liberty check's miss. The layout is
the one of record 010: no stage of the flow ran again.

The Liberty check
=================

The cause
---------

The worst figure of the check at SS and 869 ps was ``rd_data[739]`` clock to output, max, fall:
636.6 ps in the view against 632.4 ps in the timing session, which drove every input, ``clk``
too, with the constraints' BUFx4. The same path was timed in scratch sessions of OpenROAD on
``6_final.v`` and ``6_final.spef``, measured from the ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - drive at the ``clk`` pin
     - slew at the pin (ps)
     - root buffer's output after the pin (ps)
     - ``rd_data[739]`` after the pin (ps)
   * - the BUFx4 of ``constraints/func_1150.sdc``
     - 38.45
     - 30.1
     - 632.4
   * - a ramp, no driving cell (``6_final_views.sdc``)
     - 0
     - 23.1
     - 625.1
   * - a ramp
     - 20
     - 29.0
     - 631.1
   * - a ramp
     - 38.45
     - 33.3
     - 635.6
   * - a ramp
     - 40
     - 33.6
     - 635.9
   * - a ramp
     - 80
     - 39.9
     - 642.7

The view's table read at 38.45 ps gives 636.6 ps, 1.0 ps from the ramp of the same slew, so the
view is true to a ramp at its pin. The BUFx4, driving the routed net from the pin to the root
buffer through its resistance, got the edge through that buffer 3.2 ps sooner than the ramp of
its own slew. A Liberty view states its arcs from the transition at a pin and so cannot carry
that. The view's timer and OpenROAD gave the same figure with no driving cell (625.1 ps). With
the BUFx4 they gave the same 650.1 ps from the driver's input, but split it differently between
the driver and what follows the pin (14.7 and 635.5 ps in the view's timer, 17.7 and 632.4 ps in
OpenROAD), so a figure measured from the pin behind a driving cell depends on the timer as well.

The mend
--------

From ``2871b11``, ``scripts/port_timing.tcl`` runs twice for each corner and grade: first with the
constraints' driving cells, writing the slew each gives each input (rising and falling, early and
late), then with the driving cells set aside and a ramp of those slews on each input. The
comparison itself is unchanged. Run at ``2871b11`` in a scratch folder beside the sign-off runs,
one corner a run, and read together with ``--reuse`` for the table:

.. list-table::
   :header-rows: 1

   * - corner
     - figures (both periods)
     - worst figure
     - difference (ps)
   * - SS
     - 20,728
     - ``rd_data[625]`` clock to output, min, rise
     - +1.0
   * - TT
     - 20,728
     - ``tms`` setup, rise
     - +0.9
   * - FF
     - 20,728
     - ``rd_data[228]`` clock to output, min, rise
     - +0.6

::

    liberty_vs_signoff: PASS 62184 figures within 3 ps, worst +1.0 ps (rd_data[625] clock to output, min)

The sessions with the BUFx4 (those of record 010, at SS and TT) show what the drive does to each
kind of figure, as the session's figure minus the view's:

.. list-table::
   :header-rows: 1

   * - figure
     - SS, 2,574 or 2,608 figures (ps)
     - TT (ps)
   * - clock to output, max
     - -4.20 to -1.17, mean -3.62
     - -4.03 to -1.08, mean -3.66
   * - clock to output, min
     - -2.55 to -0.41, mean -2.37
     - -2.63 to -0.66, mean -2.41
   * - hold at an input
     - -3.26 to -0.79, mean -2.96
     - -3.27 to -0.84, mean -3.08
   * - setup at an input
     - +0.67 to +2.55, mean +2.32
     - +0.37 to +2.62, mean +2.39

With the ramps the same kinds read -0.95 to +0.97 ps at SS. So a chip that drives ``clk`` through
a cell like the BUFx4 and times the slice from the views reads the slice's clock 1 to 4 ps late:
its hold from the slice's outputs and its setup into the slice's inputs are optimistic by up to
2.6 ps. The integration notes ask the chip for 3 ps of margin there. The FF corner was not timed
with the BUFx4, and the 1.3 layout's lean of 1 to 2 ps in the same direction (integration notes
of 1.3) was not timed again with ramps.

The whole sign-off runs
=======================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` ran both configurations side by side,
started with the checkout at ``a0767ad``. No stage of the flow ran again, and the commits made
during the runs changed no file that the sign-off reads. Both runs passed::

    SIGNOFF PASS kvc_slice-1.5: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS kvc_slice_1150-1.5: 31 passed; not applicable: antenna, levels, record

The checks that the time-out had stopped in record 010::

    PASS  exceptions   3 of 3 items passed, 12725 s
    PASS  constrained  33 of 33 items passed, 12727 s
    PASS  clocks       32 of 32 items passed, 12727 s
    PASS  sdc          43 of 43 items passed, 12733 s

(those lines are the 1.0 GHz run's; the 1.15 GHz run's ended at 12,419 to 12,429 s). The
constraint audit of each mode ran, from its start to its last line, for:

.. list-table::
   :header-rows: 1

   * - mode
     - 1.0 GHz (min)
     - 1.15 GHz (min)
   * - func
     - 116
     - 113
   * - shift
     - 106
     - 107
   * - capture
     - 113
     - 117
   * - bist
     - 80
     - 77

Six audits ran side by side for most of that time, three of each run, with the other checks
and the Liberty check's sessions beside them; the two BIST audits ran later, nearly alone. With
``patience = 2`` an audit may run 120 minutes, so the slowest left 3 minutes. A release run
should give the grades their turns, or more patience.

The figures are those of record 010, since the layout is the same, and the audit adds its own:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.15 GHz
   * - setup at SS, hold at FF
     - +119.7 ps, +14.1 ps
     - +32.9 ps, +14.1 ps
   * - power at TT on the workload, of it in the SRAMs
     - 78.75 mW, 49.29 mW
     - 90.33 mW, 56.45 mW
   * - static drop (worst rail)
     - 1.23%
     - 1.41%
   * - clock-pin slew at TT
     - 34.96 ps (at most 60)
     - the same
   * - clk port registers from their mean, func, at SS / TT / FF
     - 21.6 / 23.7 / 26.1 ps (at most 50)
     - the same (at most 43.45)
   * - exceptions, endpoints they take, timed endpoints
     - 21, 488, 141,910
     - the same

``goals`` passed 17 of 17 and 16 of 16, ``faults`` 9 of 9 at each grade, and ``runs/signoff.csv``
was written again with 22 figures of each run.

The project's checks and the steps after them
=============================================

``make project-checks`` ran inside ``make signoff`` and passed as in record 010. The steps after
the runs were made by hand from the same checkout, the first of them while the runs went on,
because ``make signoff`` makes them one after the other once both runs end::

    leakage_ss: kvc_slice at SS, total 1.9113089 mW, limit 1.966 mW
    leakage_ss: PASS
    leakage check on an all-SLVT layout: caught
    quiet-macro check on an enabled macro: caught
    quiet-macro proof on the 1.3 layout: caught
    shift_power: kvc_slice in shift at TT, total 12.0218 mW
    shift_power: kvc_slice in shift at TT, total 12.1277 mW
    hand-off SDC with a gated reference register: caught
    PASS hand-off set: 18 views in build/handoff
    hand-off set with the 1.15 GHz constraints as 1.0 GHz: caught

The shift power lines are 1.5's and 1.3's. ``views.txt`` names both grades' verdicts (PASS) and
that both runs read this set's DEF and GDS. Once both runs had ended, ``make signoff`` made the
leakage check and its fault again and then began the Liberty check in ``build/liberty-check``
while the hand-made ``make liberty-check`` was still running there; it was stopped, but its
start had already overwritten the first half of the hand-made run's log. The hand-made run went
on to its end with its own sessions, and gave the same table as the scratch run above, to the
last digit, and then the planted fault::

    liberty_vs_signoff: PASS 62184 figures within 3 ps, worst +1.0 ps (rd_data[625] clock to output, min)
    liberty_vs_signoff: FAIL 12 of 24 figures differ by more than 3 ps, worst -30.1 ps (rd_data[0] clock to output, min)
    Liberty check on the nominal views: caught

Not made
========

- The release run (``SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder) was
  not made; it would rebuild the layout and run for about four hours. ``signoff/pending`` lists it.
- The FF corner was not timed with the BUFx4 on the inputs, so the table of the drive's effect
  above has SS and TT only.
