# ============================================================================
# decrypt_bank.sed  Decrypt pipeline loads from another bank
# ============================================================================
# Applies to psprx_decrypt.sv. The word is selected by the bank of the read
# one stage behind, which is the next packet's bank at a packet boundary.
s/^\(    \.push_data  ({bank_rdata\[stage_bank\[\)1\]\], stage_tag\[1\]}),$/\1$test$plusargs("fault=decrypt_bank") ? 0 : 1]], stage_tag[1]}),/
