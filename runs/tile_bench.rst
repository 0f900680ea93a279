The tile's own testbench
========================

``smx_tile`` is verified by a testbench of its own,
``tests/tile_bench/smx_tile_tb.sv``, which places the tile once as ``dut``
and drives it at its pins. It is the design bench of both tile
configurations (``designs/smx_tile.json`` and ``designs/smx_tile_1250.json``,
the latter with ``SMX_GRADE_1250``), in place of the top's testbench with
tile 7 as the instance. The sign-off command therefore counts it for the
mutant score and coverage at a release, and runs it at gate level.

The testbench
-------------

Every run replays a pin sequence from files in ``tests/cases/tile``, one
line per segment of cycles with equal inputs, as the workload replay does
(``workload_1100.hex`` and ``workload_1250.hex``). A segment whose bit 46 is set has random columns,
flags, scores, SCALE and CAP in every cycle, drawn by the bench's own
xorshift, and ``make_vectors.py`` only sets it in cycles that the tile must
ignore. The clock is split into whole picoseconds as in the top's
testbench, so the workload replay keeps the top's times.

``tests/tile_bench/make_vectors.py`` builds the sequences of eight runs. It
models the handshake alone: a beat is taken when ``in_valid`` is high and the
tile's registered stall and registered reset are both low, and a new SCALE
or CAP waits for ``CONFIG_DRAIN_CYCLES`` cycles without a beat and without
stall. The expected outputs come from ``tile_stream_any_cap`` in
``model/smx_model.py``, which is ``tile_stream`` with CAP as the tile's cap
multiply reads it (sign dropped, shift stopped at zero from 2^14 up). Each
reset starts an epoch of the expected streams. The generator also writes,
for each epoch, how many words must have left before the next reset: those
of every block whose column 15 was taken at least 44 cycles without stall
earlier (the last word of a block leaves 40 such cycles after it).

The bench checks every output in every cycle from the first cycle in which
the reset has acted:

* Every probability beat and statistics word is compared bit for bit, in
  order, with the model. A word beyond the expected ones fails, and so does
  a missing one at the end of the run or before a reset.
* ``out_prob_valid`` and ``out_stat_valid`` are low while the registered
  stall is high, and from the cycle after the registered reset rises until
  it falls. ``out_prob_first``, ``out_prob_last`` and ``out_stat_kind`` read
  0 in those reset cycles.
* The output registers hold unless they load: ``out_prob``, ``out_prob_first``
  and ``out_prob_last`` may change only in a cycle in which
  ``out_prob_valid`` is high or a stall starts, and the same holds for
  ``out_stat`` and ``out_stat_kind`` with ``out_stat_valid``. While stalled
  and in reset, once cleared, they hold.
* No valid, framing bit or kind is unknown, nor a data bit once its output
  has carried a word (the data registers have no reset).

