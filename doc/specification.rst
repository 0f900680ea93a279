Palmas-SMX specification
========================

Palmas-SMX is the soft-capped attention softmax engine that sits between
the QK matrix engine and the PV engine of one compute core. Every cycle it
takes one FP32 score for each of ``N = 16L`` query rows, caps each score with
tanh, keeps a running maximum and sum per row, and emits FP8 probabilities,
one BF16 rescale factor per row and block, and one FP32 sum per row and
pass. It is built on ASAP7 at 1.1 GHz as sixteen identical tiles
(``smx_tile``, ``L`` lanes each) under a top (``palmas_smx``) that holds the
APB register file, the block sequencer, the stream staging and the stall.
Ports, registers and stream rules are in the interface note; this document
gives the function, the number formats, the pipeline, clocking and the
floorplan.

Function
--------

For a pass over key columns ``j = 0 .. KEY_LEN - 1`` of row ``i``, with
score ``s(i, j)``:

#. ``x = s * k``, where ``k`` is the BF16 register SCALE (the attention
   scale divided by the cap).
#. ``s' = CAP * tanh(x)``, rounded to a signed 16-bit number with nine
   fraction bits (Q7.9).
#. Columns are grouped in blocks of 16. For block ``b``, ``M(b)`` is the
   maximum of ``s'`` over the block's unmasked columns, and the running
   maximum is ``m(b) = max(m(b-1), M(b))``, with ``m(0) = M(0)``.
#. Each column of block ``b`` gives ``p = exp(s' - m(b))`` as OCP FP8 E4M3.
   A masked column gives 0.
#. Each block gives ``r(b) = exp(m(b-1) - m(b))`` as BF16, and 0 for
   ``b = 0``.
#. The row sum is ``l(b) = l(b-1) * r(b) + sum of p over block b``, and
   ``l(B-1)`` leaves as FP32 at the end of the pass.

The normalizer downstream divides by ``l`` and rescales its PV partial sums
by the ``r`` factors. Every narrowing rounds to nearest, ties to even.

Number formats
--------------

The reference model (``model/smx_model.py``) defines each step bit by bit,
and the RTL matches it bit for bit. ``UQa.f`` is an unsigned fixed-point
number with ``a`` integer and ``f`` fraction bits. ``Qa.f`` is its two's
complement form in ``a + f`` bits, the sign bit counted among the ``a``
integer bits, so Q7.9 is 16 bits wide. Every rounding below is to nearest
with ties to even, and a negative value is rounded by its magnitude.

Scale and conversion
  The FP32 and BF16 significands (with the hidden bit) are multiplied
  exactly (24 by 8 bits). An operand with a zero exponent field (zero or
  denormal) is taken as zero. The magnitude ``|x|`` is rounded to
  ``UQ3.XF``. When the rounded magnitude is 8 or more, or ``s`` is
  infinite or a NaN, ``|x|`` is saturated, even when SCALE is zero. The
  sign of ``x`` is always the sign bit of ``s`` exclusive-or that of
  SCALE, NaN and infinite ``s`` included, so a NaN with its sign bit
  clear times a SCALE of -0.0 gives ``-CAP``.

