# ============================================================================
# activity.tcl
# Net activity of a simulation given to every pin
# ============================================================================

# The simulator writes activity by net, at the level of the DUT, while the
# timer takes it by pin. Each net's figures are therefore given to every pin
# on it, in a second file that is read back.
proc saif_name {name} {
  regsub -all {([^A-Za-z0-9_])} $name {\\\1}
}

proc read_net_activity {path} {
  set file [open $path]
  set scopes {}
  set nets {}
  set duration 0
  set unit 1.0
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE (\d+) (fs|ps|ns)\)} $line -> count scale]} {
      set unit [expr {$count * [dict get {fs 0.001 ps 1.0 ns 1000.0} $scale]}]
      continue
    }
    if {[string match "(INSTANCE *" $line]} { lappend scopes INSTANCE; continue }
    if {$line eq "(NET"} { lappend scopes NET; continue }
    if {$line eq ")"} { set scopes [lrange $scopes 0 end-1]; continue }
    if {$scopes ne {INSTANCE INSTANCE NET}} continue
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
      dict set nets [string map {\\ ""} $name] [list $t0 $t1 $tx $tc]
    }
  }
  close $file
  return [list [expr {$duration * $unit}] $unit $nets]
}

proc write_pin_activity {nets unit duration path} {
  set block [ord::get_db_block]
  set pins 0
  set found 0
  set lines [list "(SAIFILE" "(SAIFVERSION \"2.0\")" "(DIRECTION \"backward\")" "(DIVIDER / )" \
    "(TIMESCALE [expr {round($unit * 1000)}] fs)" "(DURATION [expr {round($duration / $unit)}])" \
    "(INSTANCE nisyros_mac_tb" "(INSTANCE dut" "(NET"]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set name [string map {\\ ""} [$bterm getName]]
    if {[dict exists $nets $name]} {
      incr found
      lassign [dict get $nets $name] t0 t1 tx tc
      lappend lines "([saif_name $name] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))"
    }
  }
  lappend lines ")"
  foreach inst [$block getInsts] {
    set entries {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      incr pins
      set name [string map {\\ ""} [$net getName]]
      if {![dict exists $nets $name]} continue
      incr found
      lassign [dict get $nets $name] t0 t1 tx tc
      lappend entries "([saif_name [[$iterm getMTerm] getName]] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))"
    }
    if {[llength $entries]} {
      lappend lines "(INSTANCE [saif_name [string map {\\ ""} [$inst getName]]]" "(NET" {*}$entries ")" ")"
    }
  }
  lappend lines ")" ")" ")"
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  return [list $found $pins]
}
