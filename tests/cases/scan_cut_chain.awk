# the hundredth scan flop's scan input tied low, which cuts its chain
/\.SI\(/ && ++seen == 100 {
  sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
}

{
  print
}
