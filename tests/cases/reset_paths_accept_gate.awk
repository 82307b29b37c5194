# the flit that the delivery partition takes gated by the core-domain synchronizer of presetn,
# which presetn reaches only through the synchronizer's clear arc
{
  line[NR] = $0
}

/u_reset\.u_apb_core\.stage\[2\]/ {
  synchronizer = 1
}

synchronizer && /\.QN\(/ {
  match($0, /\.QN\([^)]*\)/)
  synchronized = substr($0, RSTART + 4, RLENGTH - 5)
  synchronizer = 0
}

END {
  for (i = 1; i <= NR; i++) {
    text = line[i]
    if (text ~ /^ *tme_delivery u_delivery/) {
      delivery = 1
    }
    if (delivery && text ~ /\.pay_valid\(/) {
      match(text, /\.pay_valid\([^)]*\)/)
      taken = substr(text, RSTART + 11, RLENGTH - 12)
      sub(/\.pay_valid\([^)]*\)/, ".pay_valid(planted_pay_valid)", text)
      delivery = 0
    }
    if (text ~ /^endmodule/) {
      print "  AND2x2_ASAP7_75t_R planted_gate (.Y(planted_pay_valid), .A(" taken "), .B(" synchronized "));"
    }
    print text
    if (text ~ /^ *input presetn;/) {
      print "  wire planted_pay_valid;"
    }
  }
}
