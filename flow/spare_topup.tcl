# flops that the final placement took out of reach of the spare groups get groups of their own before legalizing
source flow/spare_place.tcl
set flops [flop_points]
set added {}
dict for {region spec} $spare_regions {
  if {![dict exists $flops $region]} continue
  set count [cover [dict get $spec letter] [dict get $flops $region]]
  if {$count} { lappend added "$count in $region" }
}
puts "spare groups added after the final placement: [expr {[llength $added] ? [join $added {, }] : "none"}]"
