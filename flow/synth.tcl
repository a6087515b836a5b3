yosys -import

set kit $::env(KIT_DIR)
set out $::env(OUT_DIR)

# views for mapping at the slow corner
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    lappend cell_libs {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
set seq_lib [lindex [glob $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
set macro_lib $kit/fakeram7_128x64.lib

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# kit cells and the sram stay black boxes
foreach lib [concat $cell_libs [list $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $::env(TOP) -G FIFO_DEPTH=$::env(FIFO_DEPTH) \
  --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# generic synthesis, flat. registers ahead of a memory read port stay where the rtl has them, since
# merging a read pointer into the port maps it again as an unnamed copy that the rtl check cannot pair.
synth -flatten -nordff -top $::env(TOP) -noabc -run :check
opt -purge

# register names follow the rtl
splitnets
yosys rename -wire t:*DFF*

# flip-flops map to the lvt cells with an inverted output, which all have scan twins
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# combinational logic, mapped for delay at the core period
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD)"
close $file
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(ABC_DELAY) {*}$liberty_args {*}$dont_use -constr $constr

setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
