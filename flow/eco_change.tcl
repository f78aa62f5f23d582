# ==============================================================================
# eco_change.tcl : late change patched into the routed slice
# ==============================================================================
source flow/open.tcl
source flow/eco_route.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_file $build/reports/eco_change.txt
set report [open $report_file w]
puts $report "Start database  $::env(ECO_START)"
puts $report "Frozen netlist  $::env(ECO_FROZEN_NETLIST)"
puts $report "Patched netlist $::env(ECO_PATCHED_NETLIST)"

proc note {text} {
    global report
    puts "ECO: $text"
    puts $report $text
    flush $report
}

# Occupied box of the start
# The top was routed against the frozen abstract, whose obstructions cover
# every cell and wire of the start. Rerouted from fresh guides, the patch
# ran M3 and M4 wires up to 0.9 um past it, which the top's wires there
# shorted in LVS, and with only M2 to M4 held inside it, M6 wires up to
# 0.126 um past it (13 routing markers at the top), so the routing of the
# patch stays inside the abstract's obstructions on every layer.
set occupied [occupied_box]

# A database without wires is a development start (placed or clock tree),
# which is patched and placed but not routed.
set start_routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set start_routed 1
        break
    }
}
set start_has_tree [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] *_copy*]] > 0}]
if {$start_has_tree} {
    set ::clock_tree_built 1
}
read_constraints constraints/$level.sdc
source $platform_dir/setRC.tcl
if {$start_has_tree} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Start parasitics
# ------------------------------------------------------------------------------

# A check of the patch alone (ECO_STOP compare or cones) needs no timing.
# ECO_STOP global_route stops once global routing has ended clean.
set eco_stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
if {$eco_stop ni {compare cones}} {
    if {$start_routed} {
        extract_routed eco_start
    } else {
        estimate_parasitics -placement
    }
    note "Start timing    [timing_summary]"
}

# ------------------------------------------------------------------------------
# State of the start
# ------------------------------------------------------------------------------
source flow/eco_state.tcl

remove_fillers

# ------------------------------------------------------------------------------
# Routing set-up and incremental global routing
# ------------------------------------------------------------------------------
# Layer adjustments of every global route: route_adjustments in
# flow/eco_route.tcl.
# The router's set-up (routing_setup in flow/eco_route.tcl) removes the
# start's access points before the first route only.
set router_ran 0

# The frozen nets keep the guides of a global route of the start, and only
# the nets that the patch and each repair change are routed again on the
# capacity that those leave. From fresh guides for every net, frozen nets
# detoured round the new cells (76 nets over 20% longer, -172.4 ps with
# every net on its guides; the +24.6 ps read then with the unchanged nets
# on the start's SPEF left the changed nets without wire, see the repair).
#
# This is a trial setting (ECO_GRT_INCREMENTAL=1), off by default: with it
# and the resized start cells kept in place, the first round routed clean,
# but the second round's detailed route was still at 5,488 violations after
# 9 of its 64 passes (35,069 in the first), nearly all in the north-west
# block, and was stopped (run record "Slice line poison ECO, frozen guides
# and places"). Off, the stage routes every net from fresh guides as before.
set eco_incremental [expr {[info exists ::env(ECO_GRT_INCREMENTAL)] ? $::env(ECO_GRT_INCREMENTAL) : 0}]
set incremental_blockages {}
if {$eco_incremental && $start_routed && $eco_stop ni {compare cones}} {
    set incremental_blockages [routing_setup]
    global_route -congestion_iterations 100 -allow_congestion
    global_route -start_incremental
    note "Start guides    global route of the start, incremental from here"
}

lassign [start_state $block $fill_cells] cells_before pins_before

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Both synthesized netlists are read into databases of their own, beside the
# routed one.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_NETLIST_DB)
set frozen_block [[$frozen_db getChip] getBlock]
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(ECO_PATCHED_NETLIST_DB)
set patched_block [[$patched_db getChip] getBlock]

proc is_register {master} {
    expr {[$master isSequential] || [$master isBlock]}
}


# Cell functions from the kit's Liberty, as Tcl expressions over pin names
set functions [dict create]
set text [exec sh -c "gzip -dcf [join [corner_libs ss] { }] | grep -E '^\\s*(cell|pin|function)\\s*\[(:\]'"]
foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        set function [string map {! ~ * & + |} $function]
        if {[string trim $function] eq "1"} {
            set function "\$mask"
        }
        regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {$in(\1)} function
        dict set functions $cell $pin "($function) & \$mask"
    }
}

# ------------------------------------------------------------------------------
# Register correspondence
# ------------------------------------------------------------------------------
# Registers keep their names through synthesis, with three exceptions.
# Flops are named after the wire they drive. The miss table's
# entry_fill_done drives the slice's entry_drain wire in the patched RTL,
# and the response lane's head bit, lane_first in the frozen RTL, is
# lane_counted there, while lane_first is a new free register. Flops that
# drive no named wire are numbered, in the same order in both netlists. The
# equivalence check of sign-off proves the pairing.
set register_renames {
    entry_drain              u_miss_table.entry_fill_done
    u_response.lane_counted  u_response.lane_first
}

foreach inst [$frozen_block getInsts] {
    if {[is_register [$inst getMaster]]} {
        set frozen_registers([$inst getName]) 1
    }
}
foreach inst [$patched_block getInsts] {
    if {[is_register [$inst getMaster]]} {
        set patched_registers([$inst getName]) 1
    }
}
foreach name [array names patched_registers] {
    if {[info exists frozen_registers($name)]} {
        set register_name(P,$name) $name
        set register_name(F,$name) $name
    }
}
# A register that keeps its name but moves to another clock is a new one.
proc clock_source {block name} {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set driver [driver_of $net]
    return [expr {$driver eq "" ? "clk" : [[$driver getInst] getName]}]
}

foreach name [array names patched_registers] {
    if {![info exists register_name(P,$name)] || [[$patched_block findInst $name] findITerm CLK] eq "NULL"} continue
    set frozen $register_name(P,$name)
    if {[clock_source $patched_block $name] ne [clock_source $frozen_block $frozen]} {
        unset register_name(P,$name) register_name(F,$frozen)
    }
}

foreach name [array names patched_registers] {
    if {[info exists register_name(P,$name)]} continue
    foreach {patched frozen} $register_renames {
        if {[string first $patched $name] != 0} continue
        set old $frozen[string range $name [string length $patched] end]
        if {[info exists frozen_registers($old)] && ![info exists register_name(F,$old)]} {
            set register_name(P,$name) $old
            set register_name(F,$old) $old
        }
    }
}
foreach name [array names patched_registers] {
    if {![info exists register_name(P,$name)] || $register_name(P,$name) eq $name} continue
    if {[clock_source $patched_block $name] ne [clock_source $frozen_block $register_name(P,$name)]} {
        error "$name and the frozen $register_name(P,$name) have different clocks"
    }
}
set frozen_numbered  [lsort -dictionary [lsearch -all -inline -regexp [array names frozen_registers] {^_\d+_$}]]
set patched_numbered [lsort -dictionary [lsearch -all -inline -regexp [array names patched_registers] {^_\d+_$}]]
if {[llength $frozen_numbered] != [llength $patched_numbered]} {
    error "[llength $frozen_numbered] numbered flops in the frozen netlist, [llength $patched_numbered] in the patched one"
}
foreach frozen $frozen_numbered patched $patched_numbered {
    set register_name(P,$patched) $frozen
    set register_name(F,$frozen) $frozen
}

set new_registers {}
set removed_registers {}
foreach name [lsort -dictionary [array names patched_registers]] {
    if {![info exists register_name(P,$name)]} {
        lappend new_registers $name
    }
}
foreach name [lsort -dictionary [array names frozen_registers]] {
    if {![info exists register_name(F,$name)]} {
        lappend removed_registers $name
    }
}

# ------------------------------------------------------------------------------
# Tied registers
# ------------------------------------------------------------------------------
# The frozen loads of each tied register are moved onto a tie cell, so the
# frozen netlist is simulated with the register's output at its constant.
source eco/ties.tcl
set tied [dict create]
foreach {pattern value reason} $eco_ties {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched 0
    foreach name [array names frozen_registers] {
        if {[string match $glob [string map {\\ {}} $name]]} {
            dict set tied $name $value
            incr matched
        }
    }
    if {!$matched} {
        error "tie $pattern matches no frozen register"
    }
}

proc tie_value {name pin} {
    global tied
    set value [dict get $tied $name]
    switch -- $pin {
        Q       { return $value }
        QN      { return [expr {!$value}] }
        default { error "tied register $name has an output $pin" }
    }
}

