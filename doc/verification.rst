Palmas-SMX verification
=======================

We verify ``palmas_smx`` and its tile ``smx_tile`` with two self-checking
testbenches, both written from the interface note and the specification.
``tb/palmas_smx_tb.sv`` places the top once as ``dut``, drives the score
stream, ``prob_ready`` and the APB port, and judges everything that leaves
the design at its pins. It also covers the sixteen tile instances where
they stand, since they carry all the traffic. ``tests/tile_bench/smx_tile_tb.sv``
places one tile as ``dut`` and drives it at its own pins, as a hardened
partition is verified. Neither reads an internal signal. The top's bench is
the design bench of the top's configurations, and the tile's bench that of
the tile's configurations at both grades.

Expected data
-------------

Expected outputs come from the reference model (``model/smx_model.py``).
``tests/cases/make_cases.py`` builds a fixed set of passes (scores, KEY_LEN,
SCALE and CAP), runs each through the model and writes four files that the
bench reads with ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - File
     - One line per
   * - ``passes.hex``
     - pass: KEY_LEN, SCALE, CAP, group and offsets into the other files
   * - ``scores.hex``
     - score beat (``32N`` bits)
   * - ``probs.hex``
     - expected probability beat (``8N`` bits)
   * - ``stats.hex``
     - expected statistics word (``16N`` bits), B rescale words then the
       two sum halves

The passes are grouped by use: two pools of random passes under two
configurations for sustained and stalled traffic, directed row-sum cases,
one-block passes, long passes, pairs of passes with the same scores under
two configurations, special values and rounding probes. Padding columns
beyond KEY_LEN carry infinities and NaNs, so a padding column that is not
masked shows up.

A rounding probe is a score whose ``|x|`` or ``q`` falls exactly on a
rounding tie, or a tie plus one sticky bit, chosen so that rounding the other
way moves ``s'`` by one unit. The probe is the maximum of block 0 of its row.
The other fifteen columns of that block are placed at distances where ``p``
changes when the maximum moves by one unit, and block 1 holds a larger
maximum at a distance where ``r`` changes too, so a wrong rounding shows in
``p``, ``r`` and the row sum. The rows take the probes in turn, which gives
every lane of every tile a probe of each kind. The probe passes cover:

* the six ``q`` ties that exist, the three with an odd and the three with
  an even truncated ``q`` in two passes, each under a CAP at which all three
  move ``s'``
* ``|x|`` ties of both parities under SCALE 1.0 for score exponents 119 to
  129, ties plus one sticky bit, and ties under the odd significand of
  SCALE ``0x3FB5``
* SCALE with exponent field ``0x40`` (``0x2000``, ``0xA07F``) against scores
  near ``2^63``, and SCALE zero and subnormal against the largest scores

The files depend on LANES and on the model, so they must be made again when
either changes. ``make_cases.py --check`` exits with 1 when the committed
files differ from what the model gives now.

Passes of equal scores are also built inside the bench, because their result
is exact for any SCALE and CAP: every unmasked column gives ``p = 0x38``,
``r`` is 0 for block 0 and ``0x3F80`` after it, and the row sum is KEY_LEN.
The pass at KEY_LEN = 65535 and the KEY_LEN 512 and 528 passes are of
this kind.

Checks in every run
-------------------

* Every probability beat and statistics word is compared bit for bit, in
  order, once. A word with no pass outstanding fails.
* ``prob_first`` and ``prob_last`` mark columns 0 and ``16B - 1``.
* Statistics order per pass: B rescale words, the high sum word, and the
  low sum word in the next cycle.
* The rescale word of block ``b`` is present no later than the first cycle
  in which the last beat of block ``b`` is presented.
* ``prob_valid``, ``prob_data``, ``prob_first`` and ``prob_last`` hold while
  valid is high and ready is low.
* From 3 cycles after ``rst_n`` falls until 8 cycles after it rises,
  ``score_ready``, ``prob_valid`` and ``stat_valid`` are low. From 3 ``pclk``
  cycles after ``presetn`` falls until it rises, ``apb_pready`` is low.
  Outside reset every APB access phase completes at once.
* After reset no control output is unknown (four-state simulation only).
* PASS_COUNT and STATUS are read at the end of each phase and must show
  the passes closed since the last core reset, configured and not busy.
