# Nets in pieces after the ECO's routing, routed again
#
# The detailed router also rips up parts of nets that it was not asked to
# touch, and on run r27's base it left three clock trunk nets (non-default
# rule, no guides) in pieces: clk_pad_53 and a leaf buffer lost their wire to
# clk_tap_west_middle, while the router reported no violation. Each round
# extracts the layout, finds the nets whose pins the extracted wires do not
# join into one tree, and routes those nets again from their global route.
# The extraction reads a saved copy in a session of its own: run on the
# routed database itself, it reorders every wire and drops the router's
# minimum-area patches, which left 40,902 Metal2 area errors in the release
# build's first ECO.

# nets of a SPEF whose pins lie in more than one resistor tree
proc open_nets {spef} {
  set channel [open $spef]
  set names {}
  set opens {}
  set net ""
  set section ""
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      "\\*D_NET *" {
        set net [lindex $line 1]
        set section ""
        set pins {}
        array unset parent
      }
      "\\*CONN" { set section conn }
      "\\*CAP" { set section cap }
      "\\*RES" { set section res }
      "\\*END" {
        if {$net ne "" && [llength $pins] > 1} {
          set roots {}
          foreach pin $pins {
            set node $pin
            while {[info exists parent($node)] && $parent($node) ne $node} { set node $parent($node) }
            dict set roots $node 1
          }
          if {[dict size $roots] > 1} {
            if {[string match {\**} $net]} { set net [dict get $names $net] }
            lappend opens $net
          }
        }
        set net ""
        set section ""
      }
      "\\*NAME_MAP" { set section names }
      default {
        if {$section eq "names" && [string match {\**} $line]} {
          dict set names [lindex $line 0] [lindex $line 1]
        } elseif {$section eq "conn" && [regexp {^\*[IP] (\S+)} $line -> pin]} {
          lappend pins $pin
        } elseif {$section eq "res" && [llength $line] >= 4} {
          set a [lindex $line 1]
          set b [lindex $line 2]
          foreach node [list $a $b] {
            while {[info exists parent($node)] && $parent($node) ne $node} { set node $parent($node) }
            lappend found $node
          }
          set ra [lindex $found end-1]
          set rb [lindex $found end]
          set found {}
          if {$ra ne $rb} { set parent($ra) $rb }
          if {![info exists parent($rb)]} { set parent($rb) $rb }
        }
      }
    }
  }
  close $channel
  return $opens
}

proc copy_opens {out} {
  write_db $out/opens.odb
  set ::env(OPENS_ODB) $out/opens.odb
  set ::env(OPENS_SPEF) $out/parasitics/opens.spef
  exec openroad -no_splash -no_init -exit -threads 4 eco/extract_copy.tcl >& $out/reports/opens_extract.log
  return [open_nets $out/parasitics/opens.spef]
}

proc mend_opens {out {label eco}} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    set opens [copy_opens $out]
    puts "$label: [llength $opens] nets in pieces after routing [lrange $opens 0 9]"
    if {![llength $opens]} return
    set_global_routing_layers
    global_route -start_incremental
    foreach name $opens {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "$label: net $name of the extraction is not in the database" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    straighten_port_guides
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    detailed_route -output_drc $out/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set opens [copy_opens $out]
  if {[llength $opens]} { error "$label: [llength $opens] nets still in pieces after three rounds: [lrange $opens 0 9]" }
}
