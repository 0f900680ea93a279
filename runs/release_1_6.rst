Release 1.6
===========

Release 1.6 holds the same three builds as release 1.5, with the same RTL,
netlists, tiles and 1100 grade layouts, and mends the two targets that
release 1.5's new tops missed where the earlier layouts of the same builds
had met them: the 1250 grade's flat setup at SS inside the spine, and the
low-power build's clock arrival at the reference pin. Both misses came
from steps after the routing (the tops' leakage recovery), and both are
mended there; no routing changed.

Release 1.6 is commit ``38449eb``. ``make signoff`` ran on a new clone of
it, with an empty build folder (a link to a new folder under
``/var/cache``) and an empty home folder, from 08:42:10 to 12:03:14 UTC on
25 December 2026 (3 h 21 min, 12,064 s, on 15 cores), with the release
bars (the default). It ended::

    make signoff: failed: power top sign-off

Every other step passed. The one failed step is the low-power top's
sign-off, which fails at the release bars on the spine's power goal alone,
an item of ``signoff/pending`` since release 1.4. So release 1.6 **is**
made by one clean ``make signoff``, and that run signs off five of the six
configurations; the low-power top is not signed off.

Before that run the mends were made and judged in the development build
folder: the tops' recoveries again (``make grade-1250-eco``, ``make
power-eco``), our own checks of both builds with their fault runs, and
the sign-off command with ``--record --only`` on the two changed tops
(size, placement, routing, slack, electrical, power, ir, clocks,
constraints, exceptions), whose figures are in ``runs/signoff.csv``
(commit ``38449eb``). Those runs could not judge the tiles' levels (the
recoveries had written the tiles' GDS again, byte for byte the same
layout but a new file, which no tile run had judged), so the two tops'
block power rows stayed release 1.5's; the release runs compared every
recorded figure and passed. The routed DEFs of all five recovered layouts
(both 1100 levels, the 1250 tile and top, the low-power tile and top) in
the clean run equal the development build's byte for byte (``md5sum``).

The 1250 grade: flat setup inside the spine
-------------------------------------------

