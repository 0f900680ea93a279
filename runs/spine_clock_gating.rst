Clock gates in the spine
========================

Requirement 2 asks for clock gating throughout. The tiles had it from the
start: synthesis turns each load enable into a gate (``ICGx1_ASAP7_75t_R``),
and the scan swap ties each gate's test enable to ``scan_en``. The top's
synthesis barred every gate cell, so the spine's 6,620 flops ran on the free
clock, and the top's own cells idled at 48% of their full-load power
(``runs/own_checks.rst``, routed layout of the grid fix at commit
``cb19132``). The RTL is unchanged: this is a synthesis setting.

Change
------

* Synthesis of the top infers one gate for each load enable, with the same
  cell as the tile, and writes its stages and hints beside the netlist for
  the equivalence checker.
* The scan swap ties each gate's test enable to ``scan_en``, as in the tile.
  The stitch script now counts the gates' test enables among the loads of
  ``scan_en`` and puts them on its buffer tree; before, it stopped with
  ``scan_en drives 6637 pins besides the scan enables``.
* The gates' enables are timed from placement on: the flow times and repairs
  the gating checks with the rest, and the setup slack after placement and
  after the tree includes them.
* The outline stays frozen. With the enable multiplexers gone, the netlist
  alone asks for 15.120 um of spine rows where the outline has 17.550 um,
  and the first layout came out 2.43 um shorter (die 391.824 x 296.460 um),
  which the utilization check failed. The floorplan now takes the frozen
  rows from ``SPINE_ROWS_UM`` in the flow's settings and reports what the
  netlist alone would ask for.

Figures
-------

Before: the clean sign-off run at commit ``61be974`` (synthesis, flow
reports) and the own checks on the routed layout of the grid fix at commit
``cb19132``. After: the layout from synthesis to GDS of the working tree
committed as ``290aeac`` (``make top-finish TILE_STAGE=6_final`` on the
routed tile, with the hold repair change of ``runs/hold_repair.rst``), and
the own checks on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Spine flops (synthesis)
     - 6,620
     - 6,620
   * - Clock gates (synthesis)
     - 0
     - 1,090 for 6,484 register bits; 12 bits in small sets and 83 with a
       late or untimed enable stay free
   * - Spine instances (synthesis)
     - 21,977
     - 15,422
   * - Spine row utilization (placed)
     - 62.6%
     - 54.4% (65 rows, 3,740.7 of 6,876.5 um2; target 56%, from 54%)
   * - Setup at SS, flow (tree / global route / final)
     - +19.5 / +10.1 / +17.2 ps
     - +2.4 / +30.1 / +40.6 ps
   * - Clock insertion at SS, flow final
     - 602.9 ps mean, skew 23.3 ps
     - 564.4 ps mean, skew 63.6 ps over the registers
   * - Idle over busy power, top's own cells
     - 48.02%
     - 27.15% (5.299 of 19.514 mW at TT)
   * - Idle over busy power, block
     - 7.39%
     - 4.25% (8.592 of 202.003 mW at TT)
   * - Scan shift through all 33 chains (routed netlist)
     - pass
     - pass, 3,720 shifts
   * - Flat timing, worst setup at SS / hold at FF (routed)
     - +10.7 / +10.5 ps
     - +10.7 ps (inside tiles) / +7.2 ps (inside the spine)

The skew over all registers grew, because a gated branch ends one cell
deeper than a free one and the tree builder balances them coarsely. The
port registers stay within the sign-off command's window: ``signoff run
--only clocks,slack,electrical`` on the first gated layout passed (clocks
16 of 16, slack 36 of 36, electrical 13 of 13).

Hold at the west inputs
-----------------------

The gates moved hold repair from the enable multiplexers to the inputs. A
score input has a minimum budget of 0 ps (the specification's) from a
reference register at the mean clock arrival. At FF the capture register
of ``score_data[27]`` is clocked at 379.3 ps (late derate), the reference at
327.5 ps (early derate, no common path is credited to an input), so the
input needs about 65 ps of delay: the 5% derates on some 350 ps of tree,
the gate's cell and the hold uncertainty and margin. The spine's hold
buffers at the ports are counted in ``runs/hold_repair.rst``.
