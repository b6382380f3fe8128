# ============================================================================
# read_register.sed  Read register loads a cycle early
# ============================================================================
# Applies to psprx_sram_bank.sv. The register is loaded in the cycle of the
# access, from the macro output of the access before.
s/^\(    if (\)read_pending\() begin\)$/\1$test$plusargs("fault=read_register") ? ce \& ~we : read_pending\2/
