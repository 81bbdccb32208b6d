# ORFS synthesis settings shared by clct_slice and lipari_clct

export PLATFORM = sky130hd
export SYNTH_HDL_FRONTEND = slang
export NUM_CORES ?= 8

# Hierarchy
# Every module is kept, so cells carry their unit's instance path.
export SYNTH_HIERARCHICAL = 1
# Constants are carried across the kept boundaries. Without that, a template
# bit that is constant at N_TEMPLATES = 4 kept whole cones alive in the ghost
# filter, untimed and with 1.95 ns slews.
export SYNTH_OPT_HIER = 1

# Mapping
# The delay-mapping ABC script with no adder map and no ABC pass inside
# synth placed 2 ns faster than the stock settings, for 70% more cells.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12475
