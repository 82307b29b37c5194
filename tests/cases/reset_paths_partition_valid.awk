# the delivery partition's cfg_valid taken from cfg_valid in the register file, while the payload
# ready takes its copy pay_cfg_valid, so the partition refuses a flit that the ready offers
{
  line[NR] = $0
}

/u_apb_regs\.cfg_valid\$/ {
  register = 1
}

register && /\.QN\(/ {
  match($0, /\.QN\([^)]*\)/)
  inverted = substr($0, RSTART + 4, RLENGTH - 5)
  register = 0
}

END {
  for (i = 1; i <= NR; i++) {
    text = line[i]
    if (text ~ /^ *tme_delivery u_delivery/) {
      delivery = 1
    }
    if (delivery && text ~ /\.cfg_valid\(/) {
      sub(/\.cfg_valid\([^)]*\)/, ".cfg_valid(planted_cfg_valid)", text)
      delivery = 0
    }
    if (text ~ /^endmodule/) {
      print "  INVx1_ASAP7_75t_R planted_inverter (.Y(planted_cfg_valid), .A(" inverted "));"
    }
    print text
    if (text ~ /^ *input presetn;/) {
      print "  wire planted_cfg_valid;"
    }
  }
}
