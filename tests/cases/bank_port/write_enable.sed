# ============================================================================
# write_enable.sed  Macro we not decoded by bank
# ============================================================================
# Applies to psprx_buffer.sv.
s/^\(      \.we    (\)bank_write_grant\[b\]),$/\1$test$plusargs("fault=write_enable") ? wr_valid : bank_write_grant[b]),/
