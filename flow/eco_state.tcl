# ==============================================================================
# eco_state.tcl : cells and nets of the ECO start
# ==============================================================================
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc start_state {start_block fill_names} {
    set cells [dict create]
    foreach inst [$start_block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $fill_names} continue
        dict set cells [$inst getName] [list $master [$inst getLocation]]
    }
    set pins [dict create]
    foreach net [$start_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [net_pins $net]
    }
    return [list $cells $pins]
}

# Nets on a cell that is new, resized or moved, and nets whose pins changed.
# With same_vt 1, a cell that only took another threshold voltage of its
# master in place counts as unchanged, since its layout has the same pins.
proc vt_base {master} {
    return [regsub {_ASAP7_75t_\w+$} $master {}]
}
proc changed_nets {cells pins {same_vt 0}} {
    global block
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {$same_vt && [dict exists $cells $name]} {
            lassign [dict get $cells $name] master location
            if {$location eq [$inst getLocation] && [vt_base $master] eq [vt_base [[$inst getMaster] getName]]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    return $touched
}
