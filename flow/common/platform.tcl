# ASAP7 platform setup

set platform_dir $::env(PLATFORM_DIR)
set platform_lib_dir $platform_dir/lib/NLDM

# The first Vt gives the flops, ties and clock buffers
set platform_vts {LVT RVT SLVT}
set platform_tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set platform_site asap7sc7p5t
set platform_tap_cell TAPCELL_ASAP7_75t_L
set platform_tie_high {TIEHIx1_ASAP7_75t_L H}
set platform_tie_low {TIELOx1_ASAP7_75t_L L}
set platform_buffer {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, and the *xp* cells are the platform's own bar
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc platform_file {path} {
  if {![file exists $path]} {
    error "platform file missing: $path"
  }
  return $path
}

proc vt_tag {vt} {
  return [string map {LVT L RVT R SLVT SL} $vt]
}

proc cell_lefs {} {
  set files {}
  foreach vt $::platform_vts {
    lappend files [platform_file $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef]
  }
  return $files
}

# List the Liberty files of one corner (ss, tt or ff)
proc corner_libs {corner} {
  set code [string toupper $corner]
  if {$code ni {SS TT FF}} {
    error "unknown corner $corner"
  }
  set files {}
  foreach vt $::platform_vts {
    foreach group {AO OA SIMPLE} {
      lappend files [platform_file $::platform_lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz]
    }
    lappend files [platform_file $::platform_lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz]
    lappend files [platform_file $::platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
  }
  return $files
}

proc flop_lib {corner} {
  set code [string toupper $corner]
  set vt [lindex $::platform_vts 0]
  return [platform_file $::platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
}

# Read Liberty for one corner, or define several corners in one session
proc read_corners {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libs $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [corner_libs [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

proc read_platform_lefs {} {
  read_lef [platform_file $::platform_tech_lef]
  foreach file [cell_lefs] {
    read_lef $file
  }
}

proc set_platform_dont_use {} {
  foreach pattern $::platform_dont_use {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}
