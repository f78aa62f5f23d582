# ==============================================================================
# layout_image.tcl : placed layout picture, flops coloured by unit
# ==============================================================================
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count 8
read_db $build/3_place.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  $::env(IMAGE_WIDTH)
set scale  [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------
set palette {
    {78 121 167} {242 142 43} {89 161 79} {225 87 89} {118 183 178} {237 201 72}
    {176 122 161} {255 157 167} {156 117 95} {134 188 182} {140 209 125} {211 114 149}
}
set white  [binary format c3 {255 255 255}]
set grey   [binary format c3 {200 200 200}]
set dark   [binary format c3 {64 64 64}]
set amber  [binary format c3 {250 220 160}]

# Only flops keep their RTL names, so logic is drawn in grey and each flop in
# the colour of its unit, largest unit first.
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    dict incr units $unit
}
set colours [dict create]
set index 0
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    set rgb [lindex $palette [expr {$index % [llength $palette]}]]
    dict set colours $unit [binary format c3 $rgb]
    puts [format "%-24s %6d  rgb(%s)" $unit $count [join $rgb ,]]
    incr index
}

# ------------------------------------------------------------------------------
# Raster
# ------------------------------------------------------------------------------
set row [lrepeat $width $white]
set pixels [lrepeat $height $row]

proc fill {box colour} {
    global pixels scale width height die
    set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) * $scale))}]
    set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin]) * $scale))}]
    set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) * $scale))}]
    set y1 [expr {min($height - 1, int(([$die yMax] - [$box yMin]) * $scale))}]
    for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
            lset pixels $y $x $colour
        }
    }
}

foreach blockage [$block getBlockages] {
    fill [$blockage getBBox] $amber
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        fill [$inst getBBox] $dark
    } elseif {[string match SDFH* [$master getName]]} {
        set name [string map {\\ {}} [$inst getName]]
        set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
        fill [$inst getBBox] [dict get $colours $unit]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        fill [$inst getBBox] $grey
    }
}

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------
proc chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set scanlines ""
foreach line $pixels {
    append scanlines [binary format c 0] [join $line ""]
}
set file [open $::env(IMAGE_FILE) wb]
puts -nonewline $file [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $file [chunk IHDR [binary format IIc5 $width $height {8 2 0 0 0}]]
puts -nonewline $file [chunk IDAT [zlib compress $scanlines 9]]
puts -nonewline $file [chunk IEND ""]
close $file
