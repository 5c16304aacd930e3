# OpenROAD set-up shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Kit views
# LVT is the main flavour and SLVT serves critical paths, so both are loaded.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_name fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $platform_dir/lib/NLDM/$macro_name.lib

# Liberty by corner
# The macro has a typical view only. It is read into both corners, and the
# SDCs derate it by 10%.
set vt_tags {LVT SLVT}
set lib_groups {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
  SIMPLE_%s_%s_nldm_211120.lib.gz
}
set corner_libs [dict create slow SS fast FF]
set liberty_files [dict create]
dict for {corner tag} $corner_libs {
  set files {}
  foreach vt $vt_tags {
    foreach group $lib_groups {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  lappend files $macro_lib
  dict set liberty_files $corner $files
}

source $platform_dir/liberty_suppressions.tcl
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $liberty_files {
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}

# Stage input
# A netlist is linked against the kit's LEFs, a database carries them.
set design_top winchcombe
if {[string match *.odb $::env(IN)]} {
  read_db $::env(IN)
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_verilog $::env(IN)
  link_design $design_top
}

# Wire parasitics for estimates
# The platform's averaged clock wire (51 ohm/um) is far above M5 (19 ohm/um),
# where the clock tree runs, so the clock takes M5 alone.
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, SDFH and ICG come only from the scan swap and the
# RTL clock gates, and the fractional drives congest the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use [get_lib_cells $dont_use_cells]

# Placement and routing kit cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set hold_buffer_cell BUFx2_ASAP7_75t_L
set fill_cells {}
foreach vt {L SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
