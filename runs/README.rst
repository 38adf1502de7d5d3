Runs
====

The layout runs of ``harq_combiner`` are listed below. Figures are copied
from the reports of each run: setup at the slow corner and hold over both
corners in ps, overflow in tracks of the global route, DRC as markers of the
router's check, area as the design area of the stage's report. A run that
decided something has a record of its own.

===================  ===========  ==================  ========  ==========  ========  =================  =====  ============
Run                  Commit       Stage reached       WNS       TNS         Hold      Overflow           DRC    Area (um2)
===================  ===========  ==================  ========  ==========  ========  =================  =====  ============
r00 baseline         6cf4c3a      trial global route  -9.13     -22.00      -5.76     134 on 130 edges   --     21043
r01 regions          uncommitted  placement (failed)  --        --          --        --                 --     --
r02 module labels    uncommitted  global route        --        --          --        GRT-0116           --     --
r03 register seeds   uncommitted  trial global route  -1103.83  -409889.11  -12.47    805 on 744 edges   --     --
r04 repair in place  uncommitted  trial global route  -200.17   -10202.01   -12.46    1978 on 1793       --     --
r05 regions dropped  uncommitted  trial global route  -112.61   -3733.90    -12.47    553 on 504 edges   --     --
c01 SRAM gate x1     uncommitted  clock tree          0.00      0.00        6.26      --                 --     --
c05 SRAM lift        uncommitted  clock tree          0.00      0.00        5.22      --                 --     21708
f05 routed           uncommitted  final               0.00      0.00        8.91      466 on 463 edges   0      21850
===================  ===========  ==================  ========  ==========  ========  =================  =====  ============

Hold before the clock tree is with ideal clocks. The overflow of f05 is that
of its global route after repair, in which every edge over its adjusted
capacity still had free tracks, and detailed routing ended with 0
violations.

Records:

- ``engine_count.rst``: the engine count after the first synthesis.
- ``r01_placer_buffers.rst``: buffers of timing-driven placement belong to
  no region.
- ``r02_dispatch_mux.rst``: the dispatch multiplexers went to the channels.
- ``r04_repair_order.rst``: when the regions are dropped (r03 to r05).
- ``c01_sram_clock.rst``: the SRAM clock gate and its offset (c01 to c05).
- ``f05_routed.rst``: the routed block and its sign-off.

The placed block of r00 and r05 and the routed block of f05 are shown in
``r00_place.png``, ``r05_place.png`` and ``f05_final.png``.
