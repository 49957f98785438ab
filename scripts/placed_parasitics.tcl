# usage: router -exit scripts/placed_parasitics.tcl, with DATABASE, NETLIST, SPEF, PLATFORM_DIR and LIBS (the
# macros' Liberty) in the environment
# The netlist and the estimated parasitics of a placed level, for the flat scripts before the level is routed.
source [file join [file dirname [info script]] libraries.tcl]
read_cell_libraries $::env(PLATFORM_DIR) SS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)

# physical cells have no timing or power view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ENDCAP* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
