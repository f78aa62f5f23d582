# ==============================================================================
# eco_top.tcl : top reassembled with the changed slice
# ==============================================================================
set build $::env(BUILD_DIR)
set start $::env(ECO_TOP_START)
set views $::env(ECO_SLICE_VIEWS)
file mkdir $build/reports

set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
source flow/platform.tcl
source flow/checks.tcl
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140

# ------------------------------------------------------------------------------
# Abstract of the changed slice
# ------------------------------------------------------------------------------
# The top keeps its wires only if the changed slice has the frozen outline
# and every pin in the frozen place, on the same layer.
proc abstract_pins {file} {
    set channel [open $file]
    set size ""
    set pins [dict create]
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set size "$width $height"
        } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
            dict set pins $pin {}
        } elseif {$pin ne "" && [regexp {^  END } $line]} {
            dict set pins $pin [lsort [dict get $pins $pin]]
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
            continue
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+([^;]*);} $line -> rect]} {
            dict lappend pins $pin "$layer [string trim $rect]"
        }
    }
    close $channel
    if {$size eq ""} {
        error "$file has no SIZE"
    }
    return [list $size $pins]
}

lassign [abstract_pins $::env(ECO_FROZEN_LEF)] frozen_size frozen_pins
lassign [abstract_pins $views/cauca_slice.lef] changed_size changed_pins
if {$frozen_size ne $changed_size} {
    error "changed slice is $changed_size um, the frozen one $frozen_size um"
}
set moved {}
dict for {pin shapes} $frozen_pins {
    if {![dict exists $changed_pins $pin] || [dict get $changed_pins $pin] ne $shapes} {
        lappend moved $pin
    }
}
if {[dict size $changed_pins] != [dict size $frozen_pins] || [llength $moved]} {
    error "abstract pins differ from the frozen slice's: [llength $moved] of [dict size $frozen_pins], the first [lindex $moved 0]"
}
puts "ECO: abstract of the changed slice matches the frozen one, $frozen_size um, [dict size $frozen_pins] pins"

# ------------------------------------------------------------------------------
# Timing with the changed slice's views
# ------------------------------------------------------------------------------
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs $views/cauca_slice_[dict get $corner_tag $corner].lib] {
        read_liberty -corner $corner $lib
    }
}
read_db $start/6_final.odb

# The slice instances take the changed abstract, read as a library of its
# own, and the frozen one goes, so that the top's layout is made with the
# abstract that its configuration names.
set db [ord::get_db]
# The copy goes again at once, because the GDS writer reads every LEF
# beside the DEF.
file copy -force $views/cauca_slice.lef $build/cauca_slice_changed.lef
read_lef -library $build/cauca_slice_changed.lef
file delete $build/cauca_slice_changed.lef
set frozen_library [$db findLib cauca_slice]
set changed [[$db findLib cauca_slice_changed] findMaster cauca_slice]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq [$frozen_library findMaster cauca_slice]} {
        if {![$inst swapMaster $changed]} {
            error "[$inst getName] does not take the changed abstract"
        }
        incr swapped
    }
}
if {$swapped != 4} {
    error "$swapped slice instances took the changed abstract, not 4"
}
odb::dbLib_destroy $frozen_library
puts "ECO: 4 slice instances on the changed abstract"

set ::clock_tree_built 1
read_constraints constraints/cauca_mshr_eco.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $start/6_final.spef
}

set report $build/reports/eco_top_timing.txt
tee -file $report [list report_worst_slack -max]
tee -append -file $report [list report_tns -max]
tee -append -file $report [list report_worst_slack -min]
tee -append -file $report [list report_tns -min]
tee -append -file $report [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -append -file $report [list report_checks -path_delay max -scenes ss -group_path_count 10 -format end]
tee -append -file $report [list report_checks -path_delay min -scenes ff -group_path_count 10 -format end]
puts [format "ECO: top with the changed slice, setup %s ps, hold %s ps" \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
# The top's own layout is the frozen one, so its parasitics are too.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v
file copy -force $start/6_final.spef $build/6_final.spef
