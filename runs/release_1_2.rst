Release 1.2
===========

Release 1.2 is commit ``d7aefbe``: release 1.1 as it was released (the
1100 grade) and the 1250 grade beside it, the same RTL built with the
define ``SMX_GRADE_1250`` and laid out at 800 ps in release 1.1's outline
and pins (``runs/grade_1250_trial.rst``, ``runs/grade_1250_recovery.rst``).
``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of it with
an empty build folder and an empty home folder, from 17:31 to 20:56 UTC on
23 December 2026 (3 h 24 min, 12,267 s, on 15 cores), and every step
passed. It built release 1.0's databases and release 1.1's ECO, checked
the 1100 grade's synthesized netlists against release 1.1's digests, ran
the sign-off command on both of release 1.1's configurations, our own
checks and release 1.1's hand-off, then built the grade from RTL to GDS
at both levels with its recovery, ran the sign-off command on both of the
grade's configurations, one level after the other, our own checks on the
grade's layouts and the grade's hand-off. The commits after it change
documents and run records, and nothing that make builds from.

The figures that the run wrote into ``runs/signoff.csv`` equal, figure for
figure, those of the development runs already committed there: the file
came out of the run unchanged.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open
     - Pending row
   * - ``smx_tile_leakage`` (1100 grade)
     - SIGNOFF OPEN, 27 checks passed
     - mutants: 25 of 30 caught, 26 needed
     - ``smx_tile_leakage:mutants``, as in release 1.1
   * - ``palmas_smx_leakage`` (1100 grade)
     - SIGNOFF OPEN, 29 checks passed
     - levels: the tile's run says OPEN
     - ``palmas_smx_leakage:levels``, as in release 1.1
   * - ``smx_tile_1250``
     - **SIGNOFF PASS**, 27 checks passed
     - none
     - none
   * - ``palmas_smx_1250``
     - **SIGNOFF PASS**, 29 checks passed
     - none
     - none

The last lines of the four runs::

    SIGNOFF OPEN smx_tile_leakage (not signed off): 27 passed; open: mutants; not applicable: lock, macros, antenna, levels, faults, record
    SIGNOFF OPEN palmas_smx_leakage (not signed off): 29 passed; open: levels; not applicable: lock, antenna, faults, record
    SIGNOFF PASS smx_tile_1250: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS palmas_smx_1250: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The 1100 configurations pass one check more than in release 1.1's run:
``rebuilt``, which compares release 1.1's committed LEF with the LEF that
``make release-lef`` writes again from the ECO's databases. Their layouts
and figures are release 1.1's. The lock check reads N/A in all four,
because the checkout had no lock beside it; CI compares the lock.

**The 1250 grade is signed off at both levels.** The 1100 grade is not:
its two open items are release 1.1's, unchanged. The release bars are not
part of ``make signoff``. At the grade's tile they were run afterwards on
the same build (``signoff run signoff/smx_tile_1250.toml --release``), and
fail on the mutant score alone::

    FAIL  mutants      1 of 2 items passed, 937 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL smx_tile_1250 (not signed off): 27 passed; failed: mutants; not applicable: lock, macros, antenna, rebuilt, levels, faults

At a release only the design's own bench counts; the tile-pin testbench
that brings the run without ``--release`` to 27 of 30 does not
(``runs/tile_mutants_1250.rst``). No ``signoff/pending`` row stands for
it, since nothing fails in a run without ``--release``, and the
sign-off command's rule is that a row under which nothing fails must be
removed. The top's release bars were not run.

The 1250 grade at sign-off
--------------------------

