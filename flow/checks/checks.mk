# Own sign-off checks, and the whole sign-off run

CHECKS = $(BUILD)/checks
CHECK_CORES := 4

# Final databases by default; a stage's database can be named instead, such as
# make final-check-tile TILE_DATABASE=build/bcu_tile/results/asap7/bcu_tile/base/4_cts.odb
TILE_DATABASE ?= $(call results,bcu_tile)/6_final.odb
TOP_DATABASE ?= $(call results,bcu_top)/6_final.odb

# Netlist and SPEF of each level for flat timing, as a path without the extension
TILE_NETLIST ?= $(call results,bcu_tile)/6_final
TOP_NETLIST ?= $(call results,bcu_top)/6_final

# A level's environment from the flow, with the work folder under build/checks
check_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CHECKS)/$(2) \
	NUM_CORES=$(CHECK_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: final-check-tile final-check-top hold-classes flat-timing signoff signoff-build
.PHONY: signoff-tile signoff-top signoff-floorplan-tile signoff-floorplan-top signoff-four-state signoff-scan-shift
.PHONY: signoff-mutant-proof signoff-tile-mutant-proof signoff-continue

final-check-tile:
	CHECK_DESIGN=$(abspath $(TILE_DATABASE)) CHECK_REPORT=$(CHECKS)/bcu_tile/final_check.txt \
		$(call check_flow,bcu_tile,bcu_tile) run \
		RUN_SCRIPT=$(CURDIR)/flow/checks/final_check.tcl RUN_LOG_NAME_STEM=final_check

final-check-top:
	CHECK_DESIGN=$(abspath $(TOP_DATABASE)) CHECK_REPORT=$(CHECKS)/bcu_top/final_check.txt \
		$(call check_flow,bcu_top,bcu_top) run \
		RUN_SCRIPT=$(CURDIR)/flow/checks/final_check.tcl RUN_LOG_NAME_STEM=final_check

# Hold buffers of the top's tree step by the class of their endpoints
hold-classes:
	CHECK_DESIGN=$(abspath $(call results,bcu_top)/4_cts.odb) \
		$(call check_flow,bcu_top,bcu_top) run \
		RUN_SCRIPT=$(CURDIR)/flow/checks/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes

# The flow's run target, with sta in place of openroad, gives sta the top's libraries and platform
flat-timing:
	FLAT_TILE=$(abspath $(TILE_NETLIST)) FLAT_TOP=$(abspath $(TOP_NETLIST)) CHECK_REPORT=$(CHECKS)/flat/flat_timing.txt \
		$(call check_flow,bcu_top,flat) OPENROAD_EXE=$(shell command -v sta) run \
		RUN_SCRIPT=$(CURDIR)/flow/checks/flat_timing.tcl RUN_LOG_NAME_STEM=flat_timing

# The whole sign-off run. It starts from empty flow folders, so that nothing built earlier is signed off,
# and it runs every check even after a failure, failing at the end.
SIGNOFF_STEPS := signoff-build signoff-tile signoff-top signoff-floorplan-tile signoff-floorplan-top \
	final-check-tile final-check-top flat-timing signoff-four-state signoff-scan-shift signoff-mutant-proof \
	signoff-tile-mutant-proof

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== make signoff: $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "make signoff: $(words $(SIGNOFF_STEPS)) steps, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Both levels from empty folders, in the order in which the signed-off databases were built: the top on the
# tile's estimated views up to its detailed routing, beside the tile's own routing, and its ECO rounds on the
# routed tile's views (scripts/build_levels.sh)
signoff-build:
	$(MAKE) --no-print-directory tile-orfs-clean_all top-orfs-clean_all
	rm -rf $(BUILD)/views/bcu_tile* $(BUILD)/build_levels
	bash scripts/build_levels.sh

# The same build, picked up at the first step whose output is missing, for a build that was stopped part-way.
# Its record says so, since the stages that it skips were not run again.
signoff-continue:
	@failed=""; \
	bash scripts/build_levels.sh || failed=" signoff-build"; \
	for step in $(filter-out signoff-build,$(SIGNOFF_STEPS)); do \
		echo "=== make signoff-continue: $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "make signoff-continue: $(words $(SIGNOFF_STEPS)) steps, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-tile:
	signoff run signoff/bcu_tile.toml

signoff-top:
	signoff run signoff/bcu_top.toml

signoff-floorplan-tile:
	openroad -python -exit -no_splash -threads $(CHECK_CORES) flow/checks/floorplan_check.py bcu_tile $(TILE_DATABASE) final

signoff-floorplan-top:
	openroad -python -exit -no_splash -threads $(CHECK_CORES) flow/checks/floorplan_check.py bcu_top $(TOP_DATABASE) final

signoff-four-state:
	bash scripts/four_state.sh

# The final databases are named, since by default the script takes the latest stage that it finds
signoff-scan-shift:
	bash scripts/scan_shift.sh $(TILE_DATABASE) $(TOP_DATABASE)

# Outside CI, since sby comes with the machine image and Debian has no package of it
signoff-mutant-proof:
	bash scripts/mutant_proof.sh

# The tile's surviving mutants: a kill, two reset proofs and two steps of a third (runs/mutant_proof-2.rst)
signoff-tile-mutant-proof:
	bash scripts/tile_mutant_proof.sh
