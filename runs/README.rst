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
   * - tile, 1100 low-power build: the buffers behind the clock gates out
       (131 given back for their edges), gates in pairs, placement and repair
       priced by the workload, then release 1.1's leakage recovery
     - tile
     - 2
     - GDS and recovery, from release 1.1's netlist
     - sign-off +16.5
     - 0
     - sign-off +10.1
     - 0 congested edges
     - 0
     - 6,135 cells swapped; 6.312 mW at TT (release 1.1: 6.664); SIGNOFF OPEN on the power goal
     - `power_recovery <power_recovery.rst>`__
   * - top, 1100 low-power build: release 1.1's placement and tree, the
       spine's gate buffers out and a BUFx12f at the tree's root, no buffers
       against noise into the tiles, routed repair, then the leakage recovery
     - top
     - 2
     - GDS and recovery, on release 1.1's placement
     - sign-off +12.0
     - 0
     - sign-off +7.7
     - 16 congested edges, 3 left over capacity
     - 0
     - 1,162 cells swapped; spine 12.68 mW, block 113.68 mW at TT (release 1.1: 13.45 and 120.07); SIGNOFF OPEN on the power goals
     - `power_recovery <power_recovery.rst>`__
   * - tile, 1100 low-power build, second round: synthesized for power from
       the RTL with ``SMX_POWER``, trunk and root on ``BUFx8``/``BUFx12f``,
       then the leakage recovery from the routed layout
     - tile
     - 2
     - GDS and recovery, its own netlist (21,405 cells)
     - sign-off +16.7
     - 0
     - sign-off +8.6
     - 0 congested edges
     - 0
     - 3,530; 6,624 cells swapped; 5.409 mW at TT (release 1.4: 6.312); SIGNOFF PASS without the bars
     - `power_recovery <power_recovery.rst>`__
   * - the same tile sized after routing before its recovery (dropped)
     - tile
     - 2
     - GDS and recovery
     - +11.5 (flow)
     - 0
     - +10.0 (flow)
     - 0 congested edges
     - 0
     - leakage 0.0083937 mW at the sign-off's power check, over its 0.008363 mW
     - `power_recovery <power_recovery.rst>`__
   * - top, 1100 low-power build, second round: repeaters by rule on the
       long nets, setup kept in hand 7 ps, on the recovered tile's views a
       sizing ECO, then the leakage recovery
     - top
     - 2
     - GDS, sizing and recovery, on release 1.1's placement
     - sign-off +10.4
     - 0
     - sign-off +8.2
     - 22 congested edges, 3 left over capacity
     - 0
     - 4,135; 2,960 cells sized, 1,185 swapped; spine 12.311 mW, block 98.85 mW at TT; SIGNOFF OPEN on the spine's power goal
     - `power_recovery <power_recovery.rst>`__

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
`release_1_2`_, release 1.3 in `release_1_3 <release_1_3.rst>`_, release 1.4
in `release_1_4 <release_1_4.rst>`_, release 1.5 in `release_1_5
<release_1_5.rst>`_, release 1.6 in `release_1_6 <release_1_6.rst>`_, the tile's
own testbench in `tile_bench <tile_bench.rst>`_, release 1.1's leakage ECO in
`leakage_recovery`_, the RTL freeze in `rtl_freeze <rtl_freeze.rst>`_, the checks
of our own in `own_checks <own_checks.rst>`_, and the tile's mutant score
in `tile_mutants <tile_mutants.rst>`_.

Release history
===============

The README gives the builds as they stand; below is how they came, as the
README gave each release at its time (tables as written there). Each
release's own record is named in it and stays as written.

Release 1.6
-----------

**Release 1.6 is commit ``38449eb``.** It keeps release 1.5's RTL,
netlists, tiles and 1100 grade layouts and mends the two targets that
release 1.5's tops had missed, both after the routing: the 1250 grade's
flat setup inside the spine (its top's leakage recovery reads its
constraints on the extracted wires and leaves the output port chains as
routed) and the low-power build's clock arrival at the reference pin (a
root trim after its top's recovery). One clean ``make signoff`` of that
commit judged every configuration at the release bars (`runs/release_1_6.rst
<release_1_6.rst>`__).

