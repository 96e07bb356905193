# INPUTS
# A missing file stops the session here, before the reader takes it for an empty design.
foreach variable {DEF SPEF SDC TECH_LEF MACRO_LEF} {
    if {![file readable $::env($variable)]} {
        puts "FAIL  $variable: no file $::env($variable)"
        exit 1
    }
}
foreach file [concat $::env(LIBS) $::env(CELL_LEFS)] {
    if {![file readable $file]} {
        puts "FAIL  no file $file"
        exit 1
    }
}

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
