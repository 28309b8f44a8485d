# Rhea-RAST

Rhea-RAST is the triangle setup and hierarchical edge rasterizer of one of the
two raster engines of a desktop GPU. It accepts one triangle every 4 cycles on
a 256-bit valid/ready beat, sets up its edges, depth plane and bounding box,
walks the covered 32x16 windows in ladder order, and hands each 8x8 block to
one of eight identical tiles. Each tile tests its coverage lanes against three
edges with the top-left rule (or conservatively), forms the block's depth
range, and streams one 160-bit sample plane per beat to the shader cluster it
faces. The target is ASAP7 at 1.06 GHz (943 ps) at SS, 0.63 V, 100 C.

![Routed block](doc/images/rhea_rast_routed.png)

The picture is the routed block (`rhea_rast`, 572.832 x 272.700 um, with its
eight tiles and three SRAMs), layout run C13 of `runs/`. The routed tile is
`doc/images/rast_tile_routed.png`.

**Status: the head is signed off.** From a clean clone of `479f383` with an
empty `build/`, `make signoff SIGNOFF_ARGS=--release` rebuilt both levels to
GDS and ran the whole sign-off of each level with the release bars:
`SIGNOFF PASS rast_tile` (27 passed) and `SIGNOFF PASS rhea_rast`
(29 passed). Every project check passed, and `make handoff` built and
read back every hand-off view (record `clocked_resets` in `runs/`). Nothing is
open against a target, and `signoff/pending` is empty. The commits after
`479f383` change records and documents only.

The head differs from release 1.1 (commit `248f2ed`) in one RTL change: every
register of the top takes its reset on a clock edge of its domain, and the
core sees the reset configuration from that edge (plan, Clocks and resets, and
RTL freeze). In release 1.1 a register reset that fell close to a `reg_clk`
edge could reach some configuration registers before the edge and others after
it, and a triangle accepted a few cycles later could be rasterized with a
configuration that was never written. `make reset-arrival` tests that case and
fails on release 1.1's RTL. The tile is unchanged, and the top was laid out
again (layout run C13).

Release 1.1 was a cost-down of release 1.0. It kept the function, the
interface, the constraints on the chip's side and the RTL, and took out what
the layout flow added rather than what the function needs: 397,903 routed
cells against 476,232, and 121.37 mW of standard-cell power at full load
against 161.40 mW (records `cell_account` and `cost_down`). The RTL was frozen
at commit `185bee6`; five changes after the freeze are listed in
`doc/plan.rst` (RTL freeze).

Releases 1.0 (commit `7f9f34e`) and 1.1 (commit `248f2ed`) stay buildable:
check out the commit with an empty `build/` and run `make signoff
SIGNOFF_ARGS=--release` (records `release` and `release_1_1` in `runs/`).

## Targets

Each figure column is a run from a clean clone: the sign-off command's runs of
both levels with the release bars and the project's checks on the layouts that
they exported, at commit `248f2ed` for release 1.1 (layout run C12) and at
`479f383` for the head (layout run C13, whose final DEFs of both levels the run rebuilt
byte-equal to those that sign-off runs S10 and S11 judged first). Release 1.0's figures are in record
`release`.

