SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
# Layout runs repeat exactly only at a fixed thread count, so sign-off's own jobs have a separate knob.
JOBS ?= $(THREADS)
include tools/tools.mk

TILE_RTL := $(shell python3 scripts/design_files.py designs/rast_tile.json)
TOP_RTL := $(shell python3 scripts/design_files.py design.json)
RTL_HEADERS := $(wildcard rtl/*.vh)
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HOOKS := $(sort $(wildcard tools/hooks/*.tcl))
PLACE_SCRIPTS := $(HOOKS) flow/setup.tcl flow/floorplan.tcl flow/outline_partition.tcl flow/outline_band.tcl flow/stream_buffers.tcl flow/scan_swap.tcl \
                 flow/pins.tcl flow/power_grid.tcl flow/power_mesh.tcl flow/place.tcl flow/scan_stitch.tcl flow/abstract.tcl

TILE_SYNTH := build/rast_tile/synth
TOP_SYNTH := build/rhea_rast/synth
TILE_LAYOUT := build/rast_tile/layout
TOP_LAYOUT := build/rhea_rast/layout
TILE_EQUIV := build/rast_tile/equiv

TILE_VIEWS := $(TILE_LAYOUT)/rast_tile_slow.lib $(TILE_LAYOUT)/rast_tile_typical.lib $(TILE_LAYOUT)/rast_tile_fast.lib

# Synthesis of the top reads the tile's slow view once the tile has one, else its placed view,
# chosen when the recipe runs, after the tile's placement.
TILE_VIEW = $$([ -f $(TILE_LAYOUT)/rast_tile_slow.lib ] && echo $(TILE_LAYOUT)/rast_tile_slow.lib || echo $(TILE_LAYOUT)/rast_tile.lib)

.PHONY: all check synth synth-tile synth-top place-tile place-top cts-tile route-tile final-tile cts-top route-top final-top views-tile views-top floorplan-tile floorplan-top eq-tile early early-tile \
        early-top power-sources bench bench-tile bench-top mutants mutants-tile mutants-top model design-files xcheck signoff versions \
        flat-timing flat-placed clock-insertion port-registers flat-timing-fault clock-insertion-fault ir-tiles ir-tiles-fault \
        power-ratios power-ratios-fault power-units power-units-fault netlist-shares netlist-shares-fault block-cells cell-account \
        scan-shift scan-shift-tile scan-shift-top scan-shift-faults xcheck-netlist reset-arrival \
        handoff handoff-fault clean FORCE

all: check

# Each stage hashes its inputs into a stamp that changes only with their content, and the
# stage depends on the stamp alone, so that make redoes what changed and nothing else.

# SYNTHESIS
synth: synth-tile synth-top
synth-tile: $(TILE_SYNTH)/rast_tile.v
synth-top: $(TOP_SYNTH)/rhea_rast.v

$(TILE_SYNTH)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(TILE_RTL) $(RTL_HEADERS) constraints/rast_tile.func.sdc tools/synth.tcl

$(TILE_SYNTH)/rast_tile.v: $(TILE_SYNTH)/inputs.sha
	@echo "synthesis: rast_tile"
	@SYNTH_TOP=rast_tile SYNTH_OUT=$(@D) SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=constraints/rast_tile.func.sdc \
	  SYNTH_BLACKBOX="" SYNTH_MACRO_LIBS="" SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt
	@scripts/netlist_stats.py $@

$(TOP_SYNTH)/inputs.sha: FORCE | $(TILE_LAYOUT)/3_place.def
	@scripts/stamp.sh $@ $(TOP_RTL) $(RTL_HEADERS) $(TILE_VIEW) constraints/rhea_rast.func.sdc tools/synth.tcl

$(TOP_SYNTH)/rhea_rast.v: $(TOP_SYNTH)/inputs.sha
	@echo "synthesis: rhea_rast, with rast_tile as a black box"
	@SYNTH_TOP=rhea_rast SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/rhea_rast.func.sdc \
	  SYNTH_BLACKBOX="rast_tile" SYNTH_MACRO_LIBS="$(KIT_LIB)/fakeram7_64x256.lib $(TILE_VIEW)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt
	@scripts/netlist_stats.py $@

# PLACEMENT
# Floorplan, power grid, global placement, scan stitching and the placed abstract, as the layout
# scripts in flow/ define them.
place-tile: $(TILE_LAYOUT)/3_place.def
place-top: $(TOP_LAYOUT)/3_place.def

$(TILE_LAYOUT)/inputs.sha: FORCE | $(TILE_SYNTH)/rast_tile.v
	@scripts/stamp.sh $@ $(TILE_SYNTH)/rast_tile.v constraints/rast_tile.func.sdc $(PLACE_SCRIPTS) flow/settings/rast_tile.tcl

$(TILE_LAYOUT)/3_place.def: $(TILE_LAYOUT)/inputs.sha
	@echo "placement: rast_tile"
	@for stage in floorplan power_grid place; do \
	  DESIGN=rast_tile THREADS=$(THREADS) $(LAYOUT) flow/$$stage.tcl > $(@D)/$$stage.log 2>&1 \
	    || { tail -30 $(@D)/$$stage.log; exit 1; }; \
	done

$(TOP_LAYOUT)/inputs.sha: FORCE | $(TOP_SYNTH)/rhea_rast.v
	@scripts/stamp.sh $@ $(TOP_SYNTH)/rhea_rast.v $(TILE_VIEW) constraints/rhea_rast.func.sdc $(PLACE_SCRIPTS) \
	  flow/settings/rhea_rast.tcl

$(TOP_LAYOUT)/3_place.def: $(TOP_LAYOUT)/inputs.sha
	@echo "placement: rhea_rast"
	@for stage in floorplan power_grid place; do \
	  DESIGN=rhea_rast THREADS=$(THREADS) $(LAYOUT) flow/$$stage.tcl > $(@D)/$$stage.log 2>&1 \
	    || { tail -30 $(@D)/$$stage.log; exit 1; }; \
	done

# CLOCK TREE, ROUTING, ECO AND FINAL LAYOUT
# One session a stage, each reading the last stage's database. The tree and the repairs load the
# slow and the fast corner, so that hold is repaired where it binds.
define layout_stages
$(2)/$(3).sha: FORCE | $(2)/$(4).def $(6)
	@scripts/stamp.sh $$@ $(2)/$(4).def flow/$(5).tcl flow/setup.tcl flow/reroute.tcl flow/scan_order.tcl flow/settings/$(1).tcl flow/settings/$(1).routing.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HOOKS) $(6)

$(2)/$(3).def: $(2)/$(3).sha
	@echo "$(5): $(1)"
	@DESIGN=$(1) CORNERS="$(7)" THREADS=$(THREADS) $(LAYOUT) flow/$(5).tcl > $(2)/$(5).log 2>&1 \
	  || { tail -30 $(2)/$(5).log; exit 1; }
endef

$(eval $(call layout_stages,rast_tile,$(TILE_LAYOUT),4_cts,3_place,cts,,slow fast))
$(eval $(call layout_stages,rast_tile,$(TILE_LAYOUT),5_route,4_cts,route,,slow fast))
$(eval $(call layout_stages,rast_tile,$(TILE_LAYOUT),5_shift,5_route,shift,,fast))
$(eval $(call layout_stages,rast_tile,$(TILE_LAYOUT),6_eco,5_shift,eco,,slow fast))
$(eval $(call layout_stages,rast_tile,$(TILE_LAYOUT),6_final,6_eco,final,,slow))
$(eval $(call layout_stages,rhea_rast,$(TOP_LAYOUT),4_cts,3_place,cts,$(TILE_VIEWS),slow fast))
$(eval $(call layout_stages,rhea_rast,$(TOP_LAYOUT),5_route,4_cts,route,$(TILE_VIEWS),slow fast))
$(eval $(call layout_stages,rhea_rast,$(TOP_LAYOUT),5_shift,5_route,shift,$(TILE_VIEWS),fast))
$(eval $(call layout_stages,rhea_rast,$(TOP_LAYOUT),6_eco,5_shift,eco,$(TILE_VIEWS),slow fast))
$(eval $(call layout_stages,rhea_rast,$(TOP_LAYOUT),6_final,6_eco,final,$(TILE_VIEWS),slow))

cts-tile: $(TILE_LAYOUT)/4_cts.def
route-tile: $(TILE_LAYOUT)/5_route.def
final-tile: $(TILE_LAYOUT)/6_final.gds
cts-top: $(TOP_LAYOUT)/4_cts.def
route-top: $(TOP_LAYOUT)/5_route.def
final-top: $(TOP_LAYOUT)/6_final.gds

# GDS
# The routed DEF with the kit's cell layouts, and at the top the tile's own GDS, merged in.
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(TILE_LAYOUT)/6_final.gds: $(TILE_LAYOUT)/6_final.def scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --def $< --lyt $(LYT) --lef $(KIT_LEF) --gds $(KIT_GDS) -o $@

# The SRAMs have an abstract only, in the kit as here.
$(TOP_LAYOUT)/6_final.gds: $(TOP_LAYOUT)/6_final.def $(TILE_LAYOUT)/6_final.gds scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --def $< --lyt $(LYT) \
	  --lef $(KIT_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TILE_LAYOUT)/rast_tile.lef \
	  --gds $(KIT_GDS) $(TILE_LAYOUT)/6_final.gds --allow-empty 'fakeram7_64x256' -o $@

# TILE VIEWS
# Each timing view is written in a session with its corner alone, from the constraints without
# the port drivers, so that no arc carries the clock driver or another corner's delays.
views-tile: $(TILE_VIEWS) $(TILE_LAYOUT)/6_final.gds

$(TILE_LAYOUT)/rast_tile_%.lib: $(TILE_LAYOUT)/6_final.def flow/views.tcl
	@echo "views: rast_tile $*"
	@DESIGN=rast_tile CORNERS=$* TILE_VIEWS=1 THREADS=$(THREADS) $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -30 $(@D)/views_$*.log; exit 1; }

# TOP VIEWS
# The same for the top, whose constraints set the port drivers in every session, so the views read
# a copy without them. The chip meets the top's supply at the bumps on M9 and the mesh on M8.
TOP_VIEWS := $(TOP_LAYOUT)/rhea_rast_slow.lib $(TOP_LAYOUT)/rhea_rast_typical.lib $(TOP_LAYOUT)/rhea_rast_fast.lib

views-top: $(TOP_VIEWS)

$(TOP_LAYOUT)/views.sdc: constraints/rhea_rast.func.sdc scripts/handoff_sdc.tcl
	@tclsh scripts/handoff_sdc.tcl views $< $@

$(TOP_LAYOUT)/rhea_rast_%.lib: $(TOP_LAYOUT)/6_final.def flow/views.tcl $(TILE_VIEWS) $(TOP_LAYOUT)/views.sdc
	@echo "views: rhea_rast $*"
	@DESIGN=rhea_rast CORNERS=$* SDC=$(TOP_LAYOUT)/views.sdc SUPPLY_PIN_LAYERS="M8 M9" THREADS=$(THREADS) $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -30 $(@D)/views_$*.log; exit 1; }

floorplan-tile: $(TILE_LAYOUT)/3_place.def
	scripts/check_floorplan.py rast_tile

floorplan-top: $(TOP_LAYOUT)/3_place.def
	scripts/check_floorplan.py rhea_rast

# EQUIVALENCE
# The placed tile, scan chains included, against the RTL in functional mode.
eq-tile: $(TILE_EQUIV)/passed

$(TILE_EQUIV)/inputs.sha: FORCE | $(TILE_LAYOUT)/3_place.def
	@scripts/stamp.sh $@ $(TILE_LAYOUT)/3_place.v $(TILE_RTL) $(RTL_HEADERS) tools/equiv.sh

$(TILE_EQUIV)/passed: $(TILE_EQUIV)/inputs.sha
	@echo "equivalence: rast_tile placed netlist against the RTL"
	@rm -f $@
	@EQUIV_HOLD=scan_en EQUIV_REMOVE=scan_out EQUIV_THREADS=$(THREADS) \
	  $(PROVE) rast_tile $(TILE_LAYOUT)/3_place.v $(TILE_SYNTH)/hints $(@D) $(TILE_RTL)
	@touch $@

# SIGN-OFF BEFORE ROUTING
# Constraints and taps of the placed tile, and of the top's synthesized netlist.
early: early-tile early-top

early-tile: $(TILE_LAYOUT)/3_place.def
	signoff run -j $(JOBS) signoff/rast_tile.toml --early $<

# The tile's paths are judged here once the tile has a timing view for each corner.
early-top: $(TOP_LAYOUT)/3_place.def power-sources
	signoff run -j $(JOBS) signoff/rhea_rast.toml --early $<

# The top's bumps, on the straps of its layout once there is one.
power-sources: $(TOP_LAYOUT)/3_place.def
	@scripts/power_bumps.py --def $(TOP_LAYOUT)/3_place.def -o build/rhea_rast/power_sources.toml

# TESTBENCH AND MODEL
bench: bench-tile bench-top

bench-tile:
	signoff run -j $(JOBS) signoff/rast_tile.toml --only lock,design,bench

bench-top: power-sources
	signoff run -j $(JOBS) signoff/rhea_rast.toml --only lock,design,bench

# The top's mutants draw from every module, the tile's included, so the landing checks run them
# at the top alone. This run repeats the top's testbench first.
mutants: mutants-tile mutants-top

mutants-tile:
	signoff run -j $(JOBS) signoff/rast_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/rast_tile-function

mutants-top: power-sources
	signoff run -j $(JOBS) signoff/rhea_rast.toml --only lock,design,bench,coverage,mutants --out build/signoff/rhea_rast-function

model:
	python3 -m model.selftest
	python3 -m model.check_reciprocal
	python3 -m model.gen_cases --check > /dev/null

design-files:
	@scripts/design_files.py design.json designs/rast_tile.json --check

# Four-state simulation from reset, with the kit's cell models.
# The second run leaves the resets high from the start, and must fail.
RTL_CELLS = -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  -v $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v rtl/models/fakeram7_64x256.v
XCHECK_SOURCES = $(RTL_CELLS) $(TOP_RTL) tb/reset_xcheck_tb.sv

xcheck:
	@mkdir -p build
	$(SIMULATE) --top reset_xcheck_tb $(XCHECK_SOURCES)
	@if $(SIMULATE) --top reset_xcheck_tb $(XCHECK_SOURCES) +skip_reset > build/xcheck_fault.log 2>&1; then \
	  echo "xcheck: the run without reset passed, so the check cannot see unknown outputs"; exit 1; \
	else \
	  grep -m1 'XCHECK FAIL' build/xcheck_fault.log; echo "xcheck: the run without reset fails, as it must"; \
	fi

# Register reset in mid-traffic, with CONTROL taking the reset one reg_clk edge after the other
# configuration registers, as an uneven arrival would. The second run shows the register block's
# live values to the core while its reset is asserted, and must fail.
ARRIVAL_OUT = build/reset_arrival
ARRIVAL_TB = tb/rhea_rast_tb_pkg.sv tb/reg_reset_arrival_tb.sv $(RTL_CELLS)
ARRIVAL_MASK = rst_n ? {scissor_y_q, scissor_x_q, sample_pos_q, control_q} : RESET_CONFIG;

reset-arrival:
	@mkdir -p $(ARRIVAL_OUT)/rtl
	$(SIMULATE) --top reg_reset_arrival_tb $(ARRIVAL_TB) $(TOP_RTL) > $(ARRIVAL_OUT)/arrival.log 2>&1 \
	  || { tail -20 $(ARRIVAL_OUT)/arrival.log; exit 1; }
	@grep 'register reset arrival' $(ARRIVAL_OUT)/arrival.log; grep -m1 'BENCH PASS' $(ARRIVAL_OUT)/arrival.log
	@cp $(TOP_RTL) $(RTL_HEADERS) $(ARRIVAL_OUT)/rtl/
	@grep -qF '$(ARRIVAL_MASK)' $(ARRIVAL_OUT)/rtl/rast_regs.v || { echo "reset-arrival: no view of the reset values to take out"; exit 1; }
	@sed -i 's/$(ARRIVAL_MASK)/{scissor_y_q, scissor_x_q, sample_pos_q, control_q};/' $(ARRIVAL_OUT)/rtl/rast_regs.v
	@if $(SIMULATE) --top reg_reset_arrival_tb $(ARRIVAL_TB) $(addprefix $(ARRIVAL_OUT)/,$(TOP_RTL)) \
	    > $(ARRIVAL_OUT)/arrival_fault.log 2>&1; then \
	  echo "reset-arrival: the run with the live values shown in reset passed, so the test cannot see a mix"; exit 1; \
	else \
	  grep -m1 'BENCH FAIL' $(ARRIVAL_OUT)/arrival_fault.log; echo "reset-arrival: the run with the live values shown in reset fails, as it must"; \
	fi

# THE PROJECT'S OWN CHECKS ON THE FINAL LAYOUTS
# Each reads the layouts, parasitics and power that the last whole sign-off run of each level
# exported, so that every figure rests on the layout that sign-off judged.

# Flat timing and clock insertion, both levels read flat with the top's clock tree through every
# tile. CORNER in a SPEF path is replaced by SS or FF.
FLAT_TOP_NETLIST ?= build/signoff/rhea_rast/layout/final.v
FLAT_TILE_NETLIST ?= build/signoff/rast_tile/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/rhea_rast/parasitics/CORNER.spef
FLAT_TILE_SPEF ?= build/signoff/rast_tile/parasitics/CORNER.spef
FLAT_CLOCK_TREE ?= 1
FLAT_EXCUSED ?=
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_OUT ?= build/flat
FLAT_INPUTS = TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) CLOCK_TREE=$(FLAT_CLOCK_TREE) \
  UNANNOTATED_EXCUSED="$(FLAT_EXCUSED)" THREADS=$(THREADS)

flat-timing:
	@mkdir -p $(FLAT_OUT)/timing; failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_OUT)/timing/$$mode.$$corner.log; \
	  $(FLAT_INPUTS) MODE=$$mode CORNER=$$corner REPORTS=$(FLAT_OUT)/timing/$$mode.$$corner \
	    TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) TILE_SPEF=$(subst CORNER,$$corner,$(FLAT_TILE_SPEF)) \
	    $(LAYOUT) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  summary=$(FLAT_OUT)/timing/$$mode.$$corner/summary.txt; \
	  if [ -f $$summary ]; then grep -E '^(setup|hold|fail:|flat timing)' $$summary; \
	  else echo "flat timing $$mode $$corner: no summary, see $$log"; tail -3 $$log; failed=1; fi; \
	done; done; \
	[ $$failed -eq 0 ]

# The limits are the plan's at SS. CLOCK_CORNER=FF gives the fast corner's figures against them.
CLOCK_CORNER ?= SS

clock-insertion:
	@mkdir -p $(FLAT_OUT)/clock; log=$(FLAT_OUT)/clock/func.$(CLOCK_CORNER).log; failed=0; \
	$(FLAT_INPUTS) MODE=func CORNER=$(CLOCK_CORNER) REPORTS=$(FLAT_OUT)/clock/func.$(CLOCK_CORNER) \
	  TOP_SPEF=$(subst CORNER,$(CLOCK_CORNER),$(FLAT_TOP_SPEF)) TILE_SPEF=$(subst CORNER,$(CLOCK_CORNER),$(FLAT_TILE_SPEF)) \
	  $(LAYOUT) scripts/clock_insertion.tcl > $$log 2>&1 || failed=1; \
	if [ -f $(FLAT_OUT)/clock/func.$(CLOCK_CORNER)/summary.txt ]; then cat $(FLAT_OUT)/clock/func.$(CLOCK_CORNER)/summary.txt; \
	else echo "clock insertion: no summary, see $$log"; tail -3 $$log; failed=1; fi; \
	[ $$failed -eq 0 ]

# The clock arrival at the registers behind each port, by interface, at SS and FF, as figures
# for the chip's clock balancing. It judges nothing but fails when an interface reaches no register.
port-registers:
	@mkdir -p $(FLAT_OUT)/ports; failed=0; \
	for corner in SS FF; do \
	  log=$(FLAT_OUT)/ports/func.$$corner.log; \
	  $(FLAT_INPUTS) MODE=func CORNER=$$corner REPORTS=$(FLAT_OUT)/ports/func.$$corner \
	    TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) TILE_SPEF=$(subst CORNER,$$corner,$(FLAT_TILE_SPEF)) \
	    $(LAYOUT) scripts/port_clock.tcl > $$log 2>&1 || failed=1; \
	  summary=$(FLAT_OUT)/ports/func.$$corner/summary.txt; \
	  if [ -f $$summary ]; then cat $$summary; else echo "port registers: no summary, see $$log"; tail -3 $$log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# Each must fail on a bad input: flat timing on a missing SPEF, on one tile's SPEF alone and on
# the RVT Liberty alone; clock insertion on limits below what any tree reaches.
FLAT_FAULT = $(MAKE) --no-print-directory FLAT_OUT=build/flat/fault

flat-timing-fault:
	@mkdir -p build/flat/fault
	@if $(FLAT_FAULT) flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_TILE_SPEF=build/flat/none/CORNER.spef \
	    > build/flat/fault/missing.log 2>&1; then \
	  echo "flat timing passed without the tile's SPEF"; exit 1; fi
	@grep -m1 'no tile SPEF' build/flat/fault/timing/func.SS.log
	@if TILE_INSTANCES=u_tile0 $(FLAT_FAULT) flat-timing FLAT_MODES=func FLAT_CORNERS=SS \
	    > build/flat/fault/one_tile.log 2>&1; then \
	  echo "flat timing passed with seven tiles unextracted"; exit 1; fi
	@grep -m1 'loaded nets have no parasitics' build/flat/fault/timing/func.SS/summary.txt
	@if FLAVORS=RVT $(FLAT_FAULT) flat-timing FLAT_MODES=func FLAT_CORNERS=SS > build/flat/fault/rvt.log 2>&1; then \
	  echo "flat timing passed with the LVT cells unread"; exit 1; fi
	@grep -m1 'have no timing view' build/flat/fault/timing/func.SS/summary.txt
	@echo "flat timing fails on a missing SPEF, on unextracted tiles and on cells without Liberty, as it must"

clock-insertion-fault:
	@mkdir -p build/flat/fault
	@if CORE_LATENCY_LIMIT=1 REGISTER_LATENCY_LIMIT=1 SKEW_LIMIT=0.1 $(FLAT_FAULT) clock-insertion \
	    > build/flat/fault/limits.log 2>&1; then \
	  echo "clock insertion passed limits of 1 ps"; exit 1; fi
	@grep -E '^fail: (clk insertion|reg_clk insertion|skew)' build/flat/fault/clock/func.SS/summary.txt
	@echo "clock insertion fails on limits below the measured figures, as it must"

# Before the routed views exist: the placed netlists with wires estimated from the placement and
# ideal clocks. The estimate writes no constant net, so those are excused.
flat-placed:
	@mkdir -p build/flat/placed
	@for design in rast_tile rhea_rast; do \
	  DESIGN=$$design OUTPUT=build/flat/placed $(LAYOUT) scripts/placed_parasitics.tcl \
	    > build/flat/placed/$$design.log 2>&1 || { tail -5 build/flat/placed/$$design.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=build/flat/placed \
	  FLAT_TOP_NETLIST=build/flat/placed/rhea_rast.v FLAT_TILE_NETLIST=build/flat/placed/rast_tile.v \
	  FLAT_TOP_SPEF=build/flat/placed/rhea_rast.spef FLAT_TILE_SPEF=build/flat/placed/rast_tile.spef \
	  FLAT_CLOCK_TREE=0 FLAT_EXCUSED='TIE* s_axil_*resp* */out_data?15?]'

