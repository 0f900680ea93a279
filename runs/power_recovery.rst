Power recovery: the low-power build of the 1100 grade
=====================================================

The low-power build is the 1100 grade laid out again for power, for release
1.4: release 1.1's netlists (the build synthesizes them from the same RTL
with no define, and the digests of ``release/1.1/netlists.sha256`` hold
them), constraints, clocks, pins, outline, floorplan and tile count. It is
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

Sign-off of the build
---------------------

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
routing cleared; the map of the routed top's track use by layer is
``doc/images/palmas_smx_power_congestion.png`` (largest share 0.93 of a
layer's tracks in a 2 um bin, 6 bins at 90% or more; ``make
power-congestion``). The sign-off's extraction of the build's top against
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
