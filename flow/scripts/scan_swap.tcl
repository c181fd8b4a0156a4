# ---------------------------------------------------------------------------
# scan_swap.tcl : plain flip-flops replaced by scan flip-flops
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en drives no net"
}

# A DFFHQN and its SDFH twin share CLK, D and QN. The scan input stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# No plain flip-flop may stay out of the chains
set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* [[$inst getMaster] getName]]
      && ![string match ICG* [[$inst getMaster] getName]]} {
    puts "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "scan swap: $plain flip-flops cannot be scanned"
}
puts "scan swap: $swapped flip-flops replaced"

write_db $::env(FLOW_OUTPUT)
