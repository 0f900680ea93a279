The 1250 grade's top grid
=========================

The top's static drop share is 2.5%. Release 1.1 read 2.35% in its sign-off
run, and the plan expected the 1250 grade to reach 2.8 to 2.9% with the
same grid, so the grid was to be changed where the map shows the worst
drop, sized from the grade's own power.

Power of the grade
------------------

The sign-off's power check on the grade's routed layouts before the
leakage recovery (``signoff run ... --only power,ir -D variant=base``,
commit ``b2e6d40`` with the grade's flow of this record), under the
sustained workload at TT:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (mW)
     - 1250 grade before recovery (mW)
     - Change
   * - Tile
     - 6.664
     - 7.860
     - +18%
   * - Spine's own cells
     - 13.45
     - 15.41
     - +15%

The tile's figure includes the SLVT leakage of the repair (0.068 mW, eight
times release 1.1's), which the recovery takes back in part. These are the
routed layouts' figures, not the placed netlists' that the plan named; the
routed layout was reached before the grid was judged, so its power was
used.

Where the drop is
-----------------

With release 1.1's grid the grade's drop was 2.97% on VSS (20.8 mV), at the
clock root buffer ``clkbuf_0_clk`` at (1.5, 140.9) um, on the spine's west
edge. Release 1.1's own worst point was the same row end (16.5 mV on VSS at
(1.2, 140.9) um, its sign-off run's map). Along that row the map reads:

.. list-table:: VSS along the row at y = 140.94 um (grade, release 1.1's grid)
   :header-rows: 1

   * - x (um)
     - 0.05
     - 4.4
     - 8.8
     - 13.0
     - 14.3
     - 20.0
     - 39.6
   * - Drop (mV)
     - 20.8
     - 18.8
     - 13.6
     - 6.0
     - 4.0
     - 5.5
     - 2.7

The drop down to the first VSS stack at 14.3 um is 4.0 mV (0.57%), and the
remaining 16.8 mV build up along the 14.3 um of rail from that stack to the
die edge. The outermost strap pair stands 2 um inside each edge and keeps
no stack in the spine (the stream pins' M4 and M6 tracks run there). At the
west end that strap is VSS, at the east end VDD, so one net at each end
feeds its rails from 14.3 um in. The end of the spine holds the clock root
buffer, the score inputs' buffers and their hold buffers, so its current
is high.

The change
----------

The M8 and M9 straps and the tiles' M7 straps, which the plan named as the
places to look, carry less than a quarter of the worst drop, so they were
left as they are. Instead, each end of the spine gets a strap of the
starved net 5 um from the edge, across the spine only: the straps of that
net's first inner strap (M7 and M9 with their vias from M2 up to M9) are
copied there (``flow/palmas_smx/pdn_edges.tcl``, ``PDN_END_STACK = 5`` in
the grade's top config). The stack stands 3 um further from the pins than
the edge strap, so the pins' tracks keep their access. The 1100 grade's grid
is unchanged.

.. list-table:: Sign-off drop with the spine's cells alone (tiles' power not counted)
   :header-rows: 1

   * - Grid
     - Worst drop
     - Where
   * - Release 1.1's
     - 2.97% (20.8 mV, VSS)
     - west end of the spine, row 140.94 um
   * - With the end stacks
     - 1.02% (7.2 mV)
     -

Both runs were ``--only power,ir`` on the grade's routed top before the
leakage recovery. Without a complete run of the tile on the same GDS the
check counts no power for the tiles, so these figures leave the tiles'
current out of the M7 to M9 grid.

With the tiles counted (each at the 7.83 mW of its own run), on the
recovered layouts of the grade's final layout, the top's drop is 1.23%
(8.6 mV), against 2.35% in release 1.1 and the share of 2.5%, for a block
power of 140.57 mW against 120.07 mW (``signoff run
signoff/palmas_smx_1250.toml --only power,ir,levels``; ``runs/signoff.rst``).
The change gave far more than the 15 to 20% that the plan asked for,
because it went to the rail ends that set the worst point rather than to
the straps. The tile's own drop is 0.27% against its 0.5%.
