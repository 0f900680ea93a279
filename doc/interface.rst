Palmas-SMX interface
====================

This note specifies what is seen at the ports and registers of ``palmas_smx``
and of its tile ``smx_tile``. It is written so that a testbench can be built
from it alone. ``L`` is ``LANES`` (package ``smx_pkg``) and ``N = 16L`` is the
number of query rows in a pass. All buses are little-endian, and row ``r``
always occupies the same slice of every stream (``32r`` in the score bus,
``8r`` in the probability bus and ``16r`` in the statistics bus).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - 
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - north
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - async
     - APB reset, active low
   * - ``score_valid``
     - in
     - 1
     - west
     - clk
     - a score beat is offered
   * - ``score_data``
     - in
     - 32N
     - west
     - clk
     - one FP32 score per row, row ``r`` in bits ``32r+31:32r``
   * - ``score_ready``
     - out
     - 1
     - west
     - clk
     - the beat is taken when valid and ready are both high
   * - ``prob_valid``
     - out
     - 1
     - east
     - clk
     - a probability beat is offered
   * - ``prob_data``
     - out
     - 8N
     - east
     - clk
     - one OCP FP8 E4M3 probability per row, row ``r`` in bits ``8r+7:8r``
   * - ``prob_first``
     - out
     - 1
     - east
     - clk
     - the beat is column 0 of a pass
   * - ``prob_last``
     - out
     - 1
     - east
     - clk
     - the beat is the last column of a pass
   * - ``prob_ready``
     - in
     - 1
     - east
     - clk
     - the PV engine takes the beat when valid and ready are both high
   * - ``stat_valid``
     - out
     - 1
     - east
     - clk
     - a statistics word is present for exactly this cycle (no ready)
   * - ``stat_data``
     - out
     - 16N
     - east
     - clk
     - one 16-bit field per row, row ``r`` in bits ``16r+15:16r``
   * - ``stat_kind``
     - out
     - 2
     - east
     - clk
     - 0 rescale word, 1 sum word high half, 2 sum word low half
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - pclk
     - AMBA APB control
   * - ``apb_paddr``
     - in
     - 8
     - north
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - north
     - pclk
     - low only while the APB side is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - pclk
     - the transfer was refused
   * - ``scan_en``
     - in
     - 1
     - north
     - 
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 33 each
     - north
     - 
     - scan chains, see the specification

Score stream
------------

A pass is one group of N query rows over the whole key set. The QK engine
sends it as ``B = ceil(KEY_LEN/16)`` blocks of 16 beats, one key column per
beat, in column order, and passes follow each other with no marker. The
sequencer counts beats, so the first beat taken after reset, or after a
configuration change, is column 0 of a pass. Beats of columns at or beyond
``KEY_LEN`` (the padding of the last block) are taken and ignored.

``score_ready`` comes from a register. It is low while the core is in reset,
while the core holds no configuration, while the configuration it holds has
``CTRL.ENABLE`` clear, while two beats wait in the west stage's skid buffer,
and for the drain before a configuration change (see below). The skid
buffer fills only while the lanes are stalled, so a stall lets at most two
more beats in before ``score_ready`` falls. A beat offered while
``score_ready`` is low waits. The score port may offer any number of idle
cycles between beats.

Probability stream
------------------

Each beat carries column ``c`` of a pass for every row: ``p = exp(s' - m')``
rounded to OCP FP8 E4M3, where ``s'`` is the capped score and ``m'`` the row's
running maximum after the block of column ``c``. A masked column gives
``0x00``. A pass gives exactly ``16B`` beats. ``prob_first`` marks column 0
and ``prob_last`` marks column ``16B - 1``, so a one-block pass has them on
its first and sixteenth beats. A beat is taken when ``prob_valid`` and ``prob_ready`` are
both high. ``prob_valid``, ``prob_data`` and the framing bits hold still while
``prob_valid`` is high and ``prob_ready`` is low. ``prob_ready`` may change in
any cycle, and ``prob_valid`` does not wait for it.

