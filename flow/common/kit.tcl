# ASAP7 kit

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] extract.tcl]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read technology and cells unless a database brought them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Read the timing views of each corner
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set liberty_dir $platform/lib/NLDM
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                   SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
      read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_[format $group ${vt}_${corner}_nldm]
    }
  }
}

# Bar cells that the grid or scan cannot take
# DFFHQx4 has no scan twin, and the xp and x1p sizes crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN*}
