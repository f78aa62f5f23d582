# ==============================================================================
# top_eco.tcl : top repair on the routed database, flat hold included
# ==============================================================================
source flow/open.tcl
read_db $build/5_2_route.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names that the flow's scripts created by odb get their brackets escaped
# first, as in the final stage, so that the parasitics written here match
# the netlist in the flat timing below.
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first . $name] < 0 || ![regexp {(^|[^\\])[][]} $name]} continue
    $object rename [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

set ::clock_tree_built 1
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------------------
# Extraction rewrites the wires in memory and drops the router's patches.
# Every wire is copied first and put back once the parasitics are read.
set routed_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires $net $copy
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_input.spef

# Nets that the repair changes are estimated from placement, and the
# extracted values read after the estimate stand for every other net.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco_input.spef
}

dict for {net copy} $routed_wires {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
}

set report $build/reports/eco_timing.txt
puts "ECO input"
tee -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]


# The changed nets can be routed alone, every other net held as fixed metal,
# or the whole slice can be routed again. Routing them alone left eight
# spacing markers between the power rails and the pins of clock nets that
# the router could not clear in two rounds, so the slice is routed again.
set eco_route_scope all

# The router's own check on the routed input, against which routing the
# changed nets alone is judged
if {$eco_route_scope ne "all"} {
    drt::check_drc -output_file $build/reports/eco_check_before.rpt
}

# ------------------------------------------------------------------------------
# State before repair
# ------------------------------------------------------------------------------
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

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# A threshold-voltage swap keeps the footprint and pin shapes, so the routed
# wires of such a cell stay valid.
proc same_layout {master other} {
    if {$master eq $other} {
        return 1
    }
    if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        set twin [$other findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return 0
        }
        foreach box [list [$mterm getBBox] [$twin getBBox]] {
            lappend boxes($mterm) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        if {[lrange $boxes($mterm) 0 3] ne [lrange $boxes($mterm) 4 7]} {
            return 0
        }
    }
    return 1
}

proc unchanged {inst} {
    global cells_before
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        return 0
    }
    lassign [dict get $cells_before $name] master location
    return [expr {$location eq [$inst getLocation] && [same_layout $master [$inst getMaster]]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

set_dont_use $dont_use
unset_dont_use [get_lib_cells {*/HB*}]
set_max_fanout $max_fanout [current_design]

# ------------------------------------------------------------------------------
# Hold into the slices by flat timing
# ------------------------------------------------------------------------------
# Flat timing of both netlists with their extracted parasitics reads hold
# at the slice pins worse than the top's run on the slice's timing models:
# on the top of 17a8476 up to 11.8 ps at the slice inputs at its ECO input
# (-11.80 ps flat against -0.96 ps on the models), and -0.02 ps at
# g_lane[1].u_response_lane.skid_beat[25]_reg, a load of a slice output,
# where the models read +6.01 ps after the stage. Flat timing, one session
# for each mode and corner, therefore gives the worst hold slack behind
# every slice input and at every top-level load of a slice output, and
# each one short of flat_hold_margin gets delay cells at its pin, one for
# each flat_hold_step of shortfall; a load only while its flat setup slack
# is at least flat_load_setup_floor.
set flat_dir $build/eco_flat
file delete -force $flat_dir
file mkdir $flat_dir
write_verilog $flat_dir/top.v
set sessions {func_ss func_ff shift_ss shift_ff}
set commands {}
foreach session $sessions {
    lassign [split $session _] mode corner
    lappend commands "env SLICE_NETLIST=build/cauca_slice/6_final.v SLICE_SPEF=build/cauca_slice/6_final.spef\
        TOP_NETLIST=$flat_dir/top.v TOP_SPEF=$build/5_3_eco_input.spef FLAT_OUT=$flat_dir MODE=$mode CORNER=$corner\
        sta -no_init -no_splash -threads $flat_threads -exit scripts/flat_timing.tcl > $flat_dir/$session.log 2>&1 &"
}
catch {exec sh -c "[join $commands \n]\nwait"}
foreach session $sessions {
    if {![file exists $flat_dir/$session/slice_inputs.txt]} {
        error "flat timing $session wrote no slice inputs, see $flat_dir/$session.log"
    }
}

set input_hold [dict create]
foreach session $sessions {
    set channel [open $flat_dir/$session/slice_inputs.txt]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> pin hold setup]} {
            error "$flat_dir/$session/slice_inputs.txt: cannot read '$line'"
        }
        if {![dict exists $input_hold $pin] || $hold < [dict get $input_hold $pin]} {
            dict set input_hold $pin $hold
        }
    }
    close $channel
}
if {![dict size $input_hold]} {
    error "flat timing gave no slice input"
}

