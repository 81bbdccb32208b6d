# lipari_clct floorplan, power grid and placement, included by the Makefile

# The top is built on the routed partition's views. SLICE_VIEWS=abstract_cts
# builds it on the partition's views after its clock tree, to start before
# the partition is routed, and SLICE_VIEWS=abstract_placed on the placed
# partition's, for the early checks.
SLICE_VIEWS ?= abstract
export SLICE_VIEWS_DIR := $(SLICE)/$(SLICE_VIEWS)
SLICE_VIEWS_TARGET := slice-$(subst _,-,$(SLICE_VIEWS))
TOP_VIEWS := flow/common/kit.tcl flow/lipari_clct/views.tcl build/kit/kit.hash $(SLICE)/$(SLICE_VIEWS).hash

# The top's stages up to detailed routing may take earlier partition views
# (SLICE_PLAN_VIEWS), since every view has the same outline, pins and
# obstructions. Repair after routing, the final views and the hand-off use
# SLICE_VIEWS. On the routed partition's views, the plan stages take the
# partition's views after its clock tree, so that the top is placed and
# routed while the partition is routed and repaired (make signoff runs the
# two levels as two jobs).
ifeq ($(SLICE_VIEWS),abstract)
SLICE_PLAN_VIEWS ?= abstract_cts
else
SLICE_PLAN_VIEWS ?= $(SLICE_VIEWS)
endif
SLICE_PLAN_TARGET := slice-$(subst _,-,$(SLICE_PLAN_VIEWS))
TOP_PLAN_VIEWS := flow/common/kit.tcl flow/lipari_clct/views.tcl build/kit/kit.hash $(SLICE)/$(SLICE_PLAN_VIEWS).hash
PLAN_ENV := env SLICE_VIEWS_DIR=$(SLICE)/$(SLICE_PLAN_VIEWS)
TOP_SDC := constraints/lipari_clct_flow.sdc constraints/lipari_clct.sdc constraints/lipari_clct_scan.sdc \
  flow/common/read_constraints.tcl

.PHONY: top-floorplan top-pdn top-place top-picture check-floorplan-fault

top-floorplan: synth-top $(SLICE_PLAN_TARGET)
	$(STAGE) $(TOP)/floorplan.hash $(TOP)/synth.hash $(TOP_PLAN_VIEWS) $(TOP_SDC) flow/common/scan_swap.tcl \
	  flow/lipari_clct/floorplan.tcl -- \
	  $(PLAN_ENV) $(call run_stage,flow/lipari_clct/floorplan.tcl,$(TOP)/floorplan.log)

top-pdn: top-floorplan
	$(STAGE) $(TOP)/pdn.hash $(TOP)/floorplan.hash $(TOP_PLAN_VIEWS) flow/lipari_clct/pdn.tcl -- \
	  $(PLAN_ENV) $(call run_stage,flow/lipari_clct/pdn.tcl,$(TOP)/pdn.log)

top-place: top-pdn
	$(STAGE) $(TOP)/place.hash $(TOP)/pdn.hash $(TOP_PLAN_VIEWS) $(TOP_SDC) flow/common/scan_stitch.tcl \
	  flow/lipari_clct/place.tcl flow/lipari_clct/output_registers.tcl flow/lipari_clct/bands.tcl -- \
	  $(PLAN_ENV) $(call run_stage,flow/lipari_clct/place.tcl,$(TOP)/place.log)
	FLOORPLAN_TOP=$(TOP)/placed.odb $(PLAN_ENV) $(OPENROAD) scripts/check_floorplan.tcl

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

# Clock structure, routing and final views of the top
.PHONY: top-cts top-grt top-route top-eco top-final
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

top-cts: top-place
	$(STAGE) $(TOP)/cts.hash $(TOP)/place.hash $(TOP_PLAN_VIEWS) $(TOP_SDC) flow/common/sweep.tcl flow/lipari_clct/clock_structure.tcl \
	  flow/lipari_clct/cts.tcl -- \
	  $(PLAN_ENV) $(call run_stage,flow/lipari_clct/cts.tcl,$(TOP)/cts.log)