# ------------------------------------------------------------------------------
# Rewired loads
# ------------------------------------------------------------------------------
# Where the patch changes one leaf of a frozen cone, the cone keeps its cells
# and reads another register in the leaf's place (eco/rewires.tcl). Without
# that, every net behind the changed leaf has another word than its frozen
# twin, and the whole cone is built again from the patched netlist and
# placed where the slice has room: in the stage of 9b8be38 the read counts
# (u_miss_table.slot_count), whose frozen cone reads rsp_err through
# read_done, were built again beside the bank columns, 40 to 80 um from
# their registers, and missed setup by 233.7 ps after the fix stage, where
# the frozen cone meets it by 39 ps. The loads of the leaf whose endpoints
# all lie among the listed ones are found in the frozen netlist, through
# buffers and inverters (with their polarity), and move to the other
# register's output or to a new inverter of it, in the frozen netlist here,
# before its simulation, and in the routed database before the changed
# cones are built. The routed load must still be driven, through the
# layout's buffers, by the cell that drives it in the frozen netlist.
source eco/rewires.tcl
proc find_register {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "rewire names $name, which is not in the frozen netlist"
}
# Endpoints that a cell reaches through combinational logic, as name/pin
proc endpoint_reach {inst} {
    global reach_memo
    if {[info exists reach_memo($inst)]} {
        return $reach_memo($inst)
    }
    set reach_memo($inst) {}
    set result {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_register [$load getMaster]]} {
                lappend result "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
            } else {
                lappend result {*}[endpoint_reach $load]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend result "port/[$bterm getName]"
        }
    }
    return [set reach_memo($inst) [lsort -unique $result]]
}
proc listed_endpoint {endpoint patterns} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $endpoint]} {
            return 1
        }
    }
    return 0
}
# Loads of a net that reach only listed endpoints, as {cell pin polarity}
proc rewire_loads {net polarity patterns} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_register [$inst getMaster]]} {
            set reach [list "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        } else {
            set reach [endpoint_reach $inst]
        }
        set listed [lmap endpoint $reach {expr {[listed_endpoint $endpoint $patterns] ? $endpoint : [continue]}}]
        if {![llength $listed]} continue
        if {[llength $listed] == [llength $reach]} {
            lappend found [list [$inst getName] [[$iterm getMTerm] getName] $polarity]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend found {*}[rewire_loads [[$inst findITerm Y] getNet] [expr {$polarity ^ [string match INV* $master]}] $patterns]
        } else {
            error "rewire: [$inst getName] reaches listed endpoints and [expr {[llength $reach] - [llength $listed]}] others"
        }
    }
    return $found
}
# Each rewired load as {cell pin frozen-driver source source-pin inverter}
set rewired_loads {}
set rewire_inverters 0
foreach {leaf leaf_pin source source_pin inverted patterns reason} $eco_rewires {
    set leaf_inst   [find_register $frozen_block $leaf]
    set source_inst [find_register $frozen_block $source]
    set leaf_net    [[$leaf_inst findITerm $leaf_pin] getNet]
    set source_net  [[$source_inst findITerm $source_pin] getNet]
    set loads [rewire_loads $leaf_net 0 $patterns]
    if {![llength $loads]} {
        error "rewire of $leaf/$leaf_pin finds no load that reaches only $patterns"
    }
    set inverter_net ""
    foreach load $loads {
        lassign $load name pin polarity
        set iterm [[$frozen_block findInst $name] findITerm $pin]
        set driver [[[driver_of [$iterm getNet]] getInst] getName]
        set inverter ""
        if {$inverted ^ $polarity} {
            if {$inverter_net eq ""} {
                set inverter "eco_rewire_inv_$rewire_inverters"
                incr rewire_inverters
                set cell [odb::dbInst_create $frozen_block [$frozen_db findMaster INVx1_ASAP7_75t_L] $inverter]
                set inverter_net [odb::dbNet_create $frozen_block ${inverter}_net]
                [$cell findITerm A] connect $source_net
                [$cell findITerm Y] connect $inverter_net
            } else {
                set inverter [[[driver_of $inverter_net] getInst] getName]
            }
            set target $inverter_net
        } else {
            set target $source_net
        }
        $iterm disconnect
        $iterm connect $target
        lappend rewired_loads [list $name $pin $driver [$source_inst getName] $source_pin $inverter]
    }
}

# ------------------------------------------------------------------------------
# Simulation of both netlists
# ------------------------------------------------------------------------------
# Every port, register output and macro output gets the same random word in
# both netlists. An endpoint is changed when its word differs, and a net of
# the patched netlist whose word, or its complement, is found on a frozen
# net is taken from the routed database instead of being built again. A
# third of each word is uniform, and the rest holds bits that are mostly 0
# or mostly 1 (one in 8 and one in 64), which reaches conditions such as a
# full table or an empty queue.
set segment 1024
set width   [expr {6 * $segment}]
set mask    [expr {(1 << $width) - 1}]
expr {srand(1)}
set leaf_values [dict create]

proc random_bits {count} {
    set word 0
    for {set bit 0} {$bit < $count} {incr bit 31} {
        set word [expr {($word << 31) | int(rand() * 2147483648)}]
    }
    return [expr {$word & ((1 << $count) - 1)}]
}

proc sparse_bits {count terms} {
    set word [expr {(1 << $count) - 1}]
    for {set term 0} {$term < $terms} {incr term} {
        set word [expr {$word & [random_bits $count]}]
    }
    return $word
}

proc leaf_value {name} {
    global leaf_values segment
    if {![dict exists $leaf_values $name]} {
        set full [expr {(1 << $segment) - 1}]
        set value [random_bits [expr {2 * $segment}]]
        foreach terms {3 6} {
            set sparse [sparse_bits $segment $terms]
            set value [expr {($value << (2 * $segment)) | ($sparse << $segment) | (~[sparse_bits $segment $terms] & $full)}]
        }
        dict set leaf_values $name $value
    }
    return [dict get $leaf_values $name]
}

proc net_value {tag net} {
    global values functions mask register_name tied
    if {[info exists values($tag,$net)]} {
        return $values($tag,$net)
    }
    set driver [driver_of $net]
    set value 0
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set value [leaf_value "P:[$bterm getName]"]
            }
        }
    } else {
        set inst   [$driver getInst]
        set master [$inst getMaster]
        set pin    [[$driver getMTerm] getName]
        if {$tag eq "F" && [dict exists $tied [$inst getName]]} {
            set value [expr {[tie_value [$inst getName] $pin] ? $mask : 0}]
        } elseif {[is_register $master]} {
            set name [$inst getName]
            if {[info exists register_name($tag,$name)]} {
                set name $register_name($tag,$name)
            } else {
                set name "$tag:$name"
            }
            set value [leaf_value "R:$name/$pin"]
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set input [$iterm getNet]
                set in([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [net_value $tag $input]}]
            }
            set value [expr [dict get $functions [$master getName] $pin]]
        }
    }
    set values($tag,$net) $value
    return $value
}

proc endpoints {tag block} {
    set result [dict create]
    foreach inst [$block getInsts] {
        if {![is_register [$inst getMaster]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk}} continue
            set net [$iterm getNet]
            dict set result [list [$inst getName] [[$iterm getMTerm] getName]] \
                [expr {$net eq "NULL" ? 0 : [net_value $tag $net]}]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        dict set result [list port [$bterm getName]] [net_value $tag [$bterm getNet]]
    }
    return $result
}

# Random words rarely reach the conditions under which a removed register
# mattered, so every net that a removed or a new register reaches counts as
# changed, whatever its word. A tied register is a constant instead.
proc reaches_unpaired {tag net} {
    global unpaired register_name tied
    if {[info exists unpaired($tag,$net)]} {
        return $unpaired($tag,$net)
    }
    set result 0
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {$tag eq "F" && [dict exists $tied [$inst getName]]} {
            set result 0
        } elseif {[is_register [$inst getMaster]]} {
            set result [expr {![info exists register_name($tag,[$inst getName])]}]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_unpaired $tag [$iterm getNet]]} {
                    set result 1
                    break
                }
            }
        }
    }
    return [set unpaired($tag,$net) $result]
}

# A frozen net is a tie constant when a tied register gives its word, or
# when its word is constant and a tie constant is among its inputs.
proc tie_constant {net} {
    global tie_constants tied mask
    if {[info exists tie_constants($net)]} {
        return $tie_constants($net)
    }
    set result 0
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[dict exists $tied [$inst getName]]} {
            set result 1
        } elseif {![is_register [$inst getMaster]] && [net_value F $net] in [list 0 $mask]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [tie_constant [$iterm getNet]]} {
                    set result 1
                    break
                }
            }
        }
    }
    return [set tie_constants($net) $result]
}

# Inputs of a frozen cell that a tie constant masks, found by flipping each
# input's word. The frozen cones keep such inputs as wires, while the
# patched netlist has lost them.
proc masked_inputs {inst pin} {
    global functions mask
    set inputs {}
    set constant 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        set in($name) [expr {$net eq "NULL" ? 0 : [net_value F $net]}]
        if {$net ne "NULL"} {
            lappend inputs $name $net
            if {[tie_constant $net]} {
                set constant 1
            }
        }
    }
    if {!$constant} {
        return {}
    }
    set function [dict get $functions [[$inst getMaster] getName] $pin]
    set output [expr $function]
    set masked {}
    foreach {name net} $inputs {
        set saved $in($name)
        set in($name) [expr {~$saved & $mask}]
        if {[expr $function] == $output} {
            lappend masked $net
        }
        set in($name) $saved
    }
    return $masked
}

# Equal words on different supports are a condition that the random words
# never met, so a match also needs the same registers, ports and macro
# outputs behind it.
proc support {tag net} {
    global supports register_name tied leaf_nets
    if {[info exists supports($tag,$net)]} {
        return $supports($tag,$net)
    }
    set result {}
    set driver [driver_of $net]
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            lappend result "P:[$bterm getName]"
        }
        set leaf_nets($tag,[lindex $result 0]) $net
    } else {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {$tag eq "F" && [dict exists $tied [$inst getName]]} {
            set result {}
        } elseif {[is_register $master]} {
            set name [$inst getName]
            set name [expr {[info exists register_name($tag,$name)] ? $register_name($tag,$name) : "$tag:$name"}]
            set result [list "R:$name/[[$driver getMTerm] getName]"]
            set leaf_nets($tag,[lindex $result 0]) $net
        } elseif {![string match TIE* [$master getName]]} {
            set masked [expr {$tag eq "F" ? [masked_inputs $inst [[$driver getMTerm] getName]] : {}}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $masked} {
                    lappend result {*}[support $tag [$iterm getNet]]
                }
            }
            set result [lsort -unique $result]
        }
    }
    return [set supports($tag,$net) $result]
}

