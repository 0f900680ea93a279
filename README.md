# Palmas-SMX

Palmas-SMX is the soft-capped attention softmax engine that sits between
the QK matrix engine and the PV engine of one compute core. It takes one
FP32 score for each of 32 query rows every cycle, caps it with a 16-segment
rational tanh, keeps a running maximum and sum per row, and sends OCP FP8
probabilities, BF16 rescale factors and FP32 row sums. It is built on ASAP7
at 1.1 GHz, and at 1.25 GHz in a faster grade, as sixteen identical tiles
(`smx_tile`, two lanes each) in two rows around a horizontal spine that
holds the top (`palmas_smx`): the APB register file, the block sequencer,
the stream staging and the stall.

![Routed top level](doc/images/palmas_smx_routed.png)

The picture is the routed top level, 391.8 x 298.9 um, drawn by `make
top-picture-final` from release 1.0's final DEF with the supply nets
hidden: sixteen tiles as abstracts in two rows, the spine between them with
its cells and buses, and the APB and scan wires coming down on M7 over tile
4 from the north pins. Release 1.1 has the same cells in the same places
and the same wires. The routed tile is drawn in the floorplan note.

**Release 1.3 is commit `6531064`.** It holds the two speed grades of
release 1.2, built from the same RTL into the same netlists and layouts:
the 1100 grade, `clk` at 909 ps, which is release 1.1 as released, and the
1250 grade, `clk` at 800 ps, a drop-in for release 1.1 with the same pins
in the same places. What is new is the tile's verification: `smx_tile`, a
hardened partition, has its own self-checking testbench at its own pins,
`tests/tile_bench/smx_tile_tb.sv`, which is the design bench of both tile
configurations ([runs/tile_bench.rst](runs/tile_bench.rst)). A clean `make
signoff SIGNOFF_RECORD=--record` of that commit, in which the sign-off
command judged all four release configurations at the release bars, with
the lock beside the checkout, passed every step in 2 h 48 min
([runs/release_1_3.rst](runs/release_1_3.rst)). What is signed off:

| Grade | Level | Configuration | Sign-off | Release bars |
|---|---|---|---|---|
| 1100 | tile | `signoff/smx_tile_leakage.toml` | **SIGNOFF PASS**, 30 checks | cleared (the same run) |
| 1100 | top | `signoff/palmas_smx_leakage.toml` | **SIGNOFF PASS**, 32 checks | cleared (the same run) |
| 1250 | tile | `signoff/smx_tile_1250.toml` | **SIGNOFF PASS**, 29 checks | cleared (the same run) |
| 1250 | top | `signoff/palmas_smx_1250.toml` | **SIGNOFF PASS**, 31 checks | cleared (the same run) |

- **Both grades are signed off at both levels and clear the release
  bars.** The tile's bench catches 27 of 30 drawn mutants and 20 of 20 in
  control logic at both grades (26 and 14 needed), where the top's bench
  caught 25 of 30 at the tile, and reaches every line and branch with one
  coverage exclusion left; every mutant that the top's bench caught at the
  tile, the tile's bench catches too.
- `signoff/pending` is gone: no item stands open.
- The tile's power and leakage at TT are unchanged at both grades, since
  the bench's `workload` run replays, cycle by cycle, what tile 7 receives
  in the top's workload run.
- Release 1.0's configurations, `signoff/smx_tile.toml` and
  `signoff/palmas_smx.toml`, run by name on the same build after `make
  signoff`, and say SIGNOFF PASS (28 and 30 checks) on a development
  build of the same layouts with this release's configurations ([runs/release_1_3.rst](runs/release_1_3.rst)).

Every check of the sign-off command passes at both levels of both grades,
DRC, LVS, IR drop, clocks, slack at every corner and mode, the lock and
the frozen layout among them, and so does every check of our own.

## The 1250 grade

Release 1.2 (commit `d7aefbe`) brought the grade and signed it off at both
levels ([runs/release_1_2.rst](runs/release_1_2.rst)); at its release bars
the tile then failed on the mutant score of the top's testbench alone,
which release 1.3 answers with the tile's own bench. The grade is built from the same RTL with the define `SMX_GRADE_1250`, in
its own build folders (`make grade-1250-top grade-1250-eco`,
`flow/grade_1250.mk`), and `make signoff` builds it after release 1.1.
Its routed top and tile, drawn in the release 1.2 run, are in the
floorplan note ([doc/floorplan.rst](doc/floorplan.rst)).