top-grt: top-cts
	$(STAGE) $(TOP)/grt.hash $(TOP)/cts.hash flow/lipari_clct/grt.tcl flow/lipari_clct/grt_layers.tcl \
	  flow/lipari_clct/clock_balance.tcl flow/lipari_clct/clock_rebalance.tcl -- \
	  $(PLAN_ENV) bash -c '$(call run_stage,flow/lipari_clct/clock_balance.tcl,$(TOP)/balance.log) && \
	    $(call run_stage,flow/lipari_clct/grt.tcl,$(TOP)/grt.log)'

top-route: top-grt
	$(STAGE) $(TOP)/route.hash $(TOP)/grt.hash flow/lipari_clct/route.tcl -- \
	  $(PLAN_ENV) $(call run_stage,flow/lipari_clct/route.tcl,$(TOP)/route.log,7200)

# Each repair round routes the whole top again from its guides, as the route
# stage does, so it has the route stage's time limit.
top-eco: top-route $(SLICE_VIEWS_TARGET)
	$(STAGE) $(TOP)/eco.hash $(TOP)/route.hash $(TOP_VIEWS) flow/common/extract.tcl flow/common/route_markers.tcl \
	  flow/lipari_clct/eco.tcl -- \
	  bash -c 'EXTRACT_DB=$(TOP)/routed.odb EXTRACT_SPEF=$(TOP)/reports/eco.route.spef \
	      $(call run_stage,flow/common/extract.tcl,$(TOP)/extract.log) && \
	    $(call run_stage,flow/lipari_clct/eco.tcl,$(TOP)/eco.log,7200) && \
	    ECO_ROUND=2 $(call run_stage,flow/lipari_clct/eco.tcl,$(TOP)/eco2.log,7200)'

top-final: top-eco slice-final
	$(STAGE) $(TOP)/final.hash $(TOP)/eco.hash $(SLICE)/final.hash flow/lipari_clct/final.tcl \
	  flow/common/gds.sh flow/common/gds_check.py -- \
	  bash -c '$(call run_stage,flow/lipari_clct/final.tcl,$(TOP)/final.log) && \
	    flow/common/gds.sh lipari_clct $(TOP)/final.def $(TOP)/final.gds \
	      build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(SLICE_VIEWS_DIR)/clct_slice.lef -- \
	      $(SRAM_GDS) $(SLICE)/final.gds > $(TOP)/gds.log'

# Hand-off views of both levels, collected under build/handoff
.PHONY: top-handoff handoff
top-handoff: top-final
	$(STAGE) $(TOP)/handoff.hash $(TOP)/final.hash $(TOP_SDC) constraints/lipari_clct_func.sdc \
	  flow/common/lef_antenna.tcl flow/lipari_clct/handoff.tcl -- \
	  bash -c 'for corner in slow typical fast; do \
	    CORNER=$$corner $(call run_stage,flow/lipari_clct/handoff.tcl,$(TOP)/handoff_$$corner.log); done'

handoff: slice-abstract top-handoff
	rm -rf build/handoff
	mkdir -p build/handoff/clct_slice build/handoff/lipari_clct
	cp $(SLICE)/final.gds $(SLICE)/final.v $(SLICE_VIEWS_DIR)/clct_slice.lef $(SLICE_VIEWS_DIR)/*.lib \
	  $(SLICE_VIEWS_DIR)/*.spef constraints/clct_slice*.sdc build/handoff/clct_slice/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/handoff/lipari_clct.lef $(TOP)/handoff/*.lib \
	  $(TOP)/handoff/*.spef constraints/lipari_clct_func.sdc constraints/lipari_clct_shift.sdc \
	  constraints/lipari_clct.sdc constraints/lipari_clct_scan.sdc build/handoff/lipari_clct/
	scripts/handoff_check.sh build/handoff $(TOP)/handoff_readback
	python3 scripts/pin_listing.py build/handoff/lipari_clct/lipari_clct.lef build/handoff/lipari_clct/final.v \
	  build/handoff/clct_slice/clct_slice.lef build/handoff/clct_slice/final.v build/handoff/pins.rst
