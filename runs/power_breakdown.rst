Where the power goes (release 1.1 and the low-power build)
==========================================================

The low-power build of the 1100 grade began with this breakdown of release
1.1's routed layouts, which set the order of the levers
(``runs/power_recovery.rst``); the build's own breakdown stands beside it.

Method
------

``make power-breakdown`` (``flow/grade_power.mk``) takes each build's
routed and recovered layouts, the flow's final netlist and SPEF of the
tile and of the top, and for each:

* runs the top's testbench ``workload`` run on both netlists in the
  simulator, the top's and every tile's own nets dumped, and reads the dump
  at TT with ``scripts/power_instances.tcl`` over the whole run (what the
  sign-off's power check reads) and over the busy window (full load, the
  window of the idle-power check);
* runs the tile bench's ``workload`` run, the replay of tile 7's traffic, on
  the tile's netlist alone, and reads it the same way;
* sorts every cell's power with ``scripts/power_breakdown.py``: the clock
  network (the tree's buffers above and below the clock gates, the clock
  gates, and the registers' clock pins, which is what a register draws with
  its data pins held still in a second pass), the registers' data (the
  rest of their power), the synthesized logic, and the cells that the
  layout added, by the prefix of their names (slew and load repair, timing
  repair, hold repair, port buffers, scan buffers); the tile's cells also
  by pipeline section, a register by the module that holds it and any other
  cell by the registers that it reaches;
* and ``scripts/power_compare.py`` sets both builds side by side.

The script stops on a missing file, an unread row or a cell name that gives
no origin, and when the cells do not add up to the design's total within
0.1%; its fault run (``make power-breakdown-fault``) cuts one row short and
fails. The figures are this project's own reading of the flow's parasitics,
not the sign-off's: release 1.1's block reads 120.09 mW here against the
sign-off's 120.07 mW, and its tile 6.737 mW against 6.664 mW, since the
sign-off extracts the layout itself. The spine's own cells read 13.757 mW
in the flat reading, where the sign-off counts 13.447 mW with the tiles as
macros of their views.

The tables below were written by ``make power-breakdown`` on the build of
this commit's flow (the generated part, from ``scripts/power_compare.py``,
is copied as written). Release 1.1 is the build of ``flow/eco`` on release
1.0's layouts, as make signoff rebuilds it.

What decided the order
----------------------

