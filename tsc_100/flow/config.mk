GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../../flow/config.mk

# PINS
export PRE_IO_PLACEMENT_TCL = $(GRADE_DIR)/pins.tcl
export TSC_PIN_FILE = $(dir $(TSC_OUTLINE))base_pins.txt

# SPARE COVER
# Global placement left repair buffers of the table and history read paths over the history
# SRAM and table 7, and legalization put them in the channel between the two, 416 um from the
# nearest group. The cover pass measures such cells at the macro's edge and may place a group
# in the channels.
export SPARE_COVER_CHANNELS = 1

# CLK TRUNK
# The far trunks take drivers north or south of the history SRAM, never both. On run 67 one
# far trunk fed a driver on each side, and its 2.8 mm of wire, round the SRAM and through the
# congestion at its north edge, gave both a slew of 0.815 ns at ss. One driver a far trunk
# put 11 trunk buffers on the clk port, at 0.741 ns of slew (run 68).
export CLOCK_FAR_TRUNK_SIDES = 1
