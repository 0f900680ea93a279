Hold buffers at the top
=======================

Hold repair left 3,051 buffers in the spine of the clean sign-off run at
commit ``61be974``, against 21,977 synthesized cells. This record finds
where they came from, at FF, and what was changed.

Where the buffers were
----------------------

Each hold buffer was traced back through buffers to the first cell that
drives it, on the routed database of that run (a script of the router's
database commands, run by hand, not committed). The last column is the
layout with the clock tree options of ``runs/clock_tree.rst``:

.. list-table::
   :header-rows: 1

   * - Driven from
     - Clean run ``61be974``
     - After (gates and repair change)
     - With the tree change
   * - input ports (score stream, APB, scan)
     - 1,177
     - 1,899
     - 1,891
   * - enable multiplexers of spine registers (``AO32``)
     - 1,047
     - 0 (the gates replaced the multiplexers)
     - 0
   * - other logic of the spine
     - 87
     - 134
     - 268
   * - spine flops (scan and data paths inside the spine)
     - 349
     - 750
     - 576
   * - a tile's ``scan_out``
     - 239 (7.5 a chain)
     - 8
     - 23
   * - a tile's ``out_prob`` and ``out_stat`` pins
     - 152
     - 0
     - 0
   * - total
     - 3,051
     - 2,791
     - 2,758

The tile-to-spine arrival at FF
-------------------------------

The suspect was a large arrival difference at FF between a tile's last
scan flop and the spine flop after it. Timed at FF with the routed SPEF and
the tile's FF view (clean run, ``g_tile[0].u_tile/scan_out[0]`` to
``u_west.capture_data[45]``):

.. list-table::
   :header-rows: 1

   * - Point
     - Time at FF
   * - tile clock pin, after the top's tree
     - 151.5 ps
   * - ``scan_out[0]`` from the view (tile tree, clock to output)
     - 361.1 ps (arc 209.6 ps)
   * - spine flop's clock pin
     - 359.5 ps
   * - required (uncertainty 10, pessimism removed -17.3, hold 9.3)
     - 361.4 ps

Without its seven hold buffers the path would have met hold by about 2 ps
at the extracted layout, so the view's clock arrival and the top tree's
balance to the tile's clock pin were right; a lock-up latch was not needed.
The same path had +27.9 ps at the tree with placement estimates, and +3 ps
with global-route estimates (the estimate made the spine's clock 40 ps
later at FF than extraction does, 391 against 348 ps mean). The buffers
came at global route, from the repair itself: its table in ``5_1_grt.log``
reached a worst hold slack of +10.8 ps, above the 10 ps margin, after
iteration 7 with 614 buffers, and then went on to 1,697 with the slack and
the count of failing ends unchanged. The router's repair keeps extra hold
slack in hand at ends that already meet the margin unless it is told not
to (``tools/README.rst``).

Change
------

The top's repair after the tree and after global route now pads only the
ends that miss the hold margin. The option is the router's own, so it is
set in the tools' make include and passed to the hooks as
``REPAIR_TIMING_ARGS``. The tile's flow is unchanged: its global-route
repair added 216 buffers from a worst slack of +8.2 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run ``61be974``
     - After (gates and repair change)
     - With the tree change
   * - Hold buffers added after the tree
     - 1,615 for 1,470 ends
     - 2,774 for 1,934 ends
     - 2,461
   * - Hold buffers added after global route
     - 1,697 for 133 ends
     - 168 for 161 ends
     - 297
   * - Hold buffers in the routed spine
     - 3,051
     - 2,791
     - 2,758
   * - Worst hold at FF, flow final
     - +4.9 ps, ``score_data[27]`` to ``u_west.skid_data[1051]``
     - +5.9 ps
     - +5.5 ps
   * - Worst hold at FF, sign-off
     - +2.0 ps (layout of the grid fix, ``cb19132``)
     - not run on this layout
     - +4.7 ps (``--only clocks,slack,electrical``)

More buffers come after the tree now, because the clock gates took out the
enable multiplexers that had delayed the inputs, and the gated capture
registers of the score inputs sit one cell deeper in the tree. A score input
needs about 65 ps at FF: its minimum budget is 0 ps from a reference
register at the mean clock arrival (the specification's), the early and
late derates of 5% on some 350 ps of tree count in full because an input
shares no credited clock path with its capture register, and the hold
uncertainty (10 ps) and the flow's margin (10 ps) come on top. The port
buffers, 1,899 of them, are that cost. A shallower tree for the west
registers would cut it; that was not tried.
