=========================
Integrating kvc_slice
=========================

``kvc_slice`` is a hard block. The accelerator places 32 of them, one beside each attention core,
and each slice passes the neighbouring collective engine's bus from its west edge to its east
edge. This note covers what the chip team needs beyond the interface specification.

Views
=====

``make handoff`` builds the views of release 1.3 from the flow's final layout
(``build/pnr/results``) and collects them in ``build/handoff/`` under the block's own names. The
views of releases 1.0 to 1.2 are built the same way from their release commits (see the README).
The views are copied, not linked, so a later layout run cannot change a set that has been handed
over. The last step, ``make handoff-set``, also writes the scan chain
description and ``views.txt``, which lists every file with its size and SHA-256, the commit of the
checkout and whether it had local changes, and the verdict of the sign-off report with whether
that run read the same GDS and DEF. Each Liberty file is written in a session with one corner
loaded, from constraints without a driving cell, so that a corner's view never carries another
corner's delays.

.. list-table::
   :header-rows: 1

   * - view
     - use
     - file in ``build/handoff/``
     - built by
     - corner or mode
     - left out or approximate
   * - GDS
     - the chip's stream
     - ``kvc_slice.gds``
     - ``make gds``
     - all
     - the SRAMs are empty boxes of their LEF's size, because the kit has no layout for them
   * - LEF abstract
     - placement and routing at the chip level
     - ``kvc_slice.lef``
     - ``make finish``
     - all
     - nothing
   * - Liberty
     - chip timing
     - ``kvc_slice_slow.lib``, ``kvc_slice_typical.lib``, ``kvc_slice_fast.lib``
     - ``make views``
     - SS, TT, FF
     - SRAM paths at SS and FF use the SRAMs' typical timing, and clock-to-output arcs carry no
       on-chip-variation derate (see below)
   * - netlist, scan stitched
     - simulation and equivalence at the chip level
     - ``kvc_slice.v``
     - ``make finish``
     - all
     - tap, filler and decap cells, which have no logic
   * - SPEF
     - flat timing of the chip with the block's parasitics
     - ``kvc_slice_slow.spef``, ``kvc_slice_typical.spef``, ``kvc_slice_fast.spef``
     - ``make finish``
     - SS, TT, FF
     - the three files are one extraction, since the kit has a single set of extraction rules
   * - SDC
     - the block's constraints in each mode
     - ``kvc_slice_func.sdc``, ``kvc_slice_shift.sdc``, ``kvc_slice_capture.sdc``,
       ``kvc_slice_bist.sdc``
     - ``make finish``
     - one file for each mode
     - written for the block alone, with port delays counted from a register's clock pin inside
       the block (``-reference_pin``)
   * - scan chains
     - test pattern generation
     - ``kvc_slice_chains.csv``
     - ``make handoff-set``
     - shift
     - nothing (the columns are described in ``doc/test.rst``)
   * - list of the set
     - checking what was handed over
     - ``views.txt``
     - ``make handoff-set``
     - all
     - nothing

The SRAM macros have only a typical timing and power view in the kit. Every timing figure that
runs through an SRAM, the block's power and its static drop therefore rest on typical data at
every corner and are estimates. The timing constraints give the SRAM cells twice the on-chip
derate of the logic for this reason.

The two scripts behind ``make handoff-set`` can be run by hand on any results folder::

    python3 scripts/chain_description.py --netlist build/pnr/results/6_final.v \
        --def build/pnr/results/6_final.def --chains build/pnr/results/chains.json \
        --out build/handoff/kvc_slice_chains.csv
    python3 scripts/handoff_views.py --results build/pnr/results \
        --chains build/handoff/kvc_slice_chains.csv --out build/handoff \
        --signoff-report build/signoff/kvc_slice-1.2/report.json

Both stop with ``FAIL`` and a non-zero exit on a missing file. The chain description also fails
when a chain cannot be traced through the netlist, when the DEF has a line it cannot read, or
when the traced order differs from ``chains.json``.

Liberty against sign-off timing
-------------------------------

