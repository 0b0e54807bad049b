# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set level $::env(LEVEL)
set out   build/$level

# ----------------------------------------------------------------------------
# Cells, macros and RTL
# ----------------------------------------------------------------------------
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Hardened partitions are instantiated as black boxes at the top.
set blackbox_args {}
foreach module $::env(BLACKBOXES) {
  lappend blackbox_args --blackboxed-module $module
}
read_slang --top $level --ignore-assertions {*}$blackbox_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# The black-box instances carry the partitions' local parameters, which a
# hardened block does not have, so they are dropped.
foreach module $::env(BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $level -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A synchronous reset that overrides the enable would be lost behind a gated
# clock, so those registers are first recast with the reset in the enable.
dfflegalize \
  -cell {$_DFF_P_}       01 \
  -cell {$_DFFE_PP_}     01 \
  -cell {$_SDFF_PP?_}    01 \
  -cell {$_SDFFCE_PP?P_} 01 \
  -cell {$_DFF_PN?_}     01
opt_merge
opt_clean

clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
splitnets
opt_clean
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}

dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt -purge

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

abc -D $::env(CLOCK_PERIOD_PS) -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
splitnets
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -q -o $out/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
