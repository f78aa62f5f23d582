# ==============================================================================
# top_image.tcl : routed top picture, signal wires by layer
# ==============================================================================
set build $::env(BUILD_DIR)
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
# IMAGE_DB draws another database of the build than 6_final.odb, and
# IMAGE_NETS (glob patterns of net names) draws only those nets' wires,
# over the cells and macros.
set image_db $build/6_final.odb
if {[info exists ::env(IMAGE_DB)]} {
    set image_db $::env(IMAGE_DB)
}
set image_nets {}
if {[info exists ::env(IMAGE_NETS)]} {
    set image_nets $::env(IMAGE_NETS)
}
read_db $image_db

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  $::env(IMAGE_WIDTH)
set scale  [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------
set white [binary format c3 {255 255 255}]
set grey  [binary format c3 {215 215 215}]
set dark  [binary format c3 {72 72 72}]
set layer_colours [dict create \
    M2 {78 121 167} \
    M3 {89 161 79} \
    M4 {242 142 43} \
    M5 {225 87 89} \
    M6 {176 122 161} \
    M7 {237 201 72}]
dict for {layer rgb} $layer_colours {
    dict set layer_colours $layer [binary format c3 $rgb]
}

# ------------------------------------------------------------------------------
# Raster
# ------------------------------------------------------------------------------
set pixels [lrepeat $height [lrepeat $width $white]]

proc fill {x_min y_min x_max y_max colour} {
    global pixels scale width height die
    set x0 [expr {max(0, int(($x_min - [$die xMin]) * $scale))}]
    set x1 [expr {min($width - 1, int(($x_max - [$die xMin]) * $scale))}]
    set y0 [expr {max(0, int(([$die yMax] - $y_max) * $scale))}]
    set y1 [expr {min($height - 1, int(([$die yMax] - $y_min) * $scale))}]
    for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
            lset pixels $y $x $colour
        }
    }
}

# Cells
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $dark
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $grey
    }
}

# Signal wires, lower layers first
set segments [dict create]
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shown [expr {![llength $image_nets]}]
    foreach pattern $image_nets {
        if {[string match $pattern [string map {\\ {}} [$net getName]]]} {
            set shown 1
        }
    }
    if {!$shown} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {![dict exists $layer_colours $layer]} continue
            dict lappend segments $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
if {![dict size $segments]} {
    error "no signal wires[expr {[llength $image_nets] ? " of the nets $image_nets" : ""}] in $image_db"
}
dict for {layer colour} $layer_colours {
    if {![dict exists $segments $layer]} continue
    foreach box [dict get $segments $layer] {
        fill {*}$box $colour
    }
    puts "Image: [llength [dict get $segments $layer]] segments on $layer"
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
puts "Image: $::env(IMAGE_FILE), $width x $height"
