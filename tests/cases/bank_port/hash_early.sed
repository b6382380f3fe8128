# ============================================================================
# hash_early.sed  Hash pipeline loads one cycle early
# ============================================================================
# Applies to psprx_hash_pass.sv. The queue takes the read register in the
# cycle after the grant, before the wrapper has loaded it.
s/^\(    \.push       (stage_valid\[\)1\]),$/\1$test$plusargs("fault=hash_early") ? 0 : 1]),/
