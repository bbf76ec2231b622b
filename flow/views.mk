# Hand-off views of a routed revision, from the final files in $(BUILD). views_block runs no flow stage,
# so the views of a finished build are made with: make views_block BLOCK=aml_b BUILD=build/aml_b
VIEWS     ?= build/views/$(BLOCK)
# Both revisions are the same cell, so the chip's netlist, LEF and GDS agree whichever one it takes
CELL      := $(DESIGN)
FINAL     := $(BUILD)/6_final
VIEWS_FAULTS ?= $(VIEWS)_faults
VIEWS_WORK   ?= $(VIEWS)_work
MODEL_SDC := $(VIEWS_WORK)/$(CELL)_func_model.sdc
ARRIVAL_SCRIPT := /opt/signoff/sdc.tcl

SDC_STEM  := $(DESIGN)
view_mode   = $(word 1,$(subst _, ,$1))
view_corner = $(word 2,$(subst _, ,$1))

# CORNERS
# Cell corner, SRAM corner and extraction of each view. The kit ships the SRAMs at 1.32 V only at -55 C,
# so the fast view times them at -55 C against cells at -40 C, as the flow does.
VIEW_CORNERS := slow typ fast
slow_CELLS   := slow_1p08V_125C
slow_SRAMS   := slow_1p08V_125C
slow_SPEF    := $(FINAL)_slow.spef
typ_CELLS    := typ_1p20V_25C
typ_SRAMS    := typ_1p20V_25C
typ_SPEF     := $(FINAL).spef
fast_CELLS   := fast_1p32V_m40C
fast_SRAMS   := fast_1p32V_m55C
fast_SPEF    := $(FINAL)_fast.spef

VIEW_LIBERTY := $(addprefix views_liberty_,$(VIEW_CORNERS))
VIEW_SPEF    := $(addprefix views_spef_,$(VIEW_CORNERS))
VIEW_SDC     := $(foreach mode,$(MODES),$(addprefix views_sdc_$(mode)_,$(VIEW_CORNERS)))

.PHONY: views views_block views_gds views_lef views_netlist views_pins views_model_sdc views_check views_faults \
    $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC)

# The committed pin table of the revision must equal the one just built
# BOTH REVISIONS
views: revisions
	$(MAKE) --no-print-directory views_block BLOCK=aml
	$(MAKE) --no-print-directory views_block BLOCK=aml_b

views_block: views_gds views_lef $(VIEW_LIBERTY) views_netlist $(VIEW_SPEF) $(VIEW_SDC) views_pins
	$(VIEWS_CHECK) --views $(VIEWS)
	cmp views/$(BLOCK)_pins.csv $(VIEWS)/$(CELL)_pins.csv

# LAYOUT AND ABSTRACT
views_gds:
	$(STAGE) views_gds $(VIEWS)/$(CELL).gds -- $(FINAL).gds -- cp $(FINAL).gds $(VIEWS)/$(CELL).gds

views_lef:
	$(STAGE) views_lef $(VIEWS)/$(CELL).lef -- $(FINAL).odb flow/lib/views_lef.tcl -- \
	    env ODB=$(FINAL).odb LEF=$(VIEWS)/$(CELL).lef CELL=$(CELL) $(OPENROAD) flow/lib/views_lef.tcl

# TIMING MODELS
# One openroad session for each corner, in functional mode, from the func SDC without its driving cell.
# The model SDC sources sign-off's script, so it stays out of the views. A hand-off SDC will not do: it
# updates no timing while it is read, and write_timing_model then gives 0.01 to 0.05 ns less clock-to-output.
views_model_sdc:
	$(STAGE) views_model_sdc $(MODEL_SDC) -- sdc/$(SDC_STEM)_func.sdc -- \
	    sh -c 'grep -v "^set_driving_cell " "$$0" > "$$1" && test $$(($$(wc -l < "$$0") - $$(wc -l < "$$1"))) -eq 1' \
	    sdc/$(SDC_STEM)_func.sdc $(MODEL_SDC)

