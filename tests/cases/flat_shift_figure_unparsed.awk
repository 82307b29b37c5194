/^hold_wns_ps / { $2 = "n/a" }
{ print }
