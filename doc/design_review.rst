Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading added cases S1 to S4, and the word-length study found S5,
which changed the tanh segments. Each fault below was shown with a
failing case, the plan was changed, and the last column names the
testbench run (``+test=NAME``) or flow run that covers it. The runs are
described in the verification note.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``prob_ready`` registered before the FIFO pops. A ready pattern of
       1, 0 at the pin pops the head beat without a handshake, and 0, 1
       takes the next beat twice. A run with ready held high never shows it.
     - high
     - The output register advances on ``prob_valid`` and ``prob_ready`` at
       the pin in the same cycle. The registered copy of ready only feeds
       the fill level.
     - ``backpressure``: ready random every cycle, every beat of both
       streams once and in order, bit-exact.
   * - R2
     - A stalled tile keeps its last beat with valid high, and the east
       stage takes it on every stalled cycle.
     - high
     - A tile's valid outputs are low in every cycle in which its
       registered stall is high.
     - ``stall_phases``: the stall at every phase of a block and at a pass
       boundary, no lost or repeated word.
   * - R3
     - The row sum taken at the swap misses the last four columns of the
       block still in exp. Two blocks of equal scores give 28 instead
       of 32.
     - high
     - ``l(b)`` is formed once the block sum is complete, during the drain
       of the next block, with a second sum register for the pass
       boundary.
     - ``sums``: equal scores over 2, 3 and many blocks, rising maxima,
       passes back to back.
   * - R4
     - A configuration switched at a pass boundary while the lanes hold the
       previous pass gives about ten columns the new CAP.
     - high
     - Configuration moves only on COMMIT, and the sequencer drains the
       lanes before switching.
     - ``config``: SCALE, CAP and KEY_LEN committed between passes under
       sustained traffic, bit-exact on both sides.
   * - R5
     - A toggle handshake with one-sided resets makes the core load reset
       values or wait forever, depending on the number of earlier commits.
     - high
     - Four-phase request and acknowledge started by the core at every
       reset exit and while UPDATE_PENDING is high. The APB side answers
       from a stable shadow, and not during its reset.
     - ``core_reset`` and ``apb_reset``: each reset alone in mid-traffic
       after odd and even commits, an access in the first cycle after each.
   * - R6
     - A one-cycle ``rst_n`` during a stall reaches tiles whose root gates
       are shut, so old beats leave after the reset.
     - medium
     - Core reset stretched to 8 cycles, root gates held open while a tile
       is in reset.
     - ``core_reset``: a one-cycle pulse with the FIFO full and stalled,
       then no word until new traffic.
   * - R7
     - KEY_LEN = 0 gives no sum word. CAP = 64.0 at ``|x| >= 8`` wraps to
       -64. CAP above 32 takes ``d`` out of its range.
     - medium
     - The register file refuses KEY_LEN = 0, CAP outside (0, 64) and a
       SCALE that is not finite. The capped score and ``d`` saturate.
     - ``apb_errors`` and ``special_values`` (CAP = 63.75 with
       ``|x| >= 8``, widest spread of scores).
   * - R8
     - A FIFO sized for the stop alone runs dry at every restart. Ready low
       one cycle in eight gave 0.75 beats a cycle instead of 0.875.
     - medium
     - Depth at least ``2F + 1``, derived in the specification.
     - ``ready_drop``: the port never shows valid low while ready is high
       and beats remain.
   * - R9
     - Root gates enabled by "not stalled" alone stay open when idle, and
       about 900 flops a tile clock every cycle.
     - medium
     - Each gate's enable is its section's valid look-ahead and not
       stalled, from a flop beside the gate.
     - RTL assertion that every section gate is shut after the tile has
       drained, and the idle phase of ``workload`` for the idle power
       script.
   * - R10
     - Port registers at both ends of a 336 um spine must all lie within
       30 ps of their mean clock arrival.
     - medium
     - The top's tree is built over all of its registers, the west and
       east port registers among them, with a skew bound of 35 ps, so no
       group of their own is needed. Since the spine's clock gates it also
       aims at 40 ps edges with buffers from BUFx4 up
       (``runs/clock_tree.rst``). In the release 1.0 run (commit
       ``0d08d06``) the port registers lie within 29.9 ps of their mean
       at SS, against the sign-off limit of 45.45 ps.
     - Sign-off clocks check at SS, TT and FF, and the flat timing script
       on the paths between tiles and spine (``runs/release_1_0.rst``).
   * - R11
     - At LANES = 2 the score bus fills every M4 and M6 track of two 8 um
       channels and the cell rows.
     - medium
     - The spine is derived first from the bus width, channels at most
       10 um, then the tile outline from area and the 1.3:1 aspect.
     - The top floorplan script computes both cases. In the release 1.0
       run (commit ``0d08d06``) the top's global route left 3 gcell edges
       with more wires than free tracks, and detailed routing ended
       without a violation (the run's global and detailed route logs).
   * - R12
     - An added spine score stage with no stall copy keeps loading while
       the west capture register and the tiles are stopped, so a stall
       drops one beat and repeats another in every lane.
     - high
     - Every register that the 1250 grade adds on a stalled path gets its
       own registered stall and a section gate held open in reset, and
       ``F``, the FIFO places, the threshold and the skid buffer are
       derived again for it. The grade's trial showed no stage that needed
       splitting, so the grade adds no register at all and the stall budget
       keeps release 1.1's values (specification, section Speed grade
       1250).
     - The locked testbench's stall runs (``stall_phases``,
       ``backpressure``, ``ready_drop``) on the grade at both levels, in
       the sign-off's bench check of ``smx_tile_1250`` and
       ``palmas_smx_1250``, and the grade's stall budget table in the
       specification. Both bench checks passed in the release 1.2 run
       (commit ``d7aefbe``).
   * - R13
     - A top grid sized from the clock ratio alone gives 2.35% x 1.136 x
       1.06 x 0.9 = 2.55% of drop, over the top's 2.5% share.
     - medium
     - The grid change is sized from the grade's own layout power under the
       sustained workload, planning 15 to 20% less drop. The shares stay
       2.5% (top) and 0.5% (tile).
     - The sign-off IR check of the grade at both levels, with the power
       beside the grid decision in ``runs/grade_1250_grid.rst``. In the
       release 1.2 run: 0.27% in the tile, 1.23% at the top.
   * - R14
     - One netlist comparison protected release 1.1. A later change of
       shared pin or band code moves a pin in the rebuilt release 1.1 and
       in the grade alike, and neither then matches the LEF that the chip
       holds.
     - medium
     - Release 1.1's LEFs are committed as the chip's contract
       (``release/1.1``) and compared with the rebuilt ones. The 1100
       grade's synthesized netlists keep their released digests (the
       tile's of release 1.1, the top's of release 1.5, which mended the
       top's RTL), checked whenever make synthesizes them. The grade's ``[frozen]`` check
       compares with the rebuilt release 1.1 DEF.
     - ``[[rebuilt]]`` in ``smx_tile_leakage`` and ``palmas_smx_leakage``,
       the digest check in CI and ``make signoff`` with its fault run
       (``make netlist-digest-fault``), and ``[frozen]`` in both grade
       configurations. All passed in the release 1.2 run, and the digest's
       fault run failed as it must.
   * - R15
     - A shallower tile or top tree moves the mean clock arrival at the
       top's port registers. With the tile's tree 30 ps shorter the port
       registers see the edge near 547 ps instead of 577 ps at SS while the
       chip's tree is balanced to 577 ps, so the score inputs lose 30 ps of
       setup in the chip and the east outputs 30 ps of hold at the PV
       engine, and the block's own sign-off still passes because its
       reference moves with the registers.
     - high
     - The low-power build keeps release 1.1's placement and tree at the
       top; where it takes the buffers from behind the spine's clock
       gates, one buffer at the clock port gives their delay back
       (``flow/palmas_smx_power/pre_grt.tcl``), chosen on placed wires;
       after the top's recovery that buffer takes the flavour whose
       arrival on the extracted wires comes nearest (``make
       power-root-trim``, release 1.6). The mean arrival at the port
       registers and at the reference pin stays within 10 ps of release
       1.1's at SS and FF.
     - ``make power-clock-arrival`` (``scripts/clock_arrival.tcl`` at SS
       and FF on both releases' routed tops, one corner a session, and
       ``scripts/clock_arrival_compare.py``), with its fault run that adds
       30 ps at the clock's source and fails; the root trim's own fault
       run (``make power-root-trim-fault``); the build's hand-off Liberty
       views against release 1.1's at the clock pin
       (``runs/power_recovery.rst``).
   * - R16
     - Repairing long spine nets to the kit's slew and capacitance ranges
       leaves nothing for the extraction gap: a score net repaired to 90%
       of its limit reads up to 107% in the sign-off, whose extractor reads
       long bus nets up to 19% higher.
     - high
     - The build's top repairs slew and capacitance with 19% in hand
       (``SLEW_MARGIN`` and ``CAP_MARGIN``); the SDC's limits stay.
     - The sign-off's ``electrical`` check of ``palmas_smx_power``, and
       ``make power-correlation`` (``scripts/spef_correlation.py``), the
       correlation record's long-net tail measured again on the build's
       routed top, with its fault run on a cut file.
   * - R17
     - The spine's target "90% of its release 1.1 share" can be read as
       power (12.10 mW) or as a share of the block (10.08%); a spine at
       11.5 mW passes one reading and fails the other, and more saving in
       the tiles can fail the share.
     - medium
     - The spine's own cells at most 12.10 mW, the block's figure less its
       sixteen tiles' in the top's sign-off run.
     - The goal ``spine_power_mw`` (``power_mw - macro_power_mw``) in
       ``signoff/palmas_smx_power.toml``, and the table of both releases
       in ``runs/power_recovery.rst``.
   * - R18
     - Moving long spine nets to upper layers has nowhere to go: the
       spine's east-west layers are M2, M4 and M6, M7 runs north-south and
       M8 and M9 carry power only, and M6 alone holds about 590 tracks
       against a bus of about 1,024 bits.
     - medium
     - The build's lever on the spine's repair buffers keeps to the present
       layers (no buffers against noise, repair with 19% in hand); no net
       changes layer.
     - ``make power-congestion``: the global route's overflow table of the
       build's top and a map of the routed top's track use by layer
       (``scripts/congestion_map.py``, ``doc/images/palmas_smx_power_congestion.png``),
       with its fault run, in ``runs/power_recovery.rst``.
   * - R19
     - With RTL changed under ``SMX_POWER`` but CI running only function
       checks, an edit that breaks equivalence or leaves an endpoint
       unconstrained lands green and shows only in ``make signoff``.
     - medium
     - From release 1.5 the build synthesizes its tile with ``SMX_POWER``
       and for power, with a digest of its own (``release/1.5``); CI takes
       that tile through placement with its equivalence proofs and
       ``--early``, and runs ``--early`` on the build's top configuration.
       The top's netlist keeps the 1100 grade's digest (release 1.5's).
     - ``make ci-layout-power`` and ``make ci-early-top-power`` in CI, the
       lane tests run with and without the define, and the digest checks
       of both levels with their fault run.
   * - R20
     - The sizing ECO reads a tile cell's slack from the tile's own timing,
       which reads 13 ps more than the flat run inside the tile and up to
       250 ps more on port paths timed against budgets; a cell sized to a
       5 ps band in the tile reads about -8 ps flat.
     - high
     - A tile cell's slack comes from flat slack tables of the tile in the
       top (``flow/eco/flat_slacks.tcl``); the top's ECO runs on the
       tile's views after the tile's own ECO. The build sizes the top
       alone, on the recovered tile's views, since at the tile the sizing
       spent the slack that the leakage recovery needs.
     - Flat timing at SS and FF in all four classes after the top's sizing
       (``make power-flat-sized``) and after the leakage recovery (``make
       power-own-checks``), ``runs/power_recovery.rst``.
   * - R21
     - Clock-tree cells have no setup check, so their slack reads as
       unbounded and a sizing rule takes them: the trunk, the root delay
       and the buffers that the slow-edge rule kept. The margins left were
       2.2 ps on the mean port-register arrival, 1.55 ps on the spread and
       about 7 ps on the clock slew at TT.
     - high
     - The clock network (every cell on a clock net, the clock gates) and
       every register, the port registers with them, stay out of the
       sizing ECO.
     - ``make power-clock-arrival`` on the recovered top, the sign-off's
       clock checks (spread of the port registers, clock slew) of
       ``palmas_smx_power`` and ``smx_tile_power``.
   * - R22
     - A driver of a long spine net sized down to 84% of its slew limit is
       then swapped to RVT by the leakage recovery, which checks slack
       only, and reads 90 to 97% in the flow and up to 112% in the
       sign-off's extraction.
     - medium
     - The build's leakage recovery keeps the same 19% on slew and
       capacitance where a swap changes them (``ECO_LIMIT_MARGIN``); with
       the option off, release 1.1's swap lists are unchanged.
     - The sign-off's ``electrical`` check on the recovered layouts, and
       ``make power-correlation``.
   * - R23
     - Smaller drives from synthesis leave paths that the repair closes
       with SLVT cells, which the leakage recovery can't take back; the
       leakage margins allow about 25 such cells in a tile and 40 in the
       spine, while a judge that reads total power keeps the lever.
     - medium
     - The build's layouts use LVT and RVT only, as the 1100 grade's;
       the judge prints each level's leakage and each netlist's SLVT
       cells beside the total.
     - The judge's ``leakage`` and ``SLVT cells`` lines for every lever in
       ``runs/power_recovery.rst``, the SLVT share check, and the
       sign-off's leakage goals.
   * - R24
     - An enable that holds operands on masked beats changes no output, so
       a mutant that forces it on or drops its term survives every port
       test, and two such survivors take the tile from 27 to 25 of 30,
       under its 26.
     - medium
     - Each enable carries RTL assertions, written with it, that the held
       register keeps its value on the beats it drops and loads on the
       next one taken; the lane tests put a masked column at every
       position of a block and of a pass, with and without a stall.
     - The mutant runs on the build's RTL (tile 27 of 30 and 20 of 20, top
       29 of 30 and 18 of 20), the assertions seen failing on faulted RTL
       copies, and the lane tests' masked runs with their fault runs
       (``doc/verification.rst``).
   * - S1
     - A pass's two sum words and the next pass's first rescale word meet
       on the tile's statistics output when the gap between passes is two
       or three cycles, and at other gaps their order changes with the gap.
     - high
     - The tile holds the next pass's first rescale word until both sum
       halves of the previous pass have left. The statistics order is
       specified per pass.
     - ``sums``: one-block passes with gaps of 0 to 20 cycles, and RTL
       assertions on the statistics output.
   * - S2
     - An APB reset while the core's configuration request is being
       synchronized clears the shadow, and the core then loads reset values.
     - high
     - Each answer carries a FRESH bit. A core that holds a configuration
       drops a stale answer.
     - ``apb_reset``: ``presetn`` swept across the window after a COMMIT.
   * - S3
     - A second COMMIT while the first is pending is lost without an error,
       and the core runs the first KEY_LEN.
     - medium
     - COMMIT while UPDATE_PENDING is refused with ``apb_pslverr`` and
       COMMIT_REFUSED, and STATUS shows the pending state.
     - ``apb_errors``: KEY_LEN 512 then 528 committed while the core is in
       reset.
   * - S4
     - With two lanes per tile the locked goal of 16 scores per cycle
       accepts half the required rate.
     - medium
     - The sustained-workload run fails below ``16 * LANES`` scores per
       cycle. The locked goal must follow LANES.
     - ``workload``.
   * - S5
     - The word-length study, which predates the release, found that 16
       segments of width 1/2 cannot fit tanh near zero better than 47.4 LSB
       of the capped score at CAP = 63.75 (Palmas-SMX specification,
       section Segments and fit), and no word length removes it.
     - high
     - Sixteen segments of power-of-two widths on aligned boundaries,
       chosen to minimize the largest error, with the offset normalized to
       the segment. The decode stays a few gates on the top bits of
       ``|x|``.
     - The word-length study (capped-score error in its table) and the
       model self-test; the lane unit test checks the RTL bit for bit.
