# Scan chain trace and netlist for the shift simulation

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# Follow one net through buffers and inverters to the next chain pin
# Returns {kind name inversions}, where kind is "flop" or "port".
proc next_link { net chain } {
  set frontier [list [list $net 0]]
  set found {}
  for { set depth 0 } { $depth < 12 && [llength $frontier] > 0 } { incr depth } {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry current inversions
      foreach bterm [$current getBTerms] {
        if { [$bterm getName] eq "scan_out\[$chain\]" } {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDFH* $master] && $pin eq "SI" } {
          lappend found [list flop $inst $inversions]
        } elseif { [string match BUF* $master] || [string match HB* $master] } {
          lappend next_frontier [list [[$inst findITerm Y] getNet] $inversions]
        } elseif { [string match INV* $master] } {
          lappend next_frontier [list [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
        }
      }
    }
    set frontier {}
    foreach entry $next_frontier {
      if { [lindex $entry 0] ne "NULL" } {
        lappend frontier $entry
      }
    }
  }
  if { [llength $found] != 1 } {
    error "chain $chain: [llength $found] next links from net [$net getName]"
  }
  return [lindex $found 0]
}

# Trace every chain from scan_in to scan_out
set report [open $out/chains.txt w]
for { set chain 0 } { $chain < 17 } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    error "chain $chain: scan_in is not connected"
  }
  set length 0
  set inversions 0
  while { 1 } {
    lassign [next_link $net $chain] kind item steps
    incr inversions $steps
    if { $kind eq "port" } {
      break
    }
    incr length
    incr inversions
    set net [[$item findITerm QN] getNet]
    if { $length > 5000 } {
      error "chain $chain: no end after 5000 flops"
    }
  }
  puts "scan_trace: chain $chain length $length inversions $inversions"
  puts $report "$chain $length [expr { $inversions % 2 }]"
}
close $report

# Netlist without physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist.v
puts "scan_trace: wrote $out/netlist.v"
