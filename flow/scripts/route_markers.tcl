# Spacing markers of the detailed router's rule check, in given boxes of a routed database, for
# the ECO route's repair rounds. Every net is read as routed metal here, held or not.
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_CHECK_REPORT) w]
set file [open $::env(ECO_CHECK_BOXES)]
set count 0
while {[gets $file line] >= 0} {
  set report $::env(ECO_CHECK_REPORT).$count
  drt::check_drc -box $line -output_file $report
  if {[file exists $report]} {
    set input [open $report]
    puts -nonewline $out [read $input]
    close $input
  }
  incr count
}
close $file
close $out
utl::info FLW 1028 "eco route: rule check of $count boxes"
