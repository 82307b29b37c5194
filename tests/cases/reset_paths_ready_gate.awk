# the posting ready gated by the raw presetn
/^ *output post_ready;/ {
  print
  print "  wire planted_post_ready;"
  next
}

/\.Y\(post_ready\)/ {
  sub(/\.Y\(post_ready\)/, ".Y(planted_post_ready)")
}

/^endmodule/ {
  print "  AND2x2_ASAP7_75t_R planted_gate (.Y(post_ready), .A(planted_post_ready), .B(presetn));"
}

{
  print
}
