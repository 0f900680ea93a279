Palmas-SMX floorplan
====================

Pictures
--------

The routed top level (``make top-picture-final``) and the routed tile
(``make tile-picture-final``) of the release 1.0 run (commit ``0d08d06``),
each drawn by OpenROAD from its final DEF with the supply nets hidden. The
top shows the tiles as abstracts. Release 1.1's leakage ECO moved no cell
and changed no wire (the sign-off's frozen check, ``runs/release_1_1.rst``),
so the floorplan, placement and routing figures of this note, all from
the release 1.0 run, stand for release 1.1 too; its timing figures are
release 1.0's, with release 1.1's given where they differ.

.. image:: images/palmas_smx_routed.png
   :width: 60%
   :alt: Routed top level, 391.824 x 298.890 um

.. image:: images/smx_tile_routed.png
   :width: 15%
   :alt: Routed tile, 47.088 x 130.680 um

Top level
---------

The top places its sixteen tiles in two rows of eight on either side of a
spine that runs east to west through the middle of the die. Tiles 0 to 7 sit
north of the spine, west to east, in orientation R0, and tiles 8 to 15 sit
south of it in MX, so every tile's pin edge faces the spine. Tile 7, whose
frame bits the east stage reads, is at the east end. The spine holds the
top's cell rows with a routing channel above and below them.

The score stream enters on the west edge and the probability and statistics
streams leave on the east edge, both within the spine's height. APB,
``pclk``, ``presetn`` and the scan ports enter on the north edge and reach
the spine on M7 over the middle tiles. The top routes signals on M2 to M7,
and M8 and M9 carry power only.

The floorplan scripts are in ``flow/palmas_smx``. ``spine.tcl`` derives every
size below from the synthesized netlist and the tile's abstract when the
floorplan step starts, except the height of the rows, which is frozen. The
later steps read its result, so that repair between the steps cannot move
the outline. The figures in this section are from the release 1.0 run
(``make signoff`` on commit ``0d08d06``, ``runs/release_1_0.rst``) unless
they name another run.

Derivation
~~~~~~~~~~

We size the spine first, and the die follows from the tile outline.

* Columns. Tile origins lie on a 0.432 um grid, the least common multiple
  of the site width and the M3 and M5 pitches, so the tile's pins meet the
  top's tracks in either orientation. A plain channel of at least 2 um then
  gives a column pitch of 49.248 um for a 47.088 um tile, with 2.160 um
  between tiles, and a die 7 x 49.248 + 47.088 = 391.824 um wide.
* Rows. The rows hold the top's cells at the starting utilization of 56%.
  The area counts the scan flops that replace the plain flops right after
  the floorplan. The outline was frozen at the RTL freeze, before the
  release, when 3,816.2 um2 of cells with scan gave 17.55 um of rows (65
  rows of 0.27 um) filled to 55.5% (``runs/rtl_freeze.rst``). Since the
  spine's clock gates replaced its enable multiplexers
  (``runs/spine_clock_gating.rst``), the netlist alone asks for 15.12 um of
  rows. The flow's setting ``SPINE_ROWS_UM`` keeps the frozen 17.55 um. In
  the release 1.0 run the top's cells take 3,280.9 um2 with scan (482.6 um2
  of it for scan), which fills the frozen rows to 47.7% at the floorplan
  and to 54.4% after placement.
* Bus width. The widest section is at the west end: 32 score bits per lane
  for each tile, and 42 bits that every tile reads (control word, SCALE, CAP,
  stall and reset). At each column the score bus drops 64 bits per lane and
  the outputs add 2 x (24 bits per lane + 6 flags), so the bus narrows
  toward the east. At two lanes the west end carries 1,024 + 42 = 1,066 bits.
* Channels. The buses run east on M4 and M6 (0.048 and 0.064 um pitch, 36.5
  tracks per um of height together) over the rows and in the channels above
  and below them. At two lanes the channels also use M2 (0.036 um pitch),
  which gives them 64.2 tracks per um. Each channel is sized so that the
  bus would take half of the spine's horizontal tracks, rows included, in
  whole rows and at most 10 um. At two lanes half would need more than
  10 um, so the channels stop at 9.99 um (37 rows).
