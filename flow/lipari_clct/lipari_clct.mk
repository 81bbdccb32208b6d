# lipari_clct floorplan, power grid and placement, included by the Makefile

TOP_VIEWS := flow/common/kit.tcl flow/lipari_clct/views.tcl build/kit/kit.hash $(SLICE)/abstract.hash
TOP_SDC := constraints/lipari_clct_flow.sdc constraints/lipari_clct.sdc constraints/lipari_clct_scan.sdc \
  flow/common/read_constraints.tcl

.PHONY: top-floorplan top-pdn top-place top-picture check-floorplan-fault

top-floorplan: synth-top slice-abstract
	$(STAGE) $(TOP)/floorplan.hash $(TOP)/synth.hash $(TOP_VIEWS) $(TOP_SDC) flow/common/scan_swap.tcl \
	  flow/lipari_clct/floorplan.tcl -- \
	  $(call run_stage,flow/lipari_clct/floorplan.tcl,$(TOP)/floorplan.log)

top-pdn: top-floorplan
	$(STAGE) $(TOP)/pdn.hash $(TOP)/floorplan.hash $(TOP_VIEWS) flow/lipari_clct/pdn.tcl -- \
	  $(call run_stage,flow/lipari_clct/pdn.tcl,$(TOP)/pdn.log)

top-place: top-pdn
	$(STAGE) $(TOP)/place.hash $(TOP)/pdn.hash $(TOP_VIEWS) $(TOP_SDC) \
	  flow/lipari_clct/place.tcl flow/lipari_clct/bands.tcl -- \
	  $(call run_stage,flow/lipari_clct/place.tcl,$(TOP)/place.log)
	FLOORPLAN_TOP=$(TOP)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

# Picture of the placed top for the documents, drawn by KLayout's Python module
PYTHON_EXE ?= python3

top-picture: top-place
	$(OPENROAD) flow/lipari_clct/picture.tcl
	$(PYTHON_EXE) flow/common/picture.py $(TOP)/reports/picture.tsv doc/lipari_clct_placed.png

# In CI the top is checked at its power grid, since only the partition is placed there.
test-floorplan: top-pdn

# The check must fail on a database with one weight SRAM turned to R0.
check-floorplan-fault: top-pdn
	$(OPENROAD) flow/lipari_clct/flip_macro.tcl
	! FLOORPLAN_TOP=$(TOP)/fault_flipped.odb $(OPENROAD) scripts/check_floorplan.tcl > $(TOP)/fault_flipped.log
	grep -q 'MISS u_wram1/u_macro is R0, not MX' $(TOP)/fault_flipped.log
