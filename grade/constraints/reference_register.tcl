# Reference register of the port budgets

# A reference within half a picosecond of the mean moves no budget by half its 1 ps resolution.
namespace eval ::reference_register {
    variable tolerance_ps 0.5
}

# {pin {corner ps}} of the clock's rising-edge registers, and {corner ps} of their mean; both empty before the tree
proc ::reference_register::arrivals {clock} {
    set arrivals {}
    set means {}

    # layout tool and synthesis
    if {[info commands ::clock_arrival::sinks] ne ""} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict set means $corner [expr {[sta::time_ui_sta [::clock_arrival::mean $pins]] * 1e12}]
            dict for {pin time} $pins {
                dict set arrivals $pin $corner [expr {[sta::time_ui_sta $time] * 1e12}]
            }
        }
        return [list $arrivals $means]
    }

    # timer
    lassign [::clock_arrival::measure $clock] name pins corner_means
    dict for {corner time} $corner_means {
        dict set means $corner [expr {$time * 1e12}]
    }
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        dict for {corner time} [dict get $rising $name] {
            dict set arrivals $pin $corner [expr {$time * 1e12}]
        }
    }
    return [list $arrivals $means]
}

# The words '-clock CLOCK -reference_pin PIN' for the port budgets; '-clock CLOCK' before the tree
# The previous release's register stays while it is within the tolerance of the mean at every
# corner of the session. Otherwise the register nearest the mean in whole ps is taken, the first
# by name among equals, and the change is printed. An empty previous name takes that register too.
proc at_reference_register {clock previous} {
    lassign [::reference_register::arrivals $clock] arrivals means
    if {![dict size $means]} {
        return [list -clock $clock]
    }
    if {![dict size $arrivals]} {
        error "at_reference_register: $clock reaches no register on a rising edge"
    }

    # Rank each register by its worst gap over the corners
    # Skip the SRAMs' clock pins, which the layout tool's list of sinks still holds.
    set gaps {}
    set ranked {}
    dict for {pin corners} $arrivals {
        set instance [$pin instance]
        if {[get_property $instance is_macro] || [get_property $instance is_memory]} continue
        set gap 0.0
        dict for {corner time} $corners {
            set gap [expr {max($gap, abs($time - [dict get $means $corner]))}]
        }
        set label [string map {\\ {}} [get_full_name $pin]]
        dict set gaps $label [list $gap $pin]
        lappend ranked [list [expr {round($gap)}] $label $pin]
    }

    # Count from the clock pin where only macros are clocked, as the layout tool does
    if {![llength $ranked]} {
        return [list -clock $clock]
    }

    # Keep the previous register while it stays near the mean
    if {$previous ne ""} {
        if {![dict exists $gaps $previous]} {
            error "at_reference_register: $previous is no clock pin of a rising-edge register of $clock"
        }
        lassign [dict get $gaps $previous] gap pin
        if {$gap <= $::reference_register::tolerance_ps} {
            puts "reference_register: $clock keeps $previous, [format %.3f $gap] ps from the mean"
            return [list -clock $clock -reference_pin $pin]
        }
        set reason "$previous is [format %.3f $gap] ps from the mean, beyond [format %.1f $::reference_register::tolerance_ps] ps"
    } else {
        set reason "no previous register is named"
    }

    # Take the nearest in whole ps, then the first by name
    lassign [lindex [lsort -integer -index 0 [lsort -index 1 $ranked]] 0] rounded label pin
    puts "reference_register: $clock CHANGES to $label, [format %.3f [lindex [dict get $gaps $label] 0]] ps from the mean, because $reason"
    return [list -clock $clock -reference_pin $pin]
}
