# Metal-only ECO: database from the spliced DEF

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
puts "ECO database: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
write_db $::env(ECO_DB)
