The 1250 grade's tile mutants at the tile's pins
================================================

The tile of the 1250 grade is the release RTL with ``SMX_GRADE_1250``,
which changes no tile file, so the sign-off command draws the same 30
mutants as for release 1.1, and the top's testbench catches the same 25
(*The tile's mutant score*). We gave the grade's tile configuration a
second testbench, ``tests/tile_bench/tb_tile_pins.sv``, which drives
``smx_tile`` at its own pins with sequences that the top never sends. It
counts for the mutant score and coverage as an ``[[extra_bench]]`` of
``signoff/smx_tile_1250.toml``.

The testbench
-------------

The tile keeps no column count. A block is the run of beats up to one with
``in_column`` 15, the block maximum starts again at every beat with column
0 and takes every unmasked beat after it, and the store keeps the last beat
written to each column. When a column is sent twice, first unmasked at the
block's highest score and then masked or lower, the block maximum holds a
value that no stored entry holds. No column then gives ``p = 1.0``, and
the row sum can end anywhere below 1.0.

The model's ``tile_stream`` (``model/smx_model.py``) gives the tile's
outputs for such beat sequences. It stands beside ``run_pass``, which it
matches on in-order passes in the self-test, and it refuses a block that
does not start with column 0 or leaves a column unwritten.
``tests/tile_bench/make_vectors.py`` builds the beats, runs them through
``tile_stream`` and writes ``beats.hex``, ``probs.hex``, ``stats.hex`` and
``counts.hex``. With ``--check`` it writes nothing and exits with 1 when
the files differ from what the model gives. It also fails unless, in each
lane, the row sums below 1.0 put their leading one at every one of the 20
fraction bits of ``l``, and unless every row sum is nonzero.

.. list-table::
   :header-rows: 1

   * - Group
     - Beats
   * - Carried sums (20 passes, twice)
     - Block 0 gives ``l(0)`` from 1 to 16. In block 1, column 1 is sent
       at a rise ``d`` over ``m(0)`` and then again masked, and every other
       column is masked or far below, so ``l(1) = l(0) r(d)``. ``d`` is
       chosen so that ``l(1)`` falls between ``2^-1`` and ``2^-20``.
   * - Overwritten maximum (24 passes)
     - One block with one column sent twice, the highest score first.
       Row sums from about ``2^-9`` to just below 1.0.
   * - Repeated columns (12 passes)
     - One to three blocks with up to four columns sent two or three
       times, column 0 included, where the maximum starts again.
   * - In-order passes (12)
     - KEY_LEN 1 to 64 with masked tails under five SCALE and four CAP
       values, CAP at times with its sign bit set.

Between beats the testbench drives random columns, flags, scores, SCALE
and CAP, which the tile must not take. A change of SCALE or CAP waits for
``CONFIG_DRAIN_CYCLES`` cycles without stall after the last beat, since
CAP is read at stage 11. Every probability beat (framing bits included)
and every statistics word is compared in order with the vectors. The run
ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first ten
mismatches, and a watchdog ends a run that stops making progress.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
   * - ``+test=steady``
     - a beat every cycle, except while a configuration change waits
   * - ``+test=stalled +seed=1``, ``+seed=2``
     - idle cycles at 30%, and ``stall_in`` in runs of 1 to 12 cycles
       (about 2,000 stalled cycles a run)

Every block starts with an unmasked column 0, no row sum is zero and CAP
stays below 64. The testbench therefore keeps off the five branches that
``signoff/smx_tile.common.toml`` excludes from coverage, and each
exclusion still matches.

``tests/tile_bench/run.sh`` checks the vectors and runs the three runs in
the simulator (``tools/tile_bench.sh``). The three runs take 0.1 to 0.2 s
each, and the whole script about 0.8 s.

Result
------

``signoff run signoff/smx_tile_1250.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants-1250``
on the files of commits ``1e4c718`` to ``5cee17d`` (run just before they
were committed) took 3 min 35 s, of which 213 s were the mutant
check. Every check that it ran passed::

    PASS  mutants      2 of 2 items passed, 213 s
    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Top testbench alone (``build/mutants-1250-base``)
     - With the tile-pin testbench
   * - All modules
     - 25 of 30 (83.3%)
     - 27 of 30 (90.0%)
   * - Control logic
     - 19 of 20 (95%)
     - 20 of 20 (100%)

The tile-pin testbench catches three mutants, all in its ``steady`` run:

* 0 and 19, in the leading-zero count of ``smx_fp32_pack`` (bit 3 of a
  multiplexer output in lane 1, bit 2 of a constant in lane 0). They act
  only on a row sum below 1.0, which the carried sums give at every bit
  position in both lanes.
* 97, the load of ``config_cap`` in ``smx_tile`` with its condition
  inverted. The register then loads CAP in the cycles without a beat,
  which only the random CAP between beats shows.

The survivors
-------------

No sequence at the tile's pins reaches the three survivors. All three sit
behind the rescale unit's input ``s14_delta``, a 16-bit rise that the
tile's pins can set to any value.

* 4, bit 3 of an intermediate ``lead`` of the BF16 normalization in
  ``smx_rescale`` stuck at 0, and 22, bit 4 of ``shift = lead - 7``
  stuck at 0. The interpolated ``2^f`` (``s17_rescale_value``, UQ1.13)
  lies in ``[2^13, 2^14]`` for every power, because the table index
  comes from the power's fraction bits, which lie in ``[0, 1)`` whatever
  the delta, and the table starts at ``V(0) = 8192`` and rises. Its
  leading one is always bit 13 or 14, so ``lead`` is 13 or 14. The
  multiplexer of mutant 4 acts only when the leading one lies lower, and
  ``shift`` is 6 or 7, whose bit 4 (the sign of the 5-bit difference)
  is 0.
* 15, bit 2 of ``s15_rescale_product`` inverted. We ran the rescale steps
  of the model over all 65,536 values of ``s14_delta`` with that bit
  inverted (a one-off script, not committed). The rounded power moves at
  8 values (4096, 5732, 20480, 22116, 36864, 38500, 53248 and 54884), and
  the BF16 factor at none. ``r`` reaches the outputs and the row sum only
  as BF16, so no output changes. The mutant is equivalent, which the
  command's bounded proof does not show (*The tile's mutant score*,
  section "Attempts").

