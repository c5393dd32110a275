# Grade figures and Liberty reading shared by the grade script and its check

namespace eval grade {
    # transition limits in ps
    variable data_limit_ps 80.0
    variable clock_limit_ps 50.0

    variable corners {SS FF TT}
    variable families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    variable flavours {LVT RVT SLVT}
    variable macros {fakeram_256x64 fakeram7_64x256 fakeram7_64x21}

    # cell early, cell late, net early, net late, macro early, macro late.
    # Aging is a further 6% on late cell delays only (1.05 x 1.06 and
    # 1.10 x 1.06), so the capture clock is never slowed by it.
    variable derates {
        SS      {0.95 1.05  0.95 1.05  0.90 1.10}
        SS_aged {0.95 1.113 0.95 1.05  0.90 1.166}
        FF      {0.95 1.05  0.95 1.05  0.90 1.10}
        FF_aged {0.95 1.113 0.95 1.05  0.90 1.166}
        TT      {0.95 1.05  0.95 1.05  0.90 1.10}
    }
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc kit_files {kit_dir corner} {
    set files {}
    foreach flavour $::grade::flavours {
        foreach {family date} $::grade::families {
            set stem asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$date.lib
            set found [glob -nocomplain -directory $kit_dir $stem $stem.gz]
            if {[llength $found] != 1} {
                error "$kit_dir: expected one of $stem and $stem.gz"
            }
            lappend files [lindex $found 0]
        }
    }
    foreach macro $::grade::macros {
        set path [file join $kit_dir $macro.lib]
        if {![file exists $path]} {
            error "$path: missing"
        }
        lappend files $path
    }
    return $files
}

proc time_scale_ps {text path} {
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
        error "$path: no time_unit of 1ps or 1ns"
    }
    return [expr {$unit eq "ns" ? 1000.0 : 1.0}]
}

# For each line, the index of the line that opened its pin or bus group (-1
# outside one), with the groups that hold 'clock : true' and those that have
# their own max_transition.
proc pin_groups {lines} {
    set stack {}
    set owners {}
    set clock_groups [dict create]
    set limited_groups [dict create]
    set index 0
    foreach line $lines {
        set owner [expr {[llength $stack] ? [lindex $stack end] : -1}]
        lappend owners $owner
        # table rows hold neither braces nor the attributes read here
        if {[string first "\{" $line] < 0 && [string first "\}" $line] < 0
                && [string first "clock" $line] < 0 && [string first "max_transition" $line] < 0} {
            incr index
            continue
        }
        set bare [regsub -all {"[^"]*"} $line ""]
        if {$owner >= 0 && [regexp {^\s*clock\s*:\s*true} $bare]} {
            dict set clock_groups $owner 1
        }
        if {$owner >= 0 && [regexp {^\s*max_transition\s*:} $bare]} {
            dict set limited_groups $owner 1
        }
        set opens [regexp -all {\{} $bare]
        set closes [regexp -all {\}} $bare]
        set is_pin [regexp {^\s*(pin|bus)\s*\(} $bare]
        for {set step 0} {$step < $opens} {incr step} {
            lappend stack [expr {$is_pin && $step == 0 ? $index : $owner}]
        }
        for {set step 0} {$step < $closes} {incr step} {
            set stack [lrange $stack 0 end-1]
        }
        incr index
    }
    if {[llength $stack]} {
        error "unbalanced braces"
    }
    return [list $owners $clock_groups $limited_groups]
}
