$1 == "PIN" && $2 == pin {
  inside = 1
}
$1 == "END" && $2 == pin {
  inside = 0
}
inside && $1 == "RECT" {
  $3 = sprintf("%.3f", $3 + dy)
  $5 = sprintf("%.3f", $5 + dy)
  moved++
}
{
  print > output
}
END {
  if (!moved) {
    print "pin " pin " has no rectangle"
    exit 1
  }
}
