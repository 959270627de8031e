# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# Pick each flop's scan twin
# A flop master sky130_fd_sc_hd__NAME_N has its twin in sNAME_N; the
# enable flops (edfxtp) map to sedfxtp. A missing drive strength falls back to
# the twin's weakest one.
proc scan_twin {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)_(\d+)$} [$master getName] -> prefix base drive]} {
    return ""
  }
  foreach candidate [list ${prefix}s${base}_$drive ${prefix}s${base}_1] {
    set twin [[ord::get_db] findMaster $candidate]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  error "no scan flop for [$master getName]"
}

# Swap every flop
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    error "flop [$inst getName] has no scan twin"
  }
}
