# Lagan-BCU implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
BUILD := $(CURDIR)/build

# The platform sets DONT_USE_CELLS with '=', so only the command line can change it. DFFHQx4 is added because
# it has no scan twin, and SDF* is taken out so that the flow can size the scan flops that it swaps in.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# The ECO stage of a routed level: extraction in a session of its own, then the repair on its parasitics, in
# the mode that the second argument names (the flow's own mode if none). A round can name its input and
# output databases (5_3_fillcell and 5_route if none), whether it repairs slew and capacitance too, a
# script of the level's own edits ahead of the repair, and the round's own settings, such as its margins.
# Its logs are named after its output database.
eco = $(call orfs,$(1)) $(if $(3),ECO_INPUT=$(3)) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
	RUN_LOG_NAME_STEM=$(if $(4),$(patsubst 5_4_eco%,5_4_extract%,$(4)),5_4_extract$(if $(2),_$(2))) && \
	$(if $(2),SIGNOFF_MODE=$(2)) $(if $(5),ECO_REPAIR_DESIGN=1) $(if $(6),ECO_PRE_REPAIR_TCL=$(CURDIR)/$(6)) \
	$(call orfs,$(1)) ECO_SDC=$(CURDIR)/flow/$(1)/$(1).sdc $(if $(4),ECO_OUTPUT=$(4)) $(7) run \
	RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(if $(4),$(4),5_4_eco$(if $(2),_$(2)))

# A level's checks, in one mode, by the flow's own environment
check = SIGNOFF_MODE=$(3) CHECK_DESIGN=$(call results,$(1))/$(2) CHECK_TREE=$(if $(filter 3_%,$(2)),0,1) \
	$(call orfs,$(1)) run \
	RUN_SCRIPT=$(CURDIR)/flow/$(1)/check.tcl RUN_LOG_NAME_STEM=check_$(basename $(2))_$(3)

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early tile-cts tile-route tile-final tile-views tile-write-views tile-picture
.PHONY: top-synth top-floorplan top-place top-check top-cts top-check-cts top-check-final top-route top-final top-views top-write-views top-picture top-write-picture tile-place-views tile-cts-views test

# The hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode,
# in build/handoff (below)
.PHONY: all
all: handoff

# Tile
tile-synth:
	$(call orfs,bcu_tile) synth

tile-floorplan:
	$(call orfs,bcu_tile) floorplan

tile-place:
	$(call orfs,bcu_tile) place
	$(MAKE) --no-print-directory tile-check

tile-check:
	$(call check,bcu_tile,3_place.odb,func)
	$(call check,bcu_tile,3_place.odb,shift)

tile-early:
	signoff run signoff/bcu_tile.toml --early $(call results,bcu_tile)/3_place.odb --out build/flowcheck/early_tile

tile-cts: tile-place
	$(call orfs,bcu_tile) cts
	$(call check,bcu_tile,4_cts.odb,func)
	$(call check,bcu_tile,4_cts.odb,shift)

# Global and detailed routing with the flow's antenna and hold repair, then the ECO stage on the routed tile
tile-route: tile-cts
	$(call orfs,bcu_tile) $(call results,bcu_tile)/5_3_fillcell.odb
	$(MAKE) --no-print-directory $(call results,bcu_tile)/5_route.odb

$(call results,bcu_tile)/5_route.odb: $(call results,bcu_tile)/5_3_fillcell.odb
	$(call eco,bcu_tile)

tile-final: tile-route
	$(call orfs,bcu_tile) finish
	CHECK_SPEF=$(call results,bcu_tile)/6_final.spef $(call check,bcu_tile,6_final.odb,func)
	CHECK_SPEF=$(call results,bcu_tile)/6_final.spef $(call check,bcu_tile,6_final.odb,shift)

# One session a corner, since with both loaded the fast view gets the slow clock-to-output
view = $(call orfs,$(1)) CORNERS=$(2) VIEWS_DIR=$(call results,$(1)) VIEWS_SDC=$(CURDIR)/flow/$(1)/$(1).sdc run \
	RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(2)
tile_view = $(call view,bcu_tile,$(1))

tile-views: tile-final
	$(MAKE) --no-print-directory tile-write-views

