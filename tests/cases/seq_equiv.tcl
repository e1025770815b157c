# Sequential equivalence of seq against its earlier form (seq_gold.sv).
# SEQ_RTL names the side under test: make seq-equiv gives rtl/seq.sv, make
# seq-equiv-selftest a copy whose group flags ignore a load in a cycle that
# opens no slot.
yosys read_slang tests/cases/seq_gold.sv $::env(SEQ_RTL) --top seq_gold --top seq
yosys setattr -mod -unset top
yosys proc
yosys flatten
yosys opt_clean
yosys clk2fflogic
yosys opt_clean

# Flag invariant, from reset
# The group flags at bits 10 and 30 have no counterpart in the earlier
# form, so the induction below cannot close on its own. The RTL's
# assertions that every flag agrees with next_time are proven first, by
# temporal induction from the all-zero reset state, and only then assumed.
yosys sat -tempinduct -prove-asserts -set-init-zero -maxsteps 8 -verify seq
yosys chformal -assert2assume seq

# Equivalence over the matched registers
# The earlier form's next_low_ones is the flag at bit 20 under another
# name. Pairing the two by hand adds it to the compared registers.
yosys equiv_make seq_gold seq equiv
yosys hierarchy -top equiv
yosys select -assert-count 3 t:\$assume
yosys cd equiv
yosys equiv_add next_low_ones_gold next_ones_gate\[2\]
yosys cd
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4 -set-assumes
yosys equiv_status -assert
yosys log SEQ-EQUIV PASS
