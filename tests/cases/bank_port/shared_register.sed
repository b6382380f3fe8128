# ============================================================================
# shared_register.sed  Hash pass loads the decrypt pass's word
# ============================================================================
# Applies to psprx_buffer.sv. The hash pass takes a decrypt grant on the bank
# that it asks for as its own, so both passes load that bank's read register.
s/^\(  assign hash_read_grant    = \)|bank_hash_grant;$/\1|(bank_hash_grant | ($test$plusargs("fault=shared_register") ? bank_hash_request \& bank_decrypt_grant : 4'd0));/
