# LIBRARIES WITH UNCONDITIONAL CLOCK-GATE ARCS
# The kit's clock gates pass CLK to GCLK only 'when (ENA) + (!ENA * SE)'. OpenSTA drops that arc
# once SE is held at 1 by case analysis, which in shift mode leaves every register behind a
# clock gate without a clock, so its hold paths go unseen. Sessions that time shift mode read
# run-time copies of the sequential libraries without that condition on the delay arcs; the
# gate's function is unchanged.
proc ungated_copy {file} {
  if {[file extension $file] ne ".lib"} {
    utl::error FLW 990 "clock gate arcs: cannot rewrite $file"
  }
  set dir $::env(OBJECTS_DIR)/lib
  file mkdir $dir
  set copy $dir/[file tail $file]
  set in [open $file]
  set out [open $copy.[pid].tmp w]
  set previous ""
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} && [string match "timing_type : combinational*" $previous]} {
      incr dropped
      continue
    }
    puts $out $line
    if {[string trim $line] ne ""} {
      set previous [string trim $line]
    }
  }
  close $in
  close $out
  if {!$dropped} {
    utl::error FLW 991 "clock gate arcs: no conditional arc found in $file"
  }
  file rename -force $copy.[pid].tmp $copy
  utl::info FLW 992 "clock gate arcs: $dropped conditions dropped in [file tail $file]"
  return $copy
}

proc read_corner_libs {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *_SEQ_* [file tail $file]]} {
        set file [ungated_copy $file]
      }
      read_liberty -corner $corner $file
    }
  }
}