tanh
  ``[0, 8)`` is split into 16 segments. Each has a power-of-two width
  and starts on a multiple of it, so the segment ``i`` (4 bits) is
  decoded from the top six bits of ``|x|``, and the offset
  ``t = (|x| - start(i)) / width(i)`` in ``[0, 1)`` is the field of
  ``|x|`` below the segment's width bit. The field is left-aligned in
  ``UQ0.T``, with zeros below it when it is shorter than ``T`` bits and
  its low bits dropped when it is longer (segments 14 and 15). The
  widths were chosen to minimize the largest fit error, as described
  with the word lengths.

  ========  ======  ======
  Segment   Start   Width
  ========  ======  ======
  0         0       0.125
  1         0.125   0.125
  2         0.25    0.125
  3         0.375   0.125
  4         0.5     0.25
  5         0.75    0.25
  6         1       0.25
  7         1.25    0.25
  8         1.5     0.25
  9         1.75    0.25
  10        2       0.5
  11        2.5     0.5
  12        3       0.5
  13        3.5     0.5
  14        4       2
  15        6       2
  ========  ======  ======

  ``tanh(|x|)`` is approximated as ``(A(i) t + B(i)) / (1 + C(i) t)``,
  with ``A``, ``B`` and ``C`` in ``UQ1.CF``, ``B(0) = 0`` and ``C`` in
  ``[0, 1)``. The fourth coefficient of the linear over linear form is
  normalized to 1, so the denominator lies in ``[1, 2)`` and needs no
  normalizing shift. As ``t`` is normalized, ``A`` and ``C`` include the
  segment width. The fit keeps ``A t + B`` below 2 for every ``t``. The
  steps are:

  * ``num = A t + B`` rounded to ``UQ1.NF``, ``den = 1 + C t`` rounded to
    ``UQ1.DF``;
  * seed ``y0`` in ``UQ0.SF`` from a table indexed by the top ``SI``
    fraction bits of ``den``, holding the reciprocal of the interval's
    midpoint;
  * ``e = den y0`` rounded to ``UQ1.EF``, then ``y1 = y0 (2 - e)`` rounded
    to ``UQ1.YF`` (one Newton-Raphson step);
  * ``q = num y1`` rounded to ``UQ1.QF`` and limited to ``1 - 2^-QF``.

  A saturated ``|x|`` gives ``q = 1`` exactly.

Cap
  ``CAP q`` is formed exactly from CAP's 8-bit significand and exponent,
  rounded to 9 fraction bits and limited to ``2^15 - 1`` units (63.998).
  The sign of ``x`` is then applied, giving ``s'`` in Q7.9. A zero
  magnitude gives ``s' = 0`` whatever the sign.

Difference and exp
  ``d = s' - m`` is exact (Q8.9) and never positive for an unmasked column.
  Below ``DMIN = -8`` it is set to ``DMIN``, where FP8 already gives 0.
  ``u = d LOG2E``, with LOG2E the constant ``log2(e)`` in ``UQ1.LF``, is
  rounded to ``UF`` fraction bits and split into ``n = floor(u)`` and
  ``f = u - n`` in ``[0, 1)``. The top ``ET`` bits of ``f`` select a
  table entry holding ``V = 2^(j/2^ET)`` in ``UQ1.VF`` and the step ``S``
  to the next entry, and the other ``R = UF - ET`` bits (``rest``)
  interpolate: ``v = (V 2^R + S rest) / 2^R`` rounded to ``UQ1.VF``. As
  ``V(0) = 1``, ``f = 0`` gives ``v = 1`` exactly. ``p = v 2^n`` is
  rounded to E4M3 with subnormals (step ``2^-9``). E4M3 saturates at 448
  (never reached, as ``p <= 1``) and its NaN code is never produced.

Rescale factor
  ``m(b-1) - m(b)`` (Q8.9, in ``[-128, 0]``, not limited to ``DMIN``)
  passes through the same steps with its own widths (the ``RESCALE_``
  names of the package). ``v 2^n`` is rounded to 8 significant bits, and a
  result whose exponent is then below -126 is flushed to zero, so no BF16
  subnormal is produced. ``r`` is exactly 1.0 when the maximum does not
  move.

Row sum
  The block sum of ``p`` is exact in ``UQ5.9``. ``l`` is kept in
  ``UQ16.LSF``. ``l r`` is formed exactly from the significand and
  exponent of ``r``, rounded to ``LSF`` fraction bits, and the block sum is
  then added. ``r(0) = 0``, so ``l(0)`` is the first block sum. At the end
  of the pass ``l`` is rounded to FP32 (``+0.0`` if it were zero). As
  ``KEY_LEN`` is at most 65535 and every ``p`` is at most 1, ``l`` never
  overflows, and as the column that sets the row maximum keeps ``p = 1``
  with ``r = 1`` after it, ``l`` is at least 1 at the end of a pass.

