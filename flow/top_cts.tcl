# ==============================================================================
# top_cts.tcl : spine clock tree, slice clock branch, timing repair
# ==============================================================================
source flow/open.tcl
read_db $build/3_place.odb
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock measurement
# ------------------------------------------------------------------------------
# Rising clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {pin scene} {
    worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "(^| )${scene}( |\$)" [$path tag]] && [string match "*clock prop*" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no propagated clock arrival at [get_full_name $pin] in scene $scene"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc spine_clock_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match cauca_slice [get_name [[$pin instance] cell]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Minimum, mean and maximum arrival over the spine's registers, in ps
proc spine_arrivals {scene} {
    set times {}
    foreach pin [spine_clock_pins] {
        lappend times [clock_arrival $pin $scene]
    }
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Clock-to-register latency inside the slice, from its timing view
proc slice_latency {scene kind} {
    global level_libs
    set file [lindex [dict get $level_libs $scene] 0]
    set text [read [set channel [open $file]]]
    close $channel
    set group [lsearch -inline [split [string map [list "timing_type :" \x01] $text] \x01] " ${kind}_clock_tree_path;*"]
    set values {}
    foreach edge {rise fall} {
        if {![regexp "cell_$edge\\(scalar\\) \[\{\]\\s+values\\(\"(\[-0-9.\]+)\"\\)" $group -> value]} {
            error "$file: no ${kind}_clock_tree_path $edge value on the clock pin"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}


# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own, which drives the wire into
# the spine. They are added here because the scan chains, stitched at global
# placement, reconnect the scan ports. Hold repair would otherwise put its
# delay cells on the long port nets, where they also slowed the clock-gate
# enables behind install_ready by up to 70 ps at global routing.
buffer_ports -inputs -outputs -buffer_cell $io_buffer
detailed_placement

# ------------------------------------------------------------------------------
# Clock gates by place
# ------------------------------------------------------------------------------
# A response lane's gate drives 150 registers along 130 um of the spine, and
# one builder leaf under it spanned all of it. Each gate is copied until no
# copy drives more than clock_gate_sinks registers, and every copy sits at
# the centre of the registers that it takes over, as in the slice.
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc centre_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Clusters of sinks by place, seeded in order along the set's longer side
proc split_sinks {sinks count} {
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set size [expr {double([llength $sorted]) / $count}]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [centre_of [lrange $sorted [expr {int($i * $size)}] [expr {int(($i + 1) * $size) - 1}]]]
    }

    for {set round 0} {$round < 8} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point iterm x y
            set best 0
            set best_distance inf
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $i
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set centres [lmap group $groups {expr {[llength $group] ? [centre_of $group] : {0 0}}}]
    }

    set clusters {}
    foreach group $groups centre $centres {
        if {[llength $group]} {
            lappend clusters [list [lmap point $group {lindex $point 0}] $centre]
        }
    }
    return $clusters
}

set gate_master [$db findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_copies 0
foreach gate $gates {
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} continue
    set count [expr {int(ceil(double([llength $sinks]) / $clock_gate_sinks))}]
    set index 0
    foreach cluster [split_sinks $sinks $count] {
        lassign $cluster members centre
        if {$index == 0} {
            set copy $gate
            $copy swapMaster $gate_master
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$index"]
            [$copy findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        $copy setLocation {*}[lmap value $centre {expr {int($value)}}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Clock gates: [llength $gates], copies added $gate_copies"
detailed_placement

# ------------------------------------------------------------------------------
# Spine clock tree
# ------------------------------------------------------------------------------
# The slices' clock pins leave the clock net, so that the builder times the
# spine's registers and clock gates alone. Each slice's own tree follows its
# pin, and the slices get a branch of their own below.
set slice_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cauca_slice"} continue
    set iterm [$inst findITerm clk]
    set clock_net [$iterm getNet]
    $iterm disconnect
    lappend slice_clocks $iterm
}
if {[llength $slice_clocks] != 4} {
    error "found [llength $slice_clocks] slice clock pins, not 4"
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable {*}$cts_flags

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------
# The gates' registers hang directly on each gate, so a gate whose registers
# come early is delayed at its clock input by a chain of buffers, one for
# each gate_step_delay of its lead over the spine registers' mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [spine_clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set delayed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set arrivals {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend arrivals [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
        }
    }
    if {![llength $arrivals]} continue
    set lead [expr {$register_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set steps [expr {int(floor(($lead + $gate_step_delay / 2.0) / $gate_step_delay))}]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -buffer_cell $gate_step_buffer -load_pins [get_pins "[$inst getName]/CLK"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name gate_delay_$delayed -net_name gate_delay_net_$delayed
        incr delayed
    }
}
detailed_placement
puts "Gated branches: $delayed buffers added"

if {![llength [$clock_net getBTerms]]} {
    error "slice clock pins were not on the clock port's net"
}

# Roots of the spine tree, ahead of which its delay stages go
set spine_roots {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend spine_roots $iterm
    }
}

# ------------------------------------------------------------------------------
# Slice clock branch
# ------------------------------------------------------------------------------
# Clock buffer at a place, driven from source, taking over the given loads
proc clock_buffer {name x y source loads} {
    global db block dbu slice_clock_buffer
    set inst [odb::dbInst_create $block [$db findMaster $slice_clock_buffer] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    # A net named like its buffer reads as a pin of it in SPEF node names
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $inst
}

# The port's driver would carry the whole trunk, so a buffer at the port
# takes over every load of its net.
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x   [expr {[$port_box xCenter] / double($dbu)}]
set port_y   [expr {[$port_box yCenter] / double($dbu)}]
set input    [clock_buffer clock_input $port_x $port_y $clock_net [$clock_net getITerms]]
set clock_net [[$input findITerm Y] getNet]

# The slices hang on an H of their own from the port buffer: one buffer at
# the middle of their four clock pins, then one for each pair.
set pin_places {}
foreach iterm $slice_clocks {
    lassign [$iterm getAvgXY] found x y
    dict set pin_places $iterm [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set xs {}
set ys {}
dict for {iterm place} $pin_places {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

set north {}
set south {}
dict for {iterm place} $pin_places {
    if {[lindex $place 1] > $centre_y} {
        lappend north $iterm
    } else {
        lappend south $iterm
    }
}
if {[llength $north] != 2 || [llength $south] != 2} {
    error "slice clock pins are not two north and two south of [format %.1f $centre_y] um"
}

set centre [clock_buffer slice_clock_centre $centre_x $centre_y $clock_net {}]
set centre_net [[$centre findITerm Y] getNet]
foreach side {north south} {
    set pair [set $side]
    set y [lindex [dict get $pin_places [lindex $pair 0]] 1]
    clock_buffer slice_clock_$side $centre_x $y $centre_net $pair
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/$level.sdc
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_max
detailed_placement

# Delay stages bring the slices' registers to the spine's mean arrival at
# SS, ahead of the middle buffer if the slices are early and ahead of the
# spine tree's roots if they are late. The slice's latency is a tree-path
# value of its timing view, the one that the settings name.
set slice_ss [slice_latency ss $slice_clock_balance]
proc slice_offset {} {
    global slice_clocks slice_ss
    estimate_parasitics -placement
    set slices 0.0
    foreach iterm $slice_clocks {
        set slices [expr {$slices + [clock_arrival [get_pins [iterm_name $iterm]] ss] / 4.0}]
    }
    set spine [lindex [spine_arrivals ss] 1]
    puts [format "Slice clock: spine mean %.1f ps, slice pins %.1f ps, slice latency %.1f ps" $spine $slices $slice_ss]
    return [expr {$spine - $slices - $slice_ss}]
}

set offset [slice_offset]
if {$offset > 0} {
    set delayed slice
    set loads  [list [$centre findITerm A]]
    set place  [list $centre_x $centre_y]
} else {
    set delayed spine
    set loads  $spine_roots
    set place  [list $port_x $port_y]
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set place [lmap value [lrange [$iterm getAvgXY] 1 2] {expr {$value / double($dbu)}}]
        }
    }
}

# A stage is added while it brings the offset closer to zero.
set stage_delay [expr {[clock_arrival [get_pins slice_clock_centre/Y] ss] - \
    [clock_arrival [get_pins slice_clock_centre/A] ss]}]
set stages 0
while {abs($offset) > $stage_delay / 2} {
    if {$stages == 8} {
        error "slice clock still [format %.1f $offset] ps off after $stages stages"
    }
    set inst  [clock_buffer ${delayed}_clock_delay_$stages {*}$place [[lindex $loads 0] getNet] $loads]
    set loads [list [$inst findITerm A]]
    incr stages
    set last_offset $offset
    set offset [slice_offset]
    set stage_delay [expr {abs($last_offset - $offset)}]
}
puts [format "Slice clock: %d stages ahead of the %s, %.1f ps left" $stages $delayed $offset]
global_connect
detailed_placement

# The port budgets now count from the mean arrival at the registers.
read_constraints constraints/$level.sdc

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement

# Long spine wires get repeaters here, and every slew keeps a margin, because
# the routed wires run longer than the placement estimate. Without it the
# repair after global routing left 80 pins over the slew limit at sign-off.
repair_design -max_wire_length $signal_wire_max -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
# Delay cells for hold, which the kit's list of cells not to use bars
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained $build/reports/cts_constraints.txt
report_cells $build/reports/cts_cells.txt

# Slice registers against the spine's, by corner
set report $build/reports/cts_clock.txt
set channel [open $report w]
puts $channel "Clock arrival in ps, midway between early and late, rising edge"
puts $channel ""
puts $channel [format "%-28s %9s %9s %9s %9s" Sinks Corner Minimum Mean Maximum]
foreach scene $corners {
    lassign [spine_arrivals $scene] low mean high
    puts $channel [format "%-28s %9s %9.1f %9.1f %9.1f" "spine registers" $scene $low $mean $high]
    set spine_mean($scene) $mean
}
puts $channel ""
puts $channel [format "%-28s %9s %9s %9s %9s %9s %9s" Slice Corner Pin "Tree min" "Tree max" Registers Skew]
foreach iterm $slice_clocks {
    set name [iterm_name $iterm]
    foreach scene $corners {
        set pin       [clock_arrival [get_pins $name] $scene]
        set registers [expr {$pin + [slice_latency $scene $slice_clock_balance]}]
        puts $channel [format "%-28s %9s %9.1f %9.1f %9.1f %9.1f %9.1f" $name $scene $pin \
            [slice_latency $scene min] [slice_latency $scene max] $registers [expr {$registers - $spine_mean($scene)}]]
    }
}
puts $channel ""
puts $channel "Tree min and max are the slice view's clock-tree path values. Registers adds"
puts $channel "the $slice_clock_balance value to the pin, and skew is against the spine mean."
close $channel
puts [read [set channel [open $report]]]
close $channel

set report $build/reports/cts_timing.txt
tee -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]
tee -append -file $report [list report_clock_skew]
tee -append -file $report [list report_clock_latency -include_internal_latency]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 20 -format end]
tee -append -file $report [list report_checks -path_delay min -scenes ff -group_path_count 20 -format end]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 1]

write_db $build/4_cts.odb
