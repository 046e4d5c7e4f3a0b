# Prototype ECO edit on the release 1.3 slice

set block [ord::get_db_block]

proc tie_net {block tie} {
    set inst [$block findInst $tie]
    if {$inst eq "NULL"} {
        error "edit: no cell $tie"
    }
    return [[$inst findITerm L] getNet]
}

# Move the D pin of each flop onto the net of another flop's tie cell
foreach {flop tie} {
    {u_searcher.u_bin_accum.square_im\[1\]$_DFF_P_} {u_searcher.u_bin_accum.square_re\[1\]$_DFF_P__7}
    {u_searcher.u_bin_accum.square_im\[31\]$_DFF_P_} {u_searcher.u_bin_accum.square_re\[31\]$_DFF_P__8}
    {u_searcher.post_state\[1\]$_DFF_P_} {u_searcher.u_bin_accum.square_im\[1\]$_DFF_P__5}
} {
    set pin [[$block findInst $flop] findITerm D]
    set net [tie_net $block $tie]
    puts "edit: $flop/D from [[$pin getNet] getName] to [$net getName]"
    $pin disconnect
    $pin connect $net
}
