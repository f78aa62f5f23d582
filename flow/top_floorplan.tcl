# ==============================================================================
# top_floorplan.tcl : top outline, slices, pins, rows and taps
# ==============================================================================
source flow/open.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $synth_top
read_constraints constraints/$level.sdc
check_constrained $build/reports/floorplan_constraints.txt

remove_buffers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Pin fields
# ------------------------------------------------------------------------------
# Ports of a pattern in bit order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            lappend found [get_full_name $port]
        }
        if {![llength $found]} {
            error "pin pattern $pattern matches no port"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# One response lane, to the north above its slice's side of the spine
proc lane_ports {lane} {
    set names {}
    foreach bit {rsp_valid rsp_ready rsp_err rsp_last} {
        lappend names "$bit\[$lane\]"
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend names "rsp_tag\[[expr {$lane * 16 + $bit}]\]"
    }
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "rsp_data\[[expr {$lane * 128 + $bit}]\]"
    }
    return $names
}

# Scan chains of one slice, or of the spine
proc chain_ports {first count} {
    set names {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

# North and south run west to east. u_slice2 and u_slice3 lie west of the
# spine, u_slice0 and u_slice1 east of it, and the south slices' lanes and
# chains take the outer places.
set north_pins [concat [lane_ports 3] [lane_ports 2] [ports_of {req_valid req_ready req_data*}] \
    [ports_of {clk rst_n}] [ports_of {reg_*}] [lane_ports 0] [lane_ports 1]]
set south_pins [concat [chain_ports 32 8] [chain_ports 24 8] [ports_of {fetch_*}] \
    [ports_of scan_en] [chain_ports 0 8] [ports_of {fill_*}] [chain_ports 8 8] [chain_ports 16 8]]
set east_pins  [ports_of {install_*}]

set placed [concat $north_pins $south_pins $east_pins]
if {[llength [lsort -unique $placed]] != [llength $placed] || [llength $placed] != [llength [get_ports *]]} {
    error "pin fields hold [llength [lsort -unique $placed]] of [llength [get_ports *]] ports"
}

# ------------------------------------------------------------------------------
# Pin slots
# ------------------------------------------------------------------------------
# Slots are tracks of the edge's layers, every other track, between lo and
# hi. Vertical layers keep clear of the top's M7 straps and the via stacks
# under them.
proc pin_slots {layers lo hi step} {
    global pin_track_pitch pin_track_offset pin_strap_clear
    global strap_width_m7 strap_pitch_m7 strap_offset_m7
    set slots {}
    foreach layer $layers {
        set pitch  [dict get $pin_track_pitch $layer]
        set offset [dict get $pin_track_offset $layer]
        set track  [expr {int(ceil(($lo - $offset) / $pitch))}]
        for {set position [expr {$offset + $track * $pitch}]} {$position <= $hi} \
            {set position [expr {$position + $step * $pitch}]} {
            if {$layer in {M5 M7}} {
                set half_pitch [expr {$strap_pitch_m7 / 2.0}]
                set phase [expr {fmod($position - $strap_offset_m7, $half_pitch)}]
                set reach [expr {$strap_width_m7 + $pin_strap_clear}]
                if {$phase < 0} {
                    set phase [expr {$phase + $half_pitch}]
                }
                if {$phase > $half_pitch - $pin_strap_clear || $phase < $reach} continue
            }
            lappend slots [list $position $layer]
        }
    }
    return [lsort -real -index 0 $slots]
}

# Pins spread evenly over the free slots of their field
proc place_field {pins slots edge} {
    global pin_length pin_width die_width die_height
    if {[llength $slots] < [llength $pins]} {
        error "$edge pin field has [llength $slots] slots for [llength $pins] pins"
    }
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set slot [expr {$count > 1 ? round($index * ([llength $slots] - 1) / double($count - 1)) : 0}]
        lassign [lindex $slots $slot] position layer
        set width [dict get $pin_width $layer]
        switch $edge {
            north { set location [list $position $die_height]; set size [list $width $pin_length] }
            south { set location [list $position 0];           set size [list $width $pin_length] }
            east  { set location [list $die_width $position];  set size [list $pin_length $width] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The spine column is as wide as the north pin field, which is widened by a
# site at a time until the slots beside the straps hold every north pin.
set slice        [$db findMaster cauca_slice]
set slice_width  [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set site_width   0.054

set north_layers [dict get $edge_pin_layers north]
set density 0.0
foreach layer $north_layers {
    set density [expr {$density + 1.0 / (2 * [dict get $pin_track_pitch $layer])}]
}
set spine_width [expr {ceil(([llength $north_pins] / $density + 2 * $pin_field_margin) / $site_width) * $site_width}]
while {1} {
    set field_left  [expr {$slice_width + $pin_field_margin}]
    set field_right [expr {$slice_width + $spine_width - $pin_field_margin}]
    if {[llength [pin_slots $north_layers $field_left $field_right 2]] >= [llength $north_pins]} break
    set spine_width [expr {$spine_width + $site_width}]
}

# The north slices sit on the slice grid, as close to the south ones as
# the channel limit allows.
set north_bottom [expr {floor(($slice_height + $slice_channel_max) / $slice_y_grid) * $slice_y_grid}]
set channel      [expr {$north_bottom - $slice_height}]
set die_width    [expr {2 * $slice_width + $spine_width}]
set die_height   [expr {$north_bottom + $slice_height}]
set east_left    [expr {$slice_width + $spine_width}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Rows within 0.7 um of the north and south edges are dropped. pdngen
# removes the vias of rails at the end of the grid (PDN-0195).
set die_top    [[$block getDieArea] yMax]
set edge_clear [expr {round(0.7 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $edge_clear || [$box yMax] > $die_top - $edge_clear} {
        odb::dbRow_destroy $row
    }
}

puts [format "Outline: die %.3f x %.3f um, spine %.3f um, channel %.3f um, slice %.3f x %.3f um" \
    $die_width $die_height $spine_width $channel $slice_width $slice_height]

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# Every slice's pin edge faces the spine, so the west pair is mirrored.
set slice_places [dict create \
    u_slice0 [list $east_left $north_bottom R0] \
    u_slice1 [list $east_left 0                R0] \
    u_slice2 [list 0          $north_bottom MY] \
    u_slice3 [list 0          0                MY]]

dict for {name place} $slice_places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

check_macros

# Every slice pin must lie on a top-level track of its layer.
set off_track 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cauca_slice"} continue
    set box [$inst getBBox]
    lassign [dict get $slice_places [$inst getName]] x y
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
        puts "Slice [$inst getName] moved to [$box xMin] [$box yMin]"
        incr off_track
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry tech_layer box
            set layer [$tech_layer getName]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set pitch  [expr {round([dict get $pin_track_pitch $layer] * $dbu)}]
            set offset [expr {round([dict get $pin_track_offset $layer] * $dbu)}]
            if {($centre - $offset) % $pitch} {
                incr off_track
            }
        }
    }
}
if {$off_track} {
    error "$off_track slice pins or origins are off the top-level tracks"
}
puts "Slices: 4 placed, every pin on track"

# Soft blockages keep global placement out of the channels between the
# slices. Placed there, the install merge filled the east channel, and its
# wires back into the spine overflowed the channel's mouth at global
# routing (27 overflows). Port buffers and repair cells may still go there.
foreach {left right} [list 0 $slice_width $east_left $die_width] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($slice_height * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($north_bottom * $dbu)}]]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set spine_left  [expr {$slice_width + $pin_field_margin}]
set spine_right [expr {$east_left - $pin_field_margin}]
place_field $north_pins [pin_slots [dict get $edge_pin_layers north] $spine_left $spine_right 2] north
place_field $south_pins [pin_slots [dict get $edge_pin_layers south] $spine_left $spine_right 2] south

# The install link needs tracks one apart to fit the channel.
set channel_bottom [expr {$slice_height + [lindex $slice_row_halo 1]}]
set channel_top    [expr {$north_bottom - [lindex $slice_row_halo 1]}]
set step 2
if {[llength [pin_slots [dict get $edge_pin_layers east] $channel_bottom $channel_top 2]] < [llength $east_pins]} {
    set step 1
}
place_field $east_pins [pin_slots [dict get $edge_pin_layers east] $channel_bottom $channel_top $step] east

puts "Pins: north [llength $north_pins], south [llength $south_pins], east [llength $east_pins]"

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows are cut around the slices, which leaves the spine column and the two
# channels.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $slice_row_halo 0] -halo_width_y [lindex $slice_row_halo 1]

write_db $build/2_1_floorplan.odb
