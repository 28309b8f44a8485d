# Rhea-RAST

Rhea-RAST is the triangle setup and hierarchical edge rasterizer of one of the
two raster engines of a desktop GPU. It accepts one triangle every 4 cycles on
a 256-bit valid/ready beat, sets up its edges, depth plane and bounding box,
walks the covered 32x16 windows in ladder order, and hands each 8x8 block to
one of eight identical tiles. Each tile tests its coverage lanes against three
edges with the top-left rule (or conservatively), forms the block's depth
range, and streams one 160-bit sample plane per beat to the shader cluster it
faces. The target is ASAP7 at 1.06 GHz (943 ps) at SS, 0.63 V, 100 C.

![Routed tile](doc/images/rast_tile_routed.png)

The picture is the routed tile (`rast_tile`, 142.992 x 95.310 um, 67.4% cell
utilization), from layout run R5 of `runs/`. The routed top of run V11 is
`doc/images/rhea_rast_routed.png`.

**Status: not signed off.** Both levels are routed to GDS. The tile passes its
whole sign-off run (`SIGNOFF PASS rast_tile`, run S3). The top's whole run S3
passes timing at every mode and corner, DRC, LVS, the testbench, coverage,
mutants and gate simulation, and is open on electrical, IR, crossings,
equivalence, constrained and structure, each listed below and in
`signoff/pending`. The RTL is
frozen at commit `185bee6` (`doc/plan.rst`, RTL freeze).

## Targets