The widths and their names in the generated package
``rtl/smx_arith_pkg.sv`` are listed below. Their values are in the
word-length table. The package also holds the tables, LOG2E, ``DMIN``
and the functions ``tanh_segment`` and ``tanh_offset``, which give ``i``
and ``t`` from ``|x|``.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Package name
   * - ``XF``
     - ``MAGNITUDE_FRACTION``
   * - ``T``
     - ``OFFSET_FRACTION`` (``OFFSET_WIDTH`` is the same)
   * - ``CF``, ``NF``, ``DF``
     - ``COEFF_FRACTION``, ``NUMERATOR_FRACTION``, ``DENOMINATOR_FRACTION``
   * - ``SI``, ``SF``
     - ``SEED_INDEX_BITS``, ``SEED_FRACTION``
   * - ``EF``, ``YF``, ``QF``
     - ``NEWTON_PRODUCT_FRACTION``, ``RECIPROCAL_FRACTION``,
       ``QUOTIENT_FRACTION``
   * - ``LF``, ``UF``, ``ET``, ``VF``
     - ``LOG2E_FRACTION``, ``POWER_FRACTION``, ``EXP2_INDEX_BITS``,
       ``EXP2_FRACTION``, and the same with ``RESCALE_`` for ``r``
   * - ``LSF``
     - ``ROW_SUM_FRACTION``

Word lengths
------------

The widths were chosen the way *Diseño de una arquitectura eficiente para
la Transformada Discreta del Coseno (DCT) en un dispositivo FPGA* (chapter
3, sections 3.3 and 3.4) chooses those of its transform: a
float64 model of the lane is taken as the reference, each intermediate is
quantized in turn with all others left in float64, the maximum error
against the reference is tabulated over the width, and the width is frozen
where the error stops falling. The study is ``model/word_lengths.py``, and
its table is in the section below, made by the run that the section names.
That section was last written at commit ``1b7b459``, before release 1.0,
and the model has not changed since. The study runs on the model alone,
and the release's sign-off run does not repeat it. The same script chooses
the tanh segments and exits with an error when a width or the segments
differ from ``model/smx_widths.py``.

.. include:: word_lengths.rst

Special values
--------------

.. list-table::
   :header-rows: 1

   * - Input or state
     - Result
   * - ``s`` is NaN or infinite
     - ``|x|`` saturated whatever SCALE holds (zero included),
       ``s' = +-CAP`` (rounded to Q7.9) with the sign bit of ``s``
       exclusive-or that of SCALE
   * - ``s`` or SCALE is zero or denormal, ``s`` finite
     - ``x = 0``, ``s' = 0``
   * - ``|x| >= 8`` after rounding
     - ``tanh = 1`` exactly
   * - ``d < -8``
     - ``d = -8``, ``p = 0``
   * - ``p`` below half the smallest FP8 subnormal (``2^-10``)
     - ``p = 0``
   * - ``d = 0``
     - ``p = 1.0`` (``0x38``)
   * - ``r`` below ``2^-126`` after rounding
     - ``r = 0``
   * - maximum unchanged
     - ``r = 1.0`` (``0x3F80``)
   * - first block of a pass
     - ``r = 0x0000``
   * - masked column
     - ``p = 0``, left out of ``M``, ``m`` and ``l``
   * - KEY_LEN = 1
     - one block, fifteen masked columns
   * - KEY_LEN = 16, 17
     - one full block; two blocks with fifteen masked columns
   * - KEY_LEN = 65535
     - 4096 blocks, one masked column in the last

The largest legal CAP is the largest BF16 number below 64 (63.75). The
smallest legal CAP is ``2^-126``.

Pipeline and latency
--------------------

Latency runs from the cycle in which the last score of a block is taken at
the west port to the cycle in which that block's first probability is
presented at the east port, with no stall. The limit is 30 cycles. The
measured figure is printed by the testbench's sustained workload as
``FIGURE latency_cycles``.

