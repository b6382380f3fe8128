# ============================================================================
# double_grant.sed  Hash grant ignores the decrypt request
# ============================================================================
# Applies to psprx_buffer.sv. Both reads are then granted in one cycle.
s/^\(    assign bank_hash_grant\[b\]    = bank_hash_request\[b\] & ~bank_write_request\[b\] & \)~bank_decrypt_request\[b\];$/\1(~bank_decrypt_request[b] | $test$plusargs("fault=double_grant") != 0);/
