yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set memory_libs [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set out $::env(BUILD_DIR)

# kit cells and memories as black boxes
read_liberty -lib $cell_lib
foreach lib $memory_libs {
  read_liberty -lib $lib
}

# elaborate
set slang_args [list --top $::env(TOP) -D SYNTHESIS --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach parameter $::env(RTL_PARAMETERS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# generic synthesis
synth -top $::env(TOP) -flatten -run :fine
synth -top $::env(TOP) -run fine:check -noabc

# keep register names
splitnets
yosys rename -wire t:*DFF*

# map registers
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# map logic for delay at the core clock
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 10.0"
close $channel
abc -D $::env(CORE_PERIOD_PS) -liberty $cell_lib {*}$dont_use_args -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
setundef -zero
splitnets
opt_clean -purge

# one tie cell for each tied pin, placed beside it later
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

check -assert -mapped
set stat_args [list -liberty $cell_lib]
foreach lib $memory_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
tee -o $out/logic_cells.txt select -count t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
