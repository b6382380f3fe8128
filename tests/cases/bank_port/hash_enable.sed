# ============================================================================
# hash_enable.sed  Macro ce misses the hash grant
# ============================================================================
# Applies to psprx_buffer.sv.
s/^\(      \.ce    (bank_write_grant\[b\] | bank_decrypt_grant\[b\] | \)bank_hash_grant\[b\]),$/\1bank_hash_grant[b] \& !$test$plusargs("fault=hash_enable")),/
