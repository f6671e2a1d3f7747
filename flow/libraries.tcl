# ----------------------------------------------------------------------------
# libraries.tcl : ASAP7 views by corner, shared by Yosys and OpenROAD
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# LVT first, so that flops and clock cells default to it, SLVT for repair
set threshold_flavors {LVT SLVT}
set corner_names      {SS TT FF}

foreach corner $corner_names {
    set ::lib_files($corner) {}
    foreach flavor $threshold_flavors {
        lappend ::lib_files($corner) {*}[glob $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_*.lib.gz]
        lappend ::lib_files($corner) {*}[glob $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_*.lib.gz]
        lappend ::lib_files($corner) {*}[glob $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_*.lib.gz]
        lappend ::lib_files($corner) {*}[glob $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_*.lib.gz]
        lappend ::lib_files($corner) $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }

    # RVT buffers only model the port drivers that the constraints name
    lappend ::lib_files($corner) {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]

    # The register file has a typical view only, read at every corner and derated
    lappend ::lib_files($corner) $lib_dir/fakeregfile_128x64.lib
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set ::tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set ::cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/fakeregfile_128x64.lef]

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, and the weak xp cells crowd the pins
set ::dont_use_synthesis {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICG*
    *_ASAP7_75t_R *_ASAP7_75t_SL
}

# Scan-less flops stay out of repair too, and RVT is read for the port drivers alone
set ::dont_use_layout {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN* DHL* DLL* ICG*
    *_ASAP7_75t_R
}

# The delay cells are freed again from the xp rule above, so that hold repair can take them. With
# BUFx2 alone, the tree stage of trial_2b put 5,005 hold buffers (about 290 um2) on 2,994 endpoints.
set ::hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set ::tie_high_cell  TIEHIx1_ASAP7_75t_L
set ::tie_low_cell   TIELOx1_ASAP7_75t_L
set ::tap_cell       TAPCELL_ASAP7_75t_L
set ::clock_gate     ICGx1_ASAP7_75t_L
set ::macro_master   fakeregfile_128x64

# The clock gate at each macro clock pin (mra_ram_128x64), a fixed ICGx5 from the RTL. Its test
# enable stays on test_mode, and the scan, cloning and sizing steps skip it by this name.
set ::macro_gate_pattern {u_(read|write)_clock_gate[./]g_icg[./]u_cell$}
set ::macro_gate_cell    ICGx5_ASAP7_75t_L
set ::site_name      asap7sc7p5t
