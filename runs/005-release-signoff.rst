====================================
005: margins, and the release run
====================================

The specification's limits were corrected for 32 lanes (both throughput goals at least 247
vectors per 1,000 cycles, and a die of at most 37,900 um2). The recorded layout of ``5ef4733``
passed everything but those goals, and three of its margins were thin. We found the cause of
each in the reports and put every fix into one layout, judged at global route and then built
from a clean build folder by the scripts of commit ``12db949``.

Port registers
==============

The clk port registers sat 47.2 ps from the mean clock arrival at SS, against a window of 50 ps.
The clock tree stage builds the registers that capture inputs early, so that the 1,300 input
paths need few hold cells, and the tree's own spread came on top of the 30 ps lead. The lead is
now 12 ps, and hold repair adds the rest behind the port buffers. One run with a lead of 20 ps
left them 39.2 ps out on the flow's own timing, so 12 ps was taken.

With less lead, hold repair first put delay cells between 28 write data ports and their port
buffers, and the ECO stage stopped (``eco: ports lost their buffers before the route``). The net
from each port to its buffer is now kept from repair as well as the buffer.

Static drop
===========

The worst VDD drop (2.31%) was at clock and slew buffers at the ends of rows beside a macro's
halo, at 143.3, 88.8 um beside D7 and at 76.4, 24.0 um beside D1. A row ends 2 um from its
macro, and there the nearest M5 strap of VDD lay up to 5.4 um inside the row, so those buffers
drew their current along several microns of rail (``ir_drop_vdd_5ef4733.png``, where the red
points sit on the macro edges). The grid stage now adds an M5 strap of each net within 1.5 um of
every column of row ends that has none, 13 in all, and the grid generator drops their vias to
the rails and to the M6 straps. The worst drop is now in the write ingress along the south
edge, the farthest point from the bumps (``ir_drop_vdd_5c06492.png``).

Write pins
==========

The write pins take 41 to 145 um of the south edge, and the densest part of the core is the west
flank, which holds the channel statistics. We tried the write pins from 120 um onward, under
S, I and V. Both runs below had the lead of 20 ps and the row-end straps, and are read at
global route.

.. list-table::
   :header-rows: 1

   * - write pins
     - gcell edges over the adjusted capacity
     - routed wire (um)
     - setup at SS on the global routes
   * - 41 to 145 um (kept)
     - 186
     - 743,466
     - +35.7 ps
   * - from 120 um
     - 1,740
     - 790,034
     - +38.4 ps

Moved east, the 1,049 ingress registers had only the 22 um below the lower macro row, and the
global router ran over there. The pins stay, and the plan says why the cells lie where they do.

The run
=======

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command whole on the new layout at commit
``5c06492``, with four cores, in 108 minutes. Every check ran in all four modes at SS and FF (TT
for power and clock slew), and the project's own checks passed after it::

  PASS  slack        78 of 78 items passed, 1400 s
  PASS  gatesim      24 of 24 items passed, 3227 s
  PASS  drc          3 of 3 items passed, 3439 s
        note: the deck ran on 80 of the die's 400 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 3662 s
  PASS  clocks       32 of 32 items passed, 5897 s
        port_skew/func/SS/clk: 0.027083 ns (at most 0.05), u_quantizer.entry_index[29]$_DFF_P_/CLK
        at 0.3551, mean 0.3822; 0 of 2697 port registers over
  PASS  ir           2 of 2 items passed, 1236 s
        drop/VDD: 1.461 % (at most 2.4), 10.2 mV at clkbuf_10_1__f_clk (70.254, 5.13)
        drop/VSS: 1.3101 % (at most 2.4), 9.17 mV at load_slew5433 (124.902, 4.32)
  PASS  goals        13 of 13 items passed, 0 s
  PASS  faults       7 of 7 items passed, 330 s
  SIGNOFF PASS kvc_slice: 30 passed; not applicable: frozen, antenna, levels, record
  project checks: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - ``5ef4733``
     - this run
   * - setup slack, SS
     - +44.7 ps
     - +51.2 ps
   * - hold slack, FF
     - +9.7 ps
     - +10.9 ps
   * - clock-pin slew, TT
     - 27.6 ps
     - 42.7 ps
   * - clk port registers from the mean, SS (window 50 ps)
     - 47.2 ps
     - 27.1 ps
   * - static drop, VDD / VSS
     - 2.31% / 1.57%
     - 1.46% / 1.31%
   * - utilization
     - 52.7%
     - 52.9%
   * - cells placed
     - 64,133
     - 64,313
   * - routed wire
     - 743,434 um
     - 741,947 um
   * - power at TT, workload
     - 97.7 mW
     - 98.1 mW

The clk port registers now lie 27.1 ps from the mean, 22.9 ps inside the window, and hold at
FF is met in every mode (+10.9 ps). The worst drop fell from 2.31% to 1.46% on VDD. The two
drop maps are each coloured from zero to their own worst drop. Cells grew by 180, the hold cells
of the smaller lead, and SLVT cells are 3.3% of the total (2.1% before). The clock-pin slew at TT
rose from 27.6 to 42.7 ps, at a read capture register behind D3 (``u_store.u_dense_3.rdata[52]``),
against a limit of 60 ps. DRC ran on 80 of the 400 windows that the command draws. Four more draws
on this layout (``--only drc --seed`` 2 to 5, 19 to 28 minutes each) passed too, but draws may
overlap, so the whole die is still not shown clean.

Release run
===========

The record was committed (``c2e6b4d``), and ``make signoff SIGNOFF_FLAGS=--release`` then ran in a
fresh clone of that commit, with an empty home folder and an empty build folder, as a new user
runs it. The flow rebuilt the layout in 13 minutes, to the same DEF, Liberty, LEF and SPEF bytes,
and the GDS, now written without timestamps, differs only in its header from the one of the
record run. The sign-off command took 98 minutes::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS kvc_slice: 30 passed; not applicable: lock, frozen, antenna, levels
  project checks: PASS
  Sign-off report build/signoff/kvc_slice/report.json: verdict PASS, release true.
  The GDS it read (343b7970...) is this set's.
  The DEF it read (b5c33d10...) is this set's.
  PASS hand-off set: 14 views in build/handoff

The release bars opened nothing, so ``signoff/pending`` stays empty. The lock check is not
applicable in a clone outside the project's folder, where the specification's copy is out of
reach, and it passed in the record run.
