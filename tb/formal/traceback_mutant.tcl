# MUTANT
# The compare "difference > 13" of tracer stage 18 reads bit 0 of the difference stuck at 1.
# Each of the two compares (one for each reliability bit) is a mutant of its own, picked by
# the argument. Nothing is optimised before the search, so the two are not merged.
set compare [lindex $argv 0]

yosys read_slang --keep-hierarchy -G REL_WINDOW=24 --top tcd_traceback tcd_pkg.sv \
    tcd_tracer.sv tcd_traceback.sv
yosys proc
yosys flatten
yosys opt_clean
yosys rename tcd_traceback gold
yosys copy gold gate

set matches {}
set listing [yosys tee -q -s result.string select -list {w:g_stage[18].u_tracer.difference} %co:+\[A\] {t:$gt} %i]
foreach line [split $listing "\n"] {
  set cell [lindex [split [string trim $line] /] end]
  if {$cell eq "" || [string first gate/ [string trim $line]] != 0} {
    continue
  }
  if {[regexp {connect \\B 4'1101\s} [yosys tee -q -s result.string dump gate/$cell]]} {
    lappend matches $cell
  }
}
if {[llength $matches] != 2} {
  error "expected two compares of stage 18 with 13, found [llength $matches]: $matches"
}
set cell [lindex [lsort -dictionary $matches] $compare]
puts "mutant: compare $cell of stage 18, bit 0 of A stuck at 1"
yosys mutate -mode const1 -module gate -cell $cell -port A -portbit 0

# MITER
# Every register becomes an input and an output of both copies, so the proof holds from any
# state that the two share. The clocks of the registers are left out, since the cut leaves
# them without a load.
yosys expose -dff -evert-dff gold gate
yosys delete -port {gold/o:*.c} {gate/o:*.c}
yosys opt_clean
yosys check -assert gold gate
yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter
