# =============================================================================
# open_extraction.tcl : routed wires extracted by OpenRCX through DEF
# =============================================================================

# The layout tool's own extractor reads a wire over a parallel wire two
# layers down as a wire over a plane, and counts 7 to 9 aF a via that
# OpenRCX does not. It read the top's long M7 runs over the M5 buses of the
# spine up to 26% lighter than sign-off and the rest of both levels 5 to 9%
# heavier, and none of its options closes that (Extraction Correlation,
# section 3). The wires are therefore extracted by OpenRCX in openroad, from
# a LEF and DEF of the session, with the rules, model and via resistances
# that sign-off uses. The caller reads the SPEF back.

# Via resistance in ohms a cut, the kit's figures of setRC.tcl
set ::open_extraction_cuts {
    V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8
    V6 8.2   V7 8.2   V8 6.3   V9 6.3
}

proc extract_open {rules spef} {
    set folder [file rootname $spef]_extraction
    file mkdir $folder
    file delete {*}[glob -nocomplain $folder/layout*.lef]
    write_lef $folder/layout.lef
    write_def $folder/layout.def

    # One LEF a library, the technology in the first
    set script [open $folder/extract.tcl w]
    puts $script [string map [list @FOLDER@ $folder @CUTS@ $::open_extraction_cuts @RULES@ $rules @SPEF@ $spef] {
foreach lef [concat @FOLDER@/layout.lef [lsort -dictionary [glob -nocomplain @FOLDER@/layout_*.lef]]] {
    read_lef $lef
}
read_def @FOLDER@/layout.def
dict for {layer ohms} {@CUTS@} { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file @RULES@
write_spef @SPEF@
}]
    close $script

    file delete $spef
    exec openroad -no_splash -no_init -threads 1 -exit $folder/extract.tcl > $folder/extract.log 2>@1
    file delete $folder/layout.def
}