# A leaf that the frozen support holds beyond the patched one may reach the
# endpoint only through logic that a tie constant masks. Its word is
# flipped, and the leaf counts only where the endpoint's word follows.
proc leaf_fanout {net} {
    set cone [dict create $net 1]
    set pending [list $net]
    while {[llength $pending]} {
        set next {}
        foreach current $pending {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal] || [is_register [[$iterm getInst] getMaster]]} continue
                foreach output [[$iterm getInst] getITerms] {
                    set load [$output getNet]
                    if {[$output isOutputSignal] && $load ne "NULL" && ![dict exists $cone $load]} {
                        dict set cone $load 1
                        lappend next $load
                    }
                }
            }
        }
        set pending $next
    }
    return $cone
}

proc flipped_value {net} {
    global values flipped flip_cone flip_leaf flip_tag functions mask
    if {![dict exists $flip_cone $net]} {
        return $values($flip_tag,$net)
    }
    if {[info exists flipped($net)]} {
        return $flipped($net)
    }
    if {$net eq $flip_leaf} {
        return [set flipped($net) [expr {~$values($flip_tag,$net) & $mask}]]
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        set in([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [flipped_value $input]}]
    }
    return [set flipped($net) [expr [dict get $functions [[$inst getMaster] getName] [[$driver getMTerm] getName]]]]
}

proc endpoint_net {block endpoint} {
    lassign $endpoint name pin
    if {$name eq "port"} {
        return [[$block findBTerm $pin] getNet]
    }
    return [[[$block findInst $name] findITerm $pin] getNet]
}

set frozen_endpoints  [endpoints F $frozen_block]
set patched_endpoints [endpoints P $patched_block]

set changed_endpoints {}
set change_causes [dict create]
set masked_checks [dict create]
# A patched support that holds leaves beyond the frozen one, with equal
# words, may come from logic that synthesis left redundant in the patched
# netlist: in the chain walker, loading's next state reads commit_entry
# through the bypass terms, which hold and loading already exclude
# whenever read can set it, and the frozen netlist dropped it. Each such
# leaf's word is flipped in the patched cone, and the endpoint counts as
# changed only where its word follows (ECO_REDUNDANT_LEAVES=0 counts every
# such endpoint as changed, as before). Counted as changed, loading's cone
# was built again and missed setup by 259.5 ps after the fix passes of
# dc6f151; kept, 417 surplus leaves on it and u_install.state[1] changed
# neither word, and the fix passes ended at -102.8 ps (run record "Read
# counts kept in the late change").
set eco_redundant_leaves [expr {[info exists ::env(ECO_REDUNDANT_LEAVES)] ? $::env(ECO_REDUNDANT_LEAVES) : 1}]
set redundant_checks [dict create]
dict for {endpoint value} $patched_endpoints {
    lassign $endpoint name pin
    set frozen_name [expr {$name eq "port" ? $name : ([info exists register_name(P,$name)] ? $register_name(P,$name) : "")}]
    set frozen_endpoint [list $frozen_name $pin]
    if {$frozen_name eq "" || ![dict exists $frozen_endpoints $frozen_endpoint]} {
        lappend changed_endpoints $endpoint
        dict set change_causes $endpoint new
        continue
    }
    if {[dict get $frozen_endpoints $frozen_endpoint] != $value} {
        lappend changed_endpoints $endpoint
        dict set change_causes $endpoint value
        continue
    }
    set patched_net [endpoint_net $patched_block $endpoint]
    set frozen_net  [endpoint_net $frozen_block $frozen_endpoint]
    if {$patched_net eq "NULL" || $frozen_net eq "NULL"} {
        if {$patched_net ne $frozen_net} {
            lappend changed_endpoints $endpoint
            dict set change_causes $endpoint unconnected
        }
        continue
    }
    if {[reaches_unpaired P $patched_net] || [reaches_unpaired F $frozen_net]} {
        lappend changed_endpoints $endpoint
        dict set change_causes $endpoint unpaired
        continue
    }
    set patched_support [support P $patched_net]
    set frozen_support  [support F $frozen_net]
    set extra [lmap leaf $frozen_support {expr {$leaf in $patched_support ? [continue] : $leaf}}]
    if {[llength $extra] && [llength $patched_support] + [llength $extra] == [llength $frozen_support]} {
        foreach leaf $extra {
            dict lappend masked_checks $leaf [list $endpoint $frozen_net]
        }
        continue
    }
    set surplus [lmap leaf $patched_support {expr {$leaf in $frozen_support ? [continue] : $leaf}}]
    if {$eco_redundant_leaves && [llength $surplus] && [llength $frozen_support] + [llength $surplus] == [llength $patched_support]} {
        foreach leaf $surplus {
            dict lappend redundant_checks $leaf [list $endpoint $patched_net]
        }
        continue
    }
    if {$patched_support ne $frozen_support} {
        lappend changed_endpoints $endpoint
        set only_patched [lmap leaf $patched_support {expr {$leaf in $frozen_support ? [continue] : "+$leaf"}}]
        set only_frozen  [lmap leaf $frozen_support {expr {$leaf in $patched_support ? [continue] : "-$leaf"}}]
        dict set change_causes $endpoint "support [lrange [concat $only_patched $only_frozen] 0 5]"
    }
}

# Frozen nets by value. Words with almost all bits equal are left out, since
# a match there proves little.
proc popcount {value} {
    string length [string map {0 {}} [format %llb $value]]
}
set frozen_by_value [dict create]
foreach net [$frozen_block getNets] {
    if {![info exists values(F,$net)] || [reaches_unpaired F $net]} continue
    set value $values(F,$net)
    set ones [popcount $value]
    if {$ones < $width / 32 || $ones > $width - $width / 32} continue
    if {![dict exists $frozen_by_value $value]} {
        dict set frozen_by_value $value $net
    }
}

note "Registers       [array size patched_registers] patched, [array size frozen_registers] frozen, [llength $new_registers] new, [llength $removed_registers] removed"
set masked_changed [dict create]
set flip_tag F
dict for {leaf checks} $masked_checks {
    set flip_leaf $leaf_nets(F,$leaf)
    set flip_cone [leaf_fanout $flip_leaf]
    array unset flipped
    foreach check $checks {
        lassign $check endpoint frozen_net
        if {[flipped_value $frozen_net] != $values(F,$frozen_net)} {
            dict lappend masked_changed $endpoint $leaf
        }
    }
}
set masked_endpoints [lsort -unique [concat {*}[lmap {leaf checks} $masked_checks {lmap check $checks {lindex $check 0}}]]]
dict for {endpoint leaves} $masked_changed {
    lappend changed_endpoints $endpoint
    dict set change_causes $endpoint "masked support [lrange $leaves 0 5]"
}
note "Masked leaves   [dict size $masked_checks] frozen leaves behind ties checked on [llength $masked_endpoints] endpoints, [dict size $masked_changed] endpoints changed"
if {$eco_redundant_leaves} {
    set redundant_changed [dict create]
    set flip_tag P
    dict for {leaf checks} $redundant_checks {
        set flip_leaf $leaf_nets(P,$leaf)
        set flip_cone [leaf_fanout $flip_leaf]
        array unset flipped
        foreach check $checks {
            lassign $check endpoint patched_net
            if {[flipped_value $patched_net] != $values(P,$patched_net)} {
                dict lappend redundant_changed $endpoint $leaf
            }
        }
    }
    set redundant_endpoints [lsort -unique [concat {*}[lmap {leaf checks} $redundant_checks {lmap check $checks {lindex $check 0}}]]]
    dict for {endpoint leaves} $redundant_changed {
        lappend changed_endpoints $endpoint
        dict set change_causes $endpoint "patched support [lrange $leaves 0 5]"
    }
    note "Surplus leaves  [dict size $redundant_checks] patched leaves checked on [llength $redundant_endpoints] endpoints, [dict size $redundant_changed] endpoints changed"
}
note "Endpoints       [dict size $patched_endpoints] patched, [llength $changed_endpoints] changed, [dict size $tied] registers tied"

puts $report "Changed endpoints:"
foreach endpoint [lsort -dictionary $changed_endpoints] {
    lassign $endpoint name pin
    puts $report "  [string map {\\ {}} $name]/$pin [string map {\\ {}} [dict get $change_causes $endpoint]]"
}
if {$eco_stop eq "compare"} {
    close $report
    exit
}

# ------------------------------------------------------------------------------
# Routed database objects
# ------------------------------------------------------------------------------
# A frozen net is found in the routed database on the output pin of its
# driver, which keeps its name through placement and repair. A port's net is
# taken behind its port buffer.
set scan_enable_net ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable_net [[$inst findITerm SE] getNet]
        break
    }
}

proc routed_input_net {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                return [$output getNet]
            }
        }
    }
    return $net
}

proc routed_pin_net {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco_[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

proc routed_frozen_net {frozen_net} {
    global functions
    set driver [driver_of $frozen_net]
    if {$driver eq ""} {
        return ""
    }
    set frozen_inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set inst [[ord::get_db_block] findInst [$frozen_inst getName]]
    if {$inst eq "NULL"} {
        return ""
    }
    # Repair may resize a cell or swap its threshold voltage, never change its function
    set routed_function [expr {[dict exists $functions [[$inst getMaster] getName] $pin] ?
        [dict get $functions [[$inst getMaster] getName] $pin] : ""}]
    if {$routed_function ne [dict get $functions [[$frozen_inst getMaster] getName] $pin]} {
        return ""
    }
    return [routed_pin_net [$inst getName] $pin]
}

# ------------------------------------------------------------------------------
# Loads of the tied registers
# ------------------------------------------------------------------------------
# They are taken before the patch, since the changed cones will read the
# same nets. Buffers of the layout are followed to their loads, and a scan
# input stays on the register.
proc tie_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend loads {*}[tie_loads [[$inst findITerm Y] getNet]]
            continue
        }
        lappend loads [list $iterm $net]
    }
    return $loads
}

set tie_moves {}
dict for {name value} $tied {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "tied register $name is not in the routed database"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        foreach load [tie_loads [$iterm getNet]] {
            lappend tie_moves [list {*}$load [tie_value $name $pin]]
        }
    }
}

