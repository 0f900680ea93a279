Power recovery: the low-power build of the 1100 grade
=====================================================

The low-power build is the 1100 grade laid out again for power, first for
release 1.4 on release 1.1's netlists (the digests of
``release/1.1/netlists.sha256`` hold them), constraints, clocks, pins,
outline, floorplan and tile count. In its second round (release 1.5,
section Second round below) the tile gets a netlist of its own, from the
RTL with ``SMX_POWER`` and synthesis for power, while the top keeps release
1.1's netlist. It is
built by ``make power-top power-eco`` in ``build/power``
(``flow/grade_power.mk``, ``flow/smx_tile_power``, ``flow/palmas_smx_power``)
and judged by ``signoff/smx_tile_power.toml`` and
``signoff/palmas_smx_power.toml``. The order of the levers came from the
breakdown of release 1.1 (``runs/power_breakdown.rst``): the clock trees,
then the spine's repair buffers, then sizing.

How each idea was judged
------------------------

Each idea was laid out in a scratch build folder to the global route (the
tile's whole flow takes about a minute, the top's about two) and judged by
the power of that netlist under the workload at TT (``make
power-judge-tile``, ``make power-judge-block``; ``tools/power_judge.sh``):
the tile bench's workload replay on the tile's netlist, and the top bench's
workload run on the top's netlist with a routed tile, parasitics estimated
from the placement, clock wires priced on M5. These figures compare ideas
with each other; they are not the sign-off's. At the same stage, release
1.0's tile reads 6.863 mW and its top's own cells 12.868 mW. Kept ideas
went on to the routed layouts, the leakage recovery and the sign-off.

The tile
--------

.. list-table::
   :header-rows: 1

   * - Idea
     - Tile at the global route (mW)
     - Timing at the global route, SS
     - Kept
   * - Release 1.0's layout, for reference
     - 6.863
     - setup +10.0 ps
     - \-
   * - Take out the buffer that the tree builder put behind each of the
       569 clock gates of synthesis, where it drives only that gate's five
       or six registers (``flow/scripts/gate_buffers.tcl``, after the tree)
     - 6.601
     - setup +11.3 ps; skew over the registers 75 ps (release 1.0: 17.6 ps
       routed)
     - yes
   * - Build the tree only on the clock's and the root gates' nets
       (``-clk_nets``), so that nothing is put behind the gates
     - not judged
     - insertion 446 ps mean, skew 300 ps after the tree
     - no: the tree builder did not balance the gated branches
   * - Tree buffers of BUFx2 to BUFx6f only
     - 6.590
     - setup +13.4 ps
     - yes (no worse)
   * - The router's power recovery (``repair_timing -recover_power``) after
       the tree
     - 6.590
     - no cell changed
     - no: it did nothing
   * - Registers drawn together by clock in placement (a router part set
       after the floorplan, ``tools/power_parts.tcl``)
     - 6.556
     - setup +11.6 ps
     - yes
   * - Repair of the failing paths' cells alone
     - 6.468
     - setup -10.6 ps (-54.4 ps after the tree)
     - no: setup missed
   * - Placement and repair priced by the workload's power at the tile's
       ports, 1% of power worth 1% of area (``tools/power_pricing.tcl``)
     - 6.467
     - setup +11.7 ps
     - yes
   * - The same with 1% of power worth 3% of area
     - 6.506
     - setup +11.0 ps
     - no: more power
   * - Two gates of one enable and clock whose registers stand within 8 um
       become one gate of up to 12 registers, before the tree
       (``flow/scripts/gate_merge.tcl``)
     - 6.318
     - setup +12.9 ps; insertion 359 ps (release 1.0: 313 ps)
     - no: the tile's insertion rose by 46 ps, which the top's kept tree
       (below) cannot follow
   * - The same within 4 um (100 pairs, 471 gates)
     - 6.386
     - setup +12.1 ps; insertion 335 ps, routed 315 ps
     - yes

One idea needed a rule that only the routed layout showed:

