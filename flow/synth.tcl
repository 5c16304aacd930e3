# Yosys synthesis of winchcombe at the slow corner
yosys -import

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set design_top winchcombe
set out_netlist $::env(OUT)
set report_dir [file dirname $out_netlist]/reports
file mkdir $report_dir

# Slow-corner Liberty
# LVT is named first, so the flops come from it. SLVT is offered to the
# mapper for critical paths only.
set lvt_libs {}
set slvt_libs {}
foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
               OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
               SEQ_%s_SS_nldm_220123.lib} {
  lappend lvt_libs $lib_dir/asap7sc7p5t_[format $group LVT]
  lappend slvt_libs $lib_dir/asap7sc7p5t_[format $group SLVT]
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $lib_dir/fakeregfile_128x64.lib

# Cells kept out of mapping
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and the scan stage
# swaps it for SDFH of the same drive.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# Kit cells and the SRAM as black boxes
foreach lib [concat $lvt_libs $slvt_libs [list $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set rtl_files [lsort [glob rtl/*.sv]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
read_slang -j $threads -D SYNTHESIS --ignore-assertions --keep-hierarchy \
  --top $design_top -G ENGINE_LANES=$::env(ENGINE_LANES) {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Arrays as registers
# Each array becomes one register per word here, named after the word
# (work_sample_q[24]), which is how the equivalence checks name them. Left to
# synth, the memory passes first merged a whole array into one wide word, and
# its flops lost their element names.
yosys proc
yosys memory_collect
yosys memory_map

# Generic synthesis, hierarchy kept
# Booth multipliers and Kogge-Stone carries replace the ripple forms. The
# kit's full-adder cells are not mapped, as they made multipliers slow at SS.
# State registers keep their RTL encoding. FSM extraction recoded pipeline
# registers such as the engine's weight into one-hot flops, which the RTL
# equivalence check could not match.
synth -top $design_top -run :fine -booth -nofsm
synth -top $design_top -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Register names
# Registers keep the name of the signal that they drive, which the
# equivalence check and the scan lists rely on.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# Synchronizer flops
# The scan stage leaves these out, so they are marked before flattening.
setattr -set synchronizer 1 sync_2ff*/t:*DFF* reset_sync*/t:*DFF*

# Flops and logic
dfflibmap -liberty $flop_lib {*}$dont_use
opt

set constraints $report_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set abc_libs {}
foreach lib [concat $lvt_libs $slvt_libs] {
  lappend abc_libs -liberty $lib
}
# abc maps for 600 ps rather than the 943 ps period. At the period it lets
# every path with slack grow toward 943 ps, and placement, wires and scan
# setup then missed by 164 ps; at 600 ps the placed miss was 27 ps.
abc -D $::env(ABC_DELAY_PS) -constr $constraints {*}$abc_libs {*}$dont_use
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Cells per unit
set stat_libs {}
foreach lib [concat $lvt_libs $slvt_libs [list $macro_lib]] {
  lappend stat_libs -liberty $lib
}
tee -q -o $report_dir/synth_hierarchy.txt stat -top $design_top {*}$stat_libs

# Modules come out of the front end one per instance (lane$top.g_lane[0].u_lane),
# so cells are summed by the name ahead of the dollar sign.
set unit_cells [dict create]
set unit_instances [dict create]
set total 0
set slvt 0
foreach path [tee -q -s result.string select -list t:*_ASAP7_75t_* t:fakeregfile_128x64] {
  set module [string range $path 0 [expr {[string first / $path] - 1}]]
  set unit [lindex [split $module $] 0]
  dict incr unit_cells $unit
  incr total
}
foreach path [tee -q -s result.string select -list t:*_ASAP7_75t_SL] {
  incr slvt
}
foreach module [tee -q -s result.string select -list-mod =*] {
  if {[string match {*_ASAP7_75t_*} $module] || $module eq "fakeregfile_128x64"} continue
  dict incr unit_instances [lindex [split $module $] 0]
}
set file [open $report_dir/synth_units.txt w]
puts $file [format "%-16s %9s %9s" unit instances cells]
dict for {unit cells} [lsort -stride 2 -index 0 $unit_cells] {
  puts $file [format "%-16s %9d %9d" $unit [dict get $unit_instances $unit] $cells]
}
puts $file [format "%-16s %9s %9d" total "" $total]
puts $file [format "SLVT share %.1f%% (%d cells)" [expr {100.0 * $slvt / $total}] $slvt]
close $file

# The specification allows SLVT on at most 32% of the cells.
if {$slvt > 0.32 * $total} {
  error "SLVT share [format %.1f [expr {100.0 * $slvt / $total}]]% is over 32%"
}

# Flat netlist
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
tee -q -o $report_dir/synchronizers.txt select -list a:synchronizer
write_verilog -noattr -noexpr -nohex -nodec $out_netlist
