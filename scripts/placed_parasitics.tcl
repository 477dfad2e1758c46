# Netlist and estimated parasitics of a placed level

# Read the settings
set odb $::env(PLACED_ODB)
set level $::env(PLACED_LEVEL)
set out $::env(PLACED_OUT)
if {![file exists $odb]} {
  puts "placed: FAIL $odb is missing"
  exit 1
}
file mkdir $out
puts "placed: $level from $odb"

# Read the slow cells, named as the platform's library lists name them, the
# payload macro and, at the top, the partitions' slow models
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $kit/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$release
  }
}
lappend libraries $kit/fakeregfile_32x46.lib
if {$level eq "tiq_top"} {
  lappend libraries $::env(VIEWS_DIR)/tiq_cluster_slow.lib $::env(VIEWS_DIR)/tiq_dispatch_slow.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    puts "placed: FAIL $library is missing"
    exit 1
  }
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb

# Read the level's constraints, so that clock nets take the clock wire. The
# clocks are propagated because the estimate leaves out ideal clock nets.
set ::SIGNOFF_MODE func
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Write the netlist without physical cells, then the estimate. They stand in
# for the final netlist and SPEF until the level is routed.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
estimate_parasitics -placement -spef_file $out/$level.spef
foreach file [list $out/$level.v $out/$level.spef] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "placed: FAIL $file was not written"
    exit 1
  }
}
puts "placed: wrote $out/$level.v and $out/$level.spef"
