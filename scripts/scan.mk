# Scan shift simulation of the final netlists, included by the Makefile

SCAN_SLICE_NETLIST ?= $(SLICE)/final.v
SCAN_TOP_NETLIST ?= $(TOP)/final.v
SCAN_SLICE_CHAINS ?= $(SLICE)/reports/scan_chains.tsv
SCAN_TOP_CHAINS ?= $(TOP)/reports/scan_chains.tsv
SCAN_SCRATCH := build/scan_shift/scratch
SCAN_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

.PHONY: test-scan test-scan-slice test-scan-top test-scan-fault
test-scan: test-scan-slice test-scan-top

test-scan-slice:
	scripts/scan_shift.sh clct_slice clct_slice $(SCAN_SLICE_CHAINS) $(SCAN_SLICE_NETLIST)

# The top's netlist holds the partitions as black boxes, so the partition's
# own netlist is read alongside.
test-scan-top:
	scripts/scan_shift.sh lipari_clct lipari_clct $(SCAN_TOP_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

# The simulation must fail on a chain table that names a missing port, on a
# partition netlist in which one flop takes its scan data from scan_in[0]
# (a chain cut short), and on the unstitched floorplan database, where every
# flop holds its own value in shift.
test-scan-fault:
	rm -rf $(SCAN_SCRATCH)
	mkdir -p $(SCAN_SCRATCH)
	cp $(SCAN_SLICE_CHAINS) $(SCAN_SCRATCH)/extra_chain.tsv
	printf '2\tscan_in[2]\tscan_out[2]\t10\tcore_clk\n' >> $(SCAN_SCRATCH)/extra_chain.tsv
	! scripts/scan_shift.sh fault_port clct_slice $(SCAN_SCRATCH)/extra_chain.tsv $(SCAN_SLICE_NETLIST) \
	  > $(SCAN_SCRATCH)/port.log 2>&1
	grep -q 'chain 2 names scan_in\[2\], which the netlist' $(SCAN_SCRATCH)/port.log

	awk '/\.SCD\(/ && ++count == 1000 { sub(/\.SCD\([^)]*\)/, ".SCD(scan_in[0])") } 1' $(SCAN_SLICE_NETLIST) \
	  > $(SCAN_SCRATCH)/cut_short.v
	! cmp -s $(SCAN_SLICE_NETLIST) $(SCAN_SCRATCH)/cut_short.v
	! scripts/scan_shift.sh fault_cut clct_slice $(SCAN_SLICE_CHAINS) $(SCAN_SCRATCH)/cut_short.v \
	  > $(SCAN_SCRATCH)/cut.log 2>&1
	[ "$$(grep -c '^SCAN SHIFT FAIL: 1 of 2 chains' $(SCAN_SCRATCH)/cut.log)" -eq 3 ]

	SCAN_DB=$(SLICE)/floorplan.odb SCAN_NETLIST=$(SCAN_SCRATCH)/unstitched.v \
	  $(SCAN_OPENROAD) scripts/scan_shift_netlist.tcl > $(SCAN_SCRATCH)/unstitched_openroad.log
	! scripts/scan_shift.sh fault_unstitched clct_slice $(SCAN_SLICE_CHAINS) $(SCAN_SCRATCH)/unstitched.v \
	  > $(SCAN_SCRATCH)/unstitched.log 2>&1
	[ "$$(grep -c '^SCAN SHIFT FAIL: 2 of 2 chains' $(SCAN_SCRATCH)/unstitched.log)" -eq 3 ]
	@echo "test-scan-fault: every faulty input failed as expected"