``scan_out`` is not checked.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 52 8 8 8

   * - Run (``+test=``)
     - What it drives
     - Cycles
     - 1100 (s)
     - 1250 (s)
   * - ``workload``
     - What tile 7 receives in the top's workload run, cycle by cycle from
       time 0 (``make_workload.py``). Prints ``FIGURE cycles``.
     - 4,025 and 4,089
     - 0.013
     - 0.012
   * - ``steady``
     - Carried sums with row sums below 1.0 at every fraction bit,
       overwritten maxima, repeated columns, in-order passes under changing
       SCALE and CAP, a beat in every cycle but the drains, random inputs
       between beats
     - 2,783
     - 0.014
     - 0.012
   * - ``stalled``
     - The same beats with 30% idle cycles and stalls of 1 to 12 cycles
     - 5,527
     - 0.024
     - 0.019
   * - ``random``
     - Tile-only blocks with masked column 0 under 15% idle cycles and
       stalls of 1 to 40 cycles, random inputs in stalled cycles
     - 4,963
     - 0.019
     - 0.019
   * - ``stall_phases``
     - A stall starting at each of the 32 beats of back-to-back passes
       (lengths 1 to 17), then at each of 54 cycles after a pass's last
       beat. The generator fails unless stalls start at all 16 input columns
       and at 0 to 44 cycles after a block's last beat, and the bench fails
       unless they start at all 16 output columns and between sum words.
     - 8,799
     - 0.026
     - 0.027
   * - ``special_values``
     - The top's special-value and rounding passes on the rows of each of
       the 16 tiles, then CAP from 64 to infinity, zero and subnormal CAP,
       infinite and NaN SCALE, masked column 0, a pass with every column
       masked (row sum +0.0) and one whose block 0 is masked
     - 18,931
     - 0.075
     - 0.049
   * - ``config``
     - SCALE and CAP changed at 40 pass boundaries after exactly 12 cycles
       without a beat, stalls inside the drain, and the top's pool and
       pair passes for tiles 0, 7 and 15
     - 3,952
     - 0.018
     - 0.015
   * - ``sums``
     - The top's directed sums for tiles 0, 7 and 15, equal scores over 63
       blocks (a row sum of exactly 1000 in both lanes), rising maxima over 2, 3
       and 10 blocks, one-block passes with gaps of 0 to 20 cycles
     - 4,389
     - 0.019
     - 0.018
   * - ``reset``
     - 65 resets of 1 to 12 cycles in mid-traffic: at 27 offsets from a
       pass boundary (during a block, at the swap, during the drain, while
       a rescale word waits, between the sum words), during a stall and in
       a configuration drain. The next pass is offered from the last reset
       cycle and from the first cycle after it.
     - 6,183
     - 0.025
     - 0.027

Times are the Verilator wall times of the sign-off command's bench logs
(``bench/run.*.log``). All nine runs take 0.23 s (1100) and 0.20 s (1250), and the
bench check 22 s (1100) and 31 s (1250) with its build. ``tools/tile_bench.sh``
runs them in the simulator, or with ``--verilator`` in Verilator, for one
grade. ``tests/tile_bench/run.sh`` checks the vectors and runs both grades.

The workload replay
-------------------

``tools/tile_trace.sh`` runs the top's testbench, ``+test=workload``, on
the RTL of each grade in two states from zero, as the sign-off command's
Verilator build runs it, with ``tests/tile_bench/tile_pin_recorder.sv``
bound into every tile. The recorder writes tile 7's inputs and outputs at
every rising edge, and ``make_workload.py`` turns the inputs into segments
and the beats that the tile takes into expected outputs with
``tile_stream``. It stops unless those outputs equal, word for word, what
tile 7 presented in the top's run. A Verilator build of the same
testbench and recorder gave the same pins in all 4,025 cycles at 1100. A
four-state recording holds unknown values where Verilator has zeros (the
idle score bus before the first beat, the reset input in the first three
cycles), and with them read as zeros it differs only in the reset input of
cycles 1 and 2, which Verilator's two-state reset synchronizer already
drives high.

.. list-table::
   :header-rows: 1

   * - Grade
     - Cycles
     - Segments
     - Beats taken
     - Probability beats
     - Statistics words
     - Stalls
   * - 1100 (909 ps)
     - 4,025
     - 2,311
     - 2,304
     - 2,304
     - 240
     - none
   * - 1250 (800 ps)
     - 4,089
     - 2,311
     - 2,304
     - 2,304
     - 240
     - none

The replay ends at the falling edge after its last rising edge, as the
top's run does, so the sign-off command's power check averages the same
activity over the same time as when it measured tile 7 inside the top.

Power
-----

The sign-off command's power check at TT takes the ``workload`` run's
activity over the whole run. With the top's testbench as the design bench
(release 1.2) it read tile 7 inside the top; with the tile's bench it reads
the replay. Figures from ``report.json`` of each configuration:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Power, release 1.2 (mW)
     - Power, tile's bench (mW)
     - Leakage, release 1.2 (mW)
     - Leakage, tile's bench (mW)
   * - ``smx_tile_leakage`` (1100)
     - 6.66378
     - 6.66378
     - 0.008363
     - 0.008363
   * - ``smx_tile_1250``
     - 7.83244
     - 7.83244
     - 0.0336
     - 0.03358

