# Generated row hash against token_hash() of the package
yosys -import

set module rtl/tse_bank_hash.sv
if {[info exists ::env(BANK_HASH_RTL)] && $::env(BANK_HASH_RTL) ne ""} {
  set module $::env(BANK_HASH_RTL)
}
read_slang --top tse_bank_hash_reference --top tse_bank_hash rtl/tse_pkg.sv $module \
  tests/cases/tse_bank_hash_reference.sv

# A SAT miter on the two XOR structures as they are does not finish, since
# parity is hard for the solver. Each row bit is first rewritten to one XOR
# cell over its inputs, which leaves the solver little to prove.
yosys proc
opt
techmap
opt
extract_reduce -allow-off-chain
opt_clean
tee -o $::env(BUILD_DIR)/reports/hash_equiv_cells.txt stat

miter -equiv -flatten -make_assert tse_bank_hash_reference tse_bank_hash miter
hierarchy -top miter
opt -full
sat -verify -prove-asserts -show-inputs miter
