# Hand-off read-back and pin listing, included by the Makefile

HANDOFF_VIEWS ?= build/handoff
HANDOFF_LOGS ?= $(TOP)/handoff_readback
PIN_LISTING ?= $(HANDOFF_VIEWS)/pins.rst
HANDOFF_SCRATCH ?= build/handoff_scratch

.PHONY: handoff-check pin-listing handoff-check-fault pin-listing-fault

# Both read the views that are there and build none.
handoff-check:
	scripts/handoff_check.sh $(HANDOFF_VIEWS) $(HANDOFF_LOGS)

pin-listing:
	python3 scripts/pin_listing.py $(HANDOFF_VIEWS)/lipari_clct/lipari_clct.lef $(HANDOFF_VIEWS)/lipari_clct/final.v \
	  $(HANDOFF_VIEWS)/clct_slice/clct_slice.lef $(HANDOFF_VIEWS)/clct_slice/final.v $(PIN_LISTING)

# Fault runs
# The read-back must fail on a partition whose LEF is missing, whose GDS is
# cut in half, whose fast SPEF is cut in half, or whose typical SPEF keeps
# only its first 1000 nets and still parses. The other views are links to
# the good ones.
HANDOFF_FAULT_VIEWS := $(HANDOFF_SCRATCH)/views
handoff_fault_views = rm -rf $(HANDOFF_FAULT_VIEWS) && mkdir -p $(HANDOFF_FAULT_VIEWS)/clct_slice && \
  for view in $(abspath $(HANDOFF_VIEWS))/clct_slice/*; do ln -s $$view $(HANDOFF_FAULT_VIEWS)/clct_slice/; done

handoff-check-fault:
	$(handoff_fault_views)
	rm $(HANDOFF_FAULT_VIEWS)/clct_slice/clct_slice.lef
	! scripts/handoff_check.sh $(HANDOFF_FAULT_VIEWS) $(HANDOFF_SCRATCH)/missing clct_slice > $(HANDOFF_SCRATCH)/missing.log 2>&1
	grep -q 'views missing or empty .*clct_slice/clct_slice.lef' $(HANDOFF_SCRATCH)/missing.log

	$(handoff_fault_views)
	rm $(HANDOFF_FAULT_VIEWS)/clct_slice/final.gds
	head -c $$(( $$(stat -c %s $(HANDOFF_VIEWS)/clct_slice/final.gds) / 2 )) $(HANDOFF_VIEWS)/clct_slice/final.gds \
	  > $(HANDOFF_FAULT_VIEWS)/clct_slice/final.gds
	! scripts/handoff_check.sh $(HANDOFF_FAULT_VIEWS) $(HANDOFF_SCRATCH)/gds clct_slice > $(HANDOFF_SCRATCH)/gds.log 2>&1
	grep -q 'KLayout cannot read .*final.gds' $(HANDOFF_SCRATCH)/gds.log

	$(handoff_fault_views)
	rm $(HANDOFF_FAULT_VIEWS)/clct_slice/clct_slice_fast.spef
	head -c $$(( $$(stat -c %s $(HANDOFF_VIEWS)/clct_slice/clct_slice_fast.spef) / 2 )) \
	  $(HANDOFF_VIEWS)/clct_slice/clct_slice_fast.spef > $(HANDOFF_FAULT_VIEWS)/clct_slice/clct_slice_fast.spef
	! scripts/handoff_check.sh $(HANDOFF_FAULT_VIEWS) $(HANDOFF_SCRATCH)/spef clct_slice > $(HANDOFF_SCRATCH)/spef.log 2>&1
	grep -q 'clct_slice_fast.spef line [0-9]*, syntax error' $(HANDOFF_SCRATCH)/spef.log

	$(handoff_fault_views)
	rm $(HANDOFF_FAULT_VIEWS)/clct_slice/clct_slice_typical.spef
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(HANDOFF_VIEWS)/clct_slice/clct_slice_typical.spef \
	  > $(HANDOFF_FAULT_VIEWS)/clct_slice/clct_slice_typical.spef
	! scripts/handoff_check.sh $(HANDOFF_FAULT_VIEWS) $(HANDOFF_SCRATCH)/nets clct_slice > $(HANDOFF_SCRATCH)/nets.log 2>&1
	grep -q 'clct_slice_typical.spef leaves loaded nets without parasitics' $(HANDOFF_SCRATCH)/nets.log
	@echo "handoff-check-fault: every faulty view failed as expected"

# The listing must fail on a top LEF with a garbled line, with one pin
# removed, and with one south pin moved into the block.
PIN_FAULT_LEF := $(HANDOFF_SCRATCH)/lipari_clct.lef
pin_listing_fault = python3 scripts/pin_listing.py $(PIN_FAULT_LEF) $(HANDOFF_VIEWS)/lipari_clct/final.v \
  $(HANDOFF_VIEWS)/clct_slice/clct_slice.lef $(HANDOFF_VIEWS)/clct_slice/final.v $(HANDOFF_SCRATCH)/pins.rst

pin-listing-fault:
	mkdir -p $(HANDOFF_SCRATCH)
	awk '/^  PIN bc0_i$$/ { garble = 1 } garble && /^ +RECT / { sub(/ ;$$/, ""); garble = 0 } 1' \
	  $(HANDOFF_VIEWS)/lipari_clct/lipari_clct.lef > $(PIN_FAULT_LEF)
	! $(pin_listing_fault) > $(HANDOFF_SCRATCH)/garbled.log 2>&1
	grep -q 'line [0-9]* does not parse' $(HANDOFF_SCRATCH)/garbled.log

	awk '/^  PIN hits_i\[7\]$$/ { skip = 1 } !skip; /^  END hits_i\[7\]$$/ { skip = 0 }' \
	  $(HANDOFF_VIEWS)/lipari_clct/lipari_clct.lef > $(PIN_FAULT_LEF)
	! $(pin_listing_fault) > $(HANDOFF_SCRATCH)/removed.log 2>&1
	grep -q 'hits_i\[7\] is in the netlist but not in the LEF' $(HANDOFF_SCRATCH)/removed.log

	awk '/^  PIN l1a_i$$/ { move = 1 } move && /^ +RECT / { $$3 = 20; $$5 = 21; move = 0 } 1' \
	  $(HANDOFF_VIEWS)/lipari_clct/lipari_clct.lef > $(PIN_FAULT_LEF)
	! $(pin_listing_fault) > $(HANDOFF_SCRATCH)/moved.log 2>&1
	grep -q 'l1a_i lies on inside, not on the south edge' $(HANDOFF_SCRATCH)/moved.log
	@echo "pin-listing-fault: every faulty LEF failed as expected"
