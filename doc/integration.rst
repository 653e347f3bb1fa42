=========================
Integrating kvc_slice
=========================

``kvc_slice`` is a hard block. The accelerator places 32 of them, one beside each attention core,
and each slice passes the neighbouring collective engine's bus from its west edge to its east
edge. This note covers what the chip team needs beyond the interface specification.

Views
=====

``make handoff`` builds the hand-off views from the routed block into ``build/pnr/results/``. Each
Liberty file is written in a session with one corner loaded, from constraints without a driving
cell, so that a corner's view never carries another corner's delays. The SRAM macros have only a
typical timing view, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS, with the macros merged
     - the chip's stream
   * - LEF abstract
     - placement and routing at the chip level
   * - Liberty at SS, TT and FF
     - chip timing
   * - netlist, scan stitched
     - simulation and equivalence at the chip level
   * - SPEF
     - flat timing of the chip with the block's parasitics
   * - SDC for each mode
     - the block's constraints, ``constraints/``

Clocks, resets and modes
========================

``clk`` is the attention core's clock at 1.0 GHz and ``tck`` the TAP clock at 50 MHz, asynchronous
to it. In scan shift both run at 100 MHz in phase. The four modes and their case analysis are in
the plan, and each mode has its own SDC in ``constraints/``.

At power-up ``trst_n`` must be low before ``rst_n`` is released, or the TAP's unknown start
request could start BIST. ``rst_n`` is sampled by ``clk`` and must be low for at least four
cycles with ``clk`` running.

Port timing
===========

The block's port budgets are the specification's and are counted from the mean clock arrival
at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay outside the block
   * - ``wr_*``
     - 400 ps (the projection unit is adjacent)
   * - ``rd_*``
     - 450 ps
   * - ``pt_*``
     - 500 ps
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 10 ns against ``tck`` (``tdo`` and ``tdo_en`` against its falling edge)
   * - every port in scan shift
     - 3 ns

Every port is characterised with a BUFx4 driver and a 10 fF load.

Floorplan and pins
==================

The core is 240.6 um wide and 150.4 um tall (1.6:1), inside a 2.16 um margin. The write port,
clocks, resets, TAP and scan pins are on the south edge (test pins in its first 40 um from the
west corner), the read port on the north edge, ``pt_in_*`` on the west edge and ``pt_out_*`` on the
east edge. The bus pins are on M6 within the height of the pass-through channel (22 um at
mid-height), so neighbouring slices abut bus to bus. Other pins are on M5. Signals use M1 to
M7; M8 and M9 carry only power.

Power
=====

VDD and VSS enter from bumps on a 50 um array centred on the block, alternating between the
two nets in a checkerboard, each modelled as a 16 um pad on the M9 straps. The grid runs from
M1 rails through M5 to M7 straps (doubled over the macros) to 1.5 um M8 and M9 straps at 5 um
pitch. The specification allows 3% static drop per rail at 1.25 times the peak workload's
power, shared out with the levels above, so the block is held to 2.4% at the workload's power.

Test
====

The chip's test controller reaches BIST through the TAP and the scan chains through
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. The IDCODE's manufacturer field is 0, for
the chip team to set. The test note gives the procedures.
