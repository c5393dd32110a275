# Scan flops in place of plain ones
source [file join [file dirname [info script]] common.tcl]

open_stage 0
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  fail "scan_en drives nothing"
}

# Every plain flop becomes its scan twin, with SE on scan_en. The reset
# synchronizers' flops have an asynchronous reset and no twin, so they stay.
set swapped 0
set swaps {}
set kept {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {![regexp {^(DFF[A-Z]*x\d+)(_ASAP7_75t_\w+)$} $name -> base suffix]} {
    continue
  }
  if {[dict exists $scan_flop_map $base]} {
    set twin [$db findMaster [dict get $scan_flop_map $base]$suffix]
    if {$twin eq "NULL"} {
      fail "no master [dict get $scan_flop_map $base]$suffix"
    }
    lappend swaps [list $inst $twin]
  } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    lappend kept [$inst getName]
  } else {
    lappend missing "[$inst getName] ($name)"
  }
}
if {[llength $missing] > 0} {
  puts "  [join [lrange $missing 0 19] "\n  "]"
  fail "[llength $missing] flops have no scan twin"
}
# The twin has two more pins, so each flop is made anew under its own name.
foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] asynchronous flops left out"

# Clock gates that synthesis inferred come with their test enable tied low.
# In shift mode every gate must pass the clock, so SE goes to scan_en, and a
# tie cell left without loads goes away.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}
puts "scan: $gates clock gates moved to scan_en"
foreach name $kept {
  puts "  left out: $name"
}

global_connect
check_supplies

save_stage
