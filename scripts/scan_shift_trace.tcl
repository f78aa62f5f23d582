# ==============================================================================
# scan_shift_trace.tcl : scan chains traced through a gate-level netlist
# ==============================================================================
set_thread_count 2
source flow/platform.tcl

set level   $::env(SCAN_LEVEL)
set work    $::env(SCAN_WORK)
set errors  0

proc stop {text} {
    puts "Error: $text"
    exit 1
}

proc plain {name} {
    string map {\\ {}} $name
}

# ------------------------------------------------------------------------------
# Chain files
# ------------------------------------------------------------------------------
# Lines are "chain position instance", chains numbered from 0 and positions
# counted from the scan input.
proc read_chains {file} {
    set lines [dict create]
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
            stop "$file line $number is not \"chain position instance\": $line"
        }
        dict lappend lines $chain [list $position $name]
    }
    close $channel

    set chains {}
    for {set chain 0} {$chain < [dict size $lines]} {incr chain} {
        if {![dict exists $lines $chain]} {
            stop "$file has no chain $chain but [dict size $lines] chains"
        }
        set names {}
        foreach entry [dict get $lines $chain] {
            lassign $entry position name
            if {$position != [llength $names]} {
                stop "$file chain $chain has position $position where [llength $names] was due"
            }
            lappend names $name
        }
        lappend chains $names
    }
    if {[llength $chains] == 0} {
        stop "$file holds no chain"
    }
    return $chains
}

set inputs [list $::env(SCAN_NETLIST) $::env(SCAN_CHAINS)]
if {$level eq "cauca_mshr"} {
    lappend inputs $::env(SCAN_SLICE_NETLIST) $::env(SCAN_SLICE_CHAINS)
}
foreach file $inputs {
    if {![file isfile $file]} {
        stop "$file does not exist"
    }
}

# The top's scan ports carry the spine's own chains first, then each slice's
# chains in instance order, as cauca_mshr joins them.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set expected {}
set level_chains [read_chains $::env(SCAN_CHAINS)]
if {$level eq "cauca_slice"} {
    set chain 0
    foreach names $level_chains {
        lappend expected [list "chain$chain" $names]
        incr chain
    }
} else {
    set chain 0
    foreach names $level_chains {
        lappend expected [list "spine.$chain" $names]
        incr chain
    }
    set slice_chains [read_chains $::env(SCAN_SLICE_CHAINS)]
    foreach slice $slices {
        set chain 0
        foreach names $slice_chains {
            lappend expected [list "$slice.$chain" [lmap name $names {string cat $slice/ $name}]]
            incr chain
        }
    }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs tt] $macro_libs] {
    read_liberty $lib
}

# The slice module comes first so that the top flattens through it.
if {$level eq "cauca_mshr"} {
    read_verilog $::env(SCAN_SLICE_NETLIST)
}
read_verilog $::env(SCAN_NETLIST)
link_design $level

set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
# A scan link may pass through buffers and inverters, which the Liberty marks
# as such. Anything else on a link is a fault.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set inverting [dict create]
set scan_flops {}
dict for {name master} $masters {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 1} {
        if {[$cell is_buffer]} {
            dict set inverting $name 0
        } elseif {[$cell is_inverter]} {
            dict set inverting $name 1
        }
    }
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        lappend scan_flops $name
    }
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walks back from a net through buffers and inverters to the port or pin that
# drives it. Returns {kind object inversions}, kind being port, pin or error.
proc source_of {net} {
    global inverting
    set inversions 0
    for {set step 0} {$step < 1000} {incr step} {
        if {$net eq "NULL"} {
            return [list error "open input" $inversions]
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers $bterm
            }
        }
        if {[llength $drivers] != 1} {
            return [list error "net [plain [$net getName]] has [llength $drivers] drivers" $inversions]
        }
        set driver [lindex $drivers 0]
        if {[string match *dbBTerm* $driver]} {
            return [list port [$driver getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $inverting $master]} {
            return [list pin $driver $inversions]
        }
        incr inversions [dict get $inverting $master]
        set net [input_net $inst]
    }
    return [list error "no source within 1000 cells" $inversions]
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
set scan_in_count  0
set scan_out_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr scan_in_count
    }
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        incr scan_out_count
    }
}
puts "Ports: scan_in $scan_in_count, scan_out $scan_out_count, chains described [llength $expected]"
if {$scan_in_count != [llength $expected] || $scan_out_count != [llength $expected]} {
    stop "the chain files describe [llength $expected] chains, the netlist has $scan_in_count scan inputs and $scan_out_count scan outputs"
}