# The views of the tile's final database as it stands, without its stages
tile-write-views:
	$(call tile_view,slow)
	$(call tile_view,fast)
	$(call tile_view,typical)
	mkdir -p $(BUILD)/views
	cp $(call results,bcu_tile)/bcu_tile_slow.lib $(BUILD)/views/bcu_tile_ss.lib
	cp $(call results,bcu_tile)/bcu_tile_fast.lib $(BUILD)/views/bcu_tile_ff.lib
	cp $(call results,bcu_tile)/bcu_tile_typical.lib $(BUILD)/views/bcu_tile_tt.lib
	cp $(call results,bcu_tile)/bcu_tile.lef $(BUILD)/views/bcu_tile.lef
	cp $(call results,bcu_tile)/6_final.v $(BUILD)/views/bcu_tile.v
	cp $(call results,bcu_tile)/6_final.spef $(BUILD)/views/bcu_tile.spef
	cp $(call results,bcu_tile)/6_final.sdc $(BUILD)/views/bcu_tile.sdc
	cp $(call results,bcu_tile)/6_final.gds $(BUILD)/views/bcu_tile.gds

# Layout picture of the routed tile: cell outlines and the M4 and M5 wires
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
tile_lefs := $(ASAP7_LEF)/asap7_tech_1x_201209.lef:$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef:$(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

tile-picture: tile-final
	klayout -zz -r flow/common/picture.py -rd def=$(call results,bcu_tile)/6_final.def -rd lefs=$(tile_lefs) \
		-rd layers=OUTLINE:M4:M5 -rd pin_um=0.3 -rd width=900 -rd height=600 -rd png=$(BUILD)/bcu_tile/bcu_tile_route.png

# Estimated views of the placed tile (tile-place-views) or of its tree step (tile-cts-views), so that the top
# can start before the tile is routed. They come from views.tcl, as the final views do, since the flow's own
# abstract step reads the stage's SDC with the clocks' driving cell.
estimated_views = for corner in slow fast typical; do \
		VIEWS_STAGE=$(1) $(call view,bcu_tile,$$corner) || exit 1; \
	done; \
	mkdir -p $(BUILD)/views; \
	cp $(call results,bcu_tile)/bcu_tile_slow.lib $(BUILD)/views/bcu_tile_ss.lib; \
	cp $(call results,bcu_tile)/bcu_tile_fast.lib $(BUILD)/views/bcu_tile_ff.lib; \
	cp $(call results,bcu_tile)/bcu_tile_typical.lib $(BUILD)/views/bcu_tile_tt.lib; \
	cp $(call results,bcu_tile)/bcu_tile.lef $(BUILD)/views/bcu_tile.lef

tile-place-views:
	$(call estimated_views,3_place)

tile-cts-views:
	$(call estimated_views,4_cts)

# Top
top-synth:
	$(call orfs,bcu_top) synth

top-floorplan:
	$(call orfs,bcu_top) floorplan

top-place:
	$(call orfs,bcu_top) place
	$(MAKE) --no-print-directory top-check

top-check:
	$(call check,bcu_top,3_place.odb,func)
	$(call check,bcu_top,3_place.odb,shift)

top-cts: top-place
	$(call orfs,bcu_top) cts
	$(MAKE) --no-print-directory top-check-cts

top-check-cts:
	$(call check,bcu_top,4_cts.odb,func)
	$(call check,bcu_top,4_cts.odb,shift)

# The top's own global routing stage, then the flow's detailed routing with its antenna repair, and the ECO
# stage on the routed top
top-route: top-cts
	$(MAKE) --no-print-directory $(call results,bcu_top)/5_1_grt.odb
	$(call orfs,bcu_top) $(call results,bcu_top)/5_3_fillcell.odb
	$(MAKE) --no-print-directory $(call results,bcu_top)/5_route.odb

$(call results,bcu_top)/5_1_grt.odb: $(call results,bcu_top)/4_cts.odb
	$(call orfs,bcu_top) run RUN_SCRIPT=$(CURDIR)/flow/bcu_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# The top's ECO rounds on the routed top, each timed on the extraction of the database before it. The first
# round, in the flow's own mode (which times the shift paths' hold beside the functional paths), brings the
# tile's abstract up to its final LEF and copies slow clock leaves before its incremental global routing
# (eco_pre_grt.tcl), and lines up the clock groups, splits slow and long wires (eco_split.tcl) and repairs slew,
# capacitance, setup and hold. Its margins and the doubled resistance per um for the nets that it makes or
# changes at SS are those that the layouts of the RTL before the ring entry change reached one round at a
# time (runs/bcu_top-route-6.rst to runs/bcu_top-route-10.rst); those rounds' own edits are kept in
# flow/bcu_top/eco_5a58a1d. The shift round then times the resets' removal, which only the shift mode times.
$(call results,bcu_top)/5_4_eco_flow.odb: $(call results,bcu_top)/5_3_fillcell.odb
	export ECO_PRE_GRT_TCL=$(CURDIR)/flow/bcu_top/eco_pre_grt.tcl ECO_CLOCK_BALANCE=1; \
	$(call eco,bcu_top,flow,5_3_fillcell,5_4_eco_flow,repair_design,flow/bcu_top/eco_split.tcl,ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=8 SLEW_MARGIN=10 ECO_WIRE_SPLIT_DELAY=35 ECO_SIGNAL_WIRE_RC='slow 4.78448e-02 1.87271e-01')

# The second round, in the flow's mode on the first round's routed database, changes no clock net. The first
# round repaired hold to +8.0 ps on its estimates, but its clock balance and clock-pin slew copies rebuilt
# clock leaves whose routed wires then made the capture clocks later than estimated: hold read -21.0 ps at FF
# and -11.8 ps at SS on its extraction (output_pipeline.beat from the tiles' result outputs, on leaves behind
# new clock_rebalance buffers), and four pins behind its slew splits stood 4 to 48 ps over the 320 ps slew
# limit at SS (runs/make_signoff-3.rst). Here every clock net keeps its extracted wires, the slew and wire
# splits run again on the routed wires, and the hold margin is 12 ps.
$(call results,bcu_top)/5_4_eco_hold.odb: $(call results,bcu_top)/5_4_eco_flow.odb
	$(call eco,bcu_top,flow,5_4_eco_flow,5_4_eco_hold,repair_design,flow/bcu_top/eco_split.tcl,ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=12 SLEW_MARGIN=10 ECO_WIRE_SPLIT_DELAY=35 ECO_SIGNAL_WIRE_RC='slow 4.78448e-02 1.87271e-01')

$(call results,bcu_top)/5_4_eco_shift.odb: $(call results,bcu_top)/5_4_eco_hold.odb
	$(call eco,bcu_top,shift,5_4_eco_hold,5_4_eco_shift)

# The tile instances then take a master read from the tile's final LEF, in place of the estimated one that
# the first round brought up to it (tile_master.tcl), for sign-off's macros check.
# Last, the drivers of the pins still within 2% of the slew limit on the routed wires take their SLVT flavour,
# which keeps the wires (slew_vt.tcl)
$(call results,bcu_top)/5_route.odb: $(call results,bcu_top)/5_4_eco_shift.odb
	$(call orfs,bcu_top) TILE_MASTER_INPUT=5_4_eco_shift run RUN_SCRIPT=$(CURDIR)/flow/bcu_top/tile_master.tcl \
		RUN_LOG_NAME_STEM=5_5_tile_master
	$(call orfs,bcu_top) ECO_INPUT=5_route run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
		RUN_LOG_NAME_STEM=5_6_extract
	SIGNOFF_MODE=flow $(call orfs,bcu_top) ECO_SDC=$(CURDIR)/flow/bcu_top/bcu_top.sdc run \
		RUN_SCRIPT=$(CURDIR)/flow/bcu_top/slew_vt.tcl RUN_LOG_NAME_STEM=5_6_slew_vt

top-final: top-route
	$(call orfs,bcu_top) finish
	$(MAKE) --no-print-directory top-check-final

top-check-final:
	CHECK_SPEF=$(call results,bcu_top)/6_final.spef $(call check,bcu_top,6_final.odb,func)
	CHECK_SPEF=$(call results,bcu_top)/6_final.spef $(call check,bcu_top,6_final.odb,shift)

# Layout picture of the routed top: tile and SRAM outlines with their names, the spine with its edge stages
# (the fences' widths, TOP_INPUT_FENCE and TOP_OUTPUT_FENCE), the pins and the clock trunk's wires
top-picture: top-final
	$(MAKE) --no-print-directory top-write-picture

# The picture of the top's final DEF as it stands, without its stages
top-write-picture:
	klayout -zz -r flow/common/picture.py -rd def=$(call results,bcu_top)/6_final.def \
		-rd lefs=$(tile_lefs):$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef:$(BUILD)/views/bcu_tile.lef \
		-rd layers=OUTLINE -rd trunk=clk_trunk:ring_clk_trunk -rd stages=30:50 \
		-rd width=1200 -rd height=300 -rd png=$(BUILD)/bcu_top/bcu_top_route.png

# Hand-off views of the top, one session a corner, in build/views/top
top-views: top-final
	$(MAKE) --no-print-directory top-write-views

# The views of the top's final database as it stands, without its stages
top-write-views:
	$(call view,bcu_top,slow)
	$(call view,bcu_top,fast)
	$(call view,bcu_top,typical)
	mkdir -p $(BUILD)/views/top
	cp $(call results,bcu_top)/bcu_top_slow.lib $(BUILD)/views/top/bcu_top_ss.lib
	cp $(call results,bcu_top)/bcu_top_fast.lib $(BUILD)/views/top/bcu_top_ff.lib
	cp $(call results,bcu_top)/bcu_top_typical.lib $(BUILD)/views/top/bcu_top_tt.lib
	cp $(call results,bcu_top)/bcu_top.lef $(BUILD)/views/top/bcu_top.lef
	cp $(call results,bcu_top)/6_final.v $(BUILD)/views/top/bcu_top.v
	cp $(call results,bcu_top)/6_final.spef $(BUILD)/views/top/bcu_top.spef
	cp $(call results,bcu_top)/6_final.sdc $(BUILD)/views/top/bcu_top.sdc
	cp $(call results,bcu_top)/6_final.gds $(BUILD)/views/top/bcu_top.gds

# The SDC of one mode of a routed level, as sign-off reads it, with the port budgets worked out (mode_sdc.tcl)
mode_sdc = HANDOFF_MODE=$(2) $(call orfs,$(1)) CORNERS=slow VIEWS_DIR=$(call results,$(1)) \
	VIEWS_SDC=$(CURDIR)/flow/$(1)/$(1).sdc run RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl \
	RUN_LOG_NAME_STEM=mode_sdc_$(2)

# The hand-off: both levels' views and the SDC of each mode, with a manifest for each level, in build/handoff.
# handoff-write copies what the final databases and their views hold now, without running their stages.
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= make handoff-write on the build of commit $(shell git rev-parse --short HEAD 2>/dev/null)
.PHONY: handoff handoff-write
handoff: tile-views top-views
	$(MAKE) --no-print-directory handoff-write

handoff-write:
	$(call mode_sdc,bcu_tile,func)
	$(call mode_sdc,bcu_tile,shift)
	$(call mode_sdc,bcu_top,func)
	$(call mode_sdc,bcu_top,shift)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/bcu_tile $(HANDOFF)/bcu_top
	cd $(BUILD)/views && cp bcu_tile_ss.lib bcu_tile_tt.lib bcu_tile_ff.lib bcu_tile.lef bcu_tile.v bcu_tile.spef \
		bcu_tile.gds $(HANDOFF)/bcu_tile/
	cd $(BUILD)/views/top && cp bcu_top_ss.lib bcu_top_tt.lib bcu_top_ff.lib bcu_top.lef bcu_top.v bcu_top.spef \
		bcu_top.gds $(HANDOFF)/bcu_top/
	cp $(call results,bcu_tile)/bcu_tile_func.sdc $(call results,bcu_tile)/bcu_tile_shift.sdc $(HANDOFF)/bcu_tile/
	cp $(call results,bcu_top)/bcu_top_func.sdc $(call results,bcu_top)/bcu_top_shift.sdc $(HANDOFF)/bcu_top/
	python3 scripts/manifest.py $(HANDOFF)/bcu_tile bcu_tile --run '$(HANDOFF_RUN)'
	python3 scripts/manifest.py $(HANDOFF)/bcu_top bcu_top --run '$(HANDOFF_RUN)'

# Any stage target of the flow itself, such as tile-orfs-clean_place or top-orfs-do-3_5_place_dp
tile-orfs-%:
	$(call orfs,bcu_tile) $*

top-orfs-%:
	$(call orfs,bcu_top) $*

# The test command of CI
test:
	bash scripts/test.sh

# Own sign-off checks, flat timing and the whole sign-off run
include flow/checks/checks.mk