# ------------------------------------------------------------------------------
# New registers and clock gates
# ------------------------------------------------------------------------------
# Plain flops become scan flops, as in the scan stage, and clock gates take
# the cell of the clock tree stage. A gate's copies are made once its
# registers are placed.
set new_cells {}
proc new_inst {master name} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name ($master) could not be made"
    }
    lappend new_cells $inst
    return $inst
}

# Rewired loads in the routed database, before the registers take their
# patched names (the frozen u_response.lane_first_reg is renamed, and a new
# register takes its name).
set routed_inverters [dict create]
set rewire_lines {}
foreach load $rewired_loads {
    lassign $load name pin driver source source_pin inverter
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "rewired load $name is not in the routed database"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set routed_driver ""
    while {$net ne "NULL" && [set output [driver_of $net]] ne ""} {
        set routed_driver [$output getInst]
        if {![regexp {^(BUF|HB)} [[$routed_driver getMaster] getName]]} break
        set net [[$routed_driver findITerm A] getNet]
    }
    if {$routed_driver eq "" || [$routed_driver getName] ne $driver} {
        error "rewired load $name/$pin is not driven by $driver in the routed database"
    }
    set source_net [routed_pin_net $source $source_pin]
    if {$source_net eq ""} {
        error "rewire source $source/$source_pin is not in the routed database"
    }
    if {$inverter ne ""} {
        if {![dict exists $routed_inverters $inverter]} {
            set cell [new_inst INVx1_ASAP7_75t_L $inverter]
            set output [odb::dbNet_create $block ${inverter}_net]
            [$cell findITerm A] connect $source_net
            [$cell findITerm Y] connect $output
            dict set routed_inverters $inverter $output
        }
        set source_net [dict get $routed_inverters $inverter]
    }
    $iterm disconnect
    $iterm connect $source_net
    lappend rewire_lines "  [string map {\\ {}} $name]/$pin from $driver to [expr {$inverter eq "" ? "$source/$source_pin" : "$inverter of $source/$source_pin"}]"
}
note "Rewired         [llength $rewired_loads] loads of [expr {[llength $eco_rewires] / 7}] leaves, [dict size $routed_inverters] new inverters"
puts $report "Rewired loads:\n[join $rewire_lines \n]"

# Kept registers take their patched names, in two steps, since a patched
# name can be another register's frozen one. A removed register whose name
# a patched one takes is renamed first.
set routed_removed [dict create]
foreach name $removed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[info exists patched_registers($name)]} {
        $inst rename ${name}_frozen
    }
    dict set routed_removed $name $inst
}
set frozen_to_patched [dict create]
foreach name [array names patched_registers] {
    if {[info exists register_name(P,$name)] && $register_name(P,$name) ne $name} {
        dict set frozen_to_patched $register_name(P,$name) $name
    }
}
dict for {frozen patched} $frozen_to_patched {
    [$block findInst $frozen] rename eco_renaming_$patched
}
dict for {frozen patched} $frozen_to_patched {
    [$block findInst eco_renaming_$patched] rename $patched
}
note "Renamed         [dict size $frozen_to_patched] registers to their patched names"

set new_gates {}
foreach name $new_registers {
    set patched_inst [$patched_block findInst $name]
    set master [[$patched_inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set inst [new_inst SDFHx${drive}_ASAP7_75t_$vt $name]
        [$inst findITerm SE] connect $scan_enable_net
    } elseif {[string match ICG* $master]} {
        set inst [new_inst $clock_gate_cell $name]
        lappend new_gates $name
    } else {
        error "new register $name is a $master"
    }
}

# ------------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------------
# A net of the patched netlist is built from its driver's inputs only where
# the routed database has no net of the same value.
set reused_nets   0
set inverted_nets 0
set built_cells   0

proc patched_net {net} {
    global built register_name frozen_by_value values mask block reused_nets inverted_nets built_cells inverter_of
    if {[info exists built($net)]} {
        return $built($net)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq ""} {
            error "patched net [$net getName] has no driver"
        }
        return [set built($net) [routed_input_net [$bterm getName]]]
    }

    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$driver getMTerm] getName]
    if {[is_register [$inst getMaster]]} {
        set routed_name [$inst getName]
        set routed [routed_pin_net $routed_name $pin]
        if {$routed eq ""} {
            error "register $routed_name/$pin is not in the routed database"
        }
        return [set built($net) $routed]
    }

    set value $values(P,$net)
    if {[dict exists $frozen_by_value $value] && [support P $net] eq [support F [dict get $frozen_by_value $value]]} {
        set routed [routed_frozen_net [dict get $frozen_by_value $value]]
        if {$routed ne ""} {
            incr reused_nets
            return [set built($net) $routed]
        }
    }
    set inverse [expr {~$value & $mask}]
    if {[dict exists $frozen_by_value $inverse] && [support P $net] eq [support F [dict get $frozen_by_value $inverse]]} {
        set routed [routed_frozen_net [dict get $frozen_by_value $inverse]]
        if {$routed ne "" && [info exists inverter_of($routed)]} {
            return [set built($net) $inverter_of($routed)]
        }
        if {$routed ne ""} {
            set inverter [new_inst INVx1_ASAP7_75t_L eco_inv_[$routed getName]]
            set output [odb::dbNet_create $block eco_inv_net_[$routed getName]]
            [$inverter findITerm A] connect $routed
            [$inverter findITerm Y] connect $output
            incr inverted_nets
            set inverter_of($routed) $output
            return [set built($net) $output]
        }
    }

    set copy [new_inst $master eco_[$inst getName]]
    incr built_cells
    set output [odb::dbNet_create $block eco_[$net getName]]
    [$copy findITerm $pin] connect $output
    set built($net) $output
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [patched_net $input]
    }
    return $output
}

# Clock gate copies of the routed database by gate name
set gate_copies [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    dict lappend gate_copies [regsub {_copy\d+$} [$inst getName] {}] $inst
}

proc connect_endpoint {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq $net} {
        return
    }
    $iterm disconnect
    $iterm connect $net
}

set rewired 0
foreach endpoint $changed_endpoints {
    lassign $endpoint name pin
    if {$name eq "port"} {
        set patched_port_net [[$patched_block findBTerm $pin] getNet]
        set driver [driver_of $patched_port_net]
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set patched_port_net [[[$driver getInst] findITerm A] getNet]
        }
        set net [patched_net $patched_port_net]
        set bterm [$block findBTerm $pin]
        set routed_driver [driver_of [$bterm getNet]]
        if {$routed_driver ne "" && [string match BUF* [[[$routed_driver getInst] getMaster] getName]]} {
            connect_endpoint [$routed_driver getInst] A $net
        } else {
            $bterm disconnect
            $bterm connect $net
        }
        incr rewired
        continue
    }
    set patched_inst [$patched_block findInst $name]
    set net [patched_net [[$patched_inst findITerm $pin] getNet]]
    set routed_name $name
    if {[dict exists $gate_copies $routed_name]} {
        foreach copy [dict get $gate_copies $routed_name] {
            connect_endpoint $copy $pin $net
        }
    } else {
        connect_endpoint [$block findInst $routed_name] $pin $net
    }
    incr rewired
}
note "Cones           $rewired endpoints connected, $built_cells cells built, $reused_nets nets reused, $inverted_nets through a new inverter"

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# A recorded load that a changed cone has taken over keeps its new net.
set ties 0
foreach move $tie_moves {
    lassign $move iterm net value
    if {[$iterm getNet] ne $net} continue
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set tie [new_inst $master eco_tie_$ties]
    set output [odb::dbNet_create $block eco_tie_net_$ties]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $output
    $iterm disconnect
    $iterm connect $output
    incr ties
}

# ------------------------------------------------------------------------------
# Dead logic and removed registers
# ------------------------------------------------------------------------------
# Logic left without loads is removed. A removed register leaves its scan
# chain, whose next flop takes the register's own scan input.
set removed_cells {}
proc sweep {} {
    global block removed_cells
    set count 0
    set pending [$block getInsts]
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            if {[catch {$inst getName}]} continue
            set master [$inst getMaster]
            if {([is_register $master] && ![string match ICG* [$master getName]]) || ![string match CORE* [$master getType]]} continue
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                incr outputs
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                    set loaded 1
                }
            }
            if {!$outputs || $loaded} continue
            set inputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} { lappend next [$other getInst] }
                    }
                } else {
                    lappend inputs $net
                }
            }
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
            foreach net $inputs {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            incr count
        }
        # The next cells are taken in the order of their names. A handle
        # names the cell's address, which differs from run to run, so an
        # order of handles would destroy the cells, and number the cells
        # made after them, differently in every run.
        set by_name [dict create]
        foreach inst $next {
            if {![catch {$inst getName} name]} {
                dict set by_name $name $inst
            }
        }
        set pending [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
    }
    return $count
}

