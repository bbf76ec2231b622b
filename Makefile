# Flow and checks of the alignment mark locator. Each stage runs through flow/lib/stage.sh, which redoes
# it only when the content of its inputs has changed, and saves its database under $(BUILD).
BLOCK    ?= aml
BUILD    ?= build/$(BLOCK)
THREADS  ?= 8
PYTHON   ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SIGNOFF  ?= signoff
CONFIG   := signoff/$(BLOCK).toml

DESIGN    := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['top'])")
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETUP     := flow/$(BLOCK)/setup.tcl
CLOCK     := flow/$(BLOCK)/clock.tcl
ECO       := flow/$(BLOCK)/eco.tcl
MODES     := func shift
MODE_SDCS := $(foreach mode,$(MODES),sdc/$(DESIGN)_$(mode).sdc)
FLOW_ENV  := env BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) THREADS=$(THREADS) TMPDIR=$${TMPDIR:-/tmp}
# A revision cut from another's final database names it, and its routed database comes from that cut
BASE_BLOCK_aml_b := aml
BASE_BLOCK   := $(BASE_BLOCK_$(BLOCK))
ROUTED_STAGE := $(if $(BASE_BLOCK),outline_change,detail_route)
STAGE     := flow/lib/stage.sh
OPENROAD  := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan global_place place picture model verify mutants early check_place check_faults ci clean

all: place picture

# SYNTHESIS
synth:
	$(STAGE) synth $(BUILD)/1_synth.v -- $(RTL_FILES) flow/lib/synth.tcl $(SETUP) -- \
	    $(FLOW_ENV) RTL_FILES="$(RTL_FILES)" yosys -c flow/lib/synth.tcl

# FLOORPLAN, SCAN REPLACEMENT AND POWER GRID
floorplan: synth
	$(STAGE) floorplan $(BUILD)/2_floorplan.odb -- $(BUILD)/1_synth.v flow/lib/common.tcl flow/lib/floorplan.tcl \
	    $(SETUP) flow/$(BLOCK)/floorplan.tcl sdc/$(DESIGN)_func.sdc -- $(FLOW_ENV) $(OPENROAD) flow/lib/floorplan.tcl

# PLACEMENT
global_place: floorplan
	$(STAGE) global_place $(BUILD)/3_1_global_place.odb -- $(BUILD)/2_floorplan.odb flow/lib/common.tcl \
	    flow/lib/global_place.tcl $(SETUP) sdc/$(DESIGN)_func.sdc -- $(FLOW_ENV) $(OPENROAD) flow/lib/global_place.tcl

place: global_place
	$(STAGE) detail_place $(BUILD)/3_place.odb -- $(BUILD)/3_1_global_place.odb flow/lib/common.tcl \
	    flow/lib/detail_place.tcl flow/lib/report.tcl $(SETUP) sdc/$(DESIGN)_func.sdc -- \
	    $(FLOW_ENV) $(OPENROAD) flow/lib/detail_place.tcl

picture: place
	$(STAGE) picture $(BUILD)/place.png -- $(BUILD)/reports/place_boxes.txt flow/lib/picture.py -- \
	    env BOXES=$(BUILD)/reports/place_boxes.txt PNG=$(BUILD)/place.png \
	    BAND_UM=$$(sed -n 's/.*FLW-0012.*rows, \([0-9.]*\) um/\1/p' $(BUILD)/logs/floorplan.log) \
	    $(KLAYOUT_PYTHON) flow/lib/picture.py

# VERIFICATION
model:
	$(PYTHON) model/test_aml_model.py

verify:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/verify

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/mutants

# CHECKS ON THE PLACED DESIGN
early: global_place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_1_global_place.odb

check_place: place
	$(FLOW_ENV) ODB=$(BUILD)/3_place.odb $(OPENROAD) checks/placement.tcl

check_faults: place
	checks/faults.sh $(BUILD)/3_place.odb

# CI: the README's test command
ci: model verify place early check_place check_faults

include flow/backend.mk
include flow/revision_b.mk
include flow/views.mk
include checks/checks.mk

clean:
	rm -rf $(BUILD) build/verify build/mutants build/signoff
