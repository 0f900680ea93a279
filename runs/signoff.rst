Full sign-off at both levels
============================

The latest full run is release 1.3's (``runs/release_1_3.rst``): ``make
signoff SIGNOFF_RECORD=--record`` on a clean clone of commit ``6531064``
beside the lock, 2 h 48 min (10,087 s) on 15 cores, every step passed. The
sign-off command judged the four release configurations at the release
bars and said SIGNOFF PASS on each: ``smx_tile_leakage`` 30 checks,
``palmas_smx_leakage`` 32, ``smx_tile_1250`` 29, ``palmas_smx_1250`` 31.
Layouts and figures are those of the release 1.2 run below; the tile's
design bench is now its own (``runs/tile_bench.rst``).

Release 1.2
-----------

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of commit
``d7aefbe`` with an empty build folder and an empty home folder: release
1.1's build and checks as below, the 1100 grade's netlist digests against
release 1.1's, then the 1250 grade from RTL to GDS at both levels with its
recovery, the sign-off command in full on the grade's configurations
(``signoff/smx_tile_1250.toml``, then ``signoff/palmas_smx_1250.toml``),
our own checks with their fault runs on the grade's layouts and the
grade's hand-off. Every step passed, and the run took 3 h 24 min (12,267 s)
on 15 cores. This is the release 1.2 run (``runs/release_1_2.rst``). The
lock check reads N/A there, because the checkout had no lock beside it; CI
compares the lock. The run wrote its figures into ``runs/signoff.csv``, and
the file came out unchanged: each figure equals the one committed before
from release 1.1's run and the grade's development runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Not passed
     - Time
   * - ``smx_tile_leakage``
     - SIGNOFF OPEN
     - 27 checks
     - mutants, open at 25 of 30 caught (row ``smx_tile_leakage:mutants``)
     - 29 minutes
   * - ``palmas_smx_leakage``
     - SIGNOFF OPEN
     - 29 checks
     - levels, open because the tile's run says OPEN (row
       ``palmas_smx_leakage:levels``)
     - 54 minutes
   * - ``smx_tile_1250``
     - **SIGNOFF PASS**
     - 27 checks
     - none
     - 21 minutes
   * - ``palmas_smx_1250``
     - **SIGNOFF PASS**
     - 29 checks
     - none
     - 46 minutes

The last lines of the four runs::

    SIGNOFF OPEN smx_tile_leakage (not signed off): 27 passed; open: mutants; not applicable: lock, macros, antenna, levels, faults, record
    SIGNOFF OPEN palmas_smx_leakage (not signed off): 29 passed; open: levels; not applicable: lock, antenna, faults, record
    SIGNOFF PASS smx_tile_1250: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS palmas_smx_1250: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The 1100 configurations pass ``rebuilt`` besides release 1.1's checks
(release 1.1's committed LEF against the LEF written again from the ECO's
databases); their figures are release 1.1's, given below. At the grade's
tile the mutant check's note reads ``all: 83.3% by the design's own bench
alone, which is what binds at a release``: 25 of 30, where the run itself,
with the tile-pin testbench, counts 27 (``runs/tile_mutants_1250.rst``).
The release bars (``--release``) are not part of ``make signoff``; run on
the grade's tile afterwards, on the same build, they fail on that item
alone (``SIGNOFF FAIL smx_tile_1250 (not signed off): 27 passed; failed:
mutants``, ``runs/release_1_2.rst``).

The 1250 grade
--------------