# A removed register may feed its own next state, so its data input is
# freed before the sweep.
dict for {name inst} $routed_removed {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
            $iterm disconnect
        }
    }
}
set swept [sweep]
set chain_removed {}
dict for {name inst} $routed_removed {
    set scan_input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "SI" && ![string match BUF* [[$load getMaster] getName]]} {
                error "removed register $name still drives [$load getName]/[[$iterm getMTerm] getName]"
            }
            $iterm disconnect
            $iterm connect $scan_input
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $scan_input
        }
    }
    lappend chain_removed [string map {\\ {}} $name]
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
incr swept [sweep]
# The sweeps destroy start cells, and odb gives a destroyed cell's handle to
# the next cell made, so the clock gates' copies are listed again from the
# block. In the stage of e590f2f the sweep removed the start copy
# u_install.u_port.g_entry[0].u_gate.u_icg_copy16, whose flops the change
# drops; its handle stayed in the list and came to name a new gate's copy,
# so install_poison_reg, a new flop of that start gate lying nearest to it,
# took the new gate's clock, and sign-off's equivalence check found its
# next state changed.
set gate_copies [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    dict lappend gate_copies [regsub {_copy\d+$} [$inst getName] {}] $inst
}
set ties_left [llength [lmap inst $new_cells {expr {![catch {$inst getName}] && [string match TIE* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
note "Removed         [llength $chain_removed] registers and $swept cells of dead logic"
note "Ties            $ties loads of [dict size $tied] registers moved onto ties, $ties_left ties left after the sweep"

# A check of the patch alone stops here, with the patched netlist unplaced.
if {$eco_stop eq "cones"} {
    write_db $build/eco_change_cones.odb
    close $report
    exit
}

# ------------------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------------------
# The new registers go into the room kept free beside the banks, the soft
# blockage of the floorplan. Each clock gate gets one copy for every
# clock_gate_sinks registers, at their centre, as in the clock tree stage.
set rooms [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
if {[llength $rooms] != 1} {
    error "[llength $rooms] soft blockages, where the floorplan keeps one room"
}
set room [lindex $rooms 0]
note "Room            [format {%.2f %.2f %.2f %.2f um} \
    [expr {[$room xMin] / double($dbu)}] [expr {[$room yMin] / double($dbu)}] \
    [expr {[$room xMax] / double($dbu)}] [expr {[$room yMax] / double($dbu)}]]"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [$room xMin]
set y [$room yMin]
set flops [lmap name $new_registers {
    expr {[string match SDFH* [[[$block findInst $name] getMaster] getName]] ? [$block findInst $name] : [continue]}
}]
foreach inst $flops {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > [$room xMax]} {
        set x [$room xMin]
        incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {$width + $site_width}]
}

# Clock of the new registers
# A register on the free clock takes the leaf of the nearest free register,
# and one on an existing gate the nearest copy of that gate. A new gate is
# clocked from the leaf of the nearest existing gate.
proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] ox oy
    expr {abs($x - $ox) + abs($y - $oy)}
}

proc nearest {inst candidates} {
    set best ""
    set best_distance inf
    foreach candidate $candidates {
        set candidate_distance [distance $inst $candidate]
        if {$candidate_distance < $best_distance} {
            set best $candidate
            set best_distance $candidate_distance
        }
    }
    return $best
}

set free_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $flops} continue
    set source [driver_of [[$inst findITerm CLK] getNet]]
    if {$source eq "" || ![string match ICG* [[[$source getInst] getMaster] getName]]} {
        lappend free_registers $inst
    }
}
set existing_gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] && $inst ni $new_cells ? $inst : [continue]}
}]

foreach inst $flops {
    set source [driver_of [[[$patched_block findInst [$inst getName]] findITerm CLK] getNet]]
    if {$source eq ""} {
        [$inst findITerm CLK] connect [[[nearest $inst $free_registers] findITerm CLK] getNet]
    } elseif {[[$source getInst] getName] ni $new_gates} {
        set copy [nearest $inst [dict get $gate_copies [[$source getInst] getName]]]
        [$inst findITerm CLK] connect [[$copy findITerm GCLK] getNet]
    }
}

# Gate copies
foreach name $new_gates {
    set gate [$block findInst $name]
    set patched_gate [$patched_block findInst $name]
    set gated [[$patched_gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$block findInst [[$iterm getInst] getName]]
        }
    }
    set sinks [lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} $sinks]
    set copies [expr {int(ceil(double([llength $sinks]) / $clock_gate_sinks))}]
    for {set index 0} {$index < $copies} {incr index} {
        set members [lrange $sinks [expr {$index * $clock_gate_sinks}] [expr {($index + 1) * $clock_gate_sinks - 1}]]
        set copy [expr {$index == 0 ? $gate : [new_inst $clock_gate_cell ${name}_copy$index]}]
        if {$index > 0} {
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
        }
        set net [odb::dbNet_create $block [string map {\\ {}} ${name}]_gclk$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sx 0
        set sy 0
        foreach member $members {
            [$member findITerm CLK] connect $net
            lassign [$member getLocation] mx my
            incr sx $mx
            incr sy $my
        }
        $copy setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
        $copy setPlacementStatus PLACED
        [$copy findITerm CLK] connect [[[nearest $copy $existing_gates] findITerm CLK] getNet]
        dict lappend gate_copies $name $copy
    }
}

# Every other new cell starts at the centre of the placed cells on its nets,
# in two passes so that chains of new cells follow their ends.
# Nets of many pins are left out unless the cell has no other.
proc pin_centre {inst {fanout_limit 40}} {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > $fanout_limit} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] px py
            incr sx $px
            incr sy $py
            incr count
        }
    }
    if {!$count && $fanout_limit < 1000000} {
        return [pin_centre $inst 1000000]
    }
    return [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : ""}]
}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $new_cells {
        if {[catch {$inst getName}] || [is_register [$inst getMaster]]} continue
        set centre [pin_centre $inst]
        if {$centre eq ""} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}

# The new logic and the new flops are spread by the global placer around
# the locked start cells and gate copies. Flops held in rows in the room
# left the poison look-ups' wires to cross its column, where global routing
# overflowed in 3,827 gcells. Moved by the placer they left 147.
set spread {}
foreach inst $new_cells {
    if {![catch {$inst getName}] && (![is_register [$inst getMaster]] || $inst in $flops)} {
        set new_logic($inst) 1
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM} || [info exists new_logic($inst)]} continue
    $inst setPlacementStatus LOCKED
    lappend spread $inst
}
# The placer starts from legal places. From the centres, where many new
# cells overlap, it diverged (GPL-0305) at every setting tried, and with
# the flops free it diverged on the default bins too. A failed try leaves
# the legal places.
detailed_placement
set legal_places [lmap inst [array names new_logic] {list $inst [$inst getLocation]}]
# ECO_SPREAD_DENSITY and ECO_SPREAD_ARGS change the spread for trials: at
# 0.75 legalization then failed (DPL-0036), at 0.7 the placer diverged on
# both settings (GPL-0305), and -routability_driven gave the same places.
# On the slice of a285d05, whose rows around the room are fuller, 128 bins
# diverged at densities 0.8, 0.9 and 0.95, from an overflow of 0.70 at the
# legal places; 64 and 32 bins converged. A placer that has diverged
# crashes on a second try in the same session, so a failed spread leaves the
# new cells on their legal places.
set eco_spread_density 0.8
if {[info exists ::env(ECO_SPREAD_DENSITY)]} {
    set eco_spread_density $::env(ECO_SPREAD_DENSITY)
}
# The placer pads each new cell by one site on either side while spreading
# (the locked start cells are not padded), so that the new cells take more
# room than their own area. On the slice of ebf90e3 global routing then
# left 6 units of overflow in 6 gcells, where without the padding it left
# 213 (trial with ECO_STOP global_route on 6 threads, flow fc39dbc).
set eco_spread_args "-bin_grid_count 64 -pad_left 1 -pad_right 1"
if {[info exists ::env(ECO_SPREAD_ARGS)]} {
    set eco_spread_args $::env(ECO_SPREAD_ARGS)
}
# The spread stops at an overflow of 0.1 (ECO_SPREAD_OVERFLOW). At 0.2 it
# may leave a fifth of the new cells' area over its target density, and on
# the slice of ebf90e3 the north-west block's 10 um bins at x 20 to 40 um,
# y 100 to 130 um held 89 to 93% of cell area after spread and repair,
# 120 to 270 new cells each, and
# nearly all of the first detailed route's markers (4,193 of 4,209 after its
# sixth pass, still falling by under 10% a pass) lay in x 10 to 50 um,
# y 110 to 140 um. At 0.1 global routing left 213 units in 208 gcells,
# and the detailed route went from 28,414 markers to 1,644 in seven passes,
# falling by 8% at the last, when it was stopped: 951 of them lay at x 20
# to 30 um, y 120 to 130 um, among frozen compare cells (XNOR2 into AND4
# and AND5). The patched cones load those XNOR outputs, and 85 new
# inverters and 65 new AND4 and AND5 cells took the strip at x 20 to 25 um,
# y 115 to 130 um from 65% to 93% of cell area.
set eco_spread_overflow 0.1
if {[info exists ::env(ECO_SPREAD_OVERFLOW)]} {
    set eco_spread_overflow $::env(ECO_SPREAD_OVERFLOW)
}
set settings "-density $eco_spread_density -overflow $eco_spread_overflow $eco_spread_args"
if {![catch {global_placement -skip_initial_place -skip_io {*}$settings} message]} {
    note "Spread          global placement with $settings"
} else {
    note "Spread          global placement with $settings stopped ($message), legal places kept"
    # The placer may leave a cell FIRM, whose origin odb keeps (ODB-0359).
    foreach place $legal_places {
        lassign $place inst location
        if {[[$inst getMaster] getType] ne "COVER"} {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
        }
    }
}
foreach inst $spread {
    $inst setPlacementStatus PLACED
}

# Clocks of the moved flops
# The spread flops of one copy lie far apart (one leaf reached 472 ps of
# slew), so each new gate's flops are split again by halving along the
# longer side until a group has at most clock_gate_sinks flops within
# eco_leaf_span (half perimeter), with one copy at the centre of each group,
# clocked from the nearest existing gate's leaf. Groups of up to 16 flops
# without the span limit left 78 clock pins over 60 ps of slew at TT. A
# flop on an existing gate or the free clock takes the nearest leaf again.
set eco_leaf_span [expr {24 * $dbu}]
proc location_groups {insts limit span} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $insts] == 1 || ([llength $insts] <= $limit && $width + $height <= $span)} {
        return [list $insts]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] $insts]
    set half [expr {[llength $sorted] / 2}]
    return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [location_groups [lrange $sorted $half end] $limit $span]]
}

