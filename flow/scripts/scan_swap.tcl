# =============================================================================
# scan_swap.tcl
# Every flop replaced by its scan twin
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN. Both keep QN, so the
# function is unchanged with SE low. The masters differ in their pin count,
# so each flop is rebuilt under its own name. SI stays open until the stitch.
set swapped 0
set left_over {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      lappend left_over "[$inst getName] ($master)"
      continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend left_over "[$inst getName] ($master)"
  }
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

if {[llength $left_over]} {
  error "scan_swap: [llength $left_over] storage cells have no scan twin, such as [lrange $left_over 0 4]"
}
puts "Scan swap: $swapped flops now scan flops"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Exceptions that named the old flops or their pins went with them, so the
# constraints are read again on the rebuilt netlist before they are saved.
read_sdc $::env(FLOW_SDC_FILE)