- The trial at 800 ps ([runs/grade_1250_trial.rst](runs/grade_1250_trial.rst))
  missed by 18.3 ps in the tile and 79.5 ps at `prob_ready`, so no pipeline
  stage was added. Two blocks form their next state for both values of a
  late port input (the FIFO's count and the west stage's ready), and the
  latency stays at 23 cycles.
- The layout keeps release 1.1's outline and takes every pin from release
  1.1's committed LEF ([runs/grade_1250_recovery.rst](runs/grade_1250_recovery.rst));
  the sign-off's `[frozen]` check holds ports, pins, pin order and outline
  at both levels to release 1.1's routed DEF.
- The top's grid gains a stack at each end of the spine, where release
  1.1's worst drop sat ([runs/grade_1250_grid.rst](runs/grade_1250_grid.rst)):
  the static drop is 1.23% against release 1.1's 2.35%.
- The repair's SLVT cells were taken back to LVT, and LVT to RVT, where
  timing allowed, with guard bands from the extraction correlation
  ([runs/grade_1250_correlation.rst](runs/grade_1250_correlation.rst)).
- Power rises with the clock: 140.57 mW for the block at TT under the
  workload against release 1.1's 120.07 mW, and leakage four times release
  1.1's, from the SLVT and LVT cells the timing needs.

## Release 1.1

Release 1.1 is commit `d16714c` and stays as released: release 1.0's
routed layout after a leakage ECO, in which LVT logic cells became their
RVT twins of the same footprint where timing allowed, with no cell moved
and no wire changed ([runs/leakage_recovery.rst](runs/leakage_recovery.rst),
[runs/release_1_1.rst](runs/release_1_1.rst)). Leakage at TT fell by 41.0%
in the tile and 41.5% over the block, and at SS by 37.2% and 37.5%. Its
LEFs and netlist digests are committed in [release/1.1](release/1.1/README.rst);
make compares the 1100 grade's synthesized netlists with those digests
whenever it synthesizes the grade, and the 1100 configurations check the
rebuilt LEFs against the committed ones. Release 1.0 was commit `0d08d06`,
the same layout before the swap ([runs/release_1_0.rst](runs/release_1_0.rst));
its configurations `signoff/smx_tile.toml` and `signoff/palmas_smx.toml`
still run by name after `make signoff`, and `make handoff-1.0` writes its
views. The RTL is frozen, with a die of 391.824 x 298.890 um (117,112.3
um2) from a 47.088 x 130.680 um tile and a 37.53 um spine
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). `make handoff` writes release
1.1's views and `make grade-1250-handoff` the 1250 grade's, each for chip
integration as described in [doc/integration.rst](doc/integration.rst).

## Targets

Measured by the release 1.3 run at commit `6531064`
([runs/release_1_3.rst](runs/release_1_3.rst), [runs/signoff.rst](runs/signoff.rst))
unless the row's last column names another run of
[runs/README.rst](runs/README.rst). Its layouts and figures are release
1.2's, figure for figure: the release runs compared every figure with
`runs/signoff.csv` and passed, and every check of our own printed release
1.2's figures. Rows that name release 1.2 give that run, whose figures the
release 1.3 run repeated. Release 1.0's figures are in
[runs/release_1_0.rst](runs/release_1_0.rst).

