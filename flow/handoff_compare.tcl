lassign $argv dir table tolerance
set corners [lrange $argv 3 end]
proc load {path} {
  set found {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] group figure value where
    dict set found [list $group $figure] [list $value $where]
  }
  close $file
  return $found
}
set names {setup_slack "setup slack" hold_slack "hold slack" clock_to_output_max "clock to output, late"
  clock_to_output_min "clock to output, early"}
set faults {}
set lines {}
set worst {}
set parasitics {}
set head [format "%-8s %-15s %-23s %8s %8s %8s  %s" corner ports figure flat model model-flat "register in the flat block"]
lappend lines $head [string repeat - [string length $head]]
set latencies {}
foreach corner $corners {
  foreach side {flat model} {
    if {![file exists $dir/${side}_$corner.tsv]} { lappend faults "$corner: no $side figures"; continue }
    set $side [load $dir/${side}_$corner.tsv]
  }
  if {![info exists flat] || ![info exists model]} { unset -nocomplain flat model; continue }
  if {![dict exists $flat {parasitics capacitance_unit}]} { lappend faults "$corner: the flat figures do not name their parasitics" }
  set largest {}
  dict for {key item} $flat {
    lassign $key group figure
    lassign $item value where
    if {$figure eq "reference_latency"} { lappend latencies [format "  %-8s %-9s %6s  %s" $corner $group $value $where]; continue }
    if {$group eq "parasitics"} { lappend parasitics [format "  %-8s %s, *C_UNIT %s" $corner $where $value]; continue }
    set other [expr {[dict exists $model $key] ? [lindex [dict get $model $key] 0] : "none"}]
    set difference ""
    if {$value eq "none" || $other eq "none"} {
      lappend faults "$corner $group $figure: flat $value, model $other"
    } else {
      set difference [format %+.3f [expr {$other - $value}]]
      if {abs($other - $value) > $tolerance + 1e-9} { lappend faults "$corner $group $figure: model $other, flat $value" }
      if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $group [dict get $names $figure]] }
    }
    lappend lines [format "%-8s %-15s %-23s %8s %8s %8s  %s" $corner $group [dict get $names $figure] $value $other $difference $where]
  }
  if {$largest ne ""} { lappend worst [format "  %-8s %8s  %s, %s" $corner {*}$largest] }
  unset flat model
}
set top [list \
  "Timing models of miyako_pcl against the flat block, func mode, in ns" \
  "flat: hand-off netlist and the corner's SPEF with the cells' and macros' Liberty of the corner" \
  "model: miyako_pcl_CORNER.lib, written from the same SPEF, with the LEF abstract, one instance under an empty top" \
  "both with the hand-off func.sdc, port budgets counted from the clock ports (see the note below)" \
  "a difference over $tolerance ns fails" \
  "" "Largest difference by corner:" {*}$worst "" "Parasitics of the flat block:" {*}$parasitics ""]
set lines [concat $top $lines]
lappend lines "" \
  "Note: a model has no register inside to count a budget from, so both sides take the budgets from the clock" \
  "ports here. The sign-off SDC counts them from the clock's arrival at one register (its -reference_pin), given" \
  "below: with it, an input's setup slack is smaller and its hold slack larger by that arrival, and an output's" \
  "the other way round. The chip meets the same figures when its neighbours' clocks arrive that much late." \
  "" "Clock arrival at the reference registers of the hand-off func.sdc:" {*}$latencies
if {[llength $faults]} { lappend lines "" {*}[lmap fault $faults { string cat "FAIL " $fault }] }
set file [open $table w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
