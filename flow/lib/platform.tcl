# ASAP7 files of both levels, used in place from the platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, in the order their Liberty is read
set vt_flavours {L R SL}

set part_macros {fakeram7_256x32}
set top_macros {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64}

proc cell_liberty {corner} {
  global lib_dir vt_flavours
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set corner_tag [string toupper $corner]
  set files {}
  foreach vt $vt_flavours {
    foreach {group date} $dates {
      set name asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib
      if {[file exists $lib_dir/$name.gz]} {
        lappend files $lib_dir/$name.gz
      } else {
        lappend files $lib_dir/$name
      }
    }
  }
  return $files
}

# The fakeram views have one typical corner only
proc macro_liberty {macros} {
  global lib_dir
  set files {}
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc tech_lef {} {
  global lef_dir
  return $lef_dir/asap7_tech_1x_201209.lef
}

proc cell_lefs {} {
  global lef_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc macro_lefs {macros} {
  global lef_dir
  set files {}
  foreach macro $macros {
    lappend files $lef_dir/$macro.lef
  }
  return $files
}

proc cell_gds {} {
  global platform_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  return $files
}

# Cells kept out of a level's netlist. DFFHQx4 has no scan twin, the scan
# flops come in only by the scan swap, and the HB delay cells would serve as
# port and repair buffers. The partition takes the small drives (xp33, xp5,
# xp67) of the inverting gates, the smallest cells of their functions, since
# its core is fixed: with them its cells fill 21,003 um2 at placement in
# place of 23,754, with no router DRC violation (run record "The
# partition's small cells"). The top keeps them out, as when its netlist was
# closed.
proc dont_use_cells {level} {
  set cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* HB*_ASAP7* SDF*}
  if {$level ne "pcf_part"} {
    lappend cells *xp*_ASAP7*
  }
  return $cells
}

# Fill cells of every flavour, since a gap takes the implant of its
# neighbours: decaps first, then plain fillers
proc fill_cells {} {
  global vt_flavours
  set cells {}
  foreach vt $vt_flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${name}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# Read a list of RTL files, skipping comments and options
proc read_file_list {path} {
  set files {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
      continue
    }
    if {[string match "+*" $line] || [string match "-*" $line]} {
      continue
    }
    lappend files $line
  }
  close $handle
  return $files
}
