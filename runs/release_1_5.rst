Release 1.5
===========

Release 1.5 holds the three builds with the top's reset mends: the 1100
grade (release 1.1's tile, its top synthesized again from the mended RTL),
the 1250 grade (release 1.2's tile, its top likewise), and the 1100 grade's
low-power build in its second round (``runs/power_recovery.rst``, section
Second round). The tiles' netlists and layouts are unchanged; every build's
top was laid out again from its new netlist.

Release 1.5 is commit ``f16b203``. Its layouts were built by make in one
development build folder (a link to a folder under ``/var/cache``) and
judged there, step by step, on 25 December 2026: it was **not** signed off
by one clean ``make signoff`` of the release commit from an empty folder,
as releases 1.2 to 1.4 were. Each layout fix below changed the tops again,
and a clean run of all steps takes over three hours, so the steps of
``make signoff`` ran one by one as each build's layout settled:

* the tiles of all three builds to GDS and their leakage recovery
  (``make finish-tile``, ``grade-1250-tile``, ``power-tile`` and the ECO
  targets), from 01:58 UTC; the tiles' netlists equal their digests and
  the tiles' records came out unchanged;
* each top's layout and ECO (``make top-finish eco``,
  ``grade-1250-top grade-1250-eco``, ``power-top power-eco``), again after
  each fix;
* the sign-off command with ``--record --only`` on each top's final layout
  for the checks that give the main figures (bench, size, placement,
  routing, power, slack, exceptions, constraints, goals, and at the last
  two tops electrical, ir and clocks), written into ``runs/signoff.csv``
  (commits ``90fc75e``, ``e80c949``, ``f16b203``);
* the sign-off command with ``--release -j 4`` on each configuration, the
  tiles first, since each top reads its tile's report;
* the scan shift, reset and crossing simulations, our own checks with
  their fault cases, the utilization check and the hand-off of each
  build, and the low-power build's review rows, on the same layouts.

The tiles' and the 1250 grade's release runs ran at commits ``842830b``
and ``90fc75e``; the commits after them change nothing that those
configurations read but the low-power build's flow and records and the
1100 grade's top grid, which the 1250 grade does not share. The 1250 grade's top and ECO were made again at the end with the final
flow files, and gave the same routed DEF of both levels byte for byte
(``md5sum`` against the judged files).

The reset mends
---------------

Two faults at the reset of one clock domain sat in the top's RTL, so they
reached every build's top netlist and none of the tiles.

* **APB response after a one-cycle APB reset** (``smx_apb_regs``). The
  read data and the refusal are registered in every selected cycle, the
  reset's too, from the registers as they stand. In the last cycle of a
  reset those registers still held their values from before it, since they
  clear on the edge that loads the response. A ``presetn`` pulse across one
  ``pclk`` edge gives a reset of one cycle, and the first access after it
  then read KEY_LEN and STATUS from before the reset, and a COMMIT as the
  first access was refused. The response is now formed from the reset
  values in a reset cycle.
* **Status word under a core reset** (``smx_status_sync``). The core reset
  cleared the word and the core side of the status handshake, so it could
  change the word while the APB side, whose synchronizer still held the
  request, was loading it. After the reset the core also raised a new
  request before the APB side had closed the old one. The core side of the
  status handshake (request, acknowledge synchronizer, word) now clears
  only with the APB reset, which reaches the core side as a level through
  a synchronizer of its own, so a core reset lets a transfer complete and
  the next one carries the counts after the reset. The configuration
  handshake was checked for the same cause. Its shadow changes only on a
  COMMIT, which is refused while an answer is out, or under an APB reset,
  so a core that takes an answer after its own reset takes a steady word.
  The crossing testbench found no take within one ``clk`` period of a
  change, before or after the mend.

.. list-table:: Tests before and after the mends (RTL of commit ``e912940`` and of ``66a6f51``)
   :header-rows: 1

   * - Test
     - Before
     - After
   * - Testbench ``apb_reset`` (the lock's one-edge ``presetn`` pulse)
     - FAIL: "first access after APB reset: register 08 reads 00000015,
       expected 00000010", the same for STATUS (00000001), and "first
       access after APB reset at 00 refused"
     - PASS, and the other ten runs pass
   * - Crossing testbench, sweep 1 (``rst_n`` across two ``clk`` edges,
       swept over a status transfer), 909 ps and 10 ns
     - 294 of 4,080 loads took a word that had changed, 71 of them within
       909 ps, the closest 2 ps
     - 0 of 2,637
   * - Crossing testbench, sweep 2 (five ``clk`` periods)
     - 371 of 4,041
     - 0 of 2,710
   * - Crossing testbench, configuration takes (sweeps 3a to 4d)
     - 0
     - 0

The top's netlists changed with the mends (15,406 to 15,419 cells at the
1100 grade, 15,423 to 15,439 at 1250). The 1100 grade's are held to new
digests in ``release/1.5/top_netlists.sha256`` (``make
top-netlist-digest-write``); the tile stays held to release 1.1's. The
sign-off's crossing entries name the new synchronizer of the APB reset on
the core side, and the ``crossings`` check passed at every top.

What the new layouts needed
---------------------------

Each build's top was laid out again on its new netlist, which moved what
the old layouts had held by chance. Each fix below came from a sign-off
item that failed on the first new layout; each layout step was then run
again from the stage that the fix changed.

.. list-table::
   :header-rows: 1

   * - Build
     - Failed item on the first new layout
     - Cause found
     - Fix (commit)
   * - 1100 top
     - ``rebuilt``: the rebuilt LEF differed from release 1.1's
     - the pin placer put the east pins on other tracks for the new netlist
     - every pin from release 1.1's LEF, as at the other builds
       (``b390fe4``)
   * - low-power top
     - ``ir``: 3.12% on VSS, at ``clkbuf_0_clk`` (1.5, 140.9) um
     - the row end that ``runs/grade_1250_grid.rst`` traced to the 14.3 um
       of rail from the first inner stack
     - the 1250 grade's end stacks, first in the 1100 grade's grid too
       (``842830b``), then in the low-power build alone (``7990185``)
   * - 1100 top, with end stacks
     - ``clocks``: port skew 60.8 ps against 45.45 ps, six west skid
       registers
     - the net from their clock gate to its buffer routed 32 um for 4 um
       between the cells, with the end stacks in place (not traced further)
     - the 1100 grade keeps release 1.1's grid (``7990185``)
   * - low-power top
     - ``electrical``: slew 0.3214 ns against 0.32 at ``hold12228/Y``
     - a hold delay cell of the routed repair left driving an output
       port's 41 um of wire
     - the routed repair keeps 19% of slew and capacitance in hand
       (``7b31f42``, ``7990185``)
   * - low-power top
     - ``clocks``: clock slew 61.5 ps at TT against 60, six registers
       behind one gate
     - the gate, estimated at 66.0 ps on the placed wires, was under the
       70 ps at which a gate keeps its buffer
     - the limit at 60 ps (``e80c949``): 317 gates keep a buffer
   * - 1250 top
     - ``frozen``: pins against the 1100 grade's routed DEF
     - the 1100 layout it was compared with still had the placer's pins
     - none in the 1250 grade: its run was repeated on the 1100 grade's
       layout with release 1.1's pins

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
-j 4``)::

    SIGNOFF PASS smx_tile_leakage: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS palmas_smx_leakage: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS smx_tile_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS palmas_smx_1250: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS smx_tile_power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL palmas_smx_power (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Each release run compared its figures with ``runs/signoff.csv`` and passed
``record`` (21 of 21 items at the 1100 and 1250 tops). The low-power
tile's release run passes for the first time: release 1.4's missed its
power goal, and its second round's tile draws 5.409 mW against 5.997.
The low-power top's one failed item is on the pending list, so without the
bars it stands open (the development run of the same layout with
``--only``, which ended SIGNOFF PARTIAL, read ``OPEN goals``; no whole run
without the bars was made); at the bars nothing may be open::

    FAIL  goals        5 of 6 items passed, 0 s
            fail spine_power_mw: 12.328 (at most 12.1)

Figures
-------

From the release runs' ``report.json`` and, marked (own), from our own
checks on the same layouts (``make flat-timing-ss`` and the others, with
each build's settings).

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
     - +9.0 ps (+7.5)
     - +12.2 ps (+16.7)
   * - Hold at FF, top (tile)
     - >= 0
     - +6.6 ps (+10.7)
     - +8.3 ps (+8.3)
     - +8.8 ps (+8.6)
   * - Flat setup at SS (own): inside tiles, spine, spine to tile, tile to
       spine
     - >= 0
     - +4.6, +27.4, +28.6, +34.7 ps
     - +4.0, **-12.2**, +10.0, +11.6 ps
     - +1.2, +11.5, +29.3, +74.7 ps
   * - Flat hold at FF (own)
     - >= 0
     - +10.8, +6.9, +31.4, +18.8 ps
     - +8.1, +8.9, +56.2, +18.4 ps
     - +8.6, +9.0, +24.4, +29.0 ps
   * - Block power at TT (tiles by their own runs)
     - 108.06 mW for the low-power build
     - 119.78 mW
     - 140.67 mW
     - 98.87 mW
   * - Spine's own cells at TT
     - 12.10 mW for the low-power build
     - 13.16 mW
     - 15.35 mW
     - **12.33 mW**
   * - Spine's own leakage at TT
     - 0.00532 mW for the low-power build
     - 0.00567 mW
     - 0.0131 mW
     - 0.00500 mW
   * - Full load and idle share (own)
     - 180.30 mW for the low-power build; 15%
     - 200.24 mW, 4.28%
     - 209.56 mW, 5.32%
     - 165.33 mW, 4.22%
   * - Static IR drop at the top (tile)
     - 2.5% (0.5%)
     - 2.40% (0.21%)
     - 1.40% (0.27%)
     - 1.03% (0.17%)
   * - Clock slew at TT, port-register spread, top
     - 60 ps; 5% of the period
     - 19.9 ps; 16.6 ps
     - 21.2 ps; 30.9 ps
     - 40.8 ps; 24.2 ps
   * - Port registers' mean arrival, reference pin (own, R15)
     - within 10 ps of the 1100 grade's (low-power build)
     - 566.4 and 566.4 ps at SS, 313.9 and 312.4 ps at FF
     - not a target
     - +9.4 and **+10.2** ps at SS, +8.3 and +9.5 ps at FF
   * - Tile insertion at SS against release 1.1's (own)
     - within 10 ps (low-power build)
     - 313.0 ps
     - not a target
     - 319.9 ps (+6.9)
   * - Synthesized cells, top
     - about 15,000
     - 15,419
     - 15,439
     - 15,419 (the 1100 grade's netlist)
   * - Mutants and coverage, top
     - 26 of 30, 14 of 20; 90%
     - 29 of 30, 18 of 20; 99.6% and 99.4%
     - 29 of 30, 18 of 20; 99.6% and 99.5%
     - 29 of 30, 18 of 20; 99.6% and 99.5%
   * - SLVT share (own)
     - 25%
     - 0%
     - tile 5.56%, top 1.87%, block 5.32%
     - 0%
   * - Scan (own)
     - every chain shifts
     - 33 chains at the top, 2 in the tile
     - the same
     - the same

The low-power build's review rows on the same layouts: the tile's
insertion at SS is 319.9 ps against release 1.1's 313.0 ps (+6.9 ps,
``make power-tile-insertion``); the sign-off's extraction against the
flow's on the routed top, nets over 8 fF, gives a median ratio of 0.951, a
90th percentile of 1.027 and a largest of 1.148 (``make power-correlation``);
the congestion map is drawn again (``make power-congestion``); and the
breakdown by reach and its fault runs passed (``make power-slack-bands``
and the others). Each of these fault runs failed as it must. The build's
hand-off (21 files read back) and its views' clock arcs against the 1100
grade's hand-off: ``clk`` -6.8 ps (earliest) and +31.3 ps (latest) at SS,
-5.6 and +12.1 ps at FF; ``pclk`` earliest -25.6 ps at SS and -14.1 ps at
FF (``make power-view-clock``, whose fault run failed as it must). The
1100 and 1250 grades' hand-offs read back their 21 files each.

The 1250 grade's spine figure is its block less its sixteen tiles
(140.67 less 16 x 7.832 mW); the 1100 grade's likewise (119.78 less
106.62 mW). The low-power build's arrival is compared with the 1100
grade's layout of this release, whose placement and tree it keeps.

CI
--

``.ci/run`` with an empty home folder passed on a clean clone of the
release commit ``f16b203`` in 28 min 03 s, run beside the sign-off runs,
and on a clean clone of ``e9db504`` (the release commit with the build
fix ``aab0eba`` and records) in 17 min 07 s on a quieter machine. It adds
the crossing testbench and its faults to release 1.4's steps, and compares
the top's netlist on the placed tile with release 1.5's digest.

What failed or was not run
--------------------------

* ``palmas_smx_power:goals:spine_power_mw``: 12.33 mW, 12.10 needed. It
  stands open in ``signoff/pending``. On this release's placement the
  clock gates' buffers that their edge needs (317 gates at the 60 ps
  limit) and the end stacks leave it where the development runs had it
  (12.311 mW); one intermediate layout without the 60 ps limit read
  12.07 mW but failed the clock slew limit.
* The low-power build's clock arrival at the reference pin (R15): +10.2 ps
  at SS against the 10 ps allowed, after the 317 gates kept their buffer
  (own check ``make power-clock-arrival``, which therefore did not run its
  fault case).
* The 1250 grade's flat timing at SS: -12.2 ps inside the spine, from
  ``u_west.skid_data[1740]`` to ``scan_out[2]``, the functional mode's
  budget on a scan output, which the sign-off's own timing of the same
  top passes (worst setup +9.0 ps). Its cause was not traced; the grade's
  own checks' fault cases were not run after it (make stops there).
* Not run in this release: one clean ``make signoff`` from an empty
  folder, and the clock arrival's fault case.
* A flow fault found on the way: the low-power build's scan shift step,
  called without the recovery's settings, ran the tile's recovery again
  with the default margins after the tile's release run. Its routed DEF
  came out the same byte for byte (``md5sum`` against a recovery run with
  the settings), and the top's components equal those of the judged
  layout, so the figures above stand. Commit ``aab0eba`` passes the
  settings to every target of the build; it changes no layout.
