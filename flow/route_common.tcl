# Procedures of the stages from the clock tree on

# The tool's own hooks, where the make include names them
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# Wire estimates
# Where the tool can take the extraction rules for its estimates, they are
# used, so that repair before routing sees the wires that sign-off extracts.
proc use_extraction_rules {} {
  if {[info commands estimate_by_extraction_rules] ne ""} {
    estimate_by_extraction_rules $::platform_dir/rcx_patterns.rules
  }
}

# Design repair with test_mode released
# test_mode is held by its case analysis, and repair leaves a constant net
# alone, so its port buffer went unrepaired (203 ps at sign-off in run 039).
# It is released while slew, capacitance and fanout are repaired or counted,
# and held again for timing, since no path from it is ever timed.
proc with_test_mode_released {script} {
  set port [get_ports test_mode]
  unset_case_analysis $port
  uplevel 1 $script
  set_case_analysis 0 $port
}

# Clock trunks: clock nets whose loads are all buffers, inverters or clock
# gates, so that they reach no register or macro clock pin
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
        incr sinks
      }
    }
    if {$loads > 0 && $sinks == 0} {
      lappend nets $net
    }
  }
  return $nets
}

# The router's clock layer range alone left most trunk nets on M2 to M5, so
# where the tool's hooks can hold a net to its layers by name, every trunk
# net is held to M6 and M7 too.
proc hold_trunk_layers {} {
  set nets [trunk_nets]
  if {[info commands hold_net_layers] ne ""} {
    hold_net_layers [lmap net $nets {get_nets [$net getName]}] {*}$::trunk_layers
    puts "trunks: [llength $nets] nets held to [join $::trunk_layers { and }]"
  } else {
    puts "trunks: [llength $nets] nets under the clock layer range only"
  }
}
