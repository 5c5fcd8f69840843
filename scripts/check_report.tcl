# =============================================================================
# check_report.tcl : layout, result lines and verdict of the layout checks
# =============================================================================

set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc pass {text} {
    puts "ok   $text"
}

# The layout named by DESIGN, .odb or .def, on the slow libraries
set design_file $::env(DESIGN)
read_libraries slow
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}

# A failed check ends the run with an error, so the caller sees it
proc finish_check {name} {
    if {[llength $::failures]} {
        error "$name: [llength $::failures] failure(s) in $::design_file"
    }
    puts "$name: $::design_file passed"
}