From ``report.json`` of each configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smx_tile_1250``
     - ``palmas_smx_1250``
   * - Setup slack, worst corner (SS), both modes, at 800 ps
     - +7.5 ps
     - +4.9 ps
   * - Hold slack, worst corner (FF), both modes
     - +8.3 ps
     - +7.6 ps
   * - Setup slack in shift mode at SS
     - +7,712 ps
     - +140.1 ps
   * - Clock latency, skew at SS
     - 287 ps, 17.6 ps
     - 585 ps, 20.1 ps (the top's own registers)
   * - Port registers from their mean, SS; clock slew at the registers, TT
     - 9.0 ps; 29.7 ps
     - 12.2 ps; 20.3 ps
   * - Static IR drop
     - 0.27%, over its M6 pins
     - 1.23% (8.59 mV) at the bump sites, limit 2.5%
   * - Power (workload, TT)
     - 7.83 mW
     - 140.57 mW, 125.32 mW of it in the tiles
   * - Leakage (workload, TT)
     - 0.0336 mW
     - 0.0097 mW, the spine's own cells
   * - Cells
     - 24,086 synthesized, 25,960 placed
     - 15,423 synthesized, 29,293 placed
   * - Against release 1.1's routed DEF: cells added, removed, moved,
       resized; nets rerouted (the grade is a new layout in the same
       outline and pins)
     - 4,500; 4,163; 19,863; 17,329; 29,793
     - 7,253; 7,771; 22,037; 5,972; 36,913
   * - Mutants (all, control)
     - 90.0%, 100% (83.3% by the locked testbench alone)
     - 96.7%, 90.0%
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.7%
   * - Wire length
     - 115,743 um
     - 538,092 um
   * - DRC
     - 0 judged markers
     - 0 judged markers

The grade's own checks in the same run::

    SCAN PASS: 2 chains, 3316 shifts
    SCAN PASS: 33 chains, 3720 shifts
    RESET PASS
    Flat timing at ss: PASS (setup slack in ps: inside tiles +4.0, inside the spine +8.9, spine to tile +10.2, tile to spine +10.4)
    Flat timing at ff: PASS (hold slack in ps: inside tiles +8.1, inside the spine +8.9, spine to tile +54.9, tile to spine +16.9)
    Idle power ratio: PASS (block 5.37% (11.239 of 209.344 mW), tile 2.65%, top 30.31%, limit 15%)
    SLVT share: PASS (tile 5.56%, top 0.90%, block 5.26%, limit 25%)
    Utilization of the tile: PASS (tile 62.7%)
    Utilization of the top: PASS (spine rows 65.3%, spine channels 9.990 and 9.990 um, tile channels 2.160 to 2.160 um, aspect 1.311)
    Hand-off read-back: PASS
    Hand-off manifest: PASS, 21 files in /tmp/release12/build/handoff-1250/MANIFEST.txt

Every fault run failed as it must: flat timing (tile to spine -265.0 ps at
SS, spine to tile -190.3 ps at FF), idle power with every gate held open
(block 84.30%), SLVT share (tile 100.00%, block 93.47%), utilization (tile
channels 2.106 to 2.214 um), the reset simulation (one unknown output) and
the hand-off read-back (a cut Liberty, a cut GDS and an SDC with a
``source`` line).

Before the release run, the grade's configurations ran on the development
build of the same layouts (commit ``b009a10`` and the pins' fix after it).
The tile said SIGNOFF PASS with 28 checks, the lock among them. The top's
full run failed power, IR and levels for a reason outside the design: it
was started beside the tile's run, which empties
``build/signoff/smx_tile_1250`` first, so the top found no tile report
(``macro.report: there is no file build/signoff/smx_tile_1250/report.json``);
those three passed when run again with the report in place. ``make
signoff`` runs the two levels one after the other.

Release 1.1
-----------

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of commit
``d16714c`` with an empty build folder and an empty home folder: both
levels from synthesis to GDS as release 1.0, the top's equivalence proof,
the leakage ECO of both levels (``runs/leakage_recovery.rst``), the
sign-off command in full on the ECO's configurations
(``signoff/smx_tile_leakage.toml``, ``signoff/palmas_smx_leakage.toml``),
the scan shift, reset, flat timing, idle power, SLVT, leakage and
utilization checks with their fault runs on the swapped layouts, and the
hand-off views with their read-back and its fault run. Every step passed,
and the run took 92 minutes (5,529 s) on 15 cores. This is the release 1.1
run (``runs/release_1_1.rst``). The release 1.2 run gave the same figures.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Not passed
   * - ``smx_tile_leakage``
     - SIGNOFF OPEN
     - 26 checks
     - mutants, open at 25 of 30 caught (row ``smx_tile_leakage:mutants``)
   * - ``palmas_smx_leakage``
     - SIGNOFF OPEN
     - 28 checks
     - levels, open because the tile's run says OPEN (row
       ``palmas_smx_leakage:levels``)

Neither level is signed off. Both open items are in ``signoff/pending``;
the tile's score and its four attempts are in ``runs/tile_mutants.rst``.
The release bars (``--release``) were not run, since nothing may be open
under them.


The last lines of the two runs::

    OPEN  mutants      1 of 2 items passed, 1226 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN smx_tile_leakage (not signed off): 26 passed; open: mutants; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN palmas_smx_leakage (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

Figures
~~~~~~~

From ``report.json`` of each configuration; release 1.0's from the release
1.0 run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smx_tile_leakage``
     - ``palmas_smx_leakage``
   * - Setup slack, worst corner (SS)
     - +17.4 ps (release 1.0: +20.6)
     - +16.3 ps, a tile's ``out_prob[3]`` into ``u_east.east_prob[131]`` (release 1.0: +39.1)
   * - Hold slack, worst corner (FF)
     - +10.7 ps (+10.3)
     - +6.8 ps, ``u_west.capture_control[6]`` into the scan input of ``u_west.skid_data[1807]``; from an input, ``score_data[8]`` +7.2 ps (+4.7)
   * - Leakage at TT (workload)
     - 0.00836 mW (0.01419)
     - 0.00532 mW, the spine's own cells (0.01068)
   * - Power (workload, TT)
     - 6.66 mW (6.75)
     - 120.1 mW, 106.6 mW of it in the tiles (121.4)
   * - Frozen against release 1.0's routed DEF
     - 7,060 cells resized; 0 added, removed or moved; 0 nets rerouted
     - 5,129 cells resized; 0 added, removed or moved; 0 nets
       rerouted
   * - Clock latency, skew
     - 311 ps, 17.2 ps
     - 577 ps, 40.4 ps (the top's own registers)
   * - Port registers from their mean, SS
     - 6.0 ps
     - 29.9 ps of 45.45 (3,879 ``clk`` registers), 3.4 ps (98 ``pclk``)
   * - Clock slew at the registers, TT
     - 22.5 ps
     - 20.3 ps
   * - Static IR drop
     - 0.21% (1.5 mV), over its M6 pins
     - 2.35% (16.5 mV) on VSS and 1.03% (7.2 mV) on VDD at the bump sites, limit 2.5%
   * - Mutants (all, control)
     - 83.3%, 95.0%
     - 96.7%, 90.0%
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.7%
   * - DRC
     - 0 judged markers
     - 0 judged markers (the deck on 240 of 1,200 windows)

The flow's own final reports on the swapped layouts gave setup +13.0 ps
and hold +10.8 ps for the tile and setup +22.1 ps and hold +5.5 ps for the
top.

Checks of our own in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Slice report: PASS, 1580 registers within 2.0 um of their slots
    SCAN PASS: 2 chains, 3316 shifts
    SCAN PASS: 33 chains, 3720 shifts
    RESET PASS
    Flat timing at ss: PASS (setup slack in ps: inside tiles +4.6, inside the spine +18.5, spine to tile +28.6, tile to spine +27.7)
    Flat timing at ff: PASS (hold slack in ps: inside tiles +10.8, inside the spine +5.5, spine to tile +54.4, tile to spine +16.9)
    Idle power ratio: PASS (block 4.42% (8.863 of 200.328 mW), tile 1.75%, top 28.48%, limit 15%)
    SLVT share: PASS (tile 0.00%, top 0.00%, block 0.00%, limit 25%)
    Leakage recovery: PASS (tile TT -41.0%, block TT -41.5%, tile SS -37.2%, block SS -37.5%)
    Utilization of the tile: PASS (tile 58.5%)
    Utilization of the top: PASS (spine rows 54.4%, spine channels 9.990 and 9.990 um, tile channels 2.160 to 2.160 um, aspect 1.311)
    Hand-off read-back: PASS
    Hand-off manifest: PASS, 21 files in build/handoff/MANIFEST.txt

Every fault run failed as it must: flat timing (tile to spine -241.7 ps at SS, spine to tile -154.0 ps at FF), idle power with every gate held open (block 79.21%), SLVT share with every LVT and RVT cell of the tile turned SLVT (tile 100.00%, block 93.22%), the leakage check comparing release 1.0 with itself (tile TT -0.0%, block TT -0.0%, tile SS -0.0%, block SS -0.0%), utilization (tile channels 2.106 to 2.214 um), the GDS cleanup (a box added to a library cell), and the hand-off read-back (a cut Liberty, a cut GDS and an SDC with a ``source`` line). The top's equivalence fault (a gate's enable tied high) runs in CI, not in ``make signoff``; it failed as it must in the CI run of commit ``d16714c``.

Release 1.0
-----------

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of commit
``0d08d06`` with an empty build folder and an empty home folder: both levels
from synthesis to GDS, the top's equivalence proof, the sign-off command in
full on each level, the scan shift, reset, flat timing, idle power, SLVT and
utilization checks with their fault runs, and the hand-off views with their
read-back and its fault run. Every step passed, and the run took 84 minutes
(5,036 s) on 15 cores. This is the release 1.0 run
(``runs/release_1_0.rst``). The lock check reads N/A there, because the
checkout had no lock beside it; CI compares the lock. ``runs/signoff.csv``
holds the figures that this run wrote, under release 1.0's configuration names.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not passed
   * - ``smx_tile``
     - SIGNOFF OPEN
     - 25 checks
     - mutants, open at 25 of 30 caught (row ``smx_tile:mutants``)
   * - ``palmas_smx``
     - SIGNOFF OPEN
     - 27 checks
     - levels, open because the tile's run says OPEN (row
       ``palmas_smx:levels``)

Neither level is signed off. Both open items are in ``signoff/pending``;
the tile's score and its four attempts are in ``runs/tile_mutants.rst``.
The release bars (``--release``) were not run, since nothing may be open
under them.

The last lines of the two runs::

    OPEN  mutants      1 of 2 items passed, 1402 s
    SIGNOFF OPEN smx_tile (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  clocks       16 of 16 items passed, 799 s
    PASS  ir           2 of 2 items passed, 826 s
    SIGNOFF OPEN palmas_smx (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures
~~~~~~~

From ``report.json`` of each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smx_tile``
     - ``palmas_smx``
   * - Setup slack, worst corner (SS)
     - +20.6 ps
     - +39.1 ps, ``score_data[549]`` into ``u_west.capture_data[549]``
   * - Hold slack, worst corner (FF)
     - +10.3 ps
     - +4.7 ps, ``score_data[8]`` into ``u_west.capture_data[8]``
   * - Output hold at FF
     - +46.8 ps
     - +53.9 ps
   * - Clock latency, skew
     - 311 ps, 17.2 ps
     - 577 ps, 40.4 ps (the top's own registers)
   * - Port registers from their mean, SS
     - 6.0 ps
     - 29.9 ps of 45.45 (3,879 ``clk`` registers), 3.4 ps (98 ``pclk``)
   * - Clock slew at the registers, TT
     - 22.5 ps
     - 20.3 ps
   * - Static IR drop
     - 0.21% (1.5 mV), over its M6 pins
     - 2.36% (16.5 mV) on VSS and 1.03% (7.2 mV) on VDD at the bump sites,
       limit 2.5%
   * - Power (workload, TT)
     - 6.75 mW
     - 121.4 mW, 107.9 mW of it in the tiles
   * - Cells
     - 22,601 synthesized, 25,623 placed
     - 15,406 synthesized, 29,811 placed, 376,956 over all levels
   * - Mutants (all, control)
     - 83.3%, 95.0%
     - 96.7%, 90.0%
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.7%
   * - Wire length
     - 108,743 um
     - 540,597 um
   * - DRC
     - 0 judged markers
     - 0 judged markers (the deck on 240 of 1,200 windows)

The flow's own final reports gave setup +13.6 ps and hold +10.6 ps for the
tile and setup +33.8 ps and hold +5.5 ps for the top. Hold repair left
2,758 buffers in the spine (2,461 after the tree and 297 after global
route; ``runs/hold_repair.rst``).

Checks of our own in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    SCAN PASS: 2 chains, 3316 shifts
    SCAN PASS: 33 chains, 3720 shifts
    RESET PASS
    Flat timing at ss: PASS (setup slack in ps: inside tiles +10.7, inside the spine +36.8, spine to tile +127.5, tile to spine +81.0)
    Flat timing at ff: PASS (hold slack in ps: inside tiles +10.6, inside the spine +5.5, spine to tile +54.4, tile to spine +17.1)
    Idle power ratio: PASS (block 4.44% (9.004 of 202.605 mW), tile 1.80%, top 28.39%, limit 15%)
    SLVT share: PASS (tile 0.00%, top 0.00%, block 0.00%, limit 25%)
    Utilization of the tile: PASS (tile 58.5%)
    Utilization of the top: PASS (spine rows 54.4%, spine channels 9.990 and 9.990 um, tile channels 2.160 to 2.160 um, aspect 1.311)
    Slice report: PASS, 1580 registers within 2.0 um of their slots
    Hand-off read-back: PASS
    Hand-off manifest: PASS, 21 files in /tmp/release/build/handoff/MANIFEST.txt

Every fault run failed as it must: flat timing (tile to spine -137.1 ps at
SS, spine to tile -168.7 ps at FF), idle power with every gate held open
(block 78.42%), SLVT share (tile 49.31%), utilization (tile channels 2.106
to 2.214 um), the GDS cleanup (a box added to a library cell), the top's
equivalence (a gate's enable tied high), and the hand-off read-back (a cut
Liberty, a cut GDS and an SDC with a ``source`` line).

Earlier clean runs
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Commit
     - Run time
     - Verdicts
     - What followed
   * - ``61be974``
     - 100 min
     - tile OPEN (mutants); top FAIL: DRC, 14,322 V6 spacing markers in
       the via stacks from the spine's rails to the M7 straps
     - the stacks take a cut pitch of 0.078 um (commit ``cb19132``); on
       that layout the layout checks and DRC passed with ``--only``
   * - ``290aeac``
     - 103 min
     - tile OPEN (mutants); top FAIL: clocks, six port registers 50.1 ps
       from the mean at SS (limit 45.45), after the spine's clock gates
     - the tree's slew aim and buffer list (``runs/clock_tree.rst``),
       commit ``0d08d06``
