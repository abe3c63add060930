# ==========================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Scan enable net
# --------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# The kit's scan flops have no Q output and no asynchronous reset, so any
# other register kind stops the swap.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {[regexp {^SDFH} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan equivalent"
  }
  set scan_master [$db findMaster SDFHx${drive}_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan swap: SDFHx${drive}_${flavor} is not loaded"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan swap: $swapped flip-flops now scan flip-flops"
