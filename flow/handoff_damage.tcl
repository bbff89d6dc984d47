lassign $argv kind good bad
set file [open $good]
set text [read $file]
close $file
proc must {count what} { if {!$count} { error "$what: nothing to damage" } }

switch $kind {
  sdc {
    must [regsub -all {get_ports \{frame_valid\}} $text {get_ports {frame_vaild}} text] "frame_valid in $good"
  }
  lef {
    must [regexp {\n  SIZE ([0-9.]+) BY} $text -> width] "SIZE in $good"
    must [regsub {\n  SIZE [0-9.]+ BY} $text "\n  SIZE [expr {$width + 1}] BY" text] "SIZE in $good"
    set start [string first "\n  PIN frame_valid\n" $text]
    set end [string first "\n  END frame_valid\n" $text]
    must [expr {$start >= 0 && $end > $start}] "PIN frame_valid in $good"
    set pin [string range $text $start $end]
    must [regsub -all {LAYER \S+ ;} $pin {LAYER TopMetal1 ;} pin] "frame_valid's layer"
    set text [string replace $text $start $end $pin]
    set start [string first "\n  PIN VDD\n" $text]
    set port [string first "\n    PORT\n" $text $start]
    set port_end [string first "\n    END\n" $text $port]
    must [expr {$start >= 0 && $port > $start && $port_end > $port}] "a VDD port in $good"
    set text [string replace $text $port [expr {$port_end + 7}] ""]
    must [regsub {\n  OBS\n} $text "\n  OBS\n    LAYER TopMetal2 ;\n      RECT 0 0 10 10 ;\n" text] "OBS in $good"
  }
  move_pin {
    set start [string first "\n  PIN frame_valid\n" $text]
    set end [string first "\n  END frame_valid\n" $text]
    must [expr {$start >= 0 && $end > $start}] "PIN frame_valid in $good"
    set pin [string range $text $start $end]
    must [regexp {RECT (\S+) (\S+) (\S+) (\S+) ;} $pin -> x0 y0 x1 y1] "a RECT of frame_valid in $good"
    set moved [format "RECT %s %s %s %s ;" $x0 [expr {$y0 + 2.0}] $x1 [expr {$y1 + 2.0}]]
    must [regsub {RECT \S+ \S+ \S+ \S+ ;} $pin $moved pin] "frame_valid's shape"
    set text [string replace $text $start $end $pin]
  }
  default { error "no damage for $kind" }
}
set file [open $bad w]
puts -nonewline $file $text
close $file
