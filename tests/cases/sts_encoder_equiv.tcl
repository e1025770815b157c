# Sequential equivalence of sts_encoder against its earlier form
# (sts_encoder_gold.sv), by induction over the matched registers, with the
# gated clocks made explicit (clk2fflogic). STS_RTL names the side under
# test: make sts-equiv gives rtl/sts_encoder.sv, make sts-equiv-selftest a
# copy whose next header index leaves out the packet that leaves.
yosys read_slang tests/cases/sts_encoder_gold.sv $::env(STS_RTL) rtl/clk_gate.sv \
    tests/cases/slgcp_model.v --top sts_encoder_gold --top sts_encoder
yosys setattr -mod -unset top
yosys proc
yosys flatten
yosys opt_clean
yosys clk2fflogic
yosys opt_clean
yosys equiv_make sts_encoder_gold sts_encoder equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
yosys equiv_status -assert
yosys log STS-EQUIV PASS
