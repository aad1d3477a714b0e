yosys -import

set level $::env(LEVEL)
source flow/settings/$level.tcl
source build/lib/dont_use.tcl

set out_dir build/$level/synth
if {[info exists ::env(SYNTH_DIR)]} {
    set out_dir $::env(SYNTH_DIR)
}
file mkdir $out_dir

# LIBRARIES
# Cells and SRAM macros are read as black boxes, so that read_slang finds the clock gate and the macros.
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set cell_libs [lsort [glob build/lib/SS/*.lib]]
set macro_libs {}
foreach macro $synth_macros {
    lappend macro_libs $kit_dir/lib/NLDM/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# READ
set slang_args [list --top $synth_top --ignore-assertions]
foreach {name value} $synth_parameters {
    lappend slang_args -G $name=$value
}
if {[info exists ::env(MISS_ENTRIES)] && $synth_top eq "remap_slice"} {
    lappend slang_args -G MISS_ENTRIES=$::env(MISS_ENTRIES)
}
foreach module $synth_black_boxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $synth_top

# A hardened block is placed from its own views, so its instances must not carry parameters.
foreach module $synth_black_boxes {
    set cells [tee -q -s result.string dump $synth_top/t:$module]
    foreach {line name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name $synth_top/t:$module
    }
}

# KEPT REGISTERS
# Single-bit flops of these instances are kept, or width reduction would merge equal copies into one.
if {[llength $synth_keep_registers] > 0} {
    yosys proc
    flatten
    foreach instance $synth_keep_registers {
        techmap -map +/techmap.v $synth_top/*$instance.* $synth_top/t:\$dff %i
        setattr -set keep 1 $synth_top/w:*$instance.* %ci1 $synth_top/t:\$_DFF_P_ %i
    }
}

# COARSE SYNTHESIS
synth -flatten -top $synth_top -run :fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
tee -o $out_dir/coarse_stat.txt stat -width

# FINE SYNTHESIS
# Carry chains use the Kogge-Stone lookahead, and the stock adder map is left out because it names HAxp5.
synth -top $synth_top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# REGISTER NAMES
# Flops are named after the register bits they hold, which the equivalence check matches on.
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

# FLOPS
set flop_lib [lsearch -inline $cell_libs *_SEQ_${synth_flop_flavour}_SS_*]
set dont_use_args {}
foreach cell $synth_dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
select -assert-none t:\$_*DFF* t:\$_*LATCH* t:\$_SR_*
opt -purge
setundef -zero

# LOGIC
set logic_libs {}
foreach flavour $synth_logic_flavours {
    foreach lib [lsearch -inline -all $cell_libs "*_${flavour}_SS_*"] {
        if {![string match *_SEQ_* $lib]} {
            lappend logic_libs -liberty $lib
        }
    }
}
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_abc_driver"
puts $handle "set_load $synth_abc_load"
close $handle
abc -D $synth_delay_target -constr $constraints {*}$logic_libs {*}$dont_use_args
opt_clean -purge

# TIES AND PASS-THROUGHS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
splitnets
opt_clean -purge

# CHECKS AND NETLIST
tee -o $out_dir/check.txt check -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/stat.txt stat -width {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
