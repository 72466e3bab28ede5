source eco/layout/session.tcl
source grade/layout/config.tcl
read_db $grade(start)

# cells, places and nets of the 1.1 layout
set file [open $build/start.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $file [list cell [$inst getName] {*}[cell_record $inst]]
}
foreach net [signal_nets] {
    puts $file [list net [$net getName] [wire_signature $net] {*}[net_pins $net]]
}
close $file
