# GSU routed-database ECOs: check the routing rules around the touched nets with the router's own checker

source [file dirname [info script]]/load.tcl
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]

# Each box is checked on its own and the reports are joined; a box that cannot be checked stops the stage
set file [open $::env(ECO_CHECK_BOXES)]
set boxes [split [string trim [read $file]] "\n"]
close $file
set out [open $::env(ECO_CHECK_RPT) w]
set index 0
foreach box $boxes {
  incr index
  set part $::env(ECO_CHECK_RPT).$index
  file delete -force $part
  drt::check_drc -box $box -output_file $part
  if {[file exists $part]} {
    set file [open $part]
    puts -nonewline $out [read $file]
    close $file
    file delete $part
  }
}
close $out
puts "checked [llength $boxes] boxes around the touched nets, report in $::env(ECO_CHECK_RPT)"
