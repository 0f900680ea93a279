Leakage recovery (release 1.1)
==============================

Release 1.0 (commit ``0d08d06``) left half of the tile's logic cells and a
fifth of the spine's in LVT, and the LVT cells carried most of the leakage.
Release 1.1 takes that leakage back by an ECO on the released routed
databases: LVT logic cells become their RVT twins, of the same footprint,
pins and pin shapes, wherever timing allows. No RTL, constraint or layout
script of release 1.0 changed, so make still rebuilds release 1.0's
databases; the ECO is a stage after each level's final stage.

Every figure below comes from the release 1.1 run, a clean
``make signoff SIGNOFF_RECORD=--record`` at the release commit
(``runs/release_1_1.rst``), and release 1.0's from the release 1.0 run at
``0d08d06`` (``runs/release_1_0.rst``), unless it names another.

Method
------

``flow/eco/vt_swap.tcl`` runs in the router on a level's routed database
(``base/6_final.odb``) with its extracted SPEF. It loads both modes (the
functional and the shift SDC, each with its derates and uncertainty) at SS
and at FF, one timing scene each, so a pin's slack is the worst over the
four. Then:

1. The candidates are the LVT cells with an RVT twin in the libraries.
   Clock gates, latches and every cell on a clock net keep their cells, so
   the clock tree stays as built; the cells that the layout flow marked
   ``dont_touch`` keep theirs too (the tile's 3 and the top's 83 port
   buffers). Registers are swapped like logic: an RVT register's clock pin
   differs from the LVT one by about 3% (0.448 against 0.462 fF for
   ``SDFHx1`` at SS), a fraction of a ps at its leaf.
2. Each candidate's key is the worst setup slack through it. They are
   taken in order of that slack, the most first, one at a time with
   incremental timing: swap the cell, time again, and keep the swap only if
   the worst setup and hold slack over the pins it can move (its own, and
   the drivers of its inputs) and over the whole design stay at or above
   the guard bands, or are not made worse where they already stand below
   them. Otherwise the cell goes back at once.
3. After the last cell, every scene's worst slack must meet its guard band
   or be no worse than at the start, and no slew, capacitance or fanout
   limit may be newly broken; the script fails otherwise. It writes the
   swapped database as the stock flow's variant ``leakage``
   (``leakage/6_1_fill.odb``), and that variant's final report and
   stream-out (``do-6_report do-gds``) write its database, DEF, netlist,
   extraction, timing at both corners and GDS. ``flow/eco/kept_report.tcl``
   then lists where the LVT cells stayed.

The swap moves no cell and changes no wire, so the routed database's
parasitics stay valid: the session reads the wires from the release's SPEF
and each pin's load from the library cell that its instance has when it is
timed, so each swap re-times the driving cell with the twin's input
capacitance. The variant's final report extracts the layout again, which
gives the same SPEF.

The tile goes first. Its views (LEF, and Liberty at SS, FF and TT, one
corner a session, from the SDC without its driving cells) are written from
the swapped tile as release 1.0's are from the routed one, and the top's
swap then runs on them, its block pins' slack reported before and after.
The stages are ``make eco`` (``eco-tile``, ``eco-tile-views``,
``eco-top``).

Guard bands
-----------

The sign-off extracts the parasitics afresh and times each mode and corner
in a session of its own, and flat timing sees each tile on the top's clock
tree, so both read slack differently from the swap's timer, endpoint by
endpoint. ``make eco-guard-bands`` compares, at every endpoint of release
1.0's routed databases, the swap's timer with a sign-off run of release
1.0's configurations (setup at SS, hold at FF, functional mode) and, for
the tile, with flat timing at SS over the worst of the sixteen copies.
Where the swap's timer read more slack, the most it did, rounded up to a
whole ps, is the guard band: a swap may take a path down to it and no
further. The bands are written in the script beside their reasons.

.. list-table:: Swap timer against sign-off and flat timing, release 1.0 databases
   :header-rows: 1

   * - Level and check
     - Endpoints
     - Most above sign-off
     - Most above flat timing
     - Guard band
   * - tile setup
     - 7,204
     - +2.5 ps (at 693 ps of slack; below sign-off at every endpoint
       under 200 ps)
     - +8.8 ps, then 9.6 and 12.0 ps on trial swaps (below)
     - 13 ps
   * - tile hold
     - 7,204
     - +10.5 ps (at 114 ps of slack)
     - not compared (flat hold inside the tiles stayed near +29 ps)
     - 11 ps
   * - top setup
     - 16,884
     - +21.4 ps (an east-stage register at 131 ps; +3.4 ps under 100 ps),
       then 24.3 ps on a trial swap (below)
     - not compared
     - 27 ps
   * - top hold
     - 16,882
     - +15.8 ps (east-stage registers at about 210 ps), then 16.9 ps on the
       trial
     - not compared
     - 17 ps

