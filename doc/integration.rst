=========================
Integrating kvc_slice
=========================

``kvc_slice`` is a hard block. The accelerator places 32 of them, one beside each attention core,
and each slice passes the neighbouring collective engine's bus from its west edge to its east
edge. This note covers what the chip team needs beyond the interface specification.

Views
=====

``make signoff`` builds the views of release 1.5 from the final layout (``build/pnr/results``),
and ``make handoff-set`` collects them in ``build/handoff/`` under the block's own names. The
views of releases 1.0 to 1.4 are built from their release commits (see the README).
The views are copied, not linked, so a later layout run cannot change a set that has been handed
over. The last step, ``make handoff-set``, also writes the scan chain
description and ``views.txt``, which lists every file with its size and SHA-256, the commit of the
checkout and whether it had local changes, and the verdict of each grade's sign-off report with
whether that run read the same GDS and DEF. Each Liberty file is written in a session with one corner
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
     - SRAM paths at SS and FF use the SRAMs' typical timing. Every arc carries the block's own
       on-chip derates, so the chip applies none to them (see below)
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
   * - SDC, 1.0 GHz grade
     - the block's constraints in each mode at 1000 ps
     - ``kvc_slice_func_1000.sdc``, ``kvc_slice_shift_1000.sdc``, ``kvc_slice_capture_1000.sdc``,
       ``kvc_slice_bist_1000.sdc``
     - ``make handoff-sdc``
     - one file for each mode
     - written for the block alone, each mode in a session of its own as sign-off reads it,
       with port delays counted from a register's clock pin inside the block
       (``-reference_pin``) that the mode clocks
   * - SDC, 1.15 GHz grade
     - the block's constraints in each mode at 869 ps
     - ``kvc_slice_func_1150.sdc``, ``kvc_slice_shift_1150.sdc``, ``kvc_slice_capture_1150.sdc``,
       ``kvc_slice_bist_1150.sdc``
     - ``make handoff-sdc``
     - one file for each mode
     - the same. The two grades' shift files differ only in the bound on ``rst_n`` and
       ``trst_n``, one core period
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
        --signoff-report build/signoff/kvc_slice-1.5/report.json \
        --signoff-report build/signoff/kvc_slice_1150-1.5/report.json

Both stop with ``FAIL`` and a non-zero exit on a missing file. The chain description also fails
when a chain cannot be traced through the netlist, when the DEF has a line it cannot read, or
when the traced order differs from ``chains.json``.

Liberty against sign-off timing
-------------------------------

Every arc of the Liberty views carries the block's own on-chip derates, as the block's sign-off
timing does. Setup and hold arcs take the early and late derates of ``constraints/kvc_clocks.sdc``
on their data and clock paths, each output's maximum clock-to-output arc is derated late and its
minimum arc early, and the clock tree paths likewise. The timer that writes the views derates
the setup and hold checks (and pulse width and minimum period) itself, but it leaves the
clock-to-output and clock tree arcs nominal. Written with and without derates, the SS view of the
1.3 layout has the same clock-to-output and clock tree tables to the last digit. ``flow/views.tcl``
therefore passes each written view through ``flow/derate_liberty.py``, which scales the delay
tables of those arcs by the design's early and late derates in ``6_final_views.sdc`` (0.95 and
1.05). Transition tables keep their values, because a derate scales delays and not slews.

Each output has two arcs from its clock edge. The one with ``sdf_cond : "1'b1"`` holds the early
times and the other the late ones. With the derates unset, the views' own timing session at SS
(no driving cell, 10 fF on each output) gives these clock-to-output times for a rising output,
against the two arcs read at the same clock slew and load:

.. list-table::
   :header-rows: 1

   * - port
     - max path (ps)
     - arc without ``sdf_cond`` (ps)
     - min path (ps)
     - arc with ``sdf_cond`` (ps)
   * - ``rd_data[0]``
     - 601.2
     - 602.0
     - 572.8
     - 572.8
   * - ``pt_out_data[0]``
     - 548.1
     - 549.0
     - 529.3
     - 529.3
   * - ``wr_ready``
     - 599.0
     - 599.7
     - 573.8
     - 573.7
   * - ``tdo``
     - 250.8
     - 250.9
     - 243.1
     - 242.8

