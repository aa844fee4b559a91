# Three delay cells ahead of one SerDes port register's clock pin put it far from the mean arrival, so the clock check
# must fail on it.
set channel [open $build_dir/port_registers.txt]
set register [lindex [split [read $channel] \n] 0]
close $channel
set pin [[[ord::get_db_block] findInst $register] findITerm CLK]
for {set stage 0} {$stage < 3} {incr stage} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [sta::db_to_sta_pin $pin] -buffer_name late_clock \
    -net_name late_clock
}
