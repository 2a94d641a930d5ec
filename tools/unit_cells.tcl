# every module keeps its border and is built where it stands, so the cells of a unit are those of its own
# RTL. the border must be set before the sources are linked.
set_keep_hierarchy -all -in_place
source tools/synth.tcl

# netlist by module, and the cell types that hold state
write_json $out/girvan_zc.json

set register_types {}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        dict set register_types [get_property $cell ref_name] 1
    }
}
set types_file [open $out/register_types.txt w]
puts $types_file [join [lsort [dict keys $register_types]] \n]
close $types_file