proc regroup_leaves {} {
    global block new_gates gate_copies clock_gate_sinks clock_gate_cell eco_leaf_span existing_gates new_cells gate_buffers gate_clock_buffer
    set regrouped 0
    foreach name $new_gates {
        set copies [dict get $gate_copies $name]
        set gate [lindex $copies 0]
        set sinks {}
        foreach copy $copies {
            foreach iterm [[[$copy findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sinks [$iterm getInst]
                }
            }
        }
        set index 0
        foreach members [location_groups $sinks $clock_gate_sinks $eco_leaf_span] {
            if {$index < [llength $copies]} {
                set copy [lindex $copies $index]
                set net [[$copy findITerm GCLK] getNet]
            } else {
                set copy [new_inst $clock_gate_cell ${name}_copy$index]
                foreach pin {ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [string map {\\ {}} ${name}]_gclk$index]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                $copy setPlacementStatus PLACED
                dict lappend gate_copies $name $copy
            }
            set sx 0
            set sy 0
            foreach member $members {
                set clock [$member findITerm CLK]
                $clock disconnect
                $clock connect $net
                lassign [$member getLocation] mx my
                incr sx $mx
                incr sy $my
            }
            $copy setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
            incr index
            incr regrouped
        }
        # Copies left without a group on a later call are removed, from the
        # end, so that the names of the others stay in order.
        set copies [dict get $gate_copies $name]
        while {[llength $copies] > $index} {
            set copy [lindex $copies end]
            set copies [lrange $copies 0 end-1]
            set net [[$copy findITerm GCLK] getNet]
            set at [lsearch -exact $new_cells $copy]
            if {$at >= 0} {
                set new_cells [lreplace $new_cells $at $at]
            }
            odb::dbInst_destroy $copy
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        dict set gate_copies $name $copies

        # Each copy takes the clock pin's net of the nearest existing gate.
        # A trial setting (ECO_GATE_CLOCK_BUFFER=1), off by default, puts
        # one clock buffer at the copies' centre instead, fed from the
        # nearest existing gate's net, since each copy on a net of its own
        # takes that gate's balancing delay (copies of one gate ranged from
        # 141.8 to 275.5 ps of latency at FF in the run of c77a58a, and 5 of
        # its 6 hold misses lay between two copies of one gate in a scan
        # run). With the buffers the run of a8043cd read hold -41.4 ps on
        # its extracted wires, against -12.8 ps without them: each buffer's
        # net reaches 13 to 15 copies across the block.
        if {!$::eco_gate_clock_buffer} {
            foreach copy $copies {
                set input [$copy findITerm CLK]
                $input disconnect
                $input connect [[[nearest $copy $existing_gates] findITerm CLK] getNet]
            }
            continue
        }
        set sx 0
        set sy 0
        foreach copy $copies {
            lassign [$copy getLocation] cx cy
            incr sx $cx
            incr sy $cy
        }
        if {![dict exists $gate_buffers $name]} {
            # Named as the copies are, with the bus brackets escaped: named
            # without, the buffers' nets did not match the written SPEF, so
            # that the parasitics, power and IR checks of sign-off failed.
            set buffer [new_inst $gate_clock_buffer ${name}_clkbuf]
            set net [odb::dbNet_create $block [string map {\\ {}} ${name}]_gclk_root]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            dict set gate_buffers $name $buffer
        }
        set buffer [dict get $gate_buffers $name]
        set net [[$buffer findITerm Y] getNet]
        $buffer setLocation [expr {$sx / [llength $copies]}] [expr {$sy / [llength $copies]}]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[[nearest $buffer $existing_gates] findITerm CLK] getNet]
        foreach copy $copies {
            set clock [$copy findITerm CLK]
            $clock disconnect
            $clock connect $net
        }
    }
    return $regrouped
}
set gate_buffers [dict create]
set gate_clock_buffer [lindex $cts_buffers 1]
set eco_gate_clock_buffer [expr {[info exists ::env(ECO_GATE_CLOCK_BUFFER)] ? $::env(ECO_GATE_CLOCK_BUFFER) : 0}]
proc all_copies {} {
    global gate_copies gate_buffers
    return [concat {*}[dict values $gate_copies] [dict values $gate_buffers]]
}
# Largest half perimeter of the new gates' leaves, in um
proc leaf_spread {} {
    global new_gates gate_copies dbu
    set worst 0
    foreach name $new_gates {
        foreach copy [dict get $gate_copies $name] {
            set xs {}
            set ys {}
            foreach iterm [[[$copy findITerm GCLK] getNet] getITerms] {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set worst [expr {max($worst, $spread)}]
        }
    }
    return [format %.1f [expr {$worst / double($dbu)}]]
}
set regrouped [regroup_leaves]
note "Gate copies     $regrouped for [llength $new_gates] new gates after spreading"
foreach inst $flops {
    set source [driver_of [[[$patched_block findInst [$inst getName]] findITerm CLK] getNet]]
    if {$source ne "" && [[$source getInst] getName] in $new_gates} continue
    set clock [$inst findITerm CLK]
    $clock disconnect
    if {$source eq ""} {
        $clock connect [[[nearest $inst $free_registers] findITerm CLK] getNet]
    } else {
        $clock connect [[[nearest $inst [dict get $gate_copies [[$source getInst] getName]]] findITerm GCLK] getNet]
    }
}

# Unchanged cells are locked, so that legalization moves only new cells.
proc unchanged {inst} {
    global cells_before
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        return 0
    }
    lassign [dict get $cells_before $name] master location
    return [expr {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]}]
}

# Start cells keep their places. A start cell that repair resized stays
# where it is too when its new box overlaps no other start cell, fixed cell
# or macro, and the new cells around it are moved instead. Moved by
# legalization, a resized start cell takes its nets' wires off their pins,
# and the router takes those nets round the crowded blocks: in a trial of
# the first round, each of the 15 nets of unchanged pins that grew most
# (net4208 from 74.6 to 205.5 um) had one of the 161 resized start cells on
# it, and 85 start cells had moved.
# A trial setting too (ECO_KEEP_RESIZED=1), off by default, since it was
# run only together with the incremental route.
set eco_keep_resized [expr {[info exists ::env(ECO_KEEP_RESIZED)] ? $::env(ECO_KEEP_RESIZED) : 0}]
proc legalize {{only {}}} {
    global block cells_before eco_keep_resized
    set locked {}
    set resized {}
    set rows [dict create]
    set macros {}
    set moving [dict create]
    foreach inst $only {
        dict set moving $inst 1
    }
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status eq "NONE" || $status eq "UNPLACED"} continue
        set box [$inst getBBox]
        set interval [list [$box xMin] [$box xMax]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        if {$status ne "PLACED"} {
            dict lappend rows [$box yMin] $interval
            continue
        }
        if {[unchanged $inst] || ([llength $only] && ![dict exists $moving $inst])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            dict lappend rows [$box yMin] $interval
            continue
        }
        set name [$inst getName]
        if {$eco_keep_resized && [dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]} {
            lappend resized $inst
        }
    }
    set kept 0
    foreach inst $resized {
        set box [$inst getBBox]
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        set free 1
        if {[dict exists $rows $y1]} {
            foreach interval [dict get $rows $y1] {
                if {[lindex $interval 0] < $x2 && [lindex $interval 1] > $x1} {
                    set free 0
                    break
                }
            }
        }
        foreach macro $macros {
            lassign $macro mx1 my1 mx2 my2
            if {$mx1 < $x2 && $mx2 > $x1 && $my1 < $y2 && $my2 > $y1} {
                set free 0
                break
            }
        }
        if {!$free} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict lappend rows $y1 [list $x1 $x2]
        incr kept
    }
    if {[llength $resized]} {
        note "Legalization    $kept of [llength $resized] resized start cells kept in place"
    }
    # With the read counts' frozen cone kept (eco/rewires.tcl), 382 frozen
    # cells fewer are swept than before, and after the spread four poison
    # flops in the north-west block found no free site within the
    # legalizer's default reach (500 sites, 100 rows: DPL-0036). Such a
    # legalization is run again with four times that reach; on the slice of
    # ebf90e3 it moved 39 new cells by over 10 um, the furthest by 56 um.
    if {[catch {detailed_placement} message]} {
        if {![string match *DPL-0036* $message]} {
            error $message
        }
        note "Legalization    $message within the default reach, run again within 2,000 sites and 400 rows"
        detailed_placement -max_displacement {2000 400}
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

legalize

# Legalization moves flops of the crowded blocks by up to tens of microns,
# so that leaves grouped within eco_leaf_span before it reached 64 um of
# half perimeter (10 flops on one copy in a run of fddea14), whose wires
# and clock slew then missed. The flops are grouped again on their legal
# places, and only the moved copies are legalized after that, with every
# other cell held: legalized with the other new cells free, the copies
# (57 in place of 38) pushed the new logic about, and the round's setup on
# extracted wires went from -172.8 ps to -461.3 ps (trial of this stage
# with that legalization), while hold went from -77.8 ps to -24.7 ps and
# the 49 leaves came to 1,149 um of wire.
note "Leaf spread     [leaf_spread] um largest half perimeter after legalization"
set regrouped [regroup_leaves]
legalize [all_copies]
note "Gate copies     $regrouped for [llength $new_gates] new gates on legal places, [leaf_spread] um largest half perimeter"

set in_room 0
foreach inst $new_cells {
    if {[catch {$inst getName}]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$room xMin] && [$box xMax] <= [$room xMax] && [$box yMin] >= [$room yMin] && [$box yMax] <= [$room yMax]} {
        incr in_room
    }
}
note "Placed          [llength $new_cells] new cells, $in_room of them in the room"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each new flop joins the chain of the nearest chain flop, ahead of it, so
# that chains stay in their bands and end on their own ports.
set chain_lines {}
set channel [open $::env(ECO_FROZEN_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        lappend chain_lines [list $chain $position $name]
    }
}
close $channel
set chain_renames [dict create]
dict for {frozen patched} $frozen_to_patched {
    dict set chain_renames [string map {\\ {}} $frozen] [string map {\\ {}} $patched]
}
set chains [dict create]
foreach entry [lsort -integer -index 1 $chain_lines] {
    lassign $entry chain position name
    if {$name in $chain_removed} continue
    if {[dict exists $chain_renames $name]} {
        set name [dict get $chain_renames $name]
    }
    dict lappend chains $chain $name
}

