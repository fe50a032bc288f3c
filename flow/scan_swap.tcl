# ============================================================================
# scan_swap.tcl
# Swap every flop that has a scan twin
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The kit has no working scan replacement, so each flop is rebuilt as its
# twin under the same name. Until the chains are stitched, each scan input
# takes the flop's own output, which keeps it driven and adds no long wire.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells without a twin"
foreach line $kept {
  puts "scan swap: kept $line"
}

write_db $build/2_2_scan_swap.odb
