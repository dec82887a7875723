# =============================================================================
# check_floorplan.tcl : holds a placed tile to its floorplan and scan
# =============================================================================

# Environment: DESIGN_DEF, FLOW_CONFIG, PIN_ORDER, SYNTH_RESULTS,
# START_UTILIZATION (percent), PLATFORM_DIR, and PENDING_FILE with
# PENDING_KEY.
# CHECK_BREAK=pin moves one pin to the north edge first, to see a failure.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(DESIGN_DEF)

set block   [ord::get_db_block]
set to_dbu  [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set passed  0
set failed  0

# A miss whose key stands in the pending list (PENDING_FILE, PENDING_KEY for
# the starting utilization) is printed as listed and does not fail
set listed 0
proc verdict {ok item detail {key ""}} {
    upvar passed passed failed failed listed listed
    if {$ok} { incr passed; puts "PASS $item: $detail"; return }
    if {$key ne "" && [info exists ::env(PENDING_FILE)] && [file exists $::env(PENDING_FILE)]} {
        set handle [open $::env(PENDING_FILE)]
        set rows [split [read $handle] \n]
        close $handle
        if {[lsearch -regexp $rows "^[string map {. \\.} $key]\\s"] >= 0} {
            incr listed
            puts "LISTED $item: $detail (pending: $key)"
            return
        }
    }
    incr failed
    puts "FAIL $item: $detail"
}

# Settings of the flow, from its config.mk
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config

if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "pin"} {
    set bterm [$block findBTerm prim_valid]
    set pin   [lindex [$bterm getBPins] 0]
    set box   [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [$die xMin] [expr {[$die yMax] - 100}] [expr {[$die xMin] + 48}] [$die yMax]
    puts "Moved [$bterm getName] to the north-west corner"
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

# The strip is the outline that the flow sets, 5:1 within 5%
proc microns_box {rect} {
    upvar to_dbu to_dbu
    return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {double($value) / $to_dbu} }]
}
proc same_box {box wanted} {
    foreach value $box goal $wanted { if {abs($value - $goal) > 0.001} { return 0 } }
    return 1
}
set die_box  [microns_box $die]
set core_box [microns_box $core]
verdict [same_box $die_box [dict get $settings DIE_AREA]] die_area \
    "die [format {%.3f %.3f %.3f %.3f} {*}$die_box] um against [dict get $settings DIE_AREA]"
verdict [same_box $core_box [dict get $settings CORE_AREA]] core_area \
    "core [format {%.3f %.3f %.3f %.3f} {*}$core_box] um against [dict get $settings CORE_AREA]"
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 5.0) <= 0.25}] outline \
    [format "die %.2f x %.2f um, %.2f:1 against 5:1" \
        [expr {double([$die dx]) / $to_dbu}] [expr {double([$die dy]) / $to_dbu}] $aspect]

set synth_area 0.0
set results [open $::env(SYNTH_RESULTS)]
regexp -line {^area\s+([0-9.]+)} [read $results] -> synth_area
close $results
set core_area  [expr {double([$core dx]) * [$core dy] / $to_dbu / $to_dbu}]
set start      [expr {100.0 * $synth_area / $core_area}]
set target     $::env(START_UTILIZATION)
set pending_key ""
if {[info exists ::env(PENDING_KEY)]} { set pending_key $::env(PENDING_KEY) }
verdict [expr {abs($start - $target) <= 1.0}] utilization \
    [format "synthesized cells %.0f um2 fill %.1f%% of the core, target %s%%" $synth_area $start $target] $pending_key

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {100.0 * $placed_area / $to_dbu / $to_dbu / $core_area}]
verdict [expr {$placed <= 75.0}] placed_utilization [format "%.1f%% of the core after placement, at most 75%%" $placed]