* Bus share. The script then takes the bus's share of the spine's
  horizontal tracks and fails above 60%, which keeps room for the rows' own
  logic and for the drops into the tile pins. The share is taken over the
  rows that the netlist alone asks for, not the frozen ones. In the release
  1.0 run the 1,066 bits take 58.1% of the tracks of a spine with 15.12 um
  of rows.
* Edges. The spine must also hold the west and east stream pins, one to a
  track on M4 and M6, and the rows would grow if it did not. The 1,028 west
  pins need 28.2 um, well inside the 37.53 um spine.

.. figure-source: build/top-flow/orfs/logs/asap7/palmas_smx/base/2_1_floorplan.log, lines "spine:"

.. list-table:: Spine at two lanes (release 1.0 run, commit ``0d08d06``, ``spine:`` lines of the top's floorplan step)
   :header-rows: 1

   * - Figure
     - Value
   * - Top cell area with scan
     - 3,280.9 um2 (482.6 um2 of scan)
   * - Tile pins by kind
     - score 64, outputs 48, flags 6, control 42
   * - Widest bus
     - 1,066 bits
   * - Rows
     - 17.55 um frozen (``SPINE_ROWS_UM``), 47.7% utilization; the netlist
       alone asks for 15.12 um
   * - Channels
     - 9.99 um each, on M2, M4 and M6
   * - Spine
     - 37.53 um
   * - Bus share of the horizontal tracks
     - 58.1%, over 15.12 um of rows
   * - Die
     - 391.824 x 298.890 um, aspect 1.311

The script derives the spine at one lane as well, from the same area scaled
by the plan's instance estimates (15,000 against 20,000). In the release
1.0 run that line gives 30.78 um, and it only matters if the package goes
back to one lane.

The die comes out at an aspect of 1.311 for a tile of 47.088 x 130.680 um.
A tile 131.937 um tall at the same width would give exactly 1.3.

.. list-table:: Vertical stack at two lanes (release 1.0 run, commit ``0d08d06``, ``spine:`` lines)
   :header-rows: 1

   * - Region
     - From (um)
     - To (um)
   * - South tiles (MX)
     - 0
     - 130.68
   * - South channel
     - 130.68
     - 140.67
   * - Cell rows
     - 140.67
     - 158.22
   * - North channel
     - 158.22
     - 168.21
   * - North tiles (R0)
     - 168.21
     - 298.89

Channels and rows
~~~~~~~~~~~~~~~~~

Hard placement blockages cover the channels between tiles and both routing
channels of the spine, so that nothing but power is placed there. The tap
step cuts the rows around the tiles with the routing channel's height as its
vertical halo and the tile channel's width as its horizontal one, so rows
and taps remain in the spine alone. In the release 1.0 run, of the 1,107
rows across the die 65 remain, with 130 end caps and 503 taps.

Pins
~~~~

* West: ``clk``, ``rst_n`` and the ``score_`` ports (1,028 pins).
* East: the ``prob_`` and ``stat_`` ports (775 pins).
* North: ``pclk``, ``presetn``, the ``apb_`` ports and the ``scan_`` ports
  (146 pins), on every second M7 track from the middle of the die eastward.
  Each pin keeps ten tracks from the edge of an M7 strap, since the straps
  end just below the die's edge and a pin's wire must run straight down its
  own track over the north tile.

West and east pins are restricted to the spine's height (130.68 to
168.21 um) and may use every M4 and M6 track there. The score pins take
about three tracks in four, so cells are kept 1 um inside the west and east
edges in the spine's rows, where the pins' wires fan out. The pin placer
keeps off edges that a macro touches, so the north pins are placed by the
script.

Power
~~~~~

* The rows have M1 and M2 rails, joined by vias straight up to M7, so that
  no strap crosses the spine's M4 and M6 tracks.
* M7 straps of 0.544 um come in four VDD and VSS pairs per tile column
  (pitch 12.312 um, a quarter of the column pitch), starting 2 um into the
  column, so no strap straddles a tile's edge. Over each tile a VDD or VSS
  strap runs every 6.156 um, and they land on the tiles' M6 pins.
* M8 and M9 straps of 1.6 um follow the same pitch over the whole die.
* The M6 to M7 and M8 to M9 cuts are spaced 0.078 and 0.114 um apart, which
  the kit's rules need and the grid generator's defaults do not give.