| Target | Limit | 1.1, release run | Head, run of `479f383` | Source | Head |
|---|---|---|---|---|---|
| Routed standard cells in the block, taps and fill apart | at most 400,000 (1.1) | 397,903 (tile 41,575, top 65,311 with the tile instances) | 397,096 (tile 41,575, top 64,504 with the tile instances) | `make block-cells` | met |
| Standard-cell power at full load, SS, the same full-load stream | at most 145 mW (1.1) | 121.37 mW | 121.60 mW | `make power-ratios` | met |
| Tile setup and hold, every mode and corner | not negative | setup +33.1 ps (func SS), hold +3.1 ps (func FF) | setup +33.1 ps (func SS), hold +3.1 ps (func FF) | sign-off, tile | met |
| Top setup and hold, every mode and corner (tile by its views) | not negative | setup +15.8 ps (func SS), stream outputs +187.3 ps, hold +7.3 ps (func FF), stream outputs' hold +48.0 ps (FF) | setup +16.8 ps (func SS, at a lockup latch), outputs +147.7 ps, hold +7.4 ps (func FF), stream outputs' hold +47.6 ps (FF) | sign-off, top | met |
| Top setup at an edge-triggered flop, func SS | not negative | +103.6 ps (`u_input.tri_ready`) | +91.3 ps (`u_input.gap_q[0]`) | `make flat-timing` | met |
| Flat setup and hold across both levels | not negative | func SS setup +20.2 ps (lockup latch), func FF hold +3.1 ps, shift FF hold +3.1 ps | func SS setup +36.2 ps (a stream synchronizer's release), func FF hold +3.1 ps, shift FF hold +3.1 ps | `make flat-timing` | met |
| Core clock insertion, flat | at most 595 ps | 531.4 ps | 542.7 ps | `make clock-insertion` | met |
| Register clock insertion, flat | at most 714 ps | 506.2 ps | 498.9 ps | `make clock-insertion` | met |
| Skew over all flops and the SRAM clock pins, flat | at most 100 ps | 62.9 ps (94,492 flops) | 83.7 ps (94,498 flops) | `make clock-insertion` | met |
| Throughput at 32 lanes (the requirement scaled to the built lane count) | at least 1,000 blocks per kcycle; 1,502 for 1.1 | 1,502 | 1,502 | bench, throughput run | met |
| Latency, accept to first beat | at most 40 cycles | 39 cycles worst, 38 in the latency run | 39 cycles worst, 38 in the latency run | plan (Throughput and latency), bench, latency run | met |
| Idle standard-cell power | at most 15% of full load | 9.88% (12.00 of 121.37 mW) | 9.91% (12.06 of 121.60 mW) | `make power-ratios` | met |
| Quarter-load standard-cell power | at most 45% of full load | 41.04% (49.81 of 121.37 mW) | 41.00% (49.86 of 121.60 mW) | `make power-ratios` | met |
| SRAM enables on idle cycles | low on every cycle | low on every cycle | low on every cycle | `make power-ratios` | met |
| SLVT share of cells | at most 28% | 2.7% (tile 0%, top 16.3%) | 3.4% (tile 0%, top 21.1%) | `make netlist-shares` | met |
| Flops behind clock gates | at least 90% | 99.5% (tile 100%, top 94.9%) | 99.5% (tile 100%, top 94.9%) | `make netlist-shares` | met |
| Static IR drop per rail, each tile placement, at 1.25 times full load | at most 3% | 1.56% (u_tile5 VDD); 1.65% at the top's own worst pin; 2.09% for the top's worst plus the tile's worst anywhere | 1.56% (u_tile5 VDD); 1.76% at the top's own worst pin; 2.23% for the top's worst plus the tile's worst anywhere | `make ir-tiles` | met |
| Tile IR drop, own share | at most 0.8% | 0.27% VDD, 0.27% VSS, at 9.87 mW | 0.27% VDD, 0.27% VSS, at 9.87 mW | sign-off, tile | met |
| Top IR drop, own share | at most 1.6% | 1.29% VDD, 1.32% VSS | 1.41% VDD, 1.26% VSS | sign-off, top | met |
| DRC, LVS | sign-off | 0 violations judged and LVS pass at both levels | 0 violations judged and LVS pass at both levels | sign-off, both levels | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | sign-off, both levels | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 93% and 90%; top 90% and 90% | tile 93% and 90%; top 90% and 90% | sign-off, both levels | met |
| Register reset arriving unevenly | every triangle with the programmed or the reset configuration | not met (fails `make reset-arrival`) | passes | `make reset-arrival` | met |
| Scan shift, every chain | exact length and inversion | tile 8 chains of 1,325 or 1,326 flops; top 8 chains of 11,807 to 11,816 | tile 8 chains of 1,325 or 1,326 flops; top 8 chains of 11,808 to 11,817 | `make scan-shift` | met |
| Four-state reset on the netlists | no control output unknown | none unknown; the unreset run fails | none unknown; the unreset run fails | `make xcheck-netlist` | met |
| Tile outline | 3:2 at 58% starting utilization (1.1: of the new netlist) | 138.672 x 92.610 um, 58.03% | 138.672 x 92.610 um, 58.03% | `make floorplan-tile` | met |
| Top outline | from the tiles, channels of at most 12 um and the band's cut | 572.832 x 272.700 um, 4.32 um channels, 82.08 um band | 572.832 x 272.700 um, 4.32 um channels, 82.08 um band | `make floorplan-top` | met |
| Tile synthesized cells | at most 54,000 (estimate 27,000) | 36,629 | 36,629 | synthesis | met, estimate exceeded |
| Top synthesized cells | at most 35,000 x 1.5 | 48,595 | 48,297 | synthesis | within the size bar, estimate exceeded |
| Die area | tile at most 13,630 um2, top at most 164,200 um2 | 12,842.4 and 156,211 um2 | 12,842.4 and 156,211 um2 | sign-off, both levels | met |

## Using the repository

The test command is

    make check

which runs the model checks, the four-state reset check, synthesis and
placement of both levels with the floorplan and scan checks, equivalence of
the placed tile against the RTL, the early sign-off runs of both levels on
their placed layouts, and the testbench, coverage and mutant runs at both
levels, side by side as their inputs allow. CI runs it from `.ci/run` on a
clean clone.

`make signoff` takes both levels through the layout scripts to GDS, builds the
tile's views, runs the whole sign-off of the tile and then of the top, and
then the project's own checks: `flat-timing`, `clock-insertion`,
`power-ratios` (with release 1.1's bound of 145 mW at full load),
`netlist-shares`, `block-cells` (release 1.1's bound of 400,000 routed cells),
`ir-tiles`, `scan-shift`, `xcheck-netlist` and the floorplan checks. `make
cell-account` counts the cells of every layout stage by kind and the cells of
the synthesized netlists by unit. Each own check has a `-fault` target (or a fault run
inside it) that must fail on a bad input. `make signoff
SIGNOFF_ARGS=--release` applies the command's release bars to both runs, as
the release run did. `make handoff` writes the views of both levels for the
chip into `build/handoff` (GDS, LEF, Liberty and SPEF per corner, the
scan-inserted netlists, stand-alone constraints of both modes per corner and a
manifest) and reads each one back with a tool that would use it. The
integration notes describe the views and the block's clocks, ports, resets,
scan and power for the chip.

The project needs:

- the sign-off command `signoff`, which judges every level from
  `signoff/rast_tile.toml` and `signoff/rhea_rast.toml` and the locked limits
  beside them;
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs;
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
  KLayout with its Python module, Verilator and Python 3 with NumPy.

`build/` holds every result and is not committed; make rebuilds it from the
committed files, redoing a stage only when its inputs' content changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, RTL freeze), the interface note, the design review table, integration notes, power, IR and flat timing notes |
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the SRAM macro's simulation model |
| `tb/` | the top-level testbench (twelve runs), the register reset arrival test, the four-state reset bench and the scan shift bench |
| `model/` | the bit-exact reference model, its self-test and the directed case generator |
| `tests/cases/` | directed cases written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts with per-level settings |
| `scripts/` | the project's own checks and the scripts they share |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the team's tools |

## Open items

The head meets every target (record `clocked_resets`). Release 1.1 (record
`cost_down`) met every target too. Release 1.1's changes: the count of
release 1.0's cells by unit and stage (`make cell-account`, record
`cell_account`); the router's noise cures left out; tile clock gates on groups
of up to 20 registers with the buffer behind each sized by its load; scan
chains stitched again leaf by leaf after the tree; the tile's descriptor and
command pins held from 25 ps, as the top's band repeaters give; the tile at
high synthesis effort; hold repair that pads only the ends that miss its
margin, 2 ps on routed wires, with delay cells at the top; SRAM clock pins on
flop leaves only; the 1.1 outline of both levels.

Not done:

- The datapath candidates of the cost-down were not tried: one set of Booth
  multiplier modules for setup, the walker's load stage and the tile's origin
  stage, and setup and walker-load multipliers shared across the 4-cycle
  triangle interval (latency at most 39 of 40 cycles). The top keeps synthesis's
  default clock gate groups (1,536 gates on 9,684 flops), because groups of 20
  cost it 73 ps of setup at the clock tree stage (record `cost_down`).
- The removal of hold buffers from the routed databases was sized on copies of
  run C7 but not made a step of the flow, since the hold repair now pads only
  the ends that miss.

Listed weaknesses:

- Both levels remain far above the requirements' cell estimate of about
  234,000 in the block (tile 41,575 against 27,000, top 64,504 against
  17,500), within their synthesized size bars.
- The top's new layout (C13) has 83.7 ps of flat skew against 62.9 ps in
  release 1.1, within the 100 ps limit, between `u_pb_ram0`'s clock pin and a
  flop of `u_tile4`, and 21.1% SLVT cells at the top against 16.3%. Neither
  was looked into.
- The register reset arrival test models an uneven arrival by forcing CONTROL
  for one edge. On the head's RTL it shows that the core never sees such a
  mix. That no mix arises in the first place rests on the clocked copy being a
  timed net, which sign-off's timing checks cover, not on a simulation.
- Hold margins are thin: +3.1 ps at FF in the tile and in flat timing, +7.4 ps
  at the top, since the routed stages aim at 2 ps. Release 1.0 stood at +3.0 ps
  flat.
- The top's hold cells move by thousands from one layout of the top to the
  next (2,616 in C11, 3,660 in C12, where the only change was the SRAM clock
  join), so the cell count of a layout is known only once it is built.
- At FF the tiles' flops run ahead of the top's, the tree being balanced at
  SS, and the top pads its stream data outputs for hold (1,025 hold cells in
  C12).
- The command counts each tile in the block at its own run's power, where our
  flat power check reads a little more per tile (integration notes, Power).
- The quarter-load ratio depends on the data of the full-load stream: the flat
  wedge of the same stream, which draws 102.27 mW, would put it at 48.7% (`make power-ratios-fault`
  in the release run; 44.7% in 1.0), over the 45%. Full load is the dense
  stream, the highest-power one measured (power note, Weaknesses).
- The kit gives the SRAM macro a typical timing model and an abstract only.
  Its timing at SS and FF and the SRAM power (the specification's 6 mW enabled
  and 0.4 mW disabled) are therefore estimates, and its cells in both GDS
  files are empty (integration notes).
