r06: a clock-tree stage that repeats
====================================

1. Cause
--------

Run s05 changed only the M9 straps of the power grid, yet its clock-tree stage gave
another result from the same placement than run s04: 84 more cells after the stage, cells
moved, and 6,088 SLVT cells after routing against 4,209. The placements of the two runs
were compared by the component sections of their DEF files. ``2_floorplan``,
``3_1_global_place``, ``3_2_resized`` and ``3_place`` hold the same 69,301 cells at the same
places. The ``3_place.def`` files differ only in the M8 to M9 vias, the M9 boxes of the
supply pins and the special nets.

The two stage logs agree through the tree, the SRAM gate lift and ``repair_design``. They
part at ``repair_timing -setup``, which moves six cells off the supply rails that it
estimates to sag most, and then finds 232 setup endpoints in s04 against 231 in s05. The
hold repair then moves 116 cells against 73, and the rest follows from that.

2. Experiments
--------------

Only the clock-tree stage was rerun, at 4 threads, on the placements of s04 and s05 with
the following changes to the grid or the script. Cells and components are those of
``4_cts.def``.

.. list-table:: Table 1. Clock-tree stage on the two placements
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - s05 placement
     - s04 placement
     - Same result
   * - none, s05 run twice
     - 74,645 cells, twice
     - 74,561 cells
     - no
   * - M9 special wires removed
     - as without change
     - as without change
     - no
   * - supply pins removed
     - as without change
     - --
     - no
   * - M9 wires and the M8 to M9 vias removed
     - 74,462 cells
     - 74,462 cells, same components
     - yes
   * - Timing repair without cell moves on both calls
     - 74,625 cells
     - 74,625 cells, same components
     - yes

A rerun at 4 threads gave the same ``4_cts.def`` as the original runs at 8 threads, so
the thread count and the order of the database are not the cause. With the cell moves
off, the tree and the final legalization give the same result on both grids, so neither
the tree builder nor the legalizer reads the grid. The repair estimates the sag from the
M8 to M9 via stacks.

3. Fix
------

The cell moves follow the layout tool's own estimate of the sag, not a blockage. IR drop
is judged at sign-off from the bumps, and the placement stage already repairs without cell
moves. Both timing repairs of the clock-tree stage and both of the routing stage now
leave every placed cell where it stands (commit 11bc155, now the procedure
``repair_timing_in_place`` of the tool layer). The routing stage moved cells the same way
(61 in s05, 116 in s04).

4. Repeatability
----------------

Two clean clones of commit a9e395f with the fix of the clock-tree stage ran ``make gds``
side by side at 4 threads each and gave the same files:

.. code-block:: text

   3_place.def  88a1d4e01e5541e1af1df89eba7657ab53bfcf231fd605ee3fbfca375ee80402
   4_cts.def    926a01e1a58882965df3c52148c295e99162772d4a88677c78b8f0eafc0c420f
   6_final.def  7980cd8de0276718c25beb29ff49a10c934d2f104faeea7be99d7e09bd2fb772

The stage figures, clock slacks in ps at the clock-tree stage, are given in the following
table.

.. list-table:: Table 2. Clock-tree stage before and after the fix
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - s04
     - s05
     - fixed
   * - cells after the tree, SLVT
     - 74,561, 7,638
     - 74,645, 7,261
     - 74,625, 7,303
   * - setup slack at SS and FF
     - 35.27, 228.88
     - 23.59, 225.81
     - 25.32, 242.89
   * - hold slack at SS and FF
     - 25.16, 7.41
     - 23.44, 7.47
     - 24.34, 7.51
   * - cells after routing, SLVT
     - 69,869, 4,209
     - 70,069, 6,088
     - 70,123, 5,910
   * - final setup at SS, hold at FF
     - 12.76, 9.17
     - 29.82, 8.63
     - 12.51, 7.76

The tree itself is the same in all three (latency 275.3 to 304.4 ps, skew 29.0 ps by the
builder). The GDS files of the two builds differ in 1,112 bytes at the same offsets of
each structure header, the write time of the GDS merge; they were not decoded further.

5. At the final commit
----------------------

The sign-off builds of runs s06 (commit 02c2baf), s07 (commit 2c8141f) and s08 (commit
4200bcf), each ``make signoff`` at 8 threads from an empty build folder, were each repeated
by ``make gds`` at 8 threads in a clean clone of the same commit, run at the same time.
Each pair gave the same files:

.. code-block:: text

   02c2baf  3_place.def  f88766a384fcaed56f22c74773dd791885120c517dc832805abdc97cb780e2ae
            4_cts.def    f30052bfee91506dd42f514246742e2620fd491821600996adb7014356f90cea
            6_final.def  57d9eec62fdaa7aaa4755cdba334bf9053148240e18608a29d06fefa8d8f6b42
   2c8141f  3_place.def  6e16160097d844fc127b164c5d160b2c1502a46d4439c177d2b6832452aef14c
            4_cts.def    dbd8ed7425f3ca1b1b9fe94c433b48572b1f59a895dc3d31539537f583b9e086
            6_final.def  f8ea4c1c5f28dc69a1dbe1d8cccf2f97a18042b087b9dd813098dab6086d3232
   4200bcf  3_place.def  f6143551e9ed1a6e8082ae1f11da034a3f17610bccb2807c7aa48240aabfbc01
            4_cts.def    f532f50ff3f4a5cf5a7172e9bc41399bc814ff5f5a71184fa5f28066dbed07e8
            6_final.def  7b42145ae8cf34c7f3eb8860a0d6cc1422ce62b7972e9ffa9ba3ae412fc71acf

All three commits hold the routing stage's fix and the group gates of runs p03 to p05.
The commits after 4200bcf change no input of the flow.

6. Not checked
--------------

Sign-off and the own checks were not run on the two builds of section 4. Only builds at
the same thread count are claimed to match; the full flow was not compared across thread
counts.