* The outermost straps stand 2 um inside the west and east edges. Their via
  stacks down to the spine's rails are taken off (``pdn_edges.tcl``), so
  that they do not cut the stream pins' tracks next to the pins. The rails
  take their supply from the other straps.
* In the 1250 grade and the low-power build, each end of the spine gets a
  strap of the net whose rails would otherwise run 14.3 um to the edge
  from its first stack, 5 um from the die edge with its stack from M2 to
  M9 (``PDN_END_STACK``, ``flow/scripts/pdn_end_stacks.tcl``). The rows'
  ends hold the clock root buffer and the score inputs' buffers, whose
  current made the west end the worst point of the drop
  (``runs/grade_1250_grid.rst``). The low-power build adds them to the
  1100 grade's placed top before its global route. The 1100 grade's grid
  has none: in a trial with them, the net from a clock gate to the buffer
  of six west skid registers was routed 32 um for 4 um between the cells,
  which put those registers 60.8 ps after the mean arrival at the
  sign-off, over the 45.45 ps allowed; why the router went round was not
  traced.

For the static drop, the supplies are fed at the chip's bumps: a 25 um
checkerboard of 16 um pads centred on the die, VDD and VSS alternating, so
that each supply has a bump every 50 um, staggered against the other. Each
M9 strap of a bump's supply under its pad is a feed point.
``flow/palmas_smx/bumps.tcl`` (``make top-bumps``) writes the list to
``flow/palmas_smx/power_sources.toml`` from the floorplan.

Placement
~~~~~~~~~

Placement is timing driven at the slow corner (SS, 0.63 V, 100 C) with LVT
and RVT cells, ideal clocks and wires estimated from placement. The tiles
are timed through the Liberty view that ``make top-views`` writes from the
placed tile, or from the routed tile with its extracted parasitics when
``TILE_STAGE=6_final`` is given, as in the sign-off run.

.. figure-source: build/top-flow/orfs/logs/asap7/palmas_smx/base/2_1_floorplan.log (instances in the netlist), 2_3_floorplan_tapcell.log, 3_3_place_gp.log (port buffers), 3_4_place_resized.log (instance count), 3_5_place_dp.log (movable area); build/top-flow/orfs/reports/asap7/palmas_smx/base/3_detailed_place.rpt (slack); build/top-flow/synth/synth.log (cells and registers)