The tile's setup band took three trials and the top's two. Each trial
ran the swap script at its bands on a build of the release 1.0 commit,
then the sign-off command on the ECO's configurations and flat timing on
that build by hand; those runs are not clean runs of a commit, and their
figures below are theirs. At 3 ps (the sign-off comparison
alone) the tile signed off with setup +7.3 ps at SS, but flat timing inside
the tiles read -6.6 ps. The router's timer adds a delay where a gate's
inputs switch together, which depends on when its other inputs arrive: on
the failing path an ``AO332x1`` of the tanh coefficient multiplexer took
11.5 ps of that delay in flat timing and 0.5 ps in the tile alone, on the
same input slew and load, and the clock paths of launch and capture were
the same in both (34.0 ps apart after the pessimism removal). Why its
other inputs arrive differently in flat timing was not traced. At 11 ps flat timing read
-0.7 ps, with the swap's timer up to 12.0 ps above it, all at the tanh
products (``s04_product_c``). At 13 ps flat timing inside the tiles reads
+4.6 ps.

The top's first trial, at 22 and 16 ps on the swapped tile's views, passed
every check of the sign-off command but slack: setup at SS read -0.7 ps at
``u_east.east_prob[131]``, fed from tile 8's ``out_prob[3]``, the endpoint
where release 1.0 had shown the largest gap. The swap had taken that path
down to the band, and the gap there had grown from 21.4 to 24.3 ps; hold
read up to 16.9 ps above sign-off, at registers with over 200 ps of hold
slack. The bands are 27 and 17 ps. Why the sign-off reads this one path so
much slower than the flow's SPEF does was not analysed.

Results
-------

.. figure-source: build/tile/flow/results/asap7/smx_tile/leakage/vt_swap.rpt and build/top-flow/orfs/results/asap7/palmas_smx/leakage/vt_swap.rpt of the release 1.1 run

.. list-table:: The swap
   :header-rows: 1

   * - Level
     - Candidates
     - Swapped
     - Refused for setup, for hold
     - Kept as named
     - Time
   * - ``smx_tile``
     - 12,631 LVT cells
     - 7,060
     - 5,566, 5
     - 3 ``dont_touch`` port buffers
     - 110 s
   * - ``palmas_smx``
     - 5,725 LVT cells
     - 5,129
     - 449, 147
     - 83 ``dont_touch`` port buffers
     - 17 s

No swap left a setup or hold miss and none broke a slew, capacitance or
fanout limit, so no repair (resizing or buffering in place) was needed.
The sign-off command's ``frozen`` check compared each swapped layout with
release 1.0's routed DEF, keeping ports, pins, pin order, outline,
placement, the clock tree, logic and every routing and via layer, and
passed at both levels (27 of 27 items each). It reports cells resized
7,060 in the tile and 5,129 at the top, and 0 cells added,
removed or moved and 0 nets rerouted at both.

