# ============================================================================
# nominal_output_arcs.tcl  Views with clock-to-output left nominal
# ============================================================================

lassign $argv source target
file mkdir $target
foreach name {jrp.lef jrp_slow_ports.txt jrp_fast_ports.txt} {
  file copy -force $source/$name $target/$name
}

# The derate that each view's clock-to-output carries is divided out again
foreach {corner derate} {slow 1.05 fast 0.95} {
  set handle [open $source/jrp_$corner.lib]
  set text [read $handle]
  close $handle
  set pattern {(cell_(?:rise|fall)\(template_1\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)}
  set pieces {}
  set last 0
  set count 0
  foreach {whole head values} [regexp -all -inline -indices $pattern $text] {
    set nominal [lmap value [split [string range $text {*}$values] ,] {format %.5f [expr {$value / $derate}]}]
    lappend pieces [string range $text $last [lindex $values 0]-1] [join $nominal ,]
    set last [expr {[lindex $values 1] + 1}]
    incr count
  }
  lappend pieces [string range $text $last end]
  if {$count == 0} {
    error "no clock-to-output table in $source/jrp_$corner.lib"
  }
  set handle [open $target/jrp_$corner.lib w]
  puts -nonewline $handle [join $pieces ""]
  close $handle
  puts "jrp_$corner.lib: $count clock-to-output tables divided by $derate"
}