Statistics stream
-----------------

The statistics stream has no ready: a word is present for the one cycle in
which ``stat_valid`` is high. Three kinds of word exist.

.. list-table::
   :header-rows: 1

   * - ``stat_kind``
     - Word
     - Field of row ``r``
   * - 0
     - rescale word of block ``b``
     - ``r(b) = exp(m(b-1) - m(b))`` as BF16, ``0x0000`` for block 0 of a pass
   * - 1
     - sum word, high half
     - bits 31:16 of the row sum ``l`` as FP32
   * - 2
     - sum word, low half
     - bits 15:0 of the row sum ``l`` as FP32

For each pass the statistics stream carries, in this order, the ``B``
rescale words in block order, then the high sum word, then the low sum
word. No other word comes between the two sum words. They are in
consecutive cycles unless a stall falls between them, which needs
``prob_ready`` low in one of the 16 cycles before the high word. The words of one pass all come before any word of the
next pass.

Order between the streams
-------------------------

Passes leave both streams in the order in which they arrived. Within a
pass the only order that a consumer may rely on between the two streams is
this: the rescale word of block ``b`` is presented no later than the cycle
in which the last probability beat of block ``b`` is presented. Sum words
may come before or after the last probability beats of their pass,
depending on ``prob_ready``.

Flow control
------------

The probability FIFO and the statistics FIFO sit in the top's east stage.
When the free entries of the probability FIFO fall to the number of beats
that can still be in flight, the top raises its stall. Every lane and the
west stage then stop in the same cycle, and ``score_ready`` falls at most
two beats later. How many beats the west port takes after ``prob_ready``
falls depends on the beats in flight and is free. When entries free again the stall falls, and the lanes
resume with no lost or repeated beat on either stream. With ``prob_ready``
held high the stall never rises, and a sustained workload moves ``N`` scores
per cycle with passes back to back. The FIFO depth is chosen so that the
probability port never shows ``prob_valid`` low while ``prob_ready`` is high
and beats remain in the lanes while the score port is offered a beat in
every cycle, except in the first cycles of a pass's
latency.

Register map
------------

All registers are 32 bits wide at word addresses. Bits not listed read
zero and ignore writes. ``apb_pready`` is high in every access phase except
while ``presetn`` is in effect, so every transfer takes two ``pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - 0 ENABLE
     - RW
     - 0
     - the core takes scores while the configuration it holds has ENABLE set
   * - 
     - 
     - 1 COMMIT
     - W1, reads 0
     - 0
     - hand KEY_LEN, SCALE, CAP and ENABLE to the core
   * - 0x04
     - STATUS
     - 0 UPDATE_PENDING
     - RO
     - 0
     - a commit is not yet taken by the core, or the answer to a
       configuration request is still acknowledged. This includes the
       request that the core makes when it leaves its own reset, so the bit
       also reads 1 after each core reset. It clears at most 12 ``pclk``
       cycles after a COMMIT, or after ``rst_n`` rises, while the core runs.
   * - 
     - 
     - 1 CORE_CONFIGURED
     - RO
     - 0
     - the core holds a configuration (from the last status transfer)
   * - 
     - 
     - 2 CORE_BUSY
     - RO
     - 0
     - a pass has started and some of its beats or words have not left
       (from the last status transfer)
   * - 0x08
     - KEY_LEN
     - 15:0
     - RW
     - 16
     - key columns in a pass, 1 to 65535
   * - 0x0C
     - SCALE
     - 15:0
     - RW
     - 0x3F80
     - BF16 constant k, the attention scale over the cap
   * - 0x10
     - CAP
     - 15:0
     - RW
     - 0x41F0
     - BF16 cap, 30.0 at reset
   * - 0x14
     - PASS_COUNT
     - 31:0
     - RO
     - 0
     - passes whose last sum word has left, from the last status transfer
   * - 0x18
     - ERROR
     - 0 KEY_LEN_REFUSED
     - W1C
     - 0
     - a write of KEY_LEN = 0 was refused
   * - 
     - 
     - 1 SCALE_REFUSED
     - W1C
     - 0
     - a write of a SCALE that is not finite was refused
   * - 
     - 
     - 2 CAP_REFUSED
     - W1C
     - 0
     - a write of CAP that is not a normal number in (0, 64) was refused
   * - 
     - 
     - 3 COMMIT_REFUSED
     - W1C
     - 0
     - a COMMIT was refused because UPDATE_PENDING was set
   * - 
     - 
     - 4 ADDRESS_REFUSED
     - W1C
     - 0
     - an access to an address outside this map was refused

Refused transfers
-----------------

A refused transfer completes with ``apb_pslverr`` high, leaves every
register but ERROR unchanged, and sets its ERROR bit. These are refused:

* a write of KEY_LEN with bits 15:0 zero;
* a write of SCALE whose exponent field is 0xFF (infinity or NaN);
* a write of CAP whose sign is set, whose exponent field is 0 (zero or
  denormal) or at least 0x85 (64.0 and above, infinity, NaN);
* a write of CTRL with COMMIT set while STATUS.UPDATE_PENDING reads 1
  (the whole write is refused, ENABLE included);
* any read or write outside addresses 0x00 to 0x18.

A write to a read-only register is ignored and completes without error. A
read of ERROR returns the flags, and a write of ones clears those flags. A
flag set and cleared in the same cycle stays set.

Configuration transfer
----------------------

Writes to KEY_LEN, SCALE, CAP and CTRL.ENABLE change only the APB
registers. A write of CTRL with COMMIT set copies KEY_LEN, SCALE, CAP and the
ENABLE bit of the same write into a shadow and sets UPDATE_PENDING. The core asks for the shadow by a four-phase request
and acknowledge that it starts, at every exit from its own reset and
whenever its synchronized copy of UPDATE_PENDING is high. The APB side
answers from the shadow, with a FRESH bit that is UPDATE_PENDING at the
moment of the answer, and clears UPDATE_PENDING with the answer. The
shadow holds still from the commit until the answer has been taken.

* A core leaving its own reset takes any answer, fresh or not.
* A core that already holds a configuration takes only a fresh answer,
  and drops a stale one.

The core applies what it took at the next pass boundary, and only once the
lanes are empty: it holds ``score_ready`` low from the boundary until the
last beat of the previous pass has left the cap multiply, then switches
KEY_LEN, SCALE, CAP and ENABLE together. Every beat of a pass is therefore
computed with one configuration. When no update is waiting the boundary
costs nothing. A pass that starts after STATUS first reads UPDATE_PENDING
clear following a COMMIT runs on the committed configuration. One that
starts between the COMMIT and that read may run on either.

Status transfer
---------------

