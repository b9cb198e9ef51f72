# Frozen outline of tsc: flow/outline.tcl on the synthesized netlist of release 1.3 (commit 6c4fcd0)
# cells 256836.3 um2, macros 1810238.9 um2, core 4593500.4 um2
export DIE_AREA = 0 0 2737.02 1710.64
export CORE_AREA = 10.0 10.0 2727.02 1700.64
