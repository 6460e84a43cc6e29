# Scan chains as the database has them, written from scan input to scan output with their
# length and inversions (each SDFH stage and each inverter on the way inverts)

# What drives a net behind buffers and inverters: {port NAME {} INVERTERS}, {cell INSTANCE PIN INVERTERS} or {none}
proc chain_source {net} {
  set inverters 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {} $inverters]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
      return [list cell $inst [[$driver getMTerm] getName] $inverters]
    }
    # Repair also puts clock-style inverters (CKINVDC) on scan paths, and they invert the chain too.
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      incr inverters
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none {} {} $inverters]
}

# clock port of a register, behind buffers and clock gates
proc chain_clock {inst} {
  while {1} {
    lassign [chain_source [[$inst findITerm CLK] getNet]] kind inst
    if {$kind ne "cell" || [$inst findITerm CLK] eq "NULL"} {
      return [expr {$kind eq "port" ? $inst : "none"}]
    }
  }
}

proc write_scan_chains {file_name chain_count} {
  set block [ord::get_db_block]
  set report [open $file_name w]
  puts $report "# chain clock scan_in scan_out length inversions, then the cells from scan_in to scan_out"
  for {set index 0} {$index < $chain_count} {incr index} {
    set output "scan_out\[$index\]"
    lassign [chain_source [[$block findBTerm $output] getNet]] kind source pin inversions
    set cells {}
    while {$kind eq "cell" && $pin eq "QN"} {
      set cells [linsert $cells 0 $source]
      incr inversions
      lassign [chain_source [[$source findITerm SI] getNet]] kind source pin more
      incr inversions $more
    }
    set clock [expr {[llength $cells] ? [chain_clock [lindex $cells 0]] : "none"}]
    puts $report "chain $index $clock $source $output [llength $cells] $inversions"
    foreach inst $cells {
      puts $report "  [$inst getName]"
    }
  }
  close $report
}
