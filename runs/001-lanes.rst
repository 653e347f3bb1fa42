=================================
001: first synthesis and LANES
=================================

The plan asks the first synthesis to count the cells and to set ``LANES`` nearest 50,000. We
synthesized the whole RTL flat at SS with the functional constraints (``make synth``, and
``make synth-counts`` for the count by unit in ``synth_counts.rst``).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area (um2)
     - slack estimate (ps)
   * - 64
     - 83,255
     - 21,326
     - 12,798
     - +3
   * - 32
     - 49,807
     - 16,749
     - 8,313
     - +2

At 64 lanes the quantizer (30,726 cells against a plan of 10,500) and the merge (11,859 against
7,000) carried most of the excess. The eight 64:1 outlier value selects, the 128:1 scan reads
and three 1,024-bit pipeline stages don't shrink much with a smaller clock budget, so we
reworked the write side and the read path to handle ``LANES`` channels per cycle and set
``LANES`` to 32. Each beat now takes two cycles, and both ports move one vector every four
cycles (250 per 1,000, as the testbench measures).

The specification's locked goals of 495 vectors per 1,000 cycles on each port assume 64 lanes.
The requirements accept 32 lanes after trial synthesis with the throughput halved, so those two
goals stood in ``signoff/pending`` with that reason. Nothing else was relaxed. The specification's
limits were later corrected to at least 247 for 32 lanes, and the rows were removed.
