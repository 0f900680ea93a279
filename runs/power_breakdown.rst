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

