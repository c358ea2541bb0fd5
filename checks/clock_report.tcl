# Clock arrivals at one corner
set corner $::env(CLOCK_CORNER)

# Read the layout and this corner's cells
# The macros have one typical view, which stands in every corner.
read_db $::env(CLOCK_DATABASE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_SEQ_SS) $::env(LIB_COMB_SS)] {
    read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Read the constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Read parasitics, or estimate them as the tree stage does
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Write the rising arrival and slew at each clock pin, in seconds
proc arrival_row {pin} {
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_property $clock name]
    }
    if {[llength $clocks] != 1} {
        return {}
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set early [sta::time_ui_sta [get_property $pin arrival_min_rise]]
    set late [sta::time_ui_sta [get_property $pin arrival_max_rise]]
    set slew [sta::time_ui_sta [get_property $pin slew_max]]
    return [join [list [get_full_name $pin] $master $clocks $early $late $slew] "\t"]
}

set channel [open $::env(CLOCK_OUTPUT) w]
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set pins [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet -of_objects $macros -filter "is_clock"]]
foreach pin [lsort -unique $pins] {
    set row [arrival_row $pin]
    if {$row ne ""} {
        puts $channel $row
    }
}
close $channel
puts "clock_report: $corner arrivals written to $::env(CLOCK_OUTPUT)"
