yosys -import

set top $::env(DESIGN)
set out $::env(OUT)
source $::env(TECH)

source flow/$top/setup.tcl

set slow_libs $tech(lib,SS,$tech(main_vt))
set seq_lib [lsearch -inline $slow_libs *_SEQ_*]
set dont_use {}
foreach cell [concat $tech(dont_use) $tech(hold_buffers)] {
    lappend dont_use -dont_use $cell
}

# cells and srams as black boxes
foreach lib [concat $slow_libs $tech(macro_libs)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach dir $::env(INCLUDES) {
    lappend slang_args -I $dir
}
foreach define $::env(DEFINES) {
    lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(FILES)
hierarchy -check -top $top

synth -flatten -top $top -run :fine
opt -purge
synth -top $top -run fine:check -noabc

# registers keep their rtl names
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

dfflibmap -liberty $seq_lib {*}$dont_use
opt

setundef -zero
set abc_libs {}
foreach lib $slow_libs {
    lappend abc_libs -liberty $lib
}
# abc load of four buffer inputs
set handle [open $out/abc.constr w]
puts $handle "set_driving_cell $tech(buffer)"
puts $handle "set_load 3.9"
close $handle

# abc maps for delay against the clock period in ps
abc -D $flow(period_ps) -constr $out/abc.constr {*}$abc_libs {*}$dont_use \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf $tech(buffer) A Y

check -assert -mapped
tee -o $out/1_synth.check.rpt check
set stat_libs $abc_libs
foreach lib $tech(macro_libs) {
    lappend stat_libs -liberty $lib
}
tee -o $out/1_synth.stat.rpt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
