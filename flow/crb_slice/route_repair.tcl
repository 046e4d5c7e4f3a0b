# Slice detailed route repair

# Route again the nets that the router left with violations, from scratch. A register file's signal
# pin lies 24 nm from the end of the macro's own M4 supply rail, and on one run the router's wire into
# rdata_out[32] of u_bin_mem crossed that rail end in every round. Taken up and routed alone, such a
# net finds another way in.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set nets {}
if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        foreach word [regexp -all -inline {net:\S+} $line] {
            set name [string range $word 4 end]
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $name] < 0} {
                lappend nets $name
            }
        }
    }
    close $channel
}
if {[llength $nets] == 0} {
    puts "Route repair: no net left with a violation"
    return
}
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Route repair: routing [llength $nets] nets again: [join $nets {, }]"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -droute_end_iter 30 -verbose 1
