set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_LEVEL_DIR)

# library files of one corner, as the level's flow names them
proc corner_libraries { corner } {
  set files $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner])
  foreach library_file $files {
    if { ![string match $::env(PLATFORM_DIR)/lib/* $library_file] } {
      puts "handoff library, $corner: $library_file"
    }
  }
  return $files
}

proc read_corner { corner } {
  foreach library_file [corner_libraries $corner] {
    read_liberty $library_file
  }
}

proc read_corners { corners } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library_file [corner_libraries $corner] {
      read_liberty -corner $corner $library_file
    }
  }
}

proc view_written { file } {
  if { ![file exists $file] || [file size $file] == 0 } {
    utl::error FLW 990 "$file was not written"
  }
  puts "handoff view: $file, [file size $file] bytes"
}

# every macro and partition must be timed by its own library
proc check_block_libraries { } {
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq "" } {
        utl::error FLW 994 "no timing library for [$master getName]"
      }
    }
  }
}
