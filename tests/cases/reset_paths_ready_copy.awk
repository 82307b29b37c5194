# the header ready taken from a copy of its register, which the accept does not see
/^ *output hdr_ready;/ {
  print
  print "  wire planted_ready_d;"
  print "  wire planted_ready_n;"
  next
}

/\.Y\(hdr_ready\)/ {
  sub(/\.Y\(hdr_ready\)/, ".Y(planted_ready_d)")
}

/^endmodule/ {
  print "  DFFHQNx1_ASAP7_75t_L planted_copy (.QN(planted_ready_n), .CLK(clk), .D(planted_ready_d));"
  print "  INVx1_ASAP7_75t_R planted_inverter (.Y(hdr_ready), .A(planted_ready_n));"
}

{
  print
}
