# Net helpers shared by scan stitching and reordering

proc cpr_net_of {block iterm base} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${base}_scan"]
    $iterm connect $net
  }
  return $net
}

# Input side of a scan_in port, past its port buffer if there is one
proc cpr_scan_input_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} { return [cpr_net_of $block $out [[$iterm getInst] getName]] }
      }
    }
  }
  return $net
}

# Drive a scan_out port from a chain's last QN; its old tie cell goes
proc cpr_drive_scan_output {block port source_net} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set target $bterm
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        # a port buffer: feed it from the chain instead
        set input [$inst findITerm A]
        set net [$input getNet]
        set target $input
        break
      }
    }
  }
  $target connect $source_net
  if {$net eq "NULL"} { return }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 \
        && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