* A watchdog ends a run that stops making progress.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Run (``+test=``)
     - What it does
     - Covers
   * - ``workload``
     - 48 passes back to back with ``prob_ready`` high, then 1100 idle
       cycles. Prints the figures below and fails below ``16 * LANES``
       scores per cycle or above 30 cycles of block latency.
     - throughput, latency, idle window for R9, S4
   * - ``backpressure``
     - ``prob_ready`` random every cycle (probability changing every 64
       cycles), random idle cycles on the score port, two configurations
       and one-block passes. Run with seeds 1 and 2.
     - R1
   * - ``ready_drop``
     - ``prob_ready`` low one cycle in eight under sustained traffic. Fails
       when ``prob_valid`` is low with ready high and beats remain in the
       lanes, or below 0.87 beats a cycle.
     - R8
   * - ``stall_phases``
     - ``prob_ready`` high 17 cycles and low 48, so that the stall rises one
       column later in each period. Fails unless the stall rose at all 16
       columns of a block and at a pass boundary. Then random high and low
       lengths.
     - R2
   * - ``sums``
     - Equal scores over 2, 3, 20 and 63 blocks (sums exactly 32, 48, 320
       and 1000), rising maxima over 2, 3 and 10 blocks, passes back to
       back, one-block passes with gaps of 0 to 20 cycles with ready high
       and random.
     - R3, S1
   * - ``config``
     - KEY_LEN, SCALE and CAP written one at a time during a long pass and
       committed inside the next one, with the short passes of the new
       configuration queued behind it. SCALE and CAP committed at a boundary
       the bench does not choose, each pass checked against both
       configurations, no return to the old one. Then commits with the
       score port paused, the last with ``clk`` stopped for five ``pclk``
       cycles from just after the core's request, so that the core takes
       the answer long after it was given.
     - R4
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic after 1, 2 and 3 commits, for 5, 1 and
       2 cycles, with uncommitted register writes before it. The next pass is
       offered from inside the reset or from the first cycle after it. A
       one-cycle pulse with the FIFO full and stalled, then 300 cycles in
       which no word may appear. A COMMIT 0 to 7 ``pclk`` cycles after each
       of eight core resets, with nothing pending, must be accepted and
       taken. ``scan_en`` pulsed under both resets, then a clean start.
     - R5, R6
   * - ``apb_reset``
     - ``presetn`` alone in mid-traffic after an odd and an even number of
       commits. The first access starts in the cycle in which ``presetn``
       rises and sees reset values. ``presetn`` swept from 0 to 40 ``pclk``
       cycles after a COMMIT, 55 times. Every pass must match the old or the
       new configuration, never the reset values, and a commit followed by
       30 cycles or more must be taken. Last, ``presetn`` low across one
       ``pclk`` edge, so that the APB side is in reset for one cycle: the
       first access after it, a read of KEY_LEN, of STATUS, or a COMMIT
       while an update waits and the core is held in reset, must see reset
       values and be accepted.
     - R5, S2
   * - ``apb_errors``
     - Reset values, boundary values, every refused write (KEY_LEN 0, SCALE
       infinite or NaN, CAP zero, negative, subnormal, 64.0 and above,
       infinite, NaN), unmapped addresses, writes to read-only registers,
       W1C of ERROR. A second COMMIT while the core is held in reset with
       KEY_LEN 512 pending, then the retry with 528. CTRL.ENABLE clear holds
       the score port.
     - R7, S3
   * - ``special_values``
     - NaN, infinities, subnormals, zeros, huge and tiny scores, CAP 63.75
       with ``|x| >= 8``, the widest spread in a row, rescale factors
       across the flush limit, SCALE zero, subnormal, negative and huge, the
       smallest CAPs, KEY_LEN 1, 2, 16 and 17, the rounding probes, and one
       pass at KEY_LEN 65535.
     - R7, special values, rounding

Figures
-------

The ``workload`` run prints these lines.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``FIGURE scores_per_cycle``
     - ``N`` times the score beats taken, over the cycles from the first beat
       of the second pass to the last beat of the second-to-last pass
   * - ``FIGURE latency_cycles``
     - worst block latency: cycles from the cycle in which a block's last
       score is taken to the first cycle in which its first probability is
       presented, with ``prob_ready`` high throughout
   * - ``FIGURE busy_start_ns``, ``FIGURE busy_end_ns``
     - a window of full load, from the first probability beat to the last
       score taken
   * - ``FIGURE idle_start_ns``, ``FIGURE idle_end_ns``
     - 1000 cycles with both streams idle and both clocks running, for the
       idle power ratio

How to run
----------

``tools/bench.sh`` runs every run in the simulator, or with ``--verilator``
in Verilator as the sign-off tool builds it. ``--only workload,sums``
picks runs, ``--seed`` and ``--period`` set the simulator seed and the core
clock period. It prints a line per run and closes with ``N passed, M
failed``, and exits non-zero on any failure. Logs go to ``build/bench/logs``.
A run passes when its last line is ``BENCH PASS``. A failure prints
``BENCH FAIL`` with the time, the core cycle, the run, the pass, the column
or word, the first row that differs, and the expected and seen values.

