The 1250 grade from layout to recovery
======================================

After the RTL change of the trial (``runs/grade_1250_trial.rst``), the
grade was laid out to GDS at both levels, and its layouts were then held
to release 1.1's outline and pins, given the grid change of
``runs/grade_1250_grid.rst``, and taken through the leakage recovery. All
runs are in the run table; this note gives the decisions between them.

Outline and pins
----------------

The tile's flow derives the outline from the cell area. Synthesized at
800 ps the tile has 6.6% more cells, so the first layout came out at
47.952 x 133.38 um, and the top built on it at 398.7 x 304.3 um. Its global
route failed with 11 gcell edges over capacity near the west edge, where
1,238 nets cross between tiles 0 and 8. The grade is a drop-in, so the flow
now holds the released outline (``TILE_OUTLINE``), and the top's die came
back to 391.824 x 298.890 um. The cells fill 59.8% of the tile's core
against 58.5%.

The pin placer then put the tile's pins by the new netlist's pull, and the
tile's ``[frozen]`` check against release 1.1's routed DEF failed on 165
pins (``cfg_cap[0]``, for one, 4.7 um to the west). Both levels now place
every signal pin where release 1.1's committed LEF has it
(``flow/scripts/pins_from_lef.tcl``, ``PIN_LEF``). Placed by centre and
size, the top's east pins of odd width came out 1 nm past the die edge and
failed the top's ``[frozen]`` check on 776 pins, so the script writes the
LEF's rectangles into the database as they are.

Leakage recovery
----------------

The layout's repair uses SLVT where it needs speed, so the grade's
recovery takes two passes of ``flow/eco/vt_swap.tcl`` a level: SLVT to LVT,
then LVT to RVT, each with the grade's guard bands. The bands come from an
endpoint comparison of the swap's timer with sign-off timing runs of the
same routed layouts (``make grade-1250-guard-bands``), and for the tile
also with flat timing:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup: timer over sign-off, at most
     - Hold: timer over sign-off, at most
     - Bands (setup, hold)
   * - Tile
     - 1.6 ps (3.2 ps on the first layout); 0.4 ps over flat timing
     - 10.3 ps
     - 4 ps, 11 ps
   * - Top
     - 5.9 ps, with the correlation allowance of
       ``runs/grade_1250_correlation.rst``
     - 17.8 ps
     - 9 ps, 18 ps

.. list-table:: Cells by flavour (the swap's reports)
   :header-rows: 1

   * - Level
     - Routed
     - After SLVT to LVT
     - After LVT to RVT
   * - Tile
     - RVT 11,696, LVT 9,053, SLVT 5,211
     - LVT 12,820, SLVT 1,444 (3,767 swapped)
     - RVT 16,562, LVT 7,954 (4,866 swapped)
   * - Top's own cells
     - RVT 22,105, LVT 3,159, SLVT 4,029
     - LVT 6,965, SLVT 223 (3,806 swapped)
     - RVT 26,576, LVT 2,494 (4,471 swapped)

No swap broke an electrical limit. The tile's clock gates (534 SLVT ones
from the repair) keep their cells, as in release 1.1.

On the top laid out before the pins' last fix, flat timing after the swap
read -6.4 ps inside the spine, at ``u_east.stat_data[348]`` to its port,
where the swap's timer read +0.4 ps. The path was already there before the
swap (flat timing -6.9 ps on that routed layout). A repair step after the
swap (``flow/eco/vt_repair.tcl``) makes the cells on the worst path of every
endpoint under 10 ps their faster twins, where the endpoint gains and hold
keeps its band. On that layout it swapped 142 cells and flat timing then
passed (+3.2 ps inside the spine). On the final top it swapped 121 cells
and took the swap's timer from -7.7 ps to +10.0 ps, with hold at 8.9 ps.
The top's final mix is RVT 26,496, LVT 2,533 and SLVT 264 (0.9%).

The flow's final reports of the recovered layouts time with the flow's
own SDC, which differs from the sign-off's in two ways, so they read lower
than the sign-off: ``scan_en`` stays free at the core period, and the
swaps slowed its buffer tree to the clock gates' test enables (the sign-off
holds ``scan_en`` in the functional mode and shifts at 10 ns); and the
reference pin of the port budgets is fixed in the written SDC where the
sign-off takes the registers' mean arrival again. The tile's report reads
+2.7 ps where the sign-off reads +7.5 ps.

Results
-------

Sign-off of the tile on the recovered layout (``signoff run
signoff/smx_tile_1250.toml --record``, 21 minutes): **SIGNOFF PASS**, 28
checks passed, with setup +7.5 ps at SS and hold +8.3 ps at FF, static
drop 0.27%, power 7.83 mW and leakage 0.0336 mW at TT. The mutant check
passes with the tile-pin testbench (27 of 30, ``runs/tile_mutants_1250.rst``);
by the locked testbench alone, which is what a ``--release`` run counts,
it is 25 of 30.

Sign-off of the top on the recovered layout (``--record``, 52 minutes):
27 checks passed, with setup +4.9 ps at SS and hold +7.6 ps at FF, and 29
of 30 mutants. Power, IR and levels failed in that run only because the
tile's run beside it had emptied the tile's report folder; run again with
the report in place they passed (drop 1.23%, block power 140.57 mW,
``runs/signoff.rst``). Our own checks on the recovered layouts all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, setup at SS (inside tiles, spine, spine to tile, tile to spine)
     - +4.0, +8.9, +10.2, +10.4 ps
   * - Flat timing, hold at FF
     - +8.1, +8.9, +54.9, +16.9 ps
   * - SLVT share
     - tile 5.56%, top 0.90%, block 5.26% (limit 25%)
   * - Idle power over full load
     - block 5.37% (11.2 of 209.3 mW), tile 2.65%, top's own cells 30.3%
   * - Utilization
     - tile 62.7%, spine rows 65.3%, channels and aspect as release 1.1
   * - Scan shift
     - 33 chains at the top (3,720 shifts) and 2 in the tile
   * - Slices
     - 1,580 of 1,580 at 0.000 um, placed, routed and recovered

Each fault run of these checks failed as it must, and the reset simulation
of the grade's RTL passed with its fault run.

Release 1.6: the top's recovery on the extracted wires
------------------------------------------------------

Release 1.5's top, laid out again on the mended netlist, read -12.2 ps of
flat setup at SS inside the spine (``u_west.skid_data[1740]`` to
``scan_out[2]``). This recovery had read the top's SDCs before the
extracted wires, so its port budgets counted from another reference
register than the flat check's, and it took that path's buffers to RVT on
17.5 ps of slack that the wires did not hold (-19.1 ps on them). From
release 1.6 the top's swap and its setup repair read the SDCs again on the
wires (``ECO_TOP_SDC_ON_WIRES``) and the chain behind each output port
keeps its cells (``ECO_TOP_KEEP_PORT_CHAINS``), as the low-power build's
sizing does; the tile's recovery is unchanged. Flat setup at SS then reads
+4.0, +8.6, +10.0 and +11.6 ps, and the top's SLVT share is 3.69%
(``runs/release_1_6.rst``).