The two arcs differ without derates because the cells' pin capacitance ranges load the early
and late paths differently. The chip's timer takes the later of the two arcs for max and the
earlier for min. The script refuses a view that it has derated already, derates that differ
between cells and nets or by edge, and an arc kind whose derating it does not know. It applies
the design's derates to every output arc. No port's worst path passes through an SRAM, whose own
derate is 10%, and the comparison below would show one that did.

The views' timer is also set, from the make rule, to time each input of a gate on its own, as the
sign-off timer does. Its default lets the inputs that carry one signal switch together, which made
the hold arcs of a few control inputs longer than sign-off's, by up to 7.7 ps (``rd_req_valid`` at
SS), 14 figures in all beyond the limit below.

Derates at the chip level
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip applies no derate to the block's arcs. The views hold the block's own 5% (10% on the
SRAM macros), so a chip derate on top would count the block's variation twice: a chip derate of
5% on the SS view moves the clock-to-output maximum of ``rd_data[0]`` from 632.1 to 663.7 ps.
The chip's constraints must therefore set the block's cell derates to 1.0 beside their own::

    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */kvc_slice]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */kvc_slice]

and do the same with ``-cell_check`` if the chip derates timing checks. The chip's derates still
apply to its own wires and cells, up to the slice's ``clk`` and ``tck`` pins and from its outputs.
A chip that needs more variation inside the slice than 5% needs views written with it, because
the views cannot be rescaled from outside. Note that the slice's clock tree is inside its arcs,
late in clock to output and early in setup, so the chip's reconvergence pessimism removal gets no
credit for the part of that tree which a path from a slice back to the same slice shares.

Comparison with sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We check the views against static timing of the routed netlist itself. The sign-off run keeps
only each endpoint's slack and its worst paths, so ``scripts/liberty_vs_signoff.py`` runs timing
sessions of its own in OpenROAD (``scripts/port_timing.tcl``), two for each corner and grade, each
with only its corner's libraries loaded. Both read ``6_final.v``, ``6_final.spef`` and the grade's
functional constraints (``constraints/func.sdc`` at 1000 ps, ``constraints/func_1150.sdc`` at
869 ps) as the flow reads them once the tree is built, with the sign-off conditions: 10 fF on
each output, the on-chip derates and propagated clocks. The first session applies the
constraints' driving cell (a BUFx4 of the corner's library on each input) and writes the slew it
gives each input, rising and falling, early and late. The second reads the constraints with the
driving cells set aside and drives each input with a ramp of those slews, the one input that a
Liberty arc can carry (see below). It reports the worst maximum and minimum paths through every
port, for a rising and a falling transition at the port.

The script turns each path into the figure that the Liberty states, measured from the clock pin:
setup and hold at the port (without clock uncertainty and reconvergence credit), or clock to
output. It reads the view's tables as the chip's timer does, at the path's clock and data slews,
with the port's load plus the view pin's own capacitance on an output, and with the later of the
two clock-to-output arcs for max and the earlier for min. Each corner and grade gives 10,364
figures. The script fails with ``FAIL`` and exit code 1 when any figure differs by more than 3 ps,
and also on a missing file, a report line that it cannot read, a port that one side times and the
other does not, an input without a slew, and a session that fails or runs for more than an hour.
``tests/cases/liberty_nominal`` is a case that must fail.

Some ports are not compared:

.. list-table::
   :header-rows: 1

   * - ports
     - reason
   * - ``clk``, ``tck``
     - clocks
   * - ``scan_en``, ``test_mode``, ``scan_out[15:0]``
     - timed on neither side in func (case analysis, and no path to the scan outputs)
   * - ``rst_n``, ``trst_n``, ``scan_in[15:0]``
     - bounded in the block only by a ``set_max_delay -ignore_clock_latency`` of one core period,
       which no Liberty arc can carry

The views give the last group a plain setup arc to the first register. These inputs are
asynchronous or held still, so the chip keeps its own bound on them rather than timing them by
these arcs.

