Release 1.3
===========

Release 1.3 is commit ``6531064``: release 1.2's two grades, built from
the same RTL into the same netlists and layouts, with the tile verified by
its own testbench at its pins (``runs/tile_bench.rst``) and all four
release configurations judged at the release bars. ``make signoff
SIGNOFF_RECORD=--record`` ran on a clean clone of it, beside the lock, with
an empty build folder (a link to a new folder under ``/var/cache``) and an
empty home folder, from 23:37:51 to 02:25:58 UTC on 23 and 24 December 2026
(2 h 48 min, 10,087 s, on 15 cores), and every step passed::

    make signoff: the release runs compare their figures with runs/signoff.csv; --record is not passed
    ...
    make signoff: every step passed

The sign-off command refuses to write the record in a release run, which
compares every figure with ``runs/signoff.csv`` instead, so the record
option had no effect; the first attempt of this run, before the Makefile
passed it only without the release bars, stopped at both 1100 sign-off
steps with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own`` and was stopped. The figures that
the four runs compared with ``runs/signoff.csv`` all passed (``record``),
and ``runs/signoff.csv`` is the one committed before the run, which took
the tile bench's ``bench_cycles`` from a development run and dropped the
top's bench figures that the tile's runs no longer measure. The commits
after ``6531064`` change documents, run records and
``scripts/mutant_table.py``, and nothing that make builds from.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Grade, level
     - Verdict at the release bars
     - Not applicable
   * - ``smx_tile_leakage``
     - 1100, tile
     - **SIGNOFF PASS**, 30 checks passed
     - macros, antenna, levels, faults
   * - ``palmas_smx_leakage``
     - 1100, top
     - **SIGNOFF PASS**, 32 checks passed
     - antenna, faults
   * - ``smx_tile_1250``
     - 1250, tile
     - **SIGNOFF PASS**, 29 checks passed
     - macros, antenna, rebuilt, levels, faults
   * - ``palmas_smx_1250``
     - 1250, top
     - **SIGNOFF PASS**, 31 checks passed
     - antenna, rebuilt, faults

Each was run as ``signoff run signoff/NAME.toml --release -j 4``, so that
each verdict is both the sign-off and the release bars: a release run
counts only the design's own bench for mutants and coverage, allows no
pending row (there is none) and judges the lock, which passed in all four
(3 of 3 items). The last lines of the four runs::

    SIGNOFF PASS smx_tile_leakage: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS palmas_smx_leakage: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS smx_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS palmas_smx_1250: 31 passed; not applicable: antenna, rebuilt, faults

The two tile runs, from their ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smx_tile_leakage`` (1100)
     - ``smx_tile_1250``
   * - Mutants, all (26 of 30 needed, 85% at a release)
     - 27 of 30, 90%
     - 27 of 30, 90%
   * - Mutants, control (14 of 20)
     - 20 of 20 (4 others proved equivalent)
     - 20 of 20 (4 others proved equivalent)
   * - Coverage, lines and branches
     - 405 of 405, 224 of 224
     - 405 of 405, 224 of 224
   * - Gate level (synthesized and final netlists, three random starts and
       all ones)
     - 18 of 18 items
     - 18 of 18 items
   * - Power at TT under the workload (release 1.2)
     - 6.66378 mW (6.66378)
     - 7.83244 mW (7.83244)
   * - Leakage at TT under the workload (release 1.2)
     - 0.008363 mW (0.008363)
     - 0.03358 mW (0.0336)
   * - Setup and hold slack, worst corner
     - +17.4 ps, +10.7 ps
     - +7.5 ps, +8.3 ps

The mutant comparison with release 1.2, mutant by mutant, is in
``runs/tile_bench.rst``: no mutant that the top's testbench caught at the
tile is missed by the tile's bench.

The tops, whose design bench is the locked top-level testbench, unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``palmas_smx_leakage`` (1100)
     - ``palmas_smx_1250``
   * - Setup and hold slack, worst corner
     - +16.3 ps, +6.8 ps
     - +4.9 ps, +7.6 ps
   * - Power at TT, the block
     - 120.07 mW
     - 140.57 mW
   * - Static IR drop at the bump sites (limit 2.5%)
     - 2.35%
     - 1.23%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - ``levels`` (the tile's run says PASS)
     - PASS
     - PASS

These equal release 1.2's figures. The top's ``levels`` item, open at
1100 since release 1.0 because the tile's run was open, passes at both
grades.

Checks of our own and hand-off
------------------------------

Every step of ``make signoff`` besides the sign-off runs gave release
1.2's results. For the 1100 grade: the netlist digests equal release 1.1's
(tile ``25217c78...``, top on the routed tile ``8544e88f...``) and the
fault run on a changed copy failed as it must; flat timing at SS (setup:
inside tiles +4.6, spine +18.5, spine to tile +28.6, tile to spine +27.7
ps) and at FF (hold: +10.8, +5.5, +54.4, +16.9 ps); idle power, block
4.42% (8.863 of 200.328 mW); SLVT 0.00%; leakage recovery tile TT -41.0%,
block TT -41.5%, tile SS -37.2%, block SS -37.5%; utilization tile 58.5%,
spine rows 54.4%, die 391.824 x 298.890 um; scan shift, 2 chains at the
tile and 33 at the top; the reset simulation; and the hand-off, 21 files
read back, with ``MANIFEST.txt``. Every fault run failed as it must.
For the 1250 grade: flat timing at SS (+4.0, +8.9, +10.2, +10.4 ps) and
FF (+8.1, +8.9, +54.9, +16.9 ps); idle power, block 5.37% (11.239 of
209.344 mW); SLVT tile 5.56%, top 0.90%, block 5.26%; utilization tile
62.7%, spine rows 65.3%; scan shift; reset; and the grade's hand-off, 21
files read back in ``build/handoff-1250``. These too are release 1.2's.

CI
--

``.ci/run`` on a clean clone of commit ``6531064`` with an empty home
folder passed in 16 min 10 s (970 s), beside this ``make signoff``. It runs
the sign-off command's function checks (design, bench, coverage, mutants)
on every configuration's design, so the tile's bench at both grades.

Release 1.0's configurations
----------------------------

``signoff/smx_tile.toml`` and ``signoff/palmas_smx.toml`` judge release
1.0's routed layouts, which ``make signoff`` builds on the way to release
1.1. They were not run on this run's build. On a development build (the
layouts of commit ``1bf4dbc``, whose RTL, constraints and flow
``6531064`` leaves unchanged), with the configurations, designs and bench
of commit ``c69274d``, which ``6531064`` leaves unchanged too, they said::

    SIGNOFF PASS smx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS palmas_smx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

so their pending rows (``smx_tile:mutants``, ``palmas_smx:levels``) went
with the others.

Misses
------

None in this run. The items that the sign-off command reads as N/A are
antenna (the kit has no antenna rules), faults (no fault case listed),
rebuilt at the 1250 grade (none listed) and, at the tile, macros and
levels (the tile holds no macro).
