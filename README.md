# Palmas-SMX

Palmas-SMX is the soft-capped attention softmax engine that sits between
the QK matrix engine and the PV engine of one compute core. It takes one
FP32 score for each of 32 query rows every cycle, caps it with a 16-segment
rational tanh, keeps a running maximum and sum per row, and sends OCP FP8
probabilities, BF16 rescale factors and FP32 row sums. It is built on ASAP7
as sixteen identical tiles (`smx_tile`, two lanes each) in two rows around
a horizontal spine that holds the top (`palmas_smx`): the APB register
file, the block sequencer, the stream staging and the stall. It comes in
two speed grades, 1100 (`clk` at 909 ps) and 1250 (800 ps), and the 1100
grade has a low-power build; all three are drop-ins for one another, with
the same pins in the same places on the same die.

![Routed top level](doc/images/palmas_smx_routed.png)

The picture is release 1.0's routed top level, 391.8 x 298.9 um, drawn by
`make top-picture-final` with the supply nets hidden: sixteen tiles as
abstracts in two rows, the spine between them with its cells and buses,
and the APB and scan wires coming down on M7 over tile 4 from the north
pins. The other builds' pictures are in the floorplan note.

## Builds and their verdicts

| Build | Release | Level | Configuration | Sign-off | Release bars |
|---|---|---|---|---|---|
| 1100 grade | 1.1 | tile | `signoff/smx_tile_leakage.toml` | **SIGNOFF PASS**, 30 checks | cleared |
| 1100 grade | 1.1 | top | `signoff/palmas_smx_leakage.toml` | **SIGNOFF PASS**, 32 checks | cleared |
| 1250 grade | 1.2 | tile | `signoff/smx_tile_1250.toml` | **SIGNOFF PASS**, 29 checks | cleared |
| 1250 grade | 1.2 | top | `signoff/palmas_smx_1250.toml` | **SIGNOFF PASS**, 31 checks | cleared |
| 1100 low-power build | 1.4 | tile | `signoff/smx_tile_power.toml` | **SIGNOFF OPEN**: 28 checks pass; the power goal stands open | **not cleared**: SIGNOFF FAIL on the power goal |
| 1100 low-power build | 1.4 | top | `signoff/palmas_smx_power.toml` | **SIGNOFF OPEN**: 29 checks pass; the power goals and the tile's open run (levels) stand open | **not cleared**: SIGNOFF FAIL on the power goals and levels |

Every row is the release 1.4 run, a clean `make signoff` of commit
`812ee11` beside the lock, which judged all six configurations at the
release bars ([runs/release_1_4.rst](runs/release_1_4.rst)); the sign-off
column of the low-power rows is the same layouts judged without the bars,
where items on the pending list stand open, in a trial of the same commit
from an empty build folder (`runs/release_1_4.rst`).
**The low-power build misses its power targets** and is not signed off:
the tile draws 6.31 mW against the 5.997 mW asked (release 1.1: 6.66 mW),
the spine 12.68 mW against 12.10 mW, the block 113.68 mW against
108.06 mW, and full load 189.3 mW against 180.3 mW. These targets stand
open in `signoff/pending` with their causes; every other target of the
build is met. The release history is in
[runs/README.rst](runs/README.rst).

The build's second round, to be released as 1.5, is laid out and judged in
development runs at this commit but **not released**: the tile synthesized
for power from the RTL with `SMX_POWER`, repeaters by rule on the spine's
long nets and a sizing ECO of the top after routing
([runs/power_recovery.rst](runs/power_recovery.rst), section Second
round). Without the release bars, `smx_tile_power` says **SIGNOFF PASS**
(tile 5.409 mW, leakage 0.00774 mW) and `palmas_smx_power` **SIGNOFF
OPEN**: the block draws 98.85 mW and full load 165.1 mW, both met, while
the spine's own cells draw 12.31 mW against 12.10 mW and stand open in
`signoff/pending`. The tables below stay release 1.4's until the release
run.

## Targets

Every column is the release 1.4 run's figures
([runs/release_1_4.rst](runs/release_1_4.rst)); the 1100 and 1250 columns
equal release 1.2's and 1.3's figure for figure
([runs/release_1_3.rst](runs/release_1_3.rst), [runs/signoff.rst](runs/signoff.rst)),
and the low-power column those of the development runs of
[runs/power_recovery.rst](runs/power_recovery.rst). Each figure's run is
named in those records.