The bench takes these plusargs: ``+test=NAME``, ``+seed=N`` (the bench's own
random streams, which repeat exactly for a seed), ``+period_ns=X`` (core
clock period, default 0.909 ns; ``pclk`` runs at 10 ns with a phase offset
of 3.217 ns) and ``+cases=DIR`` (default ``tests/cases``, relative to the
project root).

Scan shift
----------

The scan chains are checked on a netlist that the router writes from the
placed database, or from the routed one with ``SCAN_STAGE=6_final`` as in
the sign-off run, by a shift simulation with the kit's cell models.
``tests/scan/scan_chains.py`` first traces every chain from ``scan_out[c]``
back to ``scan_in[c]`` through the scan flops (``QN`` to ``SI``), buffers
and inverters, and at the top through chain ``c`` of a tile instance as a
whole. The trace fails on an open chain, a loop, a chain that starts at
another chain's input, a scan flop on no chain, a flop without scan, a chain
with flops of two clocks, or a chain count other than the package gives.
At the tile the lengths must also equal those that the stitch step logged.
From the trace it writes the chain file (``chains.txt``: length, inversions,
buffers, clock, first and last flop), the lengths for the bench and a
harness around the level. ``make scan-shift-tile`` runs the whole check on
the tile.

The testbench ``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` high and
drives every clock port from one 100 MHz shift clock. Every other input is
held at 0. It shifts ``0011`` through the whole of the longest chain, then 8
zeros, a single one and zeros again, and compares each chain's output with
its input delayed by the chain length from the cycle the chain is full.
Every scan flop inverts, so a chain with an odd number of inversions
(flops and inverters) gives the complement. The single one also measures
the length and the inversion of each chain, which the bench prints.

The kit's models cover only the RVT cells, so the LVT models are copies
with the names changed. Every flop output in the copies has a delay of 20 ps. A flop
behind one or two clock gates sees the edge some events after a flop on a
less gated branch, and the delay keeps the shift independent of the order
in which the simulator takes those events. The cells run without their
specify blocks.

The same bench serves the top, with the top's netlist and the tile's
netlist together. The trace then needs every ``clk`` chain to run through
the top's own ``clk`` flops and one tile chain, and the ``pclk`` flops on
chain 32 alone.

.. figure-source: build/checks/scan-tile-6_final/sim.log and build/checks/scan-top-6_final/sim.log, lines "chain" and "SCAN PASS"

.. list-table:: Scan shift of the routed netlists (release 1.0 run, commit ``0d08d06``)
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Inversions
     - Shifts
     - Result
   * - ``smx_tile``
     - 2
     - 1,646 and 1,646
     - even
     - 3,316
     - every output as expected, none unknown
   * - ``palmas_smx``
     - 33
     - 1,847 (29 chains), 1,848 (3 chains), 185 (chain 32, ``pclk``)
     - odd, even in the 3 chains of 1,848
     - 3,720
     - every output as expected, none unknown

``make scan-shift-tile-fault`` gives flop 100 of chain 0 the scan input of
flop 99, so that flop 99 drops out of the chain. The trace of that netlist
finds one scan flop on no chain, and its shift against the chain file of the
intact netlist ends with ``SCAN FAIL``. CI runs this fault case. The
sign-off run does not.

Reset in four states
--------------------

``tests/reset/reset_tb.sv`` simulates the RTL of ``palmas_smx`` in four
states, with every register unknown at the start. Both clocks run from time
0. After four ``pclk`` cycles ``rst_n`` and ``presetn`` fall, and 20 ``pclk``
cycles later they rise again, ``presetn`` about 33 ns after ``rst_n``. The
bench then waits 60 ``pclk`` cycles with both streams idle, reads each of
the seven registers and waits 20 more cycles.
From the eighth cycle of each clock after the resets fall until the end, the
outputs are checked as below. ``make reset-sim`` runs it.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Must be 0 or 1
   * - ``score_ready``, ``prob_valid``, ``stat_valid``, ``scan_out``
     - at every ``clk`` cycle
   * - ``prob_data``, ``prob_first``, ``prob_last``
     - while ``prob_valid`` is high
   * - ``stat_data``, ``stat_kind``
     - while ``stat_valid`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - at every ``pclk`` cycle
   * - ``apb_prdata``
     - at the end of a read
   * - each tile's ``out_prob_valid``, ``out_stat_valid``, ``scan_out``
     - at every ``clk`` cycle
   * - each tile's ``out_prob_first``, ``out_prob_last``, ``out_prob``
     - while its ``out_prob_valid`` is high
   * - each tile's ``out_stat_kind``, ``out_stat``
     - while its ``out_stat_valid`` is high

