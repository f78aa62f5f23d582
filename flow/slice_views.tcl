# ==============================================================================
# slice_views.tcl : slice abstract and timing model for the top
# ==============================================================================
set view     $::env(VIEW)
set database $::env(VIEW_DB)
set views    build/cauca_slice/views
if {[info exists ::env(VIEW_OUT)]} {
    set views $::env(VIEW_OUT)
}
file mkdir $views

set threads 6
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The M6 straps of the slice grid are its supply pins, and the top's M7
# straps land on them.
if {$view eq "lef"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views/cauca_slice.lef

    set text [read [set channel [open $views/cauca_slice.lef]]]
    close $channel
    foreach supply {VDD VSS} {
        if {![regexp "PIN $supply\\s.*?LAYER M6 ;\\s+RECT" $text]} {
            error "abstract has no M6 shapes on $supply"
        }
    }
    puts "Abstract: [regexp -all {\n  PIN } $text] pins from $database"
    exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# One corner a session. With several loaded, the fast model takes the slow
# clock-to-output.
set corner [string tolower $view]
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $database

# The clock port keeps no driving cell, because the model would count its
# delay (25 ps) into every arc.
set text [read [set channel [open constraints/cauca_slice.sdc]]]
close $channel
if {![regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
    error "cauca_slice.sdc: no set_driving_cell on all_inputs to restrict"
}
set sdc $views/cauca_slice_$view.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $sdc

# Parasitics
# A routed database is extracted. Earlier ones are estimated from placement,
# and a database with a clock tree has its tree timed.
source $platform_dir/setRC.tcl
set stage [lindex [split [file tail $database] _] 0]
# The extraction reaches the timer only through a SPEF, which is written
# and read back, and a model is written only when every driver of the
# slice that has a load has extracted parasitics. A driver whose net has no
# load has no wire to extract and adds no arc; it is listed in the log.
if {$stage >= 5 && [file tail $database] ne "5_1_global_route.odb"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/cauca_slice_$view.spef
    read_spef $views/cauca_slice_$view.spef
    file delete $views/cauca_slice_$view.spef
    tee -variable annotation [list report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no count of unannotated drivers in report_parasitic_annotation"
    }
    # The driver pins follow the count, one a line, until the next count.
    set listed {}
    set listing 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listing 1
        } elseif {[regexp {^Found } $line]} {
            set listing 0
        } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
            lappend listed $pin
        }
    }
    if {[llength $listed] != $unannotated} {
        error "report_parasitic_annotation counts $unannotated unannotated drivers and lists [llength $listed]"
    }
    # A driver that can't be found in the database counts as loaded.
    set block [ord::get_db_block]
    set loaded 0
    foreach pin $listed {
        set iterm [$block findITerm $pin]
        set loads 1
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
        }
        if {$loads} {
            incr loaded
        } else {
            puts "Driver without load: $pin"
        }
    }
    if {$loaded > 0} {
        error "$loaded of the slice's drivers with a load have no extracted parasitics"
    }
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name cauca_slice_$view -cell_name cauca_slice $views/cauca_slice_$view.lib
puts "Timing model: $view from $database"
