# Flat timing across both levels and the clock report, included by the Makefile

FLAT_SLICE ?= build/signoff/clct_slice
FLAT_TOP ?= build/signoff/lipari_clct
FLAT := build/flat
FLAT_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

.PHONY: flat-timing flat-timing-fault

# Both modes at the slow and fast corners, from the sign-off runs of both levels
flat-timing:
	scripts/flat_timing.sh $(FLAT_SLICE) $(FLAT_TOP) $(FLAT)

# The check must fail on the placed databases, which have no clock tree, and
# on a partition whose parasitics were cut short.
FLAT_SLICE_ODB ?= $(SLICE)/placed.odb
FLAT_TOP_ODB ?= $(TOP)/placed.odb
FLAT_FAULT := $(FLAT)/fault

flat-timing-fault: $(FLAT_SLICE_ODB) $(FLAT_TOP_ODB)
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)
	FLAT_LEVEL=clct_slice FLAT_ODB=$(FLAT_SLICE_ODB) FLAT_OUT=$(FLAT_FAULT)/placed/clct_slice \
	  $(FLAT_OPENROAD) scripts/flat_views.tcl > $(FLAT_FAULT)/views_clct_slice.log
	FLAT_LEVEL=lipari_clct FLAT_ODB=$(FLAT_TOP_ODB) FLAT_OUT=$(FLAT_FAULT)/placed/lipari_clct \
	  $(FLAT_OPENROAD) scripts/flat_views.tcl > $(FLAT_FAULT)/views_lipari_clct.log

	! scripts/flat_timing.sh $(FLAT_FAULT)/placed/clct_slice $(FLAT_FAULT)/placed/lipari_clct $(FLAT_FAULT)/no_tree
	for session in func_slow func_fast shift_slow shift_fast; do \
	  grep -q '^MISS insertion: core_clk at u_slice0' $(FLAT_FAULT)/no_tree/$$session.rpt; \
	  grep -q '^MISS skew' $(FLAT_FAULT)/no_tree/$$session.rpt; \
	done

	mkdir -p $(FLAT_FAULT)/cut/clct_slice/parasitics
	cp -r $(FLAT_FAULT)/placed/clct_slice/layout $(FLAT_FAULT)/cut/clct_slice/
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(FLAT_FAULT)/placed/clct_slice/parasitics/ss_100C_1v60.spef \
	  > $(FLAT_FAULT)/cut/clct_slice/parasitics/ss_100C_1v60.spef
	! scripts/flat_timing.sh $(FLAT_FAULT)/cut/clct_slice $(FLAT_FAULT)/placed/lipari_clct $(FLAT_FAULT)/cut func:slow
	grep -q '^MISS parasitics: [0-9]* unannotated drivers, loaded ones' $(FLAT_FAULT)/cut/func_slow.rpt
	@echo "flat-timing-fault: both faulty inputs failed as expected"
