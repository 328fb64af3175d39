# Parasitics at an RC corner

# Write a copy of a nominal SPEF with its capacitance unit scaled, as
# sign-off extracts the slow corner at maximum RC and the fast one at
# minimum RC, as path, and return the path. A scale of 1 returns the file
# itself.
proc corner_spef {spef scale path} {
    if {$scale == 1} {
        return $spef
    }
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
        error "corner_spef: no '*C_UNIT 1 PF' line in $spef"
    }
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts -nonewline $handle $scaled
    close $handle
    puts "corner_spef: $path, capacitance times $scale"
    return $path
}

# The scale of a corner in a list of corners and scales; 1 if not listed
proc corner_scale {scales corner} {
    if {[dict exists $scales $corner]} {
        return [dict get $scales $corner]
    }
    return 1
}