.. figure-source: build/signoff/smx_tile_leakage/report.json, build/signoff/palmas_smx_leakage/report.json, build/signoff/*/report.json of release 1.0 (runs/signoff.csv), the flows' 6_final_timing.rpt, and the own checks' logs (flat timing, idle power, leakage) of both runs

.. list-table:: Before and after, per level
   :header-rows: 1

   * - Figure
     - Tile, release 1.0
     - Tile, release 1.1
     - Top, release 1.0
     - Top, release 1.1
   * - LVT / RVT / SLVT logic cells
     - 12,634 / 12,989 / 0
     - 5,574 / 20,049 / 0
     - 5,808 / 24,003 / 0
     - 679 / 29,132 / 0
   * - Leakage at TT, sign-off power check (mW)
     - 0.01419
     - 0.00836 (-41.0%)
     - 0.01068 (the spine's own cells)
     - 0.00532 (-50.2%)
   * - Leakage at TT, own check (uW)
     - 13.64
     - 8.04 (-41.0%)
     - block 228.8
     - block 133.9 (-41.5%)
   * - Leakage at SS, 0.63 V, 100 C, own check (uW)
     - 140.7
     - 88.3 (-37.2%)
     - block 2,375
     - block 1,485 (-37.5%)
   * - Total power at TT, sign-off (mW)
     - 6.746
     - 6.664
     - 121.44 (block)
     - 120.07 (block)
   * - Idle over full load, own check
     - 1.80%
     - 1.75%
     - block 4.44%, spine 28.39%
     - block 4.42%, spine 28.48%
   * - Setup at SS, sign-off
     - +20.6 ps
     - +17.4 ps
     - +39.1 ps
     - +16.3 ps
   * - Hold at FF, sign-off
     - +10.3 ps
     - +10.7 ps
     - +4.7 ps
     - +6.8 ps
   * - Setup and hold, flow's final report
     - +13.6, +10.6 ps
     - +13.0, +10.8 ps
     - +33.8, +5.5 ps
     - +22.1, +5.5 ps
   * - Flat timing, setup at SS (inside tiles, spine, spine to tile, tile
       to spine)
     - +10.7, +36.8, +127.5, +81.0 ps
     - +4.6, +18.5, +28.6, +27.7 ps
     -
     -
   * - Flat timing, hold at FF (same classes)
     - +10.6, +5.5, +54.4, +17.1 ps
     - +10.8, +5.5, +54.4, +16.9 ps
     -
     -
   * - Static IR drop, sign-off
     - 0.21%
     - 0.21%
     - 2.36%
     - 2.35%

The block's leakage at TT by the sign-off's own figures, the spine's cells
and sixteen tiles, fell from 0.2377 to 0.1391 mW (-41.5%). The own check
reads the whole workload dump of the gate-level run on each level's
netlists, which the sign-off's power check does not share, so its figures
differ from the sign-off's by a few percent; both give the same cuts to
within one point.

Where the LVT cells stayed
--------------------------

.. figure-source: build/tile/flow/results/asap7/smx_tile/leakage/lvt_kept.rpt and build/top-flow/orfs/results/asap7/palmas_smx/leakage/lvt_kept.rpt of the release 1.1 run

The cells that the guard band kept at LVT sit on the tile's arithmetic,
grouped here by the register group that ends the worst setup path through
each (both lanes together), every group's least slack within 1 ps of the
13 ps band:

.. list-table:: Tile, largest groups (5,574 cells in all)
   :header-rows: 1

   * - Endpoint group
     - Cells
     - Where (um, in the 47.1 x 130.7 um tile)
   * - ``u_tanh.s04_product_c`` and ``s04_product_a``, the tanh products
     - 720 and 667
     - x 5 to 46, y 4 to 30
   * - ``u_tanh.u_reciprocal.s08_reciprocal_product`` and
       ``s07_newton_product``
     - 558 and 310
     - x 2 to 46, y 29 to 44
   * - ``u_row_sum.sum_product``
     - 491
     - x 3 to 43, y 70 to 122
   * - ``u_rescale.s17_rescale_value`` and ``s15_rescale_product``
     - 422 and 211
     - x 5 to 46, y 54 to 82
   * - ``u_tanh.s09_quotient_low`` and ``s09_quotient_high``
     - 337 and 329
     - x 8 to 46, y 29 to 60
   * - ``u_scale_convert.s01_product``
     - 299
     - x 1 to 29, y 1 to 16
   * - ``u_cap_round.s11_cap_product``
     - 205
     - x 2 to 30, y 46 to 55

By type, the refused cells were mostly full adders (1,354), inverters
(834), ``AO21`` (325), ``OR2`` (321) and ``AND2`` (318), with 171
registers. At the top, 679 LVT cells stayed: 231 on the paths into the west
capture registers (``u_west.capture_data``, from the score inputs), 201 on
the ``stat_data`` outputs and 46 on the east staging, along the spine.

What limits the figures
-----------------------

Every target of the ECO is met. The tile's leakage cut (41.0% at TT at
sign-off, 40% needed) is held by its critical paths: the multiplier and
divider products of the tanh and the reciprocal, whose full adders and
inverters take most of the remaining LVT leakage, and by the 13 ps setup
band, which the multi-input switching seen in flat timing set. Registers,
clock gates and the clock tree were not the limit: the tree was kept by
rule, and 86 of the tile's 257 LVT registers were swapped.
