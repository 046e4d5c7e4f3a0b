# Metal-only ECO: database from the spliced DEF

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
puts "ECO database: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Set dont_touch again where the edited base had it
set channel [open $::env(ECO_KEEP)]
set kept 0
foreach line [split [string trim [read $channel]] \n] {
    regexp {^(\S+) (.*)$} $line -> kind name
    set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "ECO database: no $kind $name"
    }
    $object setDoNotTouch 1
    incr kept
}
close $channel
puts "ECO database: dont_touch set on $kept cells and nets"
write_db $::env(ECO_DB)
