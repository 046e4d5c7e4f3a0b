# Prototype ECO edit on the release 1.3 top

set block [ord::get_db_block]

# Swap the tie cells of the two reset synchronizers' scan muxes, both tied high. The muxes are
# dont_touch, which refuses a new connection (ODB-0370), so clear the flag for the edit only.
foreach {mux tie} {
    {u_reg_reset_sync.stage1$_DFF_PN0__scan_mux} {u_core_reset_sync.stage1$_DFF_PN0__49}
    {u_core_reset_sync.stage1$_DFF_PN0__scan_mux} {u_reg_reset_sync.stage1$_DFF_PN0__57}
} {
    set inst [$block findInst $mux]
    set pin [$inst findITerm A1]
    set net [[[$block findInst $tie] findITerm H] getNet]
    puts "edit: $mux/A1 from [[$pin getNet] getName] to [$net getName]"
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch $kept
}
