# Yosys: RTL to an ASAP7 netlist at the slow corner
yosys -import

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set level $::env(LEVEL)
set out $::env(OUT)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl

# cells and macros as black boxes
set libs [cell_libs ss]
foreach macro $memory_macros { lappend libs [macro_lib $macro] }
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$root/rtl"}]
set sources [lsort [glob $rtl_dir/*.v]]
# Register arrays stay registers under their RTL names, since no array is
# meant as a memory and the inferred ones came back from memory_map renamed.
set slang_args [list --top $level --keep-hierarchy --ignore-assertions --no-implicit-memories]
foreach block $hard_blocks { lappend slang_args --blackboxed-module $block }
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $level

# Generic synthesis, flat. State machines keep their RTL encoding, because
# one-hot recoding left registers that match the RTL's only in reachable
# states, and the rtl check pairs registers one to one.
synth -top $level -flatten -noabc -nofsm
opt -purge

# Flops whose enable feeds at least this many bits get an ICG in place of the
# recirculating mux. The test pin is tied low here and moved to scan_en in the
# scan stage.
if {$clock_gate_min_bits > 0} {
    clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_bits
}

# flops keep their RTL names, for equivalence
splitnets
yosys rename -wire t:*DFF*

set seq_lib [lsearch -inline [cell_libs ss] *SEQ_LVT_SS*]
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# mapping for delay at the clock period
setundef -zero
set liberty_args {}
foreach lib [cell_libs ss] { lappend liberty_args -liberty $lib }
abc -D $clock_period_ps -script $flow_dir/abc.script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Hardened blocks keep no parameter, which the netlist reader refuses.
foreach block $hard_blocks {
    foreach parameter $hard_block_parameters { setparam -unset $parameter t:$block }
}

# reports and netlist
tee -o $out/reports/synth_check.rpt check -mapped
tee -o $out/reports/synth_stat.rpt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