Checks of the checks
--------------------

* A copy of ``stats.hex`` under ``build/`` with one bit of a high sum word
  flipped made the ``steady`` run end with
  ``BENCH FAIL ... statistics word 111: expected kind 1 401d3fd0, seen kind 1 40153fd0``,
  and ``make_vectors.py --check`` against that copy exited with 1.
* Vectors from a folder that does not exist end the run with
  ``BENCH FAIL ... cannot read the vectors``.
* Two hand-made copies of the RTL, one with the leading-zero constant of
  bit 2 changed and one with ``config_cap`` loaded on the inverted
  condition, failed the ``steady`` run with 4 and 1,601 mismatches. They
  were built in Verilator with the behavioral clock gate of
  ``tests/lane``, as the kit's gate model does not clock there.
* A copy of the model whose ``tile_stream`` gives ``r = 1.0`` for every
  block failed four checks of the self-test, on rescale words and sums.

Open points
-----------

* The command counts an ``[[extra_bench]]`` for mutants and coverage but
  not at a release, where the top's testbench alone binds. Its note says
  ``all: 83.3% by the design's own bench alone, which is what binds at a
  release``, so a ``--release`` run of ``smx_tile_1250`` would still read
  25 of 30.
* The testbench was not run on a netlist, since the command's gate-level
  check runs only the design's own testbench.
* Release 1.0's and 1.1's tile configurations do not carry the testbench,
  and their rows in ``signoff/pending`` are unchanged.
