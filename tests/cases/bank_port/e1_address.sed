# ============================================================================
# e1_address.sed  Granted decrypt read takes the hash address
# ============================================================================
# Applies to psprx_buffer.sv, whenever the hash pass also asks for the bank.
s/^\(        addr = \)decrypt_read_addr;$/\1($test$plusargs("fault=e1_address") \&\& bank_hash_request[b]) ? hash_read_addr : decrypt_read_addr;/