| Target | Specification | 1100 grade (release 1.1) | 1250 grade | Run |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty, both modes | 909 ps at 1100, 800 ps at 1250; slack >= 0 | sign-off: tile +17.4 ps, top +16.3 ps (release 1.0: +20.6 and +39.1 ps); flow: tile +13.0 ps, top +22.1 ps | sign-off: tile +7.5 ps, top +4.9 ps | release 1.2 (sign-off); 1100 flow figures `leakage_recovery` |
| Hold at FF, both modes | slack >= 0 | sign-off: tile +10.7 ps, top +6.8 ps; flow: tile +10.8 ps, top +5.5 ps | sign-off: tile +8.3 ps, top +7.6 ps | release 1.2 (sign-off); 1100 flow figures `leakage_recovery` |
| Flat timing across the hierarchy | slack >= 0 | setup at SS: inside tiles +4.6, spine +18.5, spine to tile +28.6, tile to spine +27.7 ps; hold at FF: +10.8, +5.5, +54.4, +16.9 ps | setup at SS: +4.0, +8.9, +10.2, +10.4 ps; hold at FF: +8.1, +8.9, +54.9, +16.9 ps | release 1.2 (own checks) |
| Leakage at TT under the workload, against release 1.0 | at least 40% less, tile and block (the 1100 ECO's target) | tile 0.00836 mW, down 41.0% from 0.01419 (sign-off); spine's own cells 0.00532 mW, down 50.2% from 0.01068 (sign-off); block down 41.5% (0.2377 to 0.1391 mW) (own check: tile -41.0%, block -41.5%) | not a target of the grade: tile 0.0336 mW, 4.0 times release 1.1's; spine's own cells 0.0097 mW; block 0.547 mW against 0.1391 mW (sign-off) | release 1.2 |
| Leakage at SS (0.63 V, 100 C) under the workload, against release 1.0 | at least 35% less, tile and block (the 1100 ECO's target) | tile down 37.2%, block down 37.5% | not a target of the grade; not measured | release 1.2 (own check) |
| Total power at TT under the workload | not above release 1.0 (the 1100 ECO's target) | tile 6.664 mW (release 1.0: 6.746), block 120.07 mW (121.44) | not a target of the grade: tile 7.832 mW, block 140.57 mW | release 1.2 (sign-off) |
| Threshold voltage of the logic cells | LVT and RVT from synthesis; SLVT by the repair at 1250 | tile LVT 12,634 to 5,574, RVT 12,989 to 20,049; spine LVT 5,808 to 679, RVT 24,003 to 29,132; no cell moved, no wire changed | after the recovery: tile RVT 16,562, LVT 7,954, SLVT 1,444; spine RVT 26,496, LVT 2,533, SLVT 264 | release 1.2 (ECO reports, own checks) |
| Throughput | 16 x LANES = 32 scores a cycle | 32.000 | 32.000 | release 1.2, testbench `workload` |
| Latency, last score of a block to its first probability | <= 30 cycles | 23 | 23 | release 1.2, testbench `workload` |
| Instances a tile | about 24,000 | 22,601 synthesized, 25,623 placed | 24,086 synthesized, 25,960 routed | release 1.2 (sign-off) |
| Instances at the top | about 15,000 (20,000 planned at two lanes) | 15,406 synthesized, 29,811 placed, besides the 16 tiles | 15,423 synthesized, 29,293 routed, besides the 16 tiles | release 1.2 (sign-off) |
| Starting utilization | 58% tiles, 56% spine rows | 58.5% tile; 55.5% spine rows at the freeze, 54.4% since the spine's clock gates | 59.8% tile in release 1.1's outline, placed; 62.7% routed and recovered, spine rows 65.3% | 1100: release 1.2 (own check), `top_place`, `spine_clock_gating`; 1250: `grade_1250_recovery`, release 1.2 (own check) |
| Die | about 1.3:1, channels <= 10 um | 391.824 x 298.890 um (1.311), 2.16 um between tiles, 9.99 um spine channels | the same (own check, and `[frozen]` at sign-off) | release 1.2 |
| Bit slices, every lane register within 2 um of its slot | placed and routed | 1,580 of 1,580 at 0.000 um, placed, routed and after the swap | 1,580 of 1,580 at 0.000 um, placed, routed and recovered | release 1.2 (own check) |
| SLVT share of instances | <= 25% in the tile, the spine and over the block | 0% at every level | tile 5.56%, top 0.90%, block 5.26% | release 1.2 (own checks) |
| Static IR drop | <= 3% (2.5% top, 0.5% tile) | tile 0.21% over its M6 pins, top 2.35% fed at the bump sites | tile 0.27%, top 1.23% fed at the bump sites | release 1.2 (sign-off) |
| Idle power over full load | <= 15% | block 4.42% (8.9 of 200.3 mW at TT), top's own cells 28.5% | block 5.37% (11.2 of 209.3 mW at TT), top's own cells 30.3% | release 1.2 (own checks) |
| Clock gating | throughout | tiles and spine: 1,090 gates in the spine for 6,484 of its 6,620 flops | the same RTL gates | `spine_clock_gating` |
| Mutants caught by the testbench | 26 of 30, and 14 of 20 in control logic | tile 27 of 30 and 20 of 20 with its own bench (release 1.2: 25 of 30 and 19 of 20 by the top's); top 29 of 30 and 18 of 20 | tile 27 of 30 and 20 of 20 with its own bench (release 1.2: 25 of 30 by the top's); top 29 of 30 and 18 of 20 | release 1.3 (sign-off at the release bars), `tile_bench` |
| Coverage, lines and branches | >= 90% | tile 100% and 100% (405 and 224 points, one exclusion) with its own bench, top 99.7% and 99.7% | the same | release 1.3 (sign-off) |
| Scan | every chain shifts | 33 chains of 1,847 to 1,848 flops at the top (185 on pclk), 2 of 1,646 in the tile | the same chains, on the recovered netlists | release 1.2 (own check) |
| Drop-in for release 1.1 | the same ports, pins, pin order and outline | (release 1.1 itself; `rebuilt` LEF check passes) | `[frozen]` passes at both levels against release 1.1's routed DEF | release 1.2 (sign-off) |
| Sign-off at both levels | SIGNOFF PASS | **SIGNOFF PASS** at the tile (30 checks) and the top (32), at the release bars | **SIGNOFF PASS** at the tile (29 checks) and the top (31), at the release bars | release 1.3 |

## Running it

The test command is

    make ci

It checks the model, runs the lane unit tests and the testbench, runs the
sign-off command's function checks (design, bench, coverage, mutants) at
both levels of both grades, takes the tile through synthesis and
placement with its own checks and the equivalence proof, at each grade,
synthesizes the top and proves its netlist, takes the top through
placement with early sign-off at both levels, compares the 1100 grade's
synthesized netlists with release 1.1's digests, runs the scan shift and
four-state reset simulations, and runs the fault cases of the project's
own checks. `.ci/run` builds in a new, empty folder and removes it at the
end; on a clean clone of commit `6531064` with an empty home folder it
took 16 minutes (970 s), beside a full `make signoff` on the same
machine. Its function checks run the tile's own bench at both grades.

    make signoff

takes both levels from a clean checkout to GDS as release 1.0, the top on
the routed tile's views, then runs the leakage ECO (`make eco`: the tile's
swap, its views, the top's swap on them), the sign-off command in full on
the ECO's configurations, and then the scan shift, reset, flat timing, idle
power, SLVT, leakage and utilization checks with their fault cases on the
swapped layouts. Its last steps run `make handoff`, which writes release
1.1's views of both levels for the chip (GDS, abstract, Liberty at SS and
FF, netlist, SPEF and SDC of each mode, slice and idle-power reports) into
`build/handoff`, reads each one back and lists them in its `MANIFEST.txt`,
and `make handoff-fault`, which shows that the read-back refuses a cut
Liberty, a cut GDS and an SDC with a `source` line. `make tile`, `make
finish-tile`, the `top-*` targets and `make eco` build the levels one stage
at a time. After `make signoff`, release 1.0's configurations run on the
same build with `signoff run signoff/smx_tile.toml` and `signoff run
signoff/palmas_smx.toml`, and `make handoff-1.0` writes release 1.0's views
into `build/handoff-1.0`. `make eco-guard-bands`, after those two sign-off
runs, repeats the comparison that set the ECO's guard bands.

After release 1.1's steps, `make signoff` builds the 1250 grade from RTL
in `build/g1250` (`make grade-1250-top grade-1250-eco`: both levels to GDS
in release 1.1's outline and pins, then the grade's recovery), runs the
sign-off command on `signoff/smx_tile_1250.toml` and then on
`signoff/palmas_smx_1250.toml`, one after the other since the top reads the
tile's report, runs our own checks with their fault cases on the grade's
layouts, and writes the grade's views into `build/handoff-1250` with a
`MANIFEST.txt` that names the grade, the release and the commit. The
sign-off command judges all four configurations at the release bars
(`SIGNOFF_RELEASE=` leaves the bars out, and only then does
`SIGNOFF_RECORD=--record` write `runs/signoff.csv`). The whole run took
2 h 48 min on 15 cores ([runs/release_1_3.rst](runs/release_1_3.rst)).

The project needs the sign-off command `signoff` and the tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts in
`$FLOW_HOME` and the ASAP7 kit. `build/` holds every result and is best a
link to a folder on a cache disk.

## Documents

- [doc/specification.rst](doc/specification.rst): function, number formats, pipeline, flow control, clocks and scan.
- [doc/interface.rst](doc/interface.rst): ports, registers, streams and the rules where requests meet.
- [doc/word_lengths.rst](doc/word_lengths.rst): the word-length study.
- [doc/floorplan.rst](doc/floorplan.rst): tile and top floorplans, budgets and power.
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each.
- [doc/verification.rst](doc/verification.rst): the top's and the tile's testbenches.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/README.rst](runs/README.rst): the run table and records.
