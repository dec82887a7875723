# =============================================================================
# eco2.tcl : frame-done flag and ID revision on spare cells
# =============================================================================

read_db $::env(ECO2_BASE_ODB)
set block [ord::get_db_block]

proc fail {message} {
    utl::error ECO 1 $message
}

# Metal layers of a net's wires, vias by the layers that they join
proc eco2_wire_layers {net} {
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend layers [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

# Spare group 9, beside the response registers. Every net read below is one
# of release 1.2's, named as in its final database. Their functions in terms
# of registers are given in the Release 1.3 ECO Plan, Table 2, and the
# equivalence check proves them.
set group spare_09

set global_write   {u_regs._0278_}
set word_one       {u_regs._0509_}
set data_4_n       {u_regs._0088_}
set frame_end_n    {u_output._0388_}
set core_reset     {u_regs._0251_}
set global_read    {u_regs._0488_}
set id_read        {u_regs._0567_}
set global_0       {u_regs._0490_}
set global_1       {u_regs._0511_}
set global_4       {u_regs._0536_}
set lead_clock     {input_lead_clock_5}
set scan_enable    {net5673}

# The driver of each net, so that a rebuilt start whose generated names
# moved stops the ECO
set drivers [list \
    $global_write {u_regs._0878_ Y}                     $word_one    {u_regs._1134_ Y} \
    $data_4_n     {u_regs.request_data[4]$_DFF_P_ QN}   $frame_end_n {u_output.frame_end_accepted$_DFF_P_ QN} \
    $core_reset   {u_regs._0851_ Y}                     $global_read {u_regs._1113_ Y} \
    $id_read      {u_regs._1192_ Y}                     $global_0    {u_regs._1115_ Y} \
    $global_1     {u_regs._1136_ Y}                     $global_4    {u_regs._1161_ Y} \
    $lead_clock   {input_lead_buffer_5 Y}               $scan_enable {rebuffer5691 Y}]

# Spare pin, then its net; eco2_* nets are new
set connections [list \
    nand2x1_0 A   $global_write           nand2x1_0 B  $word_one \
    nand2x1_0 Y   eco2_status_write_n \
    nor2x1_0  A   eco2_status_write_n     nor2x1_0  B  $data_4_n \
    nor2x1_0  Y   eco2_frame_done_clear \
    or2x2_0   A   eco2_frame_done_n       or2x2_0   B  eco2_frame_done_clear \
    or2x2_0   Y   eco2_frame_done_drop \
    and2x2_0  A   $frame_end_n            and2x2_0  B  eco2_frame_done_drop \
    and2x2_0  Y   eco2_frame_done_low \
    nor2x1_1  A   $core_reset             nor2x1_1  B  eco2_frame_done_low \
    nor2x1_1  Y   eco2_frame_done_next \
    sdfhx1    D   eco2_frame_done_next    sdfhx1    CLK $lead_clock \
    sdfhx1    SE  $scan_enable            sdfhx1    SI $frame_end_n \
    sdfhx1    QN  eco2_frame_done_n \
    and2x2_1  A   $global_read            and2x2_1  B  $word_one \
    and2x2_1  Y   eco2_status_read \
    invx2_0   A   eco2_frame_done_n       invx2_0   Y  eco2_frame_done \
    ao21x1    A1  eco2_frame_done         ao21x1    A2 eco2_status_read \
    ao21x1    B   $global_4               ao21x1    Y  eco2_global_4 \
    or2x2_1   A   $global_1               or2x2_1   B  $id_read \
    or2x2_1   Y   eco2_global_1 \
    invx2_1   A   $id_read                invx2_1   Y  eco2_id_read_n \
    and2x2_2  A   $global_0               and2x2_2  B  eco2_id_read_n \
    and2x2_2  Y   eco2_global_0]

# Pins of release 1.2's cells that move to a new net: instance, pin,
# released net, new net. The read data change on the global registers'
# branch of each response bit, which has over 280 ps of slack, not on the
# light registers' branch, which has 50 ps. The chain's hold buffer after
# frame_end_accepted now follows the flag, so that the flag shifts between
# them on the same clock net.
set moves [list \
    u_regs._1128_ A2 $global_0    eco2_global_0 \
    u_regs._1128_ A3 $global_0    eco2_global_0 \
    u_regs._1137_ C2 $global_1    eco2_global_1 \
    u_regs._1164_ B  $global_4    eco2_global_4 \
    hold9017      A  $frame_end_n eco2_frame_done_n]

# -----------------------------------------------------------------------------
# Nets by their pins
# -----------------------------------------------------------------------------

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set before [net_pins]

# -----------------------------------------------------------------------------
# Checks on the start
# -----------------------------------------------------------------------------

foreach {name driver} $drivers {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "net $name is not in the start database" }
    lassign $driver inst_name pin
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lappend found "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    if {$found ne [list $inst_name/$pin]} { fail "net $name is driven by [join $found], not $inst_name/$pin" }
}

set tie [$block findNet ${group}_tie]
if {$tie eq "NULL"} { fail "${group}_tie is not in the start database" }
foreach {cell pin net} $connections {
    set inst [$block findInst ${group}_$cell]
    if {$inst eq "NULL"} { fail "${group}_$cell is not in the start database" }
    if {![$inst isDoNotTouch]} { fail "${group}_$cell is not dont_touch" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "${group}_$cell has no pin $pin" }
    set held [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ($held eq "NULL" || [$held getName] ne [$tie getName])} {
        fail "${group}_$cell/$pin is not on ${group}_tie"
    }
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# The spares and their tie stay dont_touch for the placer and repair, so
# the flag is lifted for the edits alone
$tie setDoNotTouch 0
foreach {cell pin net_name} $connections {
    set inst [$block findInst ${group}_$cell]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    if {[$net isDoNotTouch]} { fail "$net_name is dont_touch" }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch 1
}
$tie setDoNotTouch 1

foreach {name pin old_name new_name} $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "$name is not in the start database" }
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
        fail "$name/$pin is on [[$iterm getNet] getName], not $old_name"
    }
    $iterm disconnect
    $iterm connect [$block findNet $new_name]
}

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# A net whose pins changed loses its wires, and the router takes it up again
set changed {}
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        foreach layer [eco2_wire_layers $net] {
            if {$layer ni $::env(ECO2_LAYERS)} { fail "$name has wires on $layer, which the ECO must keep" }
        }
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
}
utl::report "ECO changes [llength $changed] nets"

set out [open $::env(ECO2_CHANGED) w]
puts $out [join [lsort $changed] \n]
close $out

# The spares in use, which the spare check holds apart from the free ones
set used {}
foreach {cell pin net_name} $connections {
    lappend used ${group}_$cell
}
set out [open $::env(ECO2_USED) w]
puts $out [join [lsort -unique $used] \n]
close $out

# Instances and nets that are dont_touch, which the DEF does not carry
set out [open $::env(ECO2_DONT_TOUCH) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $out "inst [$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $out "net [$net getName]" }
}
close $out

write_def $::env(ECO2_EDITED_DEF)