# IR drop at each tile placement: the top's drop at each tile's supply pins plus the tile's own
# worst drop, per rail, at 1.25 times full load.
IR_TILE_DB ?= build/signoff/rast_tile/layout/final.def
IR_TOP_DB ?= build/signoff/rhea_rast/layout/final.def
IR_TILE_POWER ?= build/signoff/rast_tile/report.json
IR_TOP_POWER ?= build/signoff/rhea_rast/report.json
IR_TOP_DROP ?= build/signoff/rhea_rast/ir
IR_SOURCES ?= build/rhea_rast/power_sources.toml
IR_OPTIONS ?=

ir-tiles: power-sources
	scripts/ir_tiles.py --router "$(LAYOUT)" --threads $(THREADS) --tile-db $(IR_TILE_DB) --top-db $(IR_TOP_DB) \
	  --tile-power $(IR_TILE_POWER) --top-power $(IR_TOP_POWER) --top-drop $(IR_TOP_DROP) --sources $(IR_SOURCES) \
	  $(IR_OPTIONS) -o build/ir

# The last results judged again against a limit below their figure, which must fail.
ir-tiles-fault:
	@if scripts/ir_tiles.py --reuse --limit-pct 0.5 -o build/ir > build/ir/fault.log 2>&1; then \
	  echo "ir-tiles: a limit of 0.5% passed, so the check cannot fail"; exit 1; \
	else \
	  tail -1 build/ir/fault.log; echo "ir-tiles: a limit below the figure fails, as it must"; \
	fi

