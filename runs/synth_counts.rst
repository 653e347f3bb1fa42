==============================
First synthesis: cells by unit
==============================

The plan sizes the slice at about 49,000 cells and asks the first synthesis to count them, so
that ``LANES`` can be set to come nearest 50,000. We synthesized the whole RTL at the slow corner
(ASAP7 SS, LVT and RVT, functional constraints at 1.0 ns) twice: flat, as the layout gets it
(``make synth``), and with every module kept but optimised across its borders, which gives the
count of each unit (``make synth-counts``, report in ``build/synth_units/cells_by_module.txt``).
Both runs give the same total.

At 64 lanes the design came to 83,255 cells, 21,326 of them registers, with 12,798 um2 of
standard cells beside 7,912 um2 of macros. That is 1.7 times the plan. Most of the excess is in
the quantizer (30,726 cells against 10,500) and the merge (11,859 against 7,000), which both
scale with the lanes. With ``LANES`` at 32 the same RTL gives 49,807 cells, 16,749 registers and
8,313 um2 of standard cells, the setting nearest 50,000. With 32 lanes the throughput on
each port halves, and the specification's goal for it is at least 247 vectors per 1,000 cycles.

.. list-table:: Cells by unit (registers and area at 32 lanes)
   :header-rows: 1

   * - unit
     - plan
     - 64 lanes
     - 32 lanes
     - registers
     - area um2
   * - ``kvc_channel_stats``
     - 9,000
     - 12,798
     - 9,824
     - 3,840
     - 1,883.5
   * - ``kvc_quantizer``
     - 10,500
     - 30,726
     - 7,890
     - 1,598
     - 1,152.4
   * - ``kvc_read_pipe``
     - 10,000
     - 8,075
     - 6,797
     - 3,752
     - 1,457.5
   * - ``kvc_read_egress``
     - 3,500
     - 5,186
     - 5,657
     - 2,565
     - 960.4
   * - ``kvc_outlier_merge``
     - 7,000
     - 11,859
     - 5,269
     - 1,542
     - 838.1
   * - ``kvc_store`` with its 11 SRAM wrappers and collars
     - 3,000
     - 3,963
     - 3,974
     - 1,123
     - 586.8
   * - ``kvc_outlier_select``
     - 1,500
     - 3,445
     - 3,396
     - 546
     - 539.3
   * - ``kvc_write_ingress``
     - 2,000
     - 1,090
     - 2,122
     - 1,049
     - 393.7
   * - ``kvc_pass_through``
     - 600
     - 771
     - 771
     - 514
     - 161.1
   * - ``kvc_mbist``
     - 900
     - 332
     - 343
     - 115
     - 53.9
   * - ``kvc_tap``, ``kvc_tap_bridge``
     - 900
     - 185
     - 188
     - 49
     - 31.0
   * - ``kvc_config``
     - 300
     - 100
     - 101
     - 38
     - 16.9
   * - synchronizers, clock gates, reset
     -
     - 40
     - 64
     - 14
     - 11.0
   * - logic left at the top by the cross-border optimisation
     -
     - 4,673
     - 3,368
     - 0
     - 218.2
   * - total
     - 49,200
     - 83,255
     - 49,807
     - 16,749
     - 8,312.7

The timing figures are estimates. Synthesis reports the clock met with 3 ps to spare at 64
lanes and 2 ps at 32, counting wires, the clock tree and port buffers. With ideal clocks and
wires by fan-out alone, before any repair, its worst slack is -111 ps at 64 lanes and -214 ps
at 32 (total -62.5 ns and -626 ns). After global placement, scan stitching and repair the
layout's own report read +55.9 ps at 64 lanes and +61.9 ps at 32, with 4.0% and 6.4% of the
cells in SLVT. Neither figure has a clock tree or routed parasitics behind it.

A module that is used more than once with the same parameters is counted once in the report,
so the rows add up to 12 cells (64 lanes) and 43 cells (32 lanes) less than the totals. The RTL
of several units changed between the two runs, which is why the write ingress grew at 32 lanes.
