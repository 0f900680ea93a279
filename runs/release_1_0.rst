Release 1.0
===========

Release 1.0 is commit ``0d08d06``. ``make signoff SIGNOFF_RECORD=--record``
ran on a clean checkout of it with an empty build folder and an empty home
folder, from 23:25 to 00:49 UTC (84 minutes, 5,036 s, on 15 cores), and
every step passed. The sign-off figures are in ``runs/signoff.rst`` and
``runs/signoff.csv``.

The design is not signed off. Neither level says SIGNOFF PASS.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open
     - Pending row
   * - ``smx_tile``
     - SIGNOFF OPEN, 25 checks passed
     - mutants: 25 of 30 caught, 26 needed
     - ``smx_tile:mutants``: the five survivors act only on a row sum or an
       interpolated 2^f below 1.0, which no input at the top's pins gives,
       or on a product bit that moves no BF16 factor; four attempts are
       listed in ``runs/tile_mutants.rst``
   * - ``palmas_smx``
     - SIGNOFF OPEN, 27 checks passed
     - levels: the tile's run says OPEN
     - ``palmas_smx:levels``, which follows the tile's row

Every other check of the sign-off command passed on both levels, DRC,
LVS, IR drop, clocks, slack at every corner and mode, equivalence,
crossings and gate-level simulation among them. The release bars
(``signoff run --release``) were not run, because an open item fails them.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, routed netlists
     - tile 2 chains, 3,316 shifts; top 33 chains, 3,720 shifts: PASS
   * - Reset in four states, RTL
     - 1,439 ``clk`` and 124 ``pclk`` cycles: PASS
   * - Flat timing across the tile boundary
     - setup at SS: tiles +10.7, spine +36.8, spine to tile +127.5, tile to
       spine +81.0 ps; hold at FF: +10.6, +5.5, +54.4, +17.1 ps: PASS
   * - Idle power over full load, TT
     - block 4.44% (9.004 of 202.605 mW), tile 1.80%, top's own cells
       28.39%, limit 15%: PASS
   * - SLVT share
     - 0% at every level, limit 25%: PASS
   * - Utilization and sizes, placed
     - tile 58.5%, spine rows 54.4%, channels 9.990 um, tile channels
       2.160 um, aspect 1.311: PASS
   * - Slice report, placed and routed tile
     - 1,580 registers within 2.0 um of their slots: PASS
   * - Equivalence of the top's synthesized netlist
     - EQUIVALENT, tiles as boxes, clock gates through the hints
   * - Hand-off read-back
     - PASS, 21 files

In this run the fault runs of flat timing, idle power, SLVT share,
utilization, the top's equivalence, the GDS cleanup and the hand-off
read-back failed as they must (``runs/signoff.rst``). The fault runs of the
scan shift, the reset simulation, the slice report and the floorplan check
run in CI, not in ``make signoff``; they failed as they must in the CI run
of commit ``3673c79``.

Hand-off
--------

``make handoff``, the run's last step, wrote ``build/handoff`` and its
``MANIFEST.txt``. The files, each read back as listed:

.. list-table::
   :header-rows: 1

   * - File
     - Read back by
   * - ``smx_tile/smx_tile.gds``
     - KLayout: top cell ``smx_tile``, 47.088 x 130.680 um
   * - ``smx_tile/smx_tile.lef``
     - the layout tool: block of 47.088 x 130.680 um, 166 signal pins
   * - ``smx_tile/smx_tile_ss.lib``, ``smx_tile_ff.lib``
     - the layout tool, at 0.63 V, 100 C and 0.77 V, 0 C: 168 pins as in
       the LEF, the same as the views the top was laid out with
   * - ``smx_tile/smx_tile.v``
     - the timer: 25,623 instances, each bound to a Liberty cell
   * - ``smx_tile/smx_tile_ss.spef``, ``smx_tile_ff.spef``
     - the timer: every driver with a load annotated
   * - ``smx_tile/smx_tile_func.sdc``, ``smx_tile_shift.sdc``
     - the timer: 328 port delays against register pins, ``scan_en`` at 0
       and at 1, no ``source`` line
   * - ``smx_tile/smx_tile_slice_placed.txt``, ``smx_tile_slice_routed.txt``
     - copied from the slice reports, each with its PASS line
   * - ``palmas_smx/palmas_smx.gds``
     - KLayout: top cell ``palmas_smx``, 391.824 x 298.890 um, 16
       instances of ``smx_tile`` as in the tile's GDS
   * - ``palmas_smx/palmas_smx.lef``
     - the layout tool: block of 391.824 x 298.890 um, 1,949 signal pins
   * - ``palmas_smx/palmas_smx_ss.lib``, ``palmas_smx_ff.lib``
     - the layout tool: 1,951 pins as in the LEF
   * - ``palmas_smx/palmas_smx.v``
     - the timer: 29,827 instances with the tile's views, each bound
   * - ``palmas_smx/palmas_smx_ss.spef``, ``palmas_smx_ff.spef``
     - the timer: every driver with a load annotated
   * - ``palmas_smx/palmas_smx_func.sdc``, ``palmas_smx_shift.sdc``
     - the timer: clocks ``clk`` and ``pclk`` propagated, 3,889 and 3,888
       port delays against register pins, no ``source`` line
   * - ``palmas_smx/palmas_smx_idle_power.txt``
     - copied from the idle power check, with its PASS line, on netlists
       of the same content

The kit's extraction rules hold one RC corner, so each level's SS and FF
SPEF files are the same extraction. The top's Liberty views leave out the
SDC's path exceptions with ``-through`` or ``-to``, which the timing model
writer does not carry. Nothing in ``build/handoff`` is committed.

Misses
------

* ``smx_tile:mutants``, 25 of 30 caught (26 needed), after four attempts.
* ``palmas_smx:levels``, open with the tile.

No limit is missed otherwise. The items that the sign-off command reads
as N/A in this run are the lock (no lock beside the checkout), frozen (no
ECO), antenna (the kit has no antenna rules), rebuilt (no rebuilt view
listed), faults (no fault case listed in the configurations), record (the
run wrote its figures instead of comparing them) and, at the tile, macros
and levels (the tile holds no macro).
