$1 == "set_layer_rc" && $2 == "-layer" && $3 == layer {
  $7 = sprintf("%.5E", $7 * scale)
  scaled = 1
}
{
  print > output
}
END {
  if (!scaled) {
    print "no resistance and capacitance for " layer
    exit 1
  }
}
