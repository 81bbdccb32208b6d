# Flat timing across both levels and the clock report, included by the Makefile

FLAT_SLICE ?= build/signoff/clct_slice
FLAT_TOP ?= build/signoff/lipari_clct
FLAT := build/flat
FLAT_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

.PHONY: flat-timing flat-timing-fault flat-budgets-fault

# Both modes at the slow and fast corners, from the sign-off runs of both levels
flat-timing:
	scripts/flat_timing.sh $(FLAT_SLICE) $(FLAT_TOP) $(FLAT)

# The check must fail on the placed databases, which have no clock tree, on a
# partition whose parasitics were cut short, on a top DEF that lost one
# register, and on shift constraints that hold scan_en or leave it without an
# input delay.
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

	mkdir -p $(FLAT_FAULT)/lost/lipari_clct/layout
	ln -s $(abspath $(FLAT_FAULT)/placed/lipari_clct/parasitics) $(FLAT_FAULT)/lost/lipari_clct/parasitics
	ln -s $(abspath $(FLAT_FAULT)/placed/lipari_clct/layout/final.v) $(FLAT_FAULT)/lost/lipari_clct/layout/final.v
	awk '!lost && /^ *- [^ ]+ sky130_fd_sc_hd__s?df/ { lost = 1; next } 1' $(FLAT_FAULT)/placed/lipari_clct/layout/final.def \
	  > $(FLAT_FAULT)/lost/lipari_clct/layout/final.def
	! scripts/flat_timing.sh $(FLAT_FAULT)/placed/clct_slice $(FLAT_FAULT)/lost/lipari_clct $(FLAT_FAULT)/lost func:slow
	grep -q "^MISS clock report: .*/final.def does not place 1 of the top's registers" $(FLAT_FAULT)/lost/func_slow.rpt

	mkdir -p $(FLAT_FAULT)/held $(FLAT_FAULT)/undelayed
	{ cat constraints/lipari_clct_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(FLAT_FAULT)/held/shift.sdc
	! FLAT_MODE_SDC="$(FLAT_FAULT)/held/shift.sdc constraints/lipari_clct.sdc constraints/lipari_clct_scan.sdc" \
	  scripts/flat_timing.sh $(FLAT_FAULT)/placed/clct_slice $(FLAT_FAULT)/placed/lipari_clct $(FLAT_FAULT)/held shift:slow
	grep -q '^MISS test pins: scan_en is held at 1 in mode shift, which must time it' $(FLAT_FAULT)/held/shift_slow.rpt
	sed 's/^set scan_enable_timed 1$$/set scan_enable_timed 0/' constraints/lipari_clct_shift.sdc > $(FLAT_FAULT)/undelayed/shift.sdc
	! cmp -s constraints/lipari_clct_shift.sdc $(FLAT_FAULT)/undelayed/shift.sdc
	! FLAT_MODE_SDC="$(FLAT_FAULT)/undelayed/shift.sdc constraints/lipari_clct.sdc constraints/lipari_clct_scan.sdc" \
	  scripts/flat_timing.sh $(FLAT_FAULT)/placed/clct_slice $(FLAT_FAULT)/placed/lipari_clct $(FLAT_FAULT)/undelayed shift:slow
	grep -q '^MISS test pins: scan_en is free in mode shift but starts no setup path' $(FLAT_FAULT)/undelayed/shift_slow.rpt
	@echo "flat-timing-fault: the five faulty inputs failed as expected"

# The budget table must fail on partition constraints whose configuration
# inputs lost their input delays, and on a session's figures that lost their
# last row. The second reads the figures of the last make flat-timing.
FLAT_BUDGET_FAULT := $(FLAT)/budget_fault

flat-budgets-fault:
	rm -rf $(FLAT_BUDGET_FAULT)
	mkdir -p $(FLAT_BUDGET_FAULT)
	sed '/\$$config_inputs$$/d' constraints/clct_slice.sdc > $(FLAT_BUDGET_FAULT)/clct_slice.sdc
	! cmp -s constraints/clct_slice.sdc $(FLAT_BUDGET_FAULT)/clct_slice.sdc
	! BUDGET_NETLIST=$(FLAT_SLICE)/layout/final.v BUDGET_MODE=func BUDGET_TABLE=$(FLAT_BUDGET_FAULT)/budgets_func.tsv \
	  BUDGET_SDC="constraints/clct_slice_func.sdc $(FLAT_BUDGET_FAULT)/clct_slice.sdc" \
	  sta -no_init -no_splash -threads 4 -exit scripts/slice_budgets.tcl > $(FLAT_BUDGET_FAULT)/no_delay.log 2>&1
	grep -q 'slice_budgets: cfg_[a-z_]*\[[0-9]\] has no max input delay in mode func' $(FLAT_BUDGET_FAULT)/no_delay.log

	cp $(FLAT)/budgets_func.tsv $(FLAT)/func_slow_budgets.tsv $(FLAT_BUDGET_FAULT)/
	sed '$$d' $(FLAT)/func_fast_budgets.tsv > $(FLAT_BUDGET_FAULT)/func_fast_budgets.tsv
	! python3 scripts/flat_budgets.py $(FLAT_BUDGET_FAULT) $(FLAT_SLICE) $(FLAT_TOP) func:slow func:fast \
	  > $(FLAT_BUDGET_FAULT)/short.log 2>&1
	grep -q 'func_fast_budgets.tsv: no row for u_slice3' $(FLAT_BUDGET_FAULT)/short.log
	@echo "flat-budgets-fault: both faulty inputs failed as expected"