The framing bits and ``stat_kind`` are loaded with their beat or word and
are not reset, so they count with the data. In the release 1.0 run
(commit ``0d08d06``) the simulation checked 1,439 ``clk`` and 124 ``pclk``
cycles and passed.

``make reset-sim-fault`` runs a copy of ``smx_status_sync.sv`` without the
reset of ``pass_count_low``. The read of PASS_COUNT then returns unknown
bits, and the run ends with ``RESET FAIL``. CI runs this fault case. The
sign-off run does not.

The check sees only outputs. A register whose unknown value stays inside
while the streams are idle passes it. The east stage's FIFO level is such a
register. Without its reset the stall is unknown, but every valid stays low,
so no output shows it.

Crossings under short resets
----------------------------

``tests/crossing/crossing_tb.sv`` wires the register file, the two core
sides of the handshakes and the two reset synchronizers as ``palmas_smx``
does, and drives the core's events from the testbench. It sweeps short
resets of one domain across the transfers and checks two rules on every
transfer:

* at each ``pclk`` edge at which the APB side loads the status word, the
  word has not changed since ``status_request`` rose nor within one
  ``clk`` period before the edge;
* at each ``clk`` edge at which the core takes the configuration, the
  shadow and its FRESH bit have not changed since ``config_ack`` rose nor
  within one ``clk`` period before the edge.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Reset
     - Points
   * - 1
     - ``rst_n`` across two ``clk`` edges, its start swept over the 40 ns
       after ``status_request`` rises, in 37 ps steps
     - 1,081
   * - 2
     - ``rst_n`` of five ``clk`` periods, swept the same way
     - 1,081
   * - 3a, 3b
     - ``rst_n`` across a configuration transfer, with the core holding a
       configuration and just out of its own reset
     - 1,081 each
   * - 4a to 4d
     - ``presetn`` across one and two ``pclk`` edges (two and three at the
       slower ratios), over a status and over a configuration transfer
     - 1,757 and 1,081
   * - 5
     - a COMMIT, a core reset and an APB reset in turn, each at a
       different delay after a ``pclk`` edge
     - 600

Every sweep runs at five clock settings: ``clk`` at 909 ps, 2.0 ns and
1.37 ns, the first two with ``pclk`` at 10 ns and at 10.006 ns, so that the
phase between the clocks drifts. The run also measures, and checks against
the interface note's bounds, how many ``pclk`` cycles the status fields
trail the core (15), how long UPDATE_PENDING reads 1 after a COMMIT and
after ``rst_n`` rises (12), and how long the status takes to come back
after an APB reset (15). ``make crossing-sim`` runs it, and a run fails on
any violation, on a sweep that saw no load or take, or on a bound.

.. figure-source: build/checks/crossing/sim.log lines "sweep", "latency" and "CROSSING" of the run at commit c2a8ebd

.. list-table:: Run at 909 ps and 10 ns, RTL before and after the status mend
   :header-rows: 1

   * - Sweep
     - Before: loads, violations
     - After: loads, violations
   * - 1
     - 4,080, 294 (71 within 909 ps, closest 2 ps)
     - 2,637, 0 (closest change 27.3 ns before a load)
   * - 2
     - 4,041, 371
     - 2,710, 0
   * - 3a, 3b
     - status 243 and 1,225 violations, configuration none
     - 0 and 0
   * - 4a to 4d
     - 0
     - 0

The largest latencies measured over the five settings are 9 ``pclk``
cycles for the status fields, 6 after a COMMIT, 9 after ``rst_n`` rises
and 3 after an APB reset. ``make crossing-sim-fault`` runs two faults,
which CI runs too: a copy of ``smx_status_sync.sv`` whose status
handshake clears with the core reset again fails every setting, and each
latency bound lowered to 2 fails on its own.

The test has no delays and no metastability, so a first stage that
resolves late is not modelled. The handshakes lock their own phase, so even
with the drifting ``pclk`` the time from request to load varies only within
about one ``clk`` period, and at exactly a ratio of 5 not at all. Neither
clock stops, only one domain is reset at a time, and the pass counter's
carry into its upper half is not reached. The configuration rule's "since
the acknowledge" part has not been seen to fail on a fault, only its one
period part, and a core that takes a stale answer is not caught, since the
test judges whether words hold still and not what they mean.

The tile's testbench
--------------------

