# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The core is cut into one horizontal band per chain with equal flop counts.
# A chain runs out along the lower half of its band and back along the upper
# half, so that it starts and ends on the pin side.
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
    set band  [lrange $flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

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
