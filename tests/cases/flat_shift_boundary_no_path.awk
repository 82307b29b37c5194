/^hold_u_delivery_in_ps / { print "hold_u_delivery_in_ps none"; next }
{ print }