The figures below come from the 1.5 layout (``build/pnr/results``) and its views, in a run of
the script at ``2871b11`` beside the sign-off runs, one corner a run, whose reports were then read
together with ``--reuse`` to write the table. ``make liberty-check`` with the same scripts then
gave the same table to the last digit (``runs/011-whole-signoff.rst``). Each row gives the figure of its group that differs
most. At every corner both grades gave the same figure, since the arcs do not depend on the
period. The table is rewritten with::

    python3 scripts/liberty_vs_signoff.py --results build/pnr/results --work build/liberty-check \
        --rst build/liberty-check/table.rst

The twelve sessions took about half an hour for each corner and grade on four threads beside
the sign-off runs.

.. list-table::
   :header-rows: 1

   * - ports
     - corner and period
     - worst figure
     - Liberty (ps)
     - timing session (ps)
     - difference (ps)
   * - write port (1036)
     - SS, 869 and 1000 ps
     - ``wr_ready`` clock to output, min, fall
     - 528.5
     - 529.1
     - +0.6
   * - read port (1037)
     - SS, 869 and 1000 ps
     - ``rd_data[625]`` clock to output, min, rise
     - 585.7
     - 586.6
     - +1.0
   * - pass-through in (257)
     - SS, 869 and 1000 ps
     - ``pt_in_data[24]`` setup, rise
     - -92.9
     - -93.2
     - -0.3
   * - pass-through out (257)
     - SS, 869 and 1000 ps
     - ``pt_out_data[236]`` clock to output, min, fall
     - 551.7
     - 552.5
     - +0.8
   * - TAP (4)
     - SS, 869 and 1000 ps
     - ``tms`` setup, rise
     - 214.9
     - 215.2
     - +0.3
   * - write port (1036)
     - TT, 869 and 1000 ps
     - ``wr_ready`` clock to output, max, fall
     - 439.6
     - 439.0
     - -0.5
   * - read port (1037)
     - TT, 869 and 1000 ps
     - ``rd_data[706]`` clock to output, max, fall
     - 453.5
     - 453.0
     - -0.5
   * - pass-through in (257)
     - TT, 869 and 1000 ps
     - ``pt_in_data[245]`` setup, rise
     - -116.4
     - -116.3
     - +0.1
   * - pass-through out (257)
     - TT, 869 and 1000 ps
     - ``pt_out_data[255]`` clock to output, max, rise
     - 422.5
     - 421.7
     - -0.7
   * - TAP (4)
     - TT, 869 and 1000 ps
     - ``tms`` setup, rise
     - 133.9
     - 134.8
     - +0.9
   * - write port (1036)
     - FF, 869 and 1000 ps
     - ``wr_ready`` clock to output, min, rise
     - 300.2
     - 300.6
     - +0.3
   * - read port (1037)
     - FF, 869 and 1000 ps
     - ``rd_data[228]`` clock to output, min, rise
     - 307.1
     - 307.7
     - +0.6
   * - pass-through in (257)
     - FF, 869 and 1000 ps
     - ``pt_in_data[172]`` hold, rise
     - 165.3
     - 165.2
     - -0.1
   * - pass-through out (257)
     - FF, 869 and 1000 ps
     - ``pt_out_data[44]`` clock to output, min, fall
     - 274.8
     - 275.2
     - +0.5
   * - TAP (4)
     - FF, 869 and 1000 ps
     - ``tdi`` setup, fall
     - 23.6
     - 23.9
     - +0.3

All 62,184 figures agree within 1.0 ps. What is left comes from reading the tables linearly
between their index points. The negative setup and large hold on the core inputs are expected,
because an input reaches its register through a few gates while the clock takes about 390 ps to
reach the registers at SS.

Driving the clock pin
~~~~~~~~~~~~~~~~~~~~~

A view's arcs start at a ramp on its pin. A chip that drives ``clk`` through a cell times that
cell into the view pin's capacitance (7.49 fF on ``clk`` at SS), and then reads the arcs at the
slew it finds. Inside the block that capacitance is a routed net from the pin to the root buffer
of the tree, which loads a driver through its resistance. On the 1.5 layout at SS, a BUFx4
driving that net passed the edge on to the root buffer's output 30.1 ps after the pin, against
33.3 ps behind a ramp of the same slew (38.45 ps) at the pin.