| Target | Specification | 1100 grade (release 1.1) | 1250 grade (release 1.2) | 1100 low-power build |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty, both modes | 909 ps (800 ps at 1250); slack >= 0 | tile +17.4 ps, top +16.3 ps | tile +7.5 ps, top +4.9 ps | tile +16.5 ps, top +12.0 ps |
| Hold at FF, both modes | slack >= 0 | tile +10.7 ps, top +6.8 ps | tile +8.3 ps, top +7.6 ps | tile +10.1 ps, top +7.7 ps |
| Flat timing across the hierarchy, setup at SS (inside tiles, spine, spine to tile, tile to spine) | slack >= 0 | +4.6, +18.5, +28.6, +27.7 ps | +4.0, +8.9, +10.2, +10.4 ps | +3.5, +13.4, +28.0, +30.3 ps |
| Flat timing, hold at FF (the same four) | slack >= 0 | +10.8, +5.5, +54.4, +16.9 ps | +8.1, +8.9, +54.9, +16.9 ps | +10.3, +8.8, +48.5, +39.2 ps |
| Total power at TT under the workload, tile | 5.997 mW for the low-power build | 6.664 mW | 7.832 mW | **6.312 mW, missed** |
| The spine's own cells at TT | 12.10 mW for the low-power build | 13.45 mW | not a target | **12.68 mW, missed** |
| Block at TT | 108.06 mW for the low-power build | 120.07 mW | 140.57 mW | **113.68 mW, missed** |
| Full load, idle-power check | 180.30 mW for the low-power build | 200.33 mW | 209.3 mW | **189.35 mW, missed** |
| Idle over full load | <= 15% | 4.42% | 5.37% | 4.63% |
| Leakage at TT, tile and spine | not above release 1.1's for the low-power build | 0.008363 and 0.00532 mW | 0.0336 and 0.0097 mW | 0.007925 and 0.00460 mW |
| Clock arrival at the top's port registers and reference pin | within 10 ps of release 1.1's at SS and FF (low-power build) | 570.0 and 567.1 ps at SS, 322.0 and 321.4 ps at FF (own script) | not a target | +7.8 and +6.6 ps at SS, +5.2 and +4.3 ps at FF (own script) |
| SLVT share of instances | <= 25% in the tile, the spine and the block | 0% | tile 5.56%, top 0.90%, block 5.26% | 0% |
| Static IR drop | 2.5% top, 0.5% tile | tile 0.21%, top 2.35% | tile 0.27%, top 1.23% | tile 0.15%, top 2.22% |
| Throughput and latency | 32 scores a cycle; <= 30 cycles | 32.000; 23 | 32.000; 23 | the same RTL and netlists as release 1.1 |
| Instances | about 24,000 a tile, 15,000 at the top | 22,601 and 15,406 synthesized | 24,086 and 15,423 | 22,601 and 15,406 (release 1.1's netlists) |
| Starting utilization | 58% tiles, 56% spine rows | 58.5%, 55.5% | 59.8% in release 1.1's outline | release 1.1's outline; recovered tile 60.9%, spine rows 61.1% |
| Die | about 1.3:1, channels <= 10 um | 391.824 x 298.890 um, 9.99 um spine channels | the same | the same |
| Bit slices within 2 um | placed and routed | 1,580 of 1,580 | 1,580 of 1,580 | 1,580 of 1,580, placed, routed and recovered |
| Mutants caught by the testbench | 26 of 30, and 14 of 20 in control | tile 27 and 20, top 29 and 18 | tile 27 and 20, top 29 and 18 | tile 27 and 20, top 29 and 18 |
| Coverage, lines and branches | >= 90% | tile 100%, top 99.7% | the same | the same RTL and benches |
| Scan | every chain shifts | 33 chains at the top, 2 in the tile | the same | 33 chains at the top and 2 in the tile shift, on the recovered netlists |
| Drop-in for release 1.1 | the same ports, pins, pin order and outline | release 1.1 itself | `[frozen]` passes at both levels | `[frozen]` passes at both levels |

## Running it

The test command is

    make ci

It checks the model, runs the lane unit tests and the testbench, runs the
sign-off command's function checks (design, bench, coverage, mutants) at
both levels of every build, takes each grade's tile through synthesis and
placement with its equivalence proofs and early sign-off, takes the top
through placement with early sign-off, compares the 1100 grade's
synthesized netlists with release 1.1's digests, runs the scan shift and
reset simulations, and runs the fault cases of the project's own checks.

    make signoff

builds every build from a clean checkout to GDS, runs the sign-off command
on every release configuration at the release bars, our own checks with
their fault cases, and each build's hand-off views
([runs/README.rst](runs/README.rst) gives its steps).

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
- [runs/README.rst](runs/README.rst): the release history, the run table and the records.