* **Slow edges behind the gates.** Routed without its gate buffers, the
  tile's clock gates (ICGx1) drove their registers with edges of up to
  81 ps at TT (24 gates over the sign-off's 60 ps), and with the gates in
  pairs up to 101 ps. The build therefore gives a gate its buffer back (a
  BUFx4) where the placement's estimate reads its edge at over 80 ps at SS,
  about 52 ps at TT. Without pairs that took 61 of the 569 gates and cost
  0.13 mW (routed tile 6.417 mW before, 6.551 mW after); with the pairs it
  takes 131 of the 471 and the routed tile reads 6.447 mW, so the pairs
  are kept. The sign-off reads the build's clock edges at 51.4 ps at most at
  TT.

A control run without the gate-buffer change but with the placement and
pricing ideas read 6.736 mW routed: the gate buffers and the pairs are
where the tile's saving comes from.

The spine
---------

Judged as the top's own cells at the global route, with the build's routed
tile:

.. list-table::
   :header-rows: 1

   * - Idea
     - Spine's own cells (mW)
     - Kept
   * - Release 1.0's layout, for reference
     - 12.868
     - \-
   * - A new clock tree, then the 1,086 gate buffers out
     - 12.399
     - no: the registers' clock arrival moved, see below
   * - The same, and no buffers against noise on the nets into and over the
       tiles, with slew and capacitance repaired with 19% in hand
     - 12.022
     - no: the registers' clock arrival moved
   * - Release 1.1's placement and tree kept (the 1100 grade's
       ``4_cts.odb``), the gate buffers out, one buffer at the tree's root
       that gives back their delay, no buffers against noise, 19% in hand
     - 11.831
     - yes
   * - The same with a buffer before the gates on each of the tree's 96 nets
       that clock them (BUFx12f), instead of the one at the clock port
     - 12.442
     - no: 0.6 mW more in the tree
   * - The global route's repair priced by the workload's power at the
       top's ports
     - 11.828
     - no: no change
   * - Repair of the failing paths' cells alone at the global route
       (routed, against the kept build's 12.626 mW)
     - 12.548
     - no: 0.6% for a setup slack of +14.6 ps instead of +44.7 ps

Why the top keeps release 1.1's tree: the port budgets count from the mean
clock arrival at the top's registers, and the chip's tree is balanced to
release 1.1's (R15 of the design review). Two new trees on the build's tile
views came out 21 and 72 ps later at SS than release 1.1's at the same
stage, and neither could be brought back by a buffer at the root, which
only delays. Kept, the tree reaches the gated registers one gate buffer
earlier, about 19 ps at SS and 10 ps at FF; the step before the global
route (``flow/palmas_smx_power/pre_grt.tcl``) tries each buffer of a list
at the tree's root and keeps the one that brings the mean arrival nearest
to its value before the change: first a BUFx8 beside the clock pin (+6 ps
at SS on the placement's estimate), in the build a BUFx12f after the tree's
first cell (-3 ps), for the supply drop below. The registers without a gate (154, and 15 behind
four gates that keep their buffers) come that much later than before.

The first routed tops showed four misses at the sign-off, each mended in
the build:

* Hold at SS on the shortest input paths (``score_data`` into
  ``u_west.skid_data``), -10.8 ps, and one at FF (``prob_ready`` into the
  ungated ``u_east.prob_taken``), -2.5 ps: the spread of the registers'
  arrivals behind gates without buffers moved them between the global
  route and the extracted layout, where no repair ran. The build reads the
  SDC again after the change and repairs hold on the extracted wires after
  detailed routing to 8 ps in hand (``tools/routed_hold.tcl``).
* A clock edge of 62.1 ps at TT, later 78.7 ps, at one gate's six
  registers: the slow-edge rule of the tile applies at the top, with a
  limit of 70 ps at SS (24 gates keep a buffer).
* The VSS drop at the west end of the spine, 2.80% against 2.5%, with the
  root delay standing beside the clock pin at the die's edge, where
  release 1.1's worst drop (2.35%) already sat: the buffer now goes after
  the tree's first cell, halfway to the next one (a BUFx12f, chosen as
  before).
* Setup at SS on the score inputs, -3.1 ps: the reference register was
  picked before the wires were extracted. The routed repair reads the SDC
  again on extracted wires and repairs a second time, with 10 ps of setup
  in hand. The leakage recovery then swapped fewer of the top's cells
  (1,162 against 2,320) and took back two swaps that had pushed nets over
  a limit.

Sign-off of the build (release 1.4)
-----------------------------------

Development runs of ``signoff run`` on the build's recovered layouts, at
this commit's flow, without the release bars: ``smx_tile_power`` says
SIGNOFF OPEN (28 checks pass, the power goal open in ``signoff/pending``)
and ``palmas_smx_power`` SIGNOFF OPEN (28 checks pass; its power goals and
the levels item, which waits on the tile's open run, stand open). The
port registers lie up to 43.9 ps from the mean clock arrival at SS, against
the sign-off's 45.45 ps (release 1.1: 29.9 ps): the gates without buffers
spread the arrivals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Build
   * - Tile ``power_mw``, TT, workload replay
     - 5.997 mW
     - 6.664 mW
     - 6.312 mW (-5.3%): **missed**
   * - Tile ``leakage_power_mw``, TT
     - 0.008363 mW
     - 0.008363 mW
     - 0.007925 mW
   * - Spine's own cells (``power_mw`` less the tiles'), TT
     - 12.10 mW
     - 13.45 mW
     - 12.68 mW (-5.7%): **missed**
   * - Spine's own ``leakage_power_mw``, TT
     - 0.00532 mW
     - 0.00532 mW
     - 0.00460 mW
   * - Block ``power_mw``, TT, workload
     - 108.06 mW
     - 120.07 mW
     - 113.68 mW (-5.3%): **missed**
   * - Full load, idle-power check
     - 180.30 mW
     - 200.33 mW
     - 189.35 mW (-5.5%): **missed**
   * - Idle over full load
     - 15%
     - 4.42%
     - 4.63%
   * - Setup at SS, hold at FF (sign-off)
     - >= 0
     - tile +17.4 and +10.7 ps, top +16.3 and +6.8 ps
     - tile +16.5 and +10.1 ps, top +12.0 and +7.7 ps
   * - Flat timing, setup at SS (inside tiles, spine, spine to tile, tile
       to spine)
     - >= 0
     - +4.6, +18.5, +28.6, +27.7 ps
     - +3.5, +13.4, +28.0, +30.3 ps
   * - Flat timing, hold at FF
     - >= 0
     - +10.8, +5.5, +54.4, +16.9 ps
     - +10.3, +8.8, +48.5, +39.2 ps
   * - Clock arrival at the port registers, mean, and at the reference pin
       (``make power-clock-arrival``)
     - within 10 ps of release 1.1's
     - 570.0 and 567.1 ps at SS, 322.0 and 321.4 ps at FF
     - 577.7 and 573.7 ps at SS (+7.8, +6.6), 327.2 and 325.7 ps at FF
       (+5.2, +4.3)
   * - Static IR drop (sign-off)
     - 2.5% top, 0.5% tile
     - top 2.35%, tile 0.21%
     - top 2.22% (VSS; VDD 0.94%), tile 0.15%
   * - SLVT share
     - <= 25%
     - 0%
     - 0%
   * - Clock slew at the registers, TT (sign-off)
     - <= 60 ps
     - tile 22.5 ps, top 20.3 ps
     - tile 51.4 ps, top 53.1 ps
   * - Mutants (all, control)
     - 26 of 30, 14 of 20
     - tile 27 and 20, top 29 and 18
     - tile 27 and 20, top 29 and 18

The build's hand-off views of the top against release 1.1's at the clock
pin (``make power-view-clock``, at the fastest input slew): the earliest
register's clock-tree arc +9.5 ps at SS and -0.2 ps at FF, the latest's
+30.4 and +18.0 ps; the mean arrival, to which the port budgets count,
stays within the 10 ps of R15 (above).

The global route of the build's top ends with a total congestion of 16 on
its gcell edges (release 1.0: 26) at 22.16% of the resources (21.76%), and
3 gcell edges over their tracks, as release 1.0's had, which detailed
routing cleared; the map of the routed top's track use by layer (``make
power-congestion``) read a largest share of 0.93 of a layer's tracks in a
2 um bin, with 6 bins at 90% or more. The map in
``doc/images/palmas_smx_power_congestion.png`` is now the second round's
(largest share 0.92, 1 bin at 90% or more), as are the build's routed
pictures. The sign-off's extraction of the build's top against
the flow's (``make power-correlation``), over 4,800 nets of more than 8 fF:
median ratio 0.957, 90th percentile 1.022, largest 1.199, on
``apb_paddr[7]``; the three largest are APB port nets (1.188 to 1.199,
timed against budgets of 5,000 ps), and the rest of the tail lies at 1.16
and below. The largest is 0.9 points above the 19% of the 1250 grade's
record that the repair's margin was set to cover; the sign-off's
electrical check passes at both levels.