From ``report.json`` of each configuration in this run, beside release 1.1
(the 1100 configurations in this same run, which equal release 1.1's run).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smx_tile_1250``
     - ``palmas_smx_1250``
     - 1100 grade (tile, top)
   * - ``clk`` period
     - 800 ps
     - 800 ps
     - 909 ps
   * - Setup slack, worst corner (SS), both modes
     - +7.5 ps
     - +4.9 ps
     - +17.4, +16.3 ps
   * - Hold slack, worst corner (FF), both modes
     - +8.3 ps
     - +7.6 ps
     - +10.7, +6.8 ps
   * - Static IR drop (limit 0.5% tile, 2.5% top)
     - 0.27%
     - 1.23% (8.59 mV), fed at the bump sites
     - 0.21%, 2.35%
   * - Power at TT under the workload
     - 7.832 mW
     - 140.57 mW, the block (sixteen tiles at their own run's 7.832 mW)
     - 6.664, 120.07 mW
   * - Leakage at TT under the workload
     - 0.0336 mW
     - 0.0097 mW, the spine's own cells
     - 0.0084, 0.0053 mW
   * - Mutants caught (26 of 30, 14 of 20 in control)
     - 27 of 30, 20 of 20, with the tile-pin testbench
     - 29 of 30, 18 of 20
     - 25 of 30 (open), 29 of 30
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.7%
     - the same
   * - Latency and throughput, testbench ``workload``
     - 23 cycles, 32 scores a cycle
     - 23 cycles, 32 scores a cycle
     - the same
   * - Cells, synthesized and placed
     - 24,086 and 25,960
     - 15,423 and 29,293, besides the tiles
     - 22,601 and 25,623; 15,406 and 29,811
   * - Cells swapped by the recovery (the swap's reports)
     - 8,633 (3,767 SLVT to LVT, 4,866 LVT to RVT)
     - 8,277 (3,806 and 4,471), and 121 repaired to faster twins
     - 7,060; 5,129
   * - Against release 1.1's routed DEF (the ``[frozen]`` start): cells
       added, removed, moved, resized; nets rerouted
     - 4,500; 4,163; 19,863; 17,329; 29,793
     - 7,253; 7,771; 22,037; 5,972; 36,913
     - against release 1.0's: none added, removed or moved, 7,060 and 5,129 resized, no net rerouted
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Run time
     - 21 minutes
     - 46 minutes
     -

The grade's tile and top keep release 1.1's outline, pins and pin order:
``[frozen]`` passed at both levels against release 1.1's routed DEF,
keeping ports, pins, pin order and outline at both levels.

Checks of our own on the grade's layouts
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing across the hierarchy, setup at SS
     - inside tiles +4.0, spine +8.9, spine to tile +10.2, tile to spine
       +10.4 ps: PASS (225 of 477,796 nets without parasitics, 0.05%)
   * - Flat timing, hold at FF
     - +8.1, +8.9, +54.9, +16.9 ps: PASS
   * - Idle power over full load, TT (limit 15%)
     - block 5.37% (11.239 of 209.344 mW), tile 2.65%, top's own cells
       30.31%: PASS
   * - SLVT share of instances (limit 25%)
     - tile 5.56% (1,444 of 25,960; RVT 16,562, LVT 7,954), top's own cells
       0.90% (264 of 29,293; RVT 26,496, LVT 2,533), block 5.26% (23,368 of
       444,653): PASS
   * - Utilization and sizes
     - tile 62.7% of its core after routing and recovery; spine rows 65.3%;
       spine channels 9.990 um, tile channels 2.160 um, die 391.824 x
       298.890 um, aspect 1.311: PASS
   * - Scan shift, recovered netlists
     - tile 2 chains of 1,646 flops, 3,316 shifts; top 33 chains (32 of
       1,847 to 1,848 flops on ``clk``, 185 on ``pclk``), 3,720 shifts: PASS
   * - Reset in four states, the grade's RTL
     - PASS
   * - Slices, placed, routed and recovered tile
     - 1,580 of 1,580 registers within 2.0 um of their slots: PASS
   * - Hand-off read-back and manifest
     - PASS, 21 files in ``build/handoff-1250``

The fault runs of flat timing (setup -265.0 ps and hold -190.3 ps on the
delayed crossings), idle power (84.30%), SLVT share (100% in the tile),
utilization (tile channels from 2.106 um), the reset simulation and the
hand-off read-back (a cut Liberty, a cut GDS and an SDC with a ``source``
line) failed as they must in this run, on the grade's layouts as on the
1100 grade's. The 1100 grade's own checks gave release 1.1's figures
(``runs/release_1_1.rst``), and their fault runs, the GDS cleanup's among
them, failed as they must; the grade's top runs no GDS cleanup fault.

Release 1.1 held
----------------

* The 1100 grade's synthesized netlists equal release 1.1's digests: the
  tile ``25217c78...`` and the top on the routed tile ``8544e88f...``
  (``release/1.1/netlists.sha256``), and the fault run of the comparison,
  on a copy of the tile's netlist with one space added, failed as it
  must.
* ``rebuilt`` passed in both 1100 configurations: the LEF that the ECO's
  databases give equals release 1.1's committed LEF.
* ``make handoff`` wrote release 1.1's 21 views into ``build/handoff``;
  its manifest names release 1.1 and this commit.

Hand-off of the grade
---------------------

``make grade-1250-handoff`` wrote the grade's views into
``build/handoff-1250``, and its ``MANIFEST.txt`` names grade 1250 (core
clock at 800 ps), release 1.2 and commit ``d7aefbe``: for each level the
GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF and SDC of each
mode, with the tile's placed and routed slice reports and the top's idle
power report. The grade's LEFs equal release 1.1's committed LEFs but for
a header line naming the generator and the SLVT implant layers
(``SLVTN``, ``SLVTP``) added to the obstructions over the whole outline,
since the grade's layouts hold SLVT cells. Nothing in either hand-off
folder is committed.

CI
--

``.ci/run`` on a clean clone of commit ``d7aefbe`` with an empty home
folder passed in 17 min 57 s (1,077 s), beside this ``make signoff`` on the
same machine.

Misses
------

* ``smx_tile_leakage:mutants`` and ``palmas_smx_leakage:levels`` of the
  1100 grade, open as in release 1.1.
* Not a miss of this run, but open at a release: the grade's tile reads 25
  of 30 mutants by the locked testbench alone, and its ``--release`` run
  fails on that item alone. Its three survivors under
  the tile-pin testbench (4, 15 and 22, all in ``smx_rescale``)
  are those of ``runs/tile_mutants_1250.rst``.

No limit or goal of the grade is missed. The items that the sign-off
command reads as N/A in the grade's runs are the lock (no lock beside the
checkout), antenna (the kit has no antenna rules), rebuilt (none listed
for the grade), faults (no fault case listed) and record (the run wrote
its figures instead of comparing them), and at the tile macros and levels
(the tile holds no macro).
