# Worst setup paths through the trackers' round-robin picks, from the routed
# database and its extracted wires, at the corner where setup is signed off
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(PICK_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_db $::env(PICK_DB)

define_corners $corner
set files [lsort [glob -directory $::env(PICK_LIBS) *.lib]]
set macros [lsearch -all -inline $files *fakeram*]
foreach file [concat [lsearch -all -inline -not $files *fakeram*] $macros] {
  read_liberty -corner $corner $file
}
read_spef $::env(PICK_SPEF)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(PICK_SPEF)

# Each pick: its mask register and the waiting bits that it searches
set picks {
  {forward NACK}       u_fwd_tracker.u_nack_pick     u_fwd_tracker.pending_nack
  {forward reader}     u_fwd_tracker.u_read_pick     u_fwd_tracker.pending_read
  {HOME_REQ}           u_req_tracker.u_home_pick     u_req_tracker.pending_home
  {PRED_REQ}           u_req_tracker.u_pred_pick     u_req_tracker.pending_pred
  {fill reader}        u_req_tracker.u_read_pick     u_req_tracker.pending_read
  {release}            u_req_tracker.u_release_pick  u_req_tracker.hold_valid
}

proc worst_from {cells} {
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc worst_to {cells} {
  set pins [get_pins -of_objects $cells -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

set status 0
puts [format "%-16s %-12s %9s  %s" pick path slack_ps "far end"]
foreach {name mask waiting} $picks {
  set mask_cells [get_cells -quiet "$mask.above*"]
  set waiting_cells [get_cells -quiet "$waiting*"]
  if {[llength $mask_cells] == 0 || [llength $waiting_cells] == 0} {
    puts "MISS: no cells for $name ($mask, $waiting)"
    set status 1
    continue
  }
  foreach {label result} [list "from waiting" [worst_from $waiting_cells] \
                              "from mask" [worst_from $mask_cells] \
                              "into mask" [worst_to $mask_cells]] {
    lassign $result slack far
    if {$slack eq ""} {
      puts "MISS: no path $label for $name"
      set status 1
      continue
    }
    puts [format "%-16s %-12s %9.1f  %s" $name $label $slack $far]
  }
}

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts [format "%-16s %-12s %9.1f  %s" design worst [get_property $worst slack] \
  "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"]
exit $status
