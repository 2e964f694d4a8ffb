# ============================================================================
# scan.tcl : swap plain flops for scan flops
# ============================================================================
source flow/common/session.tcl
source flow/tpe_slice/config.tcl
set_thread_count $thread_count

open_stage power

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
  error "port $scan_enable_port drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each DFFHQNx<n> becomes the SDFHx<n> of its own flavor, with the same
# clock, data and output. SI reads the flop's own QN until the chains are
# stitched after global placement, so that no input floats meanwhile.
set swapped  0
set kept     {}
set plain    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    if {[$master isCore] && [$master isSequential] && ![regexp {^(ICG|SDF)} $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]

  set excluded 0
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "no scan twin for $name ($master_name)"
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    set loop_net [odb::dbNet_create $block "${name}_scan_loop"]
    [$inst findITerm QN] connect $loop_net
    dict set nets QN $loop_net
  }

  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}

global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] kept unscanned"
foreach name $kept {
  puts "  unscanned $name"
}
if {[llength $plain] > 0} {
  error "[llength $plain] registers with no scan twin, such as [join [lrange $plain 0 4] {, }]"
}

save_stage scan