.. figure-source: build/signoff/smx_tile/report.json and build/signoff/palmas_smx/report.json, figure bench_latency_cycles

In the release 1.0 run (commit ``0d08d06``) the figure was 23 cycles at
both levels, the total of the table below.

.. list-table::
   :header-rows: 1

   * - Section
     - Tile registers
     - Cycles
   * - West capture register (top)
     -
     - 1
   * - Tile input register
     - ``s00``
     - 1
   * - Scale multiply, conversion to fixed point
     - ``s01``, ``s02``
     - 2
   * - Segment table, numerator and denominator multiplies, rounding
     - ``s03`` to ``s05``
     - 3
   * - Reciprocal seed, Newton-Raphson product and refined product
     - ``s06`` to ``s08``
     - 3
   * - Quotient multiply and rounding
     - ``s09``, ``s10``
     - 2
   * - Cap multiply and rounding
     - ``s11``, ``s12``
     - 2
   * - Store write and block maximum
     - ``s13``, store
     - 1
   * - Running maximum and swap, read and difference
     - ``s14``, ``s15``
     - 2
   * - exp and FP8 rounding
     - ``s16`` to ``s18``
     - 3
   * - Tile output register
     - ``s19``
     - 1
   * - East FIFO and output register (top)
     -
     - 2
   * - Total
     -
     - 23

Each stage holds at most one multiply of about 18 by 18 bits, or one wide
add or shift. We gave the coefficient lookup, the seed lookup and the
rounding of the quotient a stage each, because a table in front of a
multiply, or a rounding behind one, does not fit the cycle. The rounding of
``y1`` is folded into the quotient multiply as one more partial product, the
quotient multiply is cut into two halves of ``y1`` that the rounding stage
adds, and the Newton-Raphson correction ``2 - e`` shares its stage with the
multiply that uses it. This costs one cycle against the plan. In the tile, column 0
of a block reaches the output register 19 cycles after the block's column 15
was in the input register.

Every pipeline register, valid bits included, is named with the prefix of
its stage (``s00_`` to ``s19_``), and the store entries with ``store_``. The
placement script finds each stage's column by these names. SCALE is read by
the stage that loads ``s01`` and CAP by the one that loads ``s11``, so a beat
has left the last reader 11 cycles after it entered the tile input register,
and ``CONFIG_DRAIN_CYCLES`` in ``smx_pkg`` is 12.

The store has two halves of 16 columns. While one half fills, the other
drains one column a cycle, so a block takes 16 cycles each way and passes
follow each other with no gap. The block maximum is a one-cycle loop on
the store write. At the swap one subtraction gives both ``m(b)`` and
``m(b) - m(b-1)``, and the drain starts. ``r(b)`` passes four stages of its
own beside the exp stages, so it reaches the output register together with
column 0 of its block. The sum of block ``b`` is complete in the cycle after
its column 15 leaves exp, during the drain of block ``b + 1``, and only then
is ``l(b)`` formed. The product ``l(b-1) * r(b)`` is taken earlier, when
column 1 of block ``b`` leaves exp, since ``l(b-1)`` has closed by then and
``r(b)`` stays in its register until block ``b`` has drained. The FP32
rounding of the final ``l`` has registers of its own, so the last block of
one pass closes while the next pass starts.

A lane's statistics output carries one 16-bit field a cycle. Without stall,
the rescale word of block ``b`` leaves the tile in the same cycle as
column 0 of the block, and the high and low sum halves leave 4 and 5 cycles
after the last column of the pass. The first rescale word of the next pass
is held in a register until both halves have left. With passes back to back
it leaves 5 cycles after column 0 of its block and 10 cycles before
column 15, so the statistics of consecutive passes never overlap or
reorder, whatever the gap between the passes. A stall stops both outputs in
the same cycle, so these relations hold counted in cycles without stall.

Flow control
------------