Each run of ``smx_tile_tb`` replays a pin sequence cycle by cycle: one line
per run of cycles with equal inputs, in ``tests/cases/tile``. A line can
also ask for random columns, flags, scores, SCALE and CAP in every cycle,
which the generator allows only where the tile must ignore its inputs.
``tests/tile_bench/make_vectors.py`` writes the sequences and the expected
outputs of eight runs from the model (``tile_stream_any_cap``, which takes
any CAP code as the tile does), and ``tests/tile_bench/make_workload.py``
writes the ``workload`` run from a recording of tile 7's pins in the top's
``workload`` run at each grade (``tools/tile_trace.sh``). Its expected
outputs come from the model too, and the generator fails unless they equal
what tile 7 gave in the top's run. The clock is split into whole
picoseconds as in the top's bench, so the replay keeps the top's times and
the tile's power rests on the same activity as inside the top.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - Traffic
   * - ``workload``
     - what tile 7 receives in the top's ``workload`` run, from time 0
   * - ``steady``
     - carried sums with row sums below 1.0, overwritten maxima, repeated
       columns, random inputs between beats
   * - ``stalled``
     - the same beats with idle cycles and stalls of 1 to 12 cycles
   * - ``random``
     - random blocks with masked column 0 and stalls of up to 40 cycles
   * - ``stall_phases``
     - a stall starting at every beat of back-to-back passes and at every
       cycle of the drain and the sum words
   * - ``special_values``
     - the top's special-value and rounding passes for every tile's rows,
       CAP of 64 and more, zero and subnormal CAP, infinite and NaN SCALE,
       a pass with every column masked
   * - ``config``
     - SCALE and CAP changed after exactly ``CONFIG_DRAIN_CYCLES`` cycles
       without a beat, stalls in the drain
   * - ``sums``
     - the top's directed sums, a 63-block pass, rising maxima, gaps
   * - ``reset``
     - 65 resets of 1 to 12 cycles in mid-traffic, with the next pass
       offered from the last reset cycle on

In every cycle after the reset has acted, the bench compares each valid
probability beat and statistics word with the model, in order, and fails
on a missing or extra word. It checks that both valids are low while the
registered stall is high, that the valids, framing bits and kind are 0 in
reset, that every output holds unless it presents a word or a stall starts
(the tile ports in the interface note), and that no output is unknown once
it has carried a word. The runs, times, mutant scores and coverage are in
``runs/tile_bench.rst``. ``tests/tile_bench/run.sh`` checks both generators
and runs the bench at both grades in the simulator.

Unit tests of the lane and the tile
-----------------------------------

``tests/lane/run.sh``, which ``make ci`` runs first, lints the tile's RTL,
checks the lane's units bit for bit against vectors of the model
(``model/lane_vectors.py``, ``tests/lane/make_vectors.py``), and runs nine
stream tests of the whole tile (``tests/lane/tb_tile.sv``). Six of them
compare every probability and statistics word with the model in order:
basic, short passes with configuration changes, configuration changes,
mixed lengths with gaps and stalls, a reset in the middle, and
``masked_random``. The other three (``masked``, ``masked_stall`` and
``masked_tail``) replay the tile's inputs cycle by cycle and also check the
cycle of every word, as described below.

The tile's stream tests read one score for each lane, and their streams
were written for one lane from the start, while the RTL has two: the bench
skipped every line, checked nothing and printed ``0 passed, 0 failed``,
which the script counted as a pass. The script now reads LANES from
``rtl/smx_pkg.sv`` and writes the streams for it, and a run that checks
nothing fails. With the streams for two lanes the five tests check 483,
741, 279, 1,026 and 1,026 words and all pass (a run of
``tests/lane/run.sh`` at this change); run on one-lane streams, it printed ``nothing was
checked`` for all five and failed, as it must.

The script takes these variables.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``BUILD``
     - ``build/lane``
     - folder for the vectors, the bench models and the logs
   * - ``RTL_DIR``
     - ``rtl``
     - folder of the tile's RTL, for example a copy with a mutant
   * - ``DEFINES``
     - none
     - macros for the lint and both benches (``DEFINES="SMX_POWER"`` passes
       ``+define+SMX_POWER``)
   * - ``JOBS``
     - 4
     - parallel compile jobs for the bench models
   * - ``FAULT``
     - none
     - ``leak`` counts one masked beat as unmasked in the expected streams of
       the four masked runs, which must then fail

Masked columns
~~~~~~~~~~~~~~

The enables of ``SMX_POWER`` hold registers on masked beats. No output
reads those registers, so a wrong enable can leave ordinary traffic
unchanged. The masked runs therefore place a masked column (``in_mask``
high) at every position of a block and in every place of a pass, with and
without a stall. The plain RTL and the ``SMX_POWER`` build must both pass
them.

