Palmas-SMX integration notes
============================

``palmas_smx`` is one hard block on ASAP7, 391.824 x 298.890 um. It holds
sixteen copies of the tile ``smx_tile`` (two lanes each) in two rows around
a spine that runs east to west and carries the top's own logic. Both levels
are routed to GDS. The top has a clock tree of its own that is balanced
against the tiles' trees, so the chip sees an insertion delay at ``clk`` and
``pclk`` and must allow for it.

Release 1.6 (``runs/release_1_6.rst``) holds three builds, each a drop-in
for the others with the same pins, pin order, outline and floorplan: the
1100 grade (``clk`` at 909 ps), the 1250 grade (800 ps) and the 1100
grade's low-power build. Every build's top carries the reset mends of
release 1.5 (section Release 1.5 below); the tiles are those of releases
1.1, 1.2 and of the low-power build's second round. Release 1.6 changes
the 1250 grade's and the low-power build's tops after their routing
(section Release 1.6).

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout after a leakage ECO: LVT logic
cells of the tile and of the spine became their RVT twins, of the same
footprint, pins and pin shapes, where timing allowed
(``runs/leakage_recovery.rst``). For the chip:

* Nothing changed at the pins. No cell moved and no wire changed: the
  abstracts (LEF) and the SDC files of both levels are byte for byte
  release 1.0's, the DEF's pins and the die are the same, and the
  extraction gives the same wires (the SPEF differs in the cells' names
  and, on a handful of the tile's nets, in the order of nodes).
* New views: the GDS (other implant layers under the swapped cells), the
  netlists (the swapped cells' names), the Liberty views of both levels
  (slower arcs where the swapped cells sit on a port's path), and the
  idle-power report. Release 1.0's views are no longer current.
* Leakage: at TT under the workload, by the sign-off's power check, the
  tile's fell from 0.01419 to 0.00836 mW (-41.0%), the spine's own cells'
  from 0.01068 to 0.00532 mW (-50.2%), and the block's, spine and sixteen
  tiles, from 0.2377 to 0.1391 mW (-41.5%). At SS (0.63 V, 100 C), by the
  project's own check under the same workload, the block's fell from 2,375
  to 1,485 uW (-37.5%). The block's total power at TT fell from 121.44 to
  120.07 mW.
* Timing: the swapped cells are slower, and the slack was taken down
  to guard bands that keep it positive at sign-off and in flat timing:
  setup at SS +17.4 ps in the tile and +16.3 ps at the top (release 1.0:
  +20.6 and +39.1), hold at FF +10.7 and +6.8 ps (+10.3 and +4.7). The
  top's Liberty views give slower arcs where spine cells on a port's path
  were swapped, and the chip's budgets are the specification's as before.
* The clock trees are unchanged; only their loads at the swapped
  registers' clock pins moved (about 3% of one pin each).

Speed grade 1250 (release 1.2)
------------------------------

The 1250 grade runs ``clk`` at 800 ps for the chip's faster bin. It is a
drop-in for release 1.1, and release 1.1 stays as released for the 1100
bin. For the chip:

* Nothing changes at the pins. Both levels place every pin from release
  1.1's LEF, which is committed as the contract (``release/1.1``), and the
  grade's sign-off compares ports, pins, pin order and outline with release
  1.1's routed DEF. The die, the bump sites and the port budgets in
  picoseconds are release 1.1's.
* The grade's LEFs equal release 1.1's but for a header line that names
  the generator and an obstruction on the SLVT implant layers (``SLVTN``,
  ``SLVTP``) over the whole outline, since the grade holds SLVT cells
  (compared on the views of the release 1.2 run).
* New views, written by ``make grade-1250-handoff`` into
  ``build/handoff-1250`` with a manifest that names the grade: GDS, LEF,
  Liberty at SS and FF, netlist, SPEF and SDC of each mode for both levels,
  the tile's slice reports and the top's idle power. The Liberty views and
  the SDC carry the 800 ps clock; the bounds between ``clk`` and ``pclk``
  and on ``rst_n`` are one period of the grade, 800 ps.
* The clock trees are new. The chip must balance its ``clk`` against the
  grade's own insertion delay, from its Liberty view, not release 1.1's.
* Power rises with the clock. At TT under the workload a tile takes
  7.83 mW (release 1.1: 6.66 mW) and leaks 0.0336 mW (0.0084 mW), since its
  repair needed faster cells: after the recovery 5.6% of the tile's cells
  are SLVT and 30.6% LVT.
* The block takes 140.57 mW at TT under the workload (release 1.1:
  120.07 mW), and leaks 0.547 mW (0.139 mW).
* Timing at sign-off: setup at SS +7.5 ps in the tile and +4.9 ps at the
  top, hold at FF +8.3 and +7.6 ps; flat timing across the hierarchy passes
  (+4.0 ps inside the tiles at SS, the least of its four groups).
* The top's grid has a strap of the starved net at each end of the spine
  (``runs/grade_1250_grid.rst``); the supplies and the bump sites are
  unchanged. The top's static drop is 1.23% (release 1.1: 2.35%).

The figures of the grade come from the release 1.2 run, ``make signoff``
on a clean checkout of commit ``d7aefbe`` (``runs/release_1_2.rst``), which
gave the same figures as the grade's development runs in
``runs/README.rst``. Its manifest names grade 1250, release 1.2 and the
commit.

Low-power build of the 1100 grade (release 1.4)
-----------------------------------------------

The low-power build is a drop-in for release 1.1 at 909 ps: the same
netlists (the 1100 digests hold them), constraints, pins, pin order, die
and floorplan, with less power (``runs/power_recovery.rst``). It is
released as 1.4 (commit ``812ee11``, ``runs/release_1_4.rst``) but **not
signed off**: it misses its power targets, and the sign-off command fails
both its configurations at the release bars on those goals alone. The
views are ``make power-handoff``'s in ``build/handoff-power``. For the chip:

* Nothing changes at the pins: its sign-off compares ports, pins, pin
  order and outline with release 1.1's routed DEF at both levels.
* Clock arrival. The top keeps release 1.1's placement and clock tree; the
  buffers behind the spine's clock gates are taken out and one buffer at
  the tree's root gives their delay back, so the registers keep release
  1.1's clock arrival, to which the chip's tree is balanced. By the
  project's own measurement (``make power-clock-arrival``) the mean
  arrival at the port registers and at the reference pin stays within
  8 ps of release 1.1's at SS and at FF (port registers +7.8 ps at SS and +5.2 ps at FF, the reference pin +6.6 and +4.3 ps). The registers without a
  gate (154 in the spine) now see the edge about one gate buffer later than
  the gated ones.
* New views, written by ``make power-handoff`` into ``build/handoff-power``
  with a manifest that names the build and the release. Its Liberty views
  of the top differ from release 1.1's at the clock pin
  (``make power-view-clock``, at the fastest input slew): at SS the
  earliest register's clock-tree arc rises by 9.5 ps (503.5 to 512.9 ps)
  and the latest's by 30.4 ps (589.2 to 619.5 ps), at FF by -0.2 and
  +18.0 ps. The mean stays within 8 ps; the spread widens, since the
  registers without a gate come one gate buffer later and the gates without
  buffers vary with their loads. A chip that balances its tree to the
  view's latest arc rather than to the mean should take release 1.1's
  figure, to which the block's budgets count.
* Power at TT under the workload: the tile 6.31 mW (release 1.1: 6.66),
  the spine's own cells 12.68 mW (13.45), the block 113.68 mW
  (120.07); full load 189.3 mW (200.3); leakage not above release 1.1's.
  The build's targets of 10% less are missed (``signoff/pending``).
* The ``pclk`` arcs of the build's top view come earlier than release
  1.1's: the earliest register's clock-tree arc by 23.2 ps at SS and 12.0
  ps at FF in the release 1.4 run (``make power-view-clock``). The APB ports
  are timed on ``pclk`` against budgets of 5 ns each way, so the shift is
  under 0.5% of either budget; the chip's APB timing should still use the
  build's view.
* The top's repair puts no buffers against noise from neighbouring wires
  on the nets into and over the tiles, which release 1.1's repair did
  (5,185 buffers). The sign-off does not check crosstalk, so neither
  release's noise margin on those nets is known; the build's are the more
  exposed.

Release 1.5
-----------

Release 1.5 mends two faults at the reset of one clock domain in the top's
RTL, so every build's top has a new netlist and a new layout, and it
releases the low-power build's second round. For the chip:

* Pins, pin order, outline and floorplan stay release 1.1's at every
  build: the 1100 grade's rebuilt abstract equals ``release/1.1``, and the
  other builds' ``[frozen]`` checks compare with the 1100 grade's routed
  DEF. The 1100 grade now places its pins from that abstract too.
* New views of every top (GDS, abstract with the same pins, Liberty,
  netlist, SPEF). The tiles' views are unchanged.
* Resets. The first access after an APB reset of any length, one cycle
  included, reads reset values and a COMMIT is taken. A core reset no
  longer clears the core side of the status handshake: a status transfer
  under way completes, and STATUS and PASS_COUNT show either the core's
  reset state or the last status taken while the core is in reset. The
  APB reset now reaches the core side of the status handshake through a
  two-flop synchronizer on ``clk`` (section Resets). Both resets must stay
  low for two periods of their own clock, and ``clk`` must run at least
  five times as fast as ``pclk`` (section Clocks).
* The low-power build's grid has stacks 5 um from each end of the spine,
  which its layout adds before the global route; the 1100 grade's grid is
  release 1.1's.
* The low-power build's tile has a netlist of its own, synthesized for
  power with ``SMX_POWER`` (digest in ``release/1.5``). Its outputs are
  those of the RTL without the define, bit for bit and cycle for cycle.

The tops' figures are release 1.6's, in the section below; release 1.5's
own are in ``runs/release_1_5.rst``.

Release 1.6
-----------

Release 1.6 keeps release 1.5's RTL, netlists, tiles and the 1100 grade's
layouts. Two tops change after their routing, with no wire and no cell
position changed. For the chip:

* Pins, pin order, outline, floorplan and the 1100 grade's views stay
  release 1.5's.
* The 1250 grade's top: its leakage recovery now reads its constraints on
  the extracted wires and leaves the cell that drives each output port,
  with the buffers behind it, as routed, so more of the spine stays LVT
  and SLVT (SLVT share 3.69% of the top's cells, 1.87% before). New views
  of the top (GDS, Liberty, netlist, SPEF); its tile's are unchanged.
* The low-power build's top: the buffer at the root of its clock tree is
  now its LVT flavour, which brings the registers' mean clock arrival back
  within 10 ps of the 1100 grade's. Every register of the top and of the
  tiles sees the edge 7.5 ps earlier at SS and 2.7 ps earlier at FF than
  in release 1.5. New views of the top; its tile's are unchanged.

.. figure-source: build/signoff/NAME/report.json of the release 1.6 runs (runs/release_1_6.rst); port registers' arrival by make power-clock-arrival and the view arcs by make power-view-clock in the same run

.. list-table:: The tops of release 1.6 (sign-off at the release bars)
   :header-rows: 1

   * - Figure
     - 1100 grade
     - 1250 grade
     - Low-power build
   * - Setup at SS and hold at FF
     - +26.4 and +6.6 ps
     - +4.4 and +8.3 ps
     - +13.3 and +8.8 ps
   * - Mean ``clk`` arrival at the top's registers, SS and FF
     - 580.8 and 322.8 ps
     - 604.9 and 343.6 ps
     - port registers +1.8 ps at SS and +5.6 ps at FF against the 1100
       grade's, the reference pin +2.7 and +6.8 ps
   * - Spread of the port registers' arrival from the mean
     - 16.6 ps
     - 30.9 ps
     - 24.2 ps
   * - Static drop at the bump sites
     - 2.40%
     - 1.40%
     - 1.04%
   * - Block power at TT under the workload
     - 119.78 mW
     - 140.65 mW
     - 98.87 mW

The chip's tree should be balanced to the views of the build it uses.
The low-power build's Liberty view of the top against the 1100 grade's, at
the fastest input slew (``make power-view-clock``): the ``clk`` clock-tree
arcs move by -14.1 ps (earliest) and +23.6 ps (latest) at SS and by -8.3
and +9.3 ps at FF, and the earliest ``pclk`` arc by -25.6 ps at SS and
-14.1 ps at FF, against the 5 ns APB budgets. The mean arrival, to which
the block's budgets count, is the figure to balance to (+2.7 ps at the
reference pin at SS).

Run
---

Every figure below is the 1100 grade's and comes from the release 1.1
run, ``make signoff`` on a clean checkout of commit ``d16714c``
(``runs/release_1_1.rst`` and ``runs/signoff.rst``), unless it names
another; the release 1.2 run gave the same figures for that grade. The
tile's figures hold for release 1.6, whose tile is the same. The top's
layout figures (insertion delay, budgets at the reference pin, static drop)
are release 1.1's layout's; release 1.6's are in the section Release 1.6
and in ``runs/release_1_6.rst``. Figures of the layout
itself (pins, supplies, die) are those of release 1.0's layout, which the
ECO did not change. Each table of figures carries a comment that names the
report it was read from.

Handover
--------

``make handoff``, the last step of ``make signoff``, writes the 1100
grade's views of both levels (release 1.6) into ``build/handoff`` and reads each one back
(``make handoff-1.0`` writes release 1.0's into ``build/handoff-1.0``). Its
``MANIFEST.txt`` names every file with its checksum, the target and commit
that built it and what it was read back by.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
   * - ``palmas_smx``
     - ``palmas_smx.gds`` with the tiles merged in, ``palmas_smx.lef``,
       ``palmas_smx_ss.lib`` (0.63 V, 100 C), ``palmas_smx_ff.lib``
       (0.77 V, 0 C), ``palmas_smx.v``, ``palmas_smx_ss.spef``,
       ``palmas_smx_ff.spef``, ``palmas_smx_func.sdc``,
       ``palmas_smx_shift.sdc``, and ``palmas_smx_idle_power.txt``
   * - ``smx_tile``
     - the same views of the tile, and the slice reports of the placed
       and the routed tile
   * - both
     - ``MANIFEST.txt``

Each Liberty view is written in a session with one corner loaded, from
the SDC without its driving cells, with the routed SPEF and propagated
clocks, so its arcs carry the block's insertion delay. The SDC files stand
alone: they give the port budgets as delays against the resolved reference
register pin and source no other file. The kit's extraction rules hold one
RC corner, so the SS and FF SPEF files are the same extraction. The top's
Liberty views leave out the SDC's path exceptions with ``-through`` or
``-to``, which the timing model writer does not carry. The supply feed
points of the drop analysis are in ``flow/palmas_smx/power_sources.toml``
(``make top-bumps``).

Pins
----

Every signal pin lies on the west, east or north edge, and the south edge
has none. The pin script (``pins.tcl``) holds the west and east pins to the
spine's height, 130.68 to 168.21 um from the south edge, on M4 and M6, where
the pin placer puts them at least one track apart. It places the north pins
itself on every second M7 track from the middle of the die eastward, and
each pin keeps ten tracks plus half a strap width (0.912 um) from the centre
line of an M7 strap.

.. figure-source: build/top-flow/orfs/results/asap7/palmas_smx/leakage/6_final.def PINS section, signal pins counted by edge and layer (count, span, step, shape)

.. list-table:: Signal pins of the routed top (release 1.1 run, the same as release 1.0's)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge (um)
     - Step
     - Pin shape (um)
   * - West
     - ``clk``, ``rst_n``, ``score_valid``, ``score_ready``,
       ``score_data``
     - 1,028 (1 output)
     - M4 588, M6 440
     - y 132.924 to 163.308
     - every track, 0.048 um on M4 and 0.064 um on M6, with one gap of
       2.256 um on M4
     - M4 0.084 x 0.024, M6 0.069 x 0.032
   * - East
     - ``prob_valid``, ``prob_ready``, ``prob_first``, ``prob_last``,
       ``prob_data``, ``stat_valid``, ``stat_kind``, ``stat_data``
     - 775 (1 input)
     - M4 439, M6 336
     - y 136.956 to 162.064
     - mostly every track, some steps of two or three tracks
     - as on the west edge
   * - North
     - ``pclk``, ``presetn``, the ``apb_`` ports, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 146 (79 inputs, 67 outputs)
     - M7 146
     - x 195.920 to 221.904
     - 0.128 um (every second track), four steps of 1.92 to 2.05 um
       past M7 straps
     - 0.032 x 0.070
   * - South
     - none
     - 0
     -
     -
     -
     -

The north pins sit over the channel west of tile 4 and the west part of
that tile, and their wires run straight down on M7 to the spine. In the
release 1.1 run ``clk`` is the lowest west pin (M4, y = 132.924 um) and
``rst_n`` is on M4 at y = 149.292 um. ``pclk`` is the first north pin
(x = 195.920 um), ``presetn`` the next (x = 196.048 um), and ``scan_en``
is at x = 209.872 um. The pin placer may move single pins
within the spans from one layout to the next.

The ports and the register map are specified in the interface note
(Palmas-SMX interface, section Top-level ports).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Drives
   * - ``clk``
     - west, M4
     - 909 ps in function, 10 ns in shift
     - the tiles, the streams, the sequencer and the core side of the
       crossings
   * - ``pclk``
     - north, M7
     - 10 ns in both modes
     - the APB register file and its side of the crossings

The two clocks are asynchronous. Only the reset synchronizers and the two
four-phase handshakes (configuration and status) cross between them, and
the constraints bound every path between the clocks by one core period
(909 ps) with no hold check. The crossings need ``clk`` to run at least five
times as fast as ``pclk`` (eleven times at 909 ps against 10 ns). Either
clock may stop in its low phase while its reset is released, and the
handshakes wait for it. Both clocks are timed with 27 ps of setup and
10 ps of hold uncertainty and 5% derates. Every input, the clock pins
included, is timed as driven by a ``BUFx2_ASAP7_75t_R``.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay is the delay from the clock pin to a register's clock
pin. The top's tree was built for 35 ps of skew, and it starts each tile's
branch earlier by the tile's own insertion, which it reads from the tile's
view, so that the tiles' registers and the spine's see the edge together.

.. figure-source: build/tile/flow/reports/asap7/smx_tile/leakage/6_final_timing.rpt lines "slow clock" and "fast clock"; build/signoff/smx_tile_leakage/report.json figures clock_arrival_clk_func_SS_ns and clock_arrival_clk_func_FF_ns

Inside a tile the insertion is 313.0 ps at SS and 163.6 ps at FF by the
tile's final flow report, and 311.1 ps and 163.5 ps by the tile's sign-off.

.. figure-source: build/top-flow/orfs/reports/asap7/palmas_smx/leakage/6_final_timing.rpt lines "slow clock: insertion delay" and "fast clock: insertion delay" (clk), and the pclk min and max of "slow clock latency" and "fast clock latency"

.. list-table:: Flow's final report of the release 1.1 run, extracted (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion
     - Range
     - Skew
   * - ``clk``
     - SS
     - 567.2
     - 557.1 to 598.6
     - 41.4 over the spine's 6,435 registers
   * - ``clk``
     - FF
     - 321.4
     - 315.9 to 333.6
     - 17.6 over the same registers
   * - ``pclk``
     - SS
     - not in the report
     - 250.1 early to 292.9 late
     - 42.8, with the derates
   * - ``pclk``
     - FF
     - not in the report
     - 126.1 early to 151.0 late
     - 24.9, with the derates

For ``pclk`` the report gives only the earliest arrival with the early
derate and the latest with the late derate, so its spread holds the 10%
between the two derates as well. The report's latency table for ``clk``
lists the tiles' clock pins too, which the tree reaches early on purpose
(from 222.3 ps at SS), so the 421 ps that it shows as skew there is not a
skew between registers. Most of the spine's registers sit behind clock
gates, one cell deeper than the tiles' clock pins; the tree is built with
40 ps edges at the register pins and buffers of BUFx4 and up, so that the
gated branches stay even (``runs/clock_tree.rst``).

.. figure-source: build/signoff/palmas_smx_leakage/report.json figures clock_arrival_clk_func_SS_ns, clock_arrival_clk_func_FF_ns, clock_arrival_pclk_func_SS_ns, clock_arrival_pclk_func_FF_ns, clock_skew_ns, clock_slew_ps, and checks.clocks items port_skew/func/SS|FF/clk|pclk

.. list-table:: Sign-off command (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the top's registers
     - Largest distance of a port register from the mean
   * - ``clk``
     - SS
     - 577.2
     - 29.9 (3,879 port registers)
   * - ``clk``
     - FF
     - 329.3
     - 11.4
   * - ``pclk``
     - SS
     - 272.8
     - 3.4 (98 port registers)
   * - ``pclk``
     - FF
     - 140.9
     - 3.7

The sign-off command extracts the layout itself and takes each register's
arrival midway between its early and late values, so its mean at SS lies
10 ps above the flow's. It judges the port registers against 5% of the
period (45.45 ps in function). Its skew over the top's own registers is
40.4 ps, and the clock slew at the registers is at most 20.3 ps at TT.

Port budgets
------------

A budget is the part of the cycle that a neighbour takes at a port. An
input budget is the neighbour's delay from its clock edge to the block's
pin, and an output budget is the time that the neighbour needs from the
block's pin to its own register.

Reference edge
~~~~~~~~~~~~~~

Every budget counts from the clock edge as it reaches the block's
registers, not from the edge at the clock pin. The constraints take the
clock for each budget from ``at_mean_arrival``, a procedure of the sign-off
command's SDC helper. Once the clock tree is built, it names the clock
together with a reference pin. That pin is the clock pin of the top's own
register whose arrival lies nearest the mean arrival over all the top's
registers on that clock, at every corner. The tiles' registers sit inside
the macros and are not counted. Before the tree is built it names the clock
alone, and the budgets count from the pin.

In plain terms, the 365 ps of ``score_data`` mean that the data must be at
the pin 365 ps after the edge reaches the block's registers. At SS that edge
reaches them about 577 ps after it enters ``clk``. The
chip's clock tree should therefore treat ``clk`` as a sink that needs its
edge that much earlier than the neighbours' registers. Where the chip's
edge at a neighbour's register is later or earlier than the block's mean
arrival, the difference comes off or on top of the budget:

* On an input the neighbour has the budget plus the arrival at the block's
  registers minus the arrival at its own register.
* On an output the neighbour has the budget plus the arrival at its own
  register minus the arrival at the block's registers.

Note that the block's insertion is 577 ps at SS and 329 ps at FF, so a chip
tree that matches it at one corner is off at the other by whatever its own
tree scales differently.

The early side assumes 0 ps everywhere. An input may therefore change no
earlier than the edge at the block's reference register, and the block
holds each output until that edge.

.. figure-source: build/signoff/palmas_smx_leakage/report.json checks.slack items hold/func/FF and output_hold/func/FF; timing/func/FF/sta.tsv hold rows from score_data

The hold margin at the score inputs is small. The worst hold path at FF
from an input runs from ``score_data[8]`` into the west capture register
with +7.2 ps (release 1.0: +4.7 ps); the block's worst hold at FF, +6.8
ps, is a scan path inside the west staging. The chip must therefore not
launch the score data earlier than the block's registers see the clock.
The outputs keep +53.9 ps of hold at FF.

Budgets
~~~~~~~

The early budget is 0 ps on every port, every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Dir
     - Clock
     - Late, function
     - Late, shift
   * - Score stream, west
     - ``score_valid``, ``score_data``
     - in
     - ``clk``
     - 365 ps
     - 365 ps
   * -
     - ``score_ready``
     - out
     - ``clk``
     - 365 ps
     - 365 ps
   * - Probability stream, east
     - ``prob_ready``
     - in
     - ``clk``
     - 410 ps
     - 410 ps
   * -
     - ``prob_valid``, ``prob_data``, ``prob_first``, ``prob_last``
     - out
     - ``clk``
     - 365 ps
     - 365 ps
   * - Statistics stream, east
     - ``stat_valid``, ``stat_data``, ``stat_kind``
     - out
     - ``clk``
     - 455 ps
     - 455 ps
   * - APB, north
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - ``pclk``
     - 5 ns
     - 5 ns
   * -
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 5 ns
     - 5 ns
   * - Scan, north
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - ``clk``
     - 200 ps
     - 5 ns
   * -
     - ``scan_in[32]``, ``scan_out[32]``
     - in, out
     - ``pclk``
     - 5 ns
     - 5 ns
   * -
     - ``scan_en``
     - in
     - none
     - held at 0
     - held at 1
   * - Resets
     - ``rst_n``, ``presetn``
     - in
     - none
     - 909 ps and 10 ns to the first synchronizer stage, no hold
     - the same

The stream and APB budgets in function are the specification's locked
limits. The project gives the same values in shift, where ``clk`` runs at
10 ns, and sets the scan budgets. In function the chain ends carry no data
and the tester holds them still, so their 200 ps only keeps the paths
bounded. The layout flow leaves ``scan_en`` free with the whole period as
its budget, so that the shift paths get hold repair, but neither mode
times a change of ``scan_en``.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain, and every register behind it resets
synchronously. The resets act only on clock edges, so each clock must run
while its reset is low. ``rst_n`` and ``presetn`` must stay low for at least
two periods of their own clock. The chip can assert and release either
reset at any time and in any order (Palmas-SMX interface, section Resets).

.. list-table::
   :header-rows: 1

   * - Step
     - Core, ``rst_n`` on ``clk``
     - APB, ``presetn`` on ``pclk``
   * - Synchronizer
     - ``u_rst_sync``, two flops with no reset of their own
     - ``u_apb_regs.u_presetn_sync``, two flops with no reset of their
       own
   * - Asserted inside
     - after the second ``clk`` edge once the pin is low. The spine's
       registers clear at the third edge.
     - after the second ``pclk`` edge. ``apb_pready`` falls then, and the
       registers clear at the third edge.
   * - Stretch
     - the core reset stays asserted for 8 cycles after the synchronizer
       releases (``u_reset_stretch``)
     - none
   * - Tiles
     - the core reset is registered once in the spine (``tile_reset``) and
       once in each tile, so the tiles' registers clear two cycles after
       the spine's and leave reset two cycles later. The tiles' root clock
       gates are held open in reset.
     - not affected
   * - Held low in reset
     - ``score_ready``, ``prob_valid`` and ``stat_valid``, from the third
       cycle after the pin falls until at least 8 cycles after it rises
     - ``apb_pready``. No APB transfer completes.
   * - Cleared
     - pipelines, FIFOs, the sequencer, the stall, the core's copy of the
       configuration and the core side of the configuration handshake.
       Beats in flight are lost.
     - the APB registers, the shadow, ERROR, UPDATE_PENDING and the APB
       side of both handshakes, and a few ``clk`` cycles later the core
       side of the status handshake
   * - Not reset
     - ``prob_data``, ``prob_first``, ``prob_last``, ``stat_data`` and
       ``stat_kind`` load with their beat or word, so they are valid only
       with their valid bit
     - nothing at the ports
   * - After release
     - the core requests the configuration and raises ``score_ready`` only
       once it holds one with ENABLE set. The next beat taken is column 0
       of a pass.
     - an access in the first ``pclk`` cycle after the synchronizer
       releases completes and sees reset values
   * - Other domain
     - the APB registers are untouched
     - the core keeps running on the configuration it holds

The constraints bound the wire from each reset pin to its synchronizer's
first stage by one period of its clock (909 ps and 10 ns) and drop hold
there. What each reset clears and how the streams behave around it is
specified in the interface note (Palmas-SMX interface, section Resets).

.. figure-source: build/checks/reset/sim.log lines "RESET PASS" and "N clk and M pclk cycles checked"

The four-state reset simulation of the RTL passed. It
checked 1,439 ``clk`` and 124 ``pclk`` cycles with every register unknown
at the start (Palmas-SMX verification, section Reset in four states).

Scan
----

The block has 33 scan chains. Chain ``2t + c`` enters at ``scan_in[2t+c]``,
runs through chain ``c`` of tile ``t``, then through the spine's ``clk``
flops beside that tile, and leaves through a buffer at ``scan_out[2t+c]``.
Chain 32 holds the spine's ``pclk`` flops. No chain ends on a synchronizer's
first stage. Shift runs at 10 ns (100 MHz) on both clocks with ``scan_en``
high.

.. figure-source: build/checks/scan-top-6_final-leakage/chains.txt (length, inversions) and sim.log line "SCAN PASS"; build/checks/scan-tile-6_final-leakage/chains.txt for the tile chains

.. list-table:: Chains (scan shift check)
   :header-rows: 1

   * - Chains
     - Clock
     - Content
     - Flops
     - At ``scan_out``
   * - 0 to 31
     - ``clk``
     - 1,646 in the tile, then 201 or 202 in the spine
     - 1,847, and 1,848 on chains 10, 15 and 21
     - inverted, but not inverted on chains 10, 15 and 21
   * - 32
     - ``pclk``
     - 185 in the spine
     - 185
     - inverted

The scan flops store the complement of their scan input, and some chains
pass inverters, so a chain whose count of flops and inverters is odd
returns the complement of what was shifted in. The chain file of the scan
shift check (``chains.txt``) gives each chain's length, inversions, first
and last flop. The shift simulation of the routed netlists passed all 33
chains in 3,720 shifts, and the tile's two chains in 3,316.

``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate, in the tiles and in the spine (1,090 gates), so every flop
is clocked in shift. In the spine it reaches its loads through 336 buffers
in two levels (stitch log). In function ``scan_en`` must be held low, and the scan outputs
then follow the last flop of each chain, which carries functional data of
no meaning to the chip. The chain structure is specified in the
specification (Palmas-SMX specification, section Clock gating and scan).

Supplies and static drop
------------------------

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are
the ends of its straps and rails at the die's edges. The chip connects on
M9, the block's top supply layer.

.. figure-source: build/top-flow/orfs/results/asap7/palmas_smx/leakage/6_final.def PINS section, VDD and VSS shapes by edge and layer (count, width, centres, step)

.. list-table:: Supply pin shapes of the routed top
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Shapes
     - Centres (um)
     - Pins at
   * - M9
     - vertical, full height
     - 1.6
     - 32 VDD, 32 VSS
     - VDD at x = 8.156 + 12.312 k, VSS at x = 2.000 + 12.312 k
     - north and south edges
   * - M8
     - horizontal, full width
     - 1.6
     - 24 VDD, 25 VSS
     - VDD at y = 8.156 + 12.312 k, VSS at y = 2.000 + 12.312 k
     - west and east edges
   * - M7
     - vertical, full height
     - 0.544
     - 32 VDD, 32 VSS
     - as M9
     - north and south edges
   * - M1, M2
     - horizontal rails of the spine's rows
     - 0.018
     - 33 VDD, 33 VSS on each layer
     - y = 140.67 to 158.22, 0.54 um apart for each supply
     - west and east edges

Each supply's straps repeat every 12.312 um (a quarter of the tile column
pitch), and VDD and VSS alternate 6.156 um apart. The tiles have no supply
pins of their own at the block's boundary. Their M6 straps take the top's
M7 straps.

Bump pattern
~~~~~~~~~~~~

The static drop analysis assumes that the chip's bumps sit over the block
as below. ``make top-bumps`` writes the feed points from the floorplan.

.. figure-source: flow/palmas_smx/power_sources.toml header lines (grid origin, bump and feed point counts)

.. list-table:: Bumps assumed by the drop analysis (``make top-bumps``)
   :header-rows: 1

   * - Figure
     - Value
   * - Grid
     - 25 um checkerboard centred on the die, 16 columns by 12 rows, first
       bump at (8.412, 11.945) um
   * - Pads
     - 16 um, VDD where column plus row is even, VSS elsewhere
   * - Bumps
     - 96 VDD and 96 VSS, so each supply repeats every 50 um, staggered
       against the other
   * - Feed points
     - three on every M9 strap of the bump's supply under its pad (at the
       pad's centre and 7 um either side), 378 for each supply

If the chip's bumps fall elsewhere, the top's drop figure no longer holds,
and the analysis must run again with the chip's feed points.

Drop share
~~~~~~~~~~

The specification gives the block 3% of the supply as static drop. The top
takes 2.5%, from the feed points to the tiles' M6 pins and the spine's
cells, and the tile takes 0.5%, from its M6 pins to its cells. The analysis
is static with ideal supplies at the feed points. Any drop ahead of the
feed points, in the package, the bumps and whatever the chip puts between
the bumps and the M9 straps, is the chip's and is not part of the block's
3%.

.. figure-source: build/signoff/palmas_smx_leakage/report.json checks.ir items drop/VDD and drop/VSS; build/signoff/smx_tile_leakage/report.json figures ir_drop_pct and ir_drop_mv

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Limit
     - Worst drop
   * - Top
     - 2.5%
     - 2.35% (16.5 mV) on VSS, 1.03% (7.2 mV) on VDD, both at the west end
       of the spine's rows
   * - Tile
     - 0.5%
     - 0.21% (1.5 mV), fed over its M6 pins

The two levels are analysed apart, so the drop from a bump to a cell inside
a tile has not been computed as one figure. The top's VSS drop keeps 0.15
points of its 2.5%: a chip whose VSS bumps sit farther from the spine's
west end than the assumed pattern may take the block over its share.

Keep-outs and layers
--------------------

The block uses every layer from M1 to M9, and its M7 to M9 straps cover
the whole die, so the chip routes nothing over it on those layers.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Signal layers
     - M2 to M7 in the top, M2 to M6 in the tiles. No signal net lies above
       M7 (sign-off routing check).
   * - Supply layers
     - M1 and M2 rails in the spine's rows, M7 straps of 0.544 um, and M8
       and M9 straps of 1.6 um over the whole die. M8 and M9 carry power
       only.
   * - West and east pins
     - M4 and M6, within 130.68 to 168.21 um from the south edge. The
       chip's wires must arrive along each pin's own horizontal track.
   * - North pins
     - M7, within x = 195.920 to 221.904 um. The chip's
       wires must arrive along each pin's own vertical track.
   * - Strap and rail ends
     - M7 and M9 straps end at the north and south edges, M8 straps and
       the M1 and M2 rails at the west and east edges. A shape of the chip
       on those layers beside an edge must join the same net or keep the
       kit's spacing.
   * - Inside the block, near the pins
     - no cell within 1 um of the west and east edges in the spine's rows,
       and the outermost straps, 2 um inside those edges, carry no via
       stacks in the spine, so the pins' M4 and M6 tracks stay clear
   * - Inside the block, channels
     - hard placement blockages on the 2.16 um channels between tiles and
       on the spine's two 9.99 um routing channels
   * - Halo around the block
     - not derived

Power
-----

The power figures come from the testbench's ``workload`` run on the layout's
netlists at TT. The run sends 48 passes back to back with ``prob_ready``
held high, which moves 32 scores a cycle, and then keeps both streams idle
for 1,100 ``clk`` cycles with both clocks running. The busy window runs
from the first probability beat to the last score taken (379.5 to
2,438.4 ns), and the idle window covers the idle cycles (2,651.6 to
3,651.5 ns).

.. figure-source: build/own-checks-leakage/power_ratio.log table "level busy_mW idle_mW idle%" and its PASS line; the windows from build/signoff/palmas_smx_leakage/report.json figures bench_busy_start_ns, bench_busy_end_ns, bench_idle_start_ns, bench_idle_end_ns

.. list-table:: Power at TT over the workload's windows (idle power check)
   :header-rows: 1

   * - Level
     - Full load (mW)
     - Idle (mW)
     - Idle over full load
   * - Block
     - 200.3
     - 8.9
     - 4.42%
   * - Tile, mean of sixteen
     - 11.27
     - 0.20
     - 1.75%
   * - Spine's own cells
     - 20.02
     - 5.70
     - 28.48%

With the streams idle every clock gate of the tiles is shut, and the
spine's 1,090 gates hold all but 136 of its 6,620 flops (the bits that
synthesis left ungated). How the spine's idle power divides between its
clock tree and the rest was not measured.

.. figure-source: build/signoff/palmas_smx_leakage/report.json figures power_mw, macro_power_mw, leakage_power_mw, workload_ns; build/signoff/smx_tile_leakage/report.json figures power_mw, leakage_power_mw; build/own-checks-leakage/leakage_ratio.log

The sign-off command's power check averages the whole ``workload`` run
(3,658.7 ns, start and idle tail included) and gives 120.1 mW for the
block, 106.6 mW of it in the tiles at 6.66 mW each (release 1.0: 121.4,
107.9 and 6.75 mW). Leakage is 0.0053 mW in the spine's own cells and
0.0084 mW a tile at TT, 0.14 mW for the block; at SS, 0.63 V and 100 C,
the project's own check reads 1.48 mW for the block under the same
workload (``runs/leakage_recovery.rst``). Its activity comes
from a simulation without cell delays, so glitch power is left out.

What was not checked
--------------------

* The block in the chip. Timing, DRC and LVS ran on the block alone, with
  the assumed budgets, drivers and loads and no chip clock tree.
* The clock arrival at the tiles' registers from the block's ``clk`` pin.
  The top's clock figures count only the spine's registers. The flat
  timing check across the tile boundary passed (hold at FF +16.9 ps from
  tile to spine, +54.4 ps from spine to tile).
* Crosstalk delay and noise.
* Dynamic drop, current density on the grid and at the supply pins, and
  any drop outside the block. The bump pattern is an assumption, not the
  chip's.
* Power at SS and FF, but for the leakage at SS by the project's own
  check; peak current; and any workload other than ``workload``.
* Antenna. The kit's technology LEF has no antenna rules, so neither the
  block's wires nor the chip's wires into its pins were checked.
* Scan beyond shift. No capture, no timing of the change of ``scan_en``
  between shift and capture, no test patterns and no fault coverage.
* The synchronizers' mean time between failures.
* The halo that the chip should keep around the block.
* The low-power build's power targets: they are missed, and stand open in
  ``signoff/pending``; the build is not released, and its views are not
  the chip's until it is.
* Crosstalk on the low-power build's nets into the tiles, which lost the
  buffers that release 1.1's repair put there against noise.
* A Liberty view of the top that carries the SDC's path exceptions with
  ``-through`` or ``-to``; the chip's timing of those paths should use the
  SDC.
