# Libraries, corners and layers shared by the flow's stages

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/zojila_sf"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set lefs [concat $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  [lmap sram $srams { string cat $sram_dir/lef/$sram.lef }]]

# Port budgets in the SDC need the corners before the constraints are read.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# The flow times scan_en and test_mode free, so that shift paths get hold
# repair too; the sign-off modes hold them by case analysis.
proc read_constraints {} {
  set ::flow_test_pins_free 1
  read_sdc flow/zojila_sf_func.sdc
}

# The platform's RC file sets every via at a tenth of the resistance in the
# kit's technology LEF, and the database keeps that value for extraction.
# The sign-off extraction takes the LEF's values (20 ohm a cut up to Via4),
# so the flow sets them back: with the platform's, the extracted layout of
# run r24 read 0.43 ns better setup than sign-off.
proc set_layers {} {
  source $::platform_dir/setRC.tcl
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc open_stage {odb} {
  read_db $odb
  read_constraints
  set_layers
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
}

# dont_use list of the platform, and the clock gate, which only the RTL instantiates
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock domain of a clock net
# Followed back through clock gates, buffers and inverters to the port; the
# caller keeps the results in ::clock_of.
proc clock_port {net} {
  if {[dict exists $::clock_of $net]} { return [dict get $::clock_of $net] }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  dict set ::clock_of $net $port
  return $port
}

# Cell mirroring, in a session of its own
# optimize_mirroring run after a stage's threaded repairs mirrored 23,941 or
# 23,942 cells from the same database, about half the time each (run r48),
# while alone in a fresh session it repeats. The stage writes its database,
# a child session mirrors that and lists the cells that it turned, and the
# stage turns the same cells. Turning a cell moves its origin, so each cell
# takes the child's location too.
proc mirror_cells {} {
  set scratch [file normalize $::build/mirroring]
  file mkdir $scratch
  write_db $scratch/before.odb
  set channel [open $scratch/mirror.tcl w]
  puts $channel [string map [list @BEFORE@ $scratch/before.odb @TURNED@ $scratch/turned.txt] {
    read_db {@BEFORE@}
    set before {}
    foreach inst [[ord::get_db_block] getInsts] { dict set before $inst [$inst getOrient] }
    optimize_mirroring
    set channel [open {@TURNED@} w]
    dict for {inst orient} $before {
      if {[$inst getOrient] ne $orient} { puts $channel [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]] }
    }
    close $channel
  }]
  close $channel
  exec [info nameofexecutable] -no_splash -no_init -exit -threads 1 -log $scratch/mirror.log $scratch/mirror.tcl > /dev/null
  set block [ord::get_db_block]
  set turned 0
  set channel [open $scratch/turned.txt]
  while {[gets $channel line] >= 0} {
    lassign $line name orient x y
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr turned
  }
  close $channel
  file delete $scratch/before.odb
  puts "mirroring: $turned cells turned"
}