set delay_cells 0
set delayed_inputs 0
set worst_input_hold inf
dict for {pin hold} $input_hold {
    set worst_input_hold [expr {min($worst_input_hold, $hold)}]
    if {$hold >= $flat_hold_margin} continue
    set steps [expr {int(ceil(($flat_hold_margin - $hold) / $flat_hold_step))}]
    lassign [split $pin /] slice port
    set iterm [[$block findInst $slice] findITerm $port]
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x > [[$block getDieArea] xCenter] ? -1 : 1}]
    for {set step 0} {$step < $steps} {incr step} {
        set tag [regsub -all {\W} $pin _]
        insert_buffer -buffer_cell $flat_hold_cell -load_pins [get_pins $pin] \
            -location [list [expr {double($x) / $dbu + $side * (1.0 + $step)}] [expr {double($y) / $dbu}]] \
            -buffer_name flat_hold_${tag}_$step -net_name flat_hold_${tag}_$step
        incr delay_cells
    }
    incr delayed_inputs
}
puts [format "ECO: flat hold into the slices %.2f ps at worst, %d delay cells on %d of %d inputs" \
    $worst_input_hold $delay_cells $delayed_inputs [dict size $input_hold]]

# Top-level loads of the slice outputs
set load_hold [dict create]
set load_setup [dict create]
foreach session $sessions {
    if {![file exists $flat_dir/$session/slice_outputs.txt]} {
        error "flat timing $session wrote no slice output loads, see $flat_dir/$session.log"
    }
    set channel [open $flat_dir/$session/slice_outputs.txt]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> pin hold setup]} {
            error "$flat_dir/$session/slice_outputs.txt: cannot read '$line'"
        }
        if {![dict exists $load_hold $pin] || $hold < [dict get $load_hold $pin]} {
            dict set load_hold $pin $hold
        }
        if {![dict exists $load_setup $pin] || $setup < [dict get $load_setup $pin]} {
            dict set load_setup $pin $setup
        }
    }
    close $channel
}
if {![dict size $load_hold]} {
    error "flat timing gave no top-level load of a slice output"
}
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set load_cells 0
set delayed_loads 0
set setup_bound {}
set worst_load_hold inf
dict for {pin hold} $load_hold {
    set worst_load_hold [expr {min($worst_load_hold, $hold)}]
    if {$hold >= $flat_hold_margin} continue
    if {[dict get $load_setup $pin] < $flat_load_setup_floor} {
        lappend setup_bound $pin
        continue
    }
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    if {![dict exists $instances $inst_name]} {
        error "flat timing load $pin has no cell in the top database"
    }
    set inst [dict get $instances $inst_name]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "flat timing load $pin has no pin in the top database"
    }
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x > [[$block getDieArea] xCenter] ? -1 : 1}]
    set steps [expr {int(ceil(($flat_hold_margin - $hold) / $flat_hold_step))}]
    for {set step 0} {$step < $steps} {incr step} {
        set tag [regsub -all {\W} $pin _]
        insert_buffer -buffer_cell $flat_hold_cell -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [expr {double($x) / $dbu + $side * (1.0 + $step)}] [expr {double($y) / $dbu}]] \
            -buffer_name flat_load_${tag}_$step -net_name flat_load_${tag}_$step
        incr load_cells
    }
    incr delayed_loads
}
if {[llength $setup_bound]} {
    puts "ECO: flat hold left short at [llength $setup_bound] slice output loads under $flat_load_setup_floor ps of setup slack, the first [lindex $setup_bound 0]"
}
puts [format "ECO: flat hold at the slice outputs' loads %.2f ps at worst, %d delay cells on %d of %d loads" \
    $worst_load_hold $load_cells $delayed_loads [dict size $load_hold]]

