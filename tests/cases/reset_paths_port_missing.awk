# the payload ready port renamed, so the netlist has none
{
  sub(/ pay_ready,/, " pay_ready_renamed,")
  sub(/output pay_ready;/, "output pay_ready_renamed;")
  sub(/\.Y\(pay_ready\)/, ".Y(pay_ready_renamed)")
  print
}