``make_vectors.py --kind masked``, ``masked_stall`` and ``masked_tail``
write one line per cycle. Each line holds the tile's inputs before the edge
and the words expected after it. The words come from ``tile_stream`` in the
model. Their cycles come from the timing of the specification (section
Pipeline and latency), counted in edges without stall. An edge is without
stall when ``stall_in`` was low in the cycle before it. The rules are:

* column ``c`` of a block is presented 19 + ``c`` edges after the block's
  column 15 was taken;
* the rescale word of a block is presented with its column 0, but the first
  rescale word of a pass waits for the edge after the previous pass's low
  sum word;
* the high and low sum words follow the last column of the pass by 4 and 5
  edges.

In every cycle the bench compares both valids with the expected ones and
each word bit for bit. An output register that presents no word must keep
its value, except at the edge on which a stall starts. In idle cycles
``in_valid`` is low and the columns, flags and scores are random. Masked
columns carry scores that show when they leak: infinities, NaN, values
above, at and below the block's maximum, and random codes. Consecutive
passes have maxima about 6 apart, so a maximum or a sum carried over a pass
boundary changes every word of the next pass.

.. list-table:: Masked runs (a run of ``tests/lane/run.sh`` at this change, every word passed)
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - Traffic
     - Words checked
   * - ``masked``
     - One masked column at each of the 16 positions, in a one-block pass
       and in the first, a middle and the last block of a pass, with 0 to
       2 idle cycles before and after it in the last three. Last blocks masked from every column on
       (from column 0 the whole block is masked), each followed after 0 to
       7 idle cycles by a pass whose column 0 is masked. Passes with every
       column masked, and random masks. No stall.
     - 6,279 (5,552 beats, 369 masked)
   * - ``masked_stall``
     - One masked column at position ``p`` of a block, for every ``p``,
       and a stall of 1 or 3 cycles that starts ``o`` cycles after the
       cycle in which the masked beat is first offered. ``o`` runs from -1
       (the cycle before) to ``56 - p``, past the low sum word of the
       block. Offsets -1, 0 and 1 are run in all four places of a block in
       a pass, the others in one place each. No other stall falls in the
       masked beat's way through the tile.
     - 138,059 (121,872 beats, 1,904 stalls)
   * - ``masked_tail``
     - The same sweep on last blocks masked from column ``p`` on, for every
       ``p``, each followed by a pass whose column 0 is masked, so the
       stall also falls before, on and after the pass boundary.
     - 116,390 (103,456 beats, 1,616 stalls)
   * - ``masked_random``
     - The beats of ``masked`` in the ordered bench, with gaps in 30 % of
       the cycles and stalls of up to 12 cycles starting in 25 % (seed 5).
     - 6,279

