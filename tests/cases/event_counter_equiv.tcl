# Sequential equivalence of event_counter against its earlier form
# (event_counter_gold.sv). COUNTER_RTL names the side under test: make
# counter-equiv gives rtl/event_counter.sv, make counter-equiv-selftest a
# copy whose full flag is loaded one count late.
yosys read_slang tests/cases/event_counter_gold.sv $::env(COUNTER_RTL) rtl/clk_gate.sv \
    tests/cases/slgcp_model.v --top event_counter_gold --top event_counter
yosys setattr -mod -unset top
yosys proc
yosys flatten
yosys opt_clean
yosys clk2fflogic
yosys opt_clean

# Flag invariant, from reset
# The carry and full flags have no counterpart in the earlier form, so the
# induction below cannot close on its own. The RTL's assertion that they
# agree with the count is proven first, by temporal induction from the
# all-zero reset state, and only then assumed.
yosys sat -tempinduct -prove-asserts -set-init-zero -maxsteps 8 -verify event_counter
yosys chformal -assert2assume event_counter

# Equivalence over the matched registers
yosys equiv_make event_counter_gold event_counter equiv
yosys hierarchy -top equiv
yosys select -assert-min 1 t:\$assume
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4 -set-assumes
yosys equiv_status -assert
yosys log COUNTER-EQUIV PASS
