# ==============================================================================
# readback_lef.tcl                   Abstract read with the technology LEF
# ==============================================================================

source $::env(DMEM_VIEWS_KIT)
source [file join [file dirname [info script]] readback.tcl]
set views  $::env(DMEM_VIEWS_DIR)
set checks $::env(DMEM_VIEWS_CHECKS)

open_report $checks/lef.txt

read_lef $kit(TECH_LEF)
read_lef $views/dmem.lef

set master [[ord::get_db] findMaster dmem]
check [expr {$master ne "NULL"}] "lef/master" "macro dmem read from [file tail $views/dmem.lef]"
if {$master eq "NULL"} {
    close_report
}

# ==============================================================================
# Outline
# ==============================================================================

set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
check [expr {[$master getType] eq "BLOCK"}] "lef/class" "class [$master getType]"
check [expr {$width > 0 && $height > 0}] "lef/size" [format "%.3f x %.3f um" $width $height]

set obstruction_layers {}
foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
}
check [expr {[dict size $obstruction_layers]}] "lef/obstructions" \
    "on [lsort [dict keys $obstruction_layers]]"

# ==============================================================================
# Signal pins against the netlist
# ==============================================================================

set expected {}
foreach bit [netlist_port_bits $views/dmem.v] {
    dict set expected {*}$bit
}

set pins      {}
set supplies  {}
set unshaped  {}
set misdirected {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        lappend unshaped $name
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] $boxes]
        continue
    }
    dict set pins $name $boxes
    if {[dict exists $expected $name]
        && [string tolower [$mterm getIoType]] ne [dict get $expected $name]} {
        lappend misdirected $name
    }
}

set missing {}
dict for {name direction} $expected {
    if {![dict exists $pins $name]} {
        lappend missing $name
    }
}
set extra {}
dict for {name boxes} $pins {
    if {![dict exists $expected $name]} {
        lappend extra $name
    }
}

check [expr {![llength $missing]}] "lef/pins" \
    "[dict size $pins] signal pins for [dict size $expected] netlist port bits; missing: [lrange $missing 0 9]"
check [expr {![llength $extra]}] "lef/extra_pins" "[llength $extra] pins not in the netlist [lrange $extra 0 9]"
check [expr {![llength $unshaped]}] "lef/shapes" "[llength $unshaped] pins without a shape [lrange $unshaped 0 9]"
check [expr {![llength $misdirected]}] "lef/directions" "[llength $misdirected] pins differ in direction [lrange $misdirected 0 9]"

# ==============================================================================
# Pins by side and layer
# ==============================================================================

# A pin's side is the die edge that its shape touches.
set sides {}
foreach {name boxes} $pins {
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set side inside
        if {$y1 == [$master getHeight]} {
            set side north
        } elseif {$y0 == 0} {
            set side south
        } elseif {$x0 == 0} {
            set side west
        } elseif {$x1 == [$master getWidth]} {
            set side east
        }
        dict lappend sides "$side $layer" $name
        break
    }
}
dict for {key names} $sides {
    puts $report "FIGURE pins $key [llength [lsort -unique $names]]"
}
check [expr {![dict exists $sides "inside"]}] "lef/edges" "every signal pin touches a die edge"

# ==============================================================================
# Supply pins
# ==============================================================================

foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
        check 0 "lef/supply/$name" "no $name pin with shapes"
        continue
    }
    lassign [dict get $supplies $name] kind boxes
    set layers {}
    set widths {}
    foreach box $boxes {
        dict incr layers [[$box getTechLayer] getName]
        lappend widths [format %.3f [expr {min([$box getDX], [$box getDY]) / double($units)}]]
    }
    check [expr {$kind eq $use && [dict keys $layers] eq "M9"}] "lef/supply/$name" \
        "use $kind, [llength $boxes] shapes on [dict keys $layers], widths [lsort -unique $widths] um"
}

close_report
