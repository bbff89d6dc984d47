lassign $argv dir table tolerance corners
set held [lrange $argv 4 end]
set modes [dict keys $held]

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
set latencies {}
set parasitics {}
set row "%-6s %-8s %-15s %-23s %8s %8s %8s  %s"
set head [format $row mode corner ports figure flat model model-flat "register in the flat block"]
lappend lines $head [string repeat - [string length $head]]
foreach mode $modes {
  set held_groups [dict get $held $mode]
  foreach corner $corners {
    foreach side {flat model} {
      set path $dir/$mode/${side}_$corner.tsv
      if {![file exists $path]} { lappend faults "$mode $corner: no $side figures"; continue }
      set $side [load $path]
    }
    if {![info exists flat] || ![info exists model]} { unset -nocomplain flat model; continue }
    if {![dict exists $flat {parasitics capacitance_unit}]} { lappend faults "$mode $corner: the flat figures do not name their parasitics" }
    set groups [lsort -unique [lmap key [dict keys $flat] { lindex $key 0 }]]
    foreach group $held_groups {
      if {$group ni $groups} { lappend faults "$mode $corner $group: held, but not among the compared ports" }
    }
    set largest {}
    dict for {key item} $flat {
      lassign $key group figure
      lassign $item value where
      if {$figure eq "reference_latency"} {
        lappend latencies [format "  %-6s %-8s %-9s %6s  %s" $mode $corner $group $value $where]
        continue
      }
      if {$group eq "parasitics"} {
        lappend parasitics [format "  %-6s %-8s %s, *C_UNIT %s" $mode $corner $where $value]
        continue
      }
      set other [expr {[dict exists $model $key] ? [lindex [dict get $model $key] 0] : "none"}]
      set difference ""
      if {$group in $held_groups} {
        # case analysis holds these ports in this mode, so neither side may time them
        set difference held
        if {$value ne "none" || $other ne "none"} {
          lappend faults "$mode $corner $group $figure: held by case analysis, yet flat $value, model $other"
        }
      } elseif {$value eq "none" || $other eq "none"} {
        lappend faults "$mode $corner $group $figure: flat $value, model $other"
      } else {
        set difference [format %+.3f [expr {$other - $value}]]
        if {abs($other - $value) > $tolerance + 1e-9} { lappend faults "$mode $corner $group $figure: model $other, flat $value" }
        if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $group [dict get $names $figure]] }
      }
      lappend lines [format $row $mode $corner $group [dict get $names $figure] $value $other $difference $where]
    }
    if {$largest ne ""} { lappend worst [format "  %-6s %-8s %8s  %s, %s" $mode $corner {*}$largest] }
    unset flat model
  }
}

set top [list \
  "Timing models of miyako_pcl in the [join $modes { and }] modes against the flat block, in ns" \
  "flat: hand-off netlist and the corner's SPEF with the cells' and macros' Liberty of the corner" \
  "model: miyako_pcl_MODE_CORNER.lib, written from the same SPEF, with the LEF abstract, one instance under an empty top" \
  "both with the hand-off MODE.sdc, port budgets counted from the clock ports (see the note below)" \
  "a difference over $tolerance ns fails, and so does an arc on a port group that the mode holds" \
  "" "Largest difference by mode and corner:" {*}$worst "" "Parasitics of the flat block:" {*}$parasitics ""]
lappend lines "" \
  "Held groups have no arc in that mode: their ports, or the gate in front of them, are tied by the mode's" \
  "set_case_analysis. Both sides must then show none." \
  "" \
  "Note: a model has no register inside to count a budget from, so both sides take the budgets from the clock" \
  "ports here. The hand-off SDC counts them from the clock's arrival at one register (its -reference_pin), given" \
  "below: with it, an input's setup slack is smaller and its hold slack larger by that arrival, and an output's" \
  "the other way round." \
  "" "Clock arrival at the reference registers of the hand-off SDC:" {*}$latencies
set lines [concat $top $lines]
if {[llength $faults]} { lappend lines "" {*}[lmap fault $faults { string cat "FAIL " $fault }] }
set file [open $table w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
