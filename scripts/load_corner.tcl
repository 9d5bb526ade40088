# Final layout at one corner and in one sign-off mode, for the clock checks

set odb $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
file mkdir $out
if {![file exists $odb]} { error "$odb does not exist" }

# views of the corner
# Each session loads one corner only, as sign-off does, so every slew and
# arrival read below belongs to that corner.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
    set capacitance_scale 1.12
  }
  fast {
    set cell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
    set capacitance_scale 0.88
  }
  default { error "corner $corner is neither slow nor fast" }
}

read_db $odb
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$sram_view.lib
}

# parasitics
# The full sign-off run leaves an extracted SPEF for each corner, which serves
# while it is newer than the layout. Otherwise the layout is extracted here
# with the kit's rules, scaled to the same end of their capacitance spread as
# sign-off, and the SPEF is kept for the next session.
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "extracted"}]
set signoff_spef $::env(CHECK_SIGNOFF_OUT)/parasitics/$cell_view.spef
set own_spef $out/parasitics/[file rootname [file tail $odb]]_$corner.spef
set spef ""
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  set parasitics_source "estimated from placement"
} elseif {$parasitics ne "extracted"} {
  error "CHECK_PARASITICS is $parasitics, neither extracted nor placement"
} elseif {[file exists $signoff_spef] && [file mtime $signoff_spef] >= [file mtime $odb]} {
  set spef $signoff_spef
  set parasitics_source "sign-off SPEF $signoff_spef"
} elseif {[file exists $own_spef] && [file mtime $own_spef] >= [file mtime $odb]} {
  set spef $own_spef
  set parasitics_source "extracted $own_spef"
} else {
  file mkdir [file dirname $own_spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
  write_spef $own_spef.part
  file rename -force $own_spef.part $own_spef
  set spef $own_spef
  set parasitics_source "extracted $own_spef"
}
puts "check: $corner $mode, parasitics $parasitics_source"

# The sign-off SPEF uses | as divider where a flat name holds a slash.
proc load_parasitics {} {
  if {$::spef eq ""} {
    estimate_parasitics -placement
    return
  }
  set channel [open $::spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $::spef
  sta::set_path_divider /
}

# layout change of a test case
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  puts "check: applying $::env(CHECK_PATCH)"
  source $::env(CHECK_PATCH)
}

# constraints of the mode
# Port budgets ask for clock arrivals, after which a new load is not seen
# until the parasitics are read again.
load_parasitics
set ::clock_tree_built 1
read_sdc flow/zojila_sf_$mode.sdc
load_parasitics

# drivers that the parasitics miss, wholly or in part
set unannotated {}
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string match " *" $line]} { dict set unannotated [string map {\\ {}} [string trim $line]] 1 }
  }
}

# A dangling output, such as a tree builder's dummy load, needs none.
proc lacks_parasitics {pin} {
  if {![dict exists $::unannotated [get_full_name $pin]]} { return 0 }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
  if {$net eq "NULL"} { return 0 }
  return [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}
