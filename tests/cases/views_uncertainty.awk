$1 == "set_clock_uncertainty" && $2 == "-setup" && $4 == clock {
  $3 = sprintf("%.4f", $3 + extra)
  changed = 1
}
{
  print > output
}
END {
  if (!changed) {
    print "no setup uncertainty on clock " clock
    exit 1
  }
}