set chain_flops [dict create]
dict for {chain names} $chains {
    foreach name $names {
        set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
        if {$inst eq "NULL"} {
            error "chain $chain names $name, which is not in the database"
        }
        dict set chain_flops $name [list $chain $inst]
    }
}

# The flops of one new gate form one run, in nearest-neighbour order, so
# that a scan input crosses from one clock branch to another only where the
# run enters the chain. Joined one by one, every poison flop took its scan
# input from a flop on another branch, without the new gate's insertion
# delay, and the first round missed hold at 87 poison flops' scan inputs
# (-77.9 ps, run of fddea14; -23.8 ps at 42 with regrouped leaves).
set copy_gate [dict create]
foreach name $new_gates {
    foreach copy [dict get $gate_copies $name] {
        dict set copy_gate $copy $name
    }
}
set gate_runs [dict create]
set single {}
foreach inst $flops {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [dict exists $copy_gate [$driver getInst]]} {
        dict lappend gate_runs [dict get $copy_gate [$driver getInst]] $inst
    } else {
        lappend single $inst
    }
}
proc nearest_chain_flop {inst taken} {
    global chain_flops
    set best ""
    set best_distance inf
    dict for {name entry} $chain_flops {
        if {[dict exists $taken $name]} continue
        set candidate_distance [distance $inst [lindex $entry 1]]
        if {$candidate_distance < $best_distance} {
            set best $name
            set best_distance $candidate_distance
        }
    }
    return $best
}
set joining [dict create]
foreach inst $single {
    dict lappend joining [nearest_chain_flop $inst {}] $inst
}
dict for {name run} $joining {
    dict set joining $name [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $run]
}
set run_entries {}
dict for {gate run} $gate_runs {
    # From the flop furthest west, each next flop is the nearest one left.
    set left [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $run]
    set ordered [list [lindex $left 0]]
    set left [lrange $left 1 end]
    while {[llength $left]} {
        set next [nearest [lindex $ordered end] $left]
        lappend ordered $next
        set at [lsearch -exact $left $next]
        set left [lreplace $left $at $at]
    }
    dict set joining [nearest_chain_flop [lindex $ordered end] $joining] $ordered
    lappend run_entries [lindex $ordered 0]
}

dict for {name run} $joining {
    lassign [dict get $chain_flops $name] chain member
    set scan_input [$member findITerm SI]
    set previous [$scan_input getNet]
    foreach inst $run {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    $scan_input disconnect
    $scan_input connect $previous

    set names [dict get $chains $chain]
    set at [lsearch -exact $names $name]
    dict set chains $chain [linsert $names $at {*}[lmap inst $run {string map {\\ {}} [$inst getName]}]]
}

set map [open $build/scan_chains.txt w]
puts $map "# chain position instance"
dict for {chain names} [lsort -stride 2 -integer -index 0 $chains] {
    set position 0
    foreach name $names {
        puts $map "$chain $position $name"
        incr position
    }
}
close $map
set lengths [lmap {chain names} $chains {llength $names}]
note "Scan            [llength $flops] flops joined [dict size $joining] places ([dict size $gate_runs] runs of new gates), [llength $chain_removed] left, chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# Hold at the runs' entries is repaired with a margin of
# eco_entry_hold_margin (ps) more than the clock's, set as hold uncertainty
# at the entry flops' clock pins until the route, since the placement
# estimates miss the new leaves' routed delay (hold +6.1 ps estimated,
# -23.8 ps extracted in the trial with regrouped leaves).
set eco_entry_hold_margin 40
if {[info exists ::env(ECO_ENTRY_HOLD_MARGIN)]} {
    set eco_entry_hold_margin $::env(ECO_ENTRY_HOLD_MARGIN)
}
set entry_clock_pins [lmap inst $run_entries {get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "name == CLK"}]
# A pin's uncertainty replaces the clock's, which is read from the
# constraints.
set channel [open constraints/$level.sdc]
set sdc_text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty\s+-hold\s+(\S+)\s+\[get_clocks clk\]} $sdc_text -> clock_hold]} {
    error "constraints/$level.sdc sets no hold uncertainty on clk"
}
if {![regexp {set_clock_uncertainty\s+-setup\s+(\S+)\s+\[get_clocks clk\]} $sdc_text -> clock_setup]} {
    error "constraints/$level.sdc sets no setup uncertainty on clk"
}
proc entry_margin {on} {
    global entry_clock_pins eco_entry_hold_margin clock_hold
    foreach pins $entry_clock_pins {
        if {$on} {
            set_clock_uncertainty -hold [expr {$clock_hold + $eco_entry_hold_margin}] $pins
        } else {
            unset_clock_uncertainty -hold $pins
        }
    }
}
entry_margin 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Unchanged nets keep their extracted parasitics and new ones are estimated
# from placement.
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]

# Delay cells are free for hold repair alone. Free in repair_design, they
# became fanout buffers (an HB3xp67 driving 13 loads at 609 ps of slew).
# New nets are estimated from placement and route longer, so repair keeps
# margins of 20% on slew and capacitance and 20 ps on setup, and removes no
# buffer: in the second round a removed buffer left a poison gate's enable
# net of seven copies on one NAND2x1 at 500 ps of slew once routed.
proc repair {scope {legal 1}} {
    global hold_margin
    set_dont_use [get_lib_cells {*/HB*}]
    if {$scope eq "full"} {
        repair_design -slew_margin 20 -cap_margin 20
        repair_timing -setup -setup_margin 20 -skip_buffer_removal
    } else {
        repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
        repair_timing -setup -setup_margin 20 -skip_buffer_removal -skip_buffering -skip_gate_cloning \
            -skip_size_down -match_cell_footprint
    }
    unset_dont_use [get_lib_cells {*/HB*}]
    repair_timing -hold -hold_margin $hold_margin
    if {$legal} {
        legalize
    }
}

# Threshold-voltage swaps on the routed wires (swap_setup in
# flow/eco_route.tcl) take cells on paths that miss by less than
# ECO_SWAP_MARGIN (ps).
set eco_swap_margin 5
if {[info exists ::env(ECO_SWAP_MARGIN)]} {
    set eco_swap_margin $::env(ECO_SWAP_MARGIN)
}