We saw each masked run fail on bad input. ``FAULT=leak`` doctors the
expected streams. Two mutants were made in copies of the RTL behind
```ifdef SMX_POWER`` and run with ``RTL_DIR`` and ``DEFINES=SMX_POWER``.
In mutant A the block sum skips masked beats, so a masked column 0 no
longer restarts it and the previous block's sum leaks into the row sum.
Only sum words differ. In mutant B the mask that the block maximum reads
at ``s12`` comes from a flop on the free-running clock, loaded from
``s11``. Without stall it is exact. At a stall it takes the next beat's
mask, so a masked score enters the block maximum or an unmasked one is left
out. Both copies built without the define passed every run.

.. list-table:: Failed words in runs of ``tests/lane/run.sh`` at this change
   :header-rows: 1

   * - Input
     - Five earlier tile runs
     - ``masked``
     - ``masked_stall``
     - ``masked_tail``
     - ``masked_random``
   * - ``FAULT=leak``
     - 0
     - 6
     - 18
     - 4
     - 6
   * - Mutant A
     - 0
     - 50
     - 268
     - 3,318
     - 50
   * - Mutant B
     - 2 (in short)
     - 0
     - 904
     - 1,101
     - 425

Mutant A shows that the earlier runs never mask column 0. Mutant B shows
only when a stall meets a masked beat at one stage of its way, which the
earlier runs did twice by chance. Every run with a fault or a mutant ended
with a non-zero exit.

With ``JOBS=2`` and an empty ``BUILD`` the whole script took 34.3 s, of
which the masked vectors took about 9 s and their three replays about 2 s.
Before the masked runs it took 23.1 s with four compile jobs.

The masked runs leave these unchecked:

* values inside the tile that no later output reads, which is what the
  enables hold;
* directed stalls of lengths other than 1 and 3, and a masked beat that
  meets two stalls on its way (only ``masked_random`` has those);
* configuration changes and resets, as each masked run keeps one SCALE and
  CAP and starts from one reset;
* LANES = 1, the tile's own bench, the top's bench and any netlist, none of
  which the script runs.

Not covered
-----------

* The clock gates themselves. Whether every section gate is shut after the
  lanes drain (R9) can only be seen inside the design, so it is left to
  assertions in the RTL and to the idle power measurement on the
  ``workload`` idle window.
* Scan. ``scan_en`` is pulsed only while both resets are held, and
  ``scan_out`` is not checked. Shift is covered by the scan shift
  simulation of the placed and the routed netlists.
* Timing and layout findings R10 and R11, which belong to the sign-off
  and floorplan checks.
* The upper half of PASS_COUNT, which needs 65536 passes.
* An APB reset in the middle of an access phase, and a refusal that meets a
  W1C write of the same ERROR flag in one cycle, which the bench cannot
  line up from the pins.
* Logic that no input at the top's pins reaches. The row sum is at least
  1.0, because the column at the running maximum gives ``p = 1.0``, so the
  top's bench never shows the FP32 packing a sum below 1.0. The tile's
  bench does, with repeated columns and masked passes. The interpolated
  ``2^f`` of a rescale factor lies in 1.0 to 2.0 for every rise, so the
  BF16 rounding of ``r`` always finds its leading one at bit 13, and bit 2
  of the rescale product changes the rounded power at only eight rises and
  the BF16 factor at none. These three mutants survive the tile's bench
  (``runs/tile_bench.rst``). The one branch that no input at the tile's
  pins reaches is excluded from the tile's coverage with its reason, and
  the top's configurations keep their own exclusions.
* ``scan_out`` of the tile, and the stall in the ``workload`` replay, since
  the top's ``workload`` run keeps ``prob_ready`` high.
* LANES = 1. The case files are made for the package's LANES, which is 2,
  and must be made again for another count.

RTL enables of the low-power build
----------------------------------

With the define ``SMX_POWER`` the tile holds three register groups on
beats whose results no output reads. Each one is the first register of its
section's operands, so the logic and registers behind it load values that
they already hold and do not toggle. The enables add no register and change
no output. The root clock gates, their enables and the stall keep their
rules. Synthesis maps each enable onto clock gates of its own. The
low-power build sets the define for the RTL and the bench in
``designs/smx_tile_power.json`` and ``designs/palmas_smx_power.json``.
Without the define the RTL is release 1.1's logic.

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Held when
     - Why no output reads it
     - Still behind it
   * - ``s00_score`` (32 bits a lane)
     - ``smx_lane``
     - a beat is taken with ``in_mask`` high (port ``input_mask``)
     - a masked column is left out of the block maximum, and its ``p`` is
       set to 0 from the mask at ``s18``
     - ``s01`` to ``s12`` (scale, tanh, reciprocal, quotient and cap
       stages)
   * - ``s15_distance``
     - ``smx_block_store``
     - the column in ``s14`` is masked (port ``s14_masked``, the
       control's ``read_mask``)
     - ``s18_prob`` takes 0 from ``s17_masked``
     - ``s16_power``, ``s17_value`` and ``s17_integer``
   * - ``s14_delta``
     - ``smx_block_store``
     - a pass's first block swaps (``swap_first``)
     - ``r(0)`` is 0 from ``s17_rescale_first``, and the row sum takes its
       zero flag from that 0
     - ``s15_rescale_product`` and the rescale stages

While ``s00_score`` holds, a masked beat carries the last unmasked score
through the fill pipeline, and its capped score repeats that beat's. The
store entry of the masked column is written with that value and read only
for a result that is set to 0. A masked tail therefore reads back the same
value as the column before it, so ``s15_distance`` changes little even
without its enable. The enable still saves the clock pins of
``s15_distance`` and the exp stages on masked beats, and the data where the
masked columns do not follow an unmasked one (the tile bench's streams).

The ports ``input_mask`` and ``s14_masked`` of ``smx_lane``,
``s14_masked`` of ``smx_block_store`` and the output ``s14_masked`` of
``smx_tile_control`` exist only with the define.

We looked at these groups as well and left them as they are:

* The store entries of masked columns. Holding them takes the mask bit of
  each column out of the entry's clock gate. Synthesis then left the 32
  bits of ``store_mask_half0`` and ``store_mask_half1`` on the root gates
  alone (40 bits in small sets instead of 8), clocked in every store cycle
  instead of once a block, which costs more than the masked writes save.
* ``config_scale`` and ``config_cap``. They take the same value with every
  beat of a pass, so their data does not toggle.
* The fill stages ``s01`` to ``s12`` and the exp stages ``s16`` and
  ``s17``. Once the first register holds, they load what they hold. Their
  clock pins on masked beats would need the mask in each stage's enable.
* ``sum_block``, which adds 0 for a masked column and must load at column
  0 to restart.
* Stall bubbles and idle cycles. Each lane register already loads only on
  its stage's valid, and the root gates are shut while the tile is stalled
  or idle (review row R9).

Assertions
~~~~~~~~~~

Each enable has two concurrent assertions beside it, in the same
``SMX_POWER`` block and on the register's own section clock. One checks
that the register keeps its value after each beat that it drops, the other
that it takes its input after each beat that it loads. They compare with
``===``, so a register that has not loaded since power-up cannot fail them
in a four-state simulator.

.. list-table::
   :header-rows: 1

   * - Assertions
     - Module
     - Checked after an edge at which
   * - ``a_score_held``, ``a_score_taken``
     - ``smx_lane``
     - a masked or an unmasked beat is taken (``clk``)
   * - ``a_distance_held``, ``a_distance_taken``
     - ``smx_block_store``
     - a masked or an unmasked column leaves ``s14`` (``clk_drain``)
   * - ``a_delta_held``, ``a_delta_taken``
     - ``smx_block_store``
     - a first or a later block swaps (``clk_drain``)

Each assertion was seen failing on a copy of the RTL with one fault, built
with the define, in the tile bench's ``random``, ``special_values``,
``stalled`` and ``workload`` runs. A held fault loads the register on every
beat. A taken fault skips some loads (those with ``in_score[3]`` set, with
``rise[2]`` set, or of column 9). Only ``a_distance_held`` passed
``workload`` under its fault, because there the masked tail reads back the
repeated capped score. It failed in the other three runs.

The same four runs, built without assertions, catch each enable stuck at
"hold" and each enable inverted. Each enable stuck at "load" passes them,
as it gives the outputs of the build without the define.

Figures
~~~~~~~

The figures below are from sign-off runs of both build configurations
with ``--only lock,design,bench,coverage,mutants -j 4`` on the RTL of this
change. All checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - ``smx_tile_power``
     - ``palmas_smx_power``
   * - bench runs
     - 9 of 9
     - 11 of 11, latency 23 cycles, 32 scores a cycle
   * - lines
     - 100% (408 of 408)
     - 99.71% (682 of 684)
   * - branches
     - 100% (230 of 230)
     - 99.72% (361 of 362)
   * - mutants, all
     - 27 of 30 (1 set aside)
     - 29 of 30 (5 proved equivalent)
   * - mutants, control
     - 20 of 20 (4 proved equivalent)
     - 18 of 20 (4 proved equivalent)

The survivors are the same as in the development build's sign-off of both
configurations without the define: ``smx_rescale`` lines 37, 87 and 93 in
the tile, and ``smx_status_sync`` line 34, ``smx_reset_stretch`` line 22
and ``smx_cap_round`` line 30 at the top. No mutant was drawn on a new
enable.

Each enable took both values in the coverage runs. The table gives the
branch counts of the enable's ``if``, summed over the runs, the lanes and,
at the top, the tiles.

.. list-table::
   :header-rows: 1

   * - Enable
     - Tile, loads / holds
     - Top, loads / holds
   * - ``s00_score``
     - 65,990 / 13,556
     - 2,673,792 / 41,120
   * - ``s15_distance``
     - 63,216 / 13,084
     - 2,670,368 / 40,928
   * - ``s14_delta``
     - 2,298 / 2,520
     - 155,872 / 13,632

The build without the define is unchanged:

* The bench checks of ``smx_tile`` (9 of 9 runs) and ``palmas_smx`` (11 of
  11) pass.
* Preprocessed without the define, and with ``SMX_GRADE_1250`` alone, each
  file of ``rtl/`` gave the same text as at commit ``b8eda57`` in a one-off
  comparison, not kept in the repository. Each line added since then lies
  in an ``SMX_POWER`` block (blank lines aside), and none is removed. The
  comparison was seen failing on one line changed outside the blocks.
* Synthesis of the tile without the define gives release 1.1's netlist
  digest (``25217c78``). With the define the tile has 573 clock gates for
  3,242 bits and 8 bits in small sets, against 571 for 3,242 and 8 without
  it, with the same 3,292 registers.

The lane tests (``tests/lane/run.sh``) pass with and without
``DEFINES=SMX_POWER``. Lint is clean and 2,982,765 words are checked with 0
failed in both.

The power saved, the gate-level simulation, the equivalence of the
netlist with the define and the timing of the path from ``in_mask``
through the enable of ``s00_score`` are those of the build's layout and
sign-off (``runs/power_recovery.rst``).
