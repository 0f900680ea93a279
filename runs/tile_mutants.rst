The tile's mutant score
=======================

The sign-off command draws 30 mutants over all modules of the tile and
needs 26 caught (85%). The tile stays at 25 of 30, and its row
``smx_tile:mutants`` in ``signoff/pending`` keeps it open. The top's
``levels`` item follows it (row ``palmas_smx:levels``). The design, the
draw and the configuration's ``mutants.keep`` are unchanged by every
attempt below.

The survivors
-------------

From ``mutants/mutants.csv`` of the clean sign-off run at commit
``61be974`` (``runs/signoff.rst``); the same five survived in every run
since:

.. list-table::
   :header-rows: 1

   * - Number
     - Change
     - Where it acts
   * - 0
     - bit 3 of the leading-zero count of the FP32 packing inverted
     - only on a row sum below 1.0
   * - 19
     - bit 2 of a constant in the same count inverted
     - only on a row sum below 1.0
   * - 4
     - bit 3 of the rescale normalization's lead stuck at 0
     - only on an interpolated 2^f below 1.0
   * - 22
     - bit 4 of the rescale shift stuck at 0
     - only on an interpolated 2^f below 1.0
   * - 15
     - bit 2 of the registered rescale product inverted
     - moves the rounded power at eight rises, and the BF16 factor at none

The row sum is at least 1.0, because the column at the running maximum
gives ``p = 1.0``, and the interpolated ``2^f`` is at least 1.0 (the
verification note, section "Not covered"). No input at the top's pins
reaches these cases. The tile's own pins were not searched for an input
that reaches them, so the survivors stay survivors.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Score
   * - 1
     - Directed arithmetic cases from the model (``tests/cases``), at
       commit ``7ee6e30``
     - 22 of 30
   * - 2
     - Rounding probes on the exact ties of the conversion and of the tanh
       quotient, commit ``8e866a1``
     - 25 of 30 (with attempt 3)
   * - 3
     - A stop of ``clk`` for five ``pclk`` cycles during a configuration
       answer, commit ``8e866a1``
     - 25 of 30
   * - 4
     - ``patience = 10`` in ``signoff/smx_tile.toml``, to give the
       undecided equivalence proofs of the survivors more time
     - 25 of 30

Attempt 4 ran ``signoff run signoff/smx_tile.toml --only mutants -j 4``
with the setting, on commit ``edf02f3`` (148 s). Each survivor's proof is
run by the command with the same limit as before, 20 s of processor time,
and each ended within a second with ``No output failed in 7 frames`` and
``Reached limit on the number of timeframes (8)``: the proof stops at its
depth bound, not at a time-out, so more time decides nothing. The setting
was taken out again. The check's text after the run::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
    equivalent, 1 set aside)

The score stays open after four attempts. The pending row names them.
