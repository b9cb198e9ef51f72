GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../../flow/config.mk

# PINS
export PRE_IO_PLACEMENT_TCL = $(GRADE_DIR)/pins.tcl
export TSC_PIN_FILE = $(dir $(TSC_OUTLINE))base_pins.txt

# CLK BALANCE
# Before the base's leaf balance, each spine driver's branch that is early as a whole gets one
# delay chain of its own (clock_prebalance.tcl). On the second routed trial the leaf balance
# placed 1,287 delay cells, which took 7.8 mW of its 98.1 mW, because the branches of the
# near trunks arrived 0.3 ns before the far ones and each of their leaves got a chain.
export TSC_GRADE_DIR = $(GRADE_DIR)
export POST_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/global_route_post.tcl
