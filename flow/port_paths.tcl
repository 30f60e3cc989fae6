# ============================================================================
# port_paths.tcl : registers on port paths
# ============================================================================

# Registers that a data port reaches or that drive a data port, as the port
# budgets of the SDC count from the registers' mean clock arrival. The
# clock ports and the ports that case analysis holds in every mode
# (scan_en, test_mode) are left out. Returns {instance {group ...}}, the
# group being the port's name without its bit index.
proc port_path_registers {} {
  set block [ord::get_db_block]
  # The timing graph is built first: the fanin search crashes without it.
  report_worst_slack -max > /dev/null
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[.*$} $name {} group
    if {$group in {scan_en test_mode} || [llength [get_clocks -quiet $name]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      # An output with no driving cell (a port tied in the netlist) has no
      # fanin, and the fanin search crashes on it.
      set net [[$block findBTerm $name] getNet]
      set driven 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driven 1
          }
        }
      }
      if {!$driven} {
        continue
      }
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach inst $cells {
      if {[regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} {
        dict set found [get_full_name $inst] $group 1
      }
    }
  }
  return [dict map {inst groups} $found {dict keys $groups}]
}
