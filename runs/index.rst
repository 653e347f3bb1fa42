====
Runs
====

One row per run that reached a stage worth recording. Slack is worst setup slack at SS with
5% OCV and 30 ps setup uncertainty, as the stage's own timer reports it; "est." marks
estimated wires (no parasitics extracted). Each decisive run has a record beside this file. ``signoff.csv`` is
generated: the sign-off command writes it on ``make signoff SIGNOFF_FLAGS=--record``, and later
runs compare their main figures with it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - size (cells, cell area or core use)
     - record
   * - first synthesis, 64 lanes
     - ``c07324e``
     - synthesis
     - +3 est.
     - 0
     - not timed
     - 
     - 
     - 83,255 cells, 12,798 um2
     - ``001-lanes.rst``
   * - synthesis, 32 lanes
     - ``a42ecfa``
     - synthesis
     - +2 est.
     - 0
     - not timed
     - 
     - 
     - 49,807 cells, 8,313 um2
     - ``001-lanes.rst``
   * - first placement, 32 lanes
     - ``bccc5b4``
     - placement with scan stitched
     - +52.5 est.
     - 0
     - not timed
     - 0.094 (placer)
     - 
     - core 36,187 um2, 51.16% used
     - ``002-placement.rst``
   * - first full pass
     - ``3d37bff``
     - GDS, whole sign-off run
     - +56.3
     - 0
     - +10.5
     - 0
     - 0
     - 52.8% used
     - ``003-first-full-pass.rst``
   * - whole sign-off run, recorded
     - ``5ef4733``
     - GDS, whole sign-off run
     - +44.7
     - 0
     - +9.7
     - 0
     - 0
     - 52.7% used
     - ``004-recorded-signoff.rst``
   * - write pins from 120 um, trial
     - not committed
     - global route, then GDS
     - +38.4 est.
     - 0
     - +9.6
     - 1,740 edges over the adjusted capacity
     - 
     - 65,205 cells
     - ``005-release-signoff.rst``
   * - margins reworked, recorded
     - ``5c06492``
     - GDS, whole sign-off run, SIGNOFF PASS
     - +51.2
     - 0
     - +10.9
     - 147 edges over the adjusted capacity, none over the tracks
     - 0
     - 64,313 cells, 52.9% used
     - ``005-release-signoff.rst``
   * - release 1.1 ECO, recorded
     - ``0d09e6b``
     - metal-only ECO on the 1.0 layout, whole sign-off run, SIGNOFF PASS
     - +51.2
     - 0
     - +10.9
     - two nets rerouted
     - 0
     - 64,313 cells, 52.9% used, none added or moved
     - ``006-eco-signoff.rst``
   * - release 1.1, release run in a fresh clone
     - ``a23a592``
     - whole flow, ECO and sign-off with ``--release``, SIGNOFF PASS
     - +51.2
     - 0
     - +10.9
     - two nets rerouted
     - 0
     - 64,313 cells, 52.9% used
     - ``006-eco-signoff.rst``
   * - release 1.2, trial 1 (gates, ICGx4)
     - working tree before ``b073424``
     - GDS, sign-off power check alone
     - +39.7
     - 0
     - +4.6
     - 0
     - 0
     - 66,279 cells; 78.35 mW
     - ``007-power-recovery.rst``
   * - release 1.2, trial 2 (ICGx5, ECO targets)
     - ``b97b068``
     - GDS, frozen failed (2,592 pins moved, core 0.43 um wider)
     - +32.0
     - 0
     - +9.6
     - 0
     - 0
     - 68,533 cells
     - ``007-power-recovery.rst``
   * - release 1.2, pins and outline of 1.1, recorded
     - ``0a873f9``
     - GDS, whole sign-off run, 30 checks passed, faults failed on two stale patches
     - +50.2
     - 0
     - +16.1
     - 0
     - 0
     - 68,381 cells, 53.4% used; 78.02 mW
     - ``007-power-recovery.rst``
   * - release 1.2, release run in a fresh clone
     - ``47d4e9a``
     - 1.1 rebuilt, whole flow and sign-off with ``--release``, SIGNOFF PASS
     - +50.2
     - 0
     - +16.1
     - 0
     - 0
     - 68,381 cells, 53.4% used; 78.02 mW
     - ``007-power-recovery.rst``

   * - release 1.2 timed at 869 ps (sign-off's timing check)
     - ``99fd84b``
     - the 1.2 layout, 1.15 GHz constraints
     - -80.8
     - -63.1
     - +16.1
     - 0
     - 0
     - 68,381 cells; 3,818 of 34,297 endpoints fail
     - ``008-speed-grade.rst``
   * - trial 2: synthesis and layout at 869 ps
     - ``99fd84b``
     - ECO
     - +37.8
     - 0
     - +16.1
     - 0
     - 0
     - 71,565 cells, SLVT 15.0%; 80.28 mW
     - ``008-speed-grade.rst``
   * - trial 3: quantizer change and the ECO's Vt passes
     - ``ae1fdc8`` (same DEF)
     - GDS
     - +22.3
     - 0
     - +9.9
     - 0
     - 0
     - 69,766 cells, SLVT 5.8%; 79.58 mW
     - ``008-speed-grade.rst``
   * - trial 4: SLVT barred until the ECO
     - not kept
     - GDS
     - +25.0
     - 0
     - +15.9
     - 0
     - 0
     - 74,153 cells, SLVT 0.1%; 79.91 mW
     - ``008-speed-grade.rst``
   * - release 1.3, both grades, recorded
     - ``1e3e02b``
     - GDS, whole sign-off runs at 1.15 GHz and 1.0 GHz
     - +29.1 (+102.1 at 1.0 GHz)
     - 0
     - +12.3
     - 0
     - 0
     - 69,766 cells, 53.8% used; 91.29 / 79.58 mW
     - ``008-speed-grade.rst``
   * - release 1.3, release run, both grades
     - ``a80dd01``
     - 1.2 rebuilt, whole flow and sign-off with ``--release``, SIGNOFF PASS at both grades
     - +29.1 (+102.1 at 1.0 GHz)
     - 0
     - +12.3
     - 0
     - 0
     - 69,766 cells, 53.8% used; 91.29 / 79.58 mW
     - ``008-speed-grade.rst``
   * - 1.4 ECO trial 1: cones copied for the TAP and the macro enables, then repair
     - not kept
     - ECO stage on the rebuilt 1.3 layout
     - -40.4 (-386.0 before repair)
     - -0.70
     - +49.2 at SS
     - 0
     - 0
     - 2,578 hold buffers on 1.3 paths
     - ``009-functional-eco.rst``
   * - 1.4 ECO trial 3: spares, gates by their drivers
     - not kept
     - ECO stage
     - -63.4 (-307.0 before repair)
     - 
     - 
     - 0
     - 0
     - 1.3 write gate's enable slowed by new loads
     - ``009-functional-eco.rst``
   * - 1.4 ECO trial 5: macro enables gated at their pins, 1.3 nets buffered by their drivers
     - ``f1ea45f``
     - GDS, sign-off --record at both grades (SIGNOFF PASS, not kept: Vt passes had swapped seven scan cells)
     - +22.4 (+29.1 at sign-off)
     - 0
     - +11.4
     - 0
     - 0
     - 70,485 cells, 648 spares; 91.22 / 79.52 mW
     - ``009-functional-eco.rst``
   * - release 1.4, both grades, recorded
     - ``4f51c0e``
     - GDS, whole sign-off runs at 1.15 GHz and 1.0 GHz
     - +29.1 (+102.1 at 1.0 GHz)
     - 0
     - +12.3
     - 0
     - 0
     - 70,485 cells, 54.0% used; 91.22 / 79.52 mW
     - ``009-functional-eco.rst``
   * - release 1.4, release run, both grades
     - ``721d2b7``
     - 1.3 rebuilt, ECO, GDS, views and sign-off with ``--release`` in a fresh clone, SIGNOFF PASS at both grades
     - +29.1 (+102.1 at 1.0 GHz)
     - 0
     - +12.3
     - 0
     - 0
     - 70,485 cells, 54.0% used; 91.22 / 79.52 mW
     - ``009-functional-eco.rst``
   * - release 1.5, new layout with the falling-edge start request
     - ``ca0fa4b`` (layout inputs as at ``4dd9131``)
     - GDS, with the flow's own checks
     - +28.6
     - 0
     - +16.0
     - 315 edges over the adjusted capacity, none over the tracks
     - 0
     - 72,114 cells, 648 spares, 54.3% used
     - ``010-tap-update.rst``
   * - release 1.5, both grades, recorded
     - ``4dd9131``
     - whole sign-off runs at 1.15 GHz and 1.0 GHz: 27 checks passed, 4 in ERROR on the audit's time-out
     - +32.9 (+119.7 at 1.0 GHz)
     - 0
     - +14.1
     - 0
     - 0
     - 72,114 cells, 54.3% used; 90.33 / 78.75 mW
     - ``010-tap-update.rst``
   * - release 1.5, the audit's four checks with ``patience = 2``
     - ``07af6ab``
     - ``signoff run --only clocks,sdc,constrained,exceptions`` at both grades
     - 
     - 
     - 
     - 
     - 
     - started, not finished when work stopped (superseded by the whole runs at ``a0767ad``)
     - ``010-tap-update.rst``
   * - release 1.5, the Liberty check with ramps at the inputs
     - ``2871b11``
     - ``scripts/liberty_vs_signoff.py`` on the 1.5 layout and views, SS, TT and FF at both periods
     - 
     - 
     - 
     - 
     - 
     - 62,184 figures within 1.0 ps
     - ``011-whole-signoff.rst``
   * - release 1.5, both grades, recorded, ``patience = 2``
     - ``a0767ad``
     - whole sign-off runs at 1.15 GHz and 1.0 GHz: SIGNOFF PASS, 31 checks each
     - +32.9 (+119.7 at 1.0 GHz)
     - 0
     - +14.1
     - 0
     - 0
     - 72,114 cells, 54.3% used; 90.33 / 78.75 mW
     - ``011-whole-signoff.rst``