The core sends its status (configured, busy, pass count) to the APB side by
the same kind of four-phase handshake. A new transfer starts as soon as the
last one has closed, so transfers run all the time. STATUS bits 1 and 2 and
PASS_COUNT show the last status taken, so they trail the core by at most 15
``pclk`` cycles, also after an APB reset. PASS_COUNT counts from the core's
last reset. A core reset lets a transfer under way complete, and the next
one carries the counts after the reset. While the core is in reset they show
either the core's reset state (0) or the last status taken before the
reset; which of the two is free.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins and act
synchronously inside, each through a two-flop synchronizer in its own
domain. ``rst_n`` and ``presetn`` must stay low for at least two periods of
their own clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - within 3 ``clk`` cycles ``score_ready``, ``prob_valid`` and
       ``stat_valid`` fall and stay low for at least 8 cycles after the pin
       rises. Pipelines, FIFOs, the sequencer, the stall and the core's copy
       of the configuration are cleared. Beats in flight are lost, and no
       word of them appears afterwards. The APB registers are untouched.
   * - end of a core reset
     - the core requests the configuration and raises ``score_ready`` only
       once it holds one with ENABLE set. The next beat taken is column 0 of
       a new pass.
   * - ``presetn`` low
     - the APB registers, shadow, ERROR and UPDATE_PENDING return to their
       reset values, and no APB transfer completes while it lasts. A core
       that holds a configuration keeps running on it and drops an answer
       to a request raised before the reset. A core that holds none, after
       its own reset, takes the answer, which then carries the reset values
       with ENABLE clear.
   * - end of an APB reset
     - an access in the first ``pclk`` cycle after ``presetn`` rises (as
       seen through the synchronizer) completes normally and sees reset
       values.
   * - core reset during a stall
     - the reset wins. Clock gates are held open while a tile is in reset,
       so every register clears. The stall falls with the FIFOs.
   * - stall during a core reset
     - cannot arise: the FIFOs are empty in reset.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write of KEY_LEN, SCALE or CAP while a configuration transfer is
       under way
     - the write changes the APB register only. The transfer carries the
       shadow, which holds the values of the last commit.
   * - COMMIT while UPDATE_PENDING is set, or while the answer to a
       request is still acknowledged
     - refused with ``apb_pslverr`` and COMMIT_REFUSED. STATUS.UPDATE_PENDING
       reads 1 in both cases. Software reads STATUS and writes COMMIT again
       once UPDATE_PENDING is clear.
   * - COMMIT while a pass runs
     - the pass completes with the old configuration. The new one applies
       from the next pass boundary, after the drain.
   * - COMMIT while the core is in reset
     - UPDATE_PENDING stays set. The core takes the shadow when its reset
       ends.
   * - read of STATUS in the cycle that a status transfer lands
     - the read returns either the old or the new status; the order is
       free.
   * - write of ERROR ones in the cycle that a refusal sets the same flag
     - the flag stays set.

Tile ports
----------

``smx_tile`` holds L lanes (rows ``Lt`` to ``Lt + L - 1`` of tile ``t``) and
the tile's control pipeline. Every input is registered in the tile, and
every output comes from a register. The top's sequencer drives the control
word, and the tile's outputs carry the same frame bits in every tile.
While the tile's registered stall is high its input register holds too,
because the top's west stage keeps offering the same beat in those
cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_in``
     - in
     - 1
     - synchronous reset from the top, active high
   * - ``stall_in``
     - in
     - 1
     - the top's registered stall
   * - ``in_valid``
     - in
     - 1
     - a column is offered
   * - ``in_column``
     - in
     - 4
     - column index within its block
   * - ``in_mask``
     - in
     - 1
     - the column is at or beyond KEY_LEN
   * - ``in_first_block``, ``in_last_block``
     - in
     - 1 each
     - the column's block is the first or the last of its pass
   * - ``in_score``
     - in
     - 32L
     - FP32 scores of the tile's rows
   * - ``cfg_scale``, ``cfg_cap``
     - in
     - 16 each
     - BF16 SCALE and CAP, steady while the lanes hold beats
   * - ``out_prob_valid``, ``out_prob_first``, ``out_prob_last``
     - out
     - 1 each
     - a probability column leaves; valid is low while the tile is stalled
   * - ``out_prob``
     - out
     - 8L
     - FP8 probabilities
   * - ``out_stat_valid``, ``out_stat_kind``
     - out
     - 1, 2
     - a statistics field leaves; valid is low while the tile is stalled
   * - ``out_stat``
     - out
     - 16L
     - rescale factors or sum halves
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

The tile registers ``rst_in`` and ``stall_in`` once. It takes a beat when
``in_valid`` is high and both registered copies are low, so a beat offered
in the first cycle after ``rst_in`` falls is not taken, and the first beat
after a reset is taken one cycle later. In each cycle that follows one with
the registered reset high, both valids, ``out_prob_first``, ``out_prob_last``
and ``out_stat_kind`` are 0. ``out_prob`` and ``out_stat`` have no reset. Out of reset, each output
register loads only in a cycle in which it presents a word, or at the edge
on which a stall starts, and holds in every other cycle, while stalled
included.
