GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../../flow/config.mk

# PINS
export PRE_IO_PLACEMENT_TCL = $(GRADE_DIR)/pins.tcl
export TSC_PIN_FILE = $(dir $(TSC_OUTLINE))base_pins.txt
