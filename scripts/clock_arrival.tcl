# clock arrival at a pin
# the mean of the early and late arrival of the rising clock edge at one corner, in ns, as a dict of clock and time;
# derates and uncertainty are left out, so the figure is the tree's own delay
proc clock_arrival_at {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "no pin $pin_name"
  }
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} continue
      if {$path_corner ne $corner} continue
      dict lappend times $clock [$path arrival]
    }
    $paths finish
  }
  set arrival {}
  dict for {clock values} $times {
    dict set arrival $clock [expr {1e9 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $arrival
}

# clock sinks
# every flip-flop clock pin and every macro clock pin, as names without the database's escapes
proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {}
      foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK" || [string match *_CLK [$term getName]]} {
          lappend pins [$term getName]
        }
      }
    } elseif {[$master isSequential] && ![regexp {^sg13g2_(dl|s?lgcp)} [$master getName]]} {
      set pins {CLK}
    } else {
      continue
    }
    foreach pin $pins {
      lappend sinks [string map {\\ {}} [$inst getName]]/$pin
    }
  }
  return $sinks
}

# arrivals of every sink at one corner
# a dict of clock and a list of {pin arrival}
proc sink_arrivals {corner} {
  set arrivals {}
  foreach pin [clock_sinks] {
    dict for {clock time} [clock_arrival_at $pin $corner] {
      dict lappend arrivals $clock [list $pin $time]
    }
  }
  return $arrivals
}

# schedule patterns
# a pattern of the skew schedule, with '[' and ']' taken literally and '*' as the wildcard
proc schedule_glob {pattern} {
  return [string map {[ \\[ ] \\]} $pattern]
}

# the skew schedule as a list of {pattern clock slow fast}
proc read_schedule {file} {
  set rows {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
      close $stream
      error "$file: cannot read '$line'"
    }
    lappend rows $line
  }
  close $stream
  return $rows
}

# the schedule row that a sink falls under, or an empty list
proc schedule_row {schedule pin} {
  foreach row $schedule {
    set pattern [schedule_glob [lindex $row 0]]
    if {[string match $pattern $pin] || [string match $pattern/CLK $pin]} {
      return $row
    }
  }
  return {}
}

# mean arrival of a clock's flip-flops, which the port budgets and the schedule count from
proc mean_register_arrival {arrivals clock} {
  set sum 0.0
  set count 0
  foreach entry [dict get $arrivals $clock] {
    lassign $entry pin time
    if {![string match */CLK $pin]} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$sum / $count}]
}
