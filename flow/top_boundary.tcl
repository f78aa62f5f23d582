# ==============================================================================
# top_boundary.tcl : spine registers placed beside the slice pins
# ==============================================================================
# Every spine register that meets pins of one slice alone, directly or
# through a buffer or an inverter, is moved into a strip of the spine along
# that slice's pin edge, level with the pins that it serves. The rest of the
# slice's fill boundary stage and install landing register, and its install
# page register, go into the same strip, level with the stage's pins.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc is_repeater {inst} {
    return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc registers_before {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_register $driver]} {
            return [list $driver]
        }
        if {[is_repeater $driver] && $depth > 0} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [registers_before [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return {}
}

proc registers_after {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_repeater $inst] && $depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Pin heights of the slice pins that each register meets, and of each
# slice's fill and install pins
set pin_heights [dict create]
set link_heights [dict create]
set slice_strips [dict create]
set die_middle [expr {[[$block getDieArea] xCenter] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cauca_slice"} continue
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || $pin eq "clk"} continue
        lassign [$iterm getAvgXY] found x y
        set y [expr {$y / double($dbu)}]
        foreach link {fill install} {
            if {[string match ${link}_* $pin]} {
                dict lappend link_heights $name,$link $y
            }
        }
        if {[$iterm isInputSignal]} {
            set registers [registers_before [$iterm getNet] 2]
        } else {
            set registers [registers_after [$iterm getNet] 2]
        }
        foreach register $registers {
            dict lappend pin_heights [$register getName] [list $name $y]
        }
    }
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) < $die_middle} {
        dict set slice_strips $name [list [expr {[$box xMax] / double($dbu) + [lindex $slice_row_halo 0]}] 1 $boundary_strip]
    } else {
        dict set slice_strips $name [list [expr {[$box xMin] / double($dbu) - [lindex $slice_row_halo 0]}] -1 $boundary_strip]
    }
}

# Place of each register, the strip of its slice and the mean height of its pins
set targets [dict create]
set link_registers [dict create]
dict for {register places} $pin_heights {
    set slices [lsort -unique [lmap place $places {lindex $place 0}]]
    if {[llength $slices] == 1} {
        dict set targets $register [list [lindex $slices 0] [mean [lmap place $places {lindex $place 1}]]]
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![is_register $inst] || [dict exists $targets [$inst getName]]} continue
    if {[regexp {^u_fill_route\.g_slice\[(\d)\]\.} $name -> slice]} {
        set link fill
    } elseif {[regexp {^u_install_merge\.g_land\[(\d)\]\.} $name -> slice]} {
        set link install
    } elseif {[regexp {^install_page\[(\d+)\]_reg$} $name -> bit]} {
        set link install
        set slice [expr {$bit / 28}]
    } else {
        continue
    }
    dict lappend link_registers u_slice$slice,$link [$inst getName]
}

# The install port leaves through the channel between the east slices. Its
# output registers are placed at the channel's far end beside their pins,
# so that the install merge and they do not share the channel's mouth.
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
dict set slice_strips east_ports [list [expr {$die_right - $port_strip_clear}] -1 $port_register_strip]
set port_registers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    if {![string match $port_register_pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach register [registers_before [$bterm getNet] 2] {
        dict set targets [$register getName] [list east_ports $y]
        incr port_registers
    }
}

# A link's registers without a pin of their own are spread evenly over the
# height of its pins. Put at one point, some hundreds of them were legalized
# into one block of 90% density beside the pins, which the router could not
# get through.
dict for {key registers} $link_registers {
    lassign [split $key ,] slice link
    set heights [dict get $link_heights $key]
    set low  [tcl::mathfunc::min {*}$heights]
    set high [tcl::mathfunc::max {*}$heights]
    set count [llength $registers]
    set index 0
    foreach register [lsort -dictionary $registers] {
        dict set targets $register [list $slice [expr {$low + ($high - $low) * ($index + 0.5) / $count}]]
        incr index
    }
}

# Registers in the order of their heights take places across the strip by
# the golden ratio, so that neighbours sit side by side rather than on one
# spot. They stay fixed while the placer puts the rest of the spine around
# them at its own density, and detailed placement legalizes them later. Moved
# after placement instead, 2,816 of them were legalized into the strip on top
# of the logic already there, at up to 90% density beside the channel
# between the east slices.
set boundary_registers {}
set order [lsort -real -index 1 [lmap {register target} $targets {list $register [lindex $target 1]}]]
set moved 0
set distance 0.0
set index 0
foreach item $order {
    set register [lindex $item 0]
    lassign [dict get $targets $register] slice y
    lassign [dict get $slice_strips $slice] edge side strip
    set inst [$block findInst $register]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set share [expr {fmod($index * 0.6180339887, 1.0)}]
    set x [expr {$edge + $side * ($share * ($strip - $width))}]
    if {$side < 0} {
        set x [expr {$x - $width}]
    }
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + abs($old_x / double($dbu) - $x) + abs($old_y / double($dbu) - $y)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend boundary_registers $inst
    incr moved
    incr index
}
puts "Port registers: $port_registers placed beside their pins"
puts [format "Boundary registers: %d placed beside their slice or port pins, %.1f um from the start on average, %d meet several slices" \
    $moved [expr {$distance / max($moved, 1)}] [expr {[dict size $pin_heights] - [dict size [dict filter $targets script {register target} {dict exists $pin_heights $register}]]}]]