The stall is made from the fill level of the top's probability FIFO, not
from ``prob_ready``. The output register advances on ``prob_valid`` and
``prob_ready`` at the pin in the same cycle; a registered copy of
``prob_ready`` only feeds the fill level. The stall is registered at the
east end, crosses the spine, and is registered again in each tile and in
the west stage, so every lane stops in the same cycle. In a tile it drives
the enables of a few root clock gates; registers hold because their clock
stops. A tile's valid outputs are cleared while its registered stall is
high, so a beat held in a stopped output register is taken by the east
stage exactly once. The west stage drops ``score_ready`` while stalled, and
a two-entry skid buffer takes the beat that is already on its way.

``F`` is the number of probability beats that can still enter the FIFO
after the fill level crosses its threshold, and the FIFO has at least
``2F + 1`` entries, so that it covers both the stop and the restart. The
derivation of ``F`` from the register stages is in the top's RTL notes in
section `Stall budget`_.

Stall budget
~~~~~~~~~~~~

The fill level counts the beats held in the probability FIFO, its output
register included. A beat is added in the cycle in which the east staging
register offers it, and a beat taken at the port is subtracted one cycle
later, through the registered copy of ``prob_ready``. The stall register is
loaded with the compare of the next cycle's level against the threshold, so
the compare has no register of its own. These registers lie between the
compare and the FIFO:

.. list-table::
   :header-rows: 1

   * - Register
     - Place
     - Part in the stop
   * - Stall register
     - top, east end
     - rises with the level, as both load the next cycle's level
   * - Stall register
     - every tile and the west stage
     - stops the lanes one cycle later and clears the tiles' valid outputs
   * - Tile output register
     - every tile
     - keeps its beat, which is offered again when the stall falls
   * - East staging register
     - top, east end
     - offers each tile beat to the FIFO one cycle after the tile

When the level of cycle ``c + 1`` reaches the threshold, the tiles still
offer beats in cycles ``c`` and ``c + 1``, and the staging register passes
them on in ``c + 1`` and ``c + 2``. The beat it offers in cycle ``c`` is
already in the level, so ``F = 2``.

The restart is one cycle longer than the stop. When the level falls below
the threshold in cycle ``k``, the next tile beat reaches the output register
in cycle ``k + 3``, and the port may take a beat in each of cycles ``k`` to
``k + 2``, that is ``F + 1`` beats. The level also runs one beat high for a
cycle after each handshake, and in the cycle it falls below the threshold
it equals the threshold minus one. The port therefore stays busy if the
threshold is at least ``F + 3``, and the FIFO must hold ``F`` places beyond
the threshold.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``F``
     - 2
   * - Stall threshold (level at which the stall rises)
     - ``F + 3 = 5``
   * - Places in the probability FIFO
     - ``2F + 3 = 7``, six entries and the output register

The six entries behind the output register meet the ``2F + 1`` rule. The
two places beyond it pay for the output register in the restart and for
the registered ``prob_ready`` in the level. A beat that finds the FIFO
empty goes from the staging register straight into the output register,
so the east stage adds the two cycles of the latency table.

The west stage registers the top's stall in the same cycle as the tiles
and holds its capture register while the stall is high. ``score_ready``
stays high while at most one beat waits in the skid buffer, so the port
takes at most two beats after the stall has reached the west stage, and
the buffer has two entries. When the stall falls, the waiting beats go
first and the port opens one cycle later, without a gap at the capture
register.

The statistics FIFO needs no entries behind its output register. The tiles
offer at most one word a cycle and the port sends a word in every cycle,
so a word never waits.

Clocks and resets
-----------------

``clk`` (909 ps) enters at the west end of the spine and ``pclk`` (10 ns) at
the north edge. They are asynchronous. ``pclk`` clocks only the register
file and its side of the two crossings. Each reset pin passes a two-flop
synchronizer wrapper in its own domain, and all registers reset
synchronously. The synchronized core reset is stretched to 8 cycles and
registered once in each tile. While a tile is in reset its root clock
gates are held open, so a reset that arrives during a stall still clears
every register. Nothing crosses between the clocks except the reset
synchronizers and the two four-phase handshakes of the interface note.

Clock gating and scan
---------------------

