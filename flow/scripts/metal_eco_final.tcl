# Metal revision: database from the spliced DEF

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# Spares and their ties stay dont-touch, used or not, as the floorplan left
# them; the DEF carries no such mark
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && [string match spare_* [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
    }
}
puts "metal_eco_final: $spares spares marked dont-touch"

write_db $::env(ECO_OUTPUT_ODB)