$(VIEW_LIBERTY): views_liberty_%: views_model_sdc
	$(STAGE) views_liberty_$* $(VIEWS)/$(CELL)_$($*_CELLS).lib -- $(FINAL).odb $($*_SPEF) $(MODEL_SDC) \
	    flow/lib/views_liberty.tcl $(SETUP) -- \
	    $(FLOW_ENV) ODB=$(FINAL).odb SPEF=$($*_SPEF) SDC=$(MODEL_SDC) CELL=$(CELL) \
	    CELL_CORNER=$($*_CELLS) SRAM_CORNER=$($*_SRAMS) LIB=$(VIEWS)/$(CELL)_$($*_CELLS).lib \
	    $(OPENROAD) flow/lib/views_liberty.tcl

# NETLIST, PARASITICS AND CONSTRAINTS
# The netlist's only module takes the cell name of the other views
views_netlist:
	$(STAGE) views_netlist $(VIEWS)/$(CELL).v -- $(FINAL).v -- \
	    sh -c 'sed -E "0,/^module /s/^module [^ (]+/module $$2/" "$$0" > "$$1"' $(FINAL).v $(VIEWS)/$(CELL).v $(CELL)

$(VIEW_SPEF): views_spef_%:
	$(STAGE) views_spef_$* $(VIEWS)/$(CELL)_$*.spef -- $($*_SPEF) -- cp $($*_SPEF) $(VIEWS)/$(CELL)_$*.spef

# One openroad session for each mode and corner. The mode's SDC is read with the tree built, and its port
# budgets are written as plain numbers from the clock edge, so that the views need nothing from sign-off.
$(VIEW_SDC): views_sdc_%:
	$(STAGE) views_sdc_$* $(VIEWS)/$(CELL)_$*.sdc -- $(FINAL).odb $($(call view_corner,$*)_SPEF) \
	    sdc/$(SDC_STEM)_$(call view_mode,$*).sdc $(ARRIVAL_SCRIPT) flow/lib/views_sdc.tcl $(SETUP) -- \
	    $(FLOW_ENV) ODB=$(FINAL).odb SPEF=$($(call view_corner,$*)_SPEF) SDC=sdc/$(SDC_STEM)_$(call view_mode,$*).sdc \
	    ARRIVAL_SCRIPT=$(ARRIVAL_SCRIPT) CORNER=$(call view_corner,$*) CELL_CORNER=$($(call view_corner,$*)_CELLS) \
	    SRAM_CORNER=$($(call view_corner,$*)_SRAMS) OUT=$(VIEWS)/$(CELL)_$*.sdc $(OPENROAD) flow/lib/views_sdc.tcl

# PIN ORDER
views_pins:
	$(STAGE) views_pins $(VIEWS)/$(CELL)_pins.csv -- $(FINAL).def flow/lib/pin_table.py -- \
	    $(PYTHON) flow/lib/pin_table.py $(FINAL).def $(VIEWS)/$(CELL)_pins.csv $(BLOCK)

# CHECKS OF THE VIEWS
# The SDC timing compares each hand-off SDC with its mode's SDC, in openroad sessions that run in parallel
VIEWS_CHECK := $(KLAYOUT_PYTHON) checks/views_check.py --block $(CELL) \
    --corners $(foreach corner,$(VIEW_CORNERS),$($(corner)_CELLS)) \
    --sram-corners $(foreach corner,$(VIEW_CORNERS),$($(corner)_SRAMS)) \
    --sdc $(foreach mode,$(MODES),sdc/$(SDC_STEM)_$(mode).sdc) --model-sdc $(MODEL_SDC) --setup $(SETUP) \
    --timing $(VIEWS_WORK)/timing --jobs $(THREADS)

views_check:
	$(VIEWS_CHECK) --views $(VIEWS)

views_faults:
	$(FLOW_ENV) OUT_DIR=$(VIEWS_FAULTS) VIEWS_CHECK="$(VIEWS_CHECK)" KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) MODEL_SDC=$(MODEL_SDC) \
	    CORNERS="$(foreach corner,$(VIEW_CORNERS),$($(corner)_CELLS):$($(corner)_SRAMS))" \
	    checks/views_faults.sh $(VIEWS) $(BUILD)