The check's sessions before ``2871b11`` drove every input with the BUFx4 itself. Compared with
those, the views place the slice's clock 1 to 4 ps later than flat timing of the block behind that
driver (the figure is the session's minus the view's, at SS and at TT, at both periods):

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - TT (ps)
     - what the chip reads from the views
   * - clock to output, max
     - -4.2 to -1.2
     - -4.0 to -1.1
     - later: its setup from the slice's outputs is pessimistic
   * - clock to output, min
     - -2.6 to -0.4
     - -2.6 to -0.7
     - later: its hold from the slice's outputs is optimistic by up to 2.6 ps
   * - hold at an input
     - -3.3 to -0.8
     - -3.3 to -0.8
     - larger: its hold into the slice's inputs is pessimistic
   * - setup at an input
     - +0.7 to +2.6
     - +0.4 to +2.6
     - smaller: its setup into the slice's inputs is optimistic by up to 2.6 ps

A chip that times the slice from these views behind a driver like the BUFx4 therefore keeps
3 ps of margin on hold from the slice's outputs and on setup into its inputs, or times the
slice flat. The FF corner was not compared behind the driver.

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

Release 1.5 drops in for releases 1.3 and 1.4 at the pins: the same outline, ports, pins, pin
order and pin layers, which both of its sign-off runs hold it to against the rebuilt 1.3 layout,
and the same function at every port and the same latencies. Its placement, clock tree and chain
description are new, so test patterns must come from its own chain description. The static drop
limit of 2.4% holds at each grade's own workload power.

.. list-table::
   :header-rows: 1

   * - grade
     - power a slice on the peak workload at TT
     - 32 slices
     - worst static drop VDD, VSS
   * - 1.15 GHz
     - 90.33 mW (1.4: 91.22 mW)
     - 2.89 W
     - 1.41% worst rail
   * - 1.0 GHz
     - 78.75 mW (1.4: 79.52 mW)
     - 2.52 W
     - 1.23% worst rail

These figures are estimates, because the SRAMs' power rests on their typical-only Liberty and the
specification's analysis figures (3.0, 5.0 and 2.0 mW a macro at 1.0 GHz, 34 mW in all, and
scaled with the clock at 1.15 GHz, 39.1 mW), which count whether or not a macro is clocked.
Leakage is 1.479 mW at TT and 1.911 mW at SS, 1.42 of it in the macros at their typical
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
   * - 1.4 and 1.5
     - ``0x24B56001``
     - ``0xB00000``

``0xB00001`` starts every release, and a read of 24 zeros starts none. From release 1.4 a scan
whose last bits come from an undriven ``tdi`` (all ones) never starts BIST. Release 1.5 takes the
start at the falling edge of TCK in Update-DR, so it starts with TCK stopped there, and 1.4 and
earlier at the rising edge that leaves Update-DR. A program that clocks on to Run-Test/Idle after
the start scan starts every release.

From release 1.4 the SRAMs are quiet in scan shift: while ``scan_en`` is high no macro sees a clock
edge with ``ce_in`` or ``we_in`` high, so shifting neither reads nor writes them. In 1.3 and before,
the macros took a random access at every shift edge. ``scan_en`` and ``test_mode`` must change only
while ``clk`` is low, as ``scan_in`` does.

Spare cells
-----------

From release 1.4 the block carries 54 groups of spare cells for later metal-only changes, on a 9
by 6 grid, so that every point of the standard-cell area lies within 30 um of a group (27.5 um at
worst in 1.5). Each
group holds three inverters (one x2), NAND2, NOR2, AOI21, OAI21, AO22 (the kit has no two-input
mux; with one of the group's inverters on its select it serves as one), a buffer and a plain
DFFHQNx1 flop, with a TIELO and a TIEHI cell, all RVT. Their inputs are tied to the group's tie
cells and their outputs are open. The flop's clock is tied low, so it is in no chain and on no
clock tree. The instances are named ``spare_<column>_<row>_<kind>``, columns from the west and
rows from the south, and ``scripts/check_spares.py`` counts the groups and their reach on a DEF.