# ------------------------------------------------------------------------------
# Port register clocks
# ------------------------------------------------------------------------------
# Free registers hang on the builder's tree level with the gates' clock pins,
# so they come a gate's delay ahead of the gated registers. A port register
# more than port_skew_target ahead of the spine's mean arrival at SS gets
# clock buffers at its clock pin, one for each clock_delay_step of lead.
proc clock_arrival_ss {pin} {
    worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {(^| )ss( |$)} [$path tag]] && [string match "*clock prop*" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

set spine_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_name [[$pin instance] cell]] ne "cauca_slice"} {
        lappend spine_clock_pins $pin
    }
}
set arrivals {}
foreach pin $spine_clock_pins {
    set arrival [clock_arrival_ss $pin]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
set spine_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Registers that a port reaches through logic alone, either way
proc port_cone {net direction} {
    global cone_seen cone_registers
    if {[info exists cone_seen($net)]} {
        return
    }
    set cone_seen($net) 1
    foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} {
                set cone_registers([$inst getName]) 1
            }
            continue
        }
        foreach other [$inst getITerms] {
            if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
                port_cone [$other getNet] $direction
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    port_cone $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
}
set clock_buffers 0
set delayed_registers 0
foreach name [lsort [array names cone_registers]] {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {![llength $clock_pin]} continue
    set arrival [clock_arrival_ss $clock_pin]
    if {$arrival eq ""} continue
    set lead [expr {$spine_mean - $arrival - $port_skew_target}]
    if {$lead <= 0} continue
    set steps [expr {int(ceil($lead / $clock_delay_step))}]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
        set tag [regsub -all {\W} $name _]
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins $clock_pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_clock_${tag}_$step -net_name port_clock_${tag}_$step
        incr clock_buffers
    }
    incr delayed_registers
}
puts [format "ECO: spine mean %.1f ps at SS, %d clock buffers on %d of %d port registers" \
    $spine_mean $clock_buffers $delayed_registers [array size cone_registers]]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Later repair bypassed some of the port buffers placed before placement.
# Each port that meets logic gets a buffer again, placed at its pin.
proc buffer_or_inverter {pin} {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc pin_location {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    set logic 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![buffer_or_inverter $pin]} { incr logic }
    }
    if {!$logic} continue
    set tag [regsub -all {\W} $name _]
    insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] -location [pin_location $name] \
        -buffer_name port_$tag -net_name port_$tag
    puts "ECO: port buffer on input $name"
}

foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver] || [buffer_or_inverter $driver]} continue
    set driver_inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {![llength $driver_inputs]} continue
    set tag [regsub -all {\W} $name _]
    insert_buffer -buffer_cell $port_buffer -load_pins $port -location [pin_location $name] \
        -buffer_name port_$tag
    puts "ECO: port buffer on output $name"
}

# ------------------------------------------------------------------------------
# Slew, setup and hold
# ------------------------------------------------------------------------------
repair_design
set eco_setup_margin 20
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

puts "ECO repair estimate"
tee -append -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]

# ------------------------------------------------------------------------------
# Placement of new and changed cells
# ------------------------------------------------------------------------------
# Unchanged cells are locked, so that legalization moves only the cells that
# the repair added or resized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# A net is routed again when a cell on it is new, resized or moved, or when
# its pins changed.
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    incr changed_cells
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
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $changed_cells cells new or changed, [dict size $touched] nets changed"
if {!$changed_cells && ![dict size $touched]} {
    puts "ECO: nothing to route"
    file copy -force $build/5_2_route.odb $build/5_3_eco.odb
    exit
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The detailed router has no incremental mode and would rip up every net in
# its first pass. To route the changed nets alone, every other net is held as
# a special net whose
# shapes copy its routed wire, which the router treats as fixed metal. The
# wire itself is detached meanwhile and put back afterwards.
proc hold_net {net} {
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]

    # Segments and vias
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }

    # Patches, which the path iterator skips. The decoder gives each patch's
    # layer and point, and the raw wire data its offsets, in the same order.
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend patches [list [$decoder getLayer] {*}$point]
        }
    }
    set length [$wire length]
    for {set index 0} {$index < $length && [llength $patches]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        set patches [lassign $patches patch]
        lassign $patch layer x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}] NONE
    }

    $wire detach
    $net setSpecial
    $net clearGuides
    return $wire
}

# Markers of the router's own check that are new after the ECO must name a
# rerouted net or a neighbour of one. The check reports some markers on a
# routed database whose router ended clean, so only new ones count.
proc drc_markers {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set markers [dict create]
    foreach {match type sources box} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        dict set markers "$type $box" [regexp -all -inline {net:(\S+)} $sources]
    }
    return $markers
}

