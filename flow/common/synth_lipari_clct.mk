# lipari_clct synthesis, with the hardened partition as a black box

export DESIGN_NAME = lipari_clct
export DESIGN_NICKNAME = lipari_clct

include $(PROJECT_DIR)/flow/common/synth.mk

# Sources as the design description lists them
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/designs/lipari_clct.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/lipari_clct.sdc

# Partition and SRAM
# clct_slice is placed as a hardened block, so synthesis keeps only its ports.
# The SRAM comes from the run-time copy of its views in build/kit.
export SYNTH_BLACKBOXES = clct_slice
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Kept flops
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/lipari_clct/synth_keep.tcl
