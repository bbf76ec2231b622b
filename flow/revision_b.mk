# REVISION B
# The outline change runs on the final database of the base revision, which is built first. B's ECO,
# final stages and checks are then the flow's own, with B's settings.
.PHONY: outline_change base_final revisions signoff check_pins

base_final:
	$(MAKE) --no-print-directory final BLOCK=$(BASE_BLOCK)

outline_change: base_final
	$(STAGE) outline_change $(BUILD)/5_route.odb -- build/$(BASE_BLOCK)/6_final.odb flow/lib/common.tcl \
	    flow/lib/outline_change.tcl flow/$(BASE_BLOCK)/setup.tcl $(SETUP) flow/$(BLOCK)/floorplan.tcl -- \
	    $(FLOW_ENV) BASE_BUILD=build/$(BASE_BLOCK) $(OPENROAD) flow/lib/outline_change.tcl

# BOTH REVISIONS TO GDS
revisions:
	$(MAKE) --no-print-directory gds BLOCK=aml
	$(MAKE) --no-print-directory gds BLOCK=aml_b

# PINS ACROSS THE REVISIONS
check_pins:
	$(PYTHON) checks/pin_compare.py build/aml/6_final.def build/aml_b/6_final.def
	PYTHON=$(PYTHON) checks/pin_compare_faults.sh build/aml/6_final.def build/aml_b/6_final.def

# SIGN-OFF OF BOTH REVISIONS
# Each revision's sign-off and own checks, then the pin check between them. Every part runs, and the
# target fails if any of them failed.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff_block BLOCK=aml || status=1; \
	$(MAKE) --no-print-directory signoff_block BLOCK=aml_b || status=1; \
	$(MAKE) --no-print-directory check_pins || status=1; \
	exit $$status
