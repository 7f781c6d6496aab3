# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]
read_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: scan_en drives nothing"
}

# Replace each DFFHQN by the SDFH of the same drive and threshold voltage
# The kit's scan_replace does not handle these cells, so the flop is rebuilt under its own
# name. SDFH has only QN like DFFHQN, so the function is unchanged. SI stays open until the
# chains are stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "replaced $replaced flops by scan flops"

# Stop on any storage cell left without scan
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "scan: [$inst getName] ($master_name) has no scan equivalent"
  }
}

# Hook the new cells to the supplies
global_connect

# Check the constraints without the endpoint check, since every SI pin is still open
read_constraints
if {![check_setup -no_clock -multiple_clock -loops -generated_clocks -no_input_delay \
        -no_output_delay -verbose]} {
  error "scan: check_setup failed"
}

write_stage 4_scan
