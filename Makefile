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
