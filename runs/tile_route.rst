Tile clock tree, routing and GDS
================================

The placed tile of `tile_place <tile_place.rst>`_ (two lanes, 58.5% of the
core) was taken through the clock tree, global and detailed routing, fill
and GDS by ``make finish-tile``, with eight threads from the clock tree on.
From the tree on, the flow times and repairs at SS and FF together. The
figures below are those of the stage reports (``4_cts_timing.rpt``,
``5_1_grt_timing.rpt`` and ``6_final_timing.rpt``), whose lines begin with
the corner's name.

Settings
--------

- Tree held to 35 ps of skew (under the 45 ps that the port budgets leave
  around the mean arrival), clock wires priced as M5, sink clustering on.
- The root clock gates stand in a row just above the clock pin, each with
  its enable flop in the row above, placed by ``pre_cts.tcl`` before the
  tree is built. Inputs that drive logic get a port buffer back there.
- After the tree the SDC is read again with the clock tree marked as built,
  so that the port budgets count from the mean arrival, and the scan enable
  is left free so that shift paths get hold repair too.
- Hold margin 10 ps, setup margin 0. Detailed routing starts only from a
  global route whose worst setup slack at SS is above -18 ps (2% of the
  period). The gate does not judge overflow; the router's log gives it, and
  the tile's global routes have shown none. The technology LEF has no
  antenna rules.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Insertion SS, mean (ps)
     - Skew SS (ps)
     - Cells
   * - clock tree
     - +20.7
     - +16.9
     - +201.5
     - +10.0
     - 324.7
     - 13.4
     - 25,407
   * - global route
     - +9.7
     - +21.3
     - +204.3
     - +10.5
     - 330.9
     - 21.4
     - 25,623
   * - final, extracted
     - +13.6
     - +24.4
     - +213.4
     - +10.6
     - 313.0
     - 17.6
     - 25,623

No path fails at either corner at any stage, and the detailed route ended
with no violation. The cell count holds taps, end caps and fill out; RVT
12,989 and LVT 12,634, SLVT none, because repair never needed it. Cell
area is 3,727 um2, 63% of the core, against 58.5% after placement: the
tree, the hold buffers and the port buffers took the rest.

Sign-off
--------

``signoff run signoff/smx_tile.toml`` on this layout: 25 checks passed
(among them slack, corners, electrical, clocks, drc, lvs, routing, power, ir,
gatesim, equiv, coverage and crossings). Two did not:

- mutants: open, 22 of 30 caught (26 needed), the row in ``signoff/pending``;
- record: the run had no row in ``runs/signoff.csv`` yet, which a run with
  ``--record`` writes.

Excerpt of the figures line::

    synth_cells=22601 die_area_um2=6153.5 core_area_um2=5962.6 cell_area_um2=3692.4
    wire_length_um=1.0874e+05 power_mw=6.7463 period_ns=0.909
    setup_slack_ns=0.020612 hold_slack_ns=0.010337 timed_endpoints=14408

The sign-off command's own extraction gives +20.6 ps setup and +10.3 ps
hold, within 7 ps of the flow's final report. Its IR check fed the grid over
the 24 M6 pin shapes of each supply, as the top does.
