# Rhea-RAST

Rhea-RAST is the triangle setup and hierarchical edge rasterizer of one of the
two raster engines of a desktop GPU. It accepts one triangle every 4 cycles on
a 256-bit valid/ready beat, sets up its edges, depth plane and bounding box,
walks the covered 32x16 windows in ladder order, and hands each 8x8 block to
one of eight identical tiles. Each tile tests its coverage lanes against three
edges with the top-left rule (or conservatively), forms the block's depth
range, and streams one 160-bit sample plane per beat to the shader cluster it
faces. The target is ASAP7 at 1.06 GHz (943 ps) at SS, 0.63 V, 100 C.

![Placed tile](doc/images/rast_tile_placed.png)

The picture is the placed tile (`rast_tile`, 142.992 x 95.310 um, 60% placed
utilization, M5 and M6 straps drawn), from placement run P2 of `runs/`. The
placed top of the same run is `doc/images/rhea_rast_placed.png`.

**Status: not signed off.** Both levels are synthesized at full size and
placed on their floorplans. Clock trees, routing, GDS and the whole sign-off
run are not done yet. The open items are listed below and, one row per check,
in `signoff/pending`.

## Targets

Figures are from commit `250485e` unless a row says otherwise. "Bench"
figures are from the testbench on the RTL, "placed" figures from the placement
runs of `runs/README.rst` (SS, 5% OCV, 28 ps uncertainty, ideal clocks).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Tile placed worst setup slack | -47 ps or better at placement | +7.22 ps | placed run P2 | met |
| Top placed worst setup slack | -47 ps or better at placement | -27.73 ps | placed run P2 | met |
| Throughput at 64-lane scale | at least 2000 blocks per kcycle | 3004 (1502 at 32 lanes) | bench, throughput run | met |
| Latency, accept to first beat | at most 40 cycles | 38 cycles | bench, latency run | met |
| Tile synthesized cells | at most 54,000 (estimate 27,000) | 39,173 | synthesis, run P2 | met, estimate exceeded |
| Top synthesized cells | at most 35,000 x 1.5 (estimate 17,500) | 47,431 | synthesis, run P2 | within the size bar of 52,500, estimate exceeded |
| Flops behind clock gates | at least 90% | tile 100%, top 94.9% | synthesis, run P2 | met at synthesis |
| SLVT share of cells | at most 28% | 0% (RVT and LVT only) | synthesis libraries | met |
| Clock insertion, skew | 595 ps, 714 ps, 100 ps | not measured | needs clock trees | open |
| Idle and quarter-load power | 15% and 45% of full load | not measured | needs extracted netlists | open |
| Static IR drop, 3% per rail | 0.8% tile, 1.6% top | tile 0.52% at placement (estimate) | grid analysis of the placed tile | open |
| Setup and hold, all modes and corners | sign-off | not run | needs routing | open |
| DRC, LVS | sign-off | not run | needs GDS | open |
| Mutants | sign-off bars | tile 28 of 30 and 18 of 20 in control; top 27 of 30 and 18 of 20 | sign-off mutant runs, after the testbench's additions in `6d0b38c` | met |
| Coverage | 90% lines and branches | not run | from RTL freeze | open |

## Using the repository

The test command is

    make check

which runs the model checks, the four-state reset check, synthesis and
placement of both levels with the floorplan and scan checks, equivalence of
the placed tile against the RTL, the early sign-off runs of both levels on
their placed layouts, and the testbench and mutant runs at both levels. CI runs it from
`.ci/run` on a clean clone. `make signoff` takes both levels through the
layout scripts and runs the whole sign-off.

The project needs:

- the sign-off command `signoff`, which judges every level from
  `signoff/rast_tile.toml` and `signoff/rhea_rast.toml` and the locked limits
  beside them;
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs;
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
  OpenROAD and Python 3 with NumPy.

`build/` holds every result and is not committed; make rebuilds it from the
committed files, redoing a stage only when its inputs' content changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface note, the design review table, the integration notes |
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the SRAM macro's simulation model |
| `tb/` | the top-level testbench (twelve runs) and the four-state reset bench |
| `model/` | the bit-exact reference model, its self-test and the directed case generator |
| `tests/cases/` | directed cases written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts with per-level settings |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |

## Open items

Closed so far: the specification and review table (`doc/`), the bit-exact
reference model and its directed cases, the whole RTL at full size, the
testbench with its twelve runs, constraints for both modes at both levels,
synthesis of both levels, and placement of both levels on their designed
floorplans within 5% of the period (run P2).

Open:

- Clock trees, routing, ECO, GDS, the hand-off views and a whole sign-off run
  of either level have not been done. Every check that needs them stands in
  `signoff/pending`.
- Some surviving mutants change no port behaviour (a clock gate's test pin,
  a reload of data that does not change, a reset value that a reset upstream
  already covers). The testbench note lists them with the reason; two of them
  rest on analysis rather than proof.
- Coverage is not measured yet; it joins at RTL freeze.
- Clock insertion and skew, idle and quarter-load power, SRAM enables on idle
  cycles, IR drop at each tile placement and the scan shift simulation need
  the routed layouts, and have not been run.
- Both levels are far above the requirements' cell estimate: 390,676 placed
  cells against about 234,000 (tile 41,667 against 27,000, top 57,340 against
  17,500). Both stay within their size bars.
- Placed slack moves by 30 to 40 ps between runs, because placement repairs
  only slew and load. The top's worst path is the area magnitude into setup's
  reciprocal (-27.7 ps).
- Setup, the walker's load stage and the tile's origin stage each carry
  their own Booth multiplier code (setup's shared booth modules, the walker's
  own digit function, and the tile's product trees). One set of modules would
  serve all three. Each was timed where it stands, so merging them waits for
  a change that reruns the placement of both levels.
- The lane count stands twice: as the tile's ``LANES`` default and in the ID
  register's constant in ``rast_regs``. The throughput run's block-rate check
  reads the lane count from ID, so an ID above the tile's count fails it, but
  an ID below it is not caught.
- Latency is 38 of the 40 cycles allowed, so a further pipeline stage anywhere
  on the path needs a cycle found elsewhere.
