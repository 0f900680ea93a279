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

The picture is release 1.6's routed top level of the 1100 grade,
391.8 x 298.9 um, drawn by `make top-picture-final` with the supply nets
hidden: sixteen tiles as abstracts in two rows, the spine between them with
its cells and buses, and the APB and scan wires coming down on M7 over tile
4 from the north pins. The other builds' pictures are in the floorplan
note.

## Builds and their verdicts

| Build | Level | Configuration | Release bars (release 1.6) |
|---|---|---|---|
| 1100 grade | tile | `signoff/smx_tile_leakage.toml` | **SIGNOFF PASS**, 30 checks |
| 1100 grade | top | `signoff/palmas_smx_leakage.toml` | **SIGNOFF PASS**, 32 checks |
| 1250 grade | tile | `signoff/smx_tile_1250.toml` | **SIGNOFF PASS**, 29 checks |
| 1250 grade | top | `signoff/palmas_smx_1250.toml` | **SIGNOFF PASS**, 31 checks |
| 1100 low-power build | tile | `signoff/smx_tile_power.toml` | **SIGNOFF PASS**, 29 checks |
| 1100 low-power build | top | `signoff/palmas_smx_power.toml` | **SIGNOFF FAIL**: 30 checks pass; failed: goals (the spine 12.33 mW, 12.10 needed), which `signoff/pending` holds open |

Every row is the sign-off command run with `--release` by one clean
`make signoff` of commit `38449eb` (release 1.6), on a new clone with an
empty build folder and an empty home folder
([runs/release_1_6.rst](runs/release_1_6.rst), which gives each run's last
lines; the commits after it change records, documents and the wording of
the pending row only). That run ended `make signoff: failed: power top
sign-off`, on that one goal; every other step passed, our own checks and
their fault runs included. Release 1.6 keeps release 1.5's RTL, netlists,
tiles and 1100 grade layouts, with
the reset mends of release 1.5 in every top. It mends two targets that
release 1.5's new tops had missed, both in the steps after the routing:
the 1250 grade's top now reads its constraints on the extracted wires in
its leakage recovery and leaves the chains behind the output ports as
routed, and the low-power build's root buffer takes the flavour that keeps
the registers' clock arrival within 10 ps of the 1100 grade's.
**The low-power build's top misses the spine's power target** (12.33 mW
against 12.10 mW), which `signoff/pending` holds open with its cause;
every other target of the three builds is met, the low-power build's tile,
block and full load included. No ECO script or patch of earlier releases
became unused with these layouts. The release history is in
[runs/README.rst](runs/README.rst).

## Targets

Every column is release 1.6's: the sign-off command's figures from the
release runs of `runs/release_1_6.rst`, and our own checks' figures from
the same `make signoff`. The 1100 and 1250 tiles are releases 1.1's and
1.2's, and the 1100 grade's top is release 1.5's layout, all unchanged.

| Target | Specification | 1100 grade | 1250 grade | 1100 low-power build |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty, both modes | 909 ps (800 ps at 1250); slack >= 0 | tile +17.4 ps, top +26.4 ps | tile +7.5 ps, top +4.4 ps | tile +16.7 ps, top +13.3 ps |
| Hold at FF, both modes | slack >= 0 | tile +10.7 ps, top +6.6 ps | tile +8.3 ps, top +8.3 ps | tile +8.6 ps, top +8.8 ps |
| Flat timing across the hierarchy, setup at SS (inside tiles, spine, spine to tile, tile to spine) | slack >= 0 | +4.6, +27.4, +28.6, +34.7 ps | +4.0, +8.6, +10.0, +11.6 ps | +1.2, +12.6, +29.3, +74.7 ps |
| Flat timing, hold at FF (the same four) | slack >= 0 | +10.8, +6.9, +31.4, +18.8 ps | +8.1, +8.9, +56.2, +18.4 ps | +8.6, +9.0, +24.4, +29.0 ps |
| Total power at TT under the workload, tile | 5.997 mW for the low-power build | 6.664 mW | 7.832 mW | 5.409 mW, met |
| The spine's own cells at TT | 12.10 mW for the low-power build | 13.16 mW (block less its tiles) | not a target | **12.33 mW, missed** |
| Block at TT | 108.06 mW for the low-power build | 119.78 mW | 140.65 mW | 98.87 mW, met |
| Full load, idle-power check | 180.30 mW for the low-power build | 200.24 mW | 209.54 mW | 165.33 mW, met |
| Idle over full load | <= 15% | 4.28% | 5.32% | 4.22% |
| Leakage at TT, tile and spine | not above release 1.1's (0.008363 and 0.00532 mW) for the low-power build | 0.008363 and 0.00567 mW | 0.0336 and 0.0205 mW | 0.00774 and 0.00501 mW |
| Clock arrival at the top's port registers and reference pin | within 10 ps of the 1100 grade's at SS and FF (low-power build) | the reference: port registers 566.4 ps at SS and 313.9 ps at FF (own script) | not a target | port registers +1.8 ps at SS and +5.6 ps at FF, reference pin +2.7 and +6.8 ps (own script) |
| SLVT share of instances | <= 25% in the tile, the spine and the block | 0% | tile 5.56%, top 3.69%, block 5.44% | 0% |
| Static IR drop | 2.5% top, 0.5% tile | tile 0.21%, top 2.40% | tile 0.27%, top 1.40% | tile 0.17%, top 1.04% |
| Throughput and latency | 32 scores a cycle; <= 30 cycles | 32.000; 23 | 32.000; 23 | 32.000; 23 |
| Instances | about 24,000 a tile, 15,000 at the top | 22,601 and 15,419 synthesized | 24,086 and 15,439 | 21,405 and 15,419 |
| Utilization (own check) | 58% tiles, 56% spine rows at the start | tile 58.5%, spine rows 54.6% | tile 62.7%, spine rows 65.4%, routed and recovered | tile 59.2%, spine rows 61.2%, routed and recovered |
| Bit slices within 2 um | placed and routed | 1,580 of 1,580 | 1,580 of 1,580 | 1,580 of 1,580 |
| Die | about 1.3:1, channels <= 10 um | 391.824 x 298.890 um, 9.99 um spine channels | the same | the same |
| Mutants caught by the testbench | 26 of 30, and 14 of 20 in control | tile 27 and 20, top 29 and 18 | tile 27 and 20, top 29 and 18 | tile 27 and 20, top 29 and 18 |
| Coverage, lines and branches | >= 90% | tile 100%, top 99.6% and 99.4% | tile 100%, top 99.6% and 99.5% | tile 100%, top 99.6% and 99.5% |
| Scan | every chain shifts | 33 chains at the top, 2 in the tile | 33 chains at the top, 2 in the tile | 33 chains at the top, 2 in the tile |
| Drop-in for release 1.1 | the same ports, pins, pin order and outline | rebuilt LEF equals release 1.1's | `[frozen]` passes at both levels | `[frozen]` passes at both levels |

## Running it

The test command is

    make ci

It checks the model, runs the lane unit tests and the testbench, runs the
sign-off command's function checks (design, bench, coverage, mutants) at
both levels of every build, takes each grade's tile through synthesis and
placement with its equivalence proofs and early sign-off, takes the top
through placement with early sign-off, compares the 1100 grade's
synthesized netlists with their released digests (the tile's of release
1.1, the top's of release 1.5), runs the scan shift and reset simulations
and the crossing testbench, and runs the fault cases of the project's own
checks.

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
