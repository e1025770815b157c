# Sequential equivalence of traj_unit against its earlier form
# (traj_unit_gold.sv), by induction over the matched registers, with the
# gated clocks made explicit (clk2fflogic). TRAJ_RTL names the side under
# test: make traj-equiv gives rtl/traj_unit.sv, make traj-equiv-selftest a
# copy whose underflow test looks for a high part of one, not zero.
yosys read_slang tests/cases/traj_unit_gold.sv $::env(TRAJ_RTL) rtl/traj_pending.sv \
    rtl/traj_product_tree.sv rtl/clk_gate.sv tests/cases/slgcp_model.v \
    --top traj_unit_gold --top traj_unit --ignore-assertions
yosys setattr -mod -unset top
yosys proc
yosys flatten
yosys opt_clean
yosys clk2fflogic
yosys opt_clean
yosys equiv_make traj_unit_gold traj_unit equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
yosys log TRAJ-EQUIV PASS
