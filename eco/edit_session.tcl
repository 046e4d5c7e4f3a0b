# Metal edit session

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
file mkdir [file dirname $::env(ECO_OUT)]

# Write the netlist before the edit, the failing case of the proof
write_verilog $::env(ECO_OUT).base.v

source $::env(ECO_EDIT)

# Write the edited database and its netlist
write_db $::env(ECO_OUT).odb
write_verilog $::env(ECO_OUT).v
puts "eco: wrote $::env(ECO_OUT).odb and $::env(ECO_OUT).v"