Where the levers stopped:

* **Tile.** About 40% of the tile is still its clock network: 1.10 mW at
  the 3,292 registers' clock pins, fixed by the synthesized netlist, which
  the build keeps, and the gates and the tree below them; 37% is the
  synthesized logic, at the sizes that synthesis chose and the repair kept
  (``runs/power_breakdown.rst``).
* **Spine.** The slew buffers went, but the timing repair took much of it
  back on the same long nets into the tiles, with upsized logic and port
  buffers: the wires' own load stays, and the buffers that remain drive
  more of it. The setup kept in hand after routing costs the leakage
  recovery half its swaps at the top. The tree above the gates (2.85 mW) is
  release 1.1's, which the clock arrival needs.
* Not tried: the RTL lever. The breakdown names no register group that
  toggles with nothing reading it; one case of the kind was noticed in the
  RTL and left for a later build: masked columns (144 of the 2,304 valid
  beats of the tile's workload replay) run through the fill pipeline, whose
  results for them no output reads. The fill sections draw about 4.6 mW of
  the tile, so gating them for masked beats would save at most about 0.3
  mW a tile, an estimate from the breakdown, not a run.
* Not tried: a sizing ECO after routing. The router's repair already sizes
  all cells together before detailed routing, priced by the workload's
  power in the tile; its own power recovery changed nothing.

Each target is listed in ``signoff/pending`` with its figure and cause.

Second round (release 1.5)
--------------------------

Release 1.4 kept release 1.1's netlists and reached about half the cut.
The second round took the levers that the breakdown by reach
(``runs/power_breakdown.rst``, section Release 1.4's build by what a lever
can reach) priced highest: the tile's netlist (its clock network and its
logic at the sizes that synthesis chose), then the RTL, then the spine's
long nets and a sizing ECO after routing. Each was judged as before, at the
global route under the workload, and the judge (``tools/power_judge.sh``)
now prints the leakage of each level and the SLVT cells of each netlist
beside the total. All judge figures below are this project's reading of
the flow's parasitics; the sign-off figures are at the end.

