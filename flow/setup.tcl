set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set design $::env(DESIGN)
source [file join $flow_dir settings $design.tcl]
# Clock tree, routing and ECO settings are kept apart, so that changing them leaves the placement.
if {[file exists [file join $flow_dir settings $design.routing.tcl]]} {
  source [file join $flow_dir settings $design.routing.tcl]
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# RUN FOLDERS
set build_dir [file join $repo_dir build]
set results [file normalize [env_or RESULTS [file join $build_dir $design layout]]]
file mkdir $results
set platform_dir [env_or PLATFORM_DIR [file join $::env(FLOW_HOME) platforms $platform]]
set_thread_count [env_or THREADS 4]

# PARTITION VIEWS
# A hardened block is read from its own run. Until it is routed, its placed abstract serves.
set partition_lefs {}
set partition_libs {}
foreach partition $partitions {
  set name [string toupper $partition]
  set view [file join $build_dir $partition layout $partition]
  lappend partition_lefs [file normalize [env_or ${name}_LEF $view.lef]]
  lappend partition_libs [file normalize [env_or ${name}_LIB $view.lib]]
}

# LIBERTY
# The settings name the slow views. A stage that repairs hold loads the fast views too, one
# corner each, with CORNERS set to "slow fast".
set corner_names [env_or CORNERS slow]
set corner_tags {slow SS fast FF typical TT}

proc corner_file {file corner} {
  string map [list _SS_ _[dict get $::corner_tags $corner]_] $file
}

if {![info exists skip_liberty]} {
  if {[llength $corner_names] > 1} {
    define_corners {*}$corner_names
  }
  foreach corner $corner_names {
    set option [expr {[llength $corner_names] > 1 ? [list -corner $corner] : {}}]
    foreach lib $liberty_files {
      read_liberty {*}$option [file join $platform_dir [corner_file $lib $corner]]
    }
    foreach lib $macro_libs {
      read_liberty {*}$option [file join $platform_dir $lib]
    }
    foreach lib $partition_libs {
      set view [string map [list .lib _$corner.lib] $lib]
      if {[file exists $view]} {
        read_liberty {*}$option $view
      } elseif {[file exists $lib]} {
        read_liberty {*}$option $lib
      } else {
        puts "WARNING: no timing view $lib, paths through the partition are not timed"
      }
    }
  }
}

# TOOL HOOKS
# Steps that only the router of tools/ has are kept there, one file a hook, and sourced by name.
proc hook {name} {
  set folder [env_or LAYOUT_HOOKS ""]
  if {$folder ne "" && [file exists [file join $folder $name.tcl]]} {
    uplevel #0 [list source [file join $folder $name.tcl]]
  }
}

# HOLD OPTIONS
set hold_options {}
hook hold

proc read_lefs {} {
  global platform_dir tech_lef cell_lefs macro_lefs partition_lefs
  read_lef [file join $platform_dir $tech_lef]
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef [file join $platform_dir $lef]
  }
  foreach lef $partition_lefs {
    read_lef $lef
  }
}

proc read_stage {stage} {
  global results
  read_db [file join $results $stage.odb]
}

proc write_stage {stage} {
  global results
  write_db [file join $results $stage.odb]
  write_def [file join $results $stage.def]
}

# SCAN TWINS
proc scan_twin {master} {
  set name [$master getName]
  set base [lindex [split $name _] 0]
  if {![dict exists $::scan_swap $base]} {
    return ""
  }
  set twin [dict get $::scan_swap $base][string range $name [string length $base] end]
  return [[ord::get_db] findMaster $twin]
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# HOLD REPAIR
# The settings may free delay cells for hold alone, so setup and slew repair never pick them.
proc repair_hold {margin} {
  global hold_cells hold_options
  if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $margin {*}$hold_options
  if {[llength $hold_cells]} {
    set_dont_use $hold_cells
  }
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}
