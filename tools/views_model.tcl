# SETTINGS OF THE MODEL WRITER
# flow/views.tcl sources this file in each timing-model session, after the constraints and the
# SPEF are read and just before write_timing_model.
#
# laypnr times the inputs of a gate that carry one signal as switching together (set_joint_inputs
# 1, its default), which makes their early edge sooner. write_timing_model launches one input port
# at a time, so every gate that the port reaches on two inputs takes that early edge, while flat
# timing of the same routed block gives such a path its one-by-one delay.
# cfg_in_valid reaches the o22ai_1 gates in front of the receive position registers of the
# configuration link on two inputs, directly and through one further nand2_1. With the default, its hold arc at
# ss was 54.7 ps (rise) and 47.4 ps (fall) above the margin of flat timing (0.0301 and -0.0289 ns
# against -0.0246 and -0.0763 ns), and make check-views failed on it at every corner. With 0 the
# arc equals flat timing to 0.1 ps; flat timing gives the same margin with either setting.
set_joint_inputs 0
