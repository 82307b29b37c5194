/^hold_u_bank2_in_ps / { $2 = "-4.0" }
{ print }