# Idle and quarter-load power against full load, the SRAM enables on idle cycles, and the gated
# flop and SLVT shares of each level and the whole block.
POWER_TOP_NETLIST ?= build/signoff/rhea_rast/layout/final.v
POWER_TILE_NETLIST ?= build/signoff/rast_tile/layout/final.v
POWER_TOP_SPEF ?= build/signoff/rhea_rast/parasitics/SS.spef
POWER_TILE_SPEF ?= build/signoff/rast_tile/parasitics/SS.spef
POWER_ARGS = --top-netlist $(POWER_TOP_NETLIST) --tile-netlist $(POWER_TILE_NETLIST) --threads $(THREADS) \
	$(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF)) $(if $(POWER_TILE_SPEF),--tile-spef $(POWER_TILE_SPEF))
POWER_TOOLS = SIMULATE="$(SIMULATE)" SIMULATE_SAIF="$(SIMULATE_SAIF)" CELL_MODELS="$(CELL_MODELS)" LAYOUT="$(LAYOUT)"

# Release 1.1 bounds the full-load standard-cell power at 145 mW, beside the specification's ratios.
FULL_LOAD_MAX_MW := 145

power-ratios:
	$(POWER_TOOLS) scripts/power_ratios.py $(POWER_ARGS) --full-max-mw $(FULL_LOAD_MAX_MW) --out build/power

# The flat wedge of the full-load stream (shape 2, 4 pixels high) keeps every tile busy but draws
# less than a busy quarter-load tile, so it is the bad input of the tile check.
power-ratios-fault:
	@mkdir -p build/power/fault
	@if $(POWER_TOOLS) scripts/power_ratios.py $(POWER_ARGS) --out build/power/fault --reuse build/power \
	    --idle-max 0.05 --quarter-max 0.30 --full-max-mw 50 --stuck-enable u_pb_ram1 --workload-args "+workload_shape=2" \
	    > build/power/fault.log 2>&1; then \
	  echo "power-ratios: the faulty run passed, so the checks cannot fail"; exit 1; \
	fi
	@for check in "idle standard-cell power" "quarter-load standard-cell power" "u_pb_ram1 ce_in is not low" \
	    "full-load power of u_tile" "full-load standard-cell power is"; do \
	  grep -m1 "^FAIL.*$$check" build/power/fault.log || { echo "power-ratios: no failure for $$check"; exit 1; }; \
	done

# Standard-cell power of each level by unit, from the instance reports that power-ratios leaves.
power-units:
	scripts/power_units.py --top-netlist $(POWER_TOP_NETLIST) --tile-netlist $(POWER_TILE_NETLIST) --power build/power \
	  --json build/power/power_units.json

