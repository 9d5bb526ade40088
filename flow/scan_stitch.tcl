# Scan chains stitched by location: eight on clk, one on ring_clk

set block [ord::get_db_block]

# clock domain of each scan flop
set clock_of {}
set domain_flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $port]} { error "scan: [$inst getName] is clocked from '$port'" }
  dict lappend domain_flops $port $inst
}

# order by location
# Horizontal stripes, walked east and west in turn. The direction turns only
# on a stripe that holds flops, so a chain passes a macro row at the row's end,
# through the west or east gap, and never across the macros.
set stripe [expr {40 * [$block getDbUnitsPerMicron]}]
proc snake_order {flops} {
  set bands {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend bands [expr {$y / $::stripe}] [list $x $inst]
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {!$eastward} { set row [lreverse $row] }
    foreach item $row { lappend order [lindex $item 1] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that the chain adds no load of its own on the first stage and no
# chain ends on it.
proc keep_synchronizers_whole {order} {
  set second_of {}
  foreach inst $order {
    if {![string match {*_sync.stage1_q*} [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        dict set second_of $inst [$iterm getInst]
      }
    }
    if {![dict exists $second_of $inst]} { error "scan: no second stage behind [$inst getName]" }
  }
  set seconds [dict values $second_of]
  set result {}
  foreach inst $order {
    if {$inst in $seconds} continue
    lappend result $inst
    if {[dict exists $second_of $inst]} { lappend result [dict get $second_of $inst] }
  }
  return $result
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

proc stitch {chain flops} {
  set scan_in [$::block findBTerm "scan_in\[$chain\]"]
  set scan_out [$::block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $net
    set net [output_net $inst]
  }

  # The RTL ties scan_out low; its tie cell goes and the port takes the last Q.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
  }
  puts "scan: chain $chain holds [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

set clk_order [keep_synchronizers_whole [snake_order [dict get $domain_flops clk]]]
set chains 8
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $clk_order] / $chains - 1}]
  if {[string match {*_sync.stage1_q*} [[lindex $clk_order $end] getName]]} { incr end }
  stitch $chain [lrange $clk_order $start $end]
  set start [expr {$end + 1}]
}
stitch 8 [keep_synchronizers_whole [snake_order [dict get $domain_flops ring_clk]]]