.. list-table:: Placement at two lanes (release 1.0 run, commit ``0d08d06``, on the routed tile's views)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 15,422 (6,620 registers), the 16 tiles included
   * - Instances after placement
     - 21,441, with 16 tiles, 633 taps and end caps, and 1,927 port buffers
       (1,086 in, 841 out)
   * - Cell area in the rows after placement
     - 3,740.7 um2, 54.4% of the rows
   * - Worst setup slack, ``clk``
     - +95.0 ps
   * - Worst setup slack, ``pclk``
     - +4,216.2 ps
   * - Total negative slack
     - 0 ps
   * - Worst register-to-register path, ``clk``
     - +115.0 ps, from the spine into a tile (``u_west.capture_valid`` to
       ``g_tile[15].u_tile/in_valid``)

The worst functional path runs from ``prob_ready``, 410 ps into the cycle,
into the fill count of the east stage's probability FIFO
(``u_east.u_prob_fifo.store_count``). In the placement experiment of
``runs/top_place.rst``, which predates the release, the west capture register
still loaded on ``score_valid`` itself, which fanned the pin out to over a
thousand capture enables and placed at -34.7 ps. It now loads on the
``score_ready`` flop, which gave +45.4 ps in that experiment.

The top's own flops are swapped to scan flops after the floorplan and
stitched after the first global placement (``scan_stitch.tcl``). The
``clk`` flops are cut by x into 32 strips, one for each tile chain input,
and chain ``2t + c`` runs from ``scan_in[2t+c]`` through chain ``c`` of tile
``t`` and then through its strip to ``scan_out[2t+c]``. The tiles' scan
inputs stay on their ports as synthesis left them. In the release 1.0 run
the stitch puts 201 or 202 of the 6,435 ``clk`` flops behind each tile
chain, and the 185 ``pclk`` flops form chain 32. The clock tree is
described in ``runs/clock_tree.rst``, and the routed top of the release in
``runs/release_1_0.rst``.

Repeaters on the long nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power build's top places repeaters on its long nets by a rule
before the global route (``flow/palmas_smx_power/repeaters.tcl``), where
release 1.1's layout left them to the placement's repair and the global
route's repair. The nets are found by their pins. They are the nets from
the spine into the tiles' ``in_score`` and ``stall_in`` pins, traced back
through buffers to the first other driver (the west stage's score outputs,
the stall register's inverter), and the nets from every tile output to
the east stage. Their old buffers are taken out and the rule's repeaters
put in. A tree with more than four loads in the spine is a fan-out tree
and keeps its buffers, which leaves alone tile 7's valid flags, whose
nets reach 44 and 87 clock-gate enables of the east stage.

We derive the rule from the technology's wire RC and the buffers' Liberty
tables at SS. The buses run east on M4 and M6, with M2 in the channels,
and drop to the tiles' M5 pins. In release 1.4's routed low-power top the
score nets into the tiles lay 35% on M4, 30% on M6, 13% on M2 and 22% on
M3, M5 and M7, so we take M4 and M6 in equal parts.

.. list-table:: Wire RC (``$FLOW_HOME/platforms/asap7/setRC.tcl``; pitch from the technology LEF)
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - r (ohm/um)
     - c (fF/um)
     - Optimum spacing (um)
     - Optimum size (x BUFx2)
   * - M2
     - horizontal
     - 0.036
     - 46.2
     - 0.185
     - 84
     - 4.7
   * - M4
     - horizontal
     - 0.048
     - 20.3
     - 0.189
     - 126
     - 7.2
   * - M5
     - vertical
     - 0.048
     - 19.3
     - 0.172
     - 135
     - 7.0
   * - M6
     - horizontal
     - 0.064
     - 11.9
     - 0.176
     - 170
     - 9.1
   * - M4 and M6, equal parts
     - \-
     - \-
     - 16.1
     - 0.183
     - 144
     - 8.0

The optimum is the classic one for a repeated RC line. With a unit
repeater of output resistance R, input capacitance C and intrinsic delay
d, the delay per length is least at a spacing of sqrt(2 (d + RC) / (rc))
and a size of sqrt(Rc / (rC)) units. The unit is ``BUFx2_ASAP7_75t_R`` at
SS, with R = 2.83 kohm and d = 28.9 ps (the delay table's slope and
intercept over load at 20 ps input slew) and C = 0.506 fF.

* Spacing. The 144 um of the M4 and M6 mix rounds to three tile columns
  (3 x 49.248 = 147.744 um, ``REPEATER_SPACING``), so that repeaters of
  neighbouring bits stand at the same columns. A repeater is placed where
  the wire has run that far, evenly over the net's length, and never
  further apart.
* Size. The optimum size is about a ``BUFx16f``, but near the optimum the
  delay changes little with size while the repeater's power grows with
  it. We take the smallest cell that meets the wire's share of the port
  budget at 1.2 times the wire's capacitance, which is the sign-off's
  highest reading on such nets (``runs/grade_1250_correlation.rst``). The
  share is the input budget of 500 ps less the 75 ps of clock to output and
  the 21 ps of derate (section `Port budgets`_), 404 ps over the die's
  391.8 um, or 1.03 ps/um.

.. list-table:: Repeaters every 147.744 um at SS (Liberty tables, the stage's own output slew fed back, Elmore delay on the wire; energy at TT)
   :header-rows: 1

   * - Cell (RVT)
     - R (kohm)
     - C (fF)
     - Delay (ps/um)
     - Delay at 1.2 c (ps/um)
     - Slew at 1.2 c (ps)
     - Repeater energy (fJ/um)
   * - ``BUFx2``
     - 2.83
     - 0.506
     - 1.20
     - 1.38
     - 223
     - 0.0026
   * - ``BUFx3``
     - 1.90
     - 0.588
     - 0.96
     - 1.10
     - 165
     - 0.0036
   * - ``BUFx4``
     - 1.43
     - 0.511
     - 0.99
     - 1.12
     - 142
     - 0.0040
   * - ``BUFx4f``
     - 1.42
     - 0.949
     - 0.85
     - 0.98
     - 141
     - 0.0050
   * - ``BUFx5``
     - 1.15
     - 0.588
     - 0.87
     - 0.98
     - 127
     - 0.0050
   * - ``BUFx6f``
     - 0.96
     - 1.119
     - 0.74
     - 0.84
     - 118
     - 0.0068
   * - ``BUFx12f``
     - 0.49
     - 2.176
     - 0.66
     - 0.74
     - 107
     - 0.0131

``BUFx4f`` is the least energy under 1.03 ps/um (``REPEATER_CELL``), and
its slew stays well inside the library's 320 ps less the repair's 19%. The
wire itself switches 0.045 fJ/um, so the repeaters add about a tenth to
it and the choice of cell moves little of the nets' power.

The driver of each net must carry the first segment like a repeater.
Where it is an inverter or buffer, it becomes the weakest cell of its
family and flavour whose drive resistance (slow corner) is no higher than
the repeater's, so the synthesized ``INVx1`` to ``INVx3`` after the west
stage's score registers become ``INVx4``. Where it is a register or a tile
pin, its first segment is shortened by the ratio of the two drive
resistances, which gives 62 to 77 um from a tile output. A driver with
loads on both sides shares that length between them.

In the trial of this rule (``runs/power_recovery.rst``, section Repeaters
on the spine's long nets) the script took 1,494 placement buffers off
1,797 nets, put in 725 repeaters and resized 1,025 drivers. The
repeaters are named ``wire``, and the power breakdown counts them with the
slew and load repair. Legalizing them moved the mean clock arrival at the
registers on the placement's estimate by less than 0.01 ps, and one
register's by 1.4 ps at most. The tree is release 1.1's, but its routes
are not: in the routed trial the port registers' mean arrival at SS came
16.5 ps earlier than on release 1.4's routed top (561.2 against 577.7 ps),
which is still within 10 ps of release 1.1's 570.0 ps (R15).

The setup that the routed repair keeps in hand (``ROUTED_SETUP_MARGIN``)
covers the sign-off's lower reading of the paths that the repair leaves
near zero. The figures below come from timing runs at SS recorded with
the trial. Read at 1.2 times their capacitance all at once, every net of
more than 8 fF that a cell drives would take up to 35.7 ps from release
1.4's routed low-power top (on ``u_east.prob_taken``). That is a bound far
above what the extraction does, since only about a tenth of those nets read
more at sign-off and the median reads 0.957. With the sign-off's own
extraction of release 1.4's recovered top, the largest loss among the 263
endpoints with less than 50 ps of slack is 6.5 ps (``u_east.prob_taken``,
18.4 ps in the flow, 11.8 ps at sign-off), and the tiles' ``in_valid`` and
``stall_in`` of the far columns lose up to 6.3 and 4.8 ps. The margin is
therefore 7 ps, in place of the 10 ps before.

Tile
----

``smx_tile`` is laid out once and placed sixteen times. Its pins lie on the
bottom edge, which faces the spine in R0 and, through the mirror, in MX as
well. The floorplan scripts are in ``flow/scripts`` and the tile's settings
in ``flow/smx_tile/config.mk``, arranged by stage. ``make place-tile`` runs
synthesis, floorplan and placement, and each stage runs again only when the
content of its inputs changes.

Outline
~~~~~~~

The outline is derived from the measured cell area at the start of the
floorplan step (``floorplan.tcl``). Every flop counts as the scan flop that
replaces it right after the floorplan, so the area is the area with scan.

* The core is the cell area over 58%.
* The die adds a margin of 0.54 um (two rows) on every side of the core.
  This margin is the tile's keep-out: no cell is placed in it.
* Across the top, eight tile columns stand on a pitch of the tile width plus
  a plain channel of at least 2 um, rounded up to the top's 0.432 um column
  grid. Down the top, two tiles and the spine stand one above the other.
* The tile's height is chosen so that this die comes out at 1.3:1 with the
  spine that the top derives (``TOP_SPINE_HEIGHT``, 37.53 um at two lanes).
  The width is then rounded up to the column grid and the core height to an
  even number of rows, which gives the top an aspect of 1.311.

The lane count was set from the first synthesis of the tile, before the
scan swap, at one lane and at two (today ``make synth-tile-lanes1`` and
``make synth-tile``). That run predates the tanh and scan changes and the
release, and is recorded in ``runs/first_synthesis.rst``. The plan asks for
the count nearer 24,000 instances a tile, which is two lanes, and the
package has ``LANES = 2``.

.. list-table:: First synthesis and the lane count (``runs/first_synthesis.rst``, before the release)
   :header-rows: 1

   * - Figure
     - LANES = 1
     - LANES = 2
   * - Instances, clock gates included
     - 11,822
     - 22,884
   * - Flops
     - 1,755
     - 3,254
   * - Clock gates
     - 308
     - 570

.. figure-source: build/tile/synth/count.txt; build/tile/flow/logs/asap7/smx_tile/base/2_1_floorplan.log, lines "Tile outline:"

.. list-table:: Tile outline at two lanes (release 1.0 run, commit ``0d08d06``, synthesis counts and ``Tile outline`` lines)
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after synthesis, clock gates included
     - 22,601
   * - Flops
     - 3,292
   * - Clock gates (5 root gates, the rest inferred)
     - 576
   * - Cell area with scan
     - 3,413.4 um2
   * - Core at 58%
     - 5,885.1 um2
   * - Tile die
     - 47.088 x 130.680 um (core 46.008 x 129.600 um)
   * - Column pitch
     - 49.248 um
   * - Top die
     - 391.824 x 298.890 um
   * - Top die aspect
     - 1.311

The top die predicted here is the one that the top's own derivation gives
(section `Derivation`_).

Pins
~~~~

All signal pins are on M5 at the bottom edge, placed in bus order by the pin
placer within three stretches of the edge. No pin lies within 1 um of a
corner.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Ports, in order from west to east
   * - West, from 1 um to 1 um short of the middle
     - ``in_score``, ``in_valid``, ``in_column``, ``in_mask``,
       ``in_first_block``, ``in_last_block``, ``cfg_scale``, ``cfg_cap``,
       ``rst_in``, ``stall_in``, ``scan_en``, ``scan_in``
   * - Middle, 1 um wide
     - ``clk``
   * - East, from 1 um past the middle to 1 um short of the east corner
     - ``out_prob_valid``, ``out_prob_first``, ``out_prob_last``,
       ``out_prob``, ``out_stat_valid``, ``out_stat_kind``, ``out_stat``,
       ``scan_out``

Pipeline slices
~~~~~~~~~~~~~~~

Each lane's pipeline registers (names with a stage prefix ``sNN_``, in the
lane and its units) are placed by ``slice_place.tcl`` before global
placement and then fixed. A stage takes a column with its bits in name
order, bit 0 nearest the pin edge, and a stage wider than 40 bits takes
several columns side by side. Each lane has its own half of the tile width,
and its columns run across it in bands: west to east in the band by the
pins, back east to west in the next band, and so on outward. The global
placer then puts each stage's logic around its columns. The store, the sums
and the control registers are left to the placer.

.. figure-source: build/tile/flow/logs/asap7/smx_tile/base/3_3_place_gp.log, lines "Slices:"; build/tile/slice_report_place.log and slice_report_routed.log

.. list-table:: Slices at two lanes (release 1.0 run, commit ``0d08d06``)
   :header-rows: 1

   * - Setting or figure
     - Value
   * - Column pitch
     - 4.32 um (5 columns a lane)
   * - Bits in a column
     - 40 at most
   * - Gap below the first band, and between bands
     - 2.16 um (8 rows)
   * - Registers placed
     - 1,580, in 29 columns and 6 bands a lane, up to 79.92 um from the pin
       edge
   * - Tolerance of the slice report
     - 2 um from the slot
   * - Largest distance from the slot, placed and routed tile
     - 0.000 um in every stage of both lanes

Every fixed register keeps its slot in the database. ``slice_report.tcl``
gives each stage's largest distance from the slots on the placed database
(and later on the routed one), and fails if any register lies more than
2 um from its slot. ``make slice-report-tile-fault`` moves one register by
3 um in memory and shows the report failing.

Scan
~~~~

Just after the floorplan, ``scan_swap.tcl`` replaces each flop by its scan
twin (``DFFHQNx1`` by ``SDFHx1``, and so on) under the same name and on the
same nets, and ties its scan enable to ``scan_en``. The clock gates that
synthesis inferred have their test enable tied low, and the script moves
those to ``scan_en`` as well, so that shift opens every gate. In the
release 1.0 run it swaps 3,292 flops of the tile and moves 571 test
enables.

After the first global placement, ``scan_stitch.tcl`` cuts the scan flops by
x into the two chains of ``TILE_SCAN_CHAINS``, west and east. Each chain
runs up the western half of its flops and back down the eastern half in
serpentine bands of 5.4 um, so it starts at ``scan_in`` and ends through a
buffer at ``scan_out``, both on the pin edge. The scan flops store the
complement of their scan input, so every chain inverts at each flop. The
enable reaches its pins through a tree of buffers, each driving at most 24
pins near it. In the release 1.0 run the chains hold 1,646 flops each, and
the enable tree drives 3,868 pins through 169 buffers in two levels.

Power
~~~~~

* M1 and M2 rails under every row.
* M5 straps of 0.12 um, VDD and VSS on a pitch of 5.4 um.
* M6 straps of 0.288 um on a pitch of 5.4 um, which are the tile's supply
  pins. The top's M7 straps, every 6.156 um over the tile, land on them.
* Nothing of the tile lies above M6. Signals route on M2 to M6.
* Taps are the kit's, at both ends of every row and at most 25 um apart
  within a row, so every cell lies within 30 um of a tap.

The tile's share of the static drop is 0.5%. The release 1.0 run gave
0.21% (1.5 mV) from its M6 pins to its cells.

Port budgets
~~~~~~~~~~~~

Every tile input comes from a top register in the spine, and every tile
output goes to a top register at the east end of the spine. The budgets
count from the mean clock arrival at the port registers, so the tile's own
clock insertion is not part of them. We set them from an estimate of about
350 ps for the longest spine wire with repeaters, gave the top the wire,
its register and the 5% derate, with some margin, and gave the tile the
rest of the period less the 27 ps of setup uncertainty.

.. list-table:: Late budgets in func (ps)
   :header-rows: 1

   * - Path
     - Top part
     - Top budget
     - Tile part
     - Tile budget
   * - Input
     - clock to output 75, wire 350, derate 21: 446
     - 500
     - port buffer and wire to the input register, setup 42: about 100
     - 382
   * - Output
     - wire 350, setup 42, derate 20: 412
     - 480
     - clock to output 75, valid gate and port buffer 60, derate 7: about
       150
     - 402

* Inputs: ``set_input_delay -max 500``, outputs ``set_output_delay -max
  480``, on ``rst_in``, ``stall_in``, the ``in_`` and ``cfg_`` ports and
  the ``out_`` ports. ``rst_in`` is a synchronous reset from a top register
  and is timed as any input.
* Early: inputs ``-min 20`` (the fastest clock to output at FF with the
  shortest wire) and outputs ``-min 0``.
* Scan ports take the same budgets in func, and 2,000 ps (20% of the period)
  in shift.
* Every input has a ``BUFx2_ASAP7_75t_R`` as driver and every output a load
  of 4 fF.

At two lanes the spine is 391.8 um long. In the release 1.0 run the flat
timing of the routed block at SS keeps +127.5 ps on the worst path from the
spine into a tile and +81.0 ps on the worst path from a tile into the
spine, so the budgets hold with margin. After release 1.1's swap the same
check reads +28.6 and +27.7 ps (``runs/release_1_1.rst``).

Placement
~~~~~~~~~

Placement is timing driven at SS (0.63 V, 100 C) with LVT and RVT cells,
with the scan flops, the clock gates, 5% derates and the setup uncertainty
in, on ideal clocks and wires estimated from placement.

.. figure-source: build/tile/flow/logs/asap7/smx_tile/base/2_3_floorplan_tapcell.log, 3_3_place_gp.log, 3_4_place_resized.log; build/own-checks/utilization_tile.log; build/tile/flow/reports/asap7/smx_tile/base/3_place_timing.rpt

.. list-table:: Tile placement at two lanes (release 1.0 run, commit ``0d08d06``)
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances, taps included
     - 24,702 (960 end caps, 241 taps, 159 port buffers)
   * - Cell utilization of the core
     - 58.5%
   * - Worst setup slack
     - +15.5 ps
   * - Total negative slack
     - 0 ps
   * - Failing setup endpoints
     - 0
   * - Scan chains
     - 2 chains of 1,646 flops, every scan flop on a chain

In the same run the latest paths are the reciprocal's refined product, from
``u_tanh.u_reciprocal.s07_newton_product`` into
``u_tanh.u_reciprocal.s08_reciprocal_product`` (+15.5 ps in lane 0), the
rescale value, from ``u_rescale.s16_rescale_power`` into
``u_rescale.s17_rescale_value`` (+16.6 ps in lane 1), and the tanh products
``u_tanh.s04_product_c`` and ``u_tanh.s04_product_a`` (from +17.5 ps).

``scripts/check_floorplan.tcl`` holds the placed tile and the flow settings
to this section: utilization, die aspect, keep-outs, taps, pin sides and
order, supply pins, layers and scan chains. It fails on a pin moved to the
top edge (``make check-floorplan-tile-fault``). The sign-off run does not
include it. It passed, and its fault case failed as it must, in the CI run
of commit ``3673c79`` (``runs/README.rst``), which predates the release.

Speed grade 1250
----------------

The 1250 grade keeps the 1100 grade's floorplan at both levels: the die of
391.824 x 298.890 um, the tile outline of 47.088 x 130.680 um, the spine,
the channels, the tile places and every pin. The grade's configurations
check this against release 1.1's routed DEF (``[frozen]``: ports, pins, pin
order and outline at both levels).

The pictures are the grade's routed top level and tile, drawn by ``make
grade-1250-pictures`` from the final DEFs in the release 1.2 run (commit
``d7aefbe``, ``runs/release_1_2.rst``), with the supply nets hidden as
above; the run drew them byte for byte as committed. The recovery that
follows changes cell flavours only, no place and no wire. Against release
1.1's pictures the top shows the same tile places, channels and APB and
scan wires over tile 4; the spine's cells and buses and the tile's routing
are the grade's own.

.. image:: images/palmas_smx_1250_routed.png
   :width: 60%
   :alt: Routed top level of the 1250 grade, 391.824 x 298.890 um

.. image:: images/smx_tile_1250_routed.png
   :width: 15%
   :alt: Routed tile of the 1250 grade, 47.088 x 130.680 um

* Outline. Synthesized against 800 ps, the tile has 24,086 cells against
  22,601, and its area would have given a 47.952 x 133.38 um tile and a
  398.7 x 304.3 um die. The grade's flow holds the released outline
  (``TILE_OUTLINE`` in ``flow/smx_tile_1250/config.mk``), so the cells fill
  59.8% of the core against 58.5%.
* Slices. The grade adds no pipeline register, so its stage list is
  ``s00`` to ``s19`` as before. ``slice_place.tcl`` derives the bands from
  the register names in the same outline and gives the same slots; the
  slice report passes on the grade's placed, routed and recovered tile
  (1,580 registers at 0.000 um).
* Flavours. Synthesis maps to LVT and RVT as in the 1100 grade. The layout
  flow's repair may use SLVT, and the leakage recovery swaps SLVT to LVT
  and then LVT to RVT where timing allows (``runs/grade_1250_recovery.rst``).
* Grid. The 1100 grade's, with the stacks at the spine's ends
  (``runs/grade_1250_grid.rst``).

Port budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

The tile's budgets are derived again from the top's floorplan at 800 ps.
The top's part of each path is a wire, a register and a derate, none of
which shrink with the clock, so the top keeps its budgets and the tile gets
what the shorter period leaves. Both still cover their parts.

.. list-table:: Late budgets in func at 800 ps (ps)
   :header-rows: 1

   * - Path
     - Top part
     - Top budget
     - Tile part
     - Tile budget (1100 grade)
   * - Input
     - 446
     - 500
     - about 100
     - 273 (382)
   * - Output
     - 412
     - 480
     - about 150
     - 293 (402)

The constraints therefore keep ``set_input_delay -max 500`` and
``set_output_delay -max 480`` (``constraints/smx_tile_1250_func.sdc``), with
the early budgets and the scan budgets of the 1100 grade.
