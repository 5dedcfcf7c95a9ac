# Release 1.1's settings, with the RTL taken from the patched copy that make eco-sources writes.
include $(dir $(DESIGN_CONFIG))../recorder_dcf/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/eco/recorder_dcf.json))
