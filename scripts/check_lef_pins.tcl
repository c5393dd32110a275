# Pins of a LEF abstract against a reference pin table
#
# usage: tclsh scripts/check_lef_pins.tcl LEF REFERENCE
#        tclsh scripts/check_lef_pins.tcl -table LEF > REFERENCE

set misses 0
set compared 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

proc finish {} {
  puts "check_lef_pins: $::compared pins compared, $::misses misses"
  exit [expr {$::misses > 0}]
}

proc numbers {values} {
  foreach value $values {
    if {![string is double -strict $value]} {
      return 0
    }
  }
  return 1
}

# Shape key
# Values are brought to one format and rectangle corners to one order, so
# that 150.39 and 150.390 compare equal.
proc shape_key {layer text} {
  set words [regexp -all -inline {\S+} $text]
  set kind [lindex $words 0]
  set values [lrange $words 1 end]
  set mask {}
  if {[lindex $values 0] eq "MASK"} {
    set mask [lrange $values 0 1]
    set values [lrange $values 2 end]
  }
  if {![numbers $values]} {
    error "$text has a value that is no number"
  }
  switch -- $kind {
    RECT {
      if {[llength $values] != 4} {
        error "$text is no rectangle"
      }
      lassign $values x1 y1 x2 y2
      set values [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
    POLYGON {
      if {[llength $values] < 6 || [llength $values] % 2} {
        error "$text is no polygon"
      }
    }
    default {
      error "$kind shapes are not read by this check"
    }
  }
  set values [lmap value $values {format %.4f $value}]
  return [concat $layer $kind $mask $values]
}

# Rectangle of a plain RECT key, empty for any other shape
proc rectangle {key} {
  if {[lindex $key 1] ne "RECT" || [llength $key] != 6} {
    return {}
  }
  return [lrange $key 2 5]
}

# LEF reader
# Statements are read word by word with their line numbers. Anything that
# the reader does not know stops it with an error, so that a pin can never
# be skipped unseen.
namespace eval lef {
  variable words {}
  variable lines {}
  variable next 0
}

proc lef::load {file} {
  variable words {}
  variable lines {}
  variable next 0
  set channel [open $file]
  set content [read $channel]
  close $channel
  set number 0
  foreach text [split $content "\n"] {
    incr number
    regsub {#.*} $text {} text
    foreach word [regexp -all -inline {"[^"]*"|[^\s;]+|;} $text] {
      lappend words $word
      lappend lines $number
    }
  }
}

proc lef::line {} {
  variable lines
  variable next
  if {$next < [llength $lines]} {
    return [lindex $lines $next]
  }
  return "end of file"
}

proc lef::peek {} {
  variable words
  variable next
  return [lindex $words $next]
}

proc lef::take {} {
  variable words
  variable next
  if {$next >= [llength $words]} {
    error "file ends inside a statement"
  }
  set word [lindex $words $next]
  incr next
  return $word
}

proc lef::statement {} {
  set result {}
  while {[set word [take]] ne ";"} {
    lappend result $word
  }
  return $result
}

proc lef::expect {wanted} {
  set start [line]
  set word [take]
  if {$word ne $wanted} {
    error "line $start: $wanted expected, $word found"
  }
}

proc lef::skip_block {name} {
  while {!([take] eq "END" && [peek] eq $name)} {
  }
  take
}

proc lef::parse {file} {
  load $file
  set macros [dict create]
  while {[peek] ne ""} {
    set start [line]
    set word [take]
    switch -- $word {
      VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - MANUFACTURINGGRID - USEMINSPACING -
      CLEARANCEMEASURE - NOWIREEXTENSIONATPIN {
        statement
      }
      UNITS - PROPERTYDEFINITIONS {
        skip_block $word
      }
      SITE {
        skip_block [take]
      }
      MACRO {
        set name [take]
        dict set macros $name [macro $name]
      }
      END {
        expect LIBRARY
      }
      default {
        error "line $start: $word is not read by this check"
      }
    }
  }
  return $macros
}

proc lef::macro {name} {
  set macro [dict create size {} origin {0 0} pins [dict create]]
  while 1 {
    set start [line]
    set word [take]
    switch -- $word {
      CLASS - FOREIGN - SYMMETRY - SITE - EEQ - LEQ - SOURCE - FIXEDMASK - PROPERTY {
        statement
      }
      SIZE {
        set values [statement]
        if {[llength $values] != 3 || [lindex $values 1] ne "BY" || ![::numbers [lreplace $values 1 1]]} {
          error "line $start: SIZE [join $values] is no size"
        }
        dict set macro size [lreplace $values 1 1]
      }
      ORIGIN {
        set values [statement]
        if {[llength $values] != 2 || ![::numbers $values]} {
          error "line $start: ORIGIN [join $values] is no point"
        }
        dict set macro origin $values
      }
      PIN {
        set pin [take]
        if {[dict exists $macro pins $pin]} {
          error "line $start: pin $pin is given twice"
        }
        dict set macro pins $pin [pin $pin]
      }
      OBS - DENSITY {
        while {[peek] ne "END"} {
          statement
        }
        take
      }
      END {
        expect $name
        if {[dict get $macro size] eq ""} {
          error "line $start: MACRO $name has no SIZE"
        }
        return $macro
      }
      default {
        error "line $start: $word in MACRO $name is not read by this check"
      }
    }
  }
}

proc lef::pin {name} {
  set pin [dict create direction - use - shapes {}]
  while 1 {
    set start [line]
    set word [take]
    switch -glob -- $word {
      DIRECTION {
        dict set pin direction [join [statement]]
      }
      USE {
        dict set pin use [join [statement]]
      }
      PORT {
        dict set pin shapes [concat [dict get $pin shapes] [port]]
      }
      END {
        expect $name
        return $pin
      }
      SHAPE - TAPERRULE - MUSTJOIN - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY - PROPERTY - ANTENNA* {
        statement
      }
      default {
        error "line $start: $word in PIN $name is not read by this check"
      }
    }
  }
}

proc lef::port {} {
  set shapes {}
  set layer {}
  while 1 {
    set start [line]
    set word [take]
    switch -- $word {
      END {
        return $shapes
      }
      CLASS {
        statement
      }
      LAYER {
        set values [statement]
        if {[llength $values] != 1} {
          error "line $start: LAYER [join $values] with rules is not read by this check"
        }
        set layer [lindex $values 0]
      }
      RECT - POLYGON {
        set text [join [concat $word [statement]]]
        if {$layer eq ""} {
          error "line $start: $word before any LAYER"
        }
        if {[catch {::shape_key $layer $text} message]} {
          error "line $start: $message"
        }
        lappend shapes [list $layer $text]
      }
      default {
        error "line $start: $word in a PORT is not read by this check"
      }
    }
  }
}

# Reference table
proc read_reference {file} {
  set channel [open $file]
  set content [read $channel]
  close $channel
  set macro [dict create name {} size {} origin {0 0} pins [dict create]]
  set number 0
  foreach text [split $content "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $text]
    if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
      continue
    }
    set name [lindex $words 1]
    switch -- [lindex $words 0] {
      macro {
        if {[llength $words] != 2} {
          error "line $number is not read: $text"
        }
        dict set macro name $name
        continue
      }
      size - origin {
        if {[llength $words] != 3 || ![numbers [lrange $words 1 2]]} {
          error "line $number is not read: $text"
        }
        dict set macro [lindex $words 0] [lrange $words 1 2]
        continue
      }
      pin {
        if {[llength $words] < 4 || [dict exists $macro pins $name]} {
          error "line $number is not read: $text"
        }
        dict set macro pins $name [dict create direction [join [lrange $words 2 end-1]] \
          use [lindex $words end] shapes {}]
        continue
      }
      shape {
        if {[llength $words] < 4 || ![dict exists $macro pins $name]} {
          error "line $number is not read: $text"
        }
        set layer [lindex $words 2]
        set shape [join [lrange $words 3 end]]
        if {[catch {shape_key $layer $shape} message]} {
          error "line $number: $message"
        }
        set shapes [dict get $macro pins $name shapes]
        lappend shapes [list $layer $shape]
        dict set macro pins $name shapes $shapes
        continue
      }
    }
    error "line $number is not read: $text"
  }
  if {[dict get $macro name] eq "" || [dict get $macro size] eq ""} {
    error "no macro or size line"
  }
  return $macro
}

proc write_table {name macro} {
  puts "# pin NAME DIRECTION USE, shape NAME LAYER SHAPE, in microns as the LEF gives them"
  puts "macro $name"
  puts "size [dict get $macro size]"
  puts "origin [dict get $macro origin]"
  dict for {pin data} [dict get $macro pins] {
    puts "pin $pin [dict get $data direction] [dict get $data use]"
    foreach shape [dict get $data shapes] {
      puts "shape $pin [join $shape]"
    }
  }
}

proc shapes_text {shapes} {
  if {[llength $shapes] == 0} {
    return "no shape"
  }
  return [join [lmap shape $shapes {join $shape}] ", "]
}

proc same_values {first second} {
  foreach a $first b $second {
    if {$a eq "" || $b eq "" || [format %.4f $a] ne [format %.4f $b]} {
      return 0
    }
  }
  return 1
}

# Shapes of one pin
# Shapes found in both are set aside first. Of the rest, a shape whose
# rectangle reappears on another layer changed layer, and one of the same
# size on the same layer moved. What is left is paired in order as changed,
# and the remainder is missing or added.
proc compare_shapes {pin reference_shapes built_shapes} {
  set remaining {}
  foreach shape $built_shapes {
    lappend remaining [list [shape_key {*}$shape] {*}$shape]
  }
  set lost {}
  foreach shape $reference_shapes {
    set key [shape_key {*}$shape]
    set index [lsearch -exact -index 0 $remaining $key]
    if {$index >= 0} {
      set remaining [lreplace $remaining $index $index]
    } else {
      lappend lost [list $key {*}$shape]
    }
  }
  set gained $remaining

  set unpaired {}
  foreach old $lost {
    lassign $old old_key old_layer old_text
    set found -1
    set index 0
    foreach new $gained {
      if {[lrange [lindex $new 0] 1 end] eq [lrange $old_key 1 end]} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} {
      lappend unpaired $old
      continue
    }
    lassign [lindex $gained $found] new_key new_layer new_text
    set gained [lreplace $gained $found $found]
    miss "pin $pin layer changed from $old_layer to $new_layer at $new_text"
  }

  set lost $unpaired
  set unpaired {}
  foreach old $lost {
    lassign $old old_key old_layer old_text
    lassign [rectangle $old_key] x1 y1 x2 y2
    set found -1
    set nearest Inf
    set index 0
    foreach new $gained {
      lassign [rectangle [lindex $new 0]] u1 v1 u2 v2
      if {$x1 ne "" && $u1 ne "" && [lindex $new 1] eq $old_layer
          && abs(($u2 - $u1) - ($x2 - $x1)) < 1e-6 && abs(($v2 - $v1) - ($y2 - $y1)) < 1e-6} {
        set distance [expr {abs($u1 - $x1) + abs($v1 - $y1)}]
        if {$distance < $nearest} {
          set nearest $distance
          set found $index
        }
      }
      incr index
    }
    if {$found < 0} {
      lappend unpaired $old
      continue
    }
    lassign [lindex $gained $found] new_key new_layer new_text
    lassign [rectangle $new_key] u1 v1
    set gained [lreplace $gained $found $found]
    miss [format "pin %s moved from %s %s to %s %s (by %.3f %.3f um)" $pin $old_layer $old_text \
      $new_layer $new_text [expr {$u1 - $x1}] [expr {$v1 - $y1}]]
  }

  foreach old $unpaired {
    lassign $old old_key old_layer old_text
    if {[llength $gained] > 0} {
      lassign [lindex $gained 0] new_key new_layer new_text
      set gained [lrange $gained 1 end]
      miss "pin $pin shape changed from $old_layer $old_text to $new_layer $new_text"
    } else {
      miss "pin $pin shape $old_layer $old_text missing"
    }
  }
  foreach new $gained {
    lassign $new new_key new_layer new_text
    miss "pin $pin shape $new_layer $new_text added"
  }
}

proc shown {value} {
  return [expr {$value eq "-" ? "not given" : $value}]
}

# Table of a released LEF
if {[lindex $argv 0] eq "-table"} {
  if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_lef_pins.tcl -table LEF"
    exit 1
  }
  set lef_file [lindex $argv 1]
  if {[catch {lef::parse $lef_file} macros]} {
    puts stderr "check_lef_pins: $lef_file: $macros"
    exit 1
  }
  if {[dict size $macros] != 1} {
    puts stderr "check_lef_pins: $lef_file has [dict size $macros] macros, one expected"
    exit 1
  }
  set name [lindex [dict keys $macros] 0]
  set macro [dict get $macros $name]
  if {[dict size [dict get $macro pins]] == 0} {
    puts stderr "check_lef_pins: MACRO $name of $lef_file has no PIN"
    exit 1
  }
  write_table $name $macro
  exit 0
}

# Inputs
if {[llength $argv] != 2} {
  miss "usage: tclsh check_lef_pins.tcl LEF REFERENCE"
  finish
}
lassign $argv lef_file reference_file
foreach file [list $lef_file $reference_file] {
  if {![file isfile $file] || ![file readable $file]} {
    miss "no readable file at $file"
    finish
  }
}
if {[catch {read_reference $reference_file} reference]} {
  miss "reference $reference_file: $reference"
  finish
}
set name [dict get $reference name]
set reference_pins [dict get $reference pins]
if {[dict size $reference_pins] == 0} {
  miss "no pin in the reference $reference_file"
  finish
}
if {[catch {lef::parse $lef_file} macros]} {
  miss "$lef_file not read: $macros"
  finish
}
if {![dict exists $macros $name]} {
  miss "no MACRO $name in $lef_file"
  finish
}
set built [dict get $macros $name]
set built_pins [dict get $built pins]
if {[dict size $built_pins] == 0} {
  miss "no PIN in MACRO $name of $lef_file"
  finish
}

# Outline
foreach field {size origin} keyword {SIZE ORIGIN} separator {" BY " " "} {
  set wanted [dict get $reference $field]
  set found [dict get $built $field]
  if {![same_values $wanted $found]} {
    miss "$keyword [join $found $separator], the reference has [join $wanted $separator]"
  }
}

# Pins
set compared [dict size $reference_pins]
dict for {pin wanted} $reference_pins {
  if {![dict exists $built_pins $pin]} {
    miss "pin $pin missing, the reference has it at [shapes_text [dict get $wanted shapes]]"
    continue
  }
  set found [dict get $built_pins $pin]
  foreach field {direction use} keyword {DIRECTION USE} {
    if {[dict get $found $field] ne [dict get $wanted $field]} {
      miss "pin $pin $keyword [shown [dict get $found $field]], the reference has [shown [dict get $wanted $field]]"
    }
  }
  compare_shapes $pin [dict get $wanted shapes] [dict get $found shapes]
}
dict for {pin found} $built_pins {
  if {![dict exists $reference_pins $pin]} {
    miss "pin $pin added at [shapes_text [dict get $found shapes]], not in the reference"
  }
}

finish
