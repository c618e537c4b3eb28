# ASAP7 platform settings

# Locate the kit
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Choose threshold flavours
# The first flavour is the only one that synthesis maps to, and gives the flops, tie cells and the clock tree.
# The others are offered to timing repair, which swaps cells on slow paths (SLVT is held to 35% of the cells).
if {[info exists ::env(VT_FLAVORS)]} {
  set vt_flavors $::env(VT_FLAVORS)
} else {
  set vt_flavors {L}
}
set primary_vt [lindex $vt_flavors 0]
set vt_names {L LVT R RVT SL SLVT}

# Collect Liberty by corner and flavour
# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C, typical is TT at 0.70 V and 0 C.
set corner_tags {slow SS fast FF typical TT}
foreach {corner tag} $corner_tags {
  set liberty($corner) {}
  foreach vt $vt_flavors {
    set name [dict get $vt_names $vt]
    set files [list \
      $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib]
    lappend liberty($corner) {*}$files
    if {$vt eq $primary_vt} {
      set primary_liberty($corner) $files
    }
  }
}

# Name the SRAM views
# The kit has one Liberty view of the SRAM (typical, in ns and pF). Cell Liberty must be read before it, so that
# the session keeps the cells' ps and fF.
set macro_names {fakeregfile_64x64}
set macro_liberty $lib_dir/fakeregfile_64x64.lib
set macro_lefs [list $lef_dir/fakeregfile_64x64.lef]

# Name the physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Name special cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set port_driver BUFx2_ASAP7_75t_L

# Keep cells out of mapping and repair
# Fractional-drive cells crowd the pins, scan and gate cells are placed on purpose, and DFFHQx4 has no scan
# equivalent, so the flops must come out as DFFHQN to be swapped for SDFH later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
