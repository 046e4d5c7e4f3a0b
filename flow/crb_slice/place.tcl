# Slice placement additions

# Stitch the chains by where the flops landed
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# Drive each scan output through a buffer of its own. A chain can end on a flop whose output also
# feeds logic, and the sign-off wants a buffer between every switching port and the logic.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain_count $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm scan_out\[$chain\]]
    set chain_end [$port getNet]
    set port_net [odb::dbNet_create $block scan_out_${chain}_port]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_buffer]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm Y] connect $port_net
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
}
global_connect
puts "Buffered $chain_count scan outputs"

# Place the spare groups: a 4 by 4 grid, then beside the configuration registers, the searcher's
# position state and the two context collars
set spare_grid {4 4}
set spare_reach 0
set spare_halo 2.0
set spare_targets {{u_cfg.*} {u_searcher.g_position*} {u_ctx_nco.*} {u_ctx_track.*}}
set spare_cover {}
set spare_cover_patterns {}
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl

# Report the stitched placement
source $::env(PROJECT_ROOT)/flow/common/placed_reports.tcl
