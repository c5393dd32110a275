# Clock nets of the routed design, coloured by layer
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Layer colours can only be set while the GUI runs, so this script is run
# under -gui.
set trunk_colours {#e8402a #3f7fff}
set lower_colour "#8c8c8c"

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
set tech [ord::get_db_tech]
set trunk_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set lower_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {($level > 0 && $level < $trunk_level) || [$layer getType] eq "CUT"} {
    gui::set_display_controls "Layers/[$layer getName]" color $lower_colour
  }
  if {$level > 0 && $level < $trunk_level} {
    lappend lower_layers [$layer getName]
  }
}
foreach layer $trunk_layers colour $trunk_colours {
  gui::set_display_controls "Layers/$layer" color $colour
}
foreach layer $supply_layers {
  gui::set_display_controls "Layers/$layer" visible false
}

# Legend in a strip under the block
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[[$block getDieArea] xMax] / $dbu}]
set height [expr {[[$block getDieArea] yMax] / $dbu}]
set x 4
foreach text [list {*}$trunk_layers "[lindex $lower_layers 0] to [lindex $lower_layers end] and vias"] \
        colour [list {*}$trunk_colours $lower_colour] {
  add_label -position [list $x -6] -anchor "left center" -color $colour -size 14 $text
  set x [expr {$x + 20}]
}

# Without an area the picture comes out empty under the GUI, because the
# view has not yet been fitted to the block.
save_image -resolution $::env(PICTURE_RESOLUTION) -area [list 0 -12 $width $height] [file normalize $::env(PICTURE_PNG)]
