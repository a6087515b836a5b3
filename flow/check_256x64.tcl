read_db $::env(CHECKPOINT_FILE)

set found {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match *256x64* [$master getName]]} {
      lappend found [$master getName]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *256x64* [$inst getName]]} {
    lappend found [$inst getName]
  }
}

if {[llength $found]} {
  error "$::env(CHECKPOINT_FILE) holds [lsort -unique $found]"
}
puts "$::env(CHECKPOINT_FILE): no 256x64 view"
