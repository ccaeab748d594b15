read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

# SCAN FLOPS

# scan_replace must run before the power grid exists, because it crashes on IHP once the grid is built.
scan_replace

set block [ord::get_db_block]
set flops {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_*gcp_* [$master getName]]} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    utl::error FLW 801 "[$inst getName] ([$master getName]) has no scan equivalent"
  }
  lappend flops [$inst getName]
}

# CHAIN ORDER

# Flops go in unit order and by name within a unit. Flops outside every unit close the last chain.
set ordered {}
foreach unit $::env(SCAN_UNITS) {
  set members [lsearch -all -inline -glob $flops $unit.*]
  lappend ordered {*}[lsort -dictionary $members]
  puts "Scan: $unit [llength $members] flops"
}
set others [lsearch -all -inline -not -regexp $flops "^([join $::env(SCAN_UNITS) |])\\."]
lappend ordered {*}[lsort -dictionary $others]
puts "Scan: outside units [llength $others] flops"

# STITCHING

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set count [llength $ordered]
set chains $::env(SCAN_CHAINS)

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

  foreach name [lrange $ordered $first $last] {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. Free the port from its tie and drive it from the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {[llength [$port_net getBTerms]] > 1} {
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $port_net
  } else {
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net

  puts "Scan: chain $chain has [expr {$last - $first + 1}] flops"
}

write_verilog $::env(SCAN_NETLIST)