# Every net is estimated from placement for repair. The start's SPEF is
# not read for the unchanged nets: read after the estimate, it dropped the
# estimates of every net that it does not hold, so that the new and changed
# nets had no wire at all during repair (beat_err_reg/QN, whose new loads
# lie 65 um away, read 13.6 fF of wire estimated and 0 after the SPEF, and
# routed it carried 47.8 fF at 411.9 ps of slew), and repair reported
# +20.7 ps where every net estimated read -36.0 ps (run of 8379ca9). Read
# before the estimate, the SPEF is replaced by it. The unchanged nets'
# estimates stay near their extracted wires (net3112: 0.616 fF against
# 0.603 fF).
estimate_parasitics -placement
note "Patched timing  [timing_summary] (every net estimated from placement)"
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $build/reports/eco_change_patched_path.txt
# Setup at the changed endpoints is repaired with eco_changed_setup_margin
# (ps) more than the clock's setup uncertainty, set at their clock pins
# during this repair: the route's detours add far more to their paths
# than the placement estimates hold (worst path +21.0 ps estimated after
# repair, -172.7 ps on the guides and -171.6 ps extracted in the run of
# c77a58a, before threshold-voltage swaps that recovered 121 ps), while
# the frozen endpoints keep their routed wires. Its own effect is not
# separated from the routes' spread: two trials with it read -207.3 ps
# (without the gates' clock buffers) and -50.0 ps (with them) after the
# swaps, against -50.7 ps without it, and the run of a8043cd -55.2 ps. It
# is a trial setting, off by default (0).
set eco_changed_setup_margin 0
if {[info exists ::env(ECO_CHANGED_SETUP_MARGIN)]} {
    set eco_changed_setup_margin $::env(ECO_CHANGED_SETUP_MARGIN)
}
set changed_clock_pins {}
foreach endpoint $changed_endpoints {
    lassign $endpoint name pin
    if {$name eq "port"} continue
    set insts [expr {[dict exists $gate_copies $name] ? [dict get $gate_copies $name] : [list [$block findInst $name]]}]
    foreach inst $insts {
        if {$inst eq "NULL"} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        lappend changed_clock_pins [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    }
}
if {$eco_changed_setup_margin} {
    foreach pins $changed_clock_pins {
        set_clock_uncertainty -setup [expr {$clock_setup + $eco_changed_setup_margin}] $pins
    }
    note "Setup margin    $eco_changed_setup_margin ps more at [llength $changed_clock_pins] changed endpoints' clock pins for repair, [timing_summary]"
}
repair full
if {$eco_changed_setup_margin} {
    foreach pins $changed_clock_pins {
        unset_clock_uncertainty -setup $pins
    }
}
note "Repaired timing [timing_summary] (every net estimated from placement)"
# Repair legalizes its new cells, which moves flops again, so the leaves
# are grouped once more and hold is repaired on the final clocks.
set regrouped [regroup_leaves]
legalize [all_copies]
repair_timing -hold -hold_margin $hold_margin
legalize
entry_margin 0
note "Gate copies     $regrouped after repair, [leaf_spread] um largest half perimeter, [timing_summary] (every net estimated from placement)"
write_db $build/eco_change_repaired.odb

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# Held nets, global routes and the routing of the changed nets are in
# flow/eco_route.tcl.


# The first round's repair judges the new nets on placement estimates
# (+20.6 ps), while every net estimated from its guides read -173.3 ps and
# the same round extracted -172.8 ps (run of f3d8986): the guides already
# hold the detours that the detailed route takes. So the first round
# repairs again on the guides of every net, with the flow's repair after
# global routing as its model, and routes the changed nets again
# incrementally before the detailed route (ECO_GUIDE_REPAIR=1). Hold
# repair would then see the new gates' leaves as routed. This is a trial
# setting, off by default: in its one trial the resizer stopped at the
# start of repair_design (RSZ-0074, "Failed to build tree from global
# routes for pin place3112/Y and net net3112 ... found route to 2 pins,
# expected 7", an unchanged net of the top row of cells, under the north
# strip's gcells), and every net estimated from its guides read -633.9 ps
# there against -173.3 ps in the run of f3d8986.
set eco_guide_repair 0
if {[info exists ::env(ECO_GUIDE_REPAIR)]} {
    set eco_guide_repair $::env(ECO_GUIDE_REPAIR)
}

# Scope "all" routes the whole slice again from fresh guides, the other
# wires kept as the router's start, as the flow's repair stage does. Scope
# "changed" holds every other net as fixed metal, which suits a few dozen
# nets: on this patch's 9,149 its first pass left 49,034 violations.
set eco_route_scope all
if {[info exists ::env(ECO_ROUTE_SCOPE)]} {
    set eco_route_scope $::env(ECO_ROUTE_SCOPE)
}

# A further round repairs on the parasitics extracted from the last
# round's wires and routes again what that repair changed. It runs only
# while setup or hold misses on the extracted wires, up to ECO_ROUNDS
# rounds in all, because each round costs a detailed route. With full
# repair in every round, a third round (release run of 9a42935) stopped at
# 354 units of global routing overflow in 328 gcells, since each round's
# repair added cells among the poison flops. Repaired in place, a later
# round adds few cells, and one that does not route leaves the last clean
# round as the result.
#
# One round is the default. The second round of 87b5af6, repaired in place
# on the first round's extracted wires (+20.1 ps and +6.1 ps on its
# estimates), routed to six markers and read setup -389.5 ps and hold
# -107.9 ps once extracted, against -166.4 ps and -82.6 ps after the first
# round, and every earlier second round read -329.6 to -467.9 ps: a later
# round routes the patch's nets again through the same crowded block. The
# footprint swaps then repair setup on the first round's own wires.
set eco_rounds 1
if {[info exists ::env(ECO_ROUNDS)]} {
    set eco_rounds $::env(ECO_ROUNDS)
}
# Later rounds repair in place (ECO_LATER_REPAIR in_place): cells keep
# their footprint, so that setup is repaired by threshold-voltage swaps and
# pin swaps alone, and only slew and hold repair add cells. Every full
# repair of a second round tried (ECO_LATER_REPAIR full) put enough cells
# into the north-west block to stop its routing. On the first round of the
# release run of 5099de6 (setup -209.8 ps, hold -144.8 ps, the hold misses
# all at poison flops behind detoured gate-copy leaves), the in-place repair
# gave 152 cells another master of their footprint and added 30 cells for
# slew and 124 delay cells, and read setup +20.6 ps and hold +6.0 ps on
# placement estimates.
set eco_later_repair in_place
if {[info exists ::env(ECO_LATER_REPAIR)]} {
    set eco_later_repair $::env(ECO_LATER_REPAIR)
}
if {$eco_later_repair ni {in_place full}} {
    error "ECO_LATER_REPAIR is $eco_later_repair, where in_place or full is expected"
}
# On the slice of a285d05 the first round's global route left 203 units in
# 200 gcells, single units that its detailed route is left to clear. On
# the fuller slice of ebf90e3, with the spread stopped at an overflow of
# 0.2, it left 1,116 units in 966 gcells; with a limit of 1,200 the
# detailed route went from 31,597 markers to 4,209 in six passes, falling
# by under 10% a pass, and was stopped. So the limit stays at 256, which
# saves such a route.
set eco_overflow_limit 256
if {[info exists ::env(ECO_OVERFLOW_LIMIT)]} {
    set eco_overflow_limit $::env(ECO_OVERFLOW_LIMIT)
}
# A later round may start its detailed route on more overflow
# (ECO_LATER_OVERFLOW_LIMIT), since it falls back on the last clean round
# when that route does not end clean. Its overflow lies in single units
# among the poison flops (89 units in 87 gcells after an in-place repair),
# and a second round of an earlier version routed 101 such units with no
# violation.
set eco_later_overflow_limit 400
if {[info exists ::env(ECO_LATER_OVERFLOW_LIMIT)]} {
    set eco_later_overflow_limit $::env(ECO_LATER_OVERFLOW_LIMIT)
}
# The incremental route leaves the new nets' congestion to the detailed
# router, which cleared 677 and 506 congested gcells in the first round of
# two trials. It stops the stage above 1,000, which saves a detailed route
# that would not end clean.
set eco_congested_limit 1000
if {[info exists ::env(ECO_CONGESTED_LIMIT)]} {
    set eco_congested_limit $::env(ECO_CONGESTED_LIMIT)
}
# A later round whose routing does not end clean leaves the stage with the
# last clean round, since a routed database with known misses is the best
# start for hand-off. In five runs the second round's repair, which puts
# its cells into the crowded north-west block, ended above the overflow
# limit or with an unconverged detailed route (5,488 violations after 9
# passes). Round 1 ended clean in 9 passes, and a later round gets
# ECO_LATER_PASSES.
set eco_later_passes 24
# Log of this session, in which a stop with DRT-1231 names its pins
set eco_log $build/logs/6_eco_change.log
if {[info exists ::env(ECO_LATER_PASSES)]} {
    set eco_later_passes $::env(ECO_LATER_PASSES)
}
if {!$start_routed} {
    note "Routing         not run, the start database has no wires"
    write_db $build/eco_change_placed.odb
} else {
    # Every round routes all the nets that differ from the start, not only
    # those of its own repair: routed around the first round's wires, the
    # second round's 2,717 nets left 243 units of overflow from a fresh
    # session, and with the first round's nets released too 40.
    set final_round 0
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        set eco_route_passes [expr {$round == 1 ? 64 : $eco_later_passes}]
        set eco_round_overflow_limit [expr {$round == 1 ? $eco_overflow_limit : $eco_later_overflow_limit}]
        set eco_route_start [expr {$round == 1 ? "$build/eco_change_unrouted.odb" : ""}]
        lassign [route_changed [changed_nets $cells_before $pins_before]] routed violations failure
        set eco_route_start ""
        # A route over much overflow once ended clean with nets left without
        # wires. They are listed, and the slice is routed once more, with
        # every wire kept.
        if {$failure eq "" && ![design_is_routed]} {
            set unrouted {}
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
                lappend unrouted $net
            }
            set channel [open $build/reports/eco_change_unrouted.txt w]
            foreach net $unrouted {
                puts $channel "[$net getName] [net_pins $net]"
            }
            close $channel
            note "Unrouted        round $round, [llength $unrouted] nets without wires, routed again"
            lassign [route_changed [dict create]] routed violations failure
            if {$failure eq "" && ![design_is_routed]} {
                set failure "nets without wires after the detailed route"
            }
        }
        if {$failure ne ""} {
            if {$round == 1} {
                error "round 1: $failure"
            }
            note "Not routed      round $round, $failure"
            break
        }
        routed_round $round $routed $violations
        set final_round $round
        if {$round == $eco_rounds} break
        if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} break
        if {$eco_incremental && $eco_route_scope eq "all"} {
            set incremental_blockages [routing_setup]
            global_route -start_incremental
        }
        repair $eco_later_repair
        note "Repaired        round $round, [timing_summary] ($eco_later_repair repair)"
    }
    set result_db $build/eco_change_round$final_round.odb
    set result "round $final_round"

    # Leaf round
    # The poison flops' hold misses and clock slew come from the new gates'
    # leaves, which the router took round the north-west block while it
    # routed the whole patch (221.4 um of wire for 19.4 um of half perimeter
    # in the result of f2f9de5). Routed again alone, with every other net
    # held as fixed metal, the 34 leaves of the first round of 87b5af6 came
    # to 1,608 um in all, and hold from -82.6 ps to -23.3 ps, though that
    # trial ran no release of held nets and ended at 37 violations. The
    # round runs where hold misses (ECO_LEAF_ROUND=1); a held net in a
    # violation is released and routed again, and a round that does not end
    # clean leaves the result as it was. In the stage of f3d8986 it ended at
    # 11 violations (6 held nets released after its first pass of 8, none
    # after its second) and was not kept, so it is off by default.
    set eco_leaf_round [expr {[info exists ::env(ECO_LEAF_ROUND)] ? $::env(ECO_LEAF_ROUND) : 0}]
    if {$eco_leaf_round && [sta::worst_slack_cmd min] < 0} {
        set leaves [dict create]
        foreach name $new_gates {
            foreach copy [dict get $gate_copies $name] {
                set net [[$copy findITerm GCLK] getNet]
                dict set leaves [$net getName] $net
            }
        }
        set eco_route_scope changed
        lassign [route_changed $leaves] routed violations failure
        set eco_route_scope all
        if {$failure eq "" && [design_is_routed]} {
            note "Routed          leaf round, [dict size $leaves] leaves, $violations violations"
            write_db $build/eco_change_leaves.odb
            extract_routed eco_leaves
            note "Extracted       leaf round, [timing_summary]"
            if {[sta::worst_slack_cmd max] < 0} {
                swap_setup "leaf round" $build/eco_change_leaves.odb
            }
            set result_db $build/eco_change_leaves.odb
            set result "leaf round after round $final_round"
        } else {
            if {$failure eq ""} {
                set failure "nets without wires after the detailed route"
            }
            note "Not routed      leaf round, $failure"
        }
    }
    file copy -force $result_db $build/eco_change_routed.odb
    note "Result          $result, finished by eco_finish.tcl"
}
close $report
