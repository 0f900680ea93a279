The 1250 grade's trial
======================

Release 1.1's RTL, without the grade's define, was synthesized and laid
out at 800 ps through placement at both levels, with release 1.1's flow,
flavours (LVT and RVT) and floorplan (``make grade-1250-trial``, build
folder ``build/g1250-trial``, commit ``6bf3641``). Synthesis maps against
the grade's SDC, so the tile's netlist grew from 22,601 to 24,086 cells.
The top was placed on the placed tile's views. Setup was read at SS by
``scripts/timing_groups.tcl``, which puts every endpoint's worst path into a
register group and reports the block maximum's own loop. Clocks are ideal
and no timing repair has run at this stage.

Tile
----

.. list-table:: Tile at placement, 800 ps, setup at SS (ps)
   :header-rows: 1

   * - Group
     - Endpoints
     - Failing
     - Worst
     - Sum of negative slack
   * - ``s17`` (rescale power to rescale value)
     - 89
     - 7
     - -18.3
     - -49.8
   * - ``s04`` (tanh segment products)
     - 180
     - 5
     - -8.2
     - -17.9
   * - Row sum and other unstaged registers
     - 1456
     - 5
     - -5.9
     - -14.2
   * - ``s11`` (cap product)
     - 76
     - 1
     - -4.7
     - -4.7
   * - ``s07`` (Newton-Raphson product)
     - 124
     - 4
     - -4.3
     - -15.1
   * - ``s08`` (refined reciprocal product)
     - 104
     - 4
     - -3.4
     - -9.9
   * - ``s09`` (quotient halves)
     - 124
     - 1
     - -2.5
     - -2.5
   * - Other stages (``s01`` to ``s19``)
     - 1047
     - 0
     - +5.1 (``s16``)
     - 0
   * - Section gate enables
     - 554
     - 0
     - +120.4
     - 0
   * - Stall input to the stall copy
     - 4
     - 0
     - +81.2
     - 0
   * - Root gate enables
     - 5
     - 0
     - +605.5
     - 0
   * - Block maximum loop (register to its gate's enable)
     - 
     - 0
     - +120.4
     - 0

The tile's worst setup slack was -18.3 ps and its sum -114.2 ps over 27
endpoints. The plan expected about -100 ps. Synthesis against 800 ps
restructured the multipliers (6.6% more cells) and took most of that.
No stage misses by more than the 40 ps at which the plan splits one.

Top
---

.. list-table:: Top at placement, 800 ps, setup at SS (ps)
   :header-rows: 1

   * - Group
     - Endpoints
     - Failing
     - Worst
     - Sum of negative slack
   * - ``prob_ready`` to the east output register
     - 51
     - 3
     - -79.5
     - -183.0
   * - Score inputs to the west capture registers
     - 2927
     - 1
     - -21.1
     - -21.1
   * - Registers to outputs
     - 807
     - 0
     - +10.8
     - 0
   * - Spine, control and configuration
     - 265
     - 0
     - +29.2
     - 0
   * - Spine to tile
     - 1664
     - 0
     - +53.4
     - 0
   * - Spine, east stage
     - 2331
     - 0
     - +111.4
     - 0
   * - Spine, west stage
     - 192
     - 0
     - +151.4
     - 0
   * - Tile to the east staging
     - 903
     - 0
     - +187.0
     - 0
   * - Section gate enables
     - 876
     - 0
     - +191.7
     - 0
   * - Stall register
     - 2
     - 0
     - +194.9
     - 0
   * - Stall to the tiles
     - 16
     - 0
     - +236.4
     - 0

The two failing groups start at a port. ``prob_ready`` arrives 410 ps into
the cycle and went through the FIFO's ``load_out`` into the adder of its
count, so the count bits missed by up to 79.5 ps (port, two buffers, an OR,
an AOI and three full adders). ``score_valid`` arrives at 365 ps and went
through ``take`` into the skid count's adder ahead of ``score_ready``. The
tile-to-spine and spine-to-tile paths read well here because the placed
tile's views have no clock tree. Release 1.0's flat timing foretells about
-28 and +18.5 ps for them at 800 ps, so they are judged again on the routed
layouts. Hold at the score inputs is not seen at placement, since hold
repair runs after the clock tree.

What the trial decided
----------------------

* No pipeline stage is added. No tile stage misses by 40 ps, the block
  maximum loop keeps 120 ps, and the spine's register-to-register groups
  all pass. The latency stays at 23 cycles, so ``F``, the FIFO places, the
  threshold and the skid buffer keep release 1.1's values.
* The two late inputs get the usual fix for a late select. Under
  ``SMX_GRADE_1250`` the FIFO forms its next count and pointers for both
  values of ``load_out`` from registered state and lets ``load_out`` choose
  (``rtl/smx_fifo.sv``), and the west stage forms the next ``score_ready``
  for both values of ``score_valid`` (``rtl/smx_west_stage.sv``). The logic
  is the same, and the bench passes unchanged on the grade.
* The layout may use SLVT in its repairs, as the plan allows, and the
  leakage recovery after routing takes back what slack allows.

After these changes (``make grade-1250-place``, build ``build/g1250``) the
placed top's worst group is +18.8 ps (a scan output), ``prob_ready`` +34.2 ps
and the score inputs +42.9 ps. The placed tile is +0.2 ps at ``s09``, with
no failing endpoint, and its block maximum loop +131.2 ps.
