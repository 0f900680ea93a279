Release 1.4
===========

Release 1.4 is commit ``812ee11``: releases 1.1 and 1.2 as released, and
the 1100 grade's low-power build (``flow/grade_power.mk``,
``runs/power_recovery.rst``) at both levels. ``make signoff
SIGNOFF_RECORD=--record`` ran on a clean clone of it, beside the lock, with
an empty build folder (a link to a new folder under ``/var/cache``) and an
empty home folder, from 10:42:27 to 13:47:16 UTC on 24 December 2026
(3 h 05 min, 11,089 s, on 15 cores). The 1250 grade's steps and the
low-power build's ran side by side after release 1.1's, as ``make
signoff`` now does. It ended::

    make signoff: failed: power tile sign-off, power top sign-off, power own checks

Every other step passed. The three failed steps are the low-power build's
missed power targets, as the development runs had shown them, and nothing
else: the sign-off command fails both low-power configurations at the
release bars on their power goals alone (the top's ``levels`` follows from
the tile's FAIL), and the build's own checks fail on its full load alone.
The targets stand open in ``signoff/pending`` with their causes.

The record option had no effect: a release run compares every figure with
``runs/signoff.csv`` and refuses to write it. The power configurations'
rows there come from the development runs of the build's final layouts;
both release runs compared every recorded figure with them and passed
(``record``: 15 of 15 items at the tile, 22 of 22 at the top), so the clean
build gave those layouts again, figure for figure.

An earlier start of this run, at commit ``b0476d0``, was stopped after 17
minutes: a trial of the low-power chain from an empty build folder beside
it had stopped at the top's equivalence, which copied the build's own tile
views before they existed (the top is synthesized on the 1100 grade's).
Commit ``812ee11`` makes the equivalence read the views that synthesis
read; the same trial, its folder now holding release 1.1's layouts of
commit ``1a0e041`` (whose build steps ``812ee11`` leaves unchanged) went
through every step of the low-power chain, with the sign-off command run
without the bars::

    SIGNOFF OPEN smx_tile_power (not signed off): 28 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN palmas_smx_power (not signed off): 29 passed; open: levels, goals; not applicable: antenna, rebuilt, faults

Its figures equal the release run's. Its last step, the views' clock
arcs against release 1.1's, could not run there, since the trial did not
write release 1.1's hand-off; in the release run it passed.

The commits after ``812ee11`` change documents and the test command's
lane tests and CI entry (``tests/lane/run.sh``, ``.ci/run``), and nothing
that ``make signoff`` builds or judges.

Verdicts at the release bars
----------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Build, level
     - Verdict at the release bars
     - Not applicable
   * - ``smx_tile_leakage``
     - 1100 (release 1.1), tile
     - **SIGNOFF PASS**, 30 checks passed
     - macros, antenna, levels, faults
   * - ``palmas_smx_leakage``
     - 1100 (release 1.1), top
     - **SIGNOFF PASS**, 32 checks passed
     - antenna, faults
   * - ``smx_tile_1250``
     - 1250 (release 1.2), tile
     - **SIGNOFF PASS**, 29 checks passed
     - macros, antenna, rebuilt, levels, faults
   * - ``palmas_smx_1250``
     - 1250 (release 1.2), top
     - **SIGNOFF PASS**, 31 checks passed
     - antenna, rebuilt, faults
   * - ``smx_tile_power``
     - 1100 low-power, tile
     - **SIGNOFF FAIL**: 28 passed; failed: goals (``power_mw``)
     - macros, antenna, rebuilt, levels, faults
   * - ``palmas_smx_power``
     - 1100 low-power, top
     - **SIGNOFF FAIL**: 29 passed; failed: levels, goals (``power_mw``,
       ``spine_power_mw``)
     - antenna, rebuilt, faults

Each was run as ``signoff run signoff/NAME.toml --release -j 4``. Outside
the release bars the two low-power configurations say SIGNOFF OPEN, since
every item that fails is on the pending list; at the bars nothing may be
open, so the same items fail. The last lines of the six runs::

    SIGNOFF PASS smx_tile_leakage: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS palmas_smx_leakage: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS smx_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS palmas_smx_1250: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL smx_tile_power (not signed off): 28 passed; failed: goals; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL palmas_smx_power (not signed off): 29 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults

and the failed items of the low-power runs::

    FAIL  goals        2 of 3 items passed
            fail power_mw: 6.3124 (at most 5.997)
    FAIL  levels       0 of 1 items passed
            fail smx_tile: build/signoff/smx_tile_power/report.json says FAIL
    FAIL  goals        4 of 6 items passed
            fail power_mw: 113.68 (at most 108.06)
            fail spine_power_mw: 12.678 (at most 12.1)

The low-power build's figures
-----------------------------

From the two release runs' ``report.json`` and the build's own checks in
the same run; release 1.1's figures are this run's too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Low-power build
     - Release 1.1
   * - Tile power at TT, workload replay
     - at most 5.997 mW
     - **6.312 mW, missed** (-5.3%)
     - 6.664 mW
   * - Block power at TT, top's workload run
     - at most 108.06 mW
     - **113.68 mW, missed** (-5.3%)
     - 120.07 mW
   * - Spine's own cells at TT
     - at most 12.10 mW
     - **12.68 mW, missed** (-5.7%)
     - 13.45 mW
   * - Tile leakage at TT
     - at most 0.008363 mW
     - 0.007925 mW, met
     - 0.008363 mW
   * - Spine's own leakage at TT
     - at most 0.00532 mW
     - 0.00460 mW, met
     - 0.00532 mW
   * - Full load, idle-power check (own)
     - at most 180.30 mW
     - **189.35 mW, missed** (own check fails)
     - 200.33 mW
   * - Idle over full load (own)
     - at most 15%
     - 4.63%
     - 4.42%
   * - Setup at SS, hold at FF (sign-off)
     - slack >= 0
     - tile +16.5, +10.1 ps; top +12.0, +7.7 ps
     - tile +17.4, +10.7 ps; top +16.3, +6.8 ps
   * - Flat timing, setup at SS (own): inside tiles, spine, spine to tile,
       tile to spine
     - slack >= 0
     - +3.5, +13.4, +28.0, +30.3 ps
     - +4.6, +18.5, +28.6, +27.7 ps
   * - Flat timing, hold at FF (own)
     - slack >= 0
     - +10.3, +8.8, +48.5, +39.2 ps
     - +10.8, +5.5, +54.4, +16.9 ps
   * - Mean clock arrival at the port registers, SS and FF (own, R15)
     - within 10 ps of release 1.1's
     - 577.7 ps (+7.8), 327.2 ps (+5.2)
     - 570.0 ps, 322.0 ps
   * - Clock arrival at the reference pin, SS and FF (own, R15)
     - within 10 ps of release 1.1's
     - 573.7 ps (+6.6), 325.7 ps (+4.3)
     - 567.1 ps, 321.4 ps
   * - Static IR drop (sign-off)
     - 2.5% top, 0.5% tile
     - top 2.23%, tile 0.15%
     - top 2.35%, tile 0.21%
   * - SLVT share (own)
     - at most 25%
     - 0% at every level
     - 0%
   * - Slices within 2 um (own)
     - placed and routed
     - 1,580 of 1,580, placed, routed and recovered
     - the same
   * - Utilization (own)
     - 58% tile, 56% spine rows, channels
     - tile 60.9%, spine rows 61.1%, spine channels 9.99 um, tile
       channels 2.16 um
     - tile 58.5%, spine rows 54.4%
   * - Scan, reset (own)
     - every chain shifts
     - 33 chains at the top, 2 in the tile; reset passes
     - the same
   * - Mutants, coverage (sign-off)
     - 26 of 30, 14 of 20; 90%
     - tile 27 of 30 and 20 of 20; top 29 of 30 and 18 of 20; top lines
       and branches 99.7%
     - the same
   * - Drop-in (``[frozen]`` against release 1.1's routed DEF)
     - passes
     - passes at both levels
     - release 1.1 itself

The review rows' own checks in the same run (``make signoff``'s "power
review rows" and "power hand-off" steps): the hand-off Liberty views of the
top against release 1.1's at the clock pin, ``clk`` clock-tree arcs at SS
+9.5 ps (earliest path) and +30.4 ps (latest), at FF -0.2 and +18.0 ps;
``pclk`` earliest -23.2 ps at SS and -12.0 ps at FF (R15); the
sign-off's extraction against the flow's on the routed top, nets over
8 fF: median ratio 0.957, 90th percentile 1.022, largest 1.199 on
``apb_paddr[7]`` (R16); global-route congestion 16 gcell edges, 3 over
their tracks, cleared by detailed routing, and the congestion map
``doc/images/palmas_smx_power_congestion.png`` drawn again (R18); the
1100 netlist digests hold the build's netlists (R19); the build's hand-off,
21 files read back in ``build/handoff-power`` with a manifest naming the
build, release 1.4 and the commit. Every fault run of these checks failed
as it must.

Releases 1.1 and 1.2 in this run
--------------------------------

Every step of release 1.1's and 1.2's gave release 1.3's results: the
netlist digests (tile ``25217c78...``, top on the routed tile
``8544e88f...``) and their fault run; flat timing at SS and FF as in the
table above (1250: +4.0, +8.9, +10.2, +10.4 ps; +8.1, +8.9, +54.9, +16.9
ps); idle power 4.42% (1100) and 5.37% (1250); SLVT 0% (1100) and tile
5.56%, top 0.90%, block 5.26% (1250); leakage recovery tile TT -41.0%,
block TT -41.5%, tile SS -37.2%, block SS -37.5%; utilization; scan and
reset; and both hand-offs, 21 files each. The threshold-voltage swap, which
now takes back swaps that break a slew, capacitance or fanout limit, took
back none at either grade, and the four release runs compared every
figure with ``runs/signoff.csv`` and passed.

CI
--

``.ci/run`` on a clean clone of commit ``c863edd`` (the release commit
with the lane tests' fix and the CI entry's check of ``FLOW_HOME``) with an
empty home folder passed in 26 min 48 s (1,608 s), run at a lower priority
beside this ``make signoff``; on a machine to itself the last CI of the
work before it took 16 min 36 s (996 s). It runs every configuration's
function checks, the low-power ones included, and R19's digests.

Misses
------

* ``smx_tile_power:goals:power_mw``: 6.312 mW, 5.997 needed.
* ``palmas_smx_power:goals:power_mw``: 113.68 mW, 108.06 needed.
* ``palmas_smx_power:goals:spine_power_mw``: 12.68 mW, 12.10 needed.
* ``palmas_smx_power:levels``: follows from the tile's FAIL at the bars.
* Full load by the idle-power check: 189.35 mW, 180.30 needed.

Their causes and the levers tried are in ``runs/power_recovery.rst`` and
``signoff/pending``. The items that the sign-off command reads as N/A are
antenna (the kit has no antenna rules), faults (no fault case listed),
rebuilt where no view is listed and, at the tiles, macros and levels.
