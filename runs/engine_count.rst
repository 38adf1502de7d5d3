===================================
Engine count after the first synthesis
===================================

The engine count is the sizing parameter of the design. It is set after the first
synthesis to the count nearest 50,000 cells among those at which the workload still
accepts at least 990 words per thousand cycles.

1 Runs
======

Each count was synthesized with the project's synthesis script at the slow corner and
run through the bench's workload at the RTL of commit 6cf4c3a, with only the default of
``NUM_ENGINES`` changed. The results are given in the following table.

.. list-table:: Table 1. Size and throughput by engine count
   :header-rows: 1

   * - Engines
     - Synthesized cells
     - Registers
     - Area, um2 (with SRAMs)
     - ``llr_words_per_kcycle``
   * - 2
     - not synthesized
     -
     -
     - 968 (misses 990)
   * - 3
     - 50,896
     - 11,664
     - 18,634
     - 995
   * - 4
     - 54,784
     - 12,122
     - 19,201
     - 995

The cycle model of the row registers and engines (``model/throughput_model.py``) agrees:
two engines stall on the aligned and filler cases with any number of row registers,
while three and four engines do not stall with a filling word and three full-word
registers per row.

2 Choice
========

Three engines come nearer 50,000 cells, but they do not fit the floorplan. Bank b is
served by engine b mod 3, so engine 0 serves banks 0, 3 and 6, and engine 1 serves
banks 1, 4 and 7. Those banks cannot share one pin channel: each of the two engines
would read SRAMs on both sides of the spine. The read data, the forwarding multiplexer,
the saturating add and the write-data register must close in one cycle, and at global
route that loop had about 40 ps of slack with every engine beside its own two SRAMs. A
path across the spine adds about 200 um of wire to it.

Four engines are therefore kept. Each engine then serves banks e and e + 4, which stand
in the same channel. The synthesized count of 54,784 cells is 10% above the estimate of
50,000, and below the sign-off limit.
