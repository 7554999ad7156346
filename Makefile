BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

.PHONY: all
all: tile

include flow/kit.mk
include flow/stages.mk
include flow/sanya_tile.mk
include $(wildcard flow/sanya_rs.mk)
include flow/views.mk
include flow/checks.mk
include $(sort $(wildcard flow/checks_*.mk))