# A quarter-load instance report cut short, then a bound on unplaced power below the measured share.
# Both must fail.
power-units-fault:
	@mkdir -p build/power/fault
	@head -c 50000000 build/power/quarter.instances.json > build/power/fault/quarter.instances.json
	@if scripts/power_units.py --top-netlist $(POWER_TOP_NETLIST) --tile-netlist $(POWER_TILE_NETLIST) \
	    --power build/power/fault --runs quarter > build/power/fault/units.log 2>&1; then \
	  echo "power-units: a truncated instance report passed"; exit 1; fi
	@grep -m1 "^FAIL.*not a complete instance report" build/power/fault/units.log
	@if scripts/power_units.py --top-netlist $(POWER_TOP_NETLIST) --tile-netlist $(POWER_TILE_NETLIST) \
	    --power build/power --runs quarter --max-unplaced 0.0001 > build/power/fault/units.log 2>&1; then \
	  echo "power-units: a bound below the unplaced share passed"; exit 1; fi
	@grep -m1 "^FAIL.*unplaced" build/power/fault/units.log

# Where the block's cells come from: by unit as synthesized, and by kind at each layout stage, with
# the classes of the nets that carry slew buffers and of the paths that carry hold buffers.
cell-account:
	scripts/cell_account.py --build build --json build/cell_account.json | tee build/cell_account.txt

