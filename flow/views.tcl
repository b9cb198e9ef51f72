# LAYOUT
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# ABSTRACT AND NETLIST
# Neither depends on the corner, so this session reads no library.
if {$::env(VIEWS_STEP) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)

    # Fill, tap and decap cells have no signal pin and stay out of the netlist. Antenna diodes
    # stay in, because the SPEF names their pins.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
    exit
}

# LIBRARIES
# A session loads exactly one corner, because with several the fast corner's model takes the
# slow corner's clock-to-output.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}

# SHIFT-MODE CONSTRAINTS
# The shift SDC takes its port references from the mean clock arrival of the built tree, so it
# is read on the extracted wires of the corner given and written back with the pins resolved.
if {$::env(VIEWS_STEP) eq "shift"} {
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    write_sdc $::env(VIEWS_SDC_OUT)
    exit
}

# CONSTRAINTS
# The routed design's SDC of the mode, with its set_driving_cell lines taken out.
read_sdc $::env(VIEWS_SDC)

# SHIFT-MODE TIMING MODEL
# Scan shift gets a model of its own, from the shift SDC with scan_en held at 1. It reads the
# corner's SPEF that the functional session wrote, so both modes see the same wires.
if {$::env(VIEWS_STEP) eq "shift_model"} {
    read_spef $::env(VIEWS_SPEF)
    source $::env(VIEWS_MODEL_SETTINGS)
    write_timing_model -library_name $::env(VIEWS_LIBRARY_NAME) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_LIBERTY)
    exit
}

# PARASITICS
# The timer sees the extracted values only once they are read back as SPEF.
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# TIMING MODEL
# The model's setup and hold arcs carry the SDC's derates, but its clock-to-output arcs and
# clock tree paths do not. The top level derates the instance's cell delays and not its checks.
# The make include names a file of the model writer's own settings, which both model sessions
# source first: it has the writer time each path as flat timing of the block does.
source $::env(VIEWS_MODEL_SETTINGS)
write_timing_model -library_name $::env(VIEWS_LIBRARY_NAME) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_LIBERTY)
