# Palmas-SMX

Palmas-SMX is the soft-capped attention softmax engine that sits between
the QK matrix engine and the PV engine of one compute core. It takes one
FP32 score for each of 32 query rows every cycle, caps it with a 16-segment
rational tanh, keeps a running maximum and sum per row, and sends OCP FP8
probabilities, BF16 rescale factors and FP32 row sums. It is built on ASAP7
at 1.1 GHz as sixteen identical tiles (`smx_tile`, two lanes each) in two
rows around a horizontal spine that holds the top (`palmas_smx`): the APB
register file, the block sequencer, the stream staging and the stall.

![Routed top level](doc/images/palmas_smx_routed.png)

The picture is the routed top level of release 1.0, 391.8 x 298.9 um,
drawn by `make top-picture-final` from the final DEF with the supply nets
hidden: sixteen tiles as abstracts in two rows, the spine between them with
its cells and buses, and the APB and scan wires coming down on M7 over tile
4 from the north pins. The routed tile is drawn in the floorplan note.

**Release 1.0 is commit `0d08d06`. The design is not signed off.** Both
levels are routed to GDS, and a clean `make signoff` of that commit passed
every step in 84 minutes ([runs/release_1_0.rst](runs/release_1_0.rst)).
The sign-off command says **SIGNOFF OPEN** at both levels:

- The tile (25 checks passed) misses its mutant score: the testbench
  catches 25 of 30 drawn mutants, where 26 are needed. The five survivors
  act only on values that no input at the top's pins produces; four
  attempts to raise the score are recorded in
  [runs/tile_mutants.rst](runs/tile_mutants.rst).
- The top (27 checks passed) has only its levels item open, which needs the
  tile's run to say PASS.

Both items stand in `signoff/pending` with their figures and causes. Every
other check of the sign-off command passes at both levels, DRC, LVS, IR
drop, clocks, and slack at every corner and mode among them, and so does
every check of our own. The RTL is frozen, with a die of 391.824 x
298.890 um (117,112.3 um2) from a 47.088 x 130.680 um tile and a 37.53 um
spine ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). `make handoff` writes
the views for chip integration, described in
[doc/integration.rst](doc/integration.rst).

## Targets

Measured by the release 1.0 run at commit `0d08d06`
([runs/signoff.rst](runs/signoff.rst)) unless the row names another run of
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | sign-off: tile +20.6 ps, top +39.1 ps; flow: tile +13.6 ps, top +33.8 ps | release 1.0 |
| Hold at FF | slack >= 0 | sign-off: tile +10.3 ps, top +4.7 ps; flow: tile +10.6 ps, top +5.5 ps | release 1.0 |
| Flat timing across the hierarchy | slack >= 0 | setup at SS: inside tiles +10.7, spine +36.8, spine to tile +127.5, tile to spine +81.0 ps; hold at FF: +10.6, +5.5, +54.4, +17.1 ps | release 1.0 (own checks) |
| Throughput | 16 x LANES = 32 scores a cycle | 32.000 | release 1.0, testbench `workload` |
| Latency, last score of a block to its first probability | <= 30 cycles | 23 | release 1.0, testbench `workload` |
| Instances a tile | about 24,000 | 22,601 synthesized, 25,623 placed | release 1.0 |
| Instances at the top | about 15,000 (20,000 planned at two lanes) | 15,406 synthesized, 29,811 placed, besides the 16 tiles | release 1.0 |
| Starting utilization | 58% tiles, 56% spine rows | 58.5% tile; 55.5% spine rows at the freeze, 54.4% since the spine's clock gates, in the frozen rows | release 1.0, `top_place`, `spine_clock_gating` |
| Die | about 1.3:1, channels <= 10 um | 391.824 x 298.890 um (1.311), 2.16 um between tiles, 9.99 um spine channels | release 1.0 |
| Bit slices, every lane register within 2 um of its slot | placed and routed | 1,580 of 1,580 at 0.000 um, placed and routed | release 1.0 |
| SLVT share of instances | <= 25% | 0% at both levels (repair never needed SLVT) | release 1.0 (own checks) |
| Static IR drop | <= 3% (2.5% top, 0.5% tile) | tile 0.21% over its M6 pins, top 2.36% fed at the bump sites | release 1.0 |
| Idle power over full load | <= 15% | block 4.44% (9.0 of 202.6 mW at TT), top's own cells 28.4% | release 1.0 (own checks) |
| Clock gating | throughout | tiles and spine: 1,090 gates in the spine for 6,484 of its 6,620 flops | `spine_clock_gating` |
| Mutants caught by the testbench | 26 of 30, and 14 of 20 in control logic | top: 29 of 30 and 18 of 20; tile: 25 of 30 (open) and 19 of 20 | release 1.0 |
| Coverage, lines and branches | >= 90% | tile 100% and 100%, top 99.7% and 99.7% | release 1.0 |
| Scan | every chain shifts | 33 chains of 1,847 to 1,848 flops at the top (185 on pclk), 2 of 1,646 in the tile | release 1.0 |
| Sign-off at both levels | SIGNOFF PASS | tile OPEN (mutants), top OPEN (levels, with the tile) | release 1.0 |

## Running it

The test command is

    make ci

It checks the model, runs the lane unit tests and the testbench, runs the
sign-off command's function checks (design, bench, coverage, mutants) at
both levels, takes the tile through synthesis and placement with its own
checks and the equivalence proof, synthesizes the top and proves its
netlist, takes the top through placement with early sign-off at both
levels, runs the scan shift and four-state reset simulations, and runs the
fault cases of the project's own checks. `.ci/run` builds in a new, empty
folder and removes it at the end; on a clean clone it took 16 minutes.

    make signoff

takes both levels from a clean checkout to GDS, the top on the routed
tile's views (under 4 minutes of the 84 that the release run took), runs
the sign-off command in full on each level, and then
the scan shift, reset, flat timing, idle power, SLVT and utilization
checks with their fault cases. Its last steps run `make handoff`, which
writes the views of both levels for the chip (GDS, abstract, Liberty at SS
and FF, netlist, SPEF and SDC of each mode) into `build/handoff`, reads
each one back and lists them in its `MANIFEST.txt`, and `make
handoff-fault`, which shows that the read-back refuses a cut Liberty, a cut
GDS and an SDC with a `source` line. `make tile`, `make finish-tile` and
the `top-*` targets build the levels one stage at a time.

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
- [doc/verification.rst](doc/verification.rst): the testbench runs.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/README.rst](runs/README.rst): the run table and records.
