# state of the net on a pin: {open ""}, {low NET} on a tie-low cell, {tied NET} on a tie-high cell or {live NET}
proc spare_pin_state {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {open ""} }
  set net [$iterm getNet]
  set state live
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    switch [[$other getMTerm] getName] {
      L_LO { return [list low [$net getName]] }
      L_HI { set state tied }
    }
  }
  list $state [$net getName]
}

# spare-named flops as {spares used refused}, refused as a dictionary of reasons by name
# a spare has clock and reset on tie-low nets, and a used spare has both live
# a flop with a single pin live is refused, because a metal change that uses a spare wires both
proc spare_classes {} {
  global spare_prefix
  set spares {}
  set used {}
  set refused {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name] || [$inst findITerm CLK] eq "NULL"} continue
    set open {}
    set live {}
    set tied {}
    set high {}
    foreach pin {CLK RESET_B} {
      lassign [spare_pin_state $inst $pin] state net
      switch $state {
        open { lappend open $pin }
        live { lappend live "$pin live on $net" }
        low { lappend tied "$pin tied on $net" }
        tied {
          lappend tied "$pin tied on $net"
          lappend high "$pin on $net"
        }
      }
    }
    if {[llength $open]} {
      dict set refused $name "$name has no [join $open " and no "] connection"
    } elseif {![llength $live] && ![llength $high]} {
      lappend spares $name
    } elseif {![llength $tied]} {
      lappend used $name
    } elseif {[llength $live]} {
      dict set refused $name "$name has [join $live " and "] but [join $tied " and "]"
    } else {
      dict set refused $name "$name has [join $high " and "] instead of a tie-low net"
    }
  }
  list $spares $used $refused
}
