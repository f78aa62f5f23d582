# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The core is cut into one horizontal band per chain with equal flop counts.
# Within a band, the flops behind one clock net follow each other, so that a
# shift path crosses between branches of the clock tree only where the chain
# leaves a group. The groups are visited by mean x, every other one on the
# way out and the rest on the way back, so that the chain starts and ends on
# the pin side.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]

set chain_count [llength $scan_chain_ports]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last  [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]

    set groups [dict create]
    foreach entry [lrange $flops $first $last] {
        dict lappend groups [[[[lindex $entry 0] findITerm CLK] getNet] getName] $entry
    }
    set ranked {}
    dict for {clock members} $groups {
        set sum 0
        foreach entry $members {
            incr sum [lindex $entry 1]
        }
        lappend ranked [list [expr {$sum / [llength $members]}] $members]
    }

    set outward {}
    set inward  {}
    set index   0
    foreach group [lsort -integer -index 0 $ranked] {
        set members [lindex $group 1]
        if {$index % 2 == 0} {
            lappend outward {*}[lsort -integer -increasing -index 1 $members]
        } else {
            set inward [concat [lsort -integer -decreasing -index 1 $members] $inward]
        }
        incr index
    }
    set order [concat $outward $inward]

    # A synchronizer's first stage never drives a scan output.
    while {[string match $scan_sync_pattern [[lindex $order end 0] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lappend chains [lmap entry $order {lindex $entry 0}]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Each SDFH has only an inverting output, so a bit leaving a chain has been
# inverted once for every flop it passed.
set map [open $build/scan_chains.txt w]
puts $map "# chain position instance"
set index 0
foreach chain $chains ports $scan_chain_ports {
    lassign $ports scan_in scan_out

    # Input port to the first flop
    [[lindex $chain 0] findITerm SI] connect [[$block findBTerm $scan_in] getNet]

    # Flop to flop
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [lindex $chain [expr {$position - 1}]]
        [[lindex $chain $position] findITerm SI] connect [output_net $block $previous]
    }

    # Last flop to the output port, whose tie cell is then left without a load
    set port [$block findBTerm $scan_out]
    set tie_net [$port getNet]
    $port disconnect
    $port connect [output_net $block [lindex $chain end]]
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set position 0
    foreach inst $chain {
        puts $map "$index $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
    incr index
}
close $map

puts "Scan: [llength $flops] flops in $chain_count chains of [llength [lindex $chains 0]] to [llength [lindex $chains end]]"
