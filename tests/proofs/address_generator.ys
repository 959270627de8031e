# Address generator against its mutated copy, register by register
# The two modules are read before this script, so that either copy can be given.
proc
memory_map
opt_clean
async2sync

# pair every register and output by name and prove each next value equal
equiv_make address_generator address_generator_mutant equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