proc release_net {net} {
    global held
    $net destroySWires
    $net clearSpecial
    odb::dbWire_destroy [dict get $held $net]
    dict unset held $net
}

proc hold_nets {} {
    global block touched held
    set held [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $touched [$net getName]]} continue
        dict set held $net [hold_net $net]
    }
}

proc restore_nets {} {
    global held
    dict for {net wire} $held {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    set held [dict create]
}

# Stale access points crash the router when it writes its own.
proc clear_access_points {} {
    foreach point [[ord::get_db_block] getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# With eco_route_scope "all" the router takes the whole top again from
# fresh guides, the other wires kept as its start, and must end clean.
# The router can stop with DRT-1231 on a pin whose net it did not touch
# (slice_fill_data[20]_reg/D on the top of e9d6227 and of ebf90e3). A
# second route in the same session, after the wires of that cell's nets
# were destroyed, then stayed at 22 violations for 60 passes, 17 of them
# between the clock nets' wider spacing and the M2 rails, where the stage's
# route on the slice of a285d05 had ended clean in four passes. So the
# stage writes its database before routing, and a stop at such a pin leaves
# the pin in 5_3_eco_retry.txt for flow/top_eco_route.tcl, which routes
# again in a fresh session. The pin is read from the stage's log, since
# the error that the command returns does not name it.
proc pins_without_access {log} {
    if {![file exists $log]} {
        return {}
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {match pin} [regexp -all -inline -- {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

if {$eco_route_scope eq "all"} {
    write_db $build/5_3_eco_unrouted.odb
    global_route -congestion_report_file $build/reports/eco_congestion.rpt
    if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 \
                    -droute_end_iter 64 -verbose 1} message]} {
        set pins [pins_without_access $build/logs/5_3_eco.log]
        if {![string match *DRT-1231* $message] || ![llength $pins]} {
            error $message
        }
        set channel [open $build/5_3_eco_retry.txt w]
        puts $channel [join $pins \n]
        close $channel
        puts "ECO: route try 1 stopped at [join $pins {, }] without access point, routed again in a fresh session"
        exit
    }
    set violations [drt::detailed_route_num_drvs]
    puts "ECO: routed with $violations violations"
    if {$violations} {
        error "the ECO routing left $violations violations"
    }
} else {
    set markers_before [drc_markers $build/reports/eco_check_before.rpt]
    hold_nets
    clear_access_points
    puts "ECO: [dict size $held] nets held"

    # A held net that the router names in a violation it cannot clear, or that
    # the check names in a new marker, is released and routed again with the
    # changed nets, in at most four rounds.
    set eco_route_end_iteration 8
    set new_markers {}
    for {set round 1} {1} {incr round} {
        global_route -congestion_report_file $build/reports/eco_congestion.rpt
        detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 \
            -droute_end_iter $eco_route_end_iteration -verbose 1
        set violations [drt::detailed_route_num_drvs]
        if {$violations} {
            if {$round == 4} break
            set released 0
            dict for {marker nets} [drc_markers $build/reports/eco_drc.rpt] {
                foreach {match name} $nets {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [dict exists $held $net]} {
                        release_net $net
                        dict set touched $name $net
                        incr released
                    }
                }
            }
            puts "ECO: round $round left $violations violations, $released held nets released"
            if {!$released} break
            continue
        }

        restore_nets
        drt::check_drc -output_file $build/reports/eco_check_after.rpt
        set after [drc_markers $build/reports/eco_check_after.rpt]
        set new_markers {}
        dict for {marker nets} $after {
            if {![dict exists $markers_before $marker]} {
                lappend new_markers $marker $nets
            }
        }
        puts "ECO: round $round routed clean, [expr {[llength $new_markers] / 2}] new markers of [dict size $after]"
        if {![llength $new_markers] || $round == 4} break

        foreach {marker nets} $new_markers {
            foreach {match name} $nets {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                dict set touched $name $net
            }
        }
        hold_nets
        clear_access_points
    }
    if {[dict size $held]} {
        restore_nets
    }
    puts "ECO: routed with $violations violations and [expr {[llength $new_markers] / 2}] new markers"
    if {$violations || [llength $new_markers]} {
        error "the ECO routing left $violations violations and [expr {[llength $new_markers] / 2}] new markers"
    }
}

source flow/top_eco_finish.tcl
