# a fifth chain, which the bank does not have
SCAN_CHAINS_tme_bank := 5
