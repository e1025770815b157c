# ============================================================================
# synth.tcl : flat Yosys synthesis of bobr_ce
# ============================================================================
yosys -import

set out_dir $::env(OUT_DIR)
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}

# ------------------------------------------------------------------ read
# Cells and macros come in as black boxes, so the RTL's clock muxes, clock
# gates and SRAM macros stay exactly as instantiated.
read_liberty -overwrite -setattr liberty_cell -lib $::env(SYNTH_LIB) $::env(SRAM_LIB_SLOW)

set slang_args [list -D SYNTHESIS --top $::env(TOP) --ignore-assertions]
foreach define $::env(RTL_DEFINES) {
    lappend slang_args -D $define
}
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# Registers named *_dup* duplicate another register on purpose, to split its
# fanout; keep stops Yosys from merging the equal flops again.
yosys proc
setattr -set keep 1 {w:*_dup*} {%ci1:+$dff[Q]} {t:$dff} %i

# Each ring macro's address copies equal the ring's pointers, and Yosys
# merged every pointer bit into one macro's copy, so that the increment and
# Gray code ran from that macro (runs/closure_round7.rst). The pointers are
# kept as well.
setattr -set keep 1 {w:write_ptr_q} {w:read_ptr_q} %u {%ci1:+$dff[Q]} {t:$dff} %i

# ------------------------------------------------------------------ generic
# Carry chains map to a Kogge-Stone lookahead: the default ripple takes
# about 15 ns for a 64-bit sum at the slow corner. The generic ABC pass of
# synth's fine step remaps much of a lookahead to a ripple again, and
# leaving that pass out for the whole design grew its logic by more than
# its free area holds. The fine step is therefore written out, and the
# generic pass runs on every cell but the trajectory unit's (its source
# files; techmap passes a cell's source on to the gates it makes), whose
# sums set the worst paths. Multipliers keep Yosys's default array
# mapping: radix-4 Booth trees left the interpolator 0.9 ns less slack in a
# unit run and 0.10 ns less once placed.
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(TOP) -run :fine {*}$extra_map
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast
select -set traj a:src=*traj_unit.sv* a:src=*traj_product_tree.sv* %u
abc @traj %n
opt -fast
synth -top $::env(TOP) -run check:
chformal -remove
delete t:\$print
opt -purge

# ------------------------------------------------------------------ map
# Flops take the name of the register they hold, which the constraints and
# the scan stage look up. Named here, before mapping, a register that resets
# to 1 keeps its name although its mapped flop holds the inverse.
yosys rename -wire -suffix _reg t:\$_DFF* t:\$_SDFF* t:\$_DFFSR* t:\$_ALDFF*

dfflibmap -liberty $::env(SYNTH_LIB) {*}$dont_use
opt
setundef -zero

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
# The trajectory unit's own cells are mapped in a pass of their own ahead
# of the rest. ABC recovers area on every path shorter than the worst one
# that it maps, and with the whole design in one pass it relaxed the
# unit's sums to ripple chains up to a deeper path elsewhere. Counted as
# the deepest register-to-register path in cells, the Doppler sum falls
# from 49 to 16 and the phase sum from 54 to 19, for 1.3% more logic
# without ABC's buffers (Closure of the Base Revision, Fifteenth Round,
# section 5).
select -set trajsum a:src=*traj_unit.sv* t:\$_*_ %i
abc -script $::env(ABC_SCRIPT) -liberty $::env(SYNTH_LIB) {*}$dont_use \
    -constr $out_dir/abc.constr @trajsum
abc -script $::env(ABC_SCRIPT) -liberty $::env(SYNTH_LIB) {*}$dont_use \
    -constr $out_dir/abc.constr -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)

# ------------------------------------------------------------------ check
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -liberty $::env(SYNTH_LIB) -liberty $::env(SRAM_LIB_SLOW)
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$::env(TOP).v
