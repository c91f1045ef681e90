# ----------------------------------------------------------------------------
# synth.tcl    Flat synthesis with Yosys
# ----------------------------------------------------------------------------

yosys -import

set top      $::env(DESIGN_TOP)
set out      $::env(OUT)
set library  $::env(LIB_SLOW)
set sram_lib $::env(SRAM_LIB)
set period   $::env(CLOCK_PERIOD_PS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells and the SRAM that the RTL instantiates stay black boxes
read_liberty -lib -overwrite $library
read_liberty -lib -overwrite $sram_lib

read_slang --top $top {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# ABC maps once at the end for delay, since the default fine-grained pass
# gave slow carry chains on sky130hd at this size
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v

chformal -remove
opt -purge

# Register names follow the RTL, which equivalence and scan stitching rely on
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {*lpflow* *probe* *edfxtp* *edfxbp* *dlygate* *dlymetal* *clkdlybuf*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $library {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraints "set_load 5.0"
close $constraints

abc -script $::env(FLOW_SCRIPTS)/abc.script -liberty $library {*}$dont_use_args \
  -constr $out/abc.constr -D $period

setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/synth_stat.rpt stat -liberty $library -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
