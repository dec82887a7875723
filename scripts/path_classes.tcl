# =============================================================================
# path_classes.tcl : timing paths sorted by unit and path class
# =============================================================================

# Usage: tclsh path_classes.tcl tile|top PATHS [ENDPOINTS]
# PATHS is report_checks output with -fields {input_pins fanout}, one path per
# endpoint. ENDPOINTS, in -format end, adds every endpoint's slack by unit
# and must fail exactly the endpoints that PATHS holds.
proc fail {message} {
    puts stderr "path_classes: $message"
    exit 1
}

if {[llength $argv] ni {2 3}} { fail "usage: path_classes.tcl tile|top PATHS \[ENDPOINTS\]" }
lassign $argv level paths_file endpoints_file
if {$level ni {tile top}} { fail "level $level is neither tile nor top" }

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

proc unit_of {name} {
    if {[regexp {^(g_[a-z_]+)\[[0-9]+\]\.(u_[a-z_]+)} $name -> group module]} { return "$group\[*\].$module" }
    if {[regexp {^(u_[a-z_]+)} $name -> module]} { return $module }
    return (top)
}

proc pin_name {pin} { lindex [split $pin /] end }

proc is_standard {cell} { regexp {_ASAP7_75t_(R|L|SL)$} $cell }
proc is_sram {cell}     { string match fakeram* $cell }
proc is_block {cell}    { expr {![is_standard $cell] && ![is_sram $cell] && $cell ni {in out}} }

# Interfaces by port or tile pin name
set interfaces(tile) {
    prim_*    primitive
    cfg_*     configuration
    hit_*     hits
    rst_n     reset
    scan_*    scan
}
set interfaces(top) {
    prim_*    primitive
    chunk_*   chunk
    s_axi_*   AXI4-Lite
    cfg_*     configuration
    hit_*     hits
    rst_n     reset
    axi_rst_n reset
    scan_*    scan
}
proc interface_of {table name} {
    foreach {pattern label} $table {
        if {[string match $pattern $name]} { return $label }
    }
    return other
}

# Face unit stages by register or clock gate name
set stages {
    depth   "face unit depth and exponent"
    normal  "face unit mantissa"
    recip   "face unit reciprocal"
    product "face unit multiply"
    bound   "face unit shift and saturate"
    rect    "face unit rectangle"
}

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

proc new_path {} {
    dict create start "" end "" start_port 0 end_port 0 rows {} launch 0.0 capture 0.0 crpr 0.0 \
        arrival "" slack "" section launch
}

proc check_path {path} {
    foreach key {end arrival slack} {
        if {[dict get $path $key] eq ""} { fail "path from [dict get $path start] has no $key" }
    }
    if {![llength [dict get $path rows]]} { fail "path to [dict get $path end] has no data path" }
}

