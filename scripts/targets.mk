# Targets of the statement of work that signoff does not measure, included by the Makefile

TARGETS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
TARGETS_SCRATCH := build/targets_scratch

# The first of a level's databases that exists, else the last one named, so
# that the check stops on a missing file: latest_db LEVEL_DIR STAGES
latest_db = $(or $(firstword $(wildcard $(addprefix $(1)/,$(2)))),$(1)/$(lastword $(2)))
top_latest = $(call latest_db,$(TOP),final.odb routed.odb grt.odb cts.odb placed.odb pdn.odb)

.PHONY: check-targets check-utilization check-channels check-hold-buffers check-pin-order
check-targets: check-utilization check-channels check-hold-buffers check-pin-order

check-utilization:
	UTILIZATION_FLOORPLAN=$(SLICE)/floorplan.odb \
	  UTILIZATION_LATEST=$(call latest_db,$(SLICE),final.odb routed.odb grt.odb cts.odb placed.odb) \
	  $(TARGETS_OPENROAD) scripts/check_utilization.tcl

check-channels:
	CHANNELS_TOP=$(top_latest) $(TARGETS_OPENROAD) scripts/check_channels.tcl

# Both levels, after the clock tree and hold repair
check-hold-buffers:
	HOLD_DATABASE=$(call latest_db,$(SLICE),final.odb routed.odb grt.odb cts.odb) $(TARGETS_OPENROAD) scripts/check_hold_buffers.tcl
	HOLD_DATABASE=$(call latest_db,$(TOP),final.odb routed.odb grt.odb cts.odb) $(TARGETS_OPENROAD) scripts/check_hold_buffers.tcl

check-pin-order:
	PIN_ORDER_TOP=$(top_latest) $(TARGETS_OPENROAD) scripts/check_pin_order.tcl

# Fault runs
# Each check must fail on a scratch copy of a database with one fault.
.PHONY: check-targets-fault check-utilization-fault check-channels-fault check-hold-buffers-fault check-pin-order-fault
check-targets-fault: check-utilization-fault check-channels-fault check-hold-buffers-fault check-pin-order-fault

fault_database = mkdir -p $(TARGETS_SCRATCH) && FAULT=$(1) FAULT_SOURCE=$(2) FAULT_DATABASE=$(TARGETS_SCRATCH)/$(1).odb \
  $(TARGETS_OPENROAD) scripts/check_fault_database.tcl

check-utilization-fault:
	$(call fault_database,utilization,$(SLICE)/floorplan.odb)
	! UTILIZATION_FLOORPLAN=$(TARGETS_SCRATCH)/utilization.odb UTILIZATION_LATEST=$(SLICE)/placed.odb \
	  $(TARGETS_OPENROAD) scripts/check_utilization.tcl > $(TARGETS_SCRATCH)/utilization.log
	grep -q 'utilization at the floorplan .* MISS$$' $(TARGETS_SCRATCH)/utilization.log

check-channels-fault:
	$(call fault_database,channels,$(top_latest))
	! CHANNELS_TOP=$(TARGETS_SCRATCH)/channels.odb $(TARGETS_OPENROAD) scripts/check_channels.tcl \
	  > $(TARGETS_SCRATCH)/channels.log
	grep -q 'u_slice2 to u_slice3 .* um, target 0 to 40 um  MISS' $(TARGETS_SCRATCH)/channels.log

# Delay cells named hold<N> are added to a database that has a clock tree.
HOLD_FAULT_SOURCE ?= $(call latest_db,$(SLICE),final.odb routed.odb grt.odb cts.odb)

check-hold-buffers-fault:
	$(call fault_database,hold-buffers,$(HOLD_FAULT_SOURCE))
	! HOLD_DATABASE=$(TARGETS_SCRATCH)/hold-buffers.odb $(TARGETS_OPENROAD) scripts/check_hold_buffers.tcl \
	  > $(TARGETS_SCRATCH)/hold-buffers.log
	grep -q 'target under 8%  MISS' $(TARGETS_SCRATCH)/hold-buffers.log

check-pin-order-fault:
	$(call fault_database,pin-order,$(top_latest))
	! PIN_ORDER_TOP=$(TARGETS_SCRATCH)/pin-order.odb $(TARGETS_OPENROAD) scripts/check_pin_order.tcl \
	  > $(TARGETS_SCRATCH)/pin-order.log
	grep -q 'MISS hits_i\[1\] at x .* is not east of hits_i\[0\]' $(TARGETS_SCRATCH)/pin-order.log
