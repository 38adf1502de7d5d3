i01 to i02: IR drop from the bump array, and the M9 straps
===========================================================

1. Why
------

Up to run s04 sign-off fed the power grid over the whole of each M9 strap, which is the
command's default when no sources are given, and read 0.72% of drop on each rail. The
specification (Power grid; integration notes, Power) measures the drop from the bumps,
taken as ideal sources, and a bump touches a strap over 16 um only. These runs feed the
grid from the bump array instead and size the M9 straps for it.

2. The bump array taken
-----------------------

The specification fixes the pitch (40 um, VDD and VSS alternating) and the landing (16 um
on the M9 straps), not the array's phase over the block. The runs take rows of bumps
40 um apart, centred on the die (y = 32.185 + 40j um, five rows), alternating VSS and VDD
from the south, so that VSS has three rows and VDD two. In a row the bumps stand 40 um
apart, starting at the westmost M9 strap of the row's net. A bump is given as five source
points on each strap of its net under it, 4 um apart along the strap over 16 um.
``signoff/bump_sources.py`` writes these points from the final DEF into the ``[power]``
table of the sign-off configuration, and ``make check-bump-sources`` fails when the table
no longer matches the straps.

3. Runs
-------

Each run is ``signoff run signoff/harq_combiner.toml --only ir -j 4 --out
build/signoff/<run>`` on the final DEF of its grid, at the typical corner with each SRAM
at 1.5 mW. Placement is the same in all three: the COMPONENTS section of ``3_place.def``
has the same SHA-256 (9bf71e8596d6...) with either grid.

.. list-table::
   :header-rows: 1
   :widths: 8 36 28 28

   * - Run
     - M9 straps
     - VDD
     - VSS
   * - i01
     - 1.6 um, one a net every 40 um (the layout of s04)
     - 1.963% (13.7 mV) at rebuffer46096 (4.43, 13.23)
     - 0.808%
   * - i01b
     - 2.0 um, one a net every 40 um, 2 um west of i01's
     - 1.836% (12.9 mV) at load_slew38684 (4.43, 11.07)
     - 0.814% (5.7 mV) at _058771_ (102.41, 62.10)
   * - i02
     - 2.0 um, one a net every 20 um, VDD and VSS alternating every 10 um
     - 1.498% (10.5 mV) at rebuffer46096 (4.43, 10.53)
     - 0.725% (5.1 mV) at clkbuf_leaf_0_clk (44.77, 76.68)

i01 took 11 minutes alone; i01b and i02 ran side by side and took 20 minutes each.

In i01 the drop directly under a VDD bump was about 6 mV, which is the part of M8 down to
the rails, and the worst cell, in the south-west corner, lay about 60 um south of the
nearest VDD row: the other 7.7 mV were the current's way along M9, which is thin (the
deck allows no M9 wider than 2 um). VSS is better because it has a row 32 um from
the south edge.

i01b was meant as a pair of 2 um straps a net, 2 um apart under each bump: the grid
script gave M9 two stripe statements, and the grid generator built only the first, with
no message. It is kept as a figure for a wider strap alone. i02 halves the strap pitch of
each net instead, in one stripe statement; M9 carries no signals, so the straps take no
routing. It is the grid of the flow from commit 6e887e0 (``flow/pdn.tcl``).

4. What it leaves
-----------------

VDD drops 1.50% of the 2%, so 0.5% is left for a chip that feeds the block through a grid
of its own. The worst cells stay in the south-west corner, the farthest from a VDD row
under this phase of the array. Another phase moves the rows: a chip whose array does not
match the one taken here should rerun the drop with its own bump positions (the table is
the only input to change). With straps of a net every 20 um, a bump lands on a strap of
its net wherever its centre lies within 7 um of one, 14 um in every 20; with i01's grid it
was 7 um in every 40.

With the same placement, the routed layout of i02 still differs from s04's: the cells
and wires after routing are not the same, and the grid is the only input that changed.
Timing, DRC and the rest were therefore signed off again on it in run s05.