Release 1.5's 1250 top read -12.2 ps of flat setup at SS inside the spine,
from ``u_west.skid_data[1740]`` to ``scan_out[2]`` (``make
flat-timing-ss`` with the grade's settings), where release 1.2's layout
had read +10.2 ps. The path is a scan chain's last register and six
buffers to its port, on the functional mode's 200 ps budget of a scan
output, 540 ps of data path in the 800 ps period.

Cause. The port budgets count from the register nearest the mean clock
arrival (the sign-off's SDC helper), and each timing session picks that
register on its own wires. The grade's leakage recovery read its SDCs
before the extracted wires, so its budgets counted from
``u_rst_sync.first_stage``, which shares 64.6 ps of clock path with the
launching register, and read that path at +17.5 ps; on the wires the same
session picks ``u_config_sync.next_cap[8]`` and reads -19.1 ps. The swap,
whose guard band at this top is 9 ps, took the path's six buffers from
SLVT to LVT and then RVT. The low-power build's recovery already read its
SDCs again on the wires (``ECO_SDC_ON_WIRES``, release 1.5); the 1250
grade's did not.

.. list-table:: The 1250 top's recovery, and flat timing at SS after it (inside tiles, spine, spine to tile, tile to spine)
   :header-rows: 1

   * - Recovery
     - Flat setup at SS
     - Worst path inside the spine
   * - Release 1.5: SDCs read before the wires
     - +4.0, -12.2, +10.0, +11.6 ps
     - ``u_west.skid_data[1740]`` to ``scan_out[2]``
   * - SDCs read again on the wires (``ECO_TOP_SDC_ON_WIRES``)
     - +4.0, -6.1, +10.0, +11.6 ps
     - ``u_east.u_prob_fifo.out_data[147]`` to ``prob_data[147]``
   * - and the output port chains kept (``ECO_TOP_KEEP_PORT_CHAINS``)
     - +4.0, +8.6, +10.0, +11.6 ps
     - ``score_data[355]`` to ``u_west.capture_data[355]``

Read on the wires, the swap's own pick still differed from the flat
check's (``u_west.skid_data[1527]``), which moved ``prob_data[147]`` by
more than the 9 ps band. A pick moves a port path's slack by the clock
path that the launching register shares with the reference register, up
to about 30 ps here, so the slack that one session reads on a port path is
no margin for the next to spend. The low-power build's sizing already
keeps the cell that drives each output port and the buffer chain behind it
(``flow/eco/size_down.tcl``, release 1.5); the swap now can too
(``ECO_KEEP_PORT_CHAINS`` in ``flow/eco/vt_swap.tcl``), and the 1250
grade's top sets it (744 and 731 cells kept in the two passes). Both
settings are the top's alone: the grade's tile, whose flat timing passed,
is recovered as before. The setup repair after the swap
(``flow/eco/vt_repair.tcl``) also reads its SDCs on the wires.

Input port paths still hang on the pick: the sign-off's worst path of the
recovered top runs from ``score_data[871]`` into the west stage, at
+4.4 ps.

The low-power build: clock arrival at the reference pin
-------------------------------------------------------

Release 1.5's low-power top read the reference pin's arrival +10.2 ps over
the 1100 grade's at SS (port registers +9.4 ps; FF +8.3 and +9.5 ps), by
``make power-clock-arrival``, against the build's 10 ps.

Cause. The build takes the buffers behind the spine's clock gates out and
gives their delay back with one buffer at the tree's root, chosen before
the global route as the cell that brings the mean arrival on placed wires
nearest the 1100 grade's (``flow/palmas_smx_power/pre_grt.tcl``). Release
1.5's placement left 317 gates with their buffer, so taking the others out
moved the mean by only 13.8 ps, less than the fastest root buffer adds:
BUFx12f read +1.8 ps on the placed wires. The routed and recovered layout
reads 8.4 ps more than the placed estimate relative to the 1100 grade's
layout: the gates that now drive their registers without a buffer load
more routed wire than the placement's estimate gives them.

Mend. A step of the top's leakage recovery, after the swap and before the
final report (``make power-root-trim``, through ``ECO_TOP_TRIM`` in
``flow/eco/eco.mk``): on the recovered database and its extracted wires,
at SS and at FF, the root buffer is tried in each of the build's flavours
(``scripts/clock_arrival.tcl`` with trials), the one whose port-register
mean and reference pin come nearest the 1100 grade's is chosen
(``scripts/clock_arrival_choose.py``, which fails where none is within
10 ps), and the database takes it (``flow/palmas_smx_power/root_trim.tcl``).
The flavours of a cell share its footprint, pins and pin shapes, so no
wire changes.

.. list-table:: The root trim on release 1.6's recovered top (change against the 1100 grade's, ps; make power-root-trim in the release run)
   :header-rows: 1

   * - Root buffer
     - Port registers at SS
     - Reference pin at SS
     - Port registers at FF
     - Reference pin at FF
   * - ``BUFx12f_ASAP7_75t_R`` (release 1.5)
     - +9.4
     - +10.2
     - +8.3
     - +9.5
   * - ``BUFx12f_ASAP7_75t_L``, chosen
     - +1.8
     - +2.7
     - +5.6
     - +6.8

Every register of the top and of the tiles sees the edge 7.5 ps earlier at
SS and 2.7 ps earlier at FF than in release 1.5; paths between registers
and the port budgets, which count from the reference register, move with
it. The spine's leakage reads 0.00501 mW (release 1.5: 0.00500 mW)
against the 0.00532 mW allowed.

The trim's fault run tries the flavours with the clock 30 ps late at its
source and fails (nearest 36.8 ps off), as does the clock arrival check's
own fault run; ``make signoff`` runs both among the build's review rows.

Verdicts at the release bars
----------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Build, level
     - Verdict at the release bars
   * - ``smx_tile_leakage``
     - 1100, tile
     - **SIGNOFF PASS**, 30 checks passed
   * - ``palmas_smx_leakage``
     - 1100, top
     - **SIGNOFF PASS**, 32 checks passed
   * - ``smx_tile_1250``
     - 1250, tile
     - **SIGNOFF PASS**, 29 checks passed
   * - ``palmas_smx_1250``
     - 1250, top
     - **SIGNOFF PASS**, 31 checks passed
   * - ``smx_tile_power``
     - low-power, tile
     - **SIGNOFF PASS**, 29 checks passed
   * - ``palmas_smx_power``
     - low-power, top
     - **SIGNOFF FAIL**: 30 passed; failed: goals (``spine_power_mw``)

The last lines of the six runs (``signoff run signoff/NAME.toml --release
-j 4``, steps of ``make signoff``)::

    SIGNOFF PASS smx_tile_leakage: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS palmas_smx_leakage: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS smx_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS palmas_smx_1250: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS smx_tile_power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL palmas_smx_power (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

and the failed item::

    FAIL  goals        5 of 6 items passed, 0 s
            fail spine_power_mw: 12.329 (at most 12.1)

Each run compared its figures with ``runs/signoff.csv`` and passed
``record`` (15 of 15 items at each tile, 21 of 21 at the 1100 and 1250
tops, 22 of 22 at the low-power top).

Figures
-------

From the release runs' ``report.json`` and, marked (own), from our own
checks in the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1100 grade
     - 1250 grade
     - Low-power build
   * - Setup at SS, top (tile)
     - >= 0
     - +26.4 ps (+17.4)
     - +4.4 ps (+7.5)
     - +13.3 ps (+16.7)
   * - Hold at FF, top (tile)
     - >= 0
     - +6.6 ps (+10.7)
     - +8.3 ps (+8.3)
     - +8.8 ps (+8.6)
   * - Flat setup at SS (own): inside tiles, spine, spine to tile, tile to
       spine
     - >= 0
     - +4.6, +27.4, +28.6, +34.7 ps
     - +4.0, +8.6, +10.0, +11.6 ps
     - +1.2, +12.6, +29.3, +74.7 ps
   * - Flat hold at FF (own)
     - >= 0
     - +10.8, +6.9, +31.4, +18.8 ps
     - +8.1, +8.9, +56.2, +18.4 ps
     - +8.6, +9.0, +24.4, +29.0 ps
   * - Block power at TT (tiles by their own runs)
     - 108.06 mW for the low-power build
     - 119.78 mW
     - 140.65 mW
     - 98.87 mW
   * - Spine's own cells at TT
     - 12.10 mW for the low-power build
     - 13.16 mW
     - 15.34 mW
     - **12.33 mW**
   * - Spine's own leakage at TT
     - 0.00532 mW for the low-power build
     - 0.00567 mW
     - 0.0205 mW
     - 0.00501 mW
   * - Full load and idle share (own)
     - 180.30 mW for the low-power build; 15%
     - 200.24 mW, 4.28%
     - 209.54 mW, 5.32%
     - 165.33 mW, 4.22%
   * - Static IR drop at the top (tile)
     - 2.5% (0.5%)
     - 2.40% (0.21%)
     - 1.40% (0.27%)
     - 1.04% (0.17%)
   * - Clock slew at TT, port-register spread, top
     - 60 ps; 5% of the period
     - 19.9 ps; 16.6 ps
     - 21.2 ps; 30.9 ps
     - 40.8 ps; 24.2 ps
   * - Port registers' mean arrival, reference pin (own, R15)
     - within 10 ps of the 1100 grade's (low-power build)
     - 566.4 and 566.4 ps at SS, 313.9 and 312.4 ps at FF
     - not a target
     - +1.8 and +2.7 ps at SS, +5.6 and +6.8 ps at FF
   * - SLVT share (own)
     - 25%
     - 0%
     - tile 5.56%, top 3.69%, block 5.44%
     - 0%
   * - Synthesized cells, top
     - about 15,000
     - 15,419
     - 15,439
     - 15,419 (the 1100 grade's netlist)

The tiles, the 1100 grade's top, the RTL and hence the function checks
(bench, coverage, mutants) are release 1.5's, and their figures came out
the same. The low-power build's hand-off view of the top against the
1100 grade's, at the fastest input slew (``make power-view-clock``): the
``clk`` clock-tree arcs move by -14.1 ps (earliest) and +23.6 ps (latest)
at SS and by -8.3 and +9.3 ps at FF, and the earliest ``pclk`` arc by
-25.6 ps at SS and -14.1 ps at FF.

CI
--

``.ci/run`` passed on a clean clone of ``38449eb`` with an empty home
folder and no other environment than ``PATH``, ``FLOW_HOME`` and
``PDK_ROOT``, in 18 min 35 s (1,115 s), beside the first hour of the
release run, and in the same way on a clean clone of ``c0358b3`` (the
release commit with this record and the documents) in 18 min 52 s
(1,132 s).

What fails or was not done
--------------------------

* ``palmas_smx_power:goals:spine_power_mw``: 12.33 mW, 12.10 needed,
  open in ``signoff/pending`` as before; the root trim moved it by less
  than 0.001 mW.
* The 1250 top's sign-off setup slack is +4.4 ps, against +9.0 ps in
  release 1.5. Its worst path is now an input port's (``score_data[871]``
  into the west stage), whose budget counts from the reference register
  as the output ports' do. The recovery keeps the output port chains out
  of its swap, not the input side; the input paths pass in both timers
  (+4.4 ps at sign-off; flat timing's worst in the spine is
  ``score_data[355]`` at +8.6 ps). Why this path came down by 4.6 ps was
  not traced.
* No ECO script or patch of an earlier release became unused: the 1250
  grade's setup repair (``flow/eco/vt_repair.tcl``) and the low-power
  build's sizing still run in the build.

