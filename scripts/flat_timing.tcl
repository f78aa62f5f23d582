# ==============================================================================
# flat_timing.tcl : flat timing of the top with its four slices
# ==============================================================================

set corner $::env(CORNER)
set mode   $::env(MODE)
set output build/flat_timing
if {[info exists ::env(FLAT_OUT)]} {
    set output $::env(FLAT_OUT)
}
set session $output/${mode}_$corner
set started [clock seconds]

# A stale report must never stand in for this run.
file delete -force $session
file mkdir $session

proc fail {text} {
    puts "Error: $text"
    exit 1
}

proc progress {text} {
    puts "Flat timing: $text after [expr {[clock seconds] - $::started}] s"
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set inputs [dict create \
    slice_netlist [setting SLICE_NETLIST build/cauca_slice/6_final.v] \
    slice_spef    [setting SLICE_SPEF    build/cauca_slice/6_final.spef] \
    top_netlist   [setting TOP_NETLIST   build/cauca_mshr/6_final.v] \
    top_spef      [setting TOP_SPEF      build/cauca_mshr/6_final.spef] \
    budgets       [setting FLAT_BUDGETS  signoff/cauca_slice.toml] \
    sdc           [setting FLAT_SDC      constraints/cauca_mshr.sdc]]
dict for {key path} $inputs {
    if {![file readable $path]} {
        fail "input $key: $path does not exist"
    }
}
if {$corner ni {ss ff}} {
    fail "CORNER must be ss or ff, not $corner"
}
if {$mode ni {func shift}} {
    fail "MODE must be func or shift, not $mode"
}

# The flow writes extracted SPEF. Estimated parasitics carry a note beside
# them (LEVEL.source, from scripts/flat_timing_inputs.tcl), which is passed on.
set parasitics {}
foreach key {slice_spef top_spef} {
    set note [file rootname [dict get $inputs $key]].source
    if {[file readable $note]} {
        set channel [open $note]
        lappend parasitics "$key [string trim [read $channel]]"
        close $channel
    } else {
        lappend parasitics "$key extracted"
    }
}

# ------------------------------------------------------------------------------
# Slice port budgets
# ------------------------------------------------------------------------------
# Each [[timing.port]] entry of the slice configuration and the files that
# it includes, in file order. Keys other than these stop the run, since they
# could change what a budget means.
proc read_budgets {file} {
    set budgets {}
    set entry {}
    set table ""
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} {
            continue
        }
        if {[string match {\[*} $line]} {
            if {[dict size $entry]} {
                lappend budgets $entry
            }
            set entry {}
            set table $line
            if {$table eq {[[timing.port]]}} {
                set entry [dict create name "" modes {} input_ns {} output_ns {}]
            }
            continue
        }
        if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            fail "$file line $number: cannot read '$line'"
        }
        if {$table eq "" && $key eq "include"} {
            if {![regexp {^"([^"]+)"$} $value -> included] || ![file readable $included]} {
                fail "$file line $number: cannot read the included file $value"
            }
            set budgets [concat $budgets [read_budgets $included]]
            continue
        }
        if {![dict size $entry]} {
            continue
        }
        switch -- $key {
            name {
                if {![regexp {^"([^"]+)"$} $value -> text]} {
                    fail "$file line $number: name is not a string"
                }
                dict set entry name $text
            }
            modes {
                if {![regexp {^\[\s*((?:"\w+"\s*,?\s*)*)\]$} $value -> list]} {
                    fail "$file line $number: modes is not a list of names"
                }
                dict set entry modes [regexp -all -inline {\w+} $list]
            }
            input_ns - output_ns {
                if {![regexp {^\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]$} $value -> low high]
                    || ![string is double -strict $low] || ![string is double -strict $high]} {
                    fail "$file line $number: $key is not a pair of numbers"
                }
                dict set entry $key [list [expr {1000.0 * $low}] [expr {1000.0 * $high}]]
            }
            driver - load_ff - against {
            }
            default {
                fail "$file line $number: unknown key $key in \[\[timing.port\]\]"
            }
        }
    }
    close $channel
    if {[dict size $entry]} {
        lappend budgets $entry
    }
    return $budgets
}

set budgets [read_budgets [dict get $inputs budgets]]
if {![llength $budgets]} {
    fail "[dict get $inputs budgets] has no \[\[timing.port\]\] entry"
}

# The first entry that matches the port and the mode, and has a budget for
# its direction, binds.
proc budget_of {port direction} {
    global budgets mode
    set key [dict get {input input_ns output output_ns} $direction]
    foreach entry $budgets {
        if {[llength [dict get $entry modes]] && $mode ni [dict get $entry modes]} {
            continue
        }
        if {![llength [dict get $entry $key]]} {
            continue
        }
        if {[string match [dict get $entry name] $port]} {
            return [list [dict get $entry name] [dict get $entry $key]]
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------
# The slice enters as its netlist, never as its timing model.
source flow/platform.tcl
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_verilog [dict get $inputs slice_netlist]
read_verilog [dict get $inputs top_netlist]
if {[catch {link_design cauca_mshr} message]} {
    fail "link: $message"
}
progress "netlists linked"

# Every leaf needs a Liberty cell. Taps, fillers and decaps have none and
# carry no timing.
set physical_only {TAPCELL_* FILLER* DECAP*}
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    incr leaves
    if {[get_property $inst liberty_cell] ne "NULL"} {
        continue
    }
    set master [get_property $inst ref_name]
    set physical 0
    foreach pattern $physical_only {
        if {[string match $pattern $master]} {
            set physical 1
        }
    }
    if {!$physical} {
        lappend unlinked "[get_full_name $inst] ($master)"
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no Liberty cell or module: [join [lrange $unlinked 0 9] {, }]"
}

set slices {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "cauca_slice"} {
        if {![get_property $inst is_hierarchical]} {
            fail "[get_full_name $inst] is linked to a model, not to the slice netlist"
        }
        lappend slices [get_full_name $inst]
    }
}
set slices [lsort $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    fail "slice instances are '$slices', not u_slice0 to u_slice3"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A warning means that a SPEF name matched nothing in the netlist, and the
# net then keeps only part of its parasitics.
proc read_parasitics {label args} {
    sta::redirect_string_begin
    set status [catch {read_spef {*}$args} message]
    set messages [sta::redirect_string_end]
    if {$status} {
        fail "$label: $message"
    }
    set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $messages]
    if {[llength $warnings]} {
        fail "$label: warnings [llength $warnings], the first: [lindex $warnings 0]"
    }
}
read_parasitics "top SPEF" [dict get $inputs top_spef]
foreach slice $slices {
    read_parasitics "slice SPEF on $slice" -path $slice [dict get $inputs slice_spef]
}

# Drivers without parasitics are allowed only where nothing is loaded: the
# clock tree's dummy loads and unused inputs. A partly annotated driver is
# listed with its bare loads below it, indented further.
proc driver_loaded {name} {
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
        fail "no pin or port $name"
    }
    set net [$driver net]
    if {$net eq "NULL" && [$driver term] ne "NULL"} {
        set net [[$driver term] net]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {$pin ne $driver && ![get_property $pin is_hierarchical]} {
            incr loads
        }
    }
    $iterator finish
    return $loads
}

set report $session/annotation.txt
report_parasitic_annotation -report_unannotated > $report
set channel [open $report]
set unannotated -1
set partial -1
set loaded {}
set bare {}
while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$partial < 0 && [driver_loaded $name]} {
            lappend loaded $name
        }
    } elseif {[regexp {^  (\S+)$} $line -> name] && $partial > 0} {
        lappend bare $name
    } elseif {$line ne ""} {
        fail "$report: cannot read '$line'"
    }
}
close $channel
if {$unannotated < 0 || $partial < 0} {
    fail "$report: no annotation counts"
}
if {$partial || [llength $loaded]} {
    fail "parasitics missing on loaded nets: $partial partly annotated (bare loads [join [lrange $bare 0 4] {, }]),\
        [llength $loaded] unannotated ([join [lrange $loaded 0 4] {, }])"
}
progress "parasitics read"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The slice SDC is not read in a flat run, so its derate on the SRAMs, whose
# views exist at the typical point only, is repeated here. It is set ahead
# of the SDC, which times the design once for the mean clock arrival.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# The top's own runs see each slice as a block, and at_mean_arrival there
# takes the mean over the spine's registers alone. The clock is cut at the
# cells behind each slice's clk pin while the SDC is read, so that the port
# delays here count from the same reference, and joined again after it.
set slice_clock_loads {}
foreach slice $slices {
    set found 0
    set iterator [[[get_pins $slice/clk] net] connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![get_property $pin is_hierarchical] && [string match $slice/* [get_full_name $pin]]
            && [get_property $pin direction] eq "input"} {
            lappend slice_clock_loads $pin
            incr found
        }
    }
    $iterator finish
    if {!$found} {
        fail "$slice/clk reaches no cell inside the slice"
    }
}
set_disable_timing $slice_clock_loads

# Clocks are propagated, and the port delays count from the mean clock
# arrival at the registers, as after the tree in the flow. Any warning while
# the SDC is read stops the run, since OpenSTA applies the rest of a file
# after a name that matches nothing.
set ::clock_tree_built 1
set ::env(MODE) $mode
sta::redirect_string_begin
set status [catch {read_sdc [dict get $inputs sdc]} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
    fail "SDC: $message"
}
set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $messages]
if {[llength $warnings]} {
    fail "SDC: warnings [llength $warnings], the first: [lindex $warnings 0]"
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

set clock [get_clocks clk]
if {[llength $clock] != 1} {
    fail "the SDC defines no clock clk"
}
set period [get_property $clock period]

# Reference pin of the port delays
# It must be a clock pin of a spine register, and no slice register may have
# seen the clock while the SDC was read, or the reference has moved.
write_sdc -no_timestamp $session/constraints.sdc
set channel [open $session/constraints.sdc]
set reference_pins {}
foreach {words braced bare} [regexp -all -inline -- {-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} [read $channel]] {
    lappend reference_pins "$braced$bare"
}
close $channel
set reference_pins [lsort -unique $reference_pins]
if {[llength $reference_pins] != 1} {
    fail "the port delays count from [llength $reference_pins] reference pins ([join $reference_pins {, }]), not one"
}
set reference [lindex $reference_pins 0]
if {[lindex [split $reference /] 0] in $slices} {
    fail "reference pin $reference lies in a slice, not in the spine"
}
set register_clock_pins {}
set slice_clocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    lappend register_clock_pins $name
    if {[lindex [split $name /] 0] in $slices
        && ([get_property $pin arrival_max_rise] ne "-INF" || [get_property $pin arrival_max_fall] ne "-INF")} {
        lappend slice_clocked $name
    }
}
if {$reference ni $register_clock_pins} {
    fail "reference pin $reference is not a register clock pin"
}
if {[llength $slice_clocked]} {
    fail "[llength $slice_clocked] slice register clock pins saw the clock while the SDC was read: [join [lrange $slice_clocked 0 4] {, }]"
}
if {[info commands mean_clock_arrival] eq ""} {
    fail "the SDC does not read the sign-off clock arrival procedures"
}
set spine_mean [mean_clock_arrival clk]

# OpenSTA keeps the cut pins among its endpoints once the cut is undone, and
# counts their slack as violations. A path exception through them, set and
# removed at once, makes it collect its endpoints again.
unset_disable_timing $slice_clock_loads
set_max_delay $period -through $slice_clock_loads
unset_path_exceptions -through $slice_clock_loads
set flat_mean [mean_clock_arrival clk]
foreach pin [sta::endpoints] {
    if {$pin in $slice_clock_loads} {
        fail "[get_full_name $pin] is still an endpoint after the slices' clocks were joined again"
    }
}
set reference_pin [get_pins $reference]
set reference_arrival [expr {([get_property $reference_pin arrival_min_rise] + [get_property $reference_pin arrival_max_rise]) / 2.0}]

# Every register must see its clock, or its paths go untimed
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF"} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins see no clock: [join [lrange $unclocked 0 4] {, }]"
}
progress "constraints read"
if {[sta::unit_scale_abbreviation time] ne "p"} {
    fail "time unit is not ps"
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
proc read_single {file pattern} {
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {![regexp "^$pattern\$" $text -> value]} {
        fail "$file: cannot read '$text'"
    }
    return $value
}

# Every endpoint that fails, one line each. The count must agree with the
# timer's own, or the list is incomplete.
proc read_endpoints {file side} {
    set channel [open $file]
    set count 0
    set total 0.0
    set names {}
    while {[gets $channel line] >= 0} {
        if {$line eq "" || $line eq "No paths found."} {
            continue
        }
        if {[regexp {^\S+/\S+ group .+$} $line] || [regexp {^\s+Required\s+Actual$} $line]
            || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^(\S+)(?: \([^)]+\))? +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) \((VIOLATED|MET)\)$} $line -> pin required arrival slack verdict]} {
            if {$verdict eq "VIOLATED" && ![dict exists $names $pin]} {
                dict set names $pin 1
                incr count
                set total [expr {$total + $slack}]
            }
            continue
        }
        fail "$file: cannot read '$line'"
    }
    close $channel
    set expected [sta::endpoint_violation_count $side]
    if {$count != $expected} {
        fail "$file lists $count failing endpoints, the timer counts $expected"
    }
    return [list $count $total]
}

# Worst paths, by slack, and the clock uncertainty that they were given
proc read_paths {file} {
    set channel [open $file]
    set paths {}
    set start ""
    set end ""
    set uncertainty ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set end ""
        } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
        } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty$} $line -> value]} {
            if {$uncertainty eq ""} {
                set uncertainty [expr {abs($value)}]
            }
        } elseif {[regexp {^\s+([-0-9.]+)\s+slack \((VIOLATED|MET)\)$} $line -> slack verdict]} {
            if {$start eq "" || $end eq ""} {
                fail "$file: slack without start or end point"
            }
            lappend paths [list $slack $start $end]
            set start ""
        }
    }
    close $channel
    return [list [lsort -real -index 0 $paths] $uncertainty]
}

set results {}
foreach {side check} {max setup min hold} {
    report_worst_slack -$side -digits 2 > $session/${check}_wns.txt
    report_tns -$side -digits 2 > $session/${check}_tns.txt
    set wns [read_single $session/${check}_wns.txt "worst slack $side (\\S+)"]
    set tns [read_single $session/${check}_tns.txt "tns $side (\\S+)"]

    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0 -format end -digits 2 > $session/${check}_endpoints.txt
    lassign [read_endpoints $session/${check}_endpoints.txt $side] violations sum

    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 2 > $session/${check}_paths.txt
    lassign [read_paths $session/${check}_paths.txt] paths uncertainty_$check
    if {![llength $paths]} {
        fail "$session/${check}_paths.txt holds no path"
    }
    if {[set uncertainty_$check] eq ""} {
        fail "$session/${check}_paths.txt shows no clock uncertainty"
    }

    # The report and the summary figures must tell the same story
    if {$wns ne "INF" && abs([lindex $paths 0 0] - $wns) > 0.02} {
        fail "$check: worst path [lindex $paths 0 0] against worst slack $wns"
    }
    if {$violations && abs($sum - $tns) > 0.01 * $violations + 0.1} {
        fail "$check: failing endpoints add up to $sum, TNS is $tns"
    }
    set wns_$check $wns
    lappend results "$check wns $wns tns $tns violations $violations uncertainty [set uncertainty_$check]"
    progress "$check reported"
    foreach path [lrange $paths 0 4] {
        lappend results "$check path [join $path { }]"
    }
}

# ------------------------------------------------------------------------------
# Slice inputs
# ------------------------------------------------------------------------------
# Worst hold and setup slack behind each slice input, for the top's ECO
# stage, which repairs hold at the slice pins from flat timing, since flat
# timing reads it worse there than the top's run on the slice's models.
set channel [open $session/slice_inputs.txt w]
set inputs_found 0
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne "input" || $name eq "$slice/clk"} {
            continue
        }
        set hold ""
        set setup ""
        set iterator [[$pin net] connected_pin_iterator]
        while {[$iterator has_next]} {
            set load [$iterator next]
            if {[get_property $load is_hierarchical] || ![string match $slice/* [get_full_name $load]]
                || [get_property $load direction] ne "input"} {
                continue
            }
            foreach {side value} [list hold [get_property $load slack_min] setup [get_property $load slack_max]] {
                if {$value in {INF -INF} || ![string is double -strict $value]} {
                    continue
                }
                if {[set $side] eq "" || $value < [set $side]} {
                    set $side $value
                }
            }
        }
        $iterator finish
        if {$hold eq "" || $setup eq ""} {
            continue
        }
        puts $channel [format "%s %.2f %.2f" $name $hold $setup]
        incr inputs_found
    }
}
close $channel
if {!$inputs_found} {
    fail "no slice input with timed loads"
}
progress "$inputs_found slice inputs written"

# ------------------------------------------------------------------------------
# Loads of the slice outputs
# ------------------------------------------------------------------------------
# Worst hold and setup slack at each top-level pin that a slice output
# drives, for the top's ECO stage, which gives those short of hold margin
# delay cells as it does the slice inputs.
set channel [open $session/slice_outputs.txt w]
set loads_found 0
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set iterator [[$pin net] connected_pin_iterator]
        while {[$iterator has_next]} {
            set load [$iterator next]
            if {[get_property $load is_hierarchical] || [get_property $load is_port]
                || [lindex [split [get_full_name $load] /] 0] in $slices
                || [get_property $load direction] ne "input"} {
                continue
            }
            set hold [get_property $load slack_min]
            set setup [get_property $load slack_max]
            if {$hold in {INF -INF} || $setup in {INF -INF}} {
                continue
            }
            if {![string is double -strict $hold] || ![string is double -strict $setup]} {
                fail "[get_full_name $load] slack is '$hold' and '$setup'"
            }
            puts $channel [format "%s %.2f %.2f" [get_full_name $load] $hold $setup]
            incr loads_found
        }
        $iterator finish
    }
}
close $channel
if {!$loads_found} {
    fail "no timed top-level load of a slice output"
}
progress "$loads_found loads of slice outputs written"

# ------------------------------------------------------------------------------
# Slice port budgets
# ------------------------------------------------------------------------------
# Times count from the mean clock arrival at the slice's flops, as the slice
# SDC counts its budgets. Up to the slice pin the data takes the outside
# share of an input or the inside share of an output. The rest of the period,
# less the setup uncertainty, is taken after the pin.
proc property_value {pin name} {
    set value [get_property $pin $name]
    if {$value in {INF -INF}} {
        return ""
    }
    if {![string is double -strict $value]} {
        fail "[get_full_name $pin] $name is '$value'"
    }
    return $value
}

# Mean of the early and late clock arrival at each slice's flops, SRAMs aside
set clock_sum {}
set clock_count {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slice [lindex [split [get_full_name $pin] /] 0]
    if {$slice ni $slices} {
        continue
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_memory]} {
        continue
    }
    set early [property_value $pin arrival_min_rise]
    set late  [property_value $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        continue
    }
    if {![dict exists $clock_sum $slice]} {
        dict set clock_sum $slice 0.0
    }
    dict set clock_sum $slice [expr {[dict get $clock_sum $slice] + ($early + $late) / 2.0}]
    dict incr clock_count $slice
}

# Worst of two figures, either of which may be missing
proc worst {current value better} {
    if {$value eq ""} {
        return $current
    }
    if {$current eq ""} {
        return $value
    }
    return [tcl::mathfunc::$better $current $value]
}

proc shown {value} {
    if {$value eq ""} {
        return -
    }
    if {[string is integer $value]} {
        return $value
    }
    return [format %.1f $value]
}

set port_lines {}
set over_lines {}
set untimed_ports 0
foreach slice $slices {
    if {![dict exists $clock_count $slice]} {
        fail "$slice has no clocked flop"
    }
    set mean [expr {[dict get $clock_sum $slice] / [dict get $clock_count $slice]}]
    lappend results "slice $slice mean_clock [format %.2f $mean] flops [dict get $clock_count $slice]"
    array unset group_figures
    set keys {}
    foreach hier [get_pins $slice/*] {
        set port [string range [get_full_name $hier] [string length $slice/] end]
        set direction [get_property $hier direction]
        if {$direction ni {input output}} {
            fail "$slice/$port is $direction"
        }
        set found [budget_of $port $direction]
        if {![llength $found] || ![llength [lindex $found 1]]} {
            continue
        }
        lassign $found group budget
        lassign $budget budget_min budget_max

        # The leaf pins that the port joins, inside and outside the slice
        set inner {}
        set outer {}
        set iterator [[$hier net] connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            set pin_direction [get_property $pin direction]
            if {[string match $slice/* [get_full_name $pin]]} {
                if {$pin_direction eq $direction} {
                    lappend inner $pin
                }
            } elseif {$pin_direction eq "input" || ([get_property $pin is_port] && $pin_direction eq "output")} {
                lappend outer $pin
            }
        }
        $iterator finish

        # An input is timed at its first loads inside. An output is timed
        # from its driver inside, with the slack of its loads outside, since
        # the driver can also feed logic of its own slice.
        set before_max ""
        set after_max  ""
        set before_min ""
        set after_min  ""
        set setup ""
        set hold  ""
        foreach edge {rise fall} {
            foreach pin $inner {
                set arrival_max [property_value $pin arrival_max_$edge]
                set arrival_min [property_value $pin arrival_min_$edge]
                if {$direction eq "input"} {
                    set slack_pins [list $pin]
                } else {
                    set slack_pins $outer
                }
                foreach slack_pin $slack_pins {
                    set slack [property_value $slack_pin slack_max_$edge]
                    if {$arrival_max ne "" && $slack ne ""} {
                        set before_max [worst $before_max [expr {$arrival_max - $mean}] max]
                        set after_max  [worst $after_max [expr {$mean + $period - $uncertainty_setup - $arrival_max - $slack}] max]
                        set setup      [worst $setup $slack min]
                    }
                    set slack [property_value $slack_pin slack_min_$edge]
                    if {$arrival_min ne "" && $slack ne ""} {
                        set before_min [worst $before_min [expr {$arrival_min - $mean}] min]
                        set after_min  [worst $after_min [expr {$mean + $uncertainty_hold - $arrival_min + $slack}] min]
                        set hold       [worst $hold $slack min]
                    }
                }
            }
        }

        # Outside share against the budget, inside share for information
        if {$direction eq "input"} {
            set outside_max $before_max
            set inside_max  $after_max
            set outside_min $before_min
        } else {
            set outside_max $after_max
            set inside_max  $before_max
            set outside_min $after_min
        }
        set key "$group $direction"
        if {$key ni $keys} {
            lappend keys $key
            set group_figures($key) [dict create bits 0 untimed 0 over 0 budget_max $budget_max \
                outside_max "" inside_max "" setup "" budget_min $budget_min outside_min "" hold ""]
        }
        set figures $group_figures($key)
        dict incr figures bits
        if {$outside_max eq "" && $outside_min eq ""} {
            dict incr figures untimed
            incr untimed_ports
        } else {
            set late  [expr {$outside_max ne "" && $outside_max > $budget_max}]
            set early [expr {$outside_min ne "" && $outside_min < $budget_min}]
            if {$late || $early} {
                dict incr figures over
                lappend over_lines [format "%-9s %-24s %-6s %8s %8s %8s %8s" $slice $port $direction \
                    [shown $budget_max] [shown $outside_max] [shown $budget_min] [shown $outside_min]]
            }
            foreach {name value better} [list outside_max $outside_max max inside_max $inside_max max \
                                              outside_min $outside_min min setup $setup min hold $hold min] {
                dict set figures $name [worst [dict get $figures $name] $value $better]
            }
        }
        set group_figures($key) $figures
    }
    foreach key $keys {
        set row [list $slice {*}$key]
        foreach name {bits untimed over budget_max outside_max inside_max setup budget_min outside_min hold} {
            lappend row [shown [dict get $group_figures($key) $name]]
        }
        lappend port_lines $row
        lappend results "port [join $row { }]"
    }
}
if {![llength $port_lines]} {
    fail "no slice port matched a budget"
}

set channel [open $session/ports.txt w]
puts $channel [format "%-9s %-12s %-6s %5s %7s %5s %8s %8s %8s %8s %8s %8s %8s" \
    Instance Group Dir Bits Untimed Over "Max" "Outside" "Inside" "Setup" "Min" "Outside" "Hold"]
puts $channel [format "%-9s %-12s %-6s %5s %7s %5s %8s %8s %8s %8s %8s %8s %8s" \
    "" "" "" "" "" "" "budget" "max" "max" "slack" "budget" "min" "slack"]
foreach row $port_lines {
    puts $channel [format "%-9s %-12s %-6s %5s %7s %5s %8s %8s %8s %8s %8s %8s %8s" {*}$row]
}
close $channel
set channel [open $session/ports_over.txt w]
puts $channel [format "%-9s %-24s %-6s %8s %8s %8s %8s" Instance Port Dir "Max" "Outside" "Min" "Outside"]
foreach line $over_lines {
    puts $channel $line
}
close $channel

# ------------------------------------------------------------------------------
# Session record
# ------------------------------------------------------------------------------
# Written last and renamed into place, so that only a complete session has one.
set commit [string trim [exec git rev-parse --short HEAD]]
set changed [string trim [exec git status --porcelain -- scripts/flat_timing.tcl flow/platform.tcl \
    [dict get $inputs sdc] [dict get $inputs budgets]]]
set channel [open $session/results.tmp w]
puts $channel "session $mode $corner"
puts $channel "commit $commit [expr {$changed eq "" ? "clean" : "modified"}]"
dict for {key path} $inputs {
    puts $channel "input $key $path [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%S -gmt 1]"
}
foreach line $parasitics {
    puts $channel "parasitics $line"
}
puts $channel "period [format %.2f $period]"
puts $channel "leaves $leaves"
puts $channel "unannotated $unannotated"
puts $channel "reference $reference arrival [format %.2f $reference_arrival] spine_mean [format %.2f $spine_mean] flat_mean [format %.2f $flat_mean]"
foreach line $results {
    puts $channel $line
}
puts $channel "over_budget [llength $over_lines]"
puts $channel "untimed $untimed_ports"
puts $channel "seconds [expr {[clock seconds] - $started}]"
puts $channel "complete"
close $channel
file rename -force $session/results.tmp $session/results.txt
puts "Flat timing $mode $corner: setup WNS $wns_setup ps, hold WNS $wns_hold ps, [llength $over_lines] port findings over budget, [expr {[clock seconds] - $started}] s"