We check the SS Liberty against static timing of the routed netlist itself. The sign-off run keeps
only each endpoint's slack and its worst paths, so ``scripts/liberty_vs_signoff.py`` runs a timing
session of its own (``scripts/port_timing.tcl``) on ``6_final.v``, ``6_final.spef`` and the
functional SDC at SS, with the sign-off conditions: a BUFx4 driving each input, 10 fF on each
output, the on-chip derates and propagated clocks. It turns each port's worst path into the figure
the Liberty states, measured from the clock pin (setup and hold at the port, or clock to output),
and reads the Liberty's tables at the same clock and data slews. The worse of the rising and
falling transitions is shown on both sides. The sign-off run extracts its own parasitics and picks
its own reference register for the port budgets, so its slacks are not the session's. The
figures in the table do not depend on the reference register.

The figures below come from the layout of release 1.3, as the flow builds it for its sign-off
runs (``runs/008-speed-grade.rst``). The flow times the block, and writes the Liberty views, with
the 1.15 GHz grade's constraints (``constraints/func_1150.sdc``, 869 ps), so the views' setup and
hold, and this comparison, are at 869 ps. The arcs themselves do not depend on the period, and
the views serve the 1.0 GHz grade as they stand. The table is rewritten with::

    python3 scripts/liberty_vs_signoff.py --results build/pnr/results --work build/liberty-check

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - Liberty (ps)
     - timing session (ps)
     - difference (ps)
   * - ``wr_data[0]``
     - setup
     - ``clk``
     - -22.4
     - -21.1
     - +1.3
   * - ``wr_data[0]``
     - hold
     - ``clk``
     - 159.9
     - 158.0
     - -1.9
   * - ``rd_data[0]``
     - clock to output, max
     - ``clk``
     - 607.6
     - 638.1
     - +30.5
   * - ``rd_data[0]``
     - clock to output, min
     - ``clk``
     - 555.4
     - 528.5
     - -26.9
   * - ``pt_in_data[0]``
     - setup
     - ``clk``
     - -113.6
     - -112.8
     - +0.8
   * - ``pt_in_data[0]``
     - hold
     - ``clk``
     - 215.3
     - 214.0
     - -1.3
   * - ``pt_out_data[0]``
     - clock to output, max
     - ``clk``
     - 549.3
     - 582.2
     - +32.9
   * - ``pt_out_data[0]``
     - clock to output, min
     - ``clk``
     - 520.6
     - 499.4
     - -21.2
   * - ``tms``
     - setup
     - ``tck``
     - 214.4
     - 214.6
     - +0.2
   * - ``tms``
     - hold
     - ``tck``
     - -18.0
     - -18.9
     - -0.8
   * - ``tdo``
     - clock to output, max (falling edge)
     - ``tck``
     - 254.7
     - 269.3
     - +14.6
   * - ``tdo``
     - clock to output, min (falling edge)
     - ``tck``
     - 232.3
     - 222.2
     - -10.1

Setup and hold agree within 2 ps. We have not traced the few picoseconds left, which are of the
size that reading the Liberty's tables linearly between their index points gives. The negative
setup and large hold on the core inputs are expected, because an input reaches its register
through a few gates while the clock takes about 390 ps to reach the registers at SS.

The clock-to-output figures differ by about 5%, because the Liberty's output arcs are nominal
while its setup and hold already include the derates of ``constraints/kvc_clocks.sdc``. The
session stretches the maximum by 1.05 and shrinks the minimum by 0.95. With the derates taken out
of the session (tried on the layout before this one), every output agreed with the Liberty within
2.5 ps and the inputs moved 10 to 28 ps away from it. The chip's timing must therefore derate
the block's cell delays as it derates any other cell. Without that derate the block's outputs
would appear up to 33 ps early for setup and 27 ps late for hold at SS.

Clocks, resets and modes
========================

``clk`` is the attention core's clock and ``tck`` the TAP clock at 50 MHz, asynchronous to it.
From release 1.3 one layout is signed off at two speed grades: 1.15 GHz (869 ps, the fabric clock
of HBM3E stacks at 9.2 Gb/s a pin) and 1.0 GHz (with 8.0 Gb/s stacks). A die that passes the
1.15 GHz test is sold at that grade and the rest run at 1.0 GHz. In scan shift both clocks run at
100 MHz in phase at either grade. The four modes and their case analysis are in the plan. Each
mode has its own SDC in ``constraints/`` for each grade (``func.sdc`` and ``func_1150.sdc``), and
the two differ only in the period, the port budgets and the bound on crossings and asynchronous
inputs, which is one core period.

