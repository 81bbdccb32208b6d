# clct_slice synthesis

export DESIGN_NAME = clct_slice
export DESIGN_NICKNAME = clct_slice

include $(PROJECT_DIR)/flow/common/synth.mk

# Sources as the design description lists them
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/designs/clct_slice.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/clct_slice.sdc
