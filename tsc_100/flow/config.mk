GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../../flow/config.mk

# PINS
export PRE_IO_PLACEMENT_TCL = $(GRADE_DIR)/pins.tcl
export TSC_PIN_FILE = $(dir $(TSC_OUTLINE))base_pins.txt

# CLK TRUNK
# The far trunks take drivers north or south of the history SRAM, never both. On run 67 one
# far trunk fed a driver on each side, and its 2.8 mm of wire, round the SRAM and through the
# congestion at its north edge, gave both a slew of 0.815 ns at ss.
export CLOCK_FAR_TRUNK_SIDES = 1
