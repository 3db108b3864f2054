# ============================================================================
# prep_unit.ys : a unit for the proofs, clock gates as enables
# ============================================================================

# Flatten, with the lanes' product arrays as flip-flops
proc
flatten
memory
opt_clean

# Clock gates become enables
formalff -declockgate
techmap -map latch_to_wire.v t:$dlatch
opt_clean
select -assert-none t:$dlatch
select -assert-none t:$and a:src=*formal_models.sv* %i

# The units' own assertions are left to simulation
chformal -remove a:src=*rtl/*
delete t:$print
opt_clean
