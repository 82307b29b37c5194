/^hold_tns_ps / { $2 = "-12.5" }
{ print }