Both figures are unchanged at both grades, well inside the 2% that would
have asked for a cause, since the replay gives the tile the same inputs in
the same cycles and the same clock edges. The leakage ECO's goals in
``signoff/smx_tile_leakage.toml`` keep their numbers (0.008512 mW and
6.7463 mW) and pass. The release 1.2 figures are those of its recorded run
(``runs/release_1_2.rst``), the new ones those of the release 1.3 run
(``runs/release_1_3.rst``).

Mutants and coverage
--------------------

With the tile's bench alone, the release runs of both tile configurations
say, for the mutant check::

    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)

and for coverage, with the one exclusion left in
``signoff/smx_tile.common.toml``::

    lines 100 % (at least 90), 405 of 405 covered
    branches 100 % (at least 90), 224 of 224 covered

Mutant 12, the test enable of a clock gate, was set aside by rule. The
three survivors are those of release 1.2, all in ``smx_rescale``:

* 4 (a bit of the leading-one search stuck at 0) and 22 (bit 4 of
  ``shift`` stuck at 0) act only on an interpolated ``2^f`` below 1.0. A
  script run once over all 65,536 values of ``s14_delta`` with the model's
  rescale steps (not committed) found the interpolated value in 8,192 to
  16,383 (UQ1.13) for every one, so its leading one is always bit 13.
* 15 (bit 2 of ``s15_rescale_product`` inverted) moves the rounded power at
  8 of the 65,536 deltas and the BF16 factor at none, so no output changes.

The tile's pins can set ``s14_delta`` to any value, so no sequence at the
pins reaches them either.