* **Spine.** At the workload, 47% is the clock network (2.84 mW in the tree
  above the clock gates, 1.02 mW in the 1,089 buffers, 1,063 of them BUFx4,
  that the tree builder put behind the spine's 1,090 clock gates, 0.70 mW
  in the gates, 1.93 mW at the registers' clock pins) and 38% the cells
  that the layout added: 2.61 mW in 5,476 slew and load buffers, 1.46 mW in
  timing repair, 0.55 mW in hold buffers and 0.60 mW in port buffers.
  Release 1.0's global-route log gives the slew buffers' origin: its repair
  inserted 5,185 buffers in 5,085 nets, 4,839 of them nets into or over the
  tiles that the router gave sharper edges against noise from their
  neighbours, which no limit of the sign-off asks for.
  The synthesized logic is 5.5%.
* **Tile.** 43% is the clock network (1.30 mW in the tree below the root
  section gates, of which 0.53 mW in the 569 buffers behind the clock gates
  of synthesis, five or six registers each; 0.33 mW in the gates; 1.10 mW
  at the registers' clock pins) and 36% the synthesized logic. The tanh
  section draws 54% of the tile (3.62 mW).
* **Registers' data** are 14% of the tile and 9% of the spine, spread over
  their groups; in the tile no group of registers draws a tenth of the
  register data.

Hence the order: the clock trees first (the buffers behind the gates at
both levels), then the spine's repair buffers, then sizing; the RTL lever
was not taken (``runs/power_recovery.rst``).

Both builds
-----------

.. list-table:: Power at TT under the top bench's workload run, whole run (mW)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Build
     - Change
   * - spine's own cells: Clock tree above the gates
     - 2.842
     - 2.856
     - +0.014
   * - spine's own cells: Clock tree below the gates
     - 1.015
     - 0.051
     - -0.964
   * - spine's own cells: Clock gates
     - 0.704
     - 1.093
     - +0.389
   * - spine's own cells: Register clock pins
     - 1.925
     - 1.906
     - -0.018
   * - spine's own cells: Register data
     - 1.299
     - 1.328
     - +0.029
   * - spine's own cells: Combinational logic (synthesized)
     - 0.752
     - 0.996
     - +0.244
   * - spine's own cells: Added: slew and load repair
     - 2.609
     - 0.445
     - -2.163
   * - spine's own cells: Added: timing repair
     - 1.458
     - 2.416
     - +0.958
   * - spine's own cells: Added: hold repair
     - 0.549
     - 0.871
     - +0.322
   * - spine's own cells: Added: port buffers
     - 0.601
     - 0.958
     - +0.357
   * - spine's own cells: Added: scan buffers
     - 0.005
     - 0.008
     - +0.003
   * - **spine's own cells: total**
     - **13.757**
     - **12.929**
     - **-0.829 (-6.0%)**
   * - tile 7: Clock tree above the gates
     - 0.164
     - 0.185
     - +0.022
   * - tile 7: Clock tree below the gates
     - 1.298
     - 0.974
     - -0.324
   * - tile 7: Clock gates
     - 0.334
     - 0.345
     - +0.010
   * - tile 7: Register clock pins
     - 1.103
     - 1.098
     - -0.005
   * - tile 7: Register data
     - 0.942
     - 0.935
     - -0.007
   * - tile 7: Combinational logic (synthesized)
     - 2.393
     - 2.351
     - -0.042
   * - tile 7: Added: timing repair
     - 0.423
     - 0.387
     - -0.037
   * - tile 7: Added: hold repair
     - 0.052
     - 0.078
     - +0.026
   * - tile 7: Added: port buffers
     - 0.028
     - 0.026
     - -0.002
   * - tile 7: Added: scan buffers
     - 0.000
     - 0.000
     - +0.000
   * - **tile 7: total**
     - **6.737**
     - **6.378**
     - **-0.359 (-5.3%)**
   * - **block**
     - **120.085**
     - **113.554**
     - **-6.531 (-5.4%)**

.. list-table:: Power at TT under full load (the busy window) (mW)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Build
     - Change
   * - spine's own cells: Clock tree above the gates
     - 2.842
     - 2.856
     - +0.014
   * - spine's own cells: Clock tree below the gates
     - 1.320
     - 0.059
     - -1.261
   * - spine's own cells: Clock gates
     - 0.753
     - 1.262
     - +0.509
   * - spine's own cells: Register clock pins
     - 2.470
     - 2.447
     - -0.024
   * - spine's own cells: Register data
     - 2.215
     - 2.266
     - +0.051
   * - spine's own cells: Combinational logic (synthesized)
     - 1.311
     - 1.738
     - +0.426
   * - spine's own cells: Added: slew and load repair
     - 4.552
     - 0.777
     - -3.775
   * - spine's own cells: Added: timing repair
     - 2.544
     - 4.216
     - +1.672
   * - spine's own cells: Added: hold repair
     - 0.958
     - 1.521
     - +0.562
   * - spine's own cells: Added: port buffers
     - 1.049
     - 1.673
     - +0.624
   * - spine's own cells: Added: scan buffers
     - 0.009
     - 0.014
     - +0.006
   * - **spine's own cells: total**
     - **20.024**
     - **18.828**
     - **-1.196 (-6.0%)**
   * - tile 7: Clock tree above the gates
     - 0.164
     - 0.185
     - +0.022
   * - tile 7: Clock tree below the gates
     - 2.201
     - 1.641
     - -0.560
   * - tile 7: Clock gates
     - 0.494
     - 0.533
     - +0.039
   * - tile 7: Register clock pins
     - 1.911
     - 1.901
     - -0.010
   * - tile 7: Register data
     - 1.599
     - 1.588
     - -0.011
   * - tile 7: Combinational logic (synthesized)
     - 4.181
     - 4.107
     - -0.074
   * - tile 7: Added: timing repair
     - 0.739
     - 0.675
     - -0.065
   * - tile 7: Added: hold repair
     - 0.091
     - 0.136
     - +0.045
   * - tile 7: Added: port buffers
     - 0.050
     - 0.045
     - -0.004
   * - tile 7: Added: scan buffers
     - 0.000
     - 0.000
     - +0.000
   * - **tile 7: total**
     - **11.429**
     - **10.812**
     - **-0.617 (-5.4%)**
   * - **block**
     - **200.328**
     - **189.346**
     - **-10.982 (-5.5%)**

.. list-table:: The tile under its bench's workload replay, at TT (mW)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Build
     - Change
   * - Clock tree above the gates
     - 0.164
     - 0.185
     - +0.022
   * - Clock tree below the gates
     - 1.297
     - 0.974
     - -0.324
   * - Clock gates
     - 0.334
     - 0.344
     - +0.010
   * - Register clock pins
     - 1.102
     - 1.097
     - -0.005
   * - Register data
     - 0.942
     - 0.935
     - -0.007
   * - Combinational logic (synthesized)
     - 2.393
     - 2.351
     - -0.042
   * - Added: timing repair
     - 0.423
     - 0.387
     - -0.037
   * - Added: hold repair
     - 0.052
     - 0.078
     - +0.026
   * - Added: port buffers
     - 0.029
     - 0.027
     - -0.003
   * - Added: scan buffers
     - 0.000
     - 0.000
     - -0.000
   * - **total**
     - **6.737**
     - **6.377**
     - **-0.359 (-5.3%)**

.. list-table:: The tile by pipeline section, workload replay at TT, release 1.1 / build (mW)
   :header-rows: 1

   * - Section
     - Clock
     - Register data
     - Logic
     - Added cells
     - Total
   * - tanh
     - 1.123 / 0.978
     - 0.475 / 0.470
     - 1.694 / 1.671
     - 0.324 / 0.294
     - 3.617 / 3.414
   * - shared
     - 0.570 / 0.428
     - 0.000 / 0.000
     - 0.016 / 0.013
     - 0.010 / 0.007
     - 0.596 / 0.448
   * - block_store
     - 0.201 / 0.238
     - 0.189 / 0.189
     - 0.118 / 0.113
     - 0.074 / 0.075
     - 0.582 / 0.616
   * - scale_convert
     - 0.163 / 0.144
     - 0.066 / 0.066
     - 0.223 / 0.219
     - 0.010 / 0.009
     - 0.463 / 0.438
   * - cap_round
     - 0.123 / 0.099
     - 0.062 / 0.061
     - 0.202 / 0.197
     - 0.005 / 0.002
     - 0.393 / 0.359
   * - control
     - 0.297 / 0.286
     - 0.054 / 0.054
     - 0.009 / 0.009
     - 0.015 / 0.013
     - 0.375 / 0.362
   * - lane s00
     - 0.098 / 0.106
     - 0.053 / 0.054
     - 0.000 / 0.000
     - 0.051 / 0.073
     - 0.202 / 0.233
   * - row_sum
     - 0.144 / 0.142
     - 0.010 / 0.010
     - 0.031 / 0.031
     - 0.005 / 0.005
     - 0.190 / 0.189
   * - exp_fp8
     - 0.084 / 0.071
     - 0.017 / 0.017
     - 0.072 / 0.072
     - 0.002 / 0.001
     - 0.175 / 0.161
   * - rescale
     - 0.022 / 0.028
     - 0.008 / 0.007
     - 0.022 / 0.021
     - 0.001 / 0.002
     - 0.053 / 0.060
   * - config
     - 0.045 / 0.053
     - 0.002 / 0.002
     - 0.000 / 0.000
     - 0.000 / 0.001
     - 0.048 / 0.055
   * - lane s19
     - 0.026 / 0.026
     - 0.005 / 0.005
     - 0.003 / 0.003
     - 0.000 / 0.000
     - 0.034 / 0.034
   * - outputs
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.003 / 0.003
     - 0.007 / 0.007
     - 0.009 / 0.009

Release 1.4's build by what a lever can reach
---------------------------------------------

The second round (release 1.5) began from release 1.4's build broken down
by what a lever can still reach: which register loads carry a beat that an
output reads, how much power stands in cells with setup slack to give, what
the spine's added cells drive, and why the router's own power recovery did
nothing. Every figure below comes from the clean release 1.4 build of
commit 812ee11 (``runs/release_1_4.rst``), its routed and recovered layouts
and its breakdown tables, by the make targets named with each table; the
targets read any build folder (``POWER_BUILD_DIR``) and fail on a missing
file or an unread row, and each has a fault run that was seen failing.

Register loads by reach
~~~~~~~~~~~~~~~~~~~~~~~

The breakdown above prices each section of the tile, but not which of its
register loads carry a beat that an output reads. We replayed the tile
bench's ``workload`` run on the RTL of release 1.4 (the 1100 grade's
``rtl/``, no define) in the simulator, dumped every register of the tile,
and sorted each load of each register group by the beat that its stage held.
The tile's registers were then joined, by name, with the build's breakdown
table of the tile under the same replay.

We count a load exactly as the RTL gives it. A register loads at a rising
edge of ``clk`` when its section clock pulses at that edge (the root gate's
output in the dump, ``clk_fill``, ``clk_store``, ``clk_drain`` or
``clk_stat``) and its ``always_ff`` condition holds on the values before the
edge. Nested data conditions count too (``s13_block_max`` and ``s14_max``),
and so does a reset branch. The beat of a load is that of the stage that the
register takes from:

* **stalled** when ``stall_q`` is high,
* **idle** in reset or when the stage's valid flag is low,
* **masked** when the stage's mask flag is set, and
* **valid** otherwise.

The fill stages carry ``in_mask`` in ``sNN_beat.mask``. The drain reads it
back from the control's store mask into ``s15_beat`` to ``s17_beat``, and
``s18`` holds what ``s17`` held when it loaded. The swap, the rescale stages,
the row sum's block terms and the statistics words hold no column, so they
are never masked.

The replay is 4,025 cycles with one reset and one unbroken stream of 2,304
beats (57.2% of the cycles), of which 144 (6.25%) are masked. It holds no
stall.

* Every datapath group of the fill pipeline (``s00_score``, the
  configuration, ``scale_convert``, ``tanh`` with ``reciprocal``,
  ``cap_round``) loads in 57.2% of the cycles, 93.75% for valid beats and
  6.25% for masked ones. None loads for a bubble, because each is enabled
  by its stage's valid flag.
* Each block store half is written in 28.6% of the cycles, one 16-bit entry
  at a time, with the same masked share.
* ``s15_distance``, ``s16_power`` and ``s17_*`` of ``exp_fp8`` load masked
  beats whose results are thrown away. ``s18_prob`` and ``s19_prob`` then
  load the forced zero, which the output reads, and ``sum_block`` adds it.
* The rescale stages, the row sum's block terms, ``fp32_pack`` and
  ``s19_stat`` load valid words only.
* Idle loads are only in the control. These are the valid shift registers,
  the registers clocked in every cycle (``stall_q``, ``rst_q``, the gate
  enables and the output offers) and the rescale valids, which idle in 94%
  of their loads. They clear the valids, so no lever takes them (0.012 mW).

.. list-table:: Register loads by section under the tile bench's workload replay (4,025 cycles), with the power at TT that an enable for masked beats could reach
   :header-rows: 1

   * - Section
     - Register bits
     - Loads (% of bit-cycles)
     - Valid (%)
     - Masked (%)
     - Stalled (%)
     - Idle (%)
     - Registers (mW)
     - Reach in registers (mW)
     - Reach in logic and gated tree (mW)
   * - tanh
     - 850
     - 57.2
     - 93.8
     - 6.2
     - 0.0
     - 0.0
     - 1.058
     - 0.057
     - 0.099
   * - block_store
     - 1,146
     - 3.4
     - 94.6
     - 5.4
     - 0.0
     - 0.0
     - 0.236
     - 0.014
     - 0.019
   * - scale_convert
     - 130
     - 57.2
     - 93.8
     - 6.2
     - 0.0
     - 0.0
     - 0.155
     - 0.010
     - 0.016
   * - cap_round
     - 100
     - 57.2
     - 93.8
     - 6.2
     - 0.0
     - 0.0
     - 0.129
     - 0.006
     - 0.006
   * - lane s00
     - 64
     - 57.2
     - 93.8
     - 6.2
     - 0.0
     - 0.0
     - 0.098
     - 0.006
     - 0.005
   * - exp_fp8
     - 74
     - 57.2
     - 93.8
     - 6.2
     - 0.0
     - 0.0
     - 0.068
     - 0.004
     - 0.006
   * - config
     - 31
     - 57.2
     - 93.8
     - 6.2
     - 0.0
     - 0.0
     - 0.024
     - 0.001
     - 0.000
   * - rescale
     - 192
     - 3.6
     - 100.0
     - 0.0
     - 0.0
     - 0.0
     - 0.016
     - 0.000
     - 0.000
   * - row_sum
     - 432
     - 6.2
     - 96.3
     - 3.7
     - 0.0
     - 0.0
     - 0.043
     - 0.000
     - 0.000
   * - lane s19
     - 48
     - 23.1
     - 94.8
     - 5.2
     - 0.0
     - 0.0
     - 0.018
     - 0.000
     - 0.000
   * - control
     - 225
     - 47.4
     - 87.6
     - 5.1
     - 0.0
     - 7.4
     - 0.186
     - 0.000
     - 0.000
   * - **tile**
     - **3,292**
     - **27.5**
     - **93.2**
     - **5.9**
     - **0.0**
     - **0.9**
     - **2.032**
     - **0.097**
     - **0.152**

The register power is the breakdown's clock pins and data of the group's
cells (2.032 mW in all). The reach in registers is the clock pins times the
group's masked share of loads, plus the data times the share of its toggles
that would go if the register held through its masked loads. Groups whose
masked loads are read (``s18_prob``, ``s19_prob``, ``sum_block`` and the
control's flags, which carry the column and the mask) count no reach. The
reach in logic and the gated tree applies the same shares to each section's
logic, added cells and tree below the gates.

The groups that load for beats no output reads are:

* the fill pipeline, led by ``tanh`` ``s04_*`` (0.011 mW), ``s03_*``
  (0.010 mW), ``s09_*`` (0.007 mW) and ``scale_convert`` ``s01_*``
  (0.006 mW), then ``s00_score``, ``reciprocal`` ``s06_*`` to ``s08_*``,
  ``cap_round`` and the configuration (0.079 mW in all);
* the block store halves (0.006 mW each), whose masked entries are read
  only to be zeroed;
* ``s15_distance``, ``s16_power`` and ``s17_*`` (0.006 mW).

Together an enable for masked beats could reach 0.097 mW in the registers
and 0.152 mW in their sections' logic and gated tree, 0.25 mW a tile in all
(``tanh`` alone 0.156 mW). This is less than the plan's 0.29 mW because
masked columns toggle the datapath less than valid ones (4.2% of ``tanh``'s
register toggles against 6.25% of its loads). If they toggled alike, the
same sums would give 0.31 mW.

The figures were made by ``make power-reach-activity``
(``flow/power_reach.mk``) with ``POWER_REACH_RTL_REV=b8eda57`` and
``POWER_REACH_TABLES`` set to the build's breakdown folder of the tile. The
full table of the 56 groups is ``beat_activity.rst`` in
``$(POWER_BUILD_DIR)/reach/activity``. The script fails on a missing file or
signal, an unread line of the dump, a group without registers, a register of
the breakdown that falls in no group, and shares or power that do not add
up. It also fails when a register changes at an edge where its load
condition does not hold. The fault run (``make power-reach-activity-fault``)
cuts ``s12_valid`` out of the dump and fails.

Not checked in the register loads:

* Stalls. The replay has none, so its stalled column is zero. A run of the
  bench's ``stalled`` test through the same dump and script (not joined with
  power) put stalled loads only in the control's registers clocked in every
  cycle, because the root gates close during a stall.
* The change check catches a load condition that misses a load, not one
  that adds loads where the value stays. In one stream, a condition taken
  from the wrong stage shows only at the stream's ends.
* We did not check in the netlist that every enabled register sits behind a
  clock gate of synthesis, which the clock pin share assumes. The gated tree
  includes buffers behind the root gates, which a masked-beat enable leaves
  running, so that part is an upper bound. The toggles are the RTL's, so
  the netlist's glitches are not counted.

The levers of release 1.5 that act on the layout (a sizing ECO after
routing, repeaters on the spine's long nets) can only take power from
cells that have slack to give. We therefore priced the low-power build's
cells by their worst setup slack, sorted the spine's added cells by the
interface of the nets they drive, and ran the router's power recovery
again on the build's tile.

Power by slack band
~~~~~~~~~~~~~~~~~~~

``scripts/slack_bands.tcl`` runs the flat timing of the recovered layouts
at SS (``constraints/palmas_smx_func.sdc``, propagated clocks, the top's
and the tile's SPEF with ``read_spef -path`` on each of the 16 copies, as
``scripts/flat_timing.tcl`` does) and writes each cell's worst setup slack
over its pins. A tile cell takes the worst of its 16 copies in the flat
run; the tile's own timing, with its port budgets, is not used.
``scripts/slack_bands.py`` sums the power of the breakdown's tables by
band: the tile bench's workload replay for the tile, the top bench's
workload run for the spine's own cells. The clock network (tree, gates and
registers' clock pins) and the registers' data stand in rows of their own.
The last column counts the power of cells that have a smaller size of the
same function outside the flow's dont_use list (``*x1p*``, ``*xp*``).

The figures were written by ``make -f Makefile -f flow/power_reach_layout.mk
power-slack-bands`` on the clean release 1.4 build (``POWER_BUILD_DIR``
and the ``REACH_RELEASE_*`` folders pointed at it). The flat runs read
+3.54 ps (build) and +4.61 ps (release 1.1) worst setup slack, as the
flat timing check does.

.. list-table:: The tile, by worst setup slack over its 16 copies (mW, workload replay at TT)
   :header-rows: 1

   * - Worst setup slack
     - Cells
     - Logic
     - Timing repair
     - Hold and other added
     - Total
     - Above the smallest size
   * - below 10 ps
     - 125
     - 0.037
     - 0.003
     - 0.000
     - 0.040
     - 0.010
   * - 10 to 25 ps
     - 9,342
     - 1.295
     - 0.238
     - 0.000
     - 1.533
     - 0.331
   * - 25 to 50 ps
     - 3,595
     - 0.428
     - 0.050
     - 0.000
     - 0.478
     - 0.068
   * - 50 to 100 ps
     - 2,548
     - 0.218
     - 0.019
     - 0.003
     - 0.240
     - 0.024
   * - 100 to 200 ps
     - 2,048
     - 0.178
     - 0.006
     - 0.013
     - 0.197
     - 0.021
   * - over 200 ps
     - 3,080
     - 0.195
     - 0.071
     - 0.088
     - 0.354
     - 0.125
   * - no setup path
     - 198
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - **data path**
     - **20,936**
     - **2.351**
     - **0.387**
     - **0.105**
     - **2.842**
     - **0.580**
   * - register data
     - 3,292
     - \-
     - \-
     - \-
     - 0.935
     - \-
   * - clock network
     - \-
     - \-
     - \-
     - \-
     - 2.600
     - \-
   * - **total**
     -
     -
     -
     -
     - **6.377**
     -

.. list-table:: The spine's own cells, by worst setup slack (mW, top bench's workload run at TT)
   :header-rows: 1

   * - Worst setup slack
     - Cells
     - Logic
     - Timing repair
     - Hold repair
     - Other added
     - Total
     - Above the smallest size
   * - below 10 ps
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - 10 to 25 ps
     - 771
     - 0.021
     - 0.024
     - 0.145
     - 0.049
     - 0.240
     - 0.101
   * - 25 to 50 ps
     - 1,595
     - 0.057
     - 0.236
     - 0.146
     - 0.303
     - 0.743
     - 0.276
   * - 50 to 100 ps
     - 4,077
     - 0.159
     - 0.598
     - 0.390
     - 0.825
     - 1.973
     - 0.958
   * - 100 to 200 ps
     - 3,072
     - 0.079
     - 0.258
     - 0.163
     - 0.139
     - 0.640
     - 0.339
   * - over 200 ps
     - 8,237
     - 0.679
     - 1.300
     - 0.026
     - 0.095
     - 2.100
     - 1.370
   * - no setup path
     - 272
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - **data path**
     - **18,024**
     - **0.996**
     - **2.416**
     - **0.871**
     - **1.412**
     - **5.695**
     - **3.044**
   * - register data
     - 6,620
     - \-
     - \-
     - \-
     - \-
     - 1.328
     - \-
   * - clock network
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5.906
     - \-
   * - **total**
     -
     -
     -
     -
     -
     - **12.929**
     -

"Other added" in the spine is the slew and load repair (0.445 mW), the
port buffers (0.958 mW) and the scan buffers. A band's figure is the
power of its cells, the switching of the nets they drive included. A
smaller cell saves its own internal power and the load of its input pin,
while the wire stays, so the figures bound what sizing can reach and are
no saving.

* **Tile.** The data path is 2.84 mW, and 1.57 mW of it lies below 25 ps
  of flat slack, where the tile has only +3.5 ps at its worst. Over
  100 ps stand 0.55 mW, and of these only 0.15 mW in cells with a smaller
  size left. A sizing ECO can therefore reach a small part of the tile's
  0.32 mW gap to its target; release 1.1's tile reads the same shape.
* **Spine.** The data path is 5.70 mW, and 2.74 mW of it has more than
  100 ps. Over 200 ps stand 2.10 mW, 1.30 mW of them in timing repair and
  1.37 mW in cells above their smallest size. That is where a sizing ECO
  or repeaters on the long nets can act (see below).

The spine's added cells by interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spine_buffers.py`` takes each added cell of the spine (by its
name's prefix, as the breakdown does) and follows its net through the
other added cells, forward to tile pins, ports or registers and backward
to its source, in the routed top's DEF. A net into a tile pin goes by the
pin (``in_*`` the score bus, ``cfg_*`` the configuration, ``stall_in``),
one from a tile pin ``out_*`` is an east stream, and the rest go by port
(``apb_*``, the west ``score_*`` ports, the east ``prob_*`` and
``stat_*`` ports), by scan pins, by the stall registers and by the APB
modules. The figures are from ``make -f Makefile -f
flow/power_reach_layout.mk power-spine-buffers`` on the same build.

.. list-table:: The spine's added cells by interface, release 1.1 / build (cells, mW at TT under the workload run)
   :header-rows: 1

   * - Interface
     - Slew and load repair
     - Timing repair
     - Hold repair
     - Port buffers
   * - score bus into the tiles
     - 1,000 / 4; 0.835 / 0.001
     - 955 / 955; 0.885 / 1.279
     - 0 / 0
     - 0 / 0
   * - east streams out of the tiles
     - 1,261 / 9; 0.190 / 0.003
     - 613 / 620; 0.103 / 0.203
     - 0 / 10; 0.000 / 0.000
     - 0 / 0
   * - west ports (score in, ready out)
     - 1,445 / 200; 1.387 / 0.430
     - 516 / 531; 0.427 / 0.844
     - 1,891 / 3,207; 0.491 / 0.767
     - 929 / 929; 0.533 / 0.850
   * - east ports (streams out, ready in)
     - 729 / 0; 0.122 / 0.000
     - 275 / 276; 0.039 / 0.085
     - 102 / 192; 0.004 / 0.009
     - 521 / 521; 0.068 / 0.108
   * - configuration, stall, APB, reset
     - 317 / 25; 0.000 / 0.000
     - 344 / 346; 0.000 / 0.001
     - 0 / 0
     - 27 / 27; 0.000 / 0.000
   * - scan
     - 213 / 57; 0.026 / 0.012
     - 49 / 49; 0.000 / 0.000
     - 597 / 1,335; 0.016 / 0.023
     - 15 / 14; 0.000 / 0.000
   * - spine logic
     - 511 / 2; 0.049 / 0.000
     - 315 / 298; 0.003 / 0.005
     - 168 / 447; 0.037 / 0.071
     - 0 / 0
   * - **total**
     - **5,476 / 297; 2.609 / 0.445**
     - **3,067 / 3,075; 1.458 / 2.416**
     - **2,758 / 5,191; 0.549 / 0.871**
     - **1,492 / 1,491; 0.601 / 0.958**

The timing repair grew by 0.958 mW without growing in number. The top
keeps release 1.1's placement and tree, and with them the repair's cells
of that stage: 3,041 of the build's 3,075 timing-repair cells are release
1.1's own, by name. Their power rose because each now drives a longer
wire. In release 1.1 the buffers against noise cut the nets into and over
the tiles into pieces; with them gone, each repair buffer drives the whole
wire, and a net's switching power counts to its driver. The global route's
repair then grew 1,580 of the inherited cells (most from BUFx2 to BUFx3).

.. list-table:: Timing repair of the spine, release 1.1 / build (median over the cells of the nets they drive)
   :header-rows: 1

   * - Interface
     - mW
     - Routed length (um)
     - Wire capacitance (fF)
     - Buffer size
     - Cells grown
     - Setup slack (ps)
   * - score bus into the tiles
     - 0.885 / 1.279
     - 46.2 / 70.8
     - 9.17 / 13.13
     - x2 / x3
     - 461 of 955
     - 292 / 340
   * - west ports (score in, ready out)
     - 0.427 / 0.844
     - 42.1 / 91.0
     - 8.80 / 19.14
     - x2 / x3
     - 250 of 514
     - 57 / 62
   * - east streams out of the tiles
     - 0.103 / 0.203
     - 42.3 / 92.4
     - 9.48 / 19.38
     - x2 / x3
     - 312 of 613
     - 215 / 289
   * - east ports (streams out, ready in)
     - 0.039 / 0.085
     - 47.9 / 98.5
     - 9.35 / 20.66
     - x2 / x3
     - 173 of 275
     - 41 / 92

These four interfaces add +0.957 mW of the +0.958 mW. The port buffers
show the same without any change of cell: 928 of the 929 buffers on the
west inputs are release 1.1's cells unchanged, and they draw 0.850 mW
against 0.533 mW because their nets run 40.8 um instead of 21.3 um
(median). The hold repair grew by 2,433 cells, 1,316 of them on the score
inputs into the west stage, whose hold the build repairs again on
extracted wires after routing (``runs/power_recovery.rst``), and 738 on
scan paths, which draw little under the workload.

The build's timing-repair buffers on the score bus sit at a median of
+340 ps, and 874 of the 955 (1.165 mW) have more than 200 ps. Setup no
longer needs them; they carry the wires' slew and load. They are the
largest block of power in the spine that a lever can reach: smaller
buffers, or repeaters placed for these wires, can take part of it, while
the wires' own load stays.

The router's power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/power_recovery.rst`` records that ``repair_timing -recover_power``
after the tree changed no cell. We ran it again on a copy of the build's
``4_cts.odb`` and ``4_cts.sdc``, with the libraries, corners, dont_use
list and parasitics estimate of the flow's clock-tree stage, with and
without the build's power pricing (``tools/power_pricing.tcl``, which the
build's hooks now source at every stage). These were scratch runs, kept
with their logs outside the repository; the stage reads setup +22.95 ps
and hold +10.01 ps before each call.

.. list-table:: ``repair_timing -recover_power`` on the build's tile after the tree
   :header-rows: 1

   * - Run
     - Cells changed
     - Setup after (ps)
   * - percent 1, 10, 50 or 100, with the pricing
     - 3,664 (2,713 threshold voltage, 951 size: 747 down, 208 up)
     - +15.83
   * - the same through the flow's repair options (``-setup_margin 0 -hold_margin 10``), or ``-match_cell_footprint``
     - 3,664
     - +15.83
   * - percent 0
     - 0
     - +22.95
   * - percent 100 without the pricing, also with a lower area price or with slack given for area
     - 0
     - +22.95
   * - percent 100 with the pricing and ``-skip_vt_swap``
     - 0
     - +22.95
   * - percent 100 with the pricing and ``-setup_margin 20``
     - 0
     - +22.95
   * - percent 100 with the pricing, the ``*xp*`` and ``*x1p*`` sizes allowed
     - 0
     - +22.95

The cause is the pricing. Without the workload's power at the tile's ports
the recovery takes every step back and changes nothing, whatever its
percent, margin or area price, which is the record's result. In the
record's table the recovery stands above the pricing lever, so we take
it to have run without it. With the pricing, the same call changes 3,664
cells. The other suspects do not explain it: any percent from 1 to 100
gives the same cells (0 does nothing, and the flow's own ``RECOVER_POWER``,
0 by default, is read only at the global route), 3 cells are dont_touch,
and the footprint limit changes nothing. A setup margin near the slack in
hand leaves no room, since the repair keeps another 1 to 1.5% of the
period for the wires to come on a placement.

The recovery works almost wholly by threshold voltage. Without the swaps
it changes no cell, and only 2,430 of the stage's 20,721 data-path cells
have a smaller size outside the dont_use list (8,162 would, with the
``xp`` sizes, but the recovery then takes its last step back whole).
Judged at the tree stage under the tile bench's workload replay
(``tools/power_judge.sh`` on a netlist and placement estimate written from
each database), the tile goes from 6.489 mW to 6.430 mW (-0.059 mW,
-0.9%) for 7 ps of setup.

What would make it work is to call it in a stage that has the pricing,
which the build's hooks now give. We do not expect it to be worth much.
Most of its saving is the swap from LVT to RVT that the leakage recovery
after routing already makes (the build's tile goes from 11,276 LVT cells
routed to 5,141 recovered), and the 7 ps that it gives away must be won
back by the global route's repair while the flat timing inside the tiles
holds +3.5 ps. A run of the tile to the global route with the call after
the post-tree repair costs a few minutes and would settle it; it was not
run.

Not checked in the layout's figures:

* Hold slack was not banded; the hold repair's cells are priced by their
  setup slack alone.
* The interface of a cell is read from the routed top's connectivity by
  rules of names; cells of the APB, configuration, stall and reset nets
  draw under 0.002 mW together and were not checked one by one.
* The recovery's result was judged at the tree stage only, not routed.