Release 1.4's kept levers stay: the buffers behind the gates out where a
gate drives only its registers (with a buffer back for a slow edge),
registers drawn together by clock, placement and repair priced by the
workload, the top's release 1.1 placement and tree with one root delay, no
noise buffers into the tiles with 19% in hand, and the routed hold and
setup repair. The gate pairs went, because the netlist for power leaves no
pairs (below).

The tile
~~~~~~~~

Baseline: release 1.4's build, judged again at its global route this
round: 6.493 mW, setup +12.8 ps, insertion 332.9 ps at SS (routed 315.1
ps, against release 1.1's routed 313.0 ps), leakage 0.012321 mW before
the recovery. Each trial synthesized the tile in a scratch build folder
and laid it out with the build's settings.

.. list-table:: The tile's levers (workload replay at TT, mW; insertion is the mean at SS from the stage report)
   :header-rows: 1

   * - Lever
     - Global route
     - Routed
     - Timing and insertion
     - Kept
   * - Synthesis for power, the workload at the tile's ports priced
       (``synthesize -goal power`` with ``read_activity``): 79 clock gates
       against 576, area 3,085 against 3,173
     - 5.759 (leakage 0.011775)
     - not routed
     - setup +10.6 ps; insertion 351.6 ps at the global route
     - superseded by the next
   * - The same at high effort (area 2,999)
     - 5.653 (leakage 0.011814)
     - 5.616
     - setup +13.8 ps; insertion 346.0 ps, routed 325.6 ps (+12.6 ps on
       release 1.1)
     - yes, with the tree below
   * - A power weight of 3 (``-power 3``)
     - 5.718 (leakage 0.012230)
     - not routed
     - insertion 346.6 ps
     - no: more power than high effort
   * - Gate groups of at most 12 or 24 bits
     - 5.809, 5.836
     - not routed
     - insertion 352.6 and 360.8 ps
     - no: more power and later
   * - Leaves of the tree aimed at 50, 65 or 30 ps of slew (37.5 ps by
       default)
     - 5.636, 5.500, 5.712
     - not routed
     - insertion 348.0, 364.4 and 374.3 ps
     - no: slower leaves make the tree later
   * - A ``BUFx12f`` at the tree's root
     - 5.727
     - 5.689
     - routed insertion 322.1 ps (+9.1 ps)
     - no: 0.9 ps left of the 10 ps window
   * - The same and trunk buffers up to ``BUFx12f``
       (``flow/smx_tile_power/config.mk``)
     - 5.730
     - 5.693
     - setup +19.9 ps routed; insertion 317.8 ps (+4.8 ps)
     - yes
   * - RTL under ``SMX_POWER`` (below)
     - 5.568
     - 5.534
     - setup +15.1 ps routed; insertion 319.9 ps (+6.9 ps)
     - yes
   * - Sizing ECO after routing, tile first (below)
     - \-
     - see below
     - \-
     - no at the tile: it takes the slack that the leakage recovery needs
   * - The router's power recovery at the tree stage, with the workload
       pricing (``runs/power_breakdown.rst``)
     - 6.430 at the tree stage against 6.489
     - not routed
     - setup -7 ps
     - no: most of it is the threshold swaps that the leakage recovery
       makes after routing

Synthesis for power gates a register only where its enable is off often
enough under the workload to pay for the gate, so most registers of the
fill pipeline, enabled for every beat, now hang on the trees behind the
root section gates. The gates' own power fell from 0.346 to 0.054 mW and
the tree below them from 1.005 to 0.831 mW, but the insertion rose by 13
ps at the global route and by 12.6 ps routed, past the 10 ps window that
the top's kept tree leaves. Slower leaves made it later still. A stronger
root and trunk bring it back: 317.8 ps routed on the netlist for power
without the RTL change, 319.9 ps with the RTL change and after the leakage
recovery (``make power-tile-insertion``, against release 1.1's 313.0 ps).
The merge of gate pairs found no pair to merge on the netlist for power
and stops by design, so the step is left out.

The netlist fills 55.6% of release 1.1's core at placement, under the
floor of 56% that the floorplan check derives from the starting
utilization. The outline is release 1.1's, fixed by the start's 58% at
RTL freeze and frozen for a drop-in, so the floorplan and utilization
checks now hold a drop-in tile to its frozen outline and to the ceiling
alone (``FROZEN_OUTLINE``). The recovered tile reads 59.2%.

The RTL lever
~~~~~~~~~~~~~

The register loads by reach named the masked columns: 5.9% of the fill
pipeline's loads carry a beat that no output reads, about 0.25 mW a tile
by estimate. Under ``SMX_POWER`` three registers now hold on such beats:
the lane's score register on a masked column (``s00_score``), the block
store's distance on a masked read (``s15_distance``) and its rescale
difference on the first swap of a pass (``s14_delta``), whose factor is
forced to zero. No register was added, the root gates and stall enables
are unchanged, and each enable carries two assertions in the RTL, that
the register holds on the beats it drops and takes the next one
(``a_score_held``, ``a_score_taken`` and their twins). A fourth enable, on
the store's entries for masked columns, cost synthesis the clock gates of
the 32 store-mask bits and was left out. Routed, the tile reads 5.534 mW
against 5.693 mW, and after the leakage recovery 5.462 mW against
5.629 mW (leakage 0.007376 against 0.007290 mW).

Verification of the build's RTL (``signoff run --only
lock,design,bench,coverage,mutants`` on both build configurations, with
the define): benches pass at both levels, lines and branches 100% in the
tile and 99.7% at the top, both values of each new enable seen (tile:
``s00_score`` loaded 65,990 and held 13,556 times), mutants 27 of 30 and
20 of 20 in the tile, 29 of 30 and 18 of 20 at the top, the same
survivors as without the define. The lane tests (``tests/lane/run.sh``)
put a masked column at every position of a block and of a pass, with and
without a stall, and pass with and without the define
(``doc/verification.rst``).

The spine
~~~~~~~~~

.. list-table:: The spine's levers (spine's own cells at TT under the top bench's workload run, mW)
   :header-rows: 1

   * - Lever
     - Global route
     - Routed
     - Kept
   * - Control: release 1.4's top again, in a copy of its build
     - 12.041
     - 12.947
     - \-
   * - Repeaters on the long nets into and out of the tiles by rule
       (``flow/palmas_smx_power/repeaters.tcl``, ``doc/floorplan.rst``):
       ``BUFx4f`` at most 147.744 um apart, drivers sized to match, in
       place of the placement's buffers; the setup kept in hand after
       routing from the correlation record (7 ps instead of 10 ps)
     - 11.891
     - 12.629 (-2.5%); 398 hold buffers at the global route against 1,125
     - yes
   * - Sizing ECO on the routed top (below), on release 1.4's layouts
     - \-
     - 12.660 sized, 12.645 after the recovery (from 12.948)
     - yes

The repeater rule took 1,494 of the placement's buffers off 1,797 nets and
put in 711 to 725 ``BUFx4f``, and the global route's repair then touched 24
of them. Most of the routed gain (0.22 of 0.32 mW) is in hold buffers,
whose cause was not traced. Power moved between groups: the resized
drivers count as synthesized logic (1.70 mW in the spine against 1.00 mW
in release 1.4) and the repeaters as slew and load repair, while the
timing repair fell from 2.42 to 0.96 mW. The global route's congestion
rose from 16 to 210 on its gcell edges, with 2 edges over their tracks,
which detailed routing cleared. Routed on release 1.4's tile, the port
registers' mean clock arrival came 16.5 ps earlier at SS than in the
control, although no register moved by more than 1.4 ps before routing;
on the build's own tile it is measured at sign-off (below).

Sizing after routing
~~~~~~~~~~~~~~~~~~~~

``flow/eco/size_down.tcl`` steps a data-path cell of a routed layout down
to the next smaller drive of its own flavour where its worst setup slack at
SS lies above the guard band and the slew and load of the nets it drives
stay at or below 81% of their limits. The guard bands are the leakage
recovery's (tile 13 ps against flat timing, top 27 ps setup and 17 ps
hold), since both ECOs spend slack against the same sign-off. A tile cell's
slack is read from flat slack tables of the tile in the top, worst of the
sixteen copies and both modes (``flow/eco/flat_slacks.tcl``). The clock
network, the registers and clock gates, the repairs' hold buffers (a
smaller one is faster at their light loads, which took the tile's hold at
FF from 10.2 to 8.6 ps in a trial) and on the top the chain behind each
output port (520 cells, whose slack hangs on the port budgets' reference
register) keep their cells. The smaller cells keep their origins, the
freed sites take fillers, the touched nets are routed again, and hold is
repaired on the extracted wires (``tools/sized_repair.tcl``), which also
writes the variant's SDC from its final extraction.