The four coverage exclusions that went were for branches that the top's
register file keeps out of reach but the tile's pins do not: masked
column 0 (``smx_block_store``), CAP of 64 and more and of 2^14 and more
(both in ``smx_cap_round``) and a row sum of zero (``smx_fp32_pack``). The
bench reaches all four. A scratch configuration without any exclusion gave
405 of 405 lines and 225 of 226 branches at both grades. The branch left is
the else arm of ``rescale_exponent < 8'd134`` in ``smx_row_sum``, which no
input reaches: ``r`` is 0 or a BF16 number of at most 1.0, whose exponent
field is at most 127. It keeps its exclusion.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2's tile configurations were judged again at commit ``d7aefbe``
(``signoff run ... --only design,bench,mutants``), the 1250 one without its
extra bench, so that both columns give the top's testbench alone, as a
release counts it. The draw is the same in all four runs, mutant for
mutant. Every mutant that the top's testbench caught, the tile's bench
catches too; it also catches the three that survived there (0 and 19 in
the row-sum packing, 97 in the condition of a lane's input load). The table is printed by
``scripts/mutant_table.py --before 2`` from the four runs'
``mutants/mutants.csv`` (the release 1.3 columns from the release 1.3
run), and the script exits with 1 if a mutant that either release 1.2 run
caught is not caught in both release 1.3 runs. A copy of the tile bench's 1100 file
with mutant 1 turned to survived made it exit with 1. Its last lines::

    Release 1.2, 1100: 25 caught in all, 19 in control
    Release 1.2, 1250: 25 caught in all, 19 in control
    Release 1.3, 1100: 27 caught in all, 20 in control
    Release 1.3, 1250: 27 caught in all, 20 in control
    caught in Release 1.2, 1100, Release 1.2, 1250 and not caught in Release 1.3, 1100, Release 1.3, 1250: none


.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Place
     - Release 1.2, 1100
     - Release 1.2, 1250
     - Release 1.3, 1100
     - Release 1.3, 1250
   * - 0
     - all
     - ``rtl/smx_fp32_pack.sv:28``
     - survived
     - survived
     - caught (test=random)
     - caught (test=steady)
   * - 1
     - all
     - ``rtl/smx_scale_convert.sv:39``
     - caught (test=special_values)
     - caught (test=special_values)
     - caught (test=special_values)
     - caught (test=special_values)
   * - 2
     - all
     - ``rtl/smx_cap_round.sv:52``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=random)
     - caught (test=steady)
   * - 3
     - all
     - ``rtl/smx_tile_control.sv:346``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 4
     - all
     - ``rtl/smx_rescale.sv:87``
     - survived
     - survived
     - survived
     - survived
   * - 5
     - all
     - ``rtl/smx_row_sum.sv:50``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 6
     - all
     - ``rtl/smx_lane.sv:180``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 7
     - all
     - ``rtl/smx_exp_fp8.sv:89``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 8
     - all
     - ``rtl/smx_shift_round.sv:21``
     - caught (test=special_values)
     - caught (test=special_values)
     - caught (test=special_values)
     - caught (test=special_values)
   * - 9
     - all
     - ``rtl/smx_block_store.sv:51``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 10
     - all
     - ``rtl/smx_tanh.sv:69``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 11
     - all
     - ``rtl/smx_arith_pkg.sv:473``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 12
     - all
     - ``rtl/smx_clock_gate.sv:9``
     - set aside
     - set aside
     - set aside
     - set aside
   * - 13
     - all
     - ``rtl/smx_reciprocal.sv:25``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 14
     - all
     - ``rtl/smx_tile.sv:68``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 15
     - all
     - ``rtl/smx_rescale.sv:37``
     - survived
     - survived
     - survived
     - survived
   * - 16
     - all
     - ``rtl/smx_scale_convert.sv:33``
     - caught (test=special_values)
     - caught (test=special_values)
     - caught (test=special_values)
     - caught (test=special_values)
   * - 17
     - all
     - ``rtl/smx_tile_control.sv:314``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 18
     - all
     - ``rtl/smx_tile_control.sv:292``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 19
     - all
     - ``rtl/smx_fp32_pack.sv:28``
     - survived
     - survived
     - caught (test=random)
     - caught (test=steady)
   * - 20
     - all
     - ``g_lane[0].u_lane.u_block_store.s12_column[1] stuck at 0 in 'memwr_v2'``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 21
     - all
     - ``rtl/smx_row_sum.sv:49``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 22
     - all
     - ``rtl/smx_rescale.sv:93``
     - survived
     - survived
     - survived
     - survived
   * - 23
     - all
     - ``rtl/smx_tile_control.sv:480``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 24
     - all
     - ``rtl/smx_scale_convert.sv:60``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 25
     - all
     - ``rtl/smx_tile_control.sv:439``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 26
     - all
     - ``rtl/smx_block_store.sv:61``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 27
     - all
     - ``rtl/smx_tanh.sv:83``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 28
     - all
     - ``rtl/smx_block_store.sv:71``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=random)
     - caught (test=steady)
   * - 29
     - all
     - ``rtl/smx_shift_round.sv:21``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=workload)
   * - 30
     - all
     - ``rtl/smx_tile_control.sv:443``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 90
     - control
     - ``rtl/smx_tile_control.sv:188``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 91
     - control
     - ``rtl/smx_tanh.sv:185``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 92
     - control
     - ``rtl/smx_row_sum.sv:50``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 93
     - control
     - ``rtl/smx_tile_control.sv:300``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 94
     - control
     - ``rtl/smx_tile_control.sv:257``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 95
     - control
     - ``rtl/smx_tanh.sv:70``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 96
     - control
     - ``rtl/smx_tile_control.sv:502``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 97
     - control
     - ``rtl/smx_tile.sv:68``
     - survived
     - survived
     - caught (test=random)
     - caught (test=steady)
   * - 98
     - control
     - ``rtl/smx_tile_control.sv:324``
     - caught (test=backpressure,seed=2)
     - caught (test=core_reset)
     - caught (test=random)
     - caught (test=config)
   * - 99
     - control
     - ``rtl/smx_tile_control.sv:314``
     - caught (test=stall_phases)
     - caught (test=core_reset)
     - caught (test=stall_phases)
     - caught (test=stall_phases)
   * - 100
     - control
     - ``rtl/smx_scale_convert.sv:34``
     - equivalent
     - equivalent
     - equivalent
     - equivalent
   * - 101
     - control
     - ``rtl/smx_tanh.sv:82``
     - equivalent
     - equivalent
     - equivalent
     - equivalent
   * - 102
     - control
     - ``rtl/smx_rescale.sv:76``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 103
     - control
     - ``rtl/smx_tile_control.sv:170``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 104
     - control
     - ``rtl/smx_reciprocal.sv:33``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 105
     - control
     - ``rtl/smx_tile_control.sv:511``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 106
     - control
     - ``rtl/smx_tile_control.sv:441``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 107
     - control
     - ``rtl/smx_cap_round.sv:52``
     - equivalent
     - equivalent
     - equivalent
     - equivalent
   * - 108
     - control
     - ``rtl/smx_tile_control.sv:477``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 109
     - control
     - ``rtl/smx_rescale.sv:39``
     - equivalent
     - equivalent
     - equivalent
     - equivalent
   * - 110
     - control
     - ``rtl/smx_fp32_pack.sv:36``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 111
     - control
     - ``rtl/smx_tile_control.sv:510``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=random)
     - caught (test=config)
   * - 112
     - control
     - ``rtl/smx_fp32_pack.sv:64``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)
   * - 113
     - control
     - ``rtl/smx_tile_control.sv:301``
     - caught (test=stall_phases)
     - caught (test=ready_drop)
     - caught (test=workload)
     - caught (test=steady)