# The specification's SLVT share, over the cells that placement left
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
verdict [expr {$slvt <= 0.32 * $cells}] slvt_share \
    [format "%d of %d cells SLVT (%.1f%%), at most 32%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# -----------------------------------------------------------------------------
# Keep-outs and macros
# -----------------------------------------------------------------------------

set outside {}
set macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend outside [$inst getName] }
}
verdict [expr {![llength $outside]}] keep_out "[llength $outside] cells in the margin outside the core"
verdict [expr {![llength $macros]}] macros "the tile holds [llength $macros] macros, and needs none"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set order {}
set order_file [open $::env(PIN_ORDER)]
foreach line [split [read $order_file] \n] {
    if {![regexp {^\s*(#|$)} $line]} { lappend order [lindex $line 0] [lindex $line 1] }
}
close $order_file

set wrong_side {}
set wrong_layer {}
set heights {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMax] != [$die xMax]} { lappend wrong_side [$bterm getName] }
    set layer [[$box getTechLayer] getName]
    if {![dict exists $order [$bterm getName]] || [dict get $order [$bterm getName]] ne $layer} {
        lappend wrong_layer [$bterm getName]
    }
    lappend heights [list [$bterm getName] [expr {[$box yMin] + [$box yMax]}]]
}
verdict [expr {![llength $wrong_side]}] pin_side \
    "[llength $wrong_side] of [llength $heights] pins off the east edge [lrange $wrong_side 0 4]"
verdict [expr {![llength $wrong_layer]}] pin_layers "[llength $wrong_layer] pins not on their M4 or M6 track [lrange $wrong_layer 0 4]"
set placed_order [lmap pin [lsort -integer -decreasing -index 1 $heights] { lindex $pin 0 }]
verdict [expr {$placed_order eq [dict keys $order]}] pin_order "north to south as [file tail $::env(PIN_ORDER)]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_level [[[[ord::get_db] getTech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
verdict [expr {![llength $high]}] routing_layers \
    "grid and pins up to [dict get $settings MAX_ROUTING_LAYER], [llength [lsort -unique $high]] nets above"

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Each face unit's cells centre in its own column, west to east, and the
# port-side units in the east quarter
set face_pattern "^(.*[dict get $settings TILE_FACE_UNIT]\[^./\]*)\[./\]"
set east_pattern "^([join [dict get $settings TILE_EAST_UNITS] |])\[./\]"
set centres [dict create]
foreach inst [$block getInsts] {
    set face ""
    if {![regexp $face_pattern [$inst getName] -> face] && ![regexp $east_pattern [$inst getName]]} continue
    set unit [expr {$face ne "" ? $face : "east"}]
    lassign [$inst getLocation] x y
    dict lappend centres $unit $x
}
set faces [lsort -dictionary [lsearch -all -inline -not [dict keys $centres] east]]
set width [expr {double([$core dx])}]
set columns {}
foreach unit $faces {
    set xs [dict get $centres $unit]
    lappend columns [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$core xMin]) / $width}]
}
set east_xs [dict get $centres east]
set east [expr {([tcl::mathop::+ {*}$east_xs] / double([llength $east_xs]) - [$core xMin]) / $width}]
verdict [expr {[llength $faces] >= 2 && $columns eq [lsort -real $columns] && [lindex $columns end] < $east}] face_columns \
    "[llength $faces] face units centred at [lmap c $columns {format %.2f $c}] of the width, west to east"
verdict [expr {$east >= 0.7}] east_units [format "port-side units centred at %.2f of the width" $east]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Walk each chain from scan_in through SI and QN to scan_out. Spare flops
# hold their clock at a tie cell and belong to no chain.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set plain   {}
set spares  0
set members [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[tied [$inst findITerm CLK]]} { incr spares; continue }
    if {[string match SDFH* [$master getName]]} { dict set members [$inst getName] 0 } else { lappend plain [$inst getName] }
}
verdict [expr {![llength $plain]}] scan_flops \
    "[dict size $members] scan flops, [llength $plain] flops without scan, $spares spare flops"

# Buffers and inverters of any name, which repair puts on the chain's nets:
# cells with one signal input and one output
proc repeater_output {iterm} {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} { return "" }
    set inputs  [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { return "" }
    return [[lindex $outputs 0] getNet]
}

proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        set next [repeater_output $iterm]
        if {$next ne "" && $next ne "NULL"} {
            set found [next_in_chain $next]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc reaches_port {net port} {
    if {[lsearch -exact [lmap b [$net getBTerms] { $b getName }] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        set next [repeater_output $iterm]
        if {$next ne "" && $next ne "NULL" && [reaches_port $next $port]} { return 1 }
    }
    return 0
}

set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ends   0
    while {[set inst [next_in_chain $net]] ne ""} {
        if {[dict get $members [$inst getName]]} break
        dict set members [$inst getName] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    set ends [reaches_port $net "scan_out\[$chain\]"]
    lappend lengths $length
    verdict [expr {$length > 0 && $ends}] scan_chain_$chain "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
set loose [llength [lsearch -all [dict values $members] 0]]
verdict [expr {!$loose}] scan_coverage "$loose scan flops on no chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest - $shortest <= 0.01 * $longest + 1}] scan_balance "chains of $shortest to $longest flops"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $listed listed, $failed failed"
if {$failed} { exit 1 }