netlist-shares:
	scripts/netlist_stats.py $(POWER_TOP_NETLIST) --tile $(POWER_TILE_NETLIST) --min-gated 0.90 --max-slvt 0.28

# Release 1.1 bounds the block's routed standard cells, taps and fill apart.
BLOCK_CELLS_MAX := 400000

block-cells:
	scripts/netlist_stats.py $(POWER_TOP_NETLIST) --tile $(POWER_TILE_NETLIST) --max-cells $(BLOCK_CELLS_MAX)

netlist-shares-fault:
	@mkdir -p build/power/fault
	@sed -E 's/_ASAP7_75t_[RL]\b/_ASAP7_75t_SL/g' $(POWER_TILE_NETLIST) > build/power/fault/rast_tile_slvt.v
	@if scripts/netlist_stats.py $(POWER_TOP_NETLIST) --tile build/power/fault/rast_tile_slvt.v --max-slvt 0.28 \
	    > build/power/fault/shares.log; then echo "netlist-shares: an all-SLVT tile passed"; exit 1; fi
	@grep -m1 "^FAIL.*SLVT" build/power/fault/shares.log
	@if scripts/netlist_stats.py $(POWER_TOP_NETLIST) --tile $(POWER_TILE_NETLIST) --max-cells 100000 \
	    > build/power/fault/cells.log; then echo "block-cells: a bound far below the count passed"; exit 1; fi
	@grep -m1 "^FAIL.*cells (at most 100000)" build/power/fault/cells.log
	@if scripts/netlist_stats.py $(POWER_TOP_NETLIST) --tile $(POWER_TILE_NETLIST) --min-gated 0.999 \
	    > build/power/fault/shares.log; then echo "netlist-shares: 99.9% gated flops passed"; exit 1; fi
	@grep -m1 "^FAIL.*behind gates" build/power/fault/shares.log

