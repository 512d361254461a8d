# Synthesis

yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Slow-corner Liberty in the order of preference; LVT is named first, so flops come from it
set liberty {}
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
    lappend liberty $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
  lappend liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib]

# Bar the platform's weak cells, scan flops and clock gates, and DFFHQx4, which has no scan twin
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# Read cells and macros as black boxes
foreach file [concat $liberty $macro_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Read the RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module [split [string trim [expr {[info exists ::env(BLACKBOX)] ? $::env(BLACKBOX) : ""}]]] {
  if {$module ne ""} { lappend slang_args --blackboxed-module $module }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep the named modules whole, so that equal registers in their copies are not merged into one flop.
# The reader names each copy of a module apart, as NAME$PATH.
foreach module [split [string trim [expr {[info exists ::env(KEEP_MODULES)] ? $::env(KEEP_MODULES) : ""}]]] {
  if {$module ne ""} { setattr -mod -set keep_hierarchy 1 "$module\$*" }
}

# Elaborate, flatten and map to generic gates without the stock adder map, which is slow at this clock
synth -top $design -flatten -noabc
opt -purge

# Name every flop after its register so that equivalence and scan can find it
splitnets
yosys rename -wire t:*DFF*

# Map flops, then the rest by ABC against the clock period
dfflibmap -liberty $flop_liberty {*}$dont_use
opt
setundef -zero
set abc_liberty {}
foreach file $liberty { lappend abc_liberty -liberty $file }
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_liberty {*}$dont_use -constr $out/abc.constr -D $::env(PERIOD_PS)
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check and count
tee -o $out/synth_check.txt check -assert -mapped
set stat_liberty $abc_liberty
foreach file $macro_liberty { lappend stat_liberty -liberty $file }
tee -o $out/synth_stat.txt stat {*}$stat_liberty

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Drop parameters from black-box instances, which the netlist readers downstream do not take
set channel [open $out/synth.v]
set text [read $channel]
close $channel
foreach module [split [string trim [expr {[info exists ::env(BLACKBOX)] ? $::env(BLACKBOX) : ""}]]] {
  if {$module ne ""} { regsub -all "\n  $module #\\(\n.*?\n  \\) " $text "\n  $module " text }
}
set channel [open $out/synth.v w]
puts -nonewline $channel $text
close $channel
