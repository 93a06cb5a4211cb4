read_slang --top solver_frozen_decoded --top solver_current build/formal/tansy_solver_frozen.sv rtl/tansy_solver.sv rtl/tansy_solver_divider.sv rtl/tansy_solver_multiplier.sv rtl/tansy_solver_scaler.sv rtl/tansy_accumulate_adder.sv rtl/tansy_clock_gate.sv formal/clock_gate_model.sv formal/solver_read_equivalence.sv
proc
async2sync
setattr -mod -unset top
flatten
opt_clean
write_rtlil build/formal/solver_read/pair.il

equiv_make solver_frozen_decoded solver_current equivalence
hierarchy -top equivalence
equiv_struct
equiv_simple -undef
equiv_induct -undef -seq 4
equiv_status -assert
