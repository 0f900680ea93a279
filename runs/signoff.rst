Full sign-off at both levels
============================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of commit
``d16714c`` with an empty build folder and an empty home folder: both
levels from synthesis to GDS as release 1.0, the top's equivalence proof,
the leakage ECO of both levels (``runs/leakage_recovery.rst``), the
sign-off command in full on the ECO's configurations
(``signoff/smx_tile_leakage.toml``, ``signoff/palmas_smx_leakage.toml``),
the scan shift, reset, flat timing, idle power, SLVT, leakage and
utilization checks with their fault runs on the swapped layouts, and the
hand-off views with their read-back and its fault run. Every step passed,
and the run took 92 minutes (5,529 s) on 15 cores. This is
the release 1.1 run (``runs/release_1_1.rst``). The lock check reads N/A
there, because the checkout had no lock beside it; CI compares the lock.
``runs/signoff.csv`` holds the figures that this run wrote, under the ECO
configurations' names beside release 1.0's.

Verdicts
--------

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

The 1250 grade, development runs
--------------------------------

The grade's configurations were run in full on the development build of
the grade's final layouts (commit ``b009a10`` and the pins' fix after it;
``runs/grade_1250_recovery.rst``), with ``--record``, so that
``runs/signoff.csv`` holds their figures. This is not the clean run of a
release; it will follow.

The top's full run failed three checks for a reason outside the design: it
was started beside the tile's run, which empties ``build/signoff/smx_tile_1250``
first, so the top found no tile report::

    ERROR levels       0 of 1 items passed, 0 s
            error run: macro.report: there is no file build/signoff/smx_tile_1250/report.json
    SIGNOFF FAIL palmas_smx_1250 (not signed off): 27 passed; failed: power, ir, levels

Run again with the tile's report in place (``--only power,ir,levels``)::

    PASS  power        4 of 4 items passed, 134 s
            note: each smx_tile counts with the 7.832 mW of its own run
    PASS  ir           2 of 2 items passed, 183 s
    PASS  levels       1 of 1 items passed, 0 s

The tile's run ended ``SIGNOFF PASS smx_tile_1250: 28 passed``. Figures:
tile setup +7.5 ps and hold +8.3 ps, drop 0.27%, power 7.83 mW; top setup
+4.9 ps and hold +7.6 ps, drop 1.23%, block power 140.57 mW; mutants 27 of
30 in the tile (with its tile-pin testbench) and 29 of 30 at the top.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Time
   * - ``smx_tile_1250``
     - SIGNOFF PASS
     - 28 checks
     - 30 minutes
   * - ``palmas_smx_1250``
     - SIGNOFF FAIL, then power, IR and levels PASS in a run of their own
     - 27 checks, then the other 3
     - 52 and 3 minutes

The last lines of the two runs::

    OPEN  mutants      1 of 2 items passed, 1226 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN smx_tile_leakage (not signed off): 26 passed; open: mutants; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN palmas_smx_leakage (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

Figures
-------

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
---------------------------------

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
