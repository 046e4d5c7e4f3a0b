# Metal-only ECO: rule check of a routed DEF

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_CHECK_DEF)
drt::check_drc -output_file $::env(ECO_CHECK_REPORT)