On release 1.4's layouts (a copy of its build) the first trial sized 1,145
tile and 3,004 top cells and left two misses after the leakage recovery:
flat setup inside the tiles at -2.5 ps, because the tile's recovery spent
its own slack down to its band after the sizing had spent the flat slack,
and the top's ``scan_out[0]`` at -9.0 ps, because each session picked the
port budgets' reference register on other wires. The fixes were a
recovery that also keeps the tile's flat band on flat tables of the sized
layouts, the SDC read again on the extracted wires in both ECOs
(``ECO_SDC_ON_WIRES``), and the output port chains kept out. The spine's
own cells then read 12.948 mW routed, 12.660 mW sized and 12.645 mW
recovered, with flat setup at +11.2, +12.4, +27.1 and +30.1 ps and the
top's final report at +11.3 ps.

On the build's own tile the sizing stepped down 1,332 tile cells (1,521
candidates) and 2,960 top cells. Tile sized first, the recovered tile read
0.0083937 mW of leakage at the sign-off's power check, over its 0.008363 mW
limit, and 5.3924 mW in all: the sizing had taken slack that the
threshold swaps would have used (5,954 LVT cells left, against 4,829
without the sizing), for 0.016 mW less power by the judge. The tile's
binding target is its leakage, so the build now recovers the tile from
its routed layout as release 1.4 did, sizes the top on the recovered
tile's views and then recovers the top (``make power-eco``).

