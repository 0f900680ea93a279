Runs
====

Each row is a layout run that decided something. WNS and TNS are setup
figures at SS (0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, as the flow's reports give them: on ideal clocks up to
placement, on the clock tree and extracted parasitics at the final stage.
Hold is the worst at FF. Area is the cell area as the flow reports it.
Overflow is what the router's global-route log gives: the congested gcell
edges of its final table and the edges left over capacity, which detailed
routing then has to clear. DRC is the detailed router's violation count.

The top's rows up to the grid fix give an overflow of 0 from the route
gate's line, which stated it without measuring it; the router does not stop
on overflow. The global-route logs of the clean runs at commits ``61be974``
and ``290aeac`` show 127 and 172 congested gcell edges at the top, near the
west score pins, and detailed routing ended with 0 violations in both. The
tile's logs show none.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile at one lane
     - tile
     - 1
     - detailed placement
     - +8.8
     - 0
     - not run
     - not run
     - not run
     - 59.0% of the core
     - `first_synthesis`_
   * - tile at two lanes
     - tile
     - 2
     - detailed placement
     - +15.5
     - 0
     - not run
     - not run
     - not run
     - 3,526 (59%)
     - `tile_place`_
   * - top, stand-in tile view, one lane
     - top
     - 1
     - detailed placement
     - +9.0
     - 0
     - not run
     - not run
     - not run
     - 2,327 in the rows
     - `top_place`_
   * - top, two lanes, rows grown for the bus
     - top
     - 2
     - detailed placement
     - -36.8
     - -94.6
     - not run
     - not run
     - not run
     - spine rows at 41%
     - `top_place`_
   * - top, two lanes, rows at 56%
     - top
     - 2
     - detailed placement
     - -34.7
     - -704.0
     - not run
     - not run
     - not run
     - 4,323 movable
     - `top_place`_
   * - top, two lanes, west capture enable from a flop
     - top
     - 2
     - detailed placement
     - +45.4
     - 0
     - not run
     - not run
     - not run
     - 4,323 movable
     - `top_place`_

   * - tile, clock tree to GDS
     - tile
     - 2
     - GDS
     - +13.6
     - 0
     - +10.6
     - 0
     - 0
     - 3,727 (63%)
     - `tile_route`_
   * - top, scan stitched, clock tree to GDS
     - top
     - 2
     - GDS
     - +31.5
     - 0
     - +10.5
     - 0
     - 0
     - 36,791 cells in the spine
     - `top_route`_
   * - top, grid cut pitch for the rule deck
     - top
     - 2
     - GDS
     - +17.2
     - 0
     - +4.9
     - 0
     - 0
     - 35,718 cells in the spine
     - `top_route`_, `signoff`_
   * - top, spine clock gates, outline frozen
     - top
     - 2
     - GDS
     - +40.6
     - 0
     - +5.9
     - not recorded
     - 0
     - spine rows at 54.4%
     - `spine_clock_gating`_, `hold_repair`_
   * - top, tree with 40 ps edges and BUFx4 and up (release 1.0)
     - top
     - 2
     - GDS
     - +33.8
     - 0
     - +5.5
     - 26 congested gcell edges, 3 over capacity
     - 0
     - 29,811 cells placed in the spine
     - `clock_tree`_, `signoff`_, `release_1_0`_
   * - tile, leakage ECO trial, setup band 3 ps
     - tile
     - 2
     - Vt swap on the routed tile, no wire changed
     - +3.0
     - 0
     - +10.8
     - no routing
     - not run
     - 7,635 cells swapped; sign-off +7.3 ps, flat timing inside the tiles -6.6 ps
     - `leakage_recovery`_
   * - tile, leakage ECO trial, setup band 11 ps
     - tile
     - 2
     - Vt swap on the routed tile
     - +11.0
     - 0
     - +10.8
     - no routing
     - not run
     - 7,195 cells swapped; flat timing inside the tiles -0.7 ps
     - `leakage_recovery`_
   * - top, leakage ECO trial, bands 22 and 16 ps, on the tile at 13 ps
     - top
     - 2
     - Vt swap on the routed top
     - +18.0
     - 0
     - +5.5
     - no routing
     - not run
     - 5,249 cells swapped; sign-off setup -0.7 ps at one east-stage register
     - `leakage_recovery`_
   * - tile, leakage ECO, setup band 13 ps (release 1.1)
     - tile
     - 2
     - Vt swap on the routed tile, GDS
     - +13.0
     - 0
     - +10.8
     - no routing
     - 0
     - 7,060 cells swapped, LVT 12,634 to 5,574
     - `leakage_recovery`_, `release_1_1`_
   * - top, leakage ECO, bands 27 and 17 ps (release 1.1)
     - top
     - 2
     - Vt swap on the routed top, GDS
     - +22.1
     - 0
     - +5.5
     - no routing
     - 0
     - 5,129 cells swapped, LVT 5,808 to 679
     - `leakage_recovery`_, `release_1_1`_
   * - tile, 1250 trial: release RTL at 800 ps
     - tile
     - 2
     - detailed placement
     - -18.3
     - -114.2
     - not run
     - no routing
     - no routing
     - 3,702
     - `grade_1250_trial`_
   * - top, 1250 trial: release RTL at 800 ps
     - top
     - 2
     - detailed placement
     - -79.5
     - -204.1
     - not run
     - no routing
     - no routing
     - 106,109 (tiles included)
     - `grade_1250_trial`_
   * - tile, 1250 RTL, SLVT in repair
     - tile
     - 2
     - detailed placement
     - +0.2
     - 0
     - not run
     - no routing
     - no routing
     - not kept
     - `grade_1250_trial`_
   * - top, 1250 RTL (late-input blocks)
     - top
     - 2
     - detailed placement
     - +18.8
     - 0
     - not run
     - no routing
     - no routing
     - not kept
     - `grade_1250_trial`_
   * - tile, 1250, outline from its own area (47.952 x 133.38 um)
     - tile
     - 2
     - GDS
     - +14.8
     - 0
     - +10.5
     - 0
     - 0
     - not kept
     - `grade_1250_recovery`_
   * - top, 1250, on that tile (die 398.7 x 304.3 um)
     - top
     - 2
     - global route failed
     - not reached
     - not reached
     - +10.0 (clock tree)
     - 11 edges over capacity
     - not reached
     - not kept
     - `grade_1250_recovery`_
   * - tile, 1250, outline held at release 1.1's
     - tile
     - 2
     - GDS
     - +17.4
     - 0
     - +10.3
     - 0
     - 0
     - not kept
     - `grade_1250_recovery`_
   * - top, 1250, release 1.1's grid
     - top
     - 2
     - GDS
     - +13.9
     - 0
     - +5.5
     - 6 congested edges
     - 0
     - not kept
     - `grade_1250_grid`_
   * - top, 1250, stacks at the spine's ends
     - top
     - 2
     - GDS
     - +15.2
     - 0
     - +7.4
     - not kept
     - 0
     - not kept
     - `grade_1250_grid`_
   * - tile, 1250, pins from release 1.1's LEF
     - tile
     - 2
     - GDS
     - +15.5
     - 0
     - +8.1
     - 0
     - 0
     - 3,774
     - `grade_1250_recovery`_
   * - top, 1250, pins from release 1.1's LEF
     - top
     - 2
     - GDS
     - +12.5
     - 0
     - +7.6
     - 144 congested edges
     - 0
     - 102,943 (tiles included)
     - `grade_1250_recovery`_
   * - tile, 1250, recovery SLVT to LVT to RVT, bands 4 and 11 ps
     - tile
     - 2
     - Vt swap on the routed tile, GDS
     - +2.7 (sign-off +7.5)
     - 0
     - +8.1 (sign-off +8.3)
     - no routing
     - 0
     - 8,633 cells swapped, SLVT 5,211 to 1,444
     - `grade_1250_recovery`_
   * - top, 1250, recovery with bands 9 and 18 ps and setup repair to 10 ps
     - top
     - 2
     - Vt swap and repair on the routed top, GDS
     - sign-off +4.9
     - 0
     - sign-off +7.6
     - no routing
     - 0
     - 8,277 cells swapped, 121 repaired, SLVT 4,029 to 264
     - `grade_1250_recovery`_
   * - tile, 1250, clean ``make signoff`` of commit ``d7aefbe`` (release 1.2)
     - tile
     - 2
     - GDS and recovery, from RTL
     - sign-off +7.5
     - 0
     - sign-off +8.3
     - 0 congested edges
     - 0
     - the row above's cells by flavour (RVT 16,562, LVT 7,954, SLVT 1,444); SIGNOFF PASS
     - `release_1_2`_
   * - top, 1250, clean ``make signoff`` of commit ``d7aefbe`` (release 1.2)
     - top
     - 2
     - GDS and recovery, from RTL
     - sign-off +4.9
     - 0
     - sign-off +7.6
     - 98 congested edges, 1 left over capacity
     - 0
     - the row above's cells by flavour (RVT 26,496, LVT 2,533, SLVT 264); SIGNOFF PASS
     - `release_1_2`_

.. _grade_1250_trial: grade_1250_trial.rst
.. _grade_1250_grid: grade_1250_grid.rst
.. _grade_1250_recovery: grade_1250_recovery.rst
.. _first_synthesis: first_synthesis.rst
.. _tile_place: tile_place.rst
.. _top_place: top_place.rst
.. _tile_route: tile_route.rst
.. _top_route: top_route.rst
.. _signoff: signoff.rst
.. _spine_clock_gating: spine_clock_gating.rst
.. _hold_repair: hold_repair.rst
.. _clock_tree: clock_tree.rst
.. _release_1_0: release_1_0.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
.. _leakage_recovery: leakage_recovery.rst

The testbench's first full run against the RTL is recorded in
`bench_first <bench_first.rst>`_.

``make ci`` builds in a new, empty folder for each run and removes it at
the end. On a clean clone of commit ``3673c79`` with an empty home folder
it passed in 16 min 24 s (984 s), and at commit ``d16714c`` in 14 min 15 s
(855 s), beside a full ``make signoff`` on the same machine. With the 1250
grade's function checks and its tile through placement added, it passed at
commit ``2903c00`` in 15 min 41 s (941 s), and at commit ``d7aefbe``, the
release 1.2 commit, in 17 min 57 s (1,077 s) beside that release's full
``make signoff``. With the tile's own bench as the tile configurations'
design bench it passed at commit ``6531064``, the release 1.3 commit, in
16 min 10 s (970 s) beside that release's full ``make signoff``; the tile's
mutant check, open at 25 of 30 with the top's bench, passes there with 27
of 30.
The full sign-off is recorded in `signoff`_, release 1.0 in
`release_1_0`_, release 1.1 in `release_1_1`_, release 1.2 in
`release_1_2`_, release 1.3 in `release_1_3 <release_1_3.rst>`_, the tile's
own testbench in `tile_bench <tile_bench.rst>`_, release 1.1's leakage ECO in
`leakage_recovery`_, the RTL freeze in `rtl_freeze <rtl_freeze.rst>`_, the checks
of our own in `own_checks <own_checks.rst>`_, and the tile's mutant score
in `tile_mutants <tile_mutants.rst>`_.