At power-up ``trst_n`` must be low before ``rst_n`` is released, or the TAP's unknown start
request could start BIST. ``rst_n`` is sampled by ``clk`` and must be low for at least four
cycles with ``clk`` running.

Port timing
===========

The block's port budgets are the specification's and are counted from the mean clock arrival
at the block's registers. The 1.15 GHz grade keeps the 1.0 GHz grade's share of the period on
each port.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block at 1.0 GHz
     - outside the block at 1.15 GHz
   * - ``wr_*``
     - 400 ps (the projection unit is adjacent)
     - 348 ps
   * - ``rd_*``
     - 450 ps
     - 392 ps
   * - ``pt_*``
     - 500 ps
     - 435 ps
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 10 ns against ``tck`` (``tdo`` and ``tdo_en`` against its falling edge)
     - the same
   * - every port in scan shift
     - 3 ns
     - the same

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

Release 1.3 is a drop-in for release 1.2: the same outline, ports, pins and pin layers, the same
function at every port, the same latencies and the same test behaviour (scan chains, BIST and
TAP), which both of its sign-off runs hold it to against the rebuilt 1.2 layout. Only the chain
description changes, as it does with every layout. The static drop limit of 2.4% holds at each
grade's own workload power.

.. list-table::
   :header-rows: 1

   * - grade
     - power a slice on the peak workload at TT
     - 32 slices
     - worst static drop VDD, VSS
   * - 1.15 GHz
     - 91.29 mW
     - 2.92 W
     - 1.50% VDD, 1.26% VSS
   * - 1.0 GHz
     - 79.58 mW (1.2: 78.0 mW)
     - 2.55 W (1.2: 2.50 W)
     - 1.31% VDD, 1.10% VSS

These figures are estimates, because the SRAMs' power rests on their typical-only Liberty and the
specification's analysis figures (3.0, 5.0 and 2.0 mW a macro at 1.0 GHz, 34 mW in all, and
scaled with the clock at 1.15 GHz, 39.1 mW), which count whether or not a macro is clocked.
Leakage is 1.487 mW at TT and 1.958 mW at SS, 1.42 of it in the macros at their typical
figure.

Test
====

The chip's test controller reaches BIST through the TAP and the scan chains through
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. The IDCODE's manufacturer field is 0, for
the chip team to set. The test note gives the procedures.

A test program tells the releases apart by the IDCODE's version field, and starts BIST with the
word that its release takes (the interface gives the rule of each):

.. list-table::
   :header-rows: 1

   * - release
     - IDCODE
     - USER_BIST start word (24 bits)
   * - 1.0
     - ``0x14B56001``
     - ``0x000001``
   * - 1.1 to 1.3
     - ``0x14B56001``
     - ``0x800000``
   * - 1.4
     - ``0x24B56001``
     - ``0xB00000``

``0xB00001`` starts every release, and a read of 24 zeros starts none. From release 1.4 a scan
whose last bits come from an undriven ``tdi`` (all ones) never starts BIST.

From release 1.4 the SRAMs are quiet in scan shift: while ``scan_en`` is high no macro sees a clock
edge with ``ce_in`` or ``we_in`` high, so shifting neither reads nor writes them. In 1.3 and before,
the macros took a random access at every shift edge. ``scan_en`` and ``test_mode`` must change only
while ``clk`` is low, as ``scan_in`` does.

Spare cells
-----------

Release 1.4 carries 54 groups of spare cells for later metal-only changes, on a 9 by 6 grid, so
that every point of the standard-cell area lies within 30 um of a group (27.9 um at worst). Each
group holds three inverters (one x2), NAND2, NOR2, AOI21, OAI21, AO22 (the kit has no two-input
mux; with one of the group's inverters on its select it serves as one), a buffer and a plain
DFFHQNx1 flop, with a TIELO and a TIEHI cell, all RVT. Their inputs are tied to the group's tie
cells and their outputs are open. The flop's clock is tied low, so it is in no chain and on no
clock tree. The instances are named ``spare_<column>_<row>_<kind>``, columns from the west and
rows from the south, and ``scripts/check_spares.py`` counts the groups and their reach on a DEF.