The leakage recovery keeps 19% in hand on slew and capacitance where a
swap changes them (``ECO_LIMIT_MARGIN``, R22). With its options at their
defaults, the new swap script gives release 1.1's swap lists unchanged on
release 1.1's routed tile and top and the 1250 grade's first tile pass,
compared file for file; the 1250 grade's other passes were not run again.

Sign-off of the build (release 1.5, development)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Development runs of ``signoff run --record`` on the build of this
commit's flow (``make power-top power-eco`` in ``build/power``), without
the release bars: ``smx_tile_power`` says **SIGNOFF PASS** (28 checks)
and ``palmas_smx_power`` **SIGNOFF OPEN** (29 checks pass; the spine's
power goal stands open in ``signoff/pending``). They wrote the build's rows
of ``runs/signoff.csv``. The own checks are ``make power-own-checks``,
``make power-clock-arrival``, ``make power-tile-insertion`` and ``make
power-correlation`` on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Release 1.4
     - Release 1.5 build
   * - Tile ``power_mw``, TT, workload replay
     - 5.997 mW
     - 6.664 mW
     - 6.312 mW
     - 5.409 mW (-18.8%)
   * - Tile ``leakage_power_mw``, TT
     - 0.008363 mW
     - 0.008363 mW
     - 0.007925 mW
     - 0.007740 mW
   * - Spine's own cells (``spine_power_mw``), TT
     - 12.10 mW
     - 13.45 mW
     - 12.678 mW
     - 12.311 mW (-8.5%): **missed**
   * - Spine's own leakage, TT
     - 0.00532 mW
     - 0.00532 mW
     - 0.00460 mW
     - 0.00438 mW
   * - Block ``power_mw``, TT, workload
     - 108.06 mW
     - 120.07 mW
     - 113.68 mW
     - 98.85 mW (-17.7%)
   * - Full load, idle-power check
     - 180.30 mW
     - 200.33 mW
     - 189.35 mW
     - 165.07 mW (-17.6%)
   * - Idle over full load
     - 15%
     - 4.42%
     - 4.63%
     - 4.26%
   * - Setup at SS, hold at FF (sign-off)
     - >= 0
     - tile +17.4 and +10.7 ps, top +16.3 and +6.8 ps
     - tile +16.5 and +10.1 ps, top +12.0 and +7.7 ps
     - tile +16.7 and +8.6 ps, top +10.4 and +8.2 ps
   * - Flat timing, setup at SS (inside tiles, spine, spine to tile, tile
       to spine), after the recovery
     - >= 0
     - +4.6, +18.5, +28.6, +27.7 ps
     - +3.5, +13.4, +28.0, +30.3 ps
     - +1.2, +10.1, +27.7, +32.0 ps
   * - Flat timing, hold at FF, after the recovery
     - >= 0
     - +10.8, +5.5, +54.4, +16.9 ps
     - +10.3, +8.8, +48.5, +39.2 ps
     - +8.6, +9.3, +40.9, +36.2 ps
   * - Flat timing after the top's sizing, setup at SS and hold at FF
     - >= 0
     - \-
     - \-
     - +1.2, +10.1, +61.2, +104.6 ps; +8.6, +9.3, +40.9, +36.2 ps
   * - Port registers' mean clock arrival and the reference pin (own)
     - within 10 ps of release 1.1's
     - 570.0 and 567.1 ps at SS, 322.0 and 321.4 ps at FF
     - +7.8 and +6.6 ps at SS, +5.2 and +4.3 ps at FF
     - +1.0 and +0.2 ps at SS, +0.3 and -0.6 ps at FF
   * - Port registers' spread at SS (sign-off)
     - 45.45 ps
     - 29.9 ps
     - 43.9 ps
     - 36.9 ps
   * - Clock slew at the registers, TT (sign-off)
     - 60 ps
     - tile 22.5 ps, top 20.3 ps
     - tile 51.4 ps, top 53.1 ps
     - tile 54.6 ps, top 48.1 ps
   * - Tile's mean insertion at SS (own, routed and recovered)
     - within 10 ps of release 1.1's
     - 313.0 ps
     - 315.1 ps
     - 319.9 ps (+6.9 ps)
   * - Static IR drop (sign-off)
     - 2.5% top, 0.5% tile
     - top 2.35%, tile 0.21%
     - top 2.22%, tile 0.15%
     - top 2.09%, tile 0.17%
   * - SLVT cells
     - no SLVT in the build's repair; share at most 25%
     - 0
     - 0
     - 0
   * - Extraction, nets over 8 fF: median, 90th percentile, largest
     - the 19% in hand
     - \-
     - 0.957, 1.022, 1.199 (``apb_paddr[7]``)
     - 0.951, 1.024, 1.191 (``pclk``); largest internally driven 1.163
   * - Global route of the top: congestion, edges over their tracks
     - cleared by detailed routing
     - 26 edges, 3 over
     - 16, 3
     - 22, 3 (detailed routing: 0 violations)

