Release 1.1
===========

Release 1.1 is commit ``d16714c``: release 1.0's routed layouts after
the leakage ECO (``runs/leakage_recovery.rst``). ``make signoff
SIGNOFF_RECORD=--record`` ran on a clean checkout of it with an empty build
folder and an empty home folder, from 08:24 to 09:56 UTC (92
minutes, 5,529 s, on 15 cores), and every step passed. It built
release 1.0's databases, ran the ECO stages, the sign-off command on the
ECO's configurations, the checks of our own on the swapped layouts and
release 1.1's hand-off. The sign-off figures are in ``runs/signoff.rst``
and ``runs/signoff.csv``. The commits after it change documents, the run
records and one comment of the swap script, and nothing that make builds
from.

An earlier clean run of commit ``0cfd254`` passed every step but one: the
SLVT share's fault run, which turned the tile's LVT cells into SLVT, read
21.8% after the ECO, under the 25% limit, so the check passed where it had
to fail. The fault run now turns LVT and RVT cells alike (commit
``d16714c``); the layouts and figures of the two runs are the same.

The design is not signed off. Neither level says SIGNOFF PASS.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open
     - Pending row
   * - ``smx_tile_leakage``
     - SIGNOFF OPEN, 26 checks passed
     - mutants: 25 of 30 caught, 26 needed
     - ``smx_tile_leakage:mutants``, as release 1.0's
       ``smx_tile:mutants``: the RTL and bench are release 1.0's, and so
       are the five survivors and the four attempts of
       ``runs/tile_mutants.rst``
   * - ``palmas_smx_leakage``
     - SIGNOFF OPEN, 28 checks passed
     - levels: the tile's run says OPEN
     - ``palmas_smx_leakage:levels``, which follows the tile's row

Every other check of the sign-off command passed on both levels, DRC,
LVS, IR drop, clocks, slack at every corner and mode, the frozen layout,
the ECO's goals, equivalence, crossings and gate-level simulation among
them. The release bars (``signoff run --release``) were not run, because
an open item fails them.

Targets of the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.1
     - Judged by
   * - Leakage at TT, tile
     - 40% below release 1.0's 0.014187 mW
     - 0.008363 mW, -41.0%
     - sign-off goal ``leakage_power_mw``; own check -41.0%
   * - Leakage at TT, block
     - 40% below release 1.0
     - -41.5% (0.1391 against 0.2377 mW from the sign-off's figures;
       own check 133.9 against 228.8 uW)
     - own check ``leakage-ratio``; the top's goal on the spine's own
       cells, 0.005321 mW (-50.2%)
   * - Leakage at SS, 0.63 V, 100 C, tile and block
     - 35% below release 1.0
     - tile -37.2%, block -37.5%
     - own check ``leakage-ratio``
   * - Total power at TT
     - not above release 1.0's 6.7463 and 121.4405 mW
     - tile 6.6638 mW, block 120.0671 mW
     - sign-off goals ``power_mw``
   * - Setup at SS and hold at FF, sign-off
     - slack >= 0
     - tile +17.4 and +10.7 ps, top +16.3 and +6.8 ps
     - sign-off ``slack``
   * - Flat timing
     - slack >= 0
     - setup at SS +4.6 (inside tiles), +18.5, +28.6, +27.7 ps; hold at FF
       +10.8, +5.5, +54.4, +16.9 ps
     - own check
   * - SLVT share, idle power, IR drop, slices, latency, throughput
     - as release 1.0
     - 0%; block 4.42%; tile 0.21%, top 2.35%; 1,580 of 1,580; 23 cycles;
       32 scores a cycle
     - own checks and sign-off

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, swapped netlists
     - tile 2 chains, 3,316 shifts; top 33 chains, 3,720 shifts: PASS
   * - Reset in four states, RTL
     - PASS
   * - Flat timing across the tile boundary, swapped layouts
     - setup at SS: tiles +4.6, spine +18.5, spine to tile +28.6, tile to
       spine +27.7 ps; hold at FF: +10.8, +5.5, +54.4, +16.9 ps: PASS
   * - Idle power over full load, TT
     - block 4.42% (8.863 of 200.328 mW), tile 1.75%, top's own cells
       28.48%, limit 15%: PASS
   * - SLVT share
     - 0% at every level, limit 25%: PASS
   * - Leakage against release 1.0, TT and SS
     - tile -41.0% and -37.2%, block -41.5% and -37.5%: PASS
   * - Utilization and sizes, placed
     - tile 58.5%, spine rows 54.4%, channels 9.990 um, tile channels
       2.160 um, aspect 1.311: PASS
   * - Slice report, placed, routed and swapped tile
     - 1,580 registers within 2.0 um of their slots: PASS
   * - Equivalence of the top's synthesized netlist
     - EQUIVALENT, tiles as boxes, clock gates through the hints
   * - Hand-off read-back
     - PASS, 21 files

The fault runs of flat timing, idle power, SLVT share, the leakage check,
utilization, the GDS cleanup and the hand-off read-back failed as they
must in this run (``runs/signoff.rst``). The fault runs of the top's
equivalence, the scan shift, the reset simulation, the slice report and
the floorplan check run in CI, not in ``make signoff``; they failed as they
must in the CI run of commit ``d16714c``.

Hand-off
--------

``make handoff``, the run's last step, wrote release 1.1's views into
``build/handoff``, and its ``MANIFEST.txt`` names release 1.1 and the
commit. The files are those of release 1.0 (``runs/release_1_0.rst``),
each read back the same way: for each level the GDS, LEF, Liberty at SS
and FF, netlist, SPEF at SS and FF and SDC of each mode, with the tile's
placed and routed slice reports (the routed one on the swapped tile) and
the top's idle power report (on the swapped netlists). The LEF and SDC
files equal release 1.0's byte for byte; the SPEF files hold the same
wires, with the swapped cells' names. Nothing in ``build/handoff`` is
committed.

Misses
------

* ``smx_tile_leakage:mutants`` (and ``smx_tile:mutants``), 25 of 30
  caught, 26 needed, after four attempts.
* ``palmas_smx_leakage:levels`` (and ``palmas_smx:levels``), open with the
  tile.

No limit or goal is missed otherwise. The items that the sign-off command
reads as N/A in this run are the lock (no lock beside the checkout),
antenna (the kit has no antenna rules), rebuilt (no rebuilt view listed),
faults (no fault case listed in the configurations), record (the run
wrote its figures instead of comparing them) and, at the tile, macros and
levels (the tile holds no macro).