# ------------------------------------------------------------------------------
# Chain walk
# ------------------------------------------------------------------------------
# Each chain is walked from its scan output back to a scan input, and its
# flops are compared with the description. Every flop output on the way
# (QN on SDFH) and every inverter counts towards the chain's parity.
set enable_sources [dict create]
set chained 0
set results {}
set port 0
foreach chain $expected {
    lassign $chain name names
    set problems {}
    set walked {}
    set inversions 0
    set net [[$block findBTerm "scan_out\[$port\]"] getNet]

    while {1} {
        lassign [source_of $net] kind object steps
        incr inversions $steps
        if {$kind eq "error"} {
            if {[llength $walked] == 0} {
                lappend problems "scan_out\[$port\]: $object"
            } else {
                lappend problems "SI of [lindex $walked 0]: $object"
            }
            break
        }
        if {$kind eq "port"} {
            if {$object ne "scan_in\[$port\]"} {
                lappend problems "starts at $object"
            }
            break
        }
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $scan_flops $master] < 0} {
            lappend problems "link driven by [plain [$inst getName]] ($master/$pin)"
            break
        }
        if {[llength $walked] > [llength $names]} {
            lappend problems "longer than described"
            break
        }
        if {$pin eq "QN"} {
            incr inversions
        }
        set walked [linsert $walked 0 [plain [$inst getName]]]
        set net [[$inst findITerm SI] getNet]
    }

    # Order against the description
    if {[llength $problems] == 0} {
        set position 0
        foreach want $names have $walked {
            if {$want ne $have} {
                lappend problems "position $position holds \"$have\", described as \"$want\""
                break
            }
            incr position
        }
    }

    # Scan enable of every described flop
    set open_enables 0
    foreach flop $names {
        if {![dict exists $instances $flop]} {
            lappend problems "$flop is not in the netlist"
            continue
        }
        set inst [dict get $instances $flop]
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            incr open_enables
            continue
        }
        if {![dict exists $enable_sources $enable]} {
            lassign [source_of $enable] kind object steps
            dict set enable_sources $enable [expr {$kind eq "port" && $object eq "scan_en" && $steps % 2 == 0}]
        }
        if {![dict get $enable_sources $enable]} {
            lappend problems "SE of $flop does not follow scan_en"
        }
    }
    if {$open_enables} {
        lappend problems "$open_enables flops with SE open"
    }

    incr chained [llength $names]
    set traced [expr {[llength $problems] == 0}]
    lappend results [list $name [llength $names] [expr {$inversions % 2}] $traced]
    puts [format "Trace %-12s %-13s %5d flops, %-4s parity  %s" $name "scan_out\[$port\]" [llength $names] \
        [expr {$inversions % 2 ? "odd" : "even"}] [expr {$traced ? "PASS" : "FAIL"}]]
    foreach problem [lrange $problems 0 4] {
        puts "Error: $name $problem"
        incr errors
    }
    incr port
}

# ------------------------------------------------------------------------------
# Scan flops outside every chain
# ------------------------------------------------------------------------------
set flops 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_flops [[$inst getMaster] getName]] >= 0} {
        incr flops
    }
}
puts "Flops: $flops scan flops in the netlist, $chained in the chains"
if {$flops != $chained} {
    puts "Error: [expr {$flops - $chained}] scan flops are in no chain"
    incr errors
}

# ------------------------------------------------------------------------------
# Testbench parameters
# ------------------------------------------------------------------------------
proc sv_list {values} {
    return "'{[join $values {, }]}"
}
set channel [open $work/scan_chains.svh w]
puts $channel "// Written by scripts/scan_shift_trace.tcl from [file tail $::env(SCAN_NETLIST)]"
puts $channel "localparam int    CHAINS     = [llength $results];"
puts $channel "localparam int    MAX_LENGTH = [tcl::mathfunc::max {*}[lmap result $results {lindex $result 1}]];"
puts $channel "localparam int    LENGTH   \[CHAINS\] = [sv_list [lmap result $results {lindex $result 1}]];"
puts $channel "localparam bit    INVERTED \[CHAINS\] = [sv_list [lmap result $results {lindex $result 2}]];"
puts $channel "localparam bit    TRACED   \[CHAINS\] = [sv_list [lmap result $results {lindex $result 3}]];"
puts $channel "localparam string NAME     \[CHAINS\] = [sv_list [lmap result $results {string cat \" [lindex $result 0] \"}]];"
close $channel

# ------------------------------------------------------------------------------
# Models of cells without a Liberty function
# ------------------------------------------------------------------------------
# The clock gates' Liberty holds only a state table, which Yosys does not read,
# and the taps, fillers and decaps have no signal pin at all.
set channel [open $work/kit_cells.v w]
puts $channel "// Written by scripts/scan_shift_trace.tcl"
dict for {name master} $masters {
    if {[string match ICG* $name]} {
        puts $channel "module $name (input CLK, input ENA, input SE, output GCLK);"
        puts $channel "  reg enable;"
        puts $channel "  always @*"
        puts $channel "    if (!CLK)"
        puts $channel "      enable = ENA | SE;"
        puts $channel "  assign GCLK = CLK & enable;"
        puts $channel "endmodule"
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {$signals == 0} {
        puts $channel "module $name ();"
        puts $channel "endmodule"
    }
}
close $channel

puts "Trace: [llength $results] chains, $errors errors"
