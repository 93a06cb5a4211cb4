read_slang --top accumulator_file_frozen_indexed --top accumulator_file_current_indexed build/formal/tansy_accumulator_file_frozen.sv rtl/tansy_accumulator_file.sv rtl/tansy_accumulate_adder.sv rtl/tansy_clock_gate.sv formal/clock_gate_model.sv formal/accumulator_file_equivalence.sv
proc
async2sync
setattr -mod -unset top
flatten
opt_clean
write_rtlil build/formal/accumulator_file/pair.il

equiv_make accumulator_file_frozen_indexed accumulator_file_current_indexed equivalence
hierarchy -top equivalence
equiv_struct
equiv_simple -undef
equiv_induct -undef -seq 4
equiv_status -assert