Layout figures are from sign-off run S3 of each level: the tile of layout run
R5 and the top of layout run V11, both built from commit `67754c4` (the
snapshot's commit), judged by the `signoff` command at commit `3035ed7`. The
project's own checks ran on the layouts that those sign-off runs exported.
`runs/first_routing.rst` and `runs/first_signoff.rst` give each figure's source.
Two later flow commits, `f5c66fd` (one procedure for the repair and reroute
steps) and `373bd9a` (`scan_en` no longer kept from repairs), have not been
laid out or judged yet.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Tile setup and hold, every mode and corner | not negative | setup +15.3 ps (func SS), hold +12.1 ps (func FF) | sign-off S3, tile | met |
| Top setup and hold, every mode and corner (tile by its views) | not negative | setup +37.9 ps, hold +11.1 ps | sign-off S3, top | met |
| Flat setup and hold across both levels | not negative | func SS setup +30.0 ps, func FF hold +0.8 ps, shift FF hold +0.8 ps | `make flat-timing` on S3 | met |
| Core clock insertion, flat | at most 595 ps | 578.5 ps | `make clock-insertion` on S3 | met |
| Register clock insertion, flat | at most 714 ps | 533.1 ps | `make clock-insertion` on S3 | met |
| Skew over all 94,492 flops, flat | at most 100 ps | 71.0 ps | `make clock-insertion` on S3 | met |
| Throughput at 64-lane scale | at least 2000 blocks per kcycle | 3004 (1502 at 32 lanes) | bench, throughput run | met |
| Latency, accept to first beat | at most 40 cycles | 38 cycles | bench, latency run | met |
| Idle standard-cell power | at most 15% of full load | 12.79% (13.63 of 106.60 mW) | `make power-ratios` on S3 | met |
| Quarter-load standard-cell power | at most 45% of full load | 58.03% (61.86 of 106.60 mW) | `make power-ratios` on S3 | **missed** |
| SRAM enables on idle cycles | low on every cycle | low on every cycle | `make power-ratios` on S3 | met |
| SLVT share of cells | at most 28% | 2.5% (tile 0%, top 13.9%) | `make netlist-shares` on S3 | met |
| Flops behind clock gates | at least 90% | 99.5% (tile 100%, top 94.9%) | `make netlist-shares` on S3 | met |
| Static IR drop per rail, each tile placement, at 1.25 times full load | at most 3% | 1.11% (u_tile3 VSS), 1.60% at the top's own worst pin | `make ir-tiles` on S3 | met |
| Tile IR drop, own share | at most 0.8% | 0.37% (2.30 mV) | sign-off S3, tile | met |
| Top IR drop, own share | at most 1.6% | 2.01% VDD, 2.16% VSS, at the primitive buffer SRAM pins | sign-off S3, top | **missed** |
| DRC, LVS | sign-off | 0 violations and pass at both levels | sign-off S3 | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off S3 | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 93% and 90%, top 90% and 90% | sign-off S3 | met |
| Scan shift, every chain | exact length and inversion | tile 8 chains of 1,325 or 1,326 flops; top 8 chains of 11,807 to 11,816 flops | `make scan-shift` on S3 | met |
| Four-state reset on the netlists | no control output unknown | none unknown; the unreset run fails | `make xcheck-netlist` on S3 | met |
| Tile synthesized cells | at most 54,000 (estimate 27,000) | 38,974 | synthesis | met, estimate exceeded |
| Top synthesized cells | at most 35,000 x 1.5 | 47,715 | synthesis | within the size bar, estimate exceeded |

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
tile's views, runs the whole sign-off of the tile and then of the top, and then
the project's own checks: `flat-timing`, `clock-insertion`, `power-ratios`,
`netlist-shares`, `ir-tiles`, `scan-shift`, `xcheck-netlist` and the floorplan
checks. Each own check has a `-fault` target (or a fault run inside it) that
must fail on a bad input. `make handoff` collects the GDS, LEF, Liberty per
corner, netlists, SPEF and constraints of both levels in `build/handoff`.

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
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the team's tools |

## Open items

Closed: the specification and review tables, the reference model, the RTL at
full size (frozen), the testbench with full line and branch coverage, both
levels routed to GDS with the tile's views for each corner, the tile's whole
sign-off (PASS), and every project check run once on the routed layouts.

Open (each sign-off item and each missed target has a row in
`signoff/pending`):

- Quarter load draws 58.0% of full-load standard-cell power against 45%. At
  quarter load the top accepts a triangle every 4 cycles, while at full load
  the busy tiles hold the input back, so the top's cells draw 28.7 mW at
  quarter load against 22.6 mW at full load, and the two busy tiles draw more
  than at full load because each two-block triangle brings a new descriptor.
- The top's electrical check fails on two counts. The tiles' `scan_en` pins
  have 1.8 ns slews, because the flow kept every net from a tile pin to a port
  free of repairs and `scan_en` is such a net with many loads. The clock tree
  stage now keeps only nets with one port and one tile pin, which has not
  been laid out or judged yet. And 1,293
  stream ports meet a tile pin with no buffer, because no rows lie between the
  tiles and the die edge.
- The top's equivalence against the RTL leaves 231 registers undecided after
  the router rebuilt logic cones, and the tiles' `scan_in` pins differ from
  the RTL, which ties them, since the inserted-scan entry names only ports.
- The crossing search traces `reg_rst_n` into 128 register inputs of the
  register block, because synthesis merged the reset synchronizer's scan
  bypass multiplexer into the logic behind it. The bypass needs a fixed cell
  behind the synchronizer's wrapper, which is an RTL change after the freeze.
- 32 stream ports (the four top bits of each beat) are unconstrained, because
  the tile ties those bits low and its timing view has no arc for them. The
  top can tie them itself.
- The top's IR drop is 2.01% (VDD) and 2.16% (VSS) in the sign-off command's
  reading against its 1.6% share, at the primitive buffer SRAMs' pins in the
  middle of the band. The project's own solver reads 1.60% there, and its sum
  at each tile placement stays under 1.2% of the 3% limit.
- Both levels are far above the requirements' cell estimate: 472,459 cells in
  the routed block against about 234,000 (tile 48,504 against 27,000, top
  84,435 against 17,500). Both stay within their synthesized size bars.
- Setup, the walker's load stage and the tile's origin stage each carry their
  own Booth multiplier code. One set of modules would serve all three.
- The lane count stands twice: as the tile's `LANES` default and in the ID
  register's constant. The throughput run catches an ID above the tile's
  count, not one below it.
- Latency is 38 of the 40 cycles allowed.
- `make signoff` has not run end to end from a clean checkout. Run S3 used its
  steps one by one, on saved copies of the layouts.

The register block's never-read address and protection bits, which run S3's
structure check reported, are listed with their reason since, and structure
passes on the S3 layout with that list.