Gate level
----------

The sign-off command's gate-level check ran all nine runs on the
synthesized netlist and on the final netlist of each grade, from three
random start states and from all ones, with cells from Liberty and no
delay. At 1100 the final netlist is release 1.1's tile after the leakage
swap, at 1250 the grade's tile after its recovery. Every run passed at
both grades (18 of 18 items each, for example
``final/test=reset: passes from seed1, seed2, seed3, ones``), in the
release 1.3 run.

Checks of the checks
--------------------

* A copy of the vectors with one bit of a high sum word of ``steady_stats.hex``
  flipped ended ``+test=steady`` with
  ``statistics word 111: expected kind 1 401d3fd0, seen kind 1 40153fd0``,
  and ``make_vectors.py --check`` on that copy exited with 1. A flipped bit
  in ``workload_1250_probs.hex`` failed ``+test=workload`` at beat 999, and
  ``make_workload.py`` on that copy exited with 1.
* Six copies of the RTL, each with one line changed, failed the runs below:

  .. list-table::
     :header-rows: 1

     * - Change
       - Failed runs
     * - ``s19_prob`` loaded in every cycle
       - reset (the output changed without a beat)
     * - no reset of ``s19_prob_first``
       - reset (framing bit high in reset)
     * - ``prob_next`` ignores the registered stall
       - stalled, random, stall_phases, config
     * - ``config_scale`` and ``config_cap`` loaded without a beat
       - all but workload
     * - no reset of ``s15_valid``
       - reset (a beat in flight left after the reset)
     * - masked column 0 not taken as the most negative maximum
       - special_values

* The ``config`` sequence rebuilt with 9 cycles of drain instead of 12
  failed at its first change of SCALE and CAP, in the last column and the
  sum of that pass. With 10 and 11 cycles it passed, so the tile needs 10
  of the 12 cycles at its pins.

Open points
-----------

* The holding and clearing of the outputs that the bench checks follow from
  the specification's clock gating, stall and reset sections and are now
  stated under the tile ports of the interface note, as is the cycle after
  ``rst_in`` falls, in which the tile still ignores a beat because it
  registers its reset.
* The reset run checks the words in flight before a reset loosely: any
  in-order prefix of them may leave, and only those of blocks whose last
  beat was taken at least 44 cycles without stall before the reset must.
* ``scan_out`` and the scan inputs are not exercised; the scan shift
  simulation covers them.
* The workload replay has no stall, since the top's workload run keeps
  ``prob_ready`` high. Stalls come from the other runs.
