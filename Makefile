BLOCK ?= salmon_pal
THREADS ?= 8
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
COLUMNS ?= $(shell sed -n 's/^ *parameter int COLUMNS *= *\([0-9]*\).*/\1/p' rtl/$(BLOCK).sv | head -n 1)

BLOCK_DIR := build/$(BLOCK)
TECH_DIR := build/tech
TECH_SETUP := $(TECH_DIR)/setup.tcl
STAMPS := $(BLOCK_DIR)/stamps
LOGS := $(BLOCK_DIR)/logs
FLOORPLAN_CHECK ?= scripts/check_floorplan.tcl

export BLOCK BLOCK_DIR TECH_SETUP THREADS
export TMPDIR := /tmp

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Placement, the tree, routing and the repairs give the same result again
# only at the same thread count, so each stage runs at the count that built
# the present database. THREADS serves synthesis and the CI stages.
PLACE_THREADS ?= 5
CTS_THREADS ?= 6
GRT_THREADS ?= 8
ROUTE_THREADS ?= 10
ECO_THREADS ?= 12
FINISH_THREADS ?= 12
SIGNOFF_JOBS ?= 10
CHECK_THREADS ?= 4
openroad_at = THREADS=$(1) openroad -no_splash -threads $(1) -exit
OPENROAD = $(call openroad_at,$(THREADS))

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON))
CONSTRAINTS = constraints/common.tcl constraints/func.sdc constraints/shift.sdc
KIT_FILES = $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(PLATFORM_DIR)/openRoad/tapcell.tcl $(wildcard $(PLATFORM_DIR)/lef/*.lef $(PLATFORM_DIR)/lib/NLDM/*.lib*)

# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp holds their hashes and the tool version, and is rewritten only
# when that text changes.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan gplace place cts grt route eco eco2 eco3 eco4 finish handoff signoff metal signoff-metal pictures traffic ci-flow cases test test-sim test-flow test-make tech FORCE

all: place

# TECHNOLOGY SET-UP
tech: $(TECH_SETUP)

$(STAMPS)/tech: FORCE
	$(call stamp,flow/tech/generate.tcl flow/$(BLOCK)/setup.tcl $(KIT_FILES),echo 'puts [info patchlevel]' | tclsh)

$(TECH_SETUP): $(STAMPS)/tech
	tclsh flow/tech/generate.tcl $(PLATFORM_DIR) $(TECH_DIR) flow/$(BLOCK)/setup.tcl

# SYNTHESIS
synth: $(BLOCK_DIR)/1_synth.v

$(STAMPS)/synth: $(TECH_SETUP) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/lib/synth.tcl flow/$(BLOCK)/setup.tcl $(TECH_SETUP),yosys -V)

$(BLOCK_DIR)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" yosys -q -c flow/lib/synth.tcl -l $(LOGS)/1_synth.log
	@cat $(BLOCK_DIR)/1_synth.cells.txt

# FLOORPLAN
floorplan: $(BLOCK_DIR)/2_floorplan.odb

FLOORPLAN_INPUTS = $(BLOCK_DIR)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/lib/common.tcl \
  $(wildcard flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl flow/$(BLOCK)/units.tcl) flow/$(BLOCK)/setup.tcl \
  $(TECH_SETUP) $(TECH_DIR)/rc.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(CONSTRAINTS)

$(STAMPS)/floorplan: $(BLOCK_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),openroad -version)

$(BLOCK_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(call openroad_at,$(PLACE_THREADS)) flow/lib/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# PLACEMENT
place: $(BLOCK_DIR)/3_place.odb

PLACE_INPUTS = $(BLOCK_DIR)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/spares.tcl flow/lib/common.tcl \
  $(wildcard flow/$(BLOCK)/place.tcl flow/$(BLOCK)/spares.tcl) flow/$(BLOCK)/setup.tcl scripts/layout_image.py \
  $(TECH_SETUP) $(TECH_DIR)/rc.tcl $(CONSTRAINTS)

$(STAMPS)/place: $(BLOCK_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),openroad -version)

$(BLOCK_DIR)/3_place.odb: $(STAMPS)/place
	@mkdir -p $(LOGS)
	$(call openroad_at,$(PLACE_THREADS)) flow/lib/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# CLOCK TREE
cts: $(BLOCK_DIR)/4_cts.odb

CTS_INPUTS = $(BLOCK_DIR)/3_place.odb flow/lib/cts.tcl flow/lib/common.tcl flow/$(BLOCK)/clock.tcl \
  flow/$(BLOCK)/setup.tcl $(TECH_SETUP) $(TECH_DIR)/rc.tcl $(CONSTRAINTS)

$(STAMPS)/cts: $(BLOCK_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),openroad -version)

$(BLOCK_DIR)/4_cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(call openroad_at,$(CTS_THREADS)) flow/lib/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# GLOBAL ROUTING
grt: $(BLOCK_DIR)/5_1_grt.odb

GRT_INPUTS = $(BLOCK_DIR)/4_cts.odb flow/lib/grt.tcl flow/lib/common.tcl flow/lib/net_estimate.tcl flow/$(BLOCK)/clock.tcl \
  flow/$(BLOCK)/setup.tcl $(TECH_SETUP) $(TECH_DIR)/rc.tcl $(CONSTRAINTS)

$(STAMPS)/grt: $(BLOCK_DIR)/4_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS),openroad -version)

$(BLOCK_DIR)/5_1_grt.odb: $(STAMPS)/grt
	@mkdir -p $(LOGS)
	$(call openroad_at,$(GRT_THREADS)) flow/lib/grt.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# DETAILED ROUTING
route: $(BLOCK_DIR)/5_route.odb

ROUTE_INPUTS = $(BLOCK_DIR)/5_1_grt.odb flow/lib/route.tcl flow/lib/common.tcl flow/$(BLOCK)/clock.tcl \
  flow/$(BLOCK)/setup.tcl $(TECH_SETUP)

ROUTE_ITERATIONS ?= 30
export ROUTE_ITERATIONS

$(STAMPS)/route: $(BLOCK_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),openroad -version; echo route_iterations $(ROUTE_ITERATIONS))

$(BLOCK_DIR)/5_route.odb: $(STAMPS)/route
	@mkdir -p $(LOGS)
	$(call openroad_at,$(ROUTE_THREADS)) flow/lib/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# ECO ON THE ROUTED DATABASE
eco: $(BLOCK_DIR)/5_3_eco.odb

ECO_INPUTS = $(BLOCK_DIR)/5_route.odb flow/lib/eco.tcl flow/lib/common.tcl flow/$(BLOCK)/clock.tcl \
  flow/$(BLOCK)/setup.tcl $(TECH_SETUP) $(TECH_DIR)/rc.tcl $(CONSTRAINTS)

ECO_REPAIR ?= 1
ECO_ROUTE_ITERATIONS ?= 30
export ECO_REPAIR ECO_ROUTE_ITERATIONS

$(STAMPS)/eco: $(BLOCK_DIR)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS),openroad -version; echo eco_repair $(ECO_REPAIR); echo eco_route_iterations $(ECO_ROUTE_ITERATIONS))

$(BLOCK_DIR)/5_3_eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS)
	$(call openroad_at,$(ECO_THREADS)) flow/lib/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

# SECOND ECO ROUND
# Round 1's extraction decides whether round 2 repairs anything.
eco2: $(BLOCK_DIR)/5_4_eco.odb

ECO2_INPUTS = $(BLOCK_DIR)/5_3_eco.odb $(BLOCK_DIR)/5_3_eco_after.spef flow/lib/eco.tcl flow/lib/common.tcl \
  flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/setup.tcl $(TECH_SETUP) $(TECH_DIR)/rc.tcl $(CONSTRAINTS)

$(STAMPS)/eco2: $(BLOCK_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(ECO2_INPUTS),openroad -version; echo eco_repair $(ECO_REPAIR); echo eco_route_iterations $(ECO_ROUTE_ITERATIONS))

$(BLOCK_DIR)/5_4_eco.odb: $(STAMPS)/eco2
	@mkdir -p $(LOGS)
	ECO_ROUND=2 $(call openroad_at,$(ECO_THREADS)) flow/lib/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log

# THIRD ECO ROUND, SHIFT MODE
eco3: $(BLOCK_DIR)/5_5_eco.odb

ECO3_INPUTS = $(BLOCK_DIR)/5_4_eco.odb $(BLOCK_DIR)/5_4_eco_after.spef flow/lib/eco.tcl flow/lib/common.tcl \
  flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/setup.tcl $(TECH_SETUP) $(TECH_DIR)/rc.tcl $(CONSTRAINTS)

$(STAMPS)/eco3: $(BLOCK_DIR)/5_4_eco.odb FORCE
	$(call stamp,$(ECO3_INPUTS),openroad -version; echo eco_repair $(ECO_REPAIR); echo eco_route_iterations $(ECO_ROUTE_ITERATIONS))

$(BLOCK_DIR)/5_5_eco.odb: $(STAMPS)/eco3
	@mkdir -p $(LOGS)
	ECO_ROUND=3 $(call openroad_at,$(ECO_THREADS)) flow/lib/eco.tcl 2>&1 | tee $(LOGS)/5_5_eco.log

# FOURTH ECO ROUND, LATE PORT REGISTERS AND CHAIN ENDS
# It writes the final scan order to scan_chains_final.txt, and leaves the
# placement's scan_chains.txt as placement wrote it.
eco4: $(BLOCK_DIR)/5_6_eco.odb

ECO4_INPUTS = $(BLOCK_DIR)/5_5_eco.odb $(BLOCK_DIR)/5_5_eco_after.spef $(BLOCK_DIR)/scan_chains.txt flow/lib/eco_ports.tcl \
  flow/lib/common.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/setup.tcl $(TECH_SETUP) $(TECH_DIR)/rc.tcl $(CONSTRAINTS)

$(STAMPS)/eco4: $(BLOCK_DIR)/5_5_eco.odb FORCE
	$(call stamp,$(ECO4_INPUTS),openroad -version)

$(BLOCK_DIR)/5_6_eco.odb: $(STAMPS)/eco4
	@mkdir -p $(LOGS)
	$(call openroad_at,$(ECO_THREADS)) flow/lib/eco_ports.tcl 2>&1 | tee $(LOGS)/5_6_eco.log

# FINAL DATABASE, GDS AND HAND-OFF VIEWS
finish: $(BLOCK_DIR)/6_final.gds

FINISH_INPUTS = $(BLOCK_DIR)/5_6_eco.odb flow/lib/finish.tcl flow/lib/gds.tcl flow/lib/common.tcl \
  flow/$(BLOCK)/setup.tcl $(TECH_SETUP) $(CONSTRAINTS)

$(STAMPS)/finish: $(BLOCK_DIR)/5_6_eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS),openroad -version)

$(BLOCK_DIR)/6_final.gds: $(STAMPS)/finish
	@mkdir -p $(LOGS)
	$(call openroad_at,$(FINISH_THREADS)) flow/lib/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log

# HAND-OFF VIEWS
# The finish stage's views under the block's name in one folder, read back
# as a top reads them. The target fails when the read-back does.
HANDOFF_DIR := $(BLOCK_DIR)/handoff
HANDOFF_VIEWS = $(BLOCK_DIR)/6_final.gds $(BLOCK_DIR)/6_final.v $(BLOCK_DIR)/6_final.spef $(BLOCK_DIR)/$(BLOCK).lef \
  $(foreach corner,SS TT FF,$(BLOCK_DIR)/$(BLOCK)_$(corner).lib) $(foreach mode,func shift,$(BLOCK_DIR)/$(BLOCK)_$(mode).sdc) \
  $(BLOCK_DIR)/scan_chains_final.txt
HANDOFF_INPUTS = $(HANDOFF_VIEWS) $(wildcard scripts/handoff_readback*) $(TECH_SETUP)

handoff: $(HANDOFF_DIR)/readback.rpt

$(STAMPS)/handoff: $(BLOCK_DIR)/6_final.gds FORCE
	$(call stamp,$(HANDOFF_INPUTS),openroad -version; sta -version)

$(HANDOFF_DIR)/readback.rpt: $(STAMPS)/handoff
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	cp $(BLOCK_DIR)/6_final.gds $(HANDOFF_DIR)/$(BLOCK).gds
	cp $(BLOCK_DIR)/6_final.v $(HANDOFF_DIR)/$(BLOCK).v
	cp $(BLOCK_DIR)/6_final.spef $(HANDOFF_DIR)/$(BLOCK).spef
	cp $(filter-out $(BLOCK_DIR)/6_final.% $(BLOCK_DIR)/scan_chains_final.txt,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	cp $(BLOCK_DIR)/scan_chains_final.txt $(HANDOFF_DIR)/scan_chains.txt
	THREADS=$(CHECK_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) tclsh scripts/handoff_readback.tcl 2>&1 | tee $(LOGS)/handoff_readback.log

# SIGN-OFF
# Every step runs even when one before it failed, and each failure is noted
# in a file that the last line reads. The steps stay on lines of their own,
# since make -n runs every line that calls $(MAKE).
SIGNOFF_COMMAND ?= signoff
SIGNOFF_FAILED := $(LOGS)/signoff_failed.txt

signoff: $(BLOCK_DIR)/6_final.gds
	@mkdir -p $(LOGS)
	@rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF_COMMAND) run signoff/$(BLOCK).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(BLOCK) 2>&1 | tee $(LOGS)/signoff.log \
	  || echo "sign-off run" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff || echo "hand-off read-back" >> $(SIGNOFF_FAILED)
	THREADS=$(CHECK_THREADS) scripts/own_checks.sh 2>&1 | tee $(LOGS)/own_checks.log \
	  || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; fi

# METAL-ONLY CHANGE
# A change that takes spare cells of the release's base, in its own build
# folder, and its sign-off against the release's final database.
METAL_DIR := build/$(BLOCK)_metal
METAL_INPUTS = $(BLOCK_DIR)/6_final.odb flow/lib/eco_metal.tcl flow/lib/gds.tcl flow/lib/spares.tcl flow/lib/common.tcl \
  flow/$(BLOCK)/metal_change.tcl flow/$(BLOCK)/spares.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/setup.tcl \
  $(TECH_SETUP) $(TECH_DIR)/rc.tcl $(CONSTRAINTS)

metal: $(METAL_DIR)/6_final.gds

$(METAL_DIR)/stamps/metal: $(BLOCK_DIR)/6_final.gds FORCE
	$(call stamp,$(METAL_INPUTS),openroad -version)

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/stamps/metal
	@mkdir -p $(METAL_DIR)/logs
	METAL_DIR=$(METAL_DIR) $(call openroad_at,$(ROUTE_THREADS)) flow/lib/eco_metal.tcl 2>&1 | tee $(METAL_DIR)/logs/metal.log

# Its figures go to runs/signoff.csv under the configuration's own name, apart
# from the release's, as the record check wants a row for each configuration.
METAL_FAILED := $(METAL_DIR)/logs/signoff_failed.txt

signoff-metal: $(METAL_DIR)/6_final.gds
	@mkdir -p $(METAL_DIR)/logs
	@rm -f $(METAL_FAILED)
	$(SIGNOFF_COMMAND) run signoff/$(BLOCK)_metal.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(BLOCK)_metal 2>&1 \
	  | tee $(METAL_DIR)/logs/signoff.log || echo "sign-off run" >> $(METAL_FAILED)
	STAGE_DB=$(METAL_DIR)/6_final.odb SPARES_USED=$(METAL_DIR)/spares_used.txt \
	  $(call openroad_at,$(CHECK_THREADS)) scripts/check_spares.tcl 2>&1 | tee $(METAL_DIR)/logs/check_spares.log \
	  || echo "spare check" >> $(METAL_FAILED)
	@if [ -e $(METAL_FAILED) ]; then echo "signoff-metal: failed: $$(paste -sd, $(METAL_FAILED))"; exit 1; fi

# PICTURES
# Drawn from the databases that the build holds, so no stage runs for them.
LAYOUT_IMAGE = openroad -python -no_splash -exit scripts/layout_image.py
PICTURE_DIR ?= $(BLOCK_DIR)/reports

pictures:
	@mkdir -p $(PICTURE_DIR)
	$(LAYOUT_IMAGE) --blockages --engine-field $(BLOCK_DIR)/3_place.odb $(PICTURE_DIR)/3_place.png
	$(LAYOUT_IMAGE) --clock-tree --engine-field $(BLOCK_DIR)/6_final.odb $(PICTURE_DIR)/6_final.png

# GLOBAL PLACEMENT ALONE, FOR CI
gplace: $(BLOCK_DIR)/3_1_gplace.odb

$(BLOCK_DIR)/3_1_gplace.odb: $(STAMPS)/place
	@mkdir -p $(LOGS)
	PLACE_GLOBAL_ONLY=1 $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(LOGS)/3_1_gplace.log

# INTERFACE TRAFFIC
# Placed length of the nets between the units and the macro groups.
traffic:
	STAGE_DB=$(BLOCK_DIR)/3_place.odb $(call openroad_at,$(CHECK_THREADS)) scripts/interface_traffic.tcl 2>&1 | tee $(LOGS)/interface_traffic.log

# CHECKS
ci-flow: $(BLOCK_DIR)/3_1_gplace.odb
	STAGE_DB=$(BLOCK_DIR)/3_1_gplace.odb $(OPENROAD) flow/lib/check.tcl 2>&1 | tee $(LOGS)/check_gplace.log

cases:
	python3 model/make_cases.py --columns $(COLUMNS) --out tests/cases

# The simulation half and the flow half share no file, so they run side by
# side, each one's output printed whole when it ends. TEST_JOBS for the
# simulation half and CI's THREADS of 8 for the flow fill 15 cores.
TEST_JOBS ?= 7

test:
	$(MAKE) --no-print-directory --output-sync=target -j2 test-sim test-flow

test-sim:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,mutants,coverage -j $(TEST_JOBS) --out build/ci/bench
	THREADS=$(TEST_JOBS) WORK_DIR=build/ci/memory_plan scripts/memory_plan_check.sh
	THREADS=$(TEST_JOBS) WORK_DIR=build/ci/chain_timing scripts/chain_timing.sh --columns 14

test-make:
	scripts/make_status_check.sh

test-flow:
	$(MAKE) ci-flow
	signoff run signoff/$(BLOCK).toml --early $(BLOCK_DIR)/3_1_gplace.odb --out build/ci/early
	STAGE_DB=$(BLOCK_DIR)/3_1_gplace.odb $(OPENROAD) $(FLOORPLAN_CHECK) 2>&1 | tee $(LOGS)/check_floorplan.log
	STAGE_DB=$(BLOCK_DIR)/3_1_gplace.odb $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log
	STAGE_DB=$(BLOCK_DIR)/3_1_gplace.odb $(OPENROAD) scripts/check_spares_fault.tcl 2>&1 | tee $(LOGS)/check_spares_fault.log

FORCE:
