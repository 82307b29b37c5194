!/^setup_u_delivery_out_ps /
