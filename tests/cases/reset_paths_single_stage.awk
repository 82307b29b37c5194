# the header ready register loaded through the core-domain synchronizer of presetn, so that it
# samples presetn itself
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
    if (text ~ /u_ingress\.hdr_ready_q/) {
      ready = 1
    }
    if (ready && text ~ /\.D\(/) {
      match(text, /\.D\([^)]*\)/)
      loaded = substr(text, RSTART + 3, RLENGTH - 4)
      sub(/\.D\([^)]*\)/, ".D(planted_ready_d)", text)
      ready = 0
    }
    if (text ~ /^endmodule/) {
      print "  AND2x2_ASAP7_75t_R planted_gate (.Y(planted_ready_d), .A(" loaded "), .B(" synchronized "));"
    }
    print text
    if (text ~ /^ *input presetn;/) {
      print "  wire planted_ready_d;"
    }
  }
}