# Scan shift through every chain of both levels, and the four-state reset check on the netlists
# of both levels, with the kit's cell models.
NETLIST_TILE ?= $(TILE_LAYOUT)/6_final.v
NETLIST_TOP ?= $(TOP_LAYOUT)/6_final.v
CHAINS_TILE ?= $(TILE_LAYOUT)/scan_chains.txt
CHAINS_TOP ?= $(TOP_LAYOUT)/scan_chains.txt

SCAN_SHIFT = SIMULATE="$(SIMULATE_SCAN)" CELL_MODELS="$(CELL_MODELS)" scripts/scan_shift.py \
	  --tile-netlist $(NETLIST_TILE) --tile-chains $(CHAINS_TILE)

scan-shift: scan-shift-tile scan-shift-top scan-shift-faults

scan-shift-tile:
	$(SCAN_SHIFT) --out build/scan/rast_tile

scan-shift-top:
	$(SCAN_SHIFT) --top-netlist $(NETLIST_TOP) --top-chains $(CHAINS_TOP) --out build/scan/rhea_rast

# A cut link, two swapped flops and a wrong expected length in the tile must each fail.
scan-shift-faults:
	@mkdir -p build/scan
	@for fault in cut swap length; do \
	  if $(SCAN_SHIFT) --out build/scan/fault_$$fault --fault $$fault > build/scan/fault_$$fault.log 2>&1; then \
	    echo "scan shift: the $$fault fault passed, so the check cannot see it"; exit 1; \
	  else \
	    grep -m1 'scan shift: FAIL' build/scan/fault_$$fault.log; echo "scan shift: the $$fault fault fails, as it must"; \
	  fi; \
	done

