# =============================================================================
# saif_activity.tcl : net activity from a simulation's SAIF file
# =============================================================================

# The simulation's SAIF names the nets of a flat netlist, which the timer's
# own reader matches only to ports. This reader gives each net's toggle
# rate and duty to every pin on it. Nets in scopes below the given one are
# left to their own sessions.
#
# annotate_saif FILE SCOPE CLOCK returns a dict: nets (read), matched,
# pins (annotated), signal_pins (all) and duration_ns.
proc annotate_saif {file scope clock} {
    set by_name [dict create]
    foreach net [get_nets *] {
        dict set by_name [string map {\\ {}} [get_full_name $net]] $net
    }
    set period [get_property [get_clocks $clock] period]

    set handle [open $file]
    set path     {}
    set duration 0
    set to_ps    0
    set nets     0
    set matched  0
    set pins     0
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend path [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            lappend path NET
        } elseif {$line eq ")"} {
            set path [lrange $path 0 end-1]
        } elseif {[regexp {^\(TIMESCALE (\d+) (ps|ns|fs)\)$} $line -> count unit]} {
            set to_ps [expr {$count * [dict get {fs 0.001 ps 1.0 ns 1000.0} $unit]}]
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
        } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
            if {[join [lrange $path 0 end-1] /] ne $scope || [lindex $path end] ne "NET"} continue
            incr nets
            set name [string map {\\ {}} $name]
            if {![dict exists $by_name $name]} continue
            incr matched
            set on_net [get_pins -quiet -of_objects [dict get $by_name $name]]
            if {$on_net eq ""} continue
            set span [expr {$low + $high + $unknown}]
            set activity [expr {$toggles * $period / ($duration * $to_ps)}]
            set_power_activity -pins $on_net -activity $activity -duty [expr {double($high) / $span}]
            incr pins [llength $on_net]
        } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)\M} $line]} {
        } elseif {$line ne ""} {
            close $handle
            utl::error FLW 990 "Unread line in $file: $line"
        }
    }
    close $handle
    if {$duration == 0 || $to_ps == 0} { utl::error FLW 991 "$file gives no duration or time scale." }
    if {$nets == 0} { utl::error FLW 992 "$file holds no net below $scope." }

    # Pins of leaf cells that carry a signal
    set signal_pins 0
    set user_pins   0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] eq "internal"} continue
        incr signal_pins
        if {[lindex [get_property $pin activity] 2] eq "user"} { incr user_pins }
    }
    return [dict create nets $nets matched $matched pins $user_pins signal_pins $signal_pins \
        duration_ns [expr {$duration * $to_ps / 1000.0}]]
}
