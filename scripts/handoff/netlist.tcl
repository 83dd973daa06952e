# Netlist of a level with its supply connections
#   DATABASE=final.odb OUT=LEVEL.v openroad -exit scripts/handoff/netlist.tcl
foreach name {DATABASE OUT} {
  if {![info exists ::env($name)]} {
    error "netlist: $name not set"
  }
}
read_db $::env(DATABASE)
write_verilog -include_pwr_gnd $::env(OUT)