XNET_SOURCES = $(addprefix -v ,$(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v build/xnet/cells_vt.v) \
	  rtl/models/fakeram7_64x256.v $(NETLIST_TILE) $(NETLIST_TOP) tb/reset_xcheck_tb.sv

xcheck-netlist:
	@mkdir -p build/xnet
	@CELL_MODELS="$(CELL_MODELS)" scripts/gate_models.py build/xnet
	$(SIMULATE) --top reset_xcheck_tb $(XNET_SOURCES) 2>&1 | tee build/xnet/xcheck.log | grep 'XCHECK PASS'
	@if $(SIMULATE) --top reset_xcheck_tb $(XNET_SOURCES) +skip_reset > build/xnet/xcheck_fault.log 2>&1; then \
	  echo "xcheck-netlist: the run without reset passed, so the check cannot see unknown outputs"; exit 1; \
	else \
	  grep -m1 'XCHECK FAIL' build/xnet/xcheck_fault.log; echo "xcheck-netlist: the run without reset fails, as it must"; \
	fi

# CONTINUOUS INTEGRATION
# The steps run side by side as their inputs allow (the function checks beside the layout chain),
# and each runs even after another fails, so that one landing shows every problem.
CHECKS := design-files model xcheck reset-arrival mutants-tile synth-tile place-tile floorplan-tile eq-tile early-tile \
          synth-top place-top floorplan-top early-top mutants-top

check:
	@mkdir -p build
	@if $(MAKE) --no-print-directory -k -j 4 $(CHECKS); then echo "check: passed"; \
	else echo "check: failed, see the lines marked Error above"; exit 1; fi

# FULL SIGN-OFF
# Both levels to GDS and their views, a whole sign-off run of each level (the tile ahead of the
# top, whose levels check reads the tile's run), then the project's own checks on the layouts
# that the runs exported. Every step runs, and the target fails if any of them failed.
OWN_CHECKS := floorplan-tile floorplan-top eq-tile xcheck reset-arrival xcheck-netlist netlist-shares block-cells power-ratios ir-tiles \
              flat-timing clock-insertion scan-shift

# SIGNOFF_ARGS=--release applies the release bars to both runs.
SIGNOFF_ARGS ?=

signoff: views-tile final-top power-sources
	@failed=0; \
	signoff run -j $(JOBS) $(SIGNOFF_ARGS) signoff/rast_tile.toml || failed=1; \
	signoff run -j $(JOBS) $(SIGNOFF_ARGS) signoff/rhea_rast.toml || failed=1; \
	for step in $(OWN_CHECKS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || { failed=1; echo "FAILED $$step"; }; \
	done; \
	[ $$failed -eq 0 ]

# HAND-OFF VIEWS
# The views of both levels for the chip, each read back by a tool that would use it: the timer
# repeats the port slack of the signed-off constraints with the stand-alone ones, the router
# links each block's LEF and Liberty into a one-instance netlist, and KLayout reads each GDS.
TIMER ?= sta -no_splash -exit

handoff: views-tile views-top final-top
	@LAYOUT="$(LAYOUT)" TIMER="$(TIMER)" PYTHON_EXE="$(PYTHON_EXE)" THREADS=$(THREADS) scripts/handoff.sh

# On the views of the last run, a budget 1 ps off, the top's netlist on the tile's views, the
# tile's supply asked for on M9, a tile layout with one shape fewer and an empty view must each fail.
handoff-fault:
	@LAYOUT="$(LAYOUT)" TIMER="$(TIMER)" PYTHON_EXE="$(PYTHON_EXE)" scripts/handoff_fault.sh

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf build/rast_tile build/rhea_rast build/signoff

FORCE:
