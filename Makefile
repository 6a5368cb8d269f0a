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

# A level's checks, in one mode, by the flow's own environment
check = SIGNOFF_MODE=$(3) CHECK_DESIGN=$(call results,$(1))/$(2) CHECK_TREE=$(if $(filter 3_%,$(2)),0,1) \
	$(call orfs,$(1)) run \
	RUN_SCRIPT=$(CURDIR)/flow/$(1)/check.tcl RUN_LOG_NAME_STEM=check_$(basename $(2))_$(3)

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early tile-cts tile-route tile-final tile-views
.PHONY: top-synth top-floorplan top-place top-check tile-place-views test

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

tile-route: tile-cts
	$(call orfs,bcu_tile) route

tile-final: tile-route
	$(call orfs,bcu_tile) finish

# One session a corner, since with both loaded the fast view gets the slow clock-to-output
tile-views: tile-final
	mkdir -p $(BUILD)/views
	$(call orfs,bcu_tile) CORNERS=slow generate_abstract
	cp $(call results,bcu_tile)/bcu_tile_slow.lib $(BUILD)/views/bcu_tile_ss.lib
	$(call orfs,bcu_tile) CORNERS=fast generate_abstract
	cp $(call results,bcu_tile)/bcu_tile_fast.lib $(BUILD)/views/bcu_tile_ff.lib
	$(call orfs,bcu_tile) CORNERS=typical generate_abstract
	cp $(call results,bcu_tile)/bcu_tile_typical.lib $(BUILD)/views/bcu_tile_tt.lib
	cp $(call results,bcu_tile)/bcu_tile.lef $(BUILD)/views/bcu_tile.lef

# Estimated views from the placed tile, so that the top can be synthesized and placed before the tile is routed
tile-place-views:
	mkdir -p $(BUILD)/views
	$(call orfs,bcu_tile) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	cp $(call results,bcu_tile)/bcu_tile_slow.lib $(BUILD)/views/bcu_tile_ss.lib
	$(call orfs,bcu_tile) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract
	cp $(call results,bcu_tile)/bcu_tile_fast.lib $(BUILD)/views/bcu_tile_ff.lib
	$(call orfs,bcu_tile) ABSTRACT_SOURCE=3_place CORNERS=typical do-generate_abstract
	cp $(call results,bcu_tile)/bcu_tile_typical.lib $(BUILD)/views/bcu_tile_tt.lib
	cp $(call results,bcu_tile)/bcu_tile.lef $(BUILD)/views/bcu_tile.lef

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

# Any stage target of the flow itself, such as tile-orfs-clean_place or top-orfs-do-3_5_place_dp
tile-orfs-%:
	$(call orfs,bcu_tile) $*

top-orfs-%:
	$(call orfs,bcu_top) $*

# The test command of CI
test:
	bash scripts/test.sh