::

    | Build | Level | Configuration | Release bars |
    |---|---|---|---|
    | 1100 | tile | ``signoff/smx_tile_leakage.toml`` | **SIGNOFF PASS**, 30 checks |
    | 1100 | top | ``signoff/palmas_smx_leakage.toml`` | **SIGNOFF PASS**, 32 checks |
    | 1250 | tile | ``signoff/smx_tile_1250.toml`` | **SIGNOFF PASS**, 29 checks |
    | 1250 | top | ``signoff/palmas_smx_1250.toml`` | **SIGNOFF PASS**, 31 checks |
    | 1100 low-power | tile | ``signoff/smx_tile_power.toml`` | **SIGNOFF PASS**, 29 checks |
    | 1100 low-power | top | ``signoff/palmas_smx_power.toml`` | **SIGNOFF FAIL**: goals (spine 12.33 mW, 12.10 needed) |

- The low-power build's spine misses its target (12.33 mW against 12.10),
  which stays open in ``signoff/pending``; every other target is met.

Release 1.5
-----------

**Release 1.5 is commit ``f16b203``.** It mends two faults at the reset of
one clock domain in the top's RTL (``smx_apb_regs``, ``smx_status_sync``),
so each build's top was synthesized and laid out again, and it releases
the low-power build's second round. The sign-off command judged each of
the six configurations with ``--release`` on layouts that make built from
that commit in one development build folder, run by run, not by one clean
``make signoff`` (`runs/release_1_5.rst <release_1_5.rst>`__).

::

    | Build | Level | Configuration | Release bars |
    |---|---|---|---|
    | 1100 | tile | ``signoff/smx_tile_leakage.toml`` | **SIGNOFF PASS**, 30 checks |
    | 1100 | top | ``signoff/palmas_smx_leakage.toml`` | **SIGNOFF PASS**, 32 checks |
    | 1250 | tile | ``signoff/smx_tile_1250.toml`` | **SIGNOFF PASS**, 29 checks |
    | 1250 | top | ``signoff/palmas_smx_1250.toml`` | **SIGNOFF PASS**, 31 checks |
    | 1100 low-power | tile | ``signoff/smx_tile_power.toml`` | **SIGNOFF PASS**, 29 checks |
    | 1100 low-power | top | ``signoff/palmas_smx_power.toml`` | **SIGNOFF FAIL**: goals (spine 12.33 mW, 12.10 needed) |

- The low-power build's tile, block and full load meet their targets
  (5.409, 98.87 and 165.33 mW); its spine (12.33 mW) and its clock arrival
  at the reference pin (+10.2 ps at SS against 10) do not.
- The 1250 grade's own flat timing misses by 12.2 ps inside the spine at
  SS, on a scan output's functional budget.

Release 1.4
-----------

**Release 1.4 is commit ``812ee11``.** It adds the 1100 grade's low-power
build, a drop-in for release 1.1 built from its netlists, constraints, pins
and floorplan with less power (`runs/power_recovery.rst
<power_recovery.rst>`__, `runs/power_breakdown.rst <power_breakdown.rst>`__),
and keeps releases 1.1 and 1.2 as released. A clean ``make signoff
SIGNOFF_RECORD=--record`` of that commit beside the lock judged all six
release configurations at the release bars in 3 h 05 min, and ended
``make signoff: failed: power tile sign-off, power top sign-off, power own
checks`` (`runs/release_1_4.rst <release_1_4.rst>`__):

::

    | Build | Level | Configuration | Release bars |
    |---|---|---|---|
    | 1100 (release 1.1) | tile | ``signoff/smx_tile_leakage.toml`` | **SIGNOFF PASS**, 30 checks |
    | 1100 (release 1.1) | top | ``signoff/palmas_smx_leakage.toml`` | **SIGNOFF PASS**, 32 checks |
    | 1250 (release 1.2) | tile | ``signoff/smx_tile_1250.toml`` | **SIGNOFF PASS**, 29 checks |
    | 1250 (release 1.2) | top | ``signoff/palmas_smx_1250.toml`` | **SIGNOFF PASS**, 31 checks |
    | 1100 low-power | tile | ``signoff/smx_tile_power.toml`` | **SIGNOFF FAIL**: goals (power 6.312 mW, 5.997 needed) |
    | 1100 low-power | top | ``signoff/palmas_smx_power.toml`` | **SIGNOFF FAIL**: goals (block 113.68 mW, 108.06 needed; spine 12.68 mW, 12.10 needed), levels |

