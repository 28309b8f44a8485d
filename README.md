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

The picture is the routed block (`rhea_rast`, 590.112 x 278.100 um, with its
eight tiles and three SRAMs), from layout run V25 of `runs/`, which the
release run rebuilt byte-equal. The routed tile of run R6 is
`doc/images/rast_tile_routed.png`.

**Status: signed off, release 1.0 (commit `7f9f34e`).** From a clean clone
of that commit, `make signoff` rebuilt both levels to GDS and ran the whole
sign-off of each level with the release bars: `SIGNOFF PASS rast_tile` (27
passed) and `SIGNOFF PASS rhea_rast` (29 passed). Every project check passed
in the same run, and `make handoff` built and read back every hand-off view.
The release run took 2 h 41 min (record `release` in `runs/`). The RTL was
frozen at commit `185bee6`; four changes after the freeze are listed in
`doc/plan.rst` (RTL freeze).

## Targets

Figures are from the release run of commit `7f9f34e` unless marked: the
sign-off command's runs of both levels and the project's checks on the layouts
that they exported. Those layouts are byte-equal to layout runs R6 (tile) and
V25 (top), which sign-off run S5 judged first, so every figure equals S5's;
`runs/closure.rst` gives the changes that led to them.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Tile setup and hold, every mode and corner | not negative | setup +17.4 ps (func SS), hold +12.1 ps (func FF) | sign-off, tile | met |
| Top setup and hold, every mode and corner (tile by its views) | not negative | setup 0.0 ps (func SS, at a lockup latch's D pin, where the latch borrows time), stream outputs +162.6 ps, hold +15.0 ps (func FF), stream outputs' hold +43.8 ps (FF) | sign-off, top | met |
| Top setup at an edge-triggered flop, func SS | not negative | +52.3 ps (`u_input.gap_q[0]`); the whole design reads 0.0 ps at a lockup latch's D pin, where the latch borrows time | `make flat-timing` | met |
| Flat setup and hold across both levels | not negative | func SS setup 0.0 ps (lockup latch), func FF hold +3.0 ps, shift FF hold +2.8 ps | `make flat-timing` | met |
| Core clock insertion, flat | at most 595 ps | 565.7 ps | `make clock-insertion` | met |
| Register clock insertion, flat | at most 714 ps | 511.1 ps | `make clock-insertion` | met |
| Skew over all 94,492 flops and the SRAM clock pins, flat | at most 100 ps | 82.3 ps (SRAM pins at 518.6 to 521.0 ps) | `make clock-insertion` | met |
| Throughput at 32 lanes (the requirement scaled to the built lane count) | at least 1,000 blocks per kcycle | 1,502 | bench, throughput run | met |
| Latency, accept to first beat | at most 40 cycles | 38 cycles | bench, latency run | met |
| Idle standard-cell power | at most 15% of full load | 8.73% (14.09 of 161.40 mW) | `make power-ratios` | met |
| Quarter-load standard-cell power | at most 45% of full load | 39.32% (63.46 of 161.40 mW) | `make power-ratios` | met |
| SRAM enables on idle cycles | low on every cycle | low on every cycle | `make power-ratios` | met |
| SLVT share of cells | at most 28% | 3.5% (tile 0%, top 19.3%) | `make netlist-shares` | met |
| Flops behind clock gates | at least 90% | 99.5% (tile 100%, top 94.9%) | `make netlist-shares` | met |
| Static IR drop per rail, each tile placement, at 1.25 times full load | at most 3% | 2.00% (u_tile5 VDD), 2.38% for the top's worst plus the tile's worst anywhere | `make ir-tiles` | met |
| Tile IR drop, own share | at most 0.8% | 0.40% VDD (2.53 mV), 0.38% VSS, at 14.07 mW | sign-off, tile | met |
| Top IR drop, own share | at most 1.6% | 1.46% VDD (9.19 mV), 1.43% VSS (8.99 mV) | sign-off, top | met |
| DRC, LVS | sign-off | 0 violations judged and LVS pass at both levels (the top's deck ran on 336 of 1,680 windows, as the command samples them) | sign-off, both levels | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off, both levels | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 93% and 90%; top 90% and 90% | sign-off, both levels | met |
| Scan shift, every chain | exact length and inversion | tile 8 chains of 1,325 or 1,326 flops; top 8 chains of 11,807 to 11,816 flops | `make scan-shift` | met |
| Four-state reset on the netlists | no control output unknown | none unknown; the unreset run fails | `make xcheck-netlist` | met |
| Tile synthesized cells | at most 54,000 (estimate 27,000) | 38,974 | synthesis | met, estimate exceeded |
| Top synthesized cells | at most 35,000 x 1.5 | 48,610 | synthesis | within the size bar, estimate exceeded |
| Die area | tile at most 13,630 um2, top at most 164,200 um2 | 13,628.6 and 164,110 um2 | sign-off, both levels | met |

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
`power-ratios`, `netlist-shares`, `ir-tiles`, `scan-shift`, `xcheck-netlist`
and the floorplan checks. Each own check has a `-fault` target (or a fault run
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
| `tb/` | the top-level testbench (twelve runs), the four-state reset bench and the scan shift bench |
| `model/` | the bit-exact reference model, its self-test and the directed case generator |
| `tests/cases/` | directed cases written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts with per-level settings |
| `scripts/` | the project's own checks and the scripts they share |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the team's tools |

## Open items

Closed since S4 (record `closure`): the full load is the dense small-triangle
stream that the specification means, and every tile draws at least as much
there as a busy tile at quarter load; the quarter-load ratio (39.3%); the top's
IR drop (the grid now centres its straps on the macros' pin middles); the
command's placement check, which judges the top since the rows run up the
channels between the tiles; the SRAM clock pins, which join leaf nets and count
in the skew check; 29 ps of margin on the core clock insertion, from taking
the tiles' leaf buffers out of the tree; the lane count, which the ID register
takes from the tile's parameter; the 900 drivers without parasitics, which are
unconnected outputs and unread ports (power note). The release run of
commit `7f9f34e` then signed off both levels in one `make signoff` from a
clean clone (record `release`).

Nothing is open against a target. Listed weaknesses:

- Both levels are far above the requirements' cell estimate: 476,232 cells in
  the routed block against about 234,000 (tile 48,800 against 27,000, top
  85,840 against 17,500). Both stay within their synthesized size bars.
- Setup, the walker's load stage and the tile's origin stage each carry their
  own Booth multiplier code. One set of modules would serve all three.
- Latency is 38 of the 40 cycles allowed.
- The stream outputs' hold at FF reads +3.0 ps in our flat timing, the
  tightest point of the block; the command reads +43.8 ps at the same ports,
  because it takes the port reference differently.
- The command counts each tile in the block at the 14.07 mW of the tile's own
  run, where our flat power check reads 15.5 to 15.7 mW a tile; at our figure
  the IR bound would be 2.44% rather than 2.38% (IR note).
- The quarter-load ratio depends on the data of the full-load stream: the flat
  wedge of the same stream would put it at 44.7% (power note, Weaknesses).
- The kit gives the SRAM macro a typical timing model and an abstract only.
  Its timing at SS and FF and the SRAM power (the specification's 6 mW enabled
  and 0.4 mW disabled) are therefore estimates, and its cells in both GDS
  files are empty (integration notes).
