# Worst setup slack of every register

source [file dirname [info script]]/spef_corner.tcl
set out $::env(REPORT_DIR)
file mkdir $out

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set corner $::env(REPORT_CORNER)
set name $::env(REPORT_NAME)
read_spef [corner_spef $::env(REPORT_SPEF) [corner_scale $::env(RC_CAP_SCALE) $corner] $out/$name.$corner.spef]

# A register's slack is the worst of the paths that it launches or captures,
# and its clock the arrival at its clock pin
set handle [open $out/$name.$corner.csv w]
puts $handle "instance,setup_ns,clock_ns,hold_ns"
set count 0
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst liberty_cell]
    if {$cell == "" || ![get_property $cell is_sequential] || [get_property $cell is_macro]} {
        continue
    }
    set worst ""
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack == "" || abs($slack) > 1e20} {
            continue
        }
        if {$worst == "" || $slack < $worst} {
            set worst $slack
        }
    }
    set hold ""
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_min]
        if {$slack == "" || abs($slack) > 1e20} {
            continue
        }
        if {$hold == "" || $slack < $hold} {
            set hold $slack
        }
    }
    set clock ""
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin != ""} {
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$arrival != "" && abs($arrival) < 1e20} {
            set clock [format %.4f $arrival]
        }
    }
    if {$worst != ""} {
        puts $handle "[get_full_name $inst],[format %.4f $worst],$clock,[expr {$hold == "" ? "" : [format %.4f $hold]}]"
        incr count
    }
}
close $handle
file delete $out/$name.$corner.spef
puts "report_register_slack: $name $corner, $count registers, $out/$name.$corner.csv"