- **The low-power build misses its power targets and is not signed
  off.** It draws 5.3% less than release 1.1 (tile 6.312 against 6.664 mW,
  block 113.68 against 120.07 mW, spine 12.68 against 13.45 mW, full load
  189.35 against 200.33 mW), where 10% was asked. Its leakage targets are
  met (tile 0.007925 mW, spine 0.00460 mW), and so is every other target:
  timing at both levels and flat, clock arrival within 8 ps of release
  1.1's, IR drop, SLVT, slices, scan, reset and the drop-in check.
- Releases 1.1 and 1.2 clear the release bars again with release 1.3's
  figures.

Release 1.3
-----------

**Release 1.3 is commit ``6531064``.** It holds the two speed grades of
release 1.2, built from the same RTL into the same netlists and layouts:
the 1100 grade, ``clk`` at 909 ps, which is release 1.1 as released, and the
1250 grade, ``clk`` at 800 ps, a drop-in for release 1.1 with the same pins
in the same places. What is new is the tile's verification: ``smx_tile``, a
hardened partition, has its own self-checking testbench at its own pins,
``tests/tile_bench/smx_tile_tb.sv``, which is the design bench of both tile
configurations (`runs/tile_bench.rst <tile_bench.rst>`__). A clean ``make
signoff SIGNOFF_RECORD=--record`` of that commit, in which the sign-off
command judged all four release configurations at the release bars, with
the lock beside the checkout, passed every step in 2 h 48 min
(`runs/release_1_3.rst <release_1_3.rst>`__). What is signed off:

::

    | Grade | Level | Configuration | Sign-off | Release bars |
    |---|---|---|---|---|
    | 1100 | tile | ``signoff/smx_tile_leakage.toml`` | **SIGNOFF PASS**, 30 checks | cleared (the same run) |
    | 1100 | top | ``signoff/palmas_smx_leakage.toml`` | **SIGNOFF PASS**, 32 checks | cleared (the same run) |
    | 1250 | tile | ``signoff/smx_tile_1250.toml`` | **SIGNOFF PASS**, 29 checks | cleared (the same run) |
    | 1250 | top | ``signoff/palmas_smx_1250.toml`` | **SIGNOFF PASS**, 31 checks | cleared (the same run) |


- **Both grades are signed off at both levels and clear the release
  bars.** The tile's bench catches 27 of 30 drawn mutants and 20 of 20 in
  control logic at both grades (26 and 14 needed), where the top's bench
  caught 25 of 30 at the tile, and reaches every line and branch with one
  coverage exclusion left; every mutant that the top's bench caught at the
  tile, the tile's bench catches too.
- ``signoff/pending`` is gone: no item stands open.
- The tile's power and leakage at TT are unchanged at both grades, since
  the bench's ``workload`` run replays, cycle by cycle, what tile 7 receives
  in the top's workload run.
- Release 1.0's configurations, ``signoff/smx_tile.toml`` and
  ``signoff/palmas_smx.toml``, run by name on the same build after ``make
  signoff``, and say SIGNOFF PASS (28 and 30 checks) on a development
  build of the same layouts with this release's configurations (`runs/release_1_3.rst <release_1_3.rst>`__).

Every check of the sign-off command passes at both levels of both grades,
DRC, LVS, IR drop, clocks, slack at every corner and mode, the lock and
the frozen layout among them, and so does every check of our own.

The 1250 grade (release 1.2)
----------------------------

Release 1.2 (commit ``d7aefbe``) brought the grade and signed it off at both
levels (`runs/release_1_2.rst <release_1_2.rst>`__); at its release bars
the tile then failed on the mutant score of the top's testbench alone,
which release 1.3 answers with the tile's own bench. The grade is built from the same RTL with the define ``SMX_GRADE_1250``, in
its own build folders (``make grade-1250-top grade-1250-eco``,
``flow/grade_1250.mk``), and ``make signoff`` builds it after release 1.1.
Its routed top and tile, drawn in the release 1.2 run, are in the
floorplan note (`doc/floorplan.rst <../doc/floorplan.rst>`__).

- The trial at 800 ps (`runs/grade_1250_trial.rst <grade_1250_trial.rst>`__)
  missed by 18.3 ps in the tile and 79.5 ps at ``prob_ready``, so no pipeline
  stage was added. Two blocks form their next state for both values of a
  late port input (the FIFO's count and the west stage's ready), and the
  latency stays at 23 cycles.
- The layout keeps release 1.1's outline and takes every pin from release
  1.1's committed LEF (`runs/grade_1250_recovery.rst <grade_1250_recovery.rst>`__);
  the sign-off's ``[frozen]`` check holds ports, pins, pin order and outline
  at both levels to release 1.1's routed DEF.
- The top's grid gains a stack at each end of the spine, where release
  1.1's worst drop sat (`runs/grade_1250_grid.rst <grade_1250_grid.rst>`__):
  the static drop is 1.23% against release 1.1's 2.35%.
- The repair's SLVT cells were taken back to LVT, and LVT to RVT, where
  timing allowed, with guard bands from the extraction correlation
  (`runs/grade_1250_correlation.rst <grade_1250_correlation.rst>`__).
- Power rises with the clock: 140.57 mW for the block at TT under the
  workload against release 1.1's 120.07 mW, and leakage four times release
  1.1's, from the SLVT and LVT cells the timing needs.

Release 1.1
-----------

Release 1.1 is commit ``d16714c`` and stays as released: release 1.0's
routed layout after a leakage ECO, in which LVT logic cells became their
RVT twins of the same footprint where timing allowed, with no cell moved
and no wire changed (`runs/leakage_recovery.rst <leakage_recovery.rst>`__,
`runs/release_1_1.rst <release_1_1.rst>`__). Leakage at TT fell by 41.0%
in the tile and 41.5% over the block, and at SS by 37.2% and 37.5%. Its
LEFs and netlist digests are committed in `release/1.1 <../release/1.1/README.rst>`__;
make compares the 1100 grade's synthesized netlists with those digests
whenever it synthesizes the grade, and the 1100 configurations check the
rebuilt LEFs against the committed ones. Release 1.0 was commit ``0d08d06``,
the same layout before the swap (`runs/release_1_0.rst <release_1_0.rst>`__);
its configurations ``signoff/smx_tile.toml`` and ``signoff/palmas_smx.toml``
still run by name after ``make signoff``, and ``make handoff-1.0`` writes its
views. The RTL is frozen, with a die of 391.824 x 298.890 um (117,112.3
um2) from a 47.088 x 130.680 um tile and a 37.53 um spine
(`runs/rtl_freeze.rst <rtl_freeze.rst>`__). ``make handoff`` writes release
1.1's views and ``make grade-1250-handoff`` the 1250 grade's, each for chip
integration as described in `doc/integration.rst <../doc/integration.rst>`__.

Targets at release 1.3
----------------------

Measured by the release 1.3 run at commit ``6531064``
(`runs/release_1_3.rst <release_1_3.rst>`__, `runs/signoff.rst <signoff.rst>`__)
unless the row's last column names another run of
`runs/README.rst <README.rst>`__. Its layouts and figures are release
1.2's, figure for figure: the release runs compared every figure with
``runs/signoff.csv`` and passed, and every check of our own printed release
1.2's figures. Rows that name release 1.2 give that run, whose figures the
release 1.3 run repeated. Release 1.0's figures are in
`runs/release_1_0.rst <release_1_0.rst>`__.

::

    | Target | Specification | 1100 grade (release 1.1) | 1250 grade | Run |
    |---|---|---|---|---|
    | Core clock, setup at SS, 5% OCV, 27 ps uncertainty, both modes | 909 ps at 1100, 800 ps at 1250; slack >= 0 | sign-off: tile +17.4 ps, top +16.3 ps (release 1.0: +20.6 and +39.1 ps); flow: tile +13.0 ps, top +22.1 ps | sign-off: tile +7.5 ps, top +4.9 ps | release 1.2 (sign-off); 1100 flow figures ``leakage_recovery`` |
    | Hold at FF, both modes | slack >= 0 | sign-off: tile +10.7 ps, top +6.8 ps; flow: tile +10.8 ps, top +5.5 ps | sign-off: tile +8.3 ps, top +7.6 ps | release 1.2 (sign-off); 1100 flow figures ``leakage_recovery`` |
    | Flat timing across the hierarchy | slack >= 0 | setup at SS: inside tiles +4.6, spine +18.5, spine to tile +28.6, tile to spine +27.7 ps; hold at FF: +10.8, +5.5, +54.4, +16.9 ps | setup at SS: +4.0, +8.9, +10.2, +10.4 ps; hold at FF: +8.1, +8.9, +54.9, +16.9 ps | release 1.2 (own checks) |
    | Leakage at TT under the workload, against release 1.0 | at least 40% less, tile and block (the 1100 ECO's target) | tile 0.00836 mW, down 41.0% from 0.01419 (sign-off); spine's own cells 0.00532 mW, down 50.2% from 0.01068 (sign-off); block down 41.5% (0.2377 to 0.1391 mW) (own check: tile -41.0%, block -41.5%) | not a target of the grade: tile 0.0336 mW, 4.0 times release 1.1's; spine's own cells 0.0097 mW; block 0.547 mW against 0.1391 mW (sign-off) | release 1.2 |
    | Leakage at SS (0.63 V, 100 C) under the workload, against release 1.0 | at least 35% less, tile and block (the 1100 ECO's target) | tile down 37.2%, block down 37.5% | not a target of the grade; not measured | release 1.2 (own check) |
    | Total power at TT under the workload | not above release 1.0 (the 1100 ECO's target) | tile 6.664 mW (release 1.0: 6.746), block 120.07 mW (121.44) | not a target of the grade: tile 7.832 mW, block 140.57 mW | release 1.2 (sign-off) |
    | Threshold voltage of the logic cells | LVT and RVT from synthesis; SLVT by the repair at 1250 | tile LVT 12,634 to 5,574, RVT 12,989 to 20,049; spine LVT 5,808 to 679, RVT 24,003 to 29,132; no cell moved, no wire changed | after the recovery: tile RVT 16,562, LVT 7,954, SLVT 1,444; spine RVT 26,496, LVT 2,533, SLVT 264 | release 1.2 (ECO reports, own checks) |
    | Throughput | 16 x LANES = 32 scores a cycle | 32.000 | 32.000 | release 1.2, testbench ``workload`` |
    | Latency, last score of a block to its first probability | <= 30 cycles | 23 | 23 | release 1.2, testbench ``workload`` |
    | Instances a tile | about 24,000 | 22,601 synthesized, 25,623 placed | 24,086 synthesized, 25,960 routed | release 1.2 (sign-off) |
    | Instances at the top | about 15,000 (20,000 planned at two lanes) | 15,406 synthesized, 29,811 placed, besides the 16 tiles | 15,423 synthesized, 29,293 routed, besides the 16 tiles | release 1.2 (sign-off) |
    | Starting utilization | 58% tiles, 56% spine rows | 58.5% tile; 55.5% spine rows at the freeze, 54.4% since the spine's clock gates | 59.8% tile in release 1.1's outline, placed; 62.7% routed and recovered, spine rows 65.3% | 1100: release 1.2 (own check), ``top_place``, ``spine_clock_gating``; 1250: ``grade_1250_recovery``, release 1.2 (own check) |
    | Die | about 1.3:1, channels <= 10 um | 391.824 x 298.890 um (1.311), 2.16 um between tiles, 9.99 um spine channels | the same (own check, and ``[frozen]`` at sign-off) | release 1.2 |
    | Bit slices, every lane register within 2 um of its slot | placed and routed | 1,580 of 1,580 at 0.000 um, placed, routed and after the swap | 1,580 of 1,580 at 0.000 um, placed, routed and recovered | release 1.2 (own check) |
    | SLVT share of instances | <= 25% in the tile, the spine and over the block | 0% at every level | tile 5.56%, top 0.90%, block 5.26% | release 1.2 (own checks) |
    | Static IR drop | <= 3% (2.5% top, 0.5% tile) | tile 0.21% over its M6 pins, top 2.35% fed at the bump sites | tile 0.27%, top 1.23% fed at the bump sites | release 1.2 (sign-off) |
    | Idle power over full load | <= 15% | block 4.42% (8.9 of 200.3 mW at TT), top's own cells 28.5% | block 5.37% (11.2 of 209.3 mW at TT), top's own cells 30.3% | release 1.2 (own checks) |
    | Clock gating | throughout | tiles and spine: 1,090 gates in the spine for 6,484 of its 6,620 flops | the same RTL gates | ``spine_clock_gating`` |
    | Mutants caught by the testbench | 26 of 30, and 14 of 20 in control logic | tile 27 of 30 and 20 of 20 with its own bench (release 1.2: 25 of 30 and 19 of 20 by the top's); top 29 of 30 and 18 of 20 | tile 27 of 30 and 20 of 20 with its own bench (release 1.2: 25 of 30 by the top's); top 29 of 30 and 18 of 20 | release 1.3 (sign-off at the release bars), ``tile_bench`` |
    | Coverage, lines and branches | >= 90% | tile 100% and 100% (405 and 224 points, one exclusion) with its own bench, top 99.7% and 99.7% | the same | release 1.3 (sign-off) |
    | Scan | every chain shifts | 33 chains of 1,847 to 1,848 flops at the top (185 on pclk), 2 of 1,646 in the tile | the same chains, on the recovered netlists | release 1.2 (own check) |
    | Drop-in for release 1.1 | the same ports, pins, pin order and outline | (release 1.1 itself; ``rebuilt`` LEF check passes) | ``[frozen]`` passes at both levels against release 1.1's routed DEF | release 1.2 (sign-off) |
    | Sign-off at both levels | SIGNOFF PASS | **SIGNOFF PASS** at the tile (30 checks) and the top (32), at the release bars | **SIGNOFF PASS** at the tile (29 checks) and the top (31), at the release bars | release 1.3 |



The steps of make signoff
-------------------------

``make signoff`` takes both levels from a clean checkout to GDS as release 1.0, the top on
the routed tile's views, then runs the leakage ECO (``make eco``: the tile's
swap, its views, the top's swap on them), the sign-off command in full on
the ECO's configurations, and then the scan shift, reset, flat timing, idle
power, SLVT, leakage and utilization checks with their fault cases on the
swapped layouts. With the reset simulation it runs the crossing testbench
and its faults (``make crossing-sim crossing-sim-fault``). Its last steps run ``make handoff``, which writes release
1.1's views of both levels for the chip (GDS, abstract, Liberty at SS and
FF, netlist, SPEF and SDC of each mode, slice and idle-power reports) into
``build/handoff``, reads each one back and lists them in its ``MANIFEST.txt``,
and ``make handoff-fault``, which shows that the read-back refuses a cut
Liberty, a cut GDS and an SDC with a ``source`` line. ``make tile``, ``make
finish-tile``, the ``top-*`` targets and ``make eco`` build the levels one stage
at a time. After ``make signoff``, release 1.0's configurations run on the
same build with ``signoff run signoff/smx_tile.toml`` and ``signoff run
signoff/palmas_smx.toml``, and ``make handoff-1.0`` writes release 1.0's views
into ``build/handoff-1.0``. ``make eco-guard-bands``, after those two sign-off
runs, repeats the comparison that set the ECO's guard bands.

After release 1.1's steps, ``make signoff`` builds the 1250 grade from RTL
in ``build/g1250`` (``make grade-1250-top grade-1250-eco``: both levels to GDS
in release 1.1's outline and pins, then the grade's recovery), runs the
sign-off command on ``signoff/smx_tile_1250.toml`` and then on
``signoff/palmas_smx_1250.toml``, one after the other since the top reads the
tile's report, runs our own checks with their fault cases on the grade's
layouts, and writes the grade's views into ``build/handoff-1250`` with a
``MANIFEST.txt`` that names the grade, the release and the commit. The
sign-off command judges all four configurations at the release bars
(``SIGNOFF_RELEASE=`` leaves the bars out, and only then does
``SIGNOFF_RECORD=--record`` write ``runs/signoff.csv``). The whole run took
2 h 48 min on 15 cores (`runs/release_1_3.rst <release_1_3.rst>`__).


Beside the 1250 grade's steps, once release 1.1's have ended, ``make
signoff`` builds the 1100 grade's low-power build in ``build/power`` (``flow/grade_power.mk``): the tile laid out again
and the top on release 1.1's placement and tree (``make power-top``), their
leakage recovery (``make power-eco``), the sign-off command on
``signoff/smx_tile_power.toml`` and then ``signoff/palmas_smx_power.toml``,
its scan, reset and own checks, the review rows R15, R16 and R18 (clock
arrival, extraction correlation, congestion), and its views in
``build/handoff-power`` with a manifest that names the build and the
release (`power_recovery <power_recovery.rst>`__). The two groups of
steps, each in its own build folders, write their output into
``build/signoff-steps/1250.log`` and ``build/signoff-steps/power.log``,
which the run prints when both have ended, each step with the time it
started; the run fails at the end if any step of any group failed.
