# ==============================================================================
# floorplan.tcl : outline, macros, pins, rows and taps
# ==============================================================================
# The top level has its own floorplan
if {$::env(LEVEL) eq "cauca_mshr"} {
    source flow/top_floorplan.tcl
    exit
}

source flow/open.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $synth_top
read_constraints constraints/$level.sdc
check_constrained $build/reports/floorplan_constraints.txt

# Buffers from technology mapping are dropped, and placement repairs the
# nets that need them.
remove_buffers

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Cell area counts each flop at the size of the scan flop that replaces it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width  0.054
set row_height  0.270
if {[llength $die_size]} {
    lassign $die_size die_width die_height
} else {
    set core_area   [expr {$cell_area / $core_utilization + $macro_area}]
    set core_width  [expr {sqrt($core_area / $core_aspect)}]
    set core_height [expr {$core_width * $core_aspect}]
    set die_width   [expr {ceil(($core_width + 2 * $core_margin) / $site_width) * $site_width}]
    set die_height  [expr {ceil(($core_height + 2 * $core_margin) / $row_height) * $row_height}]
}
set core_box [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set free_area   [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $macro_area}]
puts [format "Outline: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area [expr {100.0 * $cell_area / $free_area}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Columns stand against the core's right edge, away from the pins, with a
# channel on their pin side. Each column is filled from the bottom, and its
# macros line up on their pin edge.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}

set column_right $core_right
foreach column $macro_columns {
    set insts {}
    set column_width 0.0
    foreach pattern $column {
        set names [lsearch -all -inline -glob [dict keys $macros] $pattern]
        if {[llength $names] != 1} {
            error "macro pattern $pattern matches [llength $names] macros"
        }
        set inst [dict get $macros [lindex $names 0]]
        lappend insts $inst
        set column_width [expr {max($column_width, [[$inst getMaster] getWidth] / double($dbu))}]
    }

    set x [expr {floor(($column_right - $column_width - $core_left) / $site_width) * $site_width + $core_left}]
    set y $core_bottom
    foreach inst $insts {
        set y [expr {ceil(($y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $macro_gap}]
    }
    lappend column_fronts [expr {$x - $macro_channel}]
    set column_right [expr {$x - $macro_channel}]
}

check_macros

# Room for the late change
# A soft blockage in one channel keeps global placement out of it. The
# poison flops of the late change are placed there later.
set room_left   [lindex $column_fronts $spare_room_column]
set room_bottom [expr {($core_bottom + $core_top - $spare_room_height) / 2}]
set blockage [odb::dbBlockage_create $block \
    [expr {round($room_left * $dbu)}] [expr {round($room_bottom * $dbu)}] \
    [expr {round(($room_left + $macro_channel) * $dbu)}] [expr {round(($room_bottom + $spare_room_height) * $dbu)}]]
$blockage setSoft

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Pins go on the left edge in one bottom-to-top order, alternating between
# the horizontal layers. Positions over an M6 supply strap are skipped.
set pins {}
foreach pattern $pin_order {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
        if {$name ni $pins} {
            lappend pins $name
        }
    }
}
if {[llength $pins] != [llength [get_ports *]]} {
    error "pin order names [llength $pins] of [llength [get_ports *]] ports"
}

set pin_bottom [expr {$core_bottom + $pin_margin}]
set pin_pitch  [expr {($core_top - $pin_margin - $pin_bottom) / [llength $pins]}]
set index 0
foreach pin $pins {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set track_pitch  [dict get $pin_track_pitch $layer]
    set track_offset [dict get $pin_track_offset $layer]
    set y [expr {$pin_bottom + $index * $pin_pitch}]
    set y [expr {round(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    if {$layer eq "M6"} {
        set strap_phase [expr {fmod($y - $core_bottom - $strap_offset_m6, $strap_pitch_m6)}]
        if {$strap_phase > -0.1 && $strap_phase < 2 * $strap_width_m6 + $strap_spacing_m6 + 0.1} {
            set layer M4
            set y [expr {round(($y - [dict get $pin_track_offset M4]) / [dict get $pin_track_pitch M4]) \
                * [dict get $pin_track_pitch M4] + [dict get $pin_track_offset M4]}]
        }
    }
    place_pin -pin_name $pin -layer $layer -location [list 0 $y] \
        -pin_size [list $pin_length [dict get $pin_width $layer]] -force_to_die_boundary
    incr index
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

write_db $build/2_1_floorplan.odb