Each tile has a few root clock gates, one per pipeline section and one per
store half, behind a wrapper around the kit's ICG cell, with the test
enable on ``scan_en``. A section's gate enable is "valid in the section or
arriving next cycle, and not stalled, or in reset". It comes straight from
a flop placed beside the gate, because a gate near the root sees its clock
early and leaves its enable a short cycle. Pipeline registers also load
only on valid, so synthesis can infer finer gates below. With the streams
idle every section gate is shut, and only the trunk, the gate-enable flops,
the sequencer's idle logic and the APB side toggle.

Full scan is used at both levels. Scan flops are swapped in after the
floorplan and chains are stitched by location after the first global
placement. ``clk`` and ``pclk`` flops sit on separate chains. Each tile has
two chains; top chain ``2t + c`` enters through chain ``c`` of tile ``t``
and then runs through the top's own ``clk`` flops beside that tile, and
chain 32 holds the ``pclk`` flops. Shift runs at 100 MHz.

.. figure-source: build/signoff/smx_tile/report.json and build/signoff/palmas_smx/report.json, checks.slack items setup, hold, output_setup and output_hold in shift mode

In the release 1.0 run (commit ``0d08d06``) the sign-off slack check met
setup and hold in shift mode at SS, TT and FF on both levels.

Speed grade 1250
----------------

Release 1.2 adds a faster grade for a chip bin that runs ``clk`` at
1.25 GHz (800 ps). It is a drop-in for release 1.1, the 1100 grade: the
same ports, pins, outline, floorplan, port budgets in picoseconds, modes and
clocks (``pclk`` and shift stay at 10 ns). The grade is built from the same
RTL with the define ``SMX_GRADE_1250`` (``designs/smx_tile_1250.json`` and
``designs/palmas_smx_1250.json``). Without the define the RTL elaborates to
release 1.1's logic and register names.

The grade's first layout at 800 ps (``runs/grade_1250_trial.rst``) showed no
pipeline stage short by more than 18.3 ps, and two port paths short by 79.5
and 21.1 ps. The grade therefore adds no register. It changes two blocks
of logic whose late input now only selects between results formed from
registered state:

.. list-table::
   :header-rows: 1

   * - Block
     - Late input
     - Under ``SMX_GRADE_1250``
   * - Probability FIFO (``smx_fifo``)
     - ``prob_ready`` at 410 ps
     - The next count and pointers are formed for both values of
       ``load_out``, which selects between them.
   * - West stage (``smx_west_stage``)
     - ``score_valid`` at 365 ps
     - The next ``score_ready`` is formed for both values of
       ``score_valid``, which selects between them.

The function, the word lengths and the model are those of release 1.1, and
the testbench checks the grade bit for bit against the same model.

.. list-table:: The grade beside release 1.1
   :header-rows: 1

   * - Quantity
     - 1100 grade (release 1.1)
     - 1250 grade (release 1.2)
   * - ``clk`` period
     - 909 ps
     - 800 ps
   * - Bounds between ``clk`` and ``pclk``, and on ``rst_n``
     - 909 ps
     - 800 ps
   * - Latency without stall
     - 23 cycles
     - 23 cycles
   * - Tile registers
     - ``s00`` to ``s19``
     - ``s00`` to ``s19``
   * - ``CONFIG_DRAIN_CYCLES``
     - 12
     - 12
   * - ``F`` (beats in flight after the stall rises)
     - 2
     - 2
   * - Stall threshold
     - ``F + 3 = 5``
     - ``F + 3 = 5``
   * - Places in the probability FIFO
     - ``2F + 3 = 7``
     - ``2F + 3 = 7``
   * - West skid buffer
     - 2 entries
     - 2 entries

The stall budget of section `Stall budget`_ holds unchanged, because the
grade adds no register between the fill-level compare and the FIFO, on the
stall or on the data, and none on a stalled path. The latency table of
section `Pipeline and latency`_ is the grade's as well, and SCALE and CAP
are still read by the stages that load ``s01`` and ``s11``.
