# ==============================================================================
# platform.tcl : ASAP7 kit files used by every stage
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [list \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/fakeram7_64x28.lef]

# ------------------------------------------------------------------------------
# Timing views by corner
# ------------------------------------------------------------------------------
# The fakeram views exist at the typical point only and serve every corner
# under a 10% derate.
set corners      {ss ff}
set corner_tag   [dict create ss SS ff FF tt TT]
set vt_tags      {LVT SLVT}

proc corner_libs {corner} {
    global lib_dir vt_tags corner_tag
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt $vt_tags {
        lappend files \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    return $files
}

set macro_libs   [list \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram7_64x28.lib]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set tie_low      {TIELOx1_ASAP7_75t_L L}
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low_pin  TIELOx1_ASAP7_75t_L/L
set tie_high_pin TIEHIx1_ASAP7_75t_L/H
set port_buffer  BUFx2_ASAP7_75t_L
set fill_cells   {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# DFFHQx4 has no scan twin and the SDFH cells are swapped in by the scan
# stage, so synthesis and repair never pick either.
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
