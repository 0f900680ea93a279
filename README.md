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

The picture is the routed top level, 391.8 x 298.9 um, drawn by
`make top-picture-final` from the final DEF with the supply nets hidden:
sixteen tiles as abstracts in two rows, the spine between them with its
cells and buses, and the APB and scan wires coming down on M7 over tile 4
from the north pins.

The design is **not signed off**. Both levels are routed to GDS, the full
sign-off has run on both, and every miss is listed in `signoff/pending`
with its figure and cause. The RTL is frozen, with a die of 391.824 x
298.890 um (117,112.3 um2) from a 47.088 x 130.680 um tile and a 37.53 um
spine (see
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

The clean run of `make signoff` (commit `61be974`, recorded in
[runs/signoff.rst](runs/signoff.rst)) ended with the tile **SIGNOFF OPEN**
(24 checks passed, mutants open at 25 of 30) and the top **SIGNOFF FAIL**
(26 checks passed, DRC failed on 14,322 V6 spacing markers in the spine's
rail stacks, levels open on the tile). The grid's cut pitch was fixed and
the top laid out again; on that layout the layout, timing, equivalence and
drop checks pass again. DRC passes too (see
the record). The only item still open is the tile's mutant score, and the
top's levels item with it, both listed in `signoff/pending`.

## Targets

Figures come from the commit that carries this README, by the runs named in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | tile +13.6 ps, top +17.2 ps (flow, extracted); sign-off tile +20.6 ps, top +26.8 ps | `tile_route`, `top_route`, sign-off |
| Hold at FF | slack >= 0 | tile +10.6 ps, top +4.9 ps (flow, extracted); sign-off tile +10.3 ps, top +2.0 ps | `tile_route`, `top_route`, sign-off |
| Flat timing across the hierarchy | slack >= 0 | setup at SS: inside tiles +10.7, spine +30.9, spine to tile +110.9, tile to spine +93.6 ps; hold at FF: +10.6, +10.5, +63.3, +41.8 ps (clean run, layout before the grid fix) | `signoff` (own checks) |
| Throughput | 16 x LANES = 32 scores a cycle | 32.000 | testbench `workload` |
| Latency, last score of a block to its first probability | <= 30 cycles | 23 | testbench `workload` |
| Instances a tile | about 24,000 | 22,601 synthesized, 25,623 routed | `first_synthesis`, `tile_route` |
| Instances at the top | about 15,000 (20,000 planned at two lanes) | 21,961 synthesized, 35,718 routed, besides the 16 tiles | `top_route` |
| Starting utilization | 58% tiles, 56% spine rows | 58.5% tile, 55.5% spine rows | `tile_place`, `top_place` |
| Die | about 1.3:1, channels <= 10 um | 391.824 x 298.890 um (1.311), 2.16 um between tiles, 9.99 um spine channels | `rtl_freeze` |
| Bit slices, every lane register within 2 um of its slot | placed and routed | 1,580 of 1,580 at 0.000 um, placed and routed | `tile_place`, `make slice-report-tile-routed` |
| SLVT share of instances | <= 25% | 0% at both levels (repair never needed SLVT) | `signoff` (own checks) |
| Static IR drop | <= 3% (2.5% top, 0.5% tile) | tile 0.21% over its M6 pins, top 2.07% fed at the bump sites | sign-off |
| Idle power over full load | <= 15% | 7.34% of the block (15.2 of 207.0 mW at TT) on the final layout, 7.39% before the grid fix | `signoff` (own checks) |
| Mutants caught by the testbench | 26 of 30, and 14 of 20 in control logic | top: 29 of 30 and 18 of 20; tile: 25 of 30 (open) and 19 of 20 | sign-off |
| Coverage, lines and branches | >= 90% | tile 100% and 100%, top 99.7% and 99.7% | sign-off |
| Scan | every chain shifts | 33 chains of 1,847 to 1,848 flops at the top (185 on pclk), 2 of 1,646 in the tile | `make scan-shift-top`, `make scan-shift-tile` |
| Sign-off at both levels | SIGNOFF PASS | tile OPEN (mutants); top: every check passes but levels, which is open with the tile (DRC passed on the layout with the fixed grid) | `signoff` |

## Running it

The test command is

    make ci

It checks the model, runs the lane unit tests and the testbench, runs the
sign-off command's function checks (design, bench, coverage, mutants) at
both levels, takes the tile through synthesis and placement with its own
checks and the equivalence proof, takes the top through placement with
early sign-off at both levels, runs the scan shift and four-state reset
simulations, and runs the fault cases of the project's own checks. It
takes about 15 minutes.

    make signoff

takes both levels from a clean checkout to GDS, the top on the routed
tile's views, runs the sign-off command in full on each level, and then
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
