# ============================================================================
# decrypt_refused.sed  Refused decrypt read goes ahead
# ============================================================================
# Applies to psprx_buffer.sv. A decrypt read that loses the port to the
# header's write still advances and loads the read register.
s/^\(  assign decrypt_read_grant = \)|bank_decrypt_grant;$/\1|(bank_decrypt_grant | ($test$plusargs("fault=decrypt_refused") ? bank_decrypt_request : 4'd0));/