The spine misses its target by 0.21 mW (1.7%). The breakdown of the
recovered build (``make power-judge-block``, the flow's parasitics) puts
47% of the spine in its clock network, the tree above the gates (2.87 mW)
and the 1,090 clock gates (1.09 mW) being release 1.1's, which the port
budgets' clock arrival needs (R15), and the rest spread over the
registers' data (1.39 mW), logic with the repeaters' drivers (1.70 mW),
the repeaters (0.79 mW), timing repair (0.96 mW), hold repair (0.88 mW)
and the port buffers (0.94 mW). Not tried: gates in pairs at the top away
from the port registers (the tile's pairs saved about 0.8 uW a pair), a
hold margin after routing set from the correlation record as the setup
margin now is, and a top netlist and tree of its own, which R15 rules out
for this build.

Flat setup inside the tiles ends at +1.2 ps, against release 1.4's +3.5
ps: the tile's recovery keeps its own 13 ps band, which the flat run
reads up to 12 ps lower on the tile of this netlist.

Release 1.5's layouts
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mended the top's RTL, so the build's top was laid out again on
the 1100 grade's new placement and tree (``runs/release_1_5.rst``). Three
settings changed with it: stacks at the spine's ends added before the
global route (the drop read 3.12% without them), 19% of slew and
capacitance kept in hand by the routed repair, and the clock gates keeping
their buffer from 60 ps of placed edge (was 70; 317 gates keep one). At the
release bars the tile is unchanged (5.409 mW, SIGNOFF PASS), the block
draws 98.87 mW and full load is 165.33 mW (idle 4.22%), the spine's own
cells 12.33 mW (missed, 12.10 needed) with 0.00500 mW of leakage, and
setup and hold at the top are +12.2 and +8.8 ps. The port registers'
mean arrival is +9.4 ps at SS and +8.3 ps at FF from the 1100 grade's,
and the reference pin's +10.2 and +9.5 ps, over the 10 ps allowed at SS.

Release 1.6's layouts
~~~~~~~~~~~~~~~~~~~~~

The root delay is chosen on placed wires before the global route, and on
release 1.5's routed and recovered top it read 8.4 ps later than that
estimate against the 1100 grade's layout. From release 1.6 a root trim
after the top's recovery (``make power-root-trim``) tries the root delay's
cell in the build's flavours on the extracted wires and keeps the one
nearest the 1100 grade's arrival: BUFx12f in LVT for RVT. The port
registers' mean arrival is then +1.8 ps at SS and +5.6 ps at FF from the
1100 grade's, the reference pin's +2.7 and +6.8 ps. The spine's own cells
still draw 12.33 mW (``runs/release_1_6.rst``).