if {[catch {open $paths_file} handle]} { fail "cannot read $paths_file" }
set paths {}
set path  ""
while {[gets $handle line] >= 0} {
    if {[regexp {^Startpoint: (\S+)(.*)$} $line -> name rest]} {
        if {$path ne ""} { check_path $path; lappend paths $path }
        set path [new_path]
        dict set path start $name
        dict set path start_port [string match "*(input port*" $rest]
        continue
    }
    if {$path eq ""} continue
    if {[regexp {^Endpoint: (\S+)(.*)$} $line -> name rest]} {
        dict set path end $name
        dict set path end_port [string match "*(output port*" $rest]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
        dict set path [dict get $path section] $delay
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
        dict set path crpr $delay
    } elseif {[dict get $path section] eq "launch" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
        dict set path arrival $time
        dict set path section capture
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        dict set path slack $slack
    } elseif {[dict get $path section] eq "launch"} {
        # Driver rows carry a fanout, input pin rows do not
        if {[regexp {^\s+([0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> fanout incr time pin cell]} {
            dict lappend path rows [list driver $pin $cell $incr $time]
        } elseif {[regexp {^\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> incr time pin cell]} {
            dict lappend path rows [list input $pin $cell $incr $time]
        }
    }
}
close $handle
if {$path ne ""} { check_path $path; lappend paths $path }
if {![llength $paths]} { fail "no path in $paths_file" }

# -----------------------------------------------------------------------------
# Path figures
# -----------------------------------------------------------------------------

# The data path begins at the first driver: the launching register's output,
# an input port or a macro's output. Depth counts the cells after it, wire
# delay sums the increments at input pins, buffer delay the cell delays of
# buffers, and the thresholds are those of every standard cell on the data
# path, the launching register included.
proc measure {path} {
    set rows  [dict get $path rows]
    set first [lsearch -index 0 $rows driver]
    if {$first < 0} { fail "path to [dict get $path end] has no driver" }
    lassign [lindex $rows $first] -> start_pin start_cell incr time
    set begin [expr {$time - $incr}]
    set last  [lindex $rows end]
    set depth 0
    set pins  0
    set wire  0.0
    set buffer 0.0
    set vt    [dict create R 0 L 0 SL 0]
    set previous ""
    foreach row [lrange $rows $first end] {
        lassign $row kind pin cell incr
        if {$kind eq "input"} {
            incr pins
            set wire [expr {$wire + $incr}]
            continue
        }
        if {[regexp {^(BUF|HB)} $cell] && $pin ne $start_pin} { set buffer [expr {$buffer + $incr}] }

        # A full adder drives its sum from its own carry, one cell on two rows
        regsub {/[^/]*$} $pin {} instance
        if {$instance eq $previous} continue
        set previous $instance
        if {$pin ne $start_pin} { incr depth }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} { dict incr vt $flavour }
    }
    # A report without input pins would hide the wires in the cell delays
    if {$pins <= $depth} { fail "path to [dict get $path end] lacks input pins (report_checks -fields {input_pins fanout})" }
    set data [expr {[dict get $path arrival] - $begin}]
    dict set path start_pin  $start_pin
    dict set path start_cell $start_cell
    dict set path end_pin    [lindex $last 1]
    dict set path end_cell   [lindex $last 2]
    dict set path depth      $depth
    dict set path data       $data
    dict set path wire       $wire
    dict set path buffer     $buffer
    dict set path vt         $vt
    dict set path skew       [expr {[dict get $path capture] - [dict get $path launch]}]
    return $path
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# First match wins: ports, SRAM pins, scan inputs, tile pins and clock gate
# enables, then the units' own classes by start and end name, then the pair
# of units.
proc classify {level path} {
    global interfaces stages
    set start       [dict get $path start_pin]
    set end         [dict get $path end_pin]
    set start_cell  [dict get $path start_cell]
    set end_cell    [dict get $path end_cell]
    set start_unit  [unit_of $start]
    set end_unit    [unit_of $end]
    set table       $interfaces($level)

    if {[dict get $path start_port]} { return "port in: [interface_of $table $start]" }
    if {[dict get $path end_port]}   { return "port out: [interface_of $table $end]" }
    if {[is_sram $start_cell]}       { return "SRAM read" }
    if {[is_sram $end_cell]}         { return "SRAM input" }
    if {[pin_name $end] eq "SI"}     { return "scan chain" }

    # Tile pins
    if {[is_block $start_cell] && [is_block $end_cell]} { return "tile to tile: [interface_of $table [pin_name $end]]" }
    if {[is_block $end_cell]}   { return "into tile: [interface_of $table [pin_name $end]]" }
    if {[is_block $start_cell]} { return "from tile: [interface_of $table [pin_name $start]]" }

    if {[string match ICG* $end_cell]} { return "clock gate enables" }

    # Top units
    if {$end_unit eq {g_lane[*].u_merge}} {
        if {[regexp {\.g_(queue|head)\[} $end]} { return "hit queues" }
        return "merge compare"
    }
    if {$end_unit eq {g_bank[*].u_bank}} {
        if {[string match {*.u_queue.*} $end]} { return "bank queue" }
        return "bank read-append-write"
    }
    if {"u_pool" in [list $start_unit $end_unit]} { return "chunk pool" }
    if {$level eq "top"} {
        switch -- $end_unit {
            u_input  { return "input and broadcast" }
            u_output { return "chunk output" }
            u_regs   { return "AXI4-Lite registers" }
        }
    }

    # Tile units
    if {$start_unit in {u_front u_dispatch} && $end_unit eq {g_face_unit[*].u_face_unit}} {
        return "vertex bus fan-out"
    }
    if {$start_unit eq "u_light_config" && $end_unit ne "u_light_config"} {
        return "light configuration fan-out"
    }
    if {$end_unit eq {g_face_unit[*].u_face_unit}} {
        foreach {stage label} $stages {
            if {[regexp "\\.${stage}_" $end]} { return $label }
        }
    }
    if {$start_unit eq {g_face_unit[*].u_face_unit} && $end_unit eq "u_walker"} { return "face units to walker" }

    if {$start_unit eq $end_unit} { return "$end_unit internal" }
    return "$start_unit to $end_unit"
}

# Unit of a path: a tile pin at either end makes it a tile boundary path,
# otherwise the endpoint's unit, or the startpoint's at an output port.
proc path_unit {path} {
    foreach side {start end} {
        if {[is_block [dict get $path ${side}_cell]]} { return [unit_of [dict get $path ${side}_pin]] }
    }
    if {[dict get $path end_port]} {
        if {[dict get $path start_port]} { return (ports) }
        return [unit_of [dict get $path start_pin]]
    }
    return [unit_of [dict get $path end_pin]]
}

set measured {}
foreach path $paths {
    set path [measure $path]
    dict set path class [classify $level $path]
    dict set path unit  [path_unit $path]
    lappend measured $path
}
proc by_slack {a b} {
    expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}
}
set measured [lsort -command by_slack $measured]

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

proc tally {paths key} {
    set table [dict create]
    foreach path $paths {
        set name  [dict get $path $key]
        set slack [dict get $path slack]
        if {![dict exists $table $name]} { dict set table $name [list 0 0 $slack 0.0] }
        lassign [dict get $table $name] count failing worst total
        incr count
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        dict set table $name [list $count $failing [expr {min($worst, $slack)}] $total]
    }
    return [lsort -real -index {1 2} -stride 2 $table]
}

proc print_tally {title heading table} {
    puts "\n$title\n"
    puts [format "%-34s %6s %8s %9s %10s" $heading paths failing worst total]
    foreach {name figures} $table {
        lassign $figures count failing worst total
        puts [format "%-34s %6d %8d %9.2f %10.2f" $name $count $failing $worst $total]
    }
}

set failing 0
set total   0.0
foreach path $measured {
    if {[dict get $path slack] < 0} {
        incr failing
        set total [expr {$total + [dict get $path slack]}]
    }
}
puts [format "path_classes: %s, %d paths from %s, %d failing, worst %.2f, total %.2f" \
    $level [llength $measured] $paths_file $failing [dict get [lindex $measured 0] slack] $total]

print_tally "Paths by unit" unit [tally $measured unit]
print_tally "Paths by class" class [tally $measured class]

# Worst three of each failing class, or of every class when none fails
puts "\nWorst paths of each [expr {$failing ? {failing class} : {class}}]"
puts "(depth: cells after the startpoint; wire and buffers: shares of the data path delay;"
puts " skew: capture minus launch clock latency, CRPR apart, none at a tile pin,"
puts " whose clock latency inside the tile is part of its arcs)"
set worst [dict create]
foreach path $measured {
    if {$failing && [dict get $path slack] >= 0} continue
    set class [dict get $path class]
    if {![dict exists $worst $class] || [llength [dict get $worst $class]] < 3} { dict lappend worst $class $path }
}
dict for {class list} $worst {
    puts "\n$class"
    foreach path $list {
        set vt   [dict get $path vt]
        set data [dict get $path data]
        set share  [expr {$data > 0 ? 100.0 * [dict get $path wire] / $data : 0.0}]
        set buffer [expr {$data > 0 ? 100.0 * [dict get $path buffer] / $data : 0.0}]
        puts [format "  %8.2f  %s" [dict get $path slack] [dict get $path start_pin]]
        puts [format "            -> %s" [dict get $path end_pin]]
        set skew [format %7.2f [dict get $path skew]]
        if {[is_block [dict get $path start_cell]] || [is_block [dict get $path end_cell]]} { set skew "    n/a" }
        puts [format "            depth %3d  data %7.2f  wire %4.1f%%  buffers %4.1f%%  R %2d L %2d SL %2d  skew %s  crpr %6.2f" \
            [dict get $path depth] $data $share $buffer [dict get $vt R] [dict get $vt L] [dict get $vt SL] \
            $skew [dict get $path crpr]]
    }
}

# -----------------------------------------------------------------------------
# Every endpoint
# -----------------------------------------------------------------------------

if {$endpoints_file ne ""} {
    if {[catch {open $endpoints_file} handle]} { fail "cannot read $endpoints_file" }
    set units [dict create]
    set count 0
    set violated 0
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)(?: \(([^)]+)\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name cell slack]} continue
        incr count
        if {$slack < 0} { incr violated }
        set unit [expr {[string first / $name] < 0 ? "(ports)" : [unit_of $name]}]
        if {![dict exists $units $unit]} { dict set units $unit [list 0 0 $slack] }
        lassign [dict get $units $unit] number fails worst
        dict set units $unit [list [incr number] [expr {$fails + ($slack < 0)}] [expr {min($worst, $slack)}]]
    }
    close $handle
    if {!$count} { fail "no endpoint in $endpoints_file" }
    if {$violated != $failing} {
        fail "$endpoints_file fails $violated endpoints and $paths_file holds $failing failing paths"
    }
    puts "\nEvery endpoint by its unit\n"
    puts [format "%-34s %9s %8s %9s" unit endpoints failing worst]
    foreach {unit figures} [lsort -real -index {1 2} -stride 2 $units] {
        lassign $figures number fails worst
        puts [format "%-34s %9d %8d %9.2f" $unit $number $fails $worst]
    }
}
