# Bilimbi-CHE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys

# Pin the thread count of every openroad run
THREADS ?= 4

.PHONY: all FORCE
FORCE:

include flow/tile.mk
include flow/node.mk
include model/vectors.mk

all: tile-views

# Continuous integration: function checks, the tile through placement, the node through its floorplan
CI_OUT := build/ci
SIGNOFF ?= signoff
CI_CORES ?= 6

.PHONY: ci ci-function ci-layout

ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/che_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/tile_function
	$(SIGNOFF) run signoff/che_node.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_OUT)/node_function

ci-layout: tile-place tile-views node-floorplan
	$(SIGNOFF) run signoff/che_tile.toml --early $(TILE_BUILD)/3_place.odb --out $(CI_OUT)/tile_early
	$(SIGNOFF) run signoff/che_node.toml --early $(NODE_BUILD)/2_floorplan.odb --out $(CI_OUT)/node_early
	python3 scripts/check_floorplan.py --tile $(TILE_BUILD)/3_place.odb --node $(NODE_BUILD)/2_floorplan.odb
